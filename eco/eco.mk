# REVISION A1
# A0's RTL, bench and flow stay as they are. The A1 RTL and bench are patched copies, and the A1 layout
# is the ECO script's rewiring of the routed A0 database.
.PHONY: a1-rtl a1-synth a1-eco a1-gds a1-bench a1-xor a1-xor-fault a1-signoff a1-signoff-rtl

A1        = build/harwich_sfn_a1
A1_CONFIG = signoff/harwich_sfn_a1.toml
A1_RTL    = $(patsubst rtl/%,$(A1)/rtl/%,$(RTL_FILES))
A1_BENCH  = $(A1)/tb/harwich_sfn_tb.sv

# PATCHED COPIES
A1_SOURCES = $(wildcard rtl/*.sv) tb/harwich_sfn_tb.sv eco/a1.patch eco/a1_bench.patch

$(A1)/rtl.stamp: FORCE
	$(call stamp,$(A1_SOURCES),,$(A1)/rtl/harwich_sfn.sv)

$(A1)/rtl/harwich_sfn.sv: $(A1)/rtl.stamp
	rm -rf $(A1)/rtl $(A1)/tb
	mkdir -p $(A1)/rtl $(A1)/tb
	cp rtl/*.sv $(A1)/rtl/
	cp tb/harwich_sfn_tb.sv $(A1)/tb/
	patch -p1 -s -d $(A1) < eco/a1.patch
	patch -p1 -s -d $(A1) < eco/a1_bench.patch
	@cp $< $(A1)/rtl/harwich_sfn.sv.hash

a1-rtl: $(A1)/rtl/harwich_sfn.sv

# SYNTHESIS
# The A0 script on the patched copy. This netlist is only the reference for equivalence: the A1 layout
# comes from the ECO, never from it.
$(A1)/1_synth.stamp: $(A1)/rtl/harwich_sfn.sv FORCE
	$(call stamp,$(A1_RTL) flow/synth.tcl $(ABC_SCRIPT) flow/config.mk,LANES=$(LANES),$(A1)/1_synth.v)

$(A1)/1_synth.v: $(A1)/1_synth.stamp
	RTL_FILES="$(A1_RTL)" SYNTH_NETLIST=$@ SYNTH_STAT=$(A1)/1_synth.stat.json \
	  yosys -c flow/synth.tcl -l $(A1)/1_synth.log > /dev/null || { tail -20 $(A1)/1_synth.log; exit 1; }
	@cp $< $@.hash

a1-synth: $(A1)/1_synth.v

# ECO ON THE ROUTED A0 DATABASE
$(A1)/final.stamp: $(B)/final.odb FORCE
	$(call stamp,$(B)/final.odb eco/a1_eco.py flow/corners.tcl,,$(A1)/final.odb)

$(A1)/final.odb: $(A1)/final.stamp
	@mkdir -p $(A1)/reports
	INPUT=$(B)/final.odb OUTPUT=$@ REPORTS=$(A1)/reports $(call openroad,eco/a1_eco.py) < /dev/null 2>&1 | tee $(A1)/final.log
	@test -s $@ -a -s $(A1)/final.def || { echo "eco/a1_eco.py wrote no $@"; exit 1; }
	@cp $< $@.hash

$(A1)/final.gds: $(A1)/final.odb flow/gds.py
	INPUT=$(A1)/final.def OUTPUT=$@ $(KLAYOUT_PYTHON) flow/gds.py 2>&1 | tee $(A1)/final_gds.log
	@test -s $@ || { echo "flow/gds.py wrote no $@"; exit 1; }

a1-eco: $(A1)/final.odb $(A1)/final.gds
a1-gds: $(A1)/final.gds

# CHECKS
a1-bench: a1-rtl
	$(SIGNOFF) run $(A1_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/harwich_sfn_a1.bench

# Every layer through Contact must be equal in A0 and A1.
a1-xor: $(B)/final.gds $(A1)/final.gds
	$(KLAYOUT_PYTHON) eco/gds_xor.py $(B)/final.gds $(A1)/final.gds --report $(A1)/xor.txt

# The comparison must see one Activ shape moved by one site in a copy of the A0 layout.
a1-xor-fault: $(B)/final.gds
	if $(KLAYOUT_PYTHON) eco/gds_xor.py $(B)/final.gds $(B)/final.gds --move-one Activ \
	     --report $(A1)/xor_fault.txt; then \
	  echo "a1-xor-fault: the comparison missed the moved Activ shape"; exit 1; \
	fi
	grep -E '^Activ .* [1-9][0-9]* differences' $(A1)/xor_fault.txt

a1-signoff: a1-rtl $(A1)/1_synth.v $(A1)/final.odb $(A1)/final.gds
	$(SIGNOFF) run $(A1_CONFIG) -j $(THREADS) $(SIGNOFF_RECORD)

# The rtl check alone on A1's database (see signoff-rtl in the Makefile).
a1-signoff-rtl: a1-rtl $(A1)/1_synth.v $(A1)/final.odb
	$(SIGNOFF) run $(A1_CONFIG) -j $(THREADS) --only rtl --out build/signoff/harwich_sfn_a1.rtl
