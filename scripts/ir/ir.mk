BUILD ?= build
PLATFORM_DIR ?= /opt/orfs/flow/platforms/ihp-sg13g2
PYTHON_EXE ?= python3
IR_POINTS := scripts/ir/drop_points.py

# release 1.5 by default, IR_POINTS_RELEASE=1.6 for the 150 MHz top
IR_POINTS_RELEASE ?= 1.5
ifeq ($(IR_POINTS_RELEASE),1.6)
IR_POINTS_WORKLOAD ?= $(BUILD)/signoff/ddn_top_150/ir
IR_POINTS_MEMORY_TEST ?= $(BUILD)/fast-checks/power/ir
IR_POINTS_DEF ?= $(BUILD)/fast/top/6_final.def
IR_POINTS_TILE_LEF ?= $(BUILD)/fast/tile/ddn_tile.lef
else
IR_POINTS_WORKLOAD ?= $(BUILD)/signoff/ddn_top_mbist/ir
IR_POINTS_MEMORY_TEST ?= $(BUILD)/mbist-power/ir
IR_POINTS_DEF ?= $(BUILD)/mbist/6_final.def
IR_POINTS_TILE_LEF ?= $(BUILD)/spare/tile/ddn_tile.lef
endif
IR_POINTS_LEFS ?= $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
  $(IR_POINTS_TILE_LEF)
IR_POINTS_DIR ?= $(BUILD)/ir-points/$(IR_POINTS_RELEASE)
IR_POINTS_OPTIONS = --def $(IR_POINTS_DEF) --lef $(IR_POINTS_LEFS)

.PHONY: ir-points
ir-points:
	mkdir -p $(IR_POINTS_DIR)
	$(PYTHON_EXE) $(IR_POINTS) $(IR_POINTS_WORKLOAD) $(IR_POINTS_OPTIONS) > $(IR_POINTS_DIR)/workload.txt.new
	mv $(IR_POINTS_DIR)/workload.txt.new $(IR_POINTS_DIR)/workload.txt
	$(PYTHON_EXE) $(IR_POINTS) $(IR_POINTS_MEMORY_TEST) $(IR_POINTS_OPTIONS) > $(IR_POINTS_DIR)/memory_test.txt.new
	mv $(IR_POINTS_DIR)/memory_test.txt.new $(IR_POINTS_DIR)/memory_test.txt
	cat $(IR_POINTS_DIR)/workload.txt $(IR_POINTS_DIR)/memory_test.txt
