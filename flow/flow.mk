# Physical flow of rl_partition and powassan_rl, from RTL to GDS, sign-off and the own checks

FLOW_DIR ?= flow
BUILD_ROOT ?= build
NUM_CORES ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

STAGE := $(FLOW_DIR)/scripts/stage.sh
OPENROAD := openroad -no_init -no_splash -exit
OPENROAD_PYTHON := openroad -python -no_splash -exit
SCRIPTS := $(FLOW_DIR)/scripts

# synthesis
VT_LIST := LVT RVT SLVT
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# The front end reads every RTL file, so every SRAM of the design is known to
# both levels, and the top takes the partition as a black box.
SYNTH_MACROS := fakeram_256x64 fakeram_32x46 fakeregfile_128x64
rl_partition_BLACKBOXES :=
powassan_rl_BLACKBOXES := rl_partition

# what each stage reads besides its upstream database
LOAD_INPUTS := $(SCRIPTS)/load.tcl
SYNTH_INPUTS := $(SCRIPTS)/synth.tcl $(SCRIPTS)/fold_sync_reset.v
SCAN_INPUTS := $(SCRIPTS)/scan.py $(SCRIPTS)/scan_rules.py
FLOORPLAN_INPUTS := $(SCRIPTS)/floorplan_common.py
PDN_INPUTS := $(SCRIPTS)/supply_check.tcl
POWER_INPUTS := $(SCRIPTS)/power_estimate.tcl
IR_INPUTS := $(SCRIPTS)/ir_estimate.tcl
PLACE_INPUTS := $(SCRIPTS)/global_place.tcl $(SCRIPTS)/sdc_check.tcl
DETAIL_INPUTS := $(SCRIPTS)/detail_place.tcl $(SCRIPTS)/timing_report.tcl
ABSTRACT_INPUTS := $(SCRIPTS)/abstract.tcl

# $(1) is the level: rl_partition or powassan_rl
define level_rules
$(1)_DIR := $(BUILD_ROOT)/$(1)
$(1)_ENV := LEVEL=$(1) DESIGN=$(1) FLOW_DIR=$(FLOW_DIR) BUILD_ROOT=$(BUILD_ROOT) \
  BUILD_DIR=$(BUILD_ROOT)/$(1) REPORTS_DIR=$(BUILD_ROOT)/$(1)/reports \
  PLATFORM_DIR=$(PLATFORM_DIR) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) TMPDIR=/tmp PYTHONDONTWRITEBYTECODE=1
$(1)_SETTINGS := $(FLOW_DIR)/settings/$(1).tcl
$(1)_SDC := constraints/$(1).flow.sdc constraints/$(1).func.sdc

.PHONY: $(1)-synth $(1)-floorplan $(1)-ir $(1)-global-place $(1)-place

$(1)-synth:
	@mkdir -p $$($(1)_DIR)/reports
	@$(STAGE) $$($(1)_DIR)/1_synth.v $$($(1)_DIR)/logs/1_synth.log \
	  $(RTL_FILES) $(SYNTH_INPUTS) -- \
	  env $$($(1)_ENV) OUTPUT=$$($(1)_DIR)/1_synth.v REPORTS=$$($(1)_DIR)/reports \
	  VT_LIST="$(VT_LIST)" PRIMARY_VT_TAG=L CLOCK_PERIOD=1120 \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" BLACKBOXES="$$($(1)_BLACKBOXES)" \
	  MACRO_LIBS="$(patsubst %,$(PLATFORM_DIR)/lib/NLDM/%.lib,$(SYNTH_MACROS))" \
	  RTL_FILES="$(RTL_FILES)" yosys -c $(SCRIPTS)/synth.tcl

