# layout stages, each a script of $(PNR) that reads the stage before it
LAYOUT_ENV = FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_RESULTS=$(PNR_DIR) FLOW_SDC=$(SYNTH_SDC)
LAYOUT_COMMON = flow/setup.tcl flow/timing.tcl $(SDC_FILES)
OPENROAD ?= openroad

# scripts and constraints by content, so that a stage is redone only when what it reads has changed
$(eval $(call content_stamp,layout_common,$(LAYOUT_COMMON) flow/settings.tcl))
$(eval $(call content_stamp,layout_floorplan,flow/floorplan.tcl flow/pads.tcl flow/scan_swap.tcl flow/pdn.tcl))
$(eval $(call content_stamp,layout_place,flow/place.tcl flow/scan_stitch.tcl))
$(eval $(call content_stamp,layout_cts,flow/cts.tcl))
$(eval $(call content_stamp,layout_route,flow/route.tcl flow/wires.tcl))
$(eval $(call content_stamp,layout_scan_hold,flow/settings.tcl flow/scan_hold_ends.tcl $(SDC_FILES)))
$(eval $(call content_stamp,layout_eco,flow/eco.tcl flow/wires.tcl))
$(eval $(call content_stamp,layout_finish,flow/finish.tcl))
$(eval $(call content_stamp,layout_views,flow/views.tcl))
COMMON_STAMP = $(STAMPS)/layout_common.sha

# $(call layout_stage,NAME) runs flow/NAME.tcl and keeps its log
define layout_stage
	mkdir -p $(PNR_DIR)
	$(LAYOUT_ENV) $(PNR) flow/$(1).tcl > $(PNR_DIR)/$(1).log 2>&1 || { tail -30 $(PNR_DIR)/$(1).log; exit 1; }
endef

.PHONY: floorplan place cts route eco finish supply-sources layout-image check-floorplan check-floorplan-bad check-floorplan-routed

floorplan: $(PNR_DIR)/floorplan.odb
place: $(PNR_DIR)/place.odb
cts: $(PNR_DIR)/cts.odb
route: $(PNR_DIR)/route.odb
eco: $(PNR_DIR)/eco.odb
finish: $(PNR_DIR)/final.odb

$(PNR_DIR)/floorplan.odb $(PNR_DIR)/floorplan.def &: $(SYNTH_NETLIST) $(COMMON_STAMP) $(STAMPS)/layout_floorplan.sha
	$(call layout_stage,floorplan)

$(PNR_DIR)/place.odb $(PNR_DIR)/place.def $(PNR_DIR)/place.v &: $(PNR_DIR)/floorplan.odb $(COMMON_STAMP) \
    $(STAMPS)/layout_place.sha
	$(call layout_stage,place)
	grep -h "^scan:\|^worst slack\|^tns" $(PNR_DIR)/floorplan.log $(PNR_DIR)/place.log

$(PNR_DIR)/cts.odb $(PNR_DIR)/cts.def &: $(PNR_DIR)/place.odb $(COMMON_STAMP) $(STAMPS)/layout_cts.sha
	$(call layout_stage,cts)

$(PNR_DIR)/route.odb $(PNR_DIR)/route.def &: $(PNR_DIR)/cts.odb $(COMMON_STAMP) $(STAMPS)/layout_route.sha
	$(call layout_stage,route)

# sign-off's parasitics of the routed layout, for the ECO
$(PNR_DIR)/route_signoff/parasitics/slow_1p08V_125C.spef: $(PNR_DIR)/route.def
	rm -rf $(PNR_DIR)/route_signoff
	signoff run $(CONFIG) --only parasitics -D layout=$(PNR_DIR)/route.def --out $(PNR_DIR)/route_signoff

# data pins that miss hold in scan capture at each corner
$(PNR_DIR)/scan_hold_%.txt: $(PNR_DIR)/route.def $(PNR_DIR)/route_signoff/parasitics/slow_1p08V_125C.spef \
    $(STAMPS)/layout_scan_hold.sha
	FLOW_CORNERS=$* FLOW_RESULTS=$(PNR_DIR) $(OPENROAD) -no_splash -exit flow/scan_hold_ends.tcl \
	  > $(PNR_DIR)/scan_hold_$*.log 2>&1 || { tail -30 $(PNR_DIR)/scan_hold_$*.log; exit 1; }
	grep "^scan hold:" $(PNR_DIR)/scan_hold_$*.log

