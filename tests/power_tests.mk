POWER_DIR ?= build/power
OPENROAD ?= openroad
POWER_CASES = tests/cases/em

# powers that the supply currents are scaled by, in mW
WORKLOAD_MW ?= $(shell jq -r '.figures.power_mw // empty' $(SIGNOFF_DIR)/report.json 2>/dev/null)
SHIFT_MW ?= $(shell cat $(POWER_DIR)/shift_power_mw.txt 2>/dev/null)
BIST_MW ?= $(shell cat $(POWER_DIR)/bist_power_mw.txt 2>/dev/null)

.PHONY: shift-power bist-power check-em check-em-bad check-trunk check-trunk-bad report-clock-skew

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

# supply current of every wire, via, ring segment and pad connection at 1.25 times peak power
check-em: $(FINAL_DEF)
	test -n "$(WORKLOAD_MW)" || { echo "check-em: the workload's power is not known (figure power_mw of the sign-off run)"; exit 1; }
	test -n "$(SHIFT_MW)" || { echo "check-em: scan shift power is not known ($(POWER_DIR)/shift_power_mw.txt from make shift-power, or SHIFT_MW)"; exit 1; }
	mkdir -p $(POWER_DIR)
	peak=$$(echo "$(WORKLOAD_MW) $(SHIFT_MW) $(BIST_MW)" | awk '{ peak = 0; for (i = 1; i <= NF; i++) if ($$i > peak) peak = $$i; print peak }'); \
	echo "check-em: workload $(WORKLOAD_MW) mW, scan shift $(SHIFT_MW) mW, memory BIST $(if $(BIST_MW),$(BIST_MW) mW,not measured), peak $$peak mW"; \
	python3 tests/em_check.py --ir $(SIGNOFF_DIR)/ir --def $(FINAL_DEF) \
	  --workload-mw $(WORKLOAD_MW) --peak-mw $$peak | tee $(POWER_DIR)/em.rpt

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

PROJECT_CHECKS += shift-power bist-power check-em check-em-bad check-trunk check-trunk-bad report-clock-skew