$(1)-floorplan: $(1)-synth
	@$(STAGE) $$($(1)_DIR)/2_1_scan.odb $$($(1)_DIR)/logs/2_1_scan.log \
	  $$($(1)_DIR)/1_synth.v $(SCAN_INPUTS) $(LOAD_INPUTS) $$($(1)_SETTINGS) $$($(1)_BLOCK_LEFS) -- \
	  env $$($(1)_ENV) $(OPENROAD_PYTHON) $(SCRIPTS)/scan.py
	@$(STAGE) $$($(1)_DIR)/2_2_floorplan.odb $$($(1)_DIR)/logs/2_2_floorplan.log \
	  $$($(1)_DIR)/2_1_scan.odb $(SCRIPTS)/floorplan_$(2).py $(FLOORPLAN_INPUTS) $(LOAD_INPUTS) $$($(1)_SETTINGS) -- \
	  env $$($(1)_ENV) $(OPENROAD_PYTHON) $(SCRIPTS)/floorplan_$(2).py
	@$(STAGE) $$($(1)_DIR)/2_floorplan.odb $$($(1)_DIR)/logs/2_3_pdn.log \
	  $$($(1)_DIR)/2_2_floorplan.odb $(SCRIPTS)/pdn_$(2).tcl $(PDN_INPUTS) $(LOAD_INPUTS) $$($(1)_SETTINGS) -- \
	  env $$($(1)_ENV) $(OPENROAD) $(SCRIPTS)/pdn_$(2).tcl

$(1)-ir: $(1)-floorplan
	@$(STAGE) $$($(1)_DIR)/reports/2_power.rpt $$($(1)_DIR)/logs/2_4_power.log \
	  $$($(1)_DIR)/2_floorplan.odb $(POWER_INPUTS) $(LOAD_INPUTS) $$($(1)_SETTINGS) $$($(1)_SDC) $$($(1)_BLOCK_POWER) -- \
	  env $$($(1)_ENV) CORNER=TT $(OPENROAD) $(SCRIPTS)/power_estimate.tcl
	@$(STAGE) $$($(1)_DIR)/reports/2_ir.rpt $$($(1)_DIR)/logs/2_5_ir.log \
	  $$($(1)_DIR)/2_floorplan.odb $$($(1)_DIR)/reports/2_power.rpt $(IR_INPUTS) $(LOAD_INPUTS) $$($(1)_SETTINGS) -- \
	  env $$($(1)_ENV) CORNER=TT $(OPENROAD) $(SCRIPTS)/ir_estimate.tcl

$(1)-global-place: $(1)-ir
	@$(STAGE) $$($(1)_DIR)/3_1_global_place.odb $$($(1)_DIR)/logs/3_1_global_place.log \
	  $$($(1)_DIR)/2_floorplan.odb $(PLACE_INPUTS) $(LOAD_INPUTS) $$($(1)_SETTINGS) $$($(1)_SDC) -- \
	  env $$($(1)_ENV) $(OPENROAD) $(SCRIPTS)/global_place.tcl

$(1)-place: $(1)-global-place
	@$(STAGE) $$($(1)_DIR)/3_place.odb $$($(1)_DIR)/logs/3_2_detail_place.log \
	  $$($(1)_DIR)/3_1_global_place.odb $(DETAIL_INPUTS) $(LOAD_INPUTS) $$($(1)_SETTINGS) $$($(1)_SDC) -- \
	  env $$($(1)_ENV) $(OPENROAD) $(SCRIPTS)/detail_place.tcl
endef

$(eval $(call level_rules,rl_partition,partition))
$(eval $(call level_rules,powassan_rl,top))

# SRAM views for sign-off
# Sign-off adds the specification's SRAM power to each instance, so its
# Liberty copies of the SRAMs carry timing alone.
SRAM_VIEW_DIR := $(BUILD_ROOT)/sram_views
SRAM_VIEWS := $(patsubst %,$(SRAM_VIEW_DIR)/%.lib,$(SYNTH_MACROS))

