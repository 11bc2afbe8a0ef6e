include flow/config.mk

THREADS ?= 4
export THREADS

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth cells floorplan scan pdn gplace spares stitch mouths dplace early signoff signoff-a0 signoff-rtl \
        signoff-scan signoff-floorplan \
        ci ci-tests ci-bench ci-flow ci-early ci-floorplan four-state corr-command status-clear scan-shift clean FORCE

PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG   = signoff/$(DESIGN).toml
B        = $(BUILD_DIR)

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

all: dplace

# CONTENT STAMPS
# A stage's stamp holds the hash of its inputs and settings ($(1), $(2)). It is dated just
# before the stage's output ($(3)) when that output was built from the same hash, and renewed
# only when the hash changes, so a stage reruns on new content and never on a new date alone.
# The new hash goes to a file named by the shell's process id, so that the sign-off's groups,
# which evaluate the same stamps at once, never move each other's file. It is dated before it is
# moved into place: moved first and dated after, a stamp newer than its output was seen by another
# group in between, which built A0's synthesis again in run s28.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1); echo '$(2)'; } | sha256sum > $$new; \
	 if [ -e $(3) ] && cmp -s $$new $(3).hash; then \
	   touch -r $(3) -d '-1 second' $$new; mv $$new $@; \
	 elif cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# SYNTHESIS
# design.json counts through its file list alone, whose names and order the hash lists; its bench and
# reset entries do not reach the netlist.
SYNTH_INPUTS = $(RTL_FILES) flow/synth.tcl $(ABC_SCRIPT) flow/config.mk

$(B)/1_synth.stamp: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files in design.json"; exit 1; }
	$(call stamp,$(SYNTH_INPUTS),LANES=$(LANES),$(B)/1_synth.v)

$(B)/1_synth.v: $(B)/1_synth.stamp
	SYNTH_NETLIST=$@ SYNTH_STAT=$(B)/1_synth.stat.json \
	  yosys -c flow/synth.tcl -l $(B)/1_synth.log > /dev/null || { tail -20 $(B)/1_synth.log; exit 1; }
	@grep -A1 'Chip area for' $(B)/1_synth.stat.txt
	@cp $< $@.hash

synth: $(B)/1_synth.v

cells: $(B)/1_synth.v
	$(PYTHON) scripts/count_cells.py $(B)/1_synth.stat.json

# PHYSICAL STAGES
# Each script reads INPUT and writes OUTPUT, with the settings of flow/config.mk in its environment.
PHYSICAL_INPUTS = flow/config.mk $(SDC_FILES) rtl/$(DESIGN).sv $(wildcard flow/common.tcl flow/common.py)

openroad = openroad -no_init -no_splash -exit -threads $(THREADS) $(if $(filter %.py,$(1)),-python) $(1)

define physical_stage
$(B)/$(1).stamp: $(2) FORCE
	$$(call stamp,$(2) $(3) $(4) $$(PHYSICAL_INPUTS),,$(B)/$(1).odb)

$(B)/$(1).odb: $(B)/$(1).stamp
	INPUT=$(2) OUTPUT=$$@ $$(call openroad,$(3)) < /dev/null 2>&1 | tee $(B)/$(1).log
	@test -s $$@ || { echo "$(3) wrote no $$@"; exit 1; }
	@cp $$< $$@.hash
endef

$(eval $(call physical_stage,2_floorplan,$(B)/1_synth.v,flow/floorplan.py))
$(eval $(call physical_stage,3_scan,$(B)/2_floorplan.odb,flow/scan_swap.py))
$(eval $(call physical_stage,4_pdn,$(B)/3_scan.odb,flow/pdn.tcl))
$(eval $(call physical_stage,5_gplace,$(B)/4_pdn.odb,flow/gplace.tcl))
$(eval $(call physical_stage,6_spares,$(B)/5_gplace.odb,flow/spares.py))
$(eval $(call physical_stage,7_stitch,$(B)/6_spares.odb,flow/scan_stitch.py))
$(eval $(call physical_stage,8_mouths,$(B)/7_stitch.odb,flow/mouths.py))
$(eval $(call physical_stage,9_dplace,$(B)/8_mouths.odb,flow/dplace.tcl,flow/repair.tcl))

floorplan: $(B)/2_floorplan.odb
scan: $(B)/3_scan.odb
pdn: $(B)/4_pdn.odb
gplace: $(B)/5_gplace.odb
spares: $(B)/6_spares.odb
stitch: $(B)/7_stitch.odb
mouths: $(B)/8_mouths.odb
dplace: $(B)/9_dplace.odb

