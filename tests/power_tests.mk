POWER_DIR ?= build/power
OPENROAD ?= openroad
POWER_CASES = tests/cases/em

# core-rail power of the workload, scan shift and memory BIST, and the peak that supply currents and drop are scaled to
CORE_POWER = $(POWER_DIR)/core_power.json
IR_LOCKED_PCT = $(shell python3 -c 'import tomllib; print(tomllib.load(open("signoff/fog_chip.limits.toml", "rb"))["limits"]["ir_drop_pct"])')
IR_CASES = tests/cases/ir

.PHONY: shift-power bist-power sram-power sram-power-bad power-report check-ir check-ir-bad check-em check-em-bad check-trunk check-trunk-bad report-clock-skew

# test-mode power at the corner and with the parasitics of the workload's figure
POWER_LIBS = $(STDCELL_LIB_TYP) $(IO_LIB_TYP) $(SRAM_LIB_TYP)
POWER_SPEF ?= $(firstword $(wildcard $(SIGNOFF_DIR)/parasitics/typ_1p20V_25C.spef) $(PNR_DIR)/final.spef)
SCAN_CHAINS ?= $(PNR_DIR)/scan_chains.txt
POWER_SIM_ARGS = --netlist $(FINAL_NETLIST) --spef $(POWER_SPEF) $(addprefix --lib ,$(POWER_LIBS)) \
  --sim-liberty $(STDCELL_LIB_TYP) --sram-verilog $(KIT)/sg13g2_sram/verilog

# scan shift at 25 MHz with random scan data, and with every scan flop toggling, whose figure is kept
shift-power: $(FINAL_NETLIST)
	mkdir -p $(POWER_DIR)
	rm -f $(POWER_DIR)/shift_power_mw.txt
	python3 tests/shift_power.py $(POWER_SIM_ARGS) --sdc constraints/fog_chip_shift.sdc --chains $(SCAN_CHAINS) \
	  --out $(POWER_DIR)/shift --result $(POWER_DIR)/shift_power_mw.txt | tee $(POWER_DIR)/shift_power.rpt

# a window of the memory BIST at 120 MHz
bist-power: $(FINAL_NETLIST)
	mkdir -p $(POWER_DIR)
	rm -f $(POWER_DIR)/bist_power_mw.txt
	python3 tests/bist_power.py $(POWER_SIM_ARGS) --sdc constraints/fog_chip_mbist.sdc \
	  --out $(POWER_DIR)/bist --result $(POWER_DIR)/bist_power_mw.txt | tee $(POWER_DIR)/bist_power.rpt

# the workload's SRAM accesses, counted on the final netlist against the sign-off run's macro group,
# and the power.macro_mw of the configuration held to the count
SRAM_CASES = tests/cases/sram_power
SRAM_POWER_ARGS = --liberty $(SRAM_LIB_TYP) --design design.json --signoff $(SIGNOFF_DIR)

sram-power: $(FINAL_NETLIST)
	mkdir -p $(POWER_DIR)
	python3 tests/sram_power.py $(SRAM_POWER_ARGS) --config $(CONFIG) --netlist $(FINAL_NETLIST) \
	  --sim-liberty $(STDCELL_LIB_TYP) --sram-verilog $(KIT)/sg13g2_sram/verilog \
	  --out $(POWER_DIR)/sram --json $(POWER_DIR)/sram_power.json | tee $(POWER_DIR)/sram_power.rpt

# the same count from kept logs: one passes, and a window in reset, a missing SRAM, a missing Liberty
# and a power.macro_mw far from the count each fail
sram-power-bad:
	mkdir -p $(POWER_DIR)
	python3 tests/sram_power.py --liberty $(SRAM_LIB_TYP) --signoff $(SRAM_CASES) --config $(SRAM_CASES)/pass.toml \
	  --counts $(SRAM_CASES)/workload.log --out $(POWER_DIR)/sram_cases > $(POWER_DIR)/sram_case_pass.log \
	  || { cat $(POWER_DIR)/sram_case_pass.log; exit 1; }
	for case in "reset_window.log reset_window.toml $(SRAM_LIB_TYP)" "eleven.log pass.toml $(SRAM_LIB_TYP)" \
	    "workload.log pass.toml $(SRAM_CASES)/missing.lib" "workload.log far.toml $(SRAM_LIB_TYP)"; do \
	  set -- $$case; \
	  if python3 tests/sram_power.py --liberty $$3 --signoff $(SRAM_CASES) --config $(SRAM_CASES)/$$2 \
	      --counts $(SRAM_CASES)/$$1 --out $(POWER_DIR)/sram_cases > $(POWER_DIR)/sram_case_$${1%.log}_$${2%.toml}.log; then \
	    echo "sram-power-bad: case $$case passed"; exit 1; \
	  fi; \
	  grep "FAIL" $(POWER_DIR)/sram_case_$${1%.log}_$${2%.toml}.log; \
	done

