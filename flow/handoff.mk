# HAND-OFF
# build/handoff holds a folder per revision with its GDS, the views written from its final database, and
# for each stepping the ECO files and the layer comparison with A0. Every file is read back once by the
# tool that takes it, and SHA256SUMS is written only when every read passed.
.PHONY: handoff handoff-read-fault handoff-mask-fault

HANDOFF           = build/handoff
HANDOFF_LOGS      = $(HANDOFF)/logs
HANDOFF_STEPPINGS ?= harwich_sfn_a1 harwich_sfn_c2
HANDOFF_REVISIONS = $(DESIGN) $(HANDOFF_STEPPINGS)

# ECO FILES
# A1 is change 1 followed by change 2, and the change-2 stepping is change 2 alone.
ECO_FILES_harwich_sfn_a1 ?= eco/eco_common.py eco/change1_eco.py eco/change2_eco.py \
                            eco/change1.patch eco/change1_bench.patch eco/change2.patch eco/change2_bench.patch
ECO_FILES_harwich_sfn_c2 ?= eco/eco_common.py eco/change2_eco.py eco/change2.patch eco/change2_bench.patch

HANDOFF_CORNERS = slow fast
HANDOFF_MODES   = func shift
HANDOFF_VIEWS   = .lef .v _pg.v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef) \
                  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) \
                  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).lib))
MASK_DIFF_THREADS ?= $(if $(filter 1 2,$(THREADS)),$(THREADS),3)

# A0's views are those of views.mk. A stepping's are written the same way beside its own database.
handoff_db   = $(if $(filter $(DESIGN),$(1)),$(VIEW_DB),build/$(1)/final.odb)
handoff_view = $(if $(filter $(DESIGN),$(1)),$(VIEW),build/$(1)/views/$(DESIGN))$(2)

# STEPPING VIEWS
# $(1) stepping, $(2) view, $(3) file suffix, $(4) parasitics read with the SDC, $(5) settings
view_inputs   = $(call handoff_db,$(1)) flow/views.tcl $(if $(2),$(2) $(SDC_FILES))
view_settings = $(2)$(if $(1), SPEF=$(1))

define stepping_view
$(call handoff_view,$(1),$(3)).stamp: $(call view_inputs,$(1),$(4)) FORCE
	$$(call stamp,$(call view_inputs,$(1),$(4)),$(call view_settings,$(4),$(5)),$(call handoff_view,$(1),$(3)))

$(call handoff_view,$(1),$(3)): $(call handoff_view,$(1),$(3)).stamp
	VIEW=$(2) $(call view_settings,$(4),$(5)) INPUT=$(call handoff_db,$(1)) OUTPUT=$$@ \
	  $$(call openroad,flow/views.tcl) < /dev/null 2>&1 | tee $$@.log
	@test -s $$@ || { echo "flow/views.tcl wrote no $$@"; exit 1; }
	@cp $$< $$@.hash
endef

# Port delays count from the mean register arrival, which the slow corner's parasitics give.
define stepping_views
$(call stepping_view,$(1),lef,.lef,,)
$(call stepping_view,$(1),netlist,.v,,)
$(foreach corner,$(HANDOFF_CORNERS),
$(call stepping_view,$(1),spef,_$(corner).spef,,CORNER=$(corner)))
$(foreach mode,$(HANDOFF_MODES),
$(call stepping_view,$(1),sdc,_$(mode).sdc,$(call handoff_view,$(1),_slow.spef),MODE=$(mode)))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),
$(call stepping_view,$(1),liberty,_$(mode)_$(corner).lib,$(call handoff_view,$(1),_$(corner).spef),MODE=$(mode) CORNER=$(corner))))
endef

$(foreach stepping,$(HANDOFF_STEPPINGS),$(eval $(call stepping_views,$(stepping))))

# DELIVERED FILES
define handoff_copy
$(2): $(1)
	@rm -f $(HANDOFF)/SHA256SUMS
	@mkdir -p $$(@D)
	cp $$< $$@
endef

handoff_files = $(HANDOFF)/$(1)/$(DESIGN).gds $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF)/$(1)/$(DESIGN)$(view)) \
                $(addprefix $(HANDOFF)/$(1)/,$(ECO_FILES_$(1))) \
                $(if $(filter $(DESIGN),$(1)),,$(HANDOFF)/$(1)/mask_diff.txt)

