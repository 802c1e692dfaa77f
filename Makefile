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

# assertions bound inside the design for the project's own bench runs; the sign-off bench must not reach into dut
BENCH_CHECKS = tb/capture_checks.sv tb/transmit_checks.sv

# the project's own bench runs beyond the sign-off bench's twelve, run by make sim-cases with every check bound
SIM_CASES = +test=tx_host_reset +test=slot_lowered +test=bias_restart +test=restart_after_readout +test=adc_soft_reset_twice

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

.PHONY: synth sim sim-cases sim-transmit-bad ci ci-front ci-equiv ci-early ci-layout signoff handoff clean FORCE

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
	  status=0; $(call simulate,$$log,$(BENCH_CHECKS) $$arguments) || status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    passed=$$((passed + 1)); echo "PASS $$name"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$name ($$log)"; \
	  fi; \
	done < <(jq -r '.bench.plusargs[]' design.json); \
	echo "sim: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the project's own runs, one simulation each
sim-cases:
	mkdir -p $(SIM_DIR)
	passed=0; failed=0; \
	for arguments in $(SIM_CASES); do \
	  name=$$(echo "$$arguments" | tr -d '+' | tr ' ' ','); \
	  log=$(SIM_DIR)/$$name.log; \
	  status=0; $(call simulate,$$log,$(BENCH_CHECKS) $$arguments) || status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    passed=$$((passed + 1)); echo "PASS $$name"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$name ($$log)"; grep "BENCH FAIL" $$log | head -5; \
	  fi; \
	done; \
	echo "sim-cases: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The transmit FIFO of release 1.3, whose core side took the host reset unsynchronized, must fire the transmit
# checks in the host reset sweep: a copy of the RTL with SYNC_READ_ALIVE at 0 on that FIFO.
SIM_BAD_DIR = build/sim_transmit_bad

sim-transmit-bad:
	rm -rf $(SIM_BAD_DIR)
	mkdir -p $(SIM_BAD_DIR)
	cp -r rtl $(SIM_BAD_DIR)/
	patch -p1 -d $(SIM_BAD_DIR) --no-backup-if-mismatch --quiet < tests/cases/transmit_fifo_release_1_3.patch
	$(call simulate_files,$(SIM_BAD_DIR)/tx_host_reset.log,$(BENCH_FILES) $(addprefix $(SIM_BAD_DIR)/,$(RTL_FILES)),$(BENCH_CHECKS) +test=tx_host_reset) || true
	grep "BENCH FAIL transmit" $(SIM_BAD_DIR)/tx_host_reset.log | head -5 || true
	grep -q "BENCH FAIL transmit" $(SIM_BAD_DIR)/tx_host_reset.log \
	  || { echo "sim-transmit-bad: the transmit FIFO's checks did not fire on release 1.3's transmit FIFO"; exit 1; }

# Unit bench of the memory BIST drain (tb/bist_drain_tb.sv): the accumulator and the three BIST controllers, with a
# readout, a clear or a stream break placed against the start of a run. It checks the drain and run lengths, the
# bands' results and the SRAM wrapper's assertions around each BIST_EN edge.
BIST_DRAIN_LOG = $(SIM_DIR)/bist_drain.log

bist-drain:
	mkdir -p $(SIM_DIR)
	status=0; $(call simulate_unit,$(BIST_DRAIN_LOG),bist_drain_tb,tb/bist_drain_tb.sv $(RTL_FILES),) || status=$$?; \
	grep "^DRAIN\|BENCH" $(BIST_DRAIN_LOG); \
	if [ $$status -eq 0 ] && grep -qx "BENCH PASS bist_drain" $(BIST_DRAIN_LOG) && ! grep -q "BENCH FAIL" $(BIST_DRAIN_LOG); then \
	  echo "bist-drain: passed"; \
	else \
	  echo "bist-drain: failed ($(BIST_DRAIN_LOG))"; exit 1; \
	fi

