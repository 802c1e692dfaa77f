# Release 1.4's functional ECO on release 1.3's database, with its patches, stage and configuration
# (eco/fog_chip_eco.toml). The RTL and bench now carry the change and make builds a new layout from them, so the
# Makefile no longer includes this file; it runs as it did at commit cbea061, where it stood in the build.
ECO_DIR = build/eco
ECO_RTL_PATCH = eco/rtl.patch
ECO_TB_PATCH = eco/tb.patch
ECO_TB_NETLIST_PATCH = eco/tb_netlist.patch
# the sign-off bench takes at most twelve runs, so the host reset sweep also ends run resets; this runs it alone
ECO_BENCH_CASES = +test=tx_host_reset
ECO_BENCH_CHECKS = $(ECO_DIR)/tb/capture_checks.sv $(ECO_DIR)/tb/transmit_checks.sv
# the copies' paths, also in the checks' own make, where RTL_FILES and BENCH_FILES already name them
ECO_RTL_FILES = $(addprefix $(ECO_DIR)/,$(patsubst $(ECO_DIR)/%,%,$(RTL_FILES)))
ECO_BENCH_FILES = $(addprefix $(ECO_DIR)/,$(patsubst $(ECO_DIR)/%,%,$(BENCH_FILES)))
RELEASE_RTL_FILES = $(patsubst $(ECO_DIR)/%,%,$(RTL_FILES))