# The netlist with supplies is written with the plain one.
define handoff_revision
$(call handoff_view,$(1),_pg.v): $(call handoff_view,$(1),.v) ;
$(call handoff_copy,build/$(1)/final.gds,$(HANDOFF)/$(1)/$(DESIGN).gds)
$(foreach view,$(HANDOFF_VIEWS),
$(call handoff_copy,$(call handoff_view,$(1),$(view)),$(HANDOFF)/$(1)/$(DESIGN)$(view)))
$(foreach file,$(ECO_FILES_$(1)),
$(call handoff_copy,$(file),$(HANDOFF)/$(1)/$(file)))
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision))))

# MASK LAYERS
# Every layer of the kit's layer map in A0 and the stepping. The metal and via layers may differ and
# every other layer must be equal.
define mask_diff
$(HANDOFF)/$(1)/mask_diff.txt: $(HANDOFF)/$(DESIGN)/$(DESIGN).gds $(HANDOFF)/$(1)/$(DESIGN).gds eco/mask_diff.py
	@rm -f $(HANDOFF)/SHA256SUMS
	@mkdir -p $(HANDOFF_LOGS)/$(1)
	$(KLAYOUT_PYTHON) eco/mask_diff.py $(HANDOFF)/$(DESIGN)/$(DESIGN).gds $(HANDOFF)/$(1)/$(DESIGN).gds \
	  --report $(HANDOFF_LOGS)/$(1)/mask_diff.txt --threads $(MASK_DIFF_THREADS) 2>&1 | tee $(HANDOFF_LOGS)/$(1)/mask_diff.log
	cp $(HANDOFF_LOGS)/$(1)/mask_diff.txt $$@
endef

$(foreach stepping,$(HANDOFF_STEPPINGS),$(eval $(call mask_diff,$(stepping))))

# READ-BACK
# Each read writes its log under a temporary name, which it keeps on a failure. The abstract and the
# netlist with supplies go to OpenROAD, the netlist with each mode's SDC and each corner's SPEF to
# OpenSTA, and each timing model to Yosys. A warning fails the read as an error does, since OpenSTA
# only warns of SPEF nets and SDC objects that it can't find.
# The timing read fails on a negative setup or hold slack, and SHA256SUMS ends with each read's worst slacks.
define read_back
	@rm -f $(HANDOFF)/SHA256SUMS
	@mkdir -p $(@D)
	@{ $(1); } < /dev/null > $@.part 2>&1 || { tail -20 $@.part; echo "handoff: $@ failed, see $@.part"; exit 1; }
	@! grep -m 10 -E '^(Warning|\[WARNING)' $@.part || { echo "handoff: $@ has warnings, see $@.part"; exit 1; }
	@mv $@.part $@
	@grep '^handoff:' $@ | sed 's|^|$(@F) |'
endef

sta = sta -no_init -no_splash -exit $(1)
# $(1) revision, $(2) mode, $(3) corner
lef_read      = READ=lef VIEW_FILE=$(HANDOFF)/$(1)/$(DESIGN).lef INPUT=$(call handoff_db,$(1))
supplies_read = READ=supplies VIEW_FILE=$(HANDOFF)/$(1)/$(DESIGN)_pg.v INPUT=$(call handoff_db,$(1))
timing_read   = READ=timing CORNER=$(3) VIEW_FILE=$(HANDOFF)/$(1)/$(DESIGN).v SDC=$(HANDOFF)/$(1)/$(DESIGN)_$(2).sdc \
                SPEF=$(HANDOFF)/$(1)/$(DESIGN)_$(3).spef
liberty_read  = yosys -p 'read_liberty -lib $(HANDOFF)/$(1)/$(DESIGN)_$(2)_$(3).lib; select -assert-mod-count 1 =$(DESIGN); \
                select -assert-min 1 =$(DESIGN)/i:*; select -assert-min 1 =$(DESIGN)/o:*' && \
                echo "handoff: cell $(DESIGN) with inputs and outputs in $(DESIGN)_$(2)_$(3).lib"

define handoff_reads
$(HANDOFF_LOGS)/$(1)/lef.log: $(HANDOFF)/$(1)/$(DESIGN).lef $(call handoff_db,$(1)) flow/handoff_read.tcl
	$$(call read_back,$(call lef_read,$(1)) $$(call openroad,flow/handoff_read.tcl))

$(HANDOFF_LOGS)/$(1)/supplies.log: $(HANDOFF)/$(1)/$(DESIGN)_pg.v $(call handoff_db,$(1)) flow/handoff_read.tcl
	$$(call read_back,$(call supplies_read,$(1)) $$(call openroad,flow/handoff_read.tcl))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),

