# Negative check of the testbench's scan enable rule
SCAN_RULE_BUILD := build/scan_rule
SCAN_RULE_RTL := rtl/rl_pkg.sv $(filter-out rtl/rl_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: scan-rule-catches

# A shift run that drops scan_en with clk running must fail on the rule
scan-rule-catches:
	@mkdir -p $(SCAN_RULE_BUILD)
	@cell_model=$$(grep -l "module ICGx1_ASAP7_75t_R" $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v | head -n 1); \
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -j 4 --top-module powassan_rl_tb -Mdir $(SCAN_RULE_BUILD)/obj \
	  $(SCAN_RULE_RTL) tb/models/*.sv tb/rl_tb_pkg.sv tb/powassan_rl_tb.sv $$cell_model \
	  > $(SCAN_RULE_BUILD)/build.log 2>&1 || { tail -n 40 $(SCAN_RULE_BUILD)/build.log; exit 1; }
	@timeout 120 $(SCAN_RULE_BUILD)/obj/Vpowassan_rl_tb +test=shift +period_ns=1.12 +break_scan_rule \
	  > $(SCAN_RULE_BUILD)/shift.log 2>&1 || true
	@if grep -q "^BENCH FAIL" $(SCAN_RULE_BUILD)/shift.log && grep -q "^MISMATCH.*scan rule:" $(SCAN_RULE_BUILD)/shift.log; then \
	  echo "the testbench catches scan_en changing with clk running"; \
	else echo "the testbench passed scan_en changing with clk running"; exit 1; fi