$(SRAM_VIEW_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib $(SCRIPTS)/sram_power_view.py
	@mkdir -p $(@D)
	@python3 $(SCRIPTS)/sram_power_view.py $< $@

.PHONY: sram-views
sram-views: $(SRAM_VIEWS)

# partition abstract
# The top reads the partition's LEF and its Liberty at each corner, written
# from the routed partition and its extracted parasitics.
ABSTRACT_SOURCE ?= 6_final
PARTITION_VIEWS := $(addprefix $(BUILD_ROOT)/rl_partition/rl_partition.,lef SS.lib TT.lib FF.lib)
powassan_rl_BLOCK_VIEWS := $(PARTITION_VIEWS)
# The floorplan and placement follow the partition's LEF. Its timing views
# come in again from the clock tree on, where the top is timed with them.
powassan_rl_BLOCK_LEFS := $(BUILD_ROOT)/rl_partition/rl_partition.lef
powassan_rl_BLOCK_POWER := $(BUILD_ROOT)/rl_partition/reports/2_power.rpt

# $(1) is the level
define abstract_rules
.PHONY: $(1)-abstract
$(1)-abstract: $(1)-final
	@for corner in SS TT FF; do \
	  $(STAGE) $(BUILD_ROOT)/$(1)/$(1).$$$$corner.lib \
	    $(BUILD_ROOT)/$(1)/logs/7_abstract_$$$$corner.log \
	    $(BUILD_ROOT)/$(1)/$(ABSTRACT_SOURCE).odb $(BUILD_ROOT)/$(1)/$(ABSTRACT_SOURCE).spef \
	    $(ABSTRACT_INPUTS) $(LOAD_INPUTS) $$($(1)_SETTINGS) $$($(1)_SDC) $$($(1)_BLOCK_VIEWS) -- \
	    env $$($(1)_ENV) CORNER=$$$$corner ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) \
	    $(OPENROAD) $(SCRIPTS)/abstract.tcl || exit 1; \
	done
endef

$(eval $(call abstract_rules,rl_partition))
$(eval $(call abstract_rules,powassan_rl))

powassan_rl-floorplan: rl_partition-abstract

