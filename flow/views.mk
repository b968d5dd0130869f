# Hand-off views of both levels, from the routed databases and sign-off runs in build/

# The views never start a flow stage. They take each level's final database
# and its sign-off run as they are, so both levels must have been routed and
# judged by make signoff first, whatever its verdict, and a missing input
# stops the target.
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift capture
VIEW_SCRIPTS := $(SCRIPTS)/view_sdc.tcl checks/liberty.tcl

# runs that made the databases in build/, as named in the runs table
rl_partition_RUN ?= p14
powassan_rl_RUN ?= t36

# copies: view and source
rl_partition_COPIES := $(VIEWS_DIR)/rl_partition/rl_partition.lef:$(BUILD_ROOT)/rl_partition/rl_partition.lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/rl_partition/rl_partition.$(corner).lib:$(BUILD_ROOT)/rl_partition/rl_partition.$(corner).lib)

# $(1) is the level
define view_lists
$(1)_COPIES += $(VIEWS_DIR)/$(1)/$(1).gds:$(BUILD_ROOT)/$(1)/$($(1)_FINAL).gds \
  $(VIEWS_DIR)/$(1)/$(1).v:$(BUILD_ROOT)/$(1)/$($(1)_FINAL).v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/$(1).$(corner).spef:$(SIGNOFF_DIR)/$(1)/parasitics/$(corner).spef)
$(1)_SDCS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/$(1).$(mode).$(corner).sdc))
$(1)_CLOCKS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/$(1).clocks.$(corner).rpt)
$(1)_PINS := $(VIEWS_DIR)/$(1)/$(1).pins.csv
endef

$(foreach level,$(LEVELS),$(eval $(call view_lists,$(level))))

TOP_CHAINS := $(VIEWS_DIR)/powassan_rl/powassan_rl.chains.csv
VIEW_COPIES := $(foreach level,$(LEVELS),$($(level)_COPIES))
VIEW_FILES := $(foreach pair,$(VIEW_COPIES),$(firstword $(subst :, ,$(pair)))) \
  $(foreach level,$(LEVELS),$($(level)_SDCS) $($(level)_CLOCKS) $($(level)_PINS)) $(TOP_CHAINS)
VIEW_MANIFEST := $(VIEWS_DIR)/manifest.csv

# inputs
# A missing database, Liberty view or sign-off extraction ends the target here
# with its name, rather than in a tool.
VIEW_INPUTS := $(sort $(foreach pair,$(VIEW_COPIES),$(lastword $(subst :, ,$(pair)))) \
  $(foreach level,$(LEVELS),$(BUILD_ROOT)/$(level)/$($(level)_FINAL).odb $(SIGNOFF_DIR)/$(level)/report.json))

$(VIEW_INPUTS):
	@echo "no $@: the views take the final databases and sign-off runs as they are (make signoff writes them)"; exit 1

# copies
define view_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach pair,$(VIEW_COPIES),$(eval $(call view_copy,$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair))))))

# mode SDCs
# Each is the version that the level's sign-off run judged, which may be
# older than the one in the working tree, with its port references resolved
# at each corner. The function mode's session also reports the clock
# insertion at the boundary.
JUDGED_SDC_DIR := $(BUILD_ROOT)/checks/view_sdc

# $(1) level, $(2) mode
define judged_sdc
$(JUDGED_SDC_DIR)/$(1).$(2).sdc: constraints/$(1).$(2).sdc $(SIGNOFF_DIR)/$(1)/report.json $(SCRIPTS)/judged_sdc.py
	@mkdir -p $$(@D)
	@python3 $(SCRIPTS)/judged_sdc.py constraints/$(1).$(2).sdc $(SIGNOFF_DIR)/$(1)/report.json $$@
endef

$(foreach level,$(LEVELS),$(foreach mode,$(VIEW_MODES),$(eval $(call judged_sdc,$(level),$(mode)))))