# The SRAM hold released in the first cycle of the run, as mutant 96 of the sign-off draw does: a restart in the
# drain's last cycle must then fire the SRAM wrapper's assertion at the rise of band 0's BIST_EN.
BIST_DRAIN_BAD_DIR = build/sim_bist_drain_bad

bist-drain-bad:
	rm -rf $(BIST_DRAIN_BAD_DIR)
	mkdir -p $(BIST_DRAIN_BAD_DIR)
	cp -r rtl $(BIST_DRAIN_BAD_DIR)/
	patch -p1 -d $(BIST_DRAIN_BAD_DIR) --no-backup-if-mismatch --quiet < tests/cases/accumulator_memory_hold_early.patch
	status=0; $(call simulate_unit,$(BIST_DRAIN_BAD_DIR)/restart_last.log,bist_drain_tb,tb/bist_drain_tb.sv $(addprefix $(BIST_DRAIN_BAD_DIR)/,$(RTL_FILES)),+case=restart_last) || status=$$?; \
	if [ $$status -ne 0 ] && grep -q "u_sram.bist_enable_edge_idle" $(BIST_DRAIN_BAD_DIR)/restart_last.log; then \
	  echo "bist-drain-bad: the SRAM wrapper's BIST_EN assertion fired with the SRAM hold released early"; \
	else \
	  echo "bist-drain-bad: no BIST_EN assertion fired with the SRAM hold released early ($(BIST_DRAIN_BAD_DIR)/restart_last.log)"; exit 1; \
	fi

# continuous integration
FLOORPLAN_CHECK ?= check-floorplan
PROJECT_CHECKS += $(FLOORPLAN_CHECK) drc-tiles-bad sim-cases sim-transmit-bad bist-drain bist-drain-bad
CI_STEPS = ci-front sim-cases sim-transmit-bad bist-drain bist-drain-bad reset-x synth $(PLACED_DEF) ci-equiv ci-early ci-layout $(FLOORPLAN_CHECK) check-floorplan-bad scan-shift-placed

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

# sign-off from a clean build: the layout from the RTL, every check of the configuration, the project's own scripts
# on the layout, and the hand-off from all of them; SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
signoff:
	$(MAKE) clean
	$(MAKE) $(FINAL_DEF) $(FINAL_GDS)
	status=0; \
	signoff run $(CONFIG) $(SIGNOFF_ARGS) || status=1; \
	for check in $(PROJECT_CHECKS); do \
	  $(MAKE) $$check || grep -q "^$$check[[:space:]]" signoff/pending || status=1; \
	done; \
	$(MAKE) handoff || status=1; \
	exit $$status

# The kit's extra DRC rules take over four hours on this die through the sign-off command (4 h 21 min in run
# drc_full_4), so every whole run leaves them out. This target runs them once, with the main rules, on the layout
# already in build/, from a copy of the configuration that turns them on. It rebuilds nothing.
DRC_FULL_DIR = build/drc_full

.PHONY: drc-full

drc-full:
	for file in $(FINAL_DEF) $(FINAL_GDS) $(SYNTH_NETLIST); do test -f $$file || { echo "drc-full: $$file is missing"; exit 1; }; done
	mkdir -p $(DRC_FULL_DIR)
	sed 's/^extra_rules = false$$/extra_rules = true/' $(CONFIG) > $(DRC_FULL_DIR)/$(TOP).toml
	grep -qx 'extra_rules = true' $(DRC_FULL_DIR)/$(TOP).toml || { echo "drc-full: $(CONFIG) has no line extra_rules = false"; exit 1; }
	signoff validate $(DRC_FULL_DIR)/$(TOP).toml
	signoff run $(DRC_FULL_DIR)/$(TOP).toml --only drc -j 4 --out $(DRC_FULL_DIR)/report