# CI pieces
# flow-ci takes the partition through global placement, where the stages stop
# on an unmatched constraint, an unconstrained endpoint, an illegal macro or an
# open supply, and then holds it to the floorplan and scan targets.
# check-floorplan-catches shows that the check fails on a known bad floorplan.
CHECK_LEVEL ?= rl_partition
CHECK_STAGE ?= 3_1_global_place
CHECK_ENV = LEVEL=$(1) FLOW_DIR=$(FLOW_DIR) BUILD_ROOT=$(BUILD_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
  PYTHONDONTWRITEBYTECODE=1
BAD_FLOORPLAN := $(BUILD_ROOT)/rl_partition/bad_floorplan.odb

# $(1) level, $(2) database, $(3) log
define check_floorplan
env $(call CHECK_ENV,$(1)) $(OPENROAD_PYTHON) $(SCRIPTS)/check_floorplan.py $(1) $(2) > $(3) 2>&1
endef

.PHONY: flow-ci check-floorplan check-floorplan-catches
flow-ci: rl_partition-global-place
	@$(call check_floorplan,rl_partition,$(rl_partition_DIR)/3_1_global_place.odb,$(rl_partition_DIR)/logs/check_floorplan.log); \
	  status=$$?; grep -E '^(pass|FAIL|rl_partition:)' $(rl_partition_DIR)/logs/check_floorplan.log; exit $$status

check-floorplan:
	@$(call check_floorplan,$(CHECK_LEVEL),$(BUILD_ROOT)/$(CHECK_LEVEL)/$(CHECK_STAGE).odb,$(BUILD_ROOT)/$(CHECK_LEVEL)/logs/check_floorplan.log); \
	  status=$$?; grep -E '^(pass|FAIL|$(CHECK_LEVEL):)' $(BUILD_ROOT)/$(CHECK_LEVEL)/logs/check_floorplan.log; exit $$status

check-floorplan-catches: rl_partition-global-place
	@$(OPENROAD_PYTHON) tests/cases/floorplan_flipped_banks.py $(rl_partition_DIR)/3_1_global_place.odb \
	  $(BAD_FLOORPLAN) > $(rl_partition_DIR)/logs/bad_floorplan.log 2>&1
	@if $(call check_floorplan,rl_partition,$(BAD_FLOORPLAN),$(rl_partition_DIR)/logs/check_bad_floorplan.log); then \
	  echo "check-floorplan passed a floorplan with lane 1's outer banks flipped"; exit 1; \
	fi
	@grep '^FAIL' $(rl_partition_DIR)/logs/check_bad_floorplan.log
	@grep -q '^FAIL  bank columns' $(rl_partition_DIR)/logs/check_bad_floorplan.log
	@echo "check-floorplan catches lane 1's flipped outer banks"

# back end: clock tree, routing, fill and GDS
GRT_INPUTS := $(SCRIPTS)/global_route.tcl $(SCRIPTS)/corners.tcl $(SCRIPTS)/timing_report.tcl
ROUTE_INPUTS := $(SCRIPTS)/detail_route.tcl $(LOAD_INPUTS)
FINAL_INPUTS := $(SCRIPTS)/final.tcl $(SCRIPTS)/corners.tcl $(SCRIPTS)/timing_report.tcl
GDS_INPUTS := $(SCRIPTS)/stream_gds.py
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
rl_partition_LEFS := $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_32x46.lef
rl_partition_GDS := $(CELL_GDS)
powassan_rl_LEFS := $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(BUILD_ROOT)/rl_partition/rl_partition.lef
powassan_rl_GDS := $(CELL_GDS) $(BUILD_ROOT)/rl_partition/6_final.gds

# The top builds its clock tree with a script of its own (clock_tree_top.py).
# Its global routing stage could also repair hold with the APB side on the
# test clock (APB_TEST_CLOCK=1, constraints/powassan_rl.flow.sdc), but with
# both corners in one session that clock's early latency at the slow corner
# takes the fast corner's delays up to the clock mux (384.8 ps at both
# corners on run t16's tree). Hold repair then started at -600.5 ps on
# target_request to tick_divider and added 4,364 cells, against 3,007
# without that clock. The APB side's test-mode hold is left to the hold ECO,
# which reads sign-off's own slacks at each corner. Without that clock too,
# the incremental global route after hold repair did not end within 45
# minutes (with it, within an hour), and a global route from the start there
# ended with 389 gcells over capacity, all within 20 um of the west edge,
# where the descriptor ports' hold buffers stand (runs/closure_t15.rst).
# The partition's tree comes from the tree builder with its SRAMs hung on
# afterwards; the top builds its own (flow/scripts/clock_tree_top.py), which
# balances its ends against the mean clock arrival of the partition's
# boundary registers, written beside the partition's views.
rl_partition_CTS := $(OPENROAD) $(SCRIPTS)/clock_tree_partition.tcl
rl_partition_CTS_INPUTS := $(SCRIPTS)/clock_tree_partition.tcl $(SCRIPTS)/macro_clock.tcl
powassan_rl_CTS := $(OPENROAD_PYTHON) $(SCRIPTS)/clock_tree_top.py
powassan_rl_CTS_INPUTS := $(SCRIPTS)/clock_tree_top.py $(BUILD_ROOT)/rl_partition/rl_partition.SS.clock \
  $(BUILD_ROOT)/rl_partition/rl_partition.FF.clock
powassan_rl_GRT_ENV :=
# The top's global routing leaves hold to the tree stage and the hold ECO
# (flow/scripts/global_route_top.tcl); the partition's runs the shared script.
rl_partition_GRT_SCRIPT := $(SCRIPTS)/global_route.tcl
rl_partition_GRT_INPUTS :=
powassan_rl_GRT_SCRIPT := $(SCRIPTS)/global_route_top.tcl
powassan_rl_GRT_INPUTS := $(SCRIPTS)/global_route_top.tcl
# Each level's final database: the partition's is the filled and extracted
# route, the top's that of the last hold ECO pass (flow/scripts/eco_hold.tcl).
rl_partition_FINAL := 6_final
rl_partition_LAST := final
powassan_rl_FINAL := 6_eco2
powassan_rl_LAST := eco2

# $(1) is the level, $(2) partition or top
define backend_rules
.PHONY: $(1)-cts $(1)-global-route $(1)-route $(1)-final $(1)-gds

$(1)-cts: $(1)-scan
	@$(STAGE) $$($(1)_DIR)/4_cts.odb $$($(1)_DIR)/logs/4_cts.log \
	  $$($(1)_DIR)/3_3_scan.odb $$($(1)_CTS_INPUTS) $(SCRIPTS)/corners.tcl $(SCRIPTS)/timing_report.tcl \
	  $$($(1)_SETTINGS) $$($(1)_SDC) $$($(1)_BLOCK_VIEWS) -- \
	  env $$($(1)_ENV) $$($(1)_CTS)

$(1)-global-route: $(1)-cts
	@$(STAGE) $$($(1)_DIR)/5_1_grt.odb $$($(1)_DIR)/logs/5_1_grt.log \
	  $$($(1)_DIR)/4_cts.odb $(GRT_INPUTS) $$($(1)_GRT_INPUTS) $$($(1)_SETTINGS) $$($(1)_SDC) $$($(1)_BLOCK_VIEWS) -- \
	  env $$($(1)_ENV) $$($(1)_GRT_ENV) $(OPENROAD) $$($(1)_GRT_SCRIPT)

$(1)-route: $(1)-global-route
	@$(STAGE) $$($(1)_DIR)/5_route.odb $$($(1)_DIR)/logs/5_2_route.log \
	  $$($(1)_DIR)/5_1_grt.odb $(ROUTE_INPUTS) $$($(1)_SETTINGS) $$($(1)_BLOCK_VIEWS) -- \
	  env $$($(1)_ENV) $(OPENROAD) $(SCRIPTS)/detail_route.tcl

$(1)-final: $(1)-route
	@$(STAGE) $$($(1)_DIR)/6_final.odb $$($(1)_DIR)/logs/6_final.log \
	  $$($(1)_DIR)/5_route.odb $(FINAL_INPUTS) $$($(1)_SETTINGS) $$($(1)_SDC) $$($(1)_BLOCK_VIEWS) -- \
	  env $$($(1)_ENV) $(OPENROAD) $(SCRIPTS)/final.tcl

# Fakerams and the event register files have no layout, so their cells may stay empty.
$(1)-gds: $(1)-$($(1)_LAST)
	@$(STAGE) $$($(1)_DIR)/$($(1)_FINAL).gds $$($(1)_DIR)/logs/6_gds.log \
	  $$($(1)_DIR)/$($(1)_FINAL).odb $$($(1)_DIR)/$($(1)_FINAL).def $(GDS_INPUTS) $$($(1)_LEFS) $$($(1)_GDS) -- \
	  env $$($(1)_ENV) LEF_FILES="$$($(1)_LEFS)" GDS_FILES="$$($(1)_GDS)" GDS_ALLOW_EMPTY="^fake(ram|regfile)_" \
	  $(PYTHON_EXE) $(SCRIPTS)/stream_gds.py $$($(1)_DIR)/$($(1)_FINAL).def $$($(1)_DIR)/$($(1)_FINAL).gds
endef

$(eval $(call backend_rules,rl_partition,partition))
$(eval $(call backend_rules,powassan_rl,top))

powassan_rl-gds: rl_partition-gds

# hold ECOs of the top
# Sign-off's timing of the routed top (its own folder, the database named by
# -D final=6_final) gives every endpoint's slack in every mode and corner,
# and the hold ECO puts delay buffers on the shortest paths of those still
# short of ECO_HOLD_TARGET ps of hold, where the setup slack on its
# parasitics leaves room, and routes them (flow/scripts/eco_hold.tcl, 6_eco).
# The routing of its buffers moves some untouched paths by a few ps, so
# sign-off's timing of 6_eco gives a last pass the endpoints still under
# ECO_LAST_HOLD_TARGET ps (6_eco2, the top's final database). That pass also
# keeps hold from the partitions' pins ECO_BOUNDARY_MARGIN ps above its
# target, for the flat timing of both levels (run t25: 8.1 ps less hold
# there than sign-off's on the views), and brings the endpoints under
# ECO_LAST_SETUP_TARGET ps of setup at SS back to it by threshold swaps on
# their worst paths.
ECO_HOLD_TARGET ?= 8
ECO_LAST_HOLD_TARGET ?= 3
# Clock nets whose loads sign-off's extraction reads over these (ps at SS)
# are mended in each pass (the own clock slew check's limit is 60 ps).
ECO_CLOCK_SLEW_TARGET ?= 50
ECO_LAST_CLOCK_SLEW_TARGET ?= 54
ECO_BOUNDARY_MARGIN ?= 10
ECO_LAST_SETUP_TARGET ?= 8
ECO_INPUTS := $(SCRIPTS)/eco_hold.tcl $(SCRIPTS)/eco_common.tcl $(SCRIPTS)/corners.tcl

# sign-off's timing of a database of the top, in a folder of its own
# $(1) is the target's name, $(2) the database, $(3) the folder's suffix, $(4) what it needs first
define eco_timing_rules
.PHONY: powassan_rl-$(1)
powassan_rl-$(1): $(4)
	@$$(STAGE) $$(BUILD_ROOT)/signoff/powassan_rl.$(3).json $$(BUILD_ROOT)/signoff/powassan_rl.$(3).log \
	  $$(powassan_rl_DIR)/$(2).odb $$(wildcard constraints/powassan_rl.*.sdc) $$(wildcard signoff/powassan_rl*.toml) \
	  $$(powassan_rl_BLOCK_VIEWS) -- \
	  sh -c 'signoff run signoff/powassan_rl.toml -D final=$(2) -j $$(SIGNOFF_CORES) --only slack --out $$(BUILD_ROOT)/signoff/powassan_rl.$(3); \
	    cp $$(BUILD_ROOT)/signoff/powassan_rl.$(3)/report.json $$(BUILD_ROOT)/signoff/powassan_rl.$(3).json'
endef

# a hold ECO pass
# $(1) is the target and output's name, $(2) the input database, $(3) the timing folder's suffix, $(4) the pass's settings
define hold_eco_rules
.PHONY: powassan_rl-$(1)
powassan_rl-$(1): powassan_rl-$(3)-timing
	@$$(STAGE) $$(powassan_rl_DIR)/6_$(1).odb $$(powassan_rl_DIR)/logs/6_$(1).log \
	  $$(powassan_rl_DIR)/$(2).odb $$(ECO_INPUTS) $$(LOAD_INPUTS) $$(powassan_rl_SETTINGS) $$(powassan_rl_SDC) \
	  $$(BUILD_ROOT)/signoff/powassan_rl.$(3).json $$$$(ls $$(BUILD_ROOT)/signoff/powassan_rl.$(3)/timing/*/*/sta.tsv) \
	  $$(BUILD_ROOT)/signoff/powassan_rl.$(3)/parasitics/SS.spef $$(BUILD_ROOT)/signoff/powassan_rl.$(3)/parasitics/FF.spef -- \
	  env $$(powassan_rl_ENV) ECO_INPUT=$(2) ECO_OUTPUT=6_$(1) ECO_SIGNOFF=$$(BUILD_ROOT)/signoff/powassan_rl.$(3) $(4) \
	  $$(OPENROAD) $$(SCRIPTS)/eco_hold.tcl
endef

$(eval $(call eco_timing_rules,route-timing,6_final,route,powassan_rl-final sram-views))
$(eval $(call hold_eco_rules,eco,6_final,route,ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) \
  ECO_CLOCK_SLEW_TARGET=$(ECO_CLOCK_SLEW_TARGET)))