$(HANDOFF_LOGS)/$(1)/timing_$(mode)_$(corner).log: $(addprefix $(HANDOFF)/$(1)/$(DESIGN),.v _$(mode).sdc _$(corner).spef) flow/handoff_read.tcl
	$$(call read_back,$(call timing_read,$(1),$(mode),$(corner)) $$(call sta,flow/handoff_read.tcl))

$(HANDOFF_LOGS)/$(1)/liberty_$(mode)_$(corner).log: $(HANDOFF)/$(1)/$(DESIGN)_$(mode)_$(corner).lib flow/handoff.mk
	$$(call read_back,$(call liberty_read,$(1),$(mode),$(corner)))))
endef

handoff_logs = $(foreach read,lef supplies $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                 timing_$(mode)_$(corner) liberty_$(mode)_$(corner))),$(HANDOFF_LOGS)/$(1)/$(read).log)

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_reads,$(revision))))

# CHECKSUMS
# Every step above removes SHA256SUMS first, so a failed hand-off leaves none. Files in build/handoff
# that no revision delivers any more are removed before the sums are taken.
HANDOFF_FILES = $(foreach revision,$(HANDOFF_REVISIONS),$(call handoff_files,$(revision)))

$(HANDOFF)/SHA256SUMS: $(HANDOFF_FILES) $(foreach revision,$(HANDOFF_REVISIONS),$(call handoff_logs,$(revision)))
	@find $(HANDOFF) -type f -not -path '$(HANDOFF_LOGS)/*' -not -name 'SHA256SUMS*' | LC_ALL=C sort > $@.found
	@printf '%s\n' $(HANDOFF_FILES) | LC_ALL=C sort | comm -23 $@.found - | while read -r stale; do \
	   echo "handoff: $$stale removed"; rm "$$stale"; done
	@rm $@.found
	cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)) > SHA256SUMS.part
	@mv $@.part $@
	@echo "handoff: $(words $(HANDOFF_FILES)) files of $(words $(HANDOFF_REVISIONS)) revisions in $@"
	@echo "handoff: worst slacks of the read-back, kit cell Liberty (ns)"
	@for revision in $(HANDOFF_REVISIONS); do for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	   log=$(HANDOFF_LOGS)/$$revision/timing_$${mode}_$$corner.log; \
	   printf 'handoff: %-16s %-5s %-4s setup %8s  hold %8s\n' $$revision $$mode $$corner \
	     "$$(sed -n 's/^handoff: worst max slack \(.*\) ns$$/\1/p' $$log)" \
	     "$$(sed -n 's/^handoff: worst min slack \(.*\) ns$$/\1/p' $$log)"; \
	done; done; done

handoff: $(HANDOFF)/SHA256SUMS

.PHONY: $(addprefix handoff-,$(HANDOFF_REVISIONS))

$(foreach revision,$(HANDOFF_REVISIONS),$(eval handoff-$(revision): $(call handoff_files,$(revision)) \
  $(call handoff_logs,$(revision))))

# FAULTS
# The read-back must reject A0's abstract cut in half, and the layer comparison must see one Activ
# shape moved by one site in a copy of the A0 layout.
handoff-read-fault: $(HANDOFF)/$(DESIGN)/$(DESIGN).lef $(VIEW_DB)
	@mkdir -p $(HANDOFF_LOGS)/fault
	head -c $$(( $$(stat -c %s $<) / 2 )) $< > $(HANDOFF_LOGS)/fault/$(DESIGN).lef
	if READ=lef VIEW_FILE=$(HANDOFF_LOGS)/fault/$(DESIGN).lef INPUT=$(VIEW_DB) $(call openroad,flow/handoff_read.tcl) \
	     < /dev/null > $(HANDOFF_LOGS)/fault/lef.log 2>&1; then \
	  echo "handoff-read-fault: the read-back passed a truncated abstract"; exit 1; \
	fi
	grep -E '^(Error|\[ERROR)' $(HANDOFF_LOGS)/fault/lef.log

handoff-mask-fault: $(HANDOFF)/$(DESIGN)/$(DESIGN).gds
	@mkdir -p $(HANDOFF_LOGS)/fault
	if $(KLAYOUT_PYTHON) eco/mask_diff.py $< $< --move-one Activ --threads $(MASK_DIFF_THREADS) \
	     --report $(HANDOFF_LOGS)/fault/mask_diff.txt; then \
	  echo "handoff-mask-fault: the comparison missed the moved Activ shape"; exit 1; \
	fi
	grep -E '^base layers that differ: .*Activ\.drawing 1/0' $(HANDOFF_LOGS)/fault/mask_diff.txt