# power by group and supply, from the sign-off run's figures and the two test-mode reports
power-report:
	mkdir -p $(POWER_DIR)
	python3 tests/power_report.py --signoff $(SIGNOFF_DIR) --shift $(POWER_DIR)/shift_power.rpt --bist $(POWER_DIR)/bist_power.rpt \
	  --json $(CORE_POWER) | tee $(POWER_DIR)/power.rpt

# static drop of each core rail at 1.25 times peak power
check-ir: power-report
	python3 tests/ir_report.py --ir $(SIGNOFF_DIR)/ir --core-power $(CORE_POWER) --locked-pct $(IR_LOCKED_PCT) | tee $(POWER_DIR)/ir.rpt

# the same report must pass a small drop and fail one over 2% at the peak and a missing solver log
check-ir-bad:
	mkdir -p $(POWER_DIR)
	python3 tests/ir_report.py --ir $(IR_CASES) --core-power $(IR_CASES)/power_pass.json > $(POWER_DIR)/ir_case_pass.log \
	  || { cat $(POWER_DIR)/ir_case_pass.log; exit 1; }
	for case in "$(IR_CASES) power_over" "$(IR_CASES)/missing power_pass"; do \
	  set -- $$case; \
	  if python3 tests/ir_report.py --ir $$1 --core-power $(IR_CASES)/$$2.json > $(POWER_DIR)/ir_case_$$2.log; then \
	    echo "check-ir-bad: case $$case passed"; exit 1; \
	  fi; \
	  grep "ir: FAIL\|over 2%" $(POWER_DIR)/ir_case_$$2.log; \
	done

# supply current of every wire, via, ring segment and pad connection at 1.25 times peak core-rail power
check-em: $(FINAL_DEF) power-report
	workload=$$(jq -er .workload_core_mw $(CORE_POWER)); peak=$$(jq -er .peak_core_mw $(CORE_POWER)); \
	echo "check-em: core-rail power of the workload $$workload mW, peak $$peak mW"; \
	python3 tests/em_check.py --ir $(SIGNOFF_DIR)/ir --def $(FINAL_DEF) --workload-mw $$workload --peak-mw $$peak | tee $(POWER_DIR)/em.rpt

# the same check on small inputs: one passes, and a current over its limit, an unknown layer,
# a line that can't be read and a missing file each fail
check-em-bad:
	mkdir -p $(POWER_DIR)
	python3 tests/em_check.py --ir $(POWER_CASES)/pass --def $(POWER_CASES)/layout.def --nets VDD \
	  --workload-mw 200 --peak-mw 200 > $(POWER_DIR)/em_case_pass.log || { cat $(POWER_DIR)/em_case_pass.log; exit 1; }
	for case in over layer line missing; do \
	  if python3 tests/em_check.py --ir $(POWER_CASES)/$$case --def $(POWER_CASES)/layout.def --nets VDD \
	      --workload-mw 200 --peak-mw 200 > $(POWER_DIR)/em_case_$$case.log; then \
	    echo "check-em-bad: case $$case passed"; exit 1; \
	  fi; \
	  grep "em: FAIL" $(POWER_DIR)/em_case_$$case.log; \
	done

# clock trunk from the core_clk pad through two buffer levels at twice minimum width
check-trunk: $(FINAL_DEF)
	mkdir -p $(POWER_DIR)
	TRUNK_DEF=$(FINAL_DEF) $(OPENROAD) -no_splash -exit tests/trunk_width.tcl > $(POWER_DIR)/trunk.log 2>&1 || { grep -v INFO $(POWER_DIR)/trunk.log; exit 1; }
	grep -v INFO $(POWER_DIR)/trunk.log

