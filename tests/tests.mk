SIMS_DIR = build/sims
RESET_X_RTL ?= rtl
NETLIST ?= $(FINAL_NETLIST)
PROJECT_CHECKS += reset-x reset-x-netlist scan-shift check-pinout check-pinout-bad gate-duty gate-duty-bad

.PHONY: reset-x reset-x-netlist scan-shift scan-shift-placed check-pinout check-pinout-bad gate-duty gate-duty-bad

# four-state run from reset through the first record swap of every axis
reset-x:
	mkdir -p $(SIMS_DIR)/reset_x
	status=0; \
	$(call simulate_four_state,$(SIMS_DIR)/reset_x/reset_x.log,reset_x_tb,tb/reset_x_tb.sv \
	  $(patsubst rtl/%,$(RESET_X_RTL)/%,$(RTL_FILES))) || status=1; \
	grep -h -i "^axis \|samples of\|error\|BENCH" $(SIMS_DIR)/reset_x/reset_x.log || true; \
	test $$status -eq 0 && test "$$(tail -n 1 $(SIMS_DIR)/reset_x/reset_x.log)" = "BENCH PASS"

# the same bench on a gate netlist, by default the final layout's, with a host soft reset while rate packets flow
# The file read first defines RESET_X_NETLIST, so that the bench takes the netlist's names of the SRAM arrays,
# and gives the kit's bond pad an empty module, since the kit has no Verilog model of it.
reset-x-netlist:
	test -f "$(NETLIST)" || { echo "reset-x-netlist: no netlist $(NETLIST)"; exit 1; }
	mkdir -p $(SIMS_DIR)/reset_x_netlist
	printf '`timescale 1ns / 1ps\n\n`define RESET_X_NETLIST\n\nmodule bondpad_70x70 (input pad);\nendmodule\n' \
	  > $(SIMS_DIR)/reset_x_netlist/netlist_views.sv
	status=0; \
	$(call simulate_four_state,$(SIMS_DIR)/reset_x_netlist/reset_x.log,reset_x_tb,$(SIMS_DIR)/reset_x_netlist/netlist_views.sv \
	  tb/reset_x_tb.sv $(NETLIST)) || status=1; \
	grep -h -i "^axis \|samples of\|host soft reset\|error\|BENCH" $(SIMS_DIR)/reset_x_netlist/reset_x.log || true; \
	test $$status -eq 0 && test "$$(tail -n 1 $(SIMS_DIR)/reset_x_netlist/reset_x.log)" = "BENCH PASS"

# shift through every chain of a scanned netlist
scan-shift:
	test -f "$(NETLIST)" || { echo "scan shift: no netlist $(NETLIST)"; exit 1; }
	python3 tests/scan_shift.py --netlist $(NETLIST) --liberty $(STDCELL_LIB_TYP) --out $(SIMS_DIR)/scan_shift

scan-shift-placed: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory scan-shift NETLIST=$(PLACED_NETLIST)

# pads of the routed layout against the pad table of the test access document
check-pinout: $(FINAL_DEF)
	python3 tests/pinout.py --def $(FINAL_DEF) --csv $(PNR_DIR)/pinout.csv | tee $(PNR_DIR)/pinout.rpt

# the same check must reject two pads out of order, a missing pad and a pad on the wrong side
check-pinout-bad: $(FINAL_DEF)
	if python3 tests/pinout.py --def $(FINAL_DEF) --case tests/cases/pinout_bad.txt > $(PNR_DIR)/pinout_bad.log; then \
	  echo "check-pinout-bad: the check passed a bad pad ring"; exit 1; \
	fi
	for fault in "is missing" "side, not the" "where the table has"; do \
	  grep "^FAIL.*$$fault" $(PNR_DIR)/pinout_bad.log || { echo "check-pinout-bad: no fault '$$fault'"; exit 1; }; \
	done

# fraction of core_clk cycles in which each clock gate is open in the workload run, with the flops behind
# each gate once a synthesized netlist is there; the gates are found in a dump of the design's scopes
GATE_DUTY_DIR = $(SIMS_DIR)/gate_duty

gate-duty:
	mkdir -p $(GATE_DUTY_DIR)
	$(call simulate_four_state,$(GATE_DUTY_DIR)/hierarchy.log,gate_hierarchy_tb,tests/gate_hierarchy_tb.sv \
	  $(BENCH_FILES) $(RTL_FILES) +vcd=$(GATE_DUTY_DIR)/hierarchy.vcd +period_ns=$(CORE_PERIOD)) \
	  || { tail -20 $(GATE_DUTY_DIR)/hierarchy.log; exit 1; }
	python3 tests/gate_duty.py wrapper --hierarchy $(GATE_DUTY_DIR)/hierarchy.vcd --out $(GATE_DUTY_DIR)/gate_duty_tb.sv
	$(call simulate_four_state,$(GATE_DUTY_DIR)/workload.log,gate_duty_tb,$(GATE_DUTY_DIR)/gate_duty_tb.sv \
	  $(BENCH_FILES) $(RTL_FILES) +test=workload +vcd=$(GATE_DUTY_DIR)/workload.vcd +period_ns=$(CORE_PERIOD)) \
	  || { tail -20 $(GATE_DUTY_DIR)/workload.log; exit 1; }
	grep -qx "BENCH PASS" $(GATE_DUTY_DIR)/workload.log || { echo "gate duty: the workload run did not pass"; exit 1; }
	python3 tests/gate_duty.py report --vcd $(GATE_DUTY_DIR)/workload.vcd \
	  $(if $(wildcard $(SYNTH_NETLIST)),--netlist $(SYNTH_NETLIST)) | tee $(GATE_DUTY_DIR)/gate_duty.rpt

# the same report must refuse a dump without clock gates and one whose window never opens
gate-duty-bad:
	mkdir -p $(GATE_DUTY_DIR)
	for case in no_gate:"no clock_gate instance" empty_window:"never rises"; do \
	  name=$${case%%:*}; fault=$${case#*:}; \
	  if python3 tests/gate_duty.py report --vcd tests/cases/gate_duty_$$name.vcd > $(GATE_DUTY_DIR)/bad_$$name.log; then \
	    echo "gate-duty-bad: the report passed tests/cases/gate_duty_$$name.vcd"; exit 1; \
	  fi; \
	  grep "^FAIL gate duty: .*$$fault" $(GATE_DUTY_DIR)/bad_$$name.log || { echo "gate-duty-bad: no fault '$$fault'"; exit 1; }; \
	done