$(eval $(call content_stamp,eco_copies,design.json $(RTL_FILES) $(wildcard tb/*.sv) $(ECO_RTL_PATCH) $(ECO_TB_PATCH) $(ECO_TB_NETLIST_PATCH) eco/eco.mk))

.PHONY: eco-copies eco-sim eco-sim-case eco-sim-release eco-reset-x

# the ECO's own scripts, which make signoff runs with the project's checks
ECO_PROJECT_CHECKS = eco-sim-case eco-sim-release eco-reset-x

eco-copies: $(ECO_DIR)/copies.done

# patched copies of the RTL and bench, and the design file that names them
$(ECO_DIR)/copies.done: $(STAMPS)/eco_copies.sha
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)
	cp -r rtl tb $(ECO_DIR)/
	patch -p1 -d $(ECO_DIR) --no-backup-if-mismatch --quiet < $(ECO_RTL_PATCH)
	patch -p1 -d $(ECO_DIR) --no-backup-if-mismatch --quiet < $(ECO_TB_PATCH)
	patch -p1 -d $(ECO_DIR) --no-backup-if-mismatch --quiet < $(ECO_TB_NETLIST_PATCH)
	jq --arg dir $(ECO_DIR) '.files |= map($$dir + "/" + .) | .bench.files |= map($$dir + "/" + .) | .model = $$dir + "/" + .model' \
	  design.json > $(ECO_DIR)/design.json
	touch $@


# every bench run of the patched copies, as make sim
eco-sim: $(ECO_DIR)/copies.done
	mkdir -p $(ECO_DIR)/sim
	passed=0; failed=0; \
	while read -r arguments; do \
	  name=$$(echo "$$arguments" | tr -d '+' | tr ' ' ','); \
	  log=$(ECO_DIR)/sim/$$name.log; \
	  status=0; $(call simulate_files,$$log,$(ECO_BENCH_FILES) $(ECO_RTL_FILES),$(ECO_BENCH_CHECKS) $$arguments) || status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    passed=$$((passed + 1)); echo "PASS $$name"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$name ($$log)"; \
	  fi; \
	done < <(jq -r '.bench.plusargs[]' $(ECO_DIR)/design.json); \
	echo "eco-sim: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the ECO's bench case on the patched RTL with every check bound
eco-sim-case: $(ECO_DIR)/copies.done
	mkdir -p $(ECO_DIR)/sim
	status=0; \
	$(call simulate_files,$(ECO_DIR)/sim/case.log,$(ECO_BENCH_FILES) $(ECO_RTL_FILES),$(ECO_BENCH_CHECKS) $(ECO_BENCH_CASES)) || status=$$?; \
	grep "BENCH" $(ECO_DIR)/sim/case.log | tail -5; \
	test $$status -eq 0 && grep -qx "BENCH PASS" $(ECO_DIR)/sim/case.log && ! grep -q "BENCH FAIL" $(ECO_DIR)/sim/case.log

# the host reset sweep of the patched bench on release 1.3's RTL, where the transmit FIFO's checks must fire
eco-sim-release: $(ECO_DIR)/copies.done
	mkdir -p $(ECO_DIR)/sim_release
	$(call simulate_files,$(ECO_DIR)/sim_release/tx_host_reset.log,$(ECO_BENCH_FILES) $(RELEASE_RTL_FILES),$(ECO_BENCH_CHECKS) $(ECO_BENCH_CASES)) || true
	grep "BENCH FAIL transmit" $(ECO_DIR)/sim_release/tx_host_reset.log | head -5 || true
	grep -q "BENCH FAIL transmit" $(ECO_DIR)/sim_release/tx_host_reset.log \
	  || { echo "eco-sim-release: the transmit FIFO's checks did not fire on release 1.3's RTL"; exit 1; }

# four-state reset check on a gate netlist, NETLIST=path, by default the changed layout's
# The file read first defines RESET_X_NETLIST, so that the bench copy takes the netlist's names of the SRAM arrays,
# and gives the kit's bond pad an empty module, since the kit has no Verilog model of it.
ECO_RESET_X_DIR = $(ECO_DIR)/reset_x
ECO_RESET_X_NETLIST = $(if $(filter file,$(origin NETLIST)),$(ECO_PNR_DIR)/final.v,$(NETLIST))

eco-reset-x: $(ECO_DIR)/copies.done
	test -f "$(ECO_RESET_X_NETLIST)" || { echo "eco-reset-x: no netlist $(ECO_RESET_X_NETLIST)"; exit 1; }
	mkdir -p $(ECO_RESET_X_DIR)
	printf '`timescale 1ns / 1ps\n\n`define RESET_X_NETLIST\n\nmodule bondpad_70x70 (input pad);\nendmodule\n' > $(ECO_RESET_X_DIR)/netlist_views.sv
	status=0; \
	$(call simulate_four_state,$(ECO_RESET_X_DIR)/reset_x.log,reset_x_tb,$(ECO_RESET_X_DIR)/netlist_views.sv \
	  $(ECO_DIR)/tb/reset_x_tb.sv $(ECO_RESET_X_NETLIST)) || status=1; \
	grep -h -i "^axis \|samples of\|host soft reset\|error\|BENCH" $(ECO_RESET_X_DIR)/reset_x.log || true; \
	test $$status -eq 0 && test "$$(tail -n 1 $(ECO_RESET_X_DIR)/reset_x.log)" = "BENCH PASS"

# synthesis of the patched RTL, the netlist that the ECO's equivalence check compares the changed layout with
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/$(TOP).v

.PHONY: eco-synth eco-layout eco-timing eco-gds eco-signoff signoff-eco-checks

eco-synth: $(ECO_SYNTH_NETLIST)

ifeq ($(ECO_CHECKS),)
$(ECO_SYNTH_NETLIST): $(ECO_DIR)/copies.done
	$(MAKE) --no-print-directory synth ECO_CHECKS=1 SYNTH_DIR=$(ECO_SYNTH_DIR) STAMPS=$(ECO_DIR)/stamps RTL_FILES="$(ECO_RTL_FILES)"
endif

# the change on release 1.3's database, then each mode at each corner on its extracted wires
ECO_PNR_DIR = $(ECO_DIR)/pnr
ECO_OUTPUTS = $(addprefix $(ECO_PNR_DIR)/,final.odb final.def final.v final.spef)
ECO_MODES = func mbist shift capture

$(eval $(call content_stamp,eco_layout,eco/eco.tcl $(LAYOUT_COMMON) flow/settings.tcl flow/wires.tcl))

eco-layout: $(ECO_PNR_DIR)/final.def

ifeq ($(ECO_CHECKS),)
$(ECO_OUTPUTS) &: $(PNR_DIR)/final.odb $(STAMPS)/eco_layout.sha
	mkdir -p $(ECO_PNR_DIR)
	cp $(PNR_DIR)/scan_chains.txt $(ECO_PNR_DIR)/
	ECO_START=$(PNR_DIR)/final.odb FLOW_RESULTS=$(ECO_PNR_DIR) FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(SYNTH_SDC) \
	  $(PNR) eco/eco.tcl > $(ECO_PNR_DIR)/eco.log 2>&1 || { tail -30 $(ECO_PNR_DIR)/eco.log; exit 1; }
	grep "^eco:\|^trunk:" $(ECO_PNR_DIR)/eco.log

eco-timing: $(ECO_PNR_DIR)/final.def eco/timing.tcl
	for mode in $(ECO_MODES); do \
	  for corner in slow fast; do \
	    FLOW_CORNERS=$$corner FLOW_SDC=constraints/$(TOP)_$$mode.sdc FLOW_RESULTS=$(ECO_PNR_DIR) \
	      $(PNR) eco/timing.tcl > $(ECO_PNR_DIR)/timing_$${mode}_$$corner.log 2>&1 & \
	  done; \
	  wait; \
	done
	for mode in $(ECO_MODES); do \
	  for corner in slow fast; do \
	    grep "^timing: " $(ECO_PNR_DIR)/timing_$${mode}_$$corner.log || { tail -20 $(ECO_PNR_DIR)/timing_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done

# stream and fill as for the release, in the release's seal ring
ECO_GDS_DIR = $(ECO_PNR_DIR)/gds

eco-gds: $(ECO_PNR_DIR)/final.gds

$(ECO_GDS_DIR)/merged.gds: $(ECO_PNR_DIR)/final.def flow/gds_merge.py
	mkdir -p $(ECO_GDS_DIR)
	$(PYTHON_EXE) flow/gds_merge.py $(ECO_PNR_DIR)/final.def $@ > $(ECO_GDS_DIR)/merge.log 2>&1 || { tail -20 $(ECO_GDS_DIR)/merge.log; exit 1; }

$(ECO_PNR_DIR)/final.gds: $(ECO_GDS_DIR)/merged.gds $(GDS_DIR)/sealring.gds flow/gds_fill.py
	$(PYTHON_EXE) flow/gds_fill.py $(ECO_GDS_DIR)/merged.gds $(GDS_DIR)/sealring.gds $@ > $(ECO_GDS_DIR)/fill.log 2>&1 \
	  || { tail -20 $(ECO_GDS_DIR)/fill.log; exit 1; }
	grep "^fill:" $(ECO_GDS_DIR)/fill.log
endif

# The project's checks and the hand-off on the changed layout: a make of their own with the ECO's files in place of
# the release's, in which those files are never remade (-o), because the release's layout rules would name them.
ECO_CONFIG = eco/$(TOP)_eco.toml
ECO_SIGNOFF_DIR = build/signoff/$(TOP)-eco
ECO_FILES = $(ECO_OUTPUTS) $(ECO_PNR_DIR)/final.gds $(ECO_SYNTH_NETLIST) $(PLACED_DEF) $(PLACED_NETLIST)
ECO_CHECK_MAKE = $(MAKE) --no-print-directory $(addprefix -o ,$(ECO_FILES)) ECO_CHECKS=1 CONFIG=$(ECO_CONFIG) \
  PNR_DIR=$(ECO_PNR_DIR) PLACED_DEF=$(PLACED_DEF) PLACED_NETLIST=$(PLACED_NETLIST) SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) \
  SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" BENCH_FILES="$(ECO_BENCH_FILES)" RESET_X_RTL=$(ECO_DIR)/rtl \
  POWER_DIR=$(ECO_DIR)/power SRAM_POWER_ARGS="--liberty $(SRAM_LIB_TYP) --design $(ECO_DIR)/design.json --signoff $(ECO_SIGNOFF_DIR)"

eco-signoff: $(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.gds $(ECO_SYNTH_NETLIST)
	signoff run $(ECO_CONFIG) $(SIGNOFF_ARGS)

# CHECK=name runs one project check on the changed layout
eco-check:
	$(ECO_CHECK_MAKE) $(CHECK)
