# top layout, by the ORFS flow on laypnr; each stage restarts from the database that the last one saved
TOP := $(BUILD)/top
TOP_RESULTS := $(TOP)/orfs/results/$(PLATFORM)/ddn_top/base
TOP_LOGS := $(TOP)/orfs/logs/$(PLATFORM)/ddn_top/base
TOP_NETLIST := $(TOP_SYNTH)/synth.v
TOP_TILE_LEF := $(TILE)/ddn_tile.lef
TOP_TILE_LIB := $(TILE)/ddn_tile_slow.lib
TOP_TILE_FAST_LIB := $(TILE)/ddn_tile_fast.lib
TOP_TILE_GDS := $(TILE)/ddn_tile.gds
TOP_FLOW_SDC := $(TOP_SDC)
SRAM_FAST_LIB := $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib
SRAM_TYP_LIB := $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
TOP_LIBS := $(SLOW_LIB) $(SRAM_SLOW_LIB) $(TOP_TILE_LIB)
TOP_FAST_LIBS := $(FAST_LIB) $(SRAM_FAST_LIB) $(TOP_TILE_FAST_LIB)
TOP_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEF) $(TOP_TILE_LEF)

# The tile's flops reach about 1.1 ns behind its clock pin at the slow corner, which the tree builder
# reads from the tile's Liberty. laypnr's tree builder spends skew on timing unless -max_skew bounds
# it; 0.3 ns of the top's 0.8 ns is given to the tree, the rest kept for routing, corners and the tiles.
TOP_CTS_OPTIONS := -max_skew 0.3

# The views and the GDS are read by the flow's KLayout step from the DEF's folder, so their paths
# are absolute.
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/top/config.mk \
  WORK_HOME=$(TOP)/orfs FLOW_VARIANT=base NUM_CORES=$(THREADS) OPENROAD_EXE=$(LAYPNR) \
  TOP_SDC_FILE=$(TOP_FLOW_SDC) TOP_TILE_LEF=$(abspath $(TOP_TILE_LEF)) TOP_TILE_LIB=$(abspath $(TOP_TILE_LIB)) \
  TOP_TILE_FAST_LIB=$(abspath $(TOP_TILE_FAST_LIB)) TOP_TILE_GDS=$(abspath $(TOP_TILE_GDS)) \
  TOP_CTS_OPTIONS="$(TOP_CTS_OPTIONS)" PRE_RESIZE_TCL=tools/top_resize.tcl
TOP_LATE_FILES = flow/top/cts_macros.tcl flow/top/cts_repair.tcl flow/top/tile_antennas.tcl flow/top/route_antennas.tcl \
  flow/top/abstract.tcl