$(PNR_DIR)/eco.odb $(PNR_DIR)/eco.def &: $(PNR_DIR)/route.odb $(PNR_DIR)/scan_hold_fast.txt $(PNR_DIR)/scan_hold_slow.txt \
    $(COMMON_STAMP) $(STAMPS)/layout_eco.sha
	$(call layout_stage,eco)
	grep "^eco: [0-9]\|^trunk:" $(PNR_DIR)/eco.log

$(PNR_DIR)/final.odb $(FINAL_DEF) $(FINAL_NETLIST) &: $(PNR_DIR)/eco.odb $(COMMON_STAMP) $(STAMPS)/layout_finish.sha
	$(call layout_stage,finish)

# Liberty of each corner and the abstract LEF, for hand-off
$(PNR_DIR)/fog_chip_%.lib: $(PNR_DIR)/final.odb $(COMMON_STAMP) $(STAMPS)/layout_views.sha
	FLOW_CORNERS=$* $(LAYOUT_ENV) $(PNR) flow/views.tcl > $(PNR_DIR)/views_$*.log 2>&1 || { tail -30 $(PNR_DIR)/views_$*.log; exit 1; }

$(FINAL_LEF): $(PNR_DIR)/fog_chip_slow.lib

# centres of the supply pads' bond pads, the grid's sources in the sign-off configuration
supply-sources: $(PNR_DIR)/floorplan.def
	SOURCES_DEF=$(PNR_DIR)/floorplan.def $(OPENROAD) -no_splash -exit flow/supply_sources.tcl > $(PNR_DIR)/supply_sources.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/supply_sources.log; exit 1; }
	grep "^VDD = \|^VSS = " $(PNR_DIR)/supply_sources.log

# picture of the latest layout
LAYOUT_IMAGE_DEF = $(lastword $(wildcard $(PNR_DIR)/floorplan.def $(PNR_DIR)/place.def $(PNR_DIR)/cts.def $(PNR_DIR)/route.def $(FINAL_DEF)))

layout-image: $(PLACED_DEF)
	FLOW_IMAGE_DEF=$(LAYOUT_IMAGE_DEF) FLOW_IMAGE=$(PNR_DIR)/layout.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/image.tcl > $(PNR_DIR)/image.log 2>&1 || { tail -20 $(PNR_DIR)/image.log; exit 1; }
	@echo "picture: $(PNR_DIR)/layout.png"

# floorplan and scan targets on the placed design
check-floorplan: $(PLACED_DEF)
	CHECK_DEF=$(PLACED_DEF) CHECK_STAGE=placed $(OPENROAD) -no_splash -exit tests/check_floorplan.tcl

# the same check must reject a layout with a flipped SRAM, a moved pad, swapped reset synchronizers, a short
# chain, a wire on TopMetal1 and an overfilled core, each under its own item, and the outline of release 1.0
FLOORPLAN_BAD_ITEMS = "core of" "utilization" "SRAM bands" "pads on their sides" "reset synchronizer u_jtag_reset_sync" \
  "reset synchronizer u_core_reset_sync" "every scan flop" "no signal wire"

check-floorplan-bad: $(PLACED_DEF)
	if CHECK_DEF=$(PLACED_DEF) CHECK_STAGE=placed CHECK_CASE=tests/cases/floorplan_bad.tcl \
	    $(OPENROAD) -no_splash -exit tests/check_floorplan.tcl > $(PNR_DIR)/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a bad layout"; exit 1; \
	fi
	grep "^FAIL" $(PNR_DIR)/check_floorplan_bad.log
	for item in $(FLOORPLAN_BAD_ITEMS); do \
	  grep -q "^FAIL $$item" $(PNR_DIR)/check_floorplan_bad.log || { echo "check-floorplan-bad: no failure of $$item"; exit 1; }; \
	done
	if CHECK_DEF=$(PLACED_DEF) CHECK_STAGE=placed CHECK_CASE=tests/cases/floorplan_release_1_0.tcl \
	    $(OPENROAD) -no_splash -exit tests/check_floorplan.tcl > $(PNR_DIR)/check_floorplan_release_1_0.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed release 1.0's outline"; exit 1; \
	fi
	grep "^FAIL core of" $(PNR_DIR)/check_floorplan_release_1_0.log

# the same targets on the routed layout, where the routing layers are judged on real wires
check-floorplan-routed: $(FINAL_DEF)
	CHECK_DEF=$(FINAL_DEF) CHECK_STAGE=routed $(OPENROAD) -no_splash -exit tests/check_floorplan.tcl

PROJECT_CHECKS += check-floorplan check-floorplan-bad check-floorplan-routed

include flow/gds.mk
