SHELL = /bin/bash
.SHELLFLAGS = -eo pipefail -c
.DEFAULT_GOAL = synth

TOP = fog_chip
CONFIG = signoff/$(TOP).toml

# kit views
PDK_ROOT ?= /opt/pdk
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_LIB_SLOW = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STDCELL_LIB_TYP = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
STDCELL_LIB_FAST = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
IO_LIB_SLOW = $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
IO_LIB_TYP = $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
IO_LIB_FAST = $(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_LIB_SLOW = $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
SRAM_LIB_TYP = $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
SRAM_LIB_FAST = $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
TECH_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
STDCELL_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
IO_LEF = $(KIT)/sg13g2_io/lef/sg13g2_io.lef
SRAM_LEF = $(KIT)/sg13g2_sram/lef/$(SRAM).lef
STDCELL_V = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
IO_V = $(KIT)/sg13g2_io/verilog/sg13g2_io.v
SRAM_V = $(KIT)/sg13g2_sram/verilog/$(SRAM).v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# design and bench, as design.json lists them
RTL_FILES := $(shell jq -r '.files[]' design.json)
BENCH_TOP := $(shell jq -r '.bench.top' design.json)
BENCH_FILES := $(shell jq -r '.bench.files[]' design.json)
CORE_PERIOD := $(shell jq -r '.clocks[0].period_ns' design.json)
SDC_FILES = $(wildcard constraints/*.sdc)

# build folders and the files that other stages take
STAMPS = build/stamps
SYNTH_DIR = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC = constraints/$(TOP)_func.sdc
SIM_DIR = build/sim
PNR_DIR = build/pnr
PLACED_DEF ?= $(PNR_DIR)/place.def
PLACED_NETLIST ?= $(PNR_DIR)/place.v
FINAL_DEF ?= $(PNR_DIR)/final.def
FINAL_GDS ?= $(PNR_DIR)/final.gds
FINAL_NETLIST ?= $(PNR_DIR)/final.v
FINAL_LEF ?= $(PNR_DIR)/$(TOP).lef
FINAL_LIBS ?= $(foreach corner,slow typ fast,$(PNR_DIR)/$(TOP)_$(corner).lib)
SIGNOFF_DIR = build/signoff/$(TOP)
HANDOFF_DIR = build/handoff

# content stamps: $(call content_stamp,NAME,FILES) makes $(STAMPS)/NAME.sha, which changes only when the files' contents do
define content_stamp
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

include tools/tools.mk
include tools/fourstate.mk
include model/model.mk
include flow/flow.mk
include tests/tests.mk
include tests/power_tests.mk

.PHONY: synth sim ci ci-front ci-equiv ci-early ci-layout signoff handoff clean FORCE

# synthesis
$(eval $(call content_stamp,synth,design.json $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk))

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/synth.done: $(STAMPS)/synth.sha
	mkdir -p $(SYNTH_DIR)
	$(synthesize)
	touch $@

# the netlist is rewritten only when its content changes, so that the layout is redone only then
$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.done
	@:

# simulation of every bench run
sim:
	mkdir -p $(SIM_DIR)
	passed=0; failed=0; \
	while read -r arguments; do \
	  name=$$(echo "$$arguments" | tr -d '+' | tr ' ' ','); \
	  log=$(SIM_DIR)/$$name.log; \
	  $(call simulate,$$log,$$arguments) || true; \
	  if grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    passed=$$((passed + 1)); echo "PASS $$name"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$name ($$log)"; \
	  fi; \
	done < <(jq -r '.bench.plusargs[]' design.json); \
	echo "sim: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# continuous integration
FLOORPLAN_CHECK ?= check-floorplan
PROJECT_CHECKS += $(FLOORPLAN_CHECK)
CI_STEPS = ci-front reset-x synth $(PLACED_DEF) ci-equiv ci-early ci-layout $(FLOORPLAN_CHECK) check-floorplan-bad scan-shift-placed

# A step that fails while signoff/pending lists it under its own name (a key without a colon) is open, not failed.
ci:
	passed=0; failed=0; open=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "PASS $$step"; \
	  elif grep -q "^$$step[[:space:]]" signoff/pending; then \
	    open=$$((open + 1)); echo "OPEN $$step: $$(grep "^$$step[[:space:]]" signoff/pending | head -1)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step"; \
	  fi; \
	done; \
	echo "open (listed in signoff/pending): $$open"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-front:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants

ci-equiv: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	$(call prove_equivalence,$(PLACED_NETLIST))

ci-early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF)

ci-layout: $(PLACED_DEF)
	signoff run $(CONFIG) --only macros,grid -D layout=$(PLACED_DEF)

# sign-off from a clean build
signoff:
	$(MAKE) clean
	$(MAKE) $(FINAL_DEF) $(FINAL_GDS)
	status=0; \
	signoff run $(CONFIG) || status=1; \
	for check in $(PROJECT_CHECKS); do \
	  $(MAKE) $$check || grep -q "^$$check[[:space:]]" signoff/pending || status=1; \
	done; \
	exit $$status

# views for chip integration
handoff: $(FINAL_GDS) $(FINAL_LEF) $(FINAL_LIBS) $(FINAL_NETLIST)
	test -d $(SIGNOFF_DIR)/parasitics
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/spef $(HANDOFF_DIR)/lib
	cp $(FINAL_GDS) $(HANDOFF_DIR)/$(TOP).gds
	cp $(FINAL_LEF) $(HANDOFF_DIR)/$(TOP).lef
	cp $(FINAL_NETLIST) $(HANDOFF_DIR)/$(TOP).v
	cp $(FINAL_LIBS) $(HANDOFF_DIR)/lib/
	cp $(SIGNOFF_DIR)/parasitics/*.spef $(HANDOFF_DIR)/spef/
	cp $(SDC_FILES) $(HANDOFF_DIR)/sdc/

clean:
	rm -rf build/*

FORCE:
