SIMS_DIR = build/sims
RESET_X_RTL ?= rtl
NETLIST ?= $(FINAL_NETLIST)
PROJECT_CHECKS += reset-x scan-shift check-pinout check-pinout-bad

.PHONY: reset-x scan-shift scan-shift-placed check-pinout check-pinout-bad

# four-state run from reset through the first record swap of every axis
reset-x:
	mkdir -p $(SIMS_DIR)/reset_x
	status=0; \
	$(call simulate_four_state,$(SIMS_DIR)/reset_x/reset_x.log,reset_x_tb,tb/reset_x_tb.sv \
	  $(patsubst rtl/%,$(RESET_X_RTL)/%,$(RTL_FILES))) || status=1; \
	grep -h -i "^axis \|samples of\|error\|BENCH" $(SIMS_DIR)/reset_x/reset_x.log || true; \
	test $$status -eq 0 && test "$$(tail -n 1 $(SIMS_DIR)/reset_x/reset_x.log)" = "BENCH PASS"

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