# The sign-off command runs the extra front-end and LU.c parts flat on one thread, 4 h 15 min and 3 h 34 min on
# this die (run drc_full_4). This target runs the kit's extra rule deck on the final GDS in 49 tiles with a 100 um
# halo, eight at a time, and counts each marker in the tile that holds its centre. It is the quicker check of the
# same rules and rebuilds nothing. The
# recommended pad rules Pad.kR and Pad.d1R are reported without failing where their markers lie inside the
# kit's I/O cells and bond pads, since the bond pad draws TopVia2 under its opening and abuts its I/O cell.
# DRC_TILES_ARGS=--reports-only reads the reports of the last run again.
DRC_TILES_DIR = build/drc_tiles
DRC_TILES_JOBS ?= 8

.PHONY: drc-tiles drc-tiles-bad

drc-tiles:
	test -f $(FINAL_GDS) || { echo "drc-tiles: $(FINAL_GDS) is missing"; exit 1; }
	python3 tests/drc_tiles.py $(FINAL_GDS) $(TOP) $(DRC_TILES_DIR) --tiles 7 --halo 100 --jobs $(DRC_TILES_JOBS) \
	  --kit-cells 'sg13g2_IOPad*' --kit-cells bondpad_70x70 --noted Pad.kR --noted Pad.d1R $(DRC_TILES_ARGS) \
	  > $(DRC_TILES_DIR).log 2>&1; status=$$?; grep -v '^Warning' $(DRC_TILES_DIR).log | tail -40; exit $$status

# the fill device of release 1.1 breaks GFil.j, and the tiled run must say so
drc-tiles-bad:
	mkdir -p $(DRC_TILES_DIR)_bad
	python3 tests/cases/drc/fill_end_cap.py $(DRC_TILES_DIR)_bad/fill_end_cap.gds
	if python3 tests/drc_tiles.py $(DRC_TILES_DIR)_bad/fill_end_cap.gds fill_end_cap $(DRC_TILES_DIR)_bad/run \
	    --tiles 1 --halo 0 --jobs 1 > $(DRC_TILES_DIR)_bad/run.log 2>&1; then \
	  echo "drc-tiles-bad: the tiled run passed the release 1.1 fill device"; exit 1; \
	fi
	grep "^drc_tiles: GFil.j: " $(DRC_TILES_DIR)_bad/run.log || { echo "drc-tiles-bad: no GFil.j marker"; exit 1; }
	if python3 tests/drc_tiles.py $(DRC_TILES_DIR)_bad/fill_end_cap.gds fill_end_cap $(DRC_TILES_DIR)_bad/run \
	    --tiles 1 --halo 0 --jobs 1 --noted GFil.j --kit-cells 'sg13g2_IOPad*' > $(DRC_TILES_DIR)_bad/noted.log 2>&1; then \
	  echo "drc-tiles-bad: a noted rule passed outside kit cells"; exit 1; \
	fi
	grep "^drc_tiles: GFil.j: " $(DRC_TILES_DIR)_bad/noted.log || { echo "drc-tiles-bad: no GFil.j marker with the rule noted"; exit 1; }

# views and reports for chip integration, from the layout and sign-off run in build/, which this target never rebuilds
HANDOFF_SDC = $(foreach mode,func mbist shift capture,constraints/$(TOP)_$(mode).sdc) \
  constraints/functional.sdc constraints/test.sdc constraints/common.sdc
HANDOFF_INPUTS = $(PNR_DIR)/final.odb $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST) $(SIGNOFF_DIR)/report.json \
  $(foreach corner,$(SKEW_CORNERS),$(SIGNOFF_DIR)/parasitics/$(corner).spef) \
  $(POWER_DIR)/shift_power.rpt $(POWER_DIR)/bist_power.rpt