TOP_FLOW_FILES = flow/top/config.mk $(filter-out $(TOP_LATE_FILES),$(sort $(wildcard flow/top/*.tcl))) \
  flow/common/tracks.tcl flow/common/scan_swap.tcl flow/common/scan_chain.tcl flow/common/grid_check.tcl \
  flow/common/wire_rc.tcl tools/top.mk \
  tools/top_resize.tcl
TOP_STAGE_FILES = flow/top/config.mk flow/top/save.tcl flow/common/report_timing.tcl flow/common/wire_rc.tcl tools/top.mk

# $(1) stage, $(2) sdc: save the stage's database, constraints, DEF and netlist beside the flow's folder
define top_save
	cp $(TOP_RESULTS)/$(1).odb $(TOP)/$(1).odb
	cp $(TOP_RESULTS)/$(2) $(TOP)/$(1).sdc
	ODB_FILE=$(TOP)/$(1).odb DEF_FILE=$(TOP)/$(1).def VERILOG_FILE=$(TOP)/$(1).v \
	  $(LAYPNR_RUN) flow/top/save.tcl > $(TOP)/orfs/save_$(1).log
endef

# $(1) stage, $(2) the stage before, $(3) its sdc: hand the saved database to the flow's folder
define top_restore
	mkdir -p $(TOP_RESULTS)
	cp $(TOP)/$(2).odb $(TOP_RESULTS)/$(2).odb
	cp $(TOP)/$(2).sdc $(TOP_RESULTS)/$(3)
endef

# $(1) stage, $(2) parasitics: timing in each mode of the constraints at the slow and the fast
# corner, one session each, with the SRAM's and the tile's views of that corner
define top_report_corners
	for mode in func shift; do for corner in slow fast; do \
	  libs="$(TOP_LIBS)"; [ $$corner = fast ] && libs="$(TOP_FAST_LIBS)"; \
	  ODB_FILE=$(TOP)/$(1).odb SDC_FILE=$(TOP_SDC) DDN_MODE=$$mode CLOCK_TREE_BUILT=1 LIB_FILES="$$libs" RC_CORNER=$$corner \
	    PLATFORM_DIR=$(PLATFORM_DIR) PARASITICS=$(2) \
	    $(LAYPNR_RUN) flow/common/report_timing.tcl > $(TOP)/$(1).timing_$${mode}_$$corner.txt 2>&1; \
	  grep -E '^(tns|worst slack)' $(TOP)/$(1).timing_$${mode}_$$corner.txt | sed "s/^/$$mode $$corner: /"; \
	done; done
endef

$(TOP)/floorplan.sha1: FORCE $(TOP_NETLIST) $(TOP_TILE_LEF) $(TOP_TILE_LIB)
	$(call stamp,$(TOP_NETLIST) $(TOP_TILE_LEF) $(TOP_TILE_LIB) $(TOP_FLOW_SDC) $(TOP_FLOW_FILES),$(TOOL_VERSIONS))

$(TOP)/2_floorplan.odb $(TOP)/2_floorplan.def &: $(TOP)/floorplan.sha1
	rm -rf $(TOP)/orfs
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_FLOW_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-floorplan
	$(call top_save,2_floorplan,2_floorplan.sdc)
	grep -h '^outline:\|^pins:' $(TOP_LOGS)/2_1_floorplan.log
	grep -h 'PSM-' $(TOP_LOGS)/2_4_floorplan_pdn.log

$(TOP)/place.sha1: $(TOP)/2_floorplan.odb FORCE
	$(call stamp,$(TOP)/floorplan.sha1 $(TOP_FLOW_FILES),$(TOOL_VERSIONS))

$(TOP)/3_place.odb $(TOP)/3_place.def &: $(TOP)/place.sha1 $(TOP)/2_floorplan.odb
	mkdir -p $(TOP_RESULTS)
	cp $(TOP)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.odb
	cp $(TOP)/2_floorplan.sdc $(TOP_RESULTS)/2_floorplan.sdc
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	  do-3_5_place_dp do-3_place do-3_place.sdc
	$(call top_save,3_3_place_gp,2_floorplan.sdc)
	cp $(TOP_RESULTS)/scan_chains.txt $(TOP)/scan_chains.txt
	$(call top_save,3_place,3_place.sdc)
	ODB_FILE=$(TOP)/3_place.odb SDC_FILE=$(TOP)/3_place.sdc LIB_FILES="$(TOP_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  PLACE_SITE=CoreSite REPORTS_DIR=$(TOP) $(LAYPNR_RUN) flow/top/report.tcl > $(TOP)/3_place.report.txt 2>&1
	grep -h '^wns\|^tns\|^failing\|^corner' $(TOP)/3_place.report.txt

# layout picture, drawn by OpenROAD from the placed DEF
$(TOP)/top_placed.png: $(TOP)/3_place.def
	LEF_FILES="$(TOP_LEFS)" DEF_FILE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash -threads $(THREADS) flow/top/image.tcl > $(TOP)/image.log 2>&1

# clock trees, and timing repair after them at both corners
$(TOP)/cts.sha1: $(TOP)/3_place.odb FORCE
	$(call stamp,$(TOP)/3_place.def $(TOP)/3_place.sdc $(TOP_STAGE_FILES) flow/top/cts_macros.tcl \
	  flow/top/cts_repair.tcl flow/common/cts_repair.tcl,$(TOOL_VERSIONS) $(TOP_CTS_OPTIONS))

$(TOP)/4_cts.odb $(TOP)/4_cts.def &: $(TOP)/cts.sha1
	$(call top_restore,4_cts,3_place,3_place.sdc)
	$(TOP_ORFS) do-4_1_cts do-4_cts
	$(call top_save,4_cts,4_cts.sdc)
	$(call top_report_corners,4_cts,placement)

# global routing, with the tiles' diodes, its timing repair, antenna repair and fill
$(TOP)/grt.sha1: $(TOP)/4_cts.odb FORCE
	$(call stamp,$(TOP)/4_cts.def $(TOP)/4_cts.sdc $(TOP_STAGE_FILES) flow/top/fastroute.tcl flow/top/tile_antennas.tcl flow/top/route_antennas.tcl \
	  flow/top/geometry.tcl flow/common/antenna_fill.tcl,$(TOOL_VERSIONS))

$(TOP)/5_1_grt.odb $(TOP)/5_1_grt.def &: $(TOP)/grt.sha1
	$(call top_restore,5_1_grt,4_cts,4_cts.sdc)
	$(TOP_ORFS) do-5_1_grt
	$(call top_save,5_1_grt,5_1_grt.sdc)
	grep -h -A12 'Final congestion report' $(TOP_LOGS)/5_1_grt.log | tee $(TOP)/5_1_grt.congestion.txt
	cp $(TOP_RESULTS)/route.guide $(TOP)/5_1_grt.guide
	ODB_FILE=$(TOP)/5_1_grt.odb GUIDE_FILE=$(TOP)/5_1_grt.guide PLACE_SITE=CoreSite \
	  $(LAYPNR_RUN) flow/top/corridors.tcl | grep '^corridor' | tee $(TOP)/5_1_grt.corridors.txt
	grep -h '^antennas:' $(TOP_LOGS)/5_1_grt.log
	$(call top_report_corners,5_1_grt,global_routing)

# detailed routing, only from a global route whose overflow is within TOP_OVERFLOW_LIMIT
TOP_OVERFLOW_LIMIT := 0

$(TOP)/route.sha1: $(TOP)/5_1_grt.odb FORCE
	$(call stamp,$(TOP)/5_1_grt.def $(TOP)/5_1_grt.sdc $(TOP_STAGE_FILES),$(TOOL_VERSIONS))

$(TOP)/5_route.odb $(TOP)/5_route.def &: $(TOP)/route.sha1
	overflow=$$(awk '/^Total/ {total = $$NF} END {print total}' $(TOP)/5_1_grt.congestion.txt); \
	if [ "$$overflow" -gt $(TOP_OVERFLOW_LIMIT) ]; then \
	  echo "global route overflow $$overflow over $(TOP_OVERFLOW_LIMIT), see $(TOP)/5_1_grt.congestion.txt"; exit 1; fi
	$(call top_restore,5_route,5_1_grt,5_1_grt.sdc)
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call top_save,5_route,5_route.sdc)
	grep -h 'Total number of violations\|ANT-\|violated' $(TOP_LOGS)/5_2_route.log | tail -n 4

# final database with extracted parasitics, and its GDS with the SRAMs' and tiles' layouts merged
$(TOP)/final.sha1: $(TOP)/5_route.odb FORCE
	$(call stamp,$(TOP)/5_route.def $(TOP)/5_route.sdc $(TOP_STAGE_FILES) $(TOP_TILE_GDS) flow/top/outline_gds.py,$(TOOL_VERSIONS))

$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/ddn_top.gds &: $(TOP)/final.sha1
	$(call top_restore,6_final,5_route,5_route.sdc)
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(TOP_ORFS) do-gds
	$(call top_save,6_final,6_final.sdc)
	cp $(TOP_RESULTS)/6_final.spef $(TOP)/6_final.spef
	$(PYTHON_EXE) flow/top/outline_gds.py $(TOP_RESULTS)/6_final.gds $(TOP)/6_final.def $(TOP)/ddn_top.gds
	$(call top_report_corners,6_final,$(TOP)/6_final.spef)

# The top's abstract: the final database's, with the notch left empty and the L outline added on
# the overlap layer. It is held to the final DEF and the GDS, and read back in a fresh session.
TECH_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

$(TOP)/ddn_top.lef: $(TOP)/6_final.odb $(TOP)/ddn_top.gds flow/top/abstract.tcl \
    scripts/handoff/lef_outline.py scripts/check_floorplan.py scripts/handoff/lef_readback.tcl
	mkdir -p $(@D)
	ODB_FILE=$(TOP)/6_final.odb LEF_OUT=$(TOP)/ddn_top_abstract.lef \
	  $(LAYPNR_RUN) flow/top/abstract.tcl > $(TOP)/abstract.log 2>&1
	$(PYTHON_EXE) scripts/handoff/lef_outline.py $(TOP)/ddn_top_abstract.lef \
	  $(TOP)/6_final.def $@.part
	$(PYTHON_EXE) scripts/check_floorplan.py abstract $(TOP)/6_final.def --abstract $@.part \
	  --gds $(TOP)/ddn_top.gds | tee $(TOP)/lef_check.txt
	TECH_LEF=$(TECH_LEF) BLOCK_LEF=$@.part BLOCK=ddn_top \
	  $(LAYPNR_RUN) scripts/handoff/lef_readback.tcl > $(TOP)/lef_readback.log 2>&1
	grep '^readback:' $(TOP)/lef_readback.log
	mv $@.part $@

$(TOP)/top_routed.png: $(TOP)/6_final.def
	LEF_FILES="$(TOP_LEFS)" DEF_FILE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash -threads $(THREADS) flow/top/image.tcl > $(TOP)/image_routed.log 2>&1

.PHONY: top-floorplan top-place top-cts top-grt top-route top-final top-lef clean-top
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb $(TOP)/top_placed.png
top-cts: $(TOP)/4_cts.odb
top-grt: $(TOP)/5_1_grt.odb
top-route: $(TOP)/5_route.odb
top-lef: $(TOP)/ddn_top.lef
top-final: $(TOP)/6_final.odb $(TOP)/ddn_top.gds $(TOP)/ddn_top.lef $(TOP)/top_routed.png

# floorplan figures of the routed top at the slow and the fast corner, with the flow's extraction
.PHONY: top-metrics
top-metrics: $(TOP)/6_final.odb
	for corner in slow fast; do \
	  libs="$(TOP_LIBS)"; [ $$corner = fast ] && libs="$(TOP_FAST_LIBS)"; \
	  ODB_FILE=$(TOP)/6_final.odb SDC_FILE=$(TOP_SDC) DDN_MODE=func LIB_FILES="$$libs" RC_CORNER=$$corner \
	    PLATFORM_DIR=$(PLATFORM_DIR) PARASITICS=$(TOP)/6_final.spef \
	    $(LAYPNR_RUN) scripts/floorplan_metrics.tcl > $(TOP)/metrics_$$corner.log 2>&1 || exit 1; \
	  grep -E '^(cells|wire|setup|hold|bank|read (path|data)|split)' $(TOP)/metrics_$$corner.log | sed "s/^/$$corner: /"; \
	done

.PHONY: top-clock-check
FLAT := $(TOP)/flat
TOP_TILE_NETLIST := $(TILE)/6_final.v
TOP_TILE_SPEF := $(TILE)/6_final.spef

# clock insertion and skew of the routed top, the tiles' registers included, one session a corner
TOP_CLOCK_INSERTION_LIMIT := 5.1
TOP_CLOCK_SKEW_LIMIT := 0.8

top-clock-check: $(TOP)/6_final.odb
	mkdir -p $(FLAT)
	status=0; for corner in slow typ fast; do \
	  libs="$(SLOW_LIB) $(SRAM_SLOW_LIB)"; \
	  [ $$corner = typ ] && libs="$(TYP_LIB) $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib"; \
	  [ $$corner = fast ] && libs="$(FAST_LIB) $(SRAM_FAST_LIB)"; \
	  env LIB_FILES="$$libs" TOP_NETLIST=$(TOP)/6_final.v TILE_NETLIST=$(TOP_TILE_NETLIST) \
	    TOP_SPEF=$(TOP)/6_final.spef TILE_SPEF=$(TOP_TILE_SPEF) SDC_FILE=$(TOP_SDC) DDN_MODE=func \
	    CORNER=$$corner CLOCK_INSERTION_LIMIT=$(TOP_CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(TOP_CLOCK_SKEW_LIMIT) \
	    CLOCK_PINS="strip*.tile/clk" \
	    $(LAYPNR_RUN) scripts/clock_report.tcl > $(TOP)/clock_$$corner.log 2>&1 || status=1; \
	  grep '^clock ' $(TOP)/clock_$$corner.log; \
	done; exit $$status

clean-top:
	rm -rf $(TOP)/orfs $(TOP)/*.odb $(TOP)/*.def $(TOP)/*.sdc $(TOP)/*.v $(TOP)/*.sha1 $(TOP)/*.png
