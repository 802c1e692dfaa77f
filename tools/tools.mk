.PHONY: tools-check

tools-check:
	for tool in gatesyn laypnr poppy eqcheck; do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# synthesis
define synthesize
	STDCELL_LIB=$(STDCELL_LIB_SLOW) IO_LIB=$(IO_LIB_SLOW) SRAM_LIB=$(SRAM_LIB_SLOW) TECH_LEF=$(TECH_LEF) \
	  gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log
	cmp -s $(SYNTH_DIR)/fresh.v $(SYNTH_NETLIST) || cp $(SYNTH_DIR)/fresh.v $(SYNTH_NETLIST)
	gatesyn counts --top $(TOP) --lib $(STDCELL_LIB_SLOW) --lib $(IO_LIB_SLOW) --lib $(SRAM_LIB_SLOW) \
	  -o $(SYNTH_DIR)/counts.txt $(SYNTH_DIR)/$(TOP).v
	awk '$$3 ~ /^sg13g2_|^RM_/ { total += $$1; kind = "logic" } \
	     $$3 ~ /^sg13g2_buf_|^sg13g2_dlygate/ { kind = "buffers" } \
	     $$3 ~ /^sg13g2_tie/ { kind = "ties" } \
	     $$3 ~ /^sg13g2_IOPad/ { kind = "pads" } \
	     $$3 ~ /^RM_/ { kind = "macros" } \
	     $$3 ~ /^sg13g2_|^RM_/ { count[kind] += $$1 } \
	     END { printf "cells %d\nlogic %d\nbuffers %d\nties %d\npads %d\nmacros %d\n", \
	           total, count["logic"], count["buffers"], count["ties"], count["pads"], count["macros"] }' \
	  $(SYNTH_DIR)/counts.txt > $(SYNTH_DIR)/cell_summary.txt
	cat $(SYNTH_DIR)/cell_summary.txt
endef

# layout stages: $(PNR) flow/STAGE.tcl
PNR = laypnr -no_init -no_splash -exit -threads 4

# simulation: $(call simulate,LOG,PLUSARGS)
SIM_MODELS = $(STDCELL_V) $(IO_V) $(SRAM_V)

simulate = poppy sim -nospecify --cache $(SIM_DIR)/cache --seed 1 $(addprefix -v ,$(SIM_MODELS)) \
  --top $(BENCH_TOP) $(BENCH_FILES) $(RTL_FILES) $(2) +period_ns=$(CORE_PERIOD) > $(1) 2>&1

# the same with other bench and design files: $(call simulate_files,LOG,FILES,PLUSARGS)
simulate_files = poppy sim -nospecify --cache $(SIM_DIR)/cache --seed 1 $(addprefix -v ,$(SIM_MODELS)) \
  --top $(BENCH_TOP) $(2) $(3) +period_ns=$(CORE_PERIOD) > $(1) 2>&1

# equivalence of a netlist with the RTL: $(call prove_equivalence,NETLIST)
# The checker refuses links and inputs in its own folder, so it runs in the real build folder with its inputs one level down.
EQUIV_DIR = $(or $(realpath build),$(error the build folder is missing))/equiv
EQUIV_HELD_PADS = u_pad_test_mode.u_cell u_pad_scan_enable.u_cell

define prove_equivalence
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp $(1) $(EQUIV_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	gatesyn ref --all-boxes --top $(TOP) --lib $(STDCELL_LIB_SLOW) --lib $(IO_LIB_SLOW) --lib $(SRAM_LIB_SLOW) \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	tclsh tools/equiv_hold.tcl $(EQUIV_DIR)/in/reference.v $(EQUIV_HELD_PADS)
	tclsh tools/equiv_hold.tcl $(EQUIV_DIR)/in/netlist.v $(EQUIV_HELD_PADS)
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@LIBS@|$(STDCELL_LIB_SLOW)\x27, \x27$(IO_LIB_SLOW)\x27, \x27$(SRAM_LIB_SLOW)|' \
	  tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > eqcheck.out 2>&1 || { tail -30 eqcheck.out; exit 1; }
	tail -3 $(EQUIV_DIR)/eqcheck.out
endef

# loop multiplier alone against its own synthesis, register by register
# The sign-off RTL comparison leaves the next states of its partial-product registers to random cycles, so they are proved here.
MULTIPLIER_EQUIV_DIR = $(or $(realpath build),$(error the build folder is missing))/equiv_multiplier
MULTIPLIER_REFERENCE_RTL = rtl/loop_multiplier.sv

PROJECT_CHECKS += prove-multiplier-bad prove-multiplier

.PHONY: prove-multiplier prove-multiplier-bad

prove-multiplier:
	rm -rf $(MULTIPLIER_EQUIV_DIR)
	mkdir -p $(MULTIPLIER_EQUIV_DIR)/in
	gatesyn --top loop_multiplier --lib $(STDCELL_LIB_SLOW) --lef $(TECH_LEF) \
	  --period $$(awk 'BEGIN { printf "%d", $(CORE_PERIOD) * 1000 }') --threads 4 \
	  --registers keep --same-polarity --stages $(MULTIPLIER_EQUIV_DIR)/in/stages \
	  -o $(MULTIPLIER_EQUIV_DIR)/in/netlist.v rtl/loop_multiplier.sv \
	  > $(MULTIPLIER_EQUIV_DIR)/synth.log 2>&1 || { tail -20 $(MULTIPLIER_EQUIV_DIR)/synth.log; exit 1; }
	gatesyn ref --top loop_multiplier --lib $(STDCELL_LIB_SLOW) -o $(MULTIPLIER_EQUIV_DIR)/in/reference.v \
	  $(MULTIPLIER_REFERENCE_RTL) > $(MULTIPLIER_EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(MULTIPLIER_EQUIV_DIR)/reference.log; exit 1; }
	sed -e 's|@LIBS@|$(STDCELL_LIB_SLOW)|' tools/equiv_multiplier.yaml > $(MULTIPLIER_EQUIV_DIR)/job.yaml
	cd $(MULTIPLIER_EQUIV_DIR) && eqcheck --config job.yaml > eqcheck.out 2>&1 || { tail -30 eqcheck.out; exit 1; }
	tail -3 $(MULTIPLIER_EQUIV_DIR)/eqcheck.out

# the same proof against a reference whose lower partial product takes its multiplier bits as signed
prove-multiplier-bad:
	if $(MAKE) --no-print-directory prove-multiplier MULTIPLIER_REFERENCE_RTL=tests/cases/loop_multiplier_bad.sv > /dev/null 2>&1; then \
	  echo "prove-multiplier-bad: a wrong multiplier was proved equal"; exit 1; \
	fi
	grep "Verdict" $(MULTIPLIER_EQUIV_DIR)/eqcheck.out
	grep -q "exit 1)" $(MULTIPLIER_EQUIV_DIR)/eqcheck.out

# a unit bench with a top of its own: $(call simulate_unit,LOG,TOP,FILES,PLUSARGS)
simulate_unit = poppy sim -nospecify --cache $(SIM_DIR)/cache_$(2) --seed 1 $(addprefix -v ,$(SIM_MODELS)) \
  --top $(2) $(3) $(4) > $(1) 2>&1