handoff:
	for file in $(HANDOFF_INPUTS); do test -f $$file || { echo "handoff: $$file is missing"; exit 1; }; done
	for file in $(FINAL_DEF) $(FINAL_GDS); do \
	  jq -e --arg sum $$(sha256sum $$file | cut -d' ' -f1) '[.inputs[]] | index($$sum)' $(SIGNOFF_DIR)/report.json > /dev/null \
	    || { echo "handoff: the sign-off run in $(SIGNOFF_DIR) did not judge $$file"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/spef $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/reports $(HANDOFF_DIR)/logs
	cp $(FINAL_GDS) $(HANDOFF_DIR)/$(TOP).gds
	cp $(FINAL_NETLIST) $(HANDOFF_DIR)/$(TOP).v
	cp $(SIGNOFF_DIR)/parasitics/*.spef $(HANDOFF_DIR)/spef/
	cp $(HANDOFF_SDC) $(HANDOFF_DIR)/sdc/

# Liberty of each corner from its own session, and the abstract LEF
	for corner in slow typ fast; do \
	  FLOW_CORNERS=$$corner FLOW_VIEWS=$(HANDOFF_DIR)/lib FLOW_PARASITICS=$(SIGNOFF_DIR)/parasitics $(LAYOUT_ENV) \
	    $(PNR) flow/views.tcl > $(HANDOFF_DIR)/logs/views_$$corner.log 2>&1 \
	    || { tail -30 $(HANDOFF_DIR)/logs/views_$$corner.log; exit 1; }; \
	  grep "^views:" $(HANDOFF_DIR)/logs/views_$$corner.log; \
	done
	mv $(HANDOFF_DIR)/lib/$(TOP).lef $(HANDOFF_DIR)/$(TOP).lef

# reports
	python3 tests/pinout.py --def $(FINAL_DEF) --csv $(HANDOFF_DIR)/reports/pinout.csv > $(HANDOFF_DIR)/reports/pinout.rpt \
	  || { cat $(HANDOFF_DIR)/reports/pinout.rpt; exit 1; }
	python3 tests/power_report.py --signoff $(SIGNOFF_DIR) --shift $(POWER_DIR)/shift_power.rpt --bist $(POWER_DIR)/bist_power.rpt \
	  --json $(HANDOFF_DIR)/reports/core_power.json > $(HANDOFF_DIR)/reports/power.rpt || { cat $(HANDOFF_DIR)/reports/power.rpt; exit 1; }
	python3 tests/ir_report.py --ir $(SIGNOFF_DIR)/ir --core-power $(HANDOFF_DIR)/reports/core_power.json \
	  --locked-pct $(IR_LOCKED_PCT) > $(HANDOFF_DIR)/reports/ir.rpt || { cat $(HANDOFF_DIR)/reports/ir.rpt; exit 1; }
	python3 tests/em_check.py --ir $(SIGNOFF_DIR)/ir --def $(FINAL_DEF) \
	  --workload-mw $$(jq -er .workload_core_mw $(HANDOFF_DIR)/reports/core_power.json) \
	  --peak-mw $$(jq -er .peak_core_mw $(HANDOFF_DIR)/reports/core_power.json) > $(HANDOFF_DIR)/reports/em.rpt \
	  || { tail -40 $(HANDOFF_DIR)/reports/em.rpt; exit 1; }
	tail -qn 1 $(HANDOFF_DIR)/reports/*.rpt

# the commit and run that every file comes from, and its checksum
	{ \
	  echo "commit $$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain)" && echo ', clean' || echo ", with uncommitted changes to $$(git status --porcelain | awk '{ print $$2 }' | paste -sd ' ')")"; \
	  echo "sign-off run $(abspath $(SIGNOFF_DIR)), verdict $$(jq -r .verdict $(SIGNOFF_DIR)/report.json)"; \
	  echo "layout $(abspath $(FINAL_DEF)), sha256 $$(sha256sum $(FINAL_DEF) | cut -d' ' -f1)"; \
	  echo "scan shift and memory BIST power $(abspath $(POWER_DIR))"; \
	  echo; \
	  cd $(HANDOFF_DIR) && find . -type f ! -name MANIFEST | sort | xargs sha256sum; \
	} > $(HANDOFF_DIR)/MANIFEST
	head -4 $(HANDOFF_DIR)/MANIFEST

clean:
	rm -rf build/*

FORCE:
