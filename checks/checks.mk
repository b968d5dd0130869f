# The project's own checks of what sign-off does not measure

# CHECK_DB names the stage whose database the checks read; "final" means each
# level's final database (flow/flow.mk: the partition's 6_final, the top's
# 6_eco2).
CHECK_DB ?= 3_3_scan
check_db = $(BUILD_ROOT)/$(1)/$(if $(filter final,$(CHECK_DB)),$($(1)_FINAL),$(CHECK_DB)).odb
CHECKS_BUILD := $(BUILD_ROOT)/checks
TOP_CHAIN_MAP := $(BUILD_ROOT)/powassan_rl/reports/chain_map.csv
NETLISTS := $(CHECKS_BUILD)/powassan_rl.v $(CHECKS_BUILD)/rl_partition.v
SHIFT_ARGS := --top $(CHECKS_BUILD)/powassan_rl.v --partition $(CHECKS_BUILD)/rl_partition.v --map $(TOP_CHAIN_MAP)

.PHONY: check-chains check-chains-catches shift-sim shift-sim-catches check-targets clock-slew flat-timing \
  shift-ir shift-ir-catches boundary-timing boundary-timing-catches

check-chains: powassan_rl-scan
	python3 checks/check_chains.py $(TOP_CHAIN_MAP) --chains 88

check-chains-catches:
	@for map in tests/cases/chain_map_too_long.csv tests/cases/chain_map_crossing.csv; do \
	  if python3 checks/check_chains.py $$map; then echo "check_chains passed $$map"; exit 1; fi; done
	@echo "check_chains rejects both bad maps"

define netlist_rule
$(CHECKS_BUILD)/$(1).v: $(call check_db,$(1))
	@mkdir -p $$(@D)
	DATABASE=$$< NETLIST=$$@ $(OPENROAD) checks/write_netlist.tcl > $$@.log 2>&1
endef
$(foreach level,rl_partition powassan_rl,$(eval $(call netlist_rule,$(level))))

shift-sim: $(NETLISTS) powassan_rl-scan
	python3 checks/shift_sim.py $(SHIFT_ARGS) --work $(CHECKS_BUILD)/shift_sim

# A broken chain, and group 3's clock gate held open (as by a stuck enable),
# must each fail the shift simulation.
shift-sim-catches: $(NETLISTS) powassan_rl-scan
	@if python3 checks/shift_sim.py $(SHIFT_ARGS) --work $(CHECKS_BUILD)/shift_broken --break-chain 70; then \
	  echo "the shift simulation passed a broken chain"; exit 1; fi
	@echo "the shift simulation catches a broken chain"
	@if python3 checks/shift_sim.py $(SHIFT_ARGS) --work $(CHECKS_BUILD)/shift_open_gate --open-gate 3; then \
	  echo "the shift simulation passed an open group gate"; exit 1; fi
	@echo "the shift simulation catches an open group gate"

check-targets: powassan_rl-scan
	$(OPENROAD_PYTHON) checks/targets.py $(call check_db,rl_partition) $(call check_db,powassan_rl) $(TOP_CHAIN_MAP)

# Every level, corner and mode, on the parasitics in CHECK_PARASITICS (one
# folder a level, with slow.spef and fast.spef) or else on placement estimates.
# The top's function mode is read through its flow constraints, whose test pins
# are free, since with test_mode at 0 OpenSTA stops the clock at the group gates.
CHECK_CORNERS ?= SS FF
CHECK_PARASITICS ?=

clock-slew:
	@status=0; for level in rl_partition powassan_rl; do for corner in $(CHECK_CORNERS); do for mode in func shift capture; do \
	  sdc=constraints/$$level.$$mode.sdc; [ $$level.$$mode = powassan_rl.func ] && sdc=constraints/powassan_rl.flow.sdc; \
	  spef=; \
	  if [ -n "$(CHECK_PARASITICS)" ]; then \
	    spef=$(CHECK_PARASITICS)/$$level/$$([ $$corner = SS ] && echo slow || echo fast).spef; \
	    if [ ! -f $$spef ]; then echo "clock_slew: $$level $$mode $$corner: FAIL, no $$spef"; status=1; continue; fi; \
	  fi; \
	  log=$(CHECKS_BUILD)/clock_slew_$${level}_$${mode}_$$corner.log; \
	  database=$(call check_db,rl_partition); [ $$level = powassan_rl ] && database=$(call check_db,powassan_rl); \
	  env $(call CHECK_ENV,$$level) CORNER=$$corner DATABASE=$$database \
	    $${spef:+SPEF=$$spef} SDC=$$sdc REPORT=$(CHECKS_BUILD)/clock_slew_$${level}_$${mode}_$$corner.rpt \
	    $(OPENROAD) checks/clock_slew.tcl > $$log 2>&1 || status=1; \
	  line=$$(grep -E '^clock_slew' $$log); \
	  echo "clock_slew: $$level $$mode $$corner: $${line#clock_slew: }"; \
	  [ -n "$$line" ] || { echo "  did not finish, see $$log"; status=1; }; \
	done; done; done; exit $$status

flat-timing: $(NETLISTS)
	REPORT_DIR=$(CHECKS_BUILD)/flat_timing checks/flat_timing.sh $(NETLISTS) $(FLAT_PARASITICS)

# IR in the partition's worst shift slot, from its shift-phase sign-off run.
# Sign-off judges the top's slots itself (powassan_rl_shift and
# powassan_rl_shift_partition), since the top's clock port runs the 2 ns test
# clock; the partition's shift mode clocks it every 10 ns, and sign-off
# averages power over whole cycles of the mode's clock.
shift-ir:
	python3 checks/shift_ir.py $(BUILD_ROOT)/signoff/rl_partition_shift/report.json signoff/rl_partition.limits.toml

# A shift run whose average drop is 0.12% gives 0.6% in the slot, over the
# partition's 0.5%
shift-ir-catches:
	@if python3 checks/shift_ir.py tests/cases/shift_ir_over.json signoff/rl_partition.limits.toml; then \
	  echo "shift_ir passed a slot over the limit"; exit 1; fi
	@echo "shift_ir catches a slot over the limit"

# The partition's timing view against its routed netlist and sign-off
# parasitics, at the slow and fast corners
BOUNDARY_CORNERS ?= SS FF
BOUNDARY_ARGS = --netlist $(BUILD_ROOT)/rl_partition/6_final.v \
  --spef $(BUILD_ROOT)/signoff/rl_partition/parasitics/$(1).spef --work $(CHECKS_BUILD)/boundary_timing

boundary-timing:
	@status=0; for corner in $(BOUNDARY_CORNERS); do \
	  python3 checks/boundary_timing.py --corner $$corner $(call BOUNDARY_ARGS,$$corner) \
	    --view $(BUILD_ROOT)/rl_partition/rl_partition.$$corner.lib || status=1; \
	done; exit $$status

# The typical view read as the slow one must fail.
boundary-timing-catches:
	@mkdir -p $(CHECKS_BUILD)
	@if python3 checks/boundary_timing.py --corner SS $(call BOUNDARY_ARGS,SS)_wrong_corner \
	  --view $(BUILD_ROOT)/rl_partition/rl_partition.TT.lib > $(CHECKS_BUILD)/boundary_wrong_corner.log 2>&1; then \
	  echo "boundary_timing passed the typical view against the slow corner"; exit 1; fi
	@grep -E '^boundary_timing: SS: FAIL' $(CHECKS_BUILD)/boundary_wrong_corner.log | cut -c1-200
	@grep -qE 'FAIL, .*: [+-][0-9.]+ ps' $(CHECKS_BUILD)/boundary_wrong_corner.log
	@echo "boundary_timing catches a view of the wrong corner"
