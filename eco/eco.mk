# REVISIONS A1 AND C2
# A0's RTL, bench and flow stay as they are. Each late change is an RTL patch, a bench patch and an ECO
# script on a routed database. A1 carries change 1 and then change 2 on A0; C2 carries change 2 alone.
.PHONY: a1-rtl a1-synth a1-eco a1-gds a1-bench a1-xor a1-xor-fault a1-signoff a1-signoff-rtl \
        c2-rtl c2-synth c2-eco c2-gds c2-bench c2-xor c2-xor-fault c2-signoff c2-signoff-rtl

SIGNOFF_JOBS    ?= $(THREADS)
SIGNOFF_RELEASE ?=

A1        = build/harwich_sfn_a1
A1_CONFIG = signoff/harwich_sfn_a1.toml
A1_RTL    = $(patsubst rtl/%,$(A1)/rtl/%,$(RTL_FILES))
A1_PATCHES = eco/change1.patch eco/change1_bench.patch eco/change2.patch eco/change2_bench.patch

C2        = build/harwich_sfn_c2
C2_CONFIG = signoff/harwich_sfn_c2.toml
C2_RTL    = $(patsubst rtl/%,$(C2)/rtl/%,$(RTL_FILES))
C2_PATCHES = eco/change2.patch eco/change2_bench.patch