$(eval $(call eco_timing_rules,hold-timing,6_eco,hold,powassan_rl-eco))
$(eval $(call hold_eco_rules,eco2,6_eco,hold,ECO_HOLD_TARGET=$(ECO_LAST_HOLD_TARGET) \
  ECO_BOUNDARY_MARGIN=$(ECO_BOUNDARY_MARGIN) ECO_SETUP_TARGET=$(ECO_LAST_SETUP_TARGET) \
  ECO_CLOCK_SLEW_TARGET=$(ECO_LAST_CLOCK_SLEW_TARGET)))

# hand-off views (flow/views.mk, included below)
VIEWS_DIR := $(BUILD_ROOT)/views
LEVELS := rl_partition powassan_rl

# sign-off of both levels and the own checks on the routed databases
# Every step runs, and the target fails at the end if any of them failed.
SIGNOFF_DIR := $(BUILD_ROOT)/signoff
SIGNOFF_CORES ?= 8
FINAL_CHECKS := check-chains shift-sim shift-sim-catches check-targets clock-slew flat-timing shift-ir boundary-timing \
  boundary-timing-catches
# The flat timing check takes each level's slow.spef and fast.spef from one folder.
FLAT_PARASITICS_DIR := $(BUILD_ROOT)/checks/parasitics