# $(1) level, $(2) mode, $(3) corner
define view_sdc
$(VIEWS_DIR)/$(1)/$(1).$(2).$(3).sdc: $(BUILD_ROOT)/$(1)/$($(1)_FINAL).odb $(SIGNOFF_DIR)/$(1)/parasitics/$(3).spef \
  $(JUDGED_SDC_DIR)/$(1).$(2).sdc $(FLOW_DIR)/settings/$(1).tcl $(VIEW_SCRIPTS) \
  $(if $(filter powassan_rl,$(1)),$(BUILD_ROOT)/rl_partition/rl_partition.$(3).lib)
	@mkdir -p $$(@D) $(BUILD_ROOT)/$(1)/logs
	@echo "views: $$@"
	@env LEVEL=$(1) MODE=$(2) CORNER=$(3) FLOW_DIR=$(FLOW_DIR) BUILD_ROOT=$(BUILD_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) \
	  NUM_CORES=$(NUM_CORES) SCRATCH=$(BUILD_ROOT)/checks/liberty DATABASE=$(BUILD_ROOT)/$(1)/$($(1)_FINAL).odb \
	  SPEF=$(SIGNOFF_DIR)/$(1)/parasitics/$(3).spef SDC=$(JUDGED_SDC_DIR)/$(1).$(2).sdc OUTPUT=$$@ \
	  $(if $(filter func,$(2)),CLOCKS=$(VIEWS_DIR)/$(1)/$(1).clocks.$(3).rpt) \
	  $(OPENROAD) $(SCRIPTS)/view_sdc.tcl > $(BUILD_ROOT)/$(1)/logs/8_view_$(2)_$(3).log 2>&1 \
	  || { tail -n 20 $(BUILD_ROOT)/$(1)/logs/8_view_$(2)_$(3).log; rm -f $$@; exit 1; }
endef

$(foreach level,$(LEVELS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call view_sdc,$(level),$(mode),$(corner))))))

# The function mode's session writes the clock report beside its SDC.
$(foreach level,$(LEVELS),$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(VIEWS_DIR)/$(level)/$(level).clocks.$(corner).rpt: $(VIEWS_DIR)/$(level)/$(level).func.$(corner).sdc ; \
    @test -f $$@ || { echo "views: $$< was written without $$@; remove it and run again"; exit 1; })))

# pins and bumps
# $(1) is the level
define view_pins
$($(1)_PINS): $(BUILD_ROOT)/$(1)/$($(1)_FINAL).odb $(SCRIPTS)/view_pins.py $(FLOW_DIR)/settings/$(1).tcl
	@mkdir -p $$(@D)
	$(OPENROAD_PYTHON) $(SCRIPTS)/view_pins.py $(1) $(BUILD_ROOT)/$(1)/$($(1)_FINAL).odb $$@
endef

$(foreach level,$(LEVELS),$(eval $(call view_pins,$(level))))

# scan chains and groups at the top's ports, for the test team
$(TOP_CHAINS): $(BUILD_ROOT)/powassan_rl/$(powassan_rl_FINAL).odb $(BUILD_ROOT)/rl_partition/6_final.odb \
  $(SCRIPTS)/scan_groups.py $(SCRIPTS)/chain_map.py $(SCRIPTS)/scan_rules.py $(FLOW_DIR)/settings/powassan_rl.tcl
	@mkdir -p $(@D)
	$(OPENROAD_PYTHON) $(SCRIPTS)/scan_groups.py $(BUILD_ROOT)/powassan_rl/$(powassan_rl_FINAL).odb \
	  $(BUILD_ROOT)/rl_partition/6_final.odb $@

# manifest
# Files in the level folders that no rule here writes are left from an earlier
# hand-off and are removed first.
VIEW_ENTRIES = $(foreach pair,$(VIEW_COPIES),copy:$(pair)) \
  $(foreach file,$(foreach level,$(LEVELS),$($(level)_SDCS) $($(level)_CLOCKS)),made:$(file):$(SCRIPTS)/view_sdc.tcl) \
  $(foreach level,$(LEVELS),made:$($(level)_PINS):$(SCRIPTS)/view_pins.py) \
  made:$(TOP_CHAINS):$(SCRIPTS)/scan_groups.py

$(VIEW_MANIFEST): $(VIEW_FILES) $(SCRIPTS)/view_manifest.py \
  $(foreach level,$(LEVELS),$(BUILD_ROOT)/$(level)/$($(level)_FINAL).odb $(SIGNOFF_DIR)/$(level)/report.json)
	@stale="$(filter-out $(VIEW_FILES),$(wildcard $(addsuffix /*,$(addprefix $(VIEWS_DIR)/,$(LEVELS)))))"; \
	  if [ -n "$$stale" ]; then echo "views: removing $$stale"; rm -f $$stale; fi
	python3 $(SCRIPTS)/view_manifest.py $@ \
	  $(foreach level,$(LEVELS),--level $(level) $(BUILD_ROOT)/$(level)/$($(level)_FINAL).odb $(SIGNOFF_DIR)/$(level)/report.json $($(level)_RUN)) \
	  $(VIEW_ENTRIES)

.PHONY: views
views: $(VIEW_MANIFEST)