ECO_COMMON = eco/eco_common.py flow/corners.tcl flow/readings.py flow/reading.tcl flow/views.tcl
A0_SOURCES = $(wildcard rtl/*.sv) tb/harwich_sfn_tb.sv

# PATCHED COPIES
# The patches are applied in the order listed; change 2's apply to A0 and on top of change 1 alike.
define patched_copy
$(1)/rtl.stamp: FORCE
	$$(call stamp,$(A0_SOURCES) $(2),,$(1)/rtl/harwich_sfn.sv)

$(1)/rtl/harwich_sfn.sv: $(1)/rtl.stamp
	rm -rf $(1)/rtl $(1)/tb
	mkdir -p $(1)/rtl $(1)/tb
	cp rtl/*.sv $(1)/rtl/
	cp tb/harwich_sfn_tb.sv $(1)/tb/
	for patch in $(2); do patch -p1 -s -d $(1) < $$$$patch; done
	@cp $$< $(1)/rtl/harwich_sfn.sv.hash
endef

$(eval $(call patched_copy,$(A1),$(A1_PATCHES)))
$(eval $(call patched_copy,$(C2),$(C2_PATCHES)))

a1-rtl: $(A1)/rtl/harwich_sfn.sv
c2-rtl: $(C2)/rtl/harwich_sfn.sv

# SYNTHESIS
# The A0 script on a patched copy. This netlist is only the reference for equivalence: the layout comes
# from the ECO scripts, never from it.
define eco_synth
$(1)/1_synth.stamp: $(1)/rtl/harwich_sfn.sv FORCE
	$$(call stamp,$(2) flow/synth.tcl $$(ABC_SCRIPT) flow/config.mk,LANES=$$(LANES),$(1)/1_synth.v)

$(1)/1_synth.v: $(1)/1_synth.stamp
	RTL_FILES="$(2)" SYNTH_NETLIST=$$@ SYNTH_STAT=$(1)/1_synth.stat.json \
	  yosys -c flow/synth.tcl -l $(1)/1_synth.log > /dev/null || { tail -20 $(1)/1_synth.log; exit 1; }
	@cp $$< $$@.hash
endef

$(eval $(call eco_synth,$(A1),$(A1_RTL)))
$(eval $(call eco_synth,$(C2),$(C2_RTL)))

a1-synth: $(A1)/1_synth.v
c2-synth: $(C2)/1_synth.v

# ECO ON THE ROUTED A0 DATABASE
# $(1) output, $(2) input database, $(3) script; the log goes beside the output.
define eco_step
$(1:.odb=.stamp): $(2) FORCE
	$$(call stamp,$(2) $(3) $(ECO_COMMON),,$(1))

$(1): $(1:.odb=.stamp)
	@mkdir -p $(dir $(1))reports
	INPUT=$(2) OUTPUT=$$@ REPORTS=$(dir $(1))reports $$(call openroad,$(3)) < /dev/null 2>&1 | tee $(1:.odb=.log)
	@test -s $$@ -a -s $(1:.odb=.def) || { echo "$(3) wrote no $$@"; exit 1; }
	@cp $$< $$@.hash
endef

$(eval $(call eco_step,$(A1)/change1.odb,$(B)/final.odb,eco/change1_eco.py))
$(eval $(call eco_step,$(A1)/final.odb,$(A1)/change1.odb,eco/change2_eco.py))
$(eval $(call eco_step,$(C2)/final.odb,$(B)/final.odb,eco/change2_eco.py))

$(A1)/final.gds $(C2)/final.gds: %/final.gds: %/final.odb flow/gds.py
	INPUT=$*/final.def OUTPUT=$@ $(KLAYOUT_PYTHON) flow/gds.py 2>&1 | tee $*/final_gds.log
	@test -s $@ || { echo "flow/gds.py wrote no $@"; exit 1; }

a1-eco: $(A1)/final.odb $(A1)/final.gds
a1-gds: $(A1)/final.gds
c2-eco: $(C2)/final.odb $(C2)/final.gds
c2-gds: $(C2)/final.gds

# CHECKS
a1-bench: a1-rtl
	$(SIGNOFF) run $(A1_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/harwich_sfn_a1.bench

c2-bench: c2-rtl
	$(SIGNOFF) run $(C2_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/harwich_sfn_c2.bench

# Every layer through Contact must be equal in A0 and the stepping.
a1-xor: $(B)/final.gds $(A1)/final.gds
	$(KLAYOUT_PYTHON) eco/gds_xor.py $(B)/final.gds $(A1)/final.gds --report $(A1)/xor.txt

c2-xor: $(B)/final.gds $(C2)/final.gds
	$(KLAYOUT_PYTHON) eco/gds_xor.py $(B)/final.gds $(C2)/final.gds --report $(C2)/xor.txt

# The comparison must see one Activ shape moved by one site in a copy of the A0 layout.
a1-xor-fault c2-xor-fault: %-xor-fault: $(B)/final.gds
	@mkdir -p $(if $(filter a1,$*),$(A1),$(C2))
	if $(KLAYOUT_PYTHON) eco/gds_xor.py $(B)/final.gds $(B)/final.gds --move-one Activ \
	     --report $(if $(filter a1,$*),$(A1),$(C2))/xor_fault.txt; then \
	  echo "$@: the comparison missed the moved Activ shape"; exit 1; \
	fi
	grep -E '^Activ .* [1-9][0-9]* differences' $(if $(filter a1,$*),$(A1),$(C2))/xor_fault.txt

a1-signoff: a1-rtl $(A1)/1_synth.v $(A1)/final.odb $(A1)/final.gds
	$(SIGNOFF) run $(A1_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE)

c2-signoff: c2-rtl $(C2)/1_synth.v $(C2)/final.odb $(C2)/final.gds
	$(SIGNOFF) run $(C2_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE)

# The rtl check alone on the stepping's database (see signoff-rtl in the Makefile).
a1-signoff-rtl: a1-rtl $(A1)/1_synth.v $(A1)/final.odb
	$(SIGNOFF) run $(A1_CONFIG) -j $(SIGNOFF_JOBS) --only rtl --out build/signoff/harwich_sfn_a1.rtl

c2-signoff-rtl: c2-rtl $(C2)/1_synth.v $(C2)/final.odb
	$(SIGNOFF) run $(C2_CONFIG) -j $(SIGNOFF_JOBS) --only rtl --out build/signoff/harwich_sfn_c2.rtl
