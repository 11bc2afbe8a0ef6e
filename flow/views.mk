# HAND-OFF VIEWS
# Every view is written from VIEW_DB in an openroad session of its own, one corner and one mode at a time,
# with the content stamps of the flow's stages.
.PHONY: views
VIEW_DB  ?= $(BUILD_DIR)/final.odb
VIEW_DIR ?= $(BUILD_DIR)/views
VIEW_CORNERS = slow typ fast
VIEW_MODES   = func shift
VIEW         = $(VIEW_DIR)/$(DESIGN)

# $(1) view, $(2) output, $(3) inputs beside the database and the script, $(4) settings
define view_rule
$(2).stamp: $(VIEW_DB) $(3) FORCE
	$$(call stamp,$(VIEW_DB) flow/views.tcl $(3),$(4),$(2))

$(2): $(2).stamp
	VIEW=$(1) $(4) INPUT=$(VIEW_DB) OUTPUT=$$@ $$(call openroad,flow/views.tcl) < /dev/null 2>&1 | tee $(2).log
	@test -s $$@ || { echo "flow/views.tcl wrote no $$@"; exit 1; }
	@cp $$< $$@.hash
endef

# ABSTRACT AND NETLISTS
$(eval $(call view_rule,lef,$(VIEW).lef,,))
$(eval $(call view_rule,netlist,$(VIEW).v,,))

# PARASITICS
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rule,spef,$(VIEW)_$(corner).spef,,CORNER=$(corner))))

# CONSTRAINTS
# Port delays count from the mean register arrival, which the slow corner's parasitics give.
sdc_inputs = $(VIEW)_slow.spef $(SDC_FILES)
$(foreach mode,$(VIEW_MODES),$(eval $(call view_rule,sdc,$(VIEW)_$(mode).sdc,$(sdc_inputs),MODE=$(mode) SPEF=$(VIEW)_slow.spef)))

# TIMING MODELS
define liberty_rule
$(call view_rule,liberty,$(VIEW)_$(1)_$(2).lib,$(VIEW)_$(2).spef $(SDC_FILES),MODE=$(1) CORNER=$(2) SPEF=$(VIEW)_$(2).spef)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call liberty_rule,$(mode),$(corner)))))

views: $(VIEW).lef $(VIEW).v $(foreach corner,$(VIEW_CORNERS),$(VIEW)_$(corner).spef) \
       $(foreach mode,$(VIEW_MODES),$(VIEW)_$(mode).sdc) \
       $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW)_$(mode)_$(corner).lib))
