# stream, seal ring and fill of the routed layout
PYTHON_EXE ?= python3
KLAYOUT_TECH = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
GDS_DIR = $(PNR_DIR)/gds

.PHONY: gds

gds: $(FINAL_GDS)

$(GDS_DIR)/merged.gds: $(FINAL_DEF) flow/gds_merge.py
	mkdir -p $(GDS_DIR)
	$(PYTHON_EXE) flow/gds_merge.py $(FINAL_DEF) $@ > $(GDS_DIR)/merge.log 2>&1 || { tail -20 $(GDS_DIR)/merge.log; exit 1; }

# The kit's seal ring generator, at the die's outline. Its script hands the width to the ring's y extent
# and the height to its x extent, so the die's height goes in as width and its width as height.
$(GDS_DIR)/sealring.gds: $(FINAL_DEF)
	mkdir -p $(GDS_DIR)
	width=$$(awk '/^DIEAREA/ { print $$7 / 1000; exit }' $(FINAL_DEF)); \
	height=$$(awk '/^DIEAREA/ { print $$8 / 1000; exit }' $(FINAL_DEF)); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz -r $(KLAYOUT_TECH)/tech/scripts/sealring.py \
	  -rd width=$$height -rd height=$$width -rd output=$(abspath $@) > $(GDS_DIR)/sealring.log 2>&1 \
	  || { tail -20 $(GDS_DIR)/sealring.log; exit 1; }

$(FINAL_GDS): $(GDS_DIR)/merged.gds $(GDS_DIR)/sealring.gds flow/gds_fill.py
	$(PYTHON_EXE) flow/gds_fill.py $(GDS_DIR)/merged.gds $(GDS_DIR)/sealring.gds $@ > $(GDS_DIR)/fill.log 2>&1 \
	  || { tail -20 $(GDS_DIR)/fill.log; exit 1; }
	grep "^fill:" $(GDS_DIR)/fill.log