check-trunk-bad:
	mkdir -p $(POWER_DIR)
	if TRUNK_DEF=tests/cases/trunk_bad.def $(OPENROAD) -no_splash -exit tests/trunk_width.tcl > $(POWER_DIR)/trunk_bad.log 2>&1; then \
	  echo "check-trunk-bad: the check passed a narrow trunk"; exit 1; \
	fi
	grep "^FAIL" $(POWER_DIR)/trunk_bad.log

# insertion delay and skew of core_clk at each corner, from the sign-off parasitics
SKEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SKEW_DEF ?= $(FINAL_DEF)
SKEW_PARASITICS ?= $(SIGNOFF_DIR)/parasitics

report-clock-skew: $(SKEW_DEF)
	mkdir -p $(POWER_DIR)
	for corner in $(SKEW_CORNERS); do \
	  spef=$(if $(SKEW_PARASITICS),$(SKEW_PARASITICS)/$$corner.spef); \
	  SKEW_DEF=$(SKEW_DEF) SKEW_CORNER=$$corner SKEW_SPEF=$$spef $(OPENROAD) -no_splash -exit tests/clock_skew.tcl \
	    > $(POWER_DIR)/clock_skew_$$corner.log 2>&1 || { tail -20 $(POWER_DIR)/clock_skew_$$corner.log; exit 1; }; \
	  grep "^parasitics\|unannotated\|^$$corner core_clk" $(POWER_DIR)/clock_skew_$$corner.log; \
	done | tee $(POWER_DIR)/clock_skew.rpt

PROJECT_CHECKS += shift-power bist-power sram-power sram-power-bad power-report check-ir check-ir-bad check-em check-em-bad check-trunk check-trunk-bad \
  report-clock-skew

# workload power by group and unit against release 1.0's figure with SRAM accesses counted, at least 25% less on the core rails
POWER_BASELINE = runs/power_baseline.json
POWER_UNIT_CASES = tests/cases/power_units

.PHONY: check-power-saving check-power-saving-bad

check-power-saving:
	mkdir -p $(POWER_DIR)
	python3 tests/power_units.py --signoff $(SIGNOFF_DIR) --baseline $(POWER_BASELINE) | tee $(POWER_DIR)/units.rpt

# one run passes, and a saving under 25%, a missing figure and a line that can't be read each fail
check-power-saving-bad:
	mkdir -p $(POWER_DIR)
	python3 tests/power_units.py --signoff $(POWER_UNIT_CASES)/pass --baseline $(POWER_UNIT_CASES)/baseline.json \
	  > $(POWER_DIR)/units_case_pass.log || { cat $(POWER_DIR)/units_case_pass.log; exit 1; }
	for case in short missing line; do \
	  if python3 tests/power_units.py --signoff $(POWER_UNIT_CASES)/$$case --baseline $(POWER_UNIT_CASES)/baseline.json \
	      > $(POWER_DIR)/units_case_$$case.log; then \
	    echo "check-power-saving-bad: case $$case passed"; exit 1; \
	  fi; \
	  grep "power units: FAIL" $(POWER_DIR)/units_case_$$case.log; \
	done

PROJECT_CHECKS += check-power-saving check-power-saving-bad

# reset_n and jtag_trst_n paths, the host and JTAG reset nets, the domain clock trees and the synchronizers'
# places, on the routed layout with the slow corner's sign-off parasitics
RESET_DEF ?= $(FINAL_DEF)
RESET_SPEF ?= $(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef
RESET_REPORT ?= $(PNR_DIR)/reports/reset_paths.rpt

.PHONY: report-resets

report-resets: $(RESET_DEF)
	mkdir -p $(dir $(RESET_REPORT))
	rm -f $(RESET_REPORT)
	RESET_DEF=$(RESET_DEF) RESET_SPEF=$(RESET_SPEF) RESET_REPORT=$(RESET_REPORT) $(OPENROAD) -no_splash -exit tests/reset_report.tcl \
	  > $(RESET_REPORT:.rpt=.log) 2>&1 || { grep -v INFO $(RESET_REPORT:.rpt=.log) | tail -20; exit 1; }
	cat $(RESET_REPORT)

PROJECT_CHECKS += report-resets