# ROUTING STAGES
# From the clock tree on, each stage times the slow and the fast corner, set up in flow/corners.tcl.
.PHONY: cts grt drt shorts route-eco final gds
ROUTE_INPUTS  = flow/corners.tcl flow/layer_rc.tcl flow/repair.tcl $(PHYSICAL_INPUTS)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

define route_stage
$(B)/$(1).stamp: $(2) FORCE
	$$(call stamp,$(2) $(3) $$(ROUTE_INPUTS),$(4),$(B)/$(1).odb)

$(B)/$(1).odb: $(B)/$(1).stamp
	INPUT=$(2) OUTPUT=$$@ $$(call openroad,$(3)) < /dev/null 2>&1 | tee $(B)/$(1).log
	@test -s $$@ || { echo "$(3) wrote no $$@"; exit 1; }
	@cp $$< $$@.hash
endef

$(eval $(call route_stage,10_cts,$(B)/9_dplace.odb,flow/cts.tcl))
$(eval $(call route_stage,11_mouths,$(B)/10_cts.odb,flow/mouths.py))
# ALLOW_OVERFLOW=1 lets a congested global route go on to detailed routing (a first pass's figures).
ALLOW_OVERFLOW ?= 0
export ALLOW_OVERFLOW
# GRT_MAX_WIRE_UM splits longer wires in the global route stage's electrical repair (off when empty).
GRT_MAX_WIRE_UM ?=
export GRT_MAX_WIRE_UM
$(eval $(call route_stage,12_grt,$(B)/11_mouths.odb,flow/grt.tcl,ALLOW_OVERFLOW=$(ALLOW_OVERFLOW) GRT_MAX_WIRE_UM=$(GRT_MAX_WIRE_UM)))
$(eval $(call route_stage,13_drt,$(B)/12_grt.odb,flow/drt.tcl))
# The nets of the detailed route's last shorts are routed again alone (flow/shorts.tcl).
$(eval $(call route_stage,13_shorts,$(B)/13_drt.odb,flow/shorts.tcl))
# Repairs on the extracted routing, with an incremental route of the nets that they change
# (flow/eco.tcl): 14_eco buffers the drivers of nets over the slew or capacitance limit, 15_eco extracts
# that again and repairs setup by sizing and hold, and 16_shorts reroutes the nets of its last shorts once.
# ROUTE_ECO=1 (the default) puts them between the shorts stage and the final stage.
ROUTE_ECO ?= 1
ECO_INPUTS = flow/eco.tcl flow/views.tcl $(ROUTE_INPUTS)
define eco_stage
$(B)/$(1).stamp: $(2) FORCE
	$$(call stamp,$(2) $$(ECO_INPUTS),ECO_PASS=$(3),$(B)/$(1).odb)

$(B)/$(1).odb: $(B)/$(1).stamp
	ECO_PASS=$(3) INPUT=$(2) OUTPUT=$$@ $$(call openroad,flow/eco.tcl) < /dev/null 2>&1 | tee $(B)/$(1).log
	@test -s $$@ || { echo "flow/eco.tcl wrote no $$@"; exit 1; }
	@cp $$< $$@.hash
endef
$(eval $(call eco_stage,14_eco,$(B)/13_shorts.odb,drivers))
$(eval $(call eco_stage,15_eco,$(B)/14_eco.odb,timing))
$(eval $(call route_stage,16_shorts,$(B)/15_eco.odb,flow/shorts_eco.tcl,SHORTS=flow/shorts.tcl $(shell sha256sum flow/shorts.tcl)))
# 17_shorts reroutes the shorts that 16_shorts left once more, in an openroad session of its own
# (flow/shorts_session.tcl).
$(eval $(call route_stage,17_shorts,$(B)/16_shorts.odb,flow/shorts_session.tcl))
# 18_hold puts a delay cell beside each load pin of flow/hold_pins.txt and each endpoint that any reading
# of flow/readings.py finds below HOLD_MARGIN, and fails when its result reads below 0 ns in any reading
# (flow/hold_pins.tcl). The margin of 0.02 ns is kept on the worse reading, since a stepping's metal
# changes reroute nets beside the block's input paths (A1 moved the worst shift hold by 0.002 ns in run
# s28) and sign-off reads about 0.05 ns more than the kit's Liberty on the same paths.
HOLD_MARGIN      ?= 0.02
HOLD_SETUP_FLOOR ?= 0.5
HOLD_ROUNDS      ?= 3
export HOLD_MARGIN HOLD_SETUP_FLOOR HOLD_ROUNDS
HOLD_INPUTS = flow/hold_pins.txt flow/reading.tcl flow/readings.py flow/views.tcl
$(eval $(call route_stage,18_hold,$(B)/17_shorts.odb,flow/hold_pins.tcl,PINS=$(shell sha256sum $(HOLD_INPUTS)) HOLD_MARGIN=$(HOLD_MARGIN) HOLD_SETUP_FLOOR=$(HOLD_SETUP_FLOOR) HOLD_ROUNDS=$(HOLD_ROUNDS)))
FINAL_INPUT = $(if $(filter 1,$(ROUTE_ECO)),$(B)/18_hold.odb,$(B)/13_shorts.odb)
$(eval $(call route_stage,final,$(FINAL_INPUT),flow/final.tcl))

