SIMS_DIR = build/sims
RESET_X_RTL ?= rtl
NETLIST ?= $(FINAL_NETLIST)
PROJECT_CHECKS += reset-x scan-shift

.PHONY: reset-x scan-shift scan-shift-placed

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