# Each level runs whole, in its default folder where the top finds the
# partition's report, and then its shift-window configurations for power and
# IR (the top has one for its own group's slot and one for the partitions').
# With SIGNOFF_RECORD=1 the levels' runs write their figures to
# runs/signoff.csv (signoff run --record).
.PHONY: signoff
signoff: $(addsuffix -gds,$(LEVELS)) sram-views
	@status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) $(if $(SIGNOFF_RECORD),--record) || status=1; \
	  for shift in signoff/$${level}_shift*.toml; do \
	    signoff run $$shift -j $(SIGNOFF_CORES) --only power,ir || status=1; \
	  done; \
	done; \
	for level in $(LEVELS); do \
	  mkdir -p $(FLAT_PARASITICS_DIR)/$$level; \
	  ln -sf $(abspath $(SIGNOFF_DIR))/$$level/parasitics/SS.spef $(FLAT_PARASITICS_DIR)/$$level/slow.spef; \
	  ln -sf $(abspath $(SIGNOFF_DIR))/$$level/parasitics/FF.spef $(FLAT_PARASITICS_DIR)/$$level/fast.spef; \
	done; \
	$(MAKE) --no-print-directory -k $(FINAL_CHECKS) CHECK_DB=final CHECK_PARASITICS=$(FLAT_PARASITICS_DIR) \
	  FLAT_PARASITICS="$(FLAT_PARASITICS_DIR)/powassan_rl $(FLAT_PARASITICS_DIR)/rl_partition" || status=1; \
	exit $$status