# The final stage writes final.def beside final.odb; KLayout streams it with the kit's cell views.
$(B)/final_gds.stamp: $(B)/final.odb FORCE
	$(call stamp,$(B)/final.def flow/gds.py,,$(B)/final.gds)

$(B)/final.gds: $(B)/final_gds.stamp
	INPUT=$(B)/final.def OUTPUT=$@ $(KLAYOUT_PYTHON) flow/gds.py 2>&1 | tee $(B)/final_gds.log
	@test -s $@ || { echo "flow/gds.py wrote no $@"; exit 1; }
	@cp $< $@.hash

cts: $(B)/10_cts.odb
grt: $(B)/12_grt.odb
drt: $(B)/13_drt.odb
shorts: $(B)/13_shorts.odb
route-eco: $(B)/18_hold.odb
final: $(B)/final.odb
gds: $(B)/final.gds

include flow/views.mk

# SIGN-OFF
early: $(B)/5_gplace.odb
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --early $< --out build/signoff/$(DESIGN).early

# The whole sign-off: the command on A0, the own checks with the hand-off, the A1 stepping and the
# change-2 stepping. The GDS and both steppings' ECOs are built first, alone, at THREADS. The four groups
# then run side by side, but by default each command configuration starts only once the one before it
# has its rtl verdict, and the own checks once C2 has (SIGNOFF_SCHEDULE=staggered); side-by-side starts
# them all at once. Every step runs, each step's output goes to build/signoff/steps/STEP.log, and the
# target fails when the build or any step failed.
SIGNOFF_A0_STEPS  = signoff-a0 signoff-rtl
SIGNOFF_OWN_STEPS = views four-state corr-command status-clear signoff-scan signoff-floorplan spare-scoap handoff \
                    handoff-read-fault handoff-mask-fault
SIGNOFF_A1_STEPS  = a1-eco a1-xor a1-xor-fault a1-signoff a1-signoff-rtl
SIGNOFF_C2_STEPS  = c2-eco c2-xor c2-xor-fault c2-signoff c2-signoff-rtl
SIGNOFF_GROUPS    = "$(SIGNOFF_A0_STEPS)" "$(SIGNOFF_OWN_STEPS)" "$(SIGNOFF_A1_STEPS)" "$(SIGNOFF_C2_STEPS)"
SIGNOFF_LOGS      = build/signoff/steps

# THREAD BUDGET AND SCHEDULE
# The rtl comparison, about a minute alone, fails in a whole run whose other checks hold the machine:
# runs s12 to s23 (three groups of six threads on 15 cores) and s27 to s32 (four groups of a quarter of
# the cores) failed it in some or all configurations, run s32 in all three once the second bench's
# coverage had made every check late (gate-level simulation at 3,529 s). Run by hand in the staggered
# order with 12 threads each, A0 passed it at 420 s (run s34), A1 at 445 s beside A0's DRC (run s35), and
# C2 at 522 s beside both DRCs (run s36). A configuration's DRC ends with single-threaded KLayout decks
# of about 40 minutes, so the configurations still overlap there. Side by side, each group gets a quarter
# of the cores.
SIGNOFF_SCHEDULE ?= staggered
ifeq ($(SIGNOFF_SCHEDULE),side-by-side)
SIGNOFF_JOBS ?= $(shell n=$$(( $$(nproc) / 4 )); echo $$(( n > 0 ? n : 1 )))
else ifeq ($(SIGNOFF_SCHEDULE),staggered)
SIGNOFF_JOBS ?= $(shell n=$$(( $$(nproc) - 3 )); echo $$(( n > 0 ? n : 1 )))
else
$(error SIGNOFF_SCHEDULE is staggered or side-by-side, not $(SIGNOFF_SCHEDULE))
endif
SIGNOFF_AFTER = $(if $(filter staggered,$(SIGNOFF_SCHEDULE)),a1-signoff=signoff-a0 c2-signoff=a1-signoff views=c2-signoff)