# IR maps for function and shift, from each level's sign-off runs: the
# partition's shift phase, the top's own group's slot and its partitions' slot
IR_MAP_DIR := $(VIEWS_DIR)/ir
.PHONY: ir-maps
ir-maps:
	@mkdir -p $(IR_MAP_DIR)
	@for run in rl_partition rl_partition_shift powassan_rl powassan_rl_shift powassan_rl_shift_partition; do for net in VDD VSS; do \
	  python3 $(SCRIPTS)/ir_map.py $(SIGNOFF_DIR)/$$run/ir/$$net.voltage.csv 0.7 $(IR_MAP_DIR)/$${run}_$$net.png \
	    $$([ $$net = VSS ] && echo --vss) || exit 1; \
	done; done

include $(FLOW_DIR)/views.mk

# hold buffers of each level by the kind of path they delay, from its final database
.PHONY: hold-buffers
hold-buffers:
	@for level in $(LEVELS); do \
	  LEVEL=$$level FLOW_DIR=$(FLOW_DIR) BUILD_ROOT=$(BUILD_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
	    $(OPENROAD_PYTHON) $(SCRIPTS)/hold_buffers.py $(BUILD_ROOT)/$$level/$$([ $$level = powassan_rl ] && echo $(powassan_rl_FINAL) || echo $(rl_partition_FINAL)).odb \
	    $(BUILD_ROOT)/$$level/reports/hold_buffers.csv $$level || exit 1; \
	done