signoff:
	@$(MAKE) --no-print-directory gds a1-eco c2-eco || { echo "signoff: the build to GDS or a stepping's ECO failed"; exit 1; }
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); \
	echo "signoff: four groups, $(SIGNOFF_SCHEDULE), $(SIGNOFF_JOBS) threads each, on $$(nproc) cores"; \
	verdict() { grep -qE '^(PASS|FAIL|OPEN) +rtl ' $(SIGNOFF_LOGS)/$$1.log 2>/dev/null || [ -e $(SIGNOFF_LOGS)/$$1.result ]; }; \
	for group in $(SIGNOFF_GROUPS); do \
	  ( for step in $$group; do \
	      for pair in $(SIGNOFF_AFTER); do \
	        if [ "$${pair%%=*}" = $$step ]; then \
	          until verdict $${pair#*=}; do sleep 10; done; \
	        fi; \
	      done; \
	      echo "=== $$step started $$(date +%H:%M:%S)"; \
	      if $(MAKE) --no-print-directory $$step THREADS=$(SIGNOFF_JOBS) > $(SIGNOFF_LOGS)/$$step.log 2>&1; then \
	        echo passed > $(SIGNOFF_LOGS)/$$step.result; echo "=== $$step passed $$(date +%H:%M:%S)"; \
	      else \
	        echo FAILED > $(SIGNOFF_LOGS)/$$step.result; echo "=== $$step FAILED $$(date +%H:%M:%S)"; \
	      fi; \
	    done ) & \
	done; \
	wait; \
	passed=0; failed=0; \
	for step in $(SIGNOFF_A0_STEPS) $(SIGNOFF_OWN_STEPS) $(SIGNOFF_A1_STEPS) $(SIGNOFF_C2_STEPS); do \
	  if [ "$$(cat $(SIGNOFF_LOGS)/$$step.result 2>/dev/null)" = passed ]; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "signoff: $$step failed"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# RECORD=1 writes the run's main figures to runs/signoff.csv, which is then committed. RELEASE=1 runs every
# configuration under the release bars, where nothing may be open and the record is compared, never written.
RECORD  ?= 0
RELEASE ?= 0
ifeq ($(RECORD)$(RELEASE),11)
$(error RECORD=1 and RELEASE=1 exclude each other: a release compares the record)
endif
SIGNOFF_RECORD  = $(if $(filter 1,$(RECORD)),--record)
SIGNOFF_RELEASE = $(if $(filter 1,$(RELEASE)),--release)
export SIGNOFF_JOBS

signoff-a0: $(B)/final.odb $(B)/final.gds
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE)

# The rtl check alone on the same database. In the whole run it failed on runs s12 and s13 (three
# ahb_hrdata bits and 1,076 registers) and passed on run s14; alone it passed on all three.
signoff-rtl: $(B)/final.odb
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only rtl --out build/signoff/$(DESIGN).rtl

signoff-scan: $(B)/final.odb
	$(PYTHON) scripts/scan_shift.py --db $(B)/final.odb

signoff-floorplan: $(B)/final.odb
	INPUT=$(B)/final.odb $(call openroad,flow/check_floorplan.py) < /dev/null

include eco/eco.mk
include flow/scoap.mk
include flow/handoff.mk

# CONTINUOUS INTEGRATION
# Every step runs, and the target fails when any of them failed.
CI_STEPS = ci-tests four-state corr-command status-clear ci-bench ci-flow ci-early ci-floorplan

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "=== $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "=== $$step FAILED"; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-tests:
	$(PYTHON) -m pytest -q tests/

ci-bench:
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/$(DESIGN).bench

ci-flow: mouths

# The two checks below judge databases that ci-flow left and never rebuild them. The floorplan check
# reads 8_mouths, the first stage with spares, chains and legal cells, so it judges all three.
ci-early:
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --early $(B)/5_gplace.odb --out build/signoff/$(DESIGN).early

ci-floorplan:
	INPUT=$(B)/8_mouths.odb $(call openroad,flow/check_floorplan.py) < /dev/null

# OWN CHECKS
# No control output unknown after reset (Icarus, four-state), and a shift through every chain of the
# stitched netlist at 40 ns.
four-state:
	$(PYTHON) scripts/four_state.py

# corr_bank alone: a command that waits for the handshake leaves the running command unchanged (Icarus).
corr-command:
	$(PYTHON) scripts/corr_command.py

# cdc_bridge alone: every STATUS write reaches the core within four clk edges, and STATUS never shows a bit
# that a write has cleared (Icarus, directed and random).
status-clear:
	$(PYTHON) scripts/status_clear.py

SCAN_DB ?= $(B)/9_dplace.odb
scan-shift:
	$(PYTHON) scripts/scan_shift.py --db $(SCAN_DB)

clean:
	rm -rf $(B) build/signoff/$(DESIGN).early build/signoff/$(DESIGN).bench
