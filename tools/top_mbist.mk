# Release 1.5, the memory test on a new layout of the top: the patched RTL of releases 1.2, 1.4 and 1.5 with the
# crossing mends, synthesised with the top's settings
# read when a recipe runs, after the patches have been applied, since they add files
MBIST_RTL = $(CROSSING_SRC)/$(RTL_PACKAGE) $(foreach dir,common tile top,$(sort $(wildcard $(CROSSING_SRC)/rtl/$(dir)/*.sv)))
MBIST_SYNTH := $(MBIST)/synth

$(MBIST_SYNTH)/inputs.sha1: $(CROSSING_SRC)/patched.sha1 FORCE
	$(call stamp,$(MBIST_RTL) $(TOP_SDC) tools/synth.tcl tools/flow.mk,$(TOOL_VERSIONS) threads=$(THREADS))

$(MBIST_SYNTH)/synth.v: $(MBIST_SYNTH)/inputs.sha1
	$(call synthesize,$(MBIST_SYNTH),ddn_top,$(TOP_SDC),$(MBIST_RTL),ddn_tile,$(SRAM_LEF))

.PHONY: mbist-synth
mbist-synth: $(MBIST_SYNTH)/synth.v

# Layout of the release 1.5 top on release 1.1's floorplan with release 1.3's tile, by the ORFS flow on
# laypnr (flow/mbist, with the changes of flow/crossing/mbist.mk). Each stage restarts from the database
# that the last one saved, and is redone when the content of its inputs changes.
MBIST_LAYOUT := $(BUILD)/mbist
MBIST_RESULTS := $(MBIST_LAYOUT)/orfs/results/$(PLATFORM)/ddn_top/base
MBIST_LOGS := $(MBIST_LAYOUT)/orfs/logs/$(PLATFORM)/ddn_top/base
MBIST_SDC := constraints/ddn_top_mbist.sdc

# The layout starts from this netlist and reads these constraints. Release 1.4's synthesis
# ($(DISCARD)/synth/synth.v, with constraints that leave out the test's ports) tries the flow without
# the test.
MBIST_NETLIST := $(MBIST_SYNTH)/synth.v
MBIST_FLOW_SDC := $(MBIST_SDC)

MBIST_TILE_LEF := $(SPARE_TILE)/ddn_tile.lef
MBIST_TILE_LIB := $(SPARE_TILE)/ddn_tile_slow.lib
MBIST_TILE_FAST_LIB := $(SPARE_TILE)/ddn_tile_fast.lib
MBIST_TILE_GDS := $(SPARE_TILE)/ddn_tile.gds
MBIST_LIBS := $(SLOW_LIB) $(SRAM_SLOW_LIB) $(MBIST_TILE_LIB)
MBIST_FAST_LIBS := $(FAST_LIB) $(SRAM_FAST_LIB) $(MBIST_TILE_FAST_LIB)
MBIST_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(STDCELL_LEF) $(SRAM_LEF) $(MBIST_TILE_LEF)
MBIST_SPARE_DISTANCE := 150

# Release 1.1's signal pins, read from its final DEF, keep their places, layers and sizes; only the
# memory test's ports are placed by the flow.
MBIST_PIN_REFERENCE := $(BUILD)/top/6_final.def
MBIST_PIN_PLACES := $(MBIST_LAYOUT)/pin_places.tcl

$(MBIST_PIN_PLACES): $(MBIST_PIN_REFERENCE) scripts/mbist/pin_places.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/mbist/pin_places.py $< --out $@.part
	mv $@.part $@

MBIST_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/crossing/mbist.mk \
  WORK_HOME=$(MBIST_LAYOUT)/orfs FLOW_VARIANT=base NUM_CORES=$(THREADS) OPENROAD_EXE=$(LAYPNR) \
  MBIST_SDC_FILE=$(MBIST_FLOW_SDC) TOP_TILE_LEF=$(abspath $(MBIST_TILE_LEF)) TOP_TILE_LIB=$(abspath $(MBIST_TILE_LIB)) \
  TOP_TILE_FAST_LIB=$(abspath $(MBIST_TILE_FAST_LIB)) TOP_TILE_GDS=$(abspath $(MBIST_TILE_GDS)) \
  TOP_CTS_OPTIONS="$(TOP_CTS_OPTIONS)" PRE_RESIZE_TCL=tools/top_resize.tcl \
  MBIST_SPARE_PYTHON=$(PYTHON_EXE) MBIST_SPARE_LEFS="$(abspath $(STDCELL_LEF) $(SRAM_LEF) $(MBIST_TILE_LEF))" \
  MBIST_PIN_PLACES=$(abspath $(MBIST_PIN_PLACES))
MBIST_LATE_FILES = flow/mbist/cts_macros.tcl flow/mbist/cts_repair.tcl flow/mbist/image.tcl
MBIST_FLOW_FILES = flow/crossing/mbist.mk flow/mbist/config.mk flow/fast/top_detail_place.tcl flow/fast/top_pre_grt.tcl \
  $(filter-out $(MBIST_LATE_FILES),$(sort $(wildcard flow/mbist/*.tcl))) \
  flow/top/outline.tcl flow/top/floorplan.tcl flow/top/geometry.tcl flow/top/ties.tcl flow/top/macros.tcl \
  flow/top/read_drivers.tcl flow/top/pdn.tcl flow/top/grid_check.tcl flow/top/resize.tcl flow/top/scan_stitch.tcl \
  flow/top/fastroute.tcl flow/common/tracks.tcl flow/common/scan_swap.tcl flow/common/scan_chain.tcl \
  flow/common/grid_check.tcl flow/common/wire_rc.tcl flow/spare/common.tcl flow/spare/cluster.txt \
  flow/eco/common.tcl scripts/spare/sites.py tools/top_mbist.mk tools/top_resize.tcl
MBIST_STAGE_FILES = flow/crossing/mbist.mk flow/mbist/config.mk flow/top/save.tcl flow/common/report_timing.tcl flow/common/wire_rc.tcl \
  tools/top_mbist.mk

# $(1) stage, $(2) sdc: save the stage's database, constraints, DEF and netlist beside the flow's folder
define mbist_save
	cp $(MBIST_RESULTS)/$(1).odb $(MBIST_LAYOUT)/$(1).odb
	cp $(MBIST_RESULTS)/$(2) $(MBIST_LAYOUT)/$(1).sdc
	ODB_FILE=$(MBIST_LAYOUT)/$(1).odb DEF_FILE=$(MBIST_LAYOUT)/$(1).def VERILOG_FILE=$(MBIST_LAYOUT)/$(1).v \
	  $(LAYPNR_RUN) flow/top/save.tcl > $(MBIST_LAYOUT)/orfs/save_$(1).log
endef

# $(1) the stage before, $(2) its sdc: hand the saved database to the flow's folder
define mbist_restore
	mkdir -p $(MBIST_RESULTS)
	cp $(MBIST_LAYOUT)/$(1).odb $(MBIST_RESULTS)/$(1).odb
	cp $(MBIST_LAYOUT)/$(1).sdc $(MBIST_RESULTS)/$(2)
endef

# $(1) stage, $(2) parasitics: timing in each mode at the slow and the fast corner, one session each
define mbist_report_corners
	for mode in func shift; do for corner in slow fast; do \
	  libs="$(MBIST_LIBS)"; [ $$corner = fast ] && libs="$(MBIST_FAST_LIBS)"; \
	  ODB_FILE=$(MBIST_LAYOUT)/$(1).odb SDC_FILE=$(MBIST_FLOW_SDC) DDN_MODE=$$mode CLOCK_TREE_BUILT=1 LIB_FILES="$$libs" \
	    RC_CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) PARASITICS=$(2) \
	    $(LAYPNR_RUN) flow/common/report_timing.tcl > $(MBIST_LAYOUT)/$(1).timing_$${mode}_$$corner.txt 2>&1; \
	  grep -E '^(tns|worst slack)' $(MBIST_LAYOUT)/$(1).timing_$${mode}_$$corner.txt | sed "s/^/$$mode $$corner: /"; \
	done; done
endef

# every functional cell within reach of a complete spare cluster, on the placed and the final DEF
$(MBIST_LAYOUT)/%.spares.txt: $(MBIST_LAYOUT)/%.def scripts/spare/check_spares.py flow/spare/cluster.txt
	$(PYTHON_EXE) scripts/spare/check_spares.py $< --lef $(MBIST_LEFS) --cluster flow/spare/cluster.txt \
	  --distance $(MBIST_SPARE_DISTANCE) > $@.part || { cat $@.part; exit 1; }
	grep '^spare check:' $@.part
	mv $@.part $@

# floorplan, macros, fences, pins and grid
$(MBIST_LAYOUT)/floorplan.sha1: FORCE $(MBIST_NETLIST) $(MBIST_TILE_LEF) $(MBIST_TILE_LIB) $(MBIST_PIN_PLACES)
	$(call stamp,$(MBIST_NETLIST) $(MBIST_TILE_LEF) $(MBIST_TILE_LIB) $(MBIST_TILE_FAST_LIB) $(MBIST_FLOW_SDC) $(MBIST_PIN_PLACES) \
	  $(TOP_SDC) $(MBIST_FLOW_FILES),$(TOOL_VERSIONS))

$(MBIST_LAYOUT)/2_floorplan.odb $(MBIST_LAYOUT)/2_floorplan.def &: $(MBIST_LAYOUT)/floorplan.sha1
	rm -rf $(MBIST_LAYOUT)/orfs
	mkdir -p $(MBIST_RESULTS)
	cp $(MBIST_NETLIST) $(MBIST_RESULTS)/1_2_yosys.v
	cp $(MBIST_FLOW_SDC) $(MBIST_RESULTS)/1_2_yosys.sdc
	$(MBIST_ORFS) do-1_synth do-floorplan
	$(call mbist_save,2_floorplan,2_floorplan.sdc)
	grep -h '^outline:\|^pins:\|^fences:\|^distribution:' $(MBIST_LOGS)/2_1_floorplan.log $(MBIST_LOGS)/2_2_floorplan_macro.log
	grep -h 'PSM-' $(MBIST_LOGS)/2_4_floorplan_pdn.log

# placement, scan chains and spare clusters
$(MBIST_LAYOUT)/place.sha1: $(MBIST_LAYOUT)/2_floorplan.odb FORCE
	$(call stamp,$(MBIST_LAYOUT)/floorplan.sha1 $(MBIST_FLOW_FILES),$(TOOL_VERSIONS))

$(MBIST_LAYOUT)/3_place.odb $(MBIST_LAYOUT)/3_place.def &: $(MBIST_LAYOUT)/place.sha1 $(MBIST_LAYOUT)/2_floorplan.odb
	$(call mbist_restore,2_floorplan,2_floorplan.sdc)
	$(MBIST_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	  do-3_5_place_dp do-3_place do-3_place.sdc
	$(call mbist_save,3_3_place_gp,2_floorplan.sdc)
	cp $(MBIST_RESULTS)/scan_chains.txt $(MBIST_RESULTS)/spare_sites.txt $(MBIST_LAYOUT)/
	$(call mbist_save,3_place,3_place.sdc)
	grep -h '^comparators:' $(MBIST_LOGS)/3_3_place_gp.log
	grep -h '^spares:\|^sites:' $(MBIST_LOGS)/3_5_place_dp.log
	ODB_FILE=$(MBIST_LAYOUT)/3_place.odb SDC_FILE=$(MBIST_LAYOUT)/3_place.sdc LIB_FILES="$(MBIST_LIBS)" \
	  PLATFORM_DIR=$(PLATFORM_DIR) PLACE_SITE=CoreSite REPORTS_DIR=$(MBIST_LAYOUT) \
	  $(LAYPNR_RUN) flow/top/report.tcl > $(MBIST_LAYOUT)/3_place.report.txt 2>&1
	grep -h '^wns\|^tns\|^failing\|^corner' $(MBIST_LAYOUT)/3_place.report.txt

# clock trees, and timing repair after them at both corners
$(MBIST_LAYOUT)/cts.sha1: $(MBIST_LAYOUT)/3_place.odb FORCE
	$(call stamp,$(MBIST_LAYOUT)/3_place.def $(MBIST_LAYOUT)/3_place.sdc $(MBIST_STAGE_FILES) $(MBIST_FLOW_SDC) \
	  $(TOP_SDC) flow/mbist/cts_macros.tcl flow/mbist/cts_repair.tcl flow/top/cts_macros.tcl flow/top/cts_repair.tcl \
	  flow/common/cts_repair.tcl,$(TOOL_VERSIONS) $(TOP_CTS_OPTIONS))

$(MBIST_LAYOUT)/4_cts.odb $(MBIST_LAYOUT)/4_cts.def &: $(MBIST_LAYOUT)/cts.sha1
	$(call mbist_restore,3_place,3_place.sdc)
	$(MBIST_ORFS) do-4_1_cts do-4_cts
	$(call mbist_save,4_cts,4_cts.sdc)
	grep -h '^clock tree:' $(MBIST_LOGS)/4_1_cts.log
	$(call mbist_report_corners,4_cts,placement)

# global routing, with the tiles' diodes, its timing repair, antenna repair and fill
$(MBIST_LAYOUT)/grt.sha1: $(MBIST_LAYOUT)/4_cts.odb FORCE
	$(call stamp,$(MBIST_LAYOUT)/4_cts.def $(MBIST_LAYOUT)/4_cts.sdc $(MBIST_STAGE_FILES) flow/top/fastroute.tcl \
	  flow/top/tile_antennas.tcl flow/top/route_antennas.tcl flow/top/geometry.tcl flow/top/corridors.tcl \
	  flow/common/antenna_fill.tcl,$(TOOL_VERSIONS))

$(MBIST_LAYOUT)/5_1_grt.odb $(MBIST_LAYOUT)/5_1_grt.def &: $(MBIST_LAYOUT)/grt.sha1
	$(call mbist_restore,4_cts,4_cts.sdc)
	$(MBIST_ORFS) do-5_1_grt
	$(call mbist_save,5_1_grt,5_1_grt.sdc)
	grep -h -A12 'Final congestion report' $(MBIST_LOGS)/5_1_grt.log | tee $(MBIST_LAYOUT)/5_1_grt.congestion.txt
	cp $(MBIST_RESULTS)/route.guide $(MBIST_LAYOUT)/5_1_grt.guide
	ODB_FILE=$(MBIST_LAYOUT)/5_1_grt.odb GUIDE_FILE=$(MBIST_LAYOUT)/5_1_grt.guide PLACE_SITE=CoreSite \
	  $(LAYPNR_RUN) flow/top/corridors.tcl | grep '^corridor' | tee $(MBIST_LAYOUT)/5_1_grt.corridors.txt
	grep -h '^antennas:' $(MBIST_LOGS)/5_1_grt.log
	$(call mbist_report_corners,5_1_grt,global_routing)

# Detailed routing, only from a global route within MBIST_OVERFLOW_LIMIT. The mended netlist leaves 16
# router cells one track over, 11 on Metal2 and 5 on Metal3, most of them where the channel between
# strip 0's candidate slot 3 and depth slot 0 meets the column gap, against the plan's two; the 1.6
# top's spare bands and staging buffer moves did not clear them, and the detailed route finishes them
# with no violation (runs/27).
MBIST_OVERFLOW_LIMIT := 16

$(MBIST_LAYOUT)/route.sha1: $(MBIST_LAYOUT)/5_1_grt.odb FORCE
	$(call stamp,$(MBIST_LAYOUT)/5_1_grt.def $(MBIST_LAYOUT)/5_1_grt.sdc $(MBIST_STAGE_FILES),$(TOOL_VERSIONS))

$(MBIST_LAYOUT)/5_route.odb $(MBIST_LAYOUT)/5_route.def &: $(MBIST_LAYOUT)/route.sha1
	overflow=$$(awk '/^Total/ {total = $$NF} END {print total}' $(MBIST_LAYOUT)/5_1_grt.congestion.txt); \
	if [ "$$overflow" -gt $(MBIST_OVERFLOW_LIMIT) ]; then \
	  echo "global route overflow $$overflow over $(MBIST_OVERFLOW_LIMIT), see $(MBIST_LAYOUT)/5_1_grt.congestion.txt"; exit 1; fi
	$(call mbist_restore,5_1_grt,5_1_grt.sdc)
	$(MBIST_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call mbist_save,5_route,5_route.sdc)
	grep -h 'Total number of violations\|ANT-\|violated' $(MBIST_LOGS)/5_2_route.log | tail -n 4

# The clock ECO on the routed database: the clock buffers of flow/crossing/clock_eco.txt are resized in
# place, legalised among the locked cells, and their nets alone routed again (runs/27).
MBIST_CLOCK_ECO := flow/crossing/clock_eco.txt

$(MBIST_LAYOUT)/clock_eco.sha1: $(MBIST_LAYOUT)/5_route.odb FORCE
	$(call stamp,$(MBIST_LAYOUT)/5_route.def $(MBIST_LAYOUT)/5_route.sdc $(MBIST_CLOCK_ECO) flow/fast/clock_eco.tcl \
	  flow/eco/common.tcl $(MBIST_STAGE_FILES) $(MBIST_FLOW_SDC) $(MBIST_TILE_LIB) $(MBIST_TILE_FAST_LIB),$(TOOL_VERSIONS))

$(MBIST_LAYOUT)/5_4_clock.odb $(MBIST_LAYOUT)/5_4_clock.def &: $(MBIST_LAYOUT)/clock_eco.sha1
	ODB_FILE=$(MBIST_LAYOUT)/5_route.odb SLOW_LIB_FILES="$(MBIST_LIBS)" FAST_LIB_FILES="$(MBIST_FAST_LIBS)" \
	  SDC_FILE=$(MBIST_FLOW_SDC) DDN_MODE=func ECO_CHANGES=$(MBIST_CLOCK_ECO) \
	  DRC_REPORT=$(MBIST_LAYOUT)/5_4_clock_drc.rpt FILLER_REPORT=$(MBIST_LAYOUT)/5_4_clock_fill.txt ODB_OUT=$(MBIST_LAYOUT)/5_4_clock.odb \
	  $(LAYPNR_RUN) flow/fast/clock_eco.tcl > $(MBIST_LAYOUT)/5_4_clock.log 2>&1
	grep -h '^clock eco:\|^fill:\|Number of violations\|ANT-000[12]' $(MBIST_LAYOUT)/5_4_clock.log | tail -n 9
	test "$$(grep 'Number of violations' $(MBIST_LAYOUT)/5_4_clock.log | tail -n 1 | awk '{print $$NF}')" = 0.
	ODB_FILE=$(MBIST_LAYOUT)/5_4_clock.odb DEF_FILE=$(MBIST_LAYOUT)/5_4_clock.def VERILOG_FILE=$(MBIST_LAYOUT)/5_4_clock.v \
	  $(LAYPNR_RUN) flow/top/save.tcl > $(MBIST_LAYOUT)/orfs/save_5_4_clock.log

# final database with extracted parasitics, and its GDS with the SRAMs' and tiles' layouts and the L outline
$(MBIST_LAYOUT)/final.sha1: $(MBIST_LAYOUT)/5_4_clock.odb FORCE
	$(call stamp,$(MBIST_LAYOUT)/5_4_clock.def $(MBIST_LAYOUT)/5_route.sdc $(MBIST_STAGE_FILES) $(MBIST_TILE_GDS) \
	  flow/top/outline_gds.py,$(TOOL_VERSIONS))

$(MBIST_LAYOUT)/6_final.odb $(MBIST_LAYOUT)/6_final.def $(MBIST_LAYOUT)/ddn_top.gds &: $(MBIST_LAYOUT)/final.sha1
	mkdir -p $(MBIST_RESULTS)
	cp $(MBIST_LAYOUT)/5_4_clock.odb $(MBIST_RESULTS)/5_route.odb
	cp $(MBIST_LAYOUT)/5_route.sdc $(MBIST_RESULTS)/5_route.sdc
	$(MBIST_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(MBIST_ORFS) do-gds
	$(call mbist_save,6_final,6_final.sdc)
	cp $(MBIST_RESULTS)/6_final.spef $(MBIST_LAYOUT)/6_final.spef
	$(PYTHON_EXE) flow/top/outline_gds.py $(MBIST_RESULTS)/6_final.gds $(MBIST_LAYOUT)/6_final.def $(MBIST_LAYOUT)/ddn_top.gds
	$(call mbist_report_corners,6_final,$(MBIST_LAYOUT)/6_final.spef)

# layout pictures with the test's parts marked, drawn by OpenROAD from the placed and the final DEF;
# highlighting needs its graphical mode, which draws off screen here
$(MBIST_LAYOUT)/%_mbist.png: $(MBIST_LAYOUT)/%.def flow/mbist/image.tcl flow/mbist/wrappers.tcl
	LEF_FILES="$(MBIST_LEFS)" LIB_FILES="$(MBIST_LIBS)" DEF_FILE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -threads $(THREADS) flow/mbist/image.tcl > $(basename $@).log 2>&1
	grep '^image:' $(basename $@).log
	test -s $@

.PHONY: mbist-floorplan mbist-place mbist-cts mbist-grt mbist-route mbist-clock-eco mbist-final mbist-picture
mbist-floorplan: $(MBIST_LAYOUT)/2_floorplan.odb
mbist-place: $(MBIST_LAYOUT)/3_place.odb $(MBIST_LAYOUT)/3_place.spares.txt
mbist-cts: $(MBIST_LAYOUT)/4_cts.odb
mbist-grt: $(MBIST_LAYOUT)/5_1_grt.odb
mbist-route: $(MBIST_LAYOUT)/5_route.odb
mbist-clock-eco: $(MBIST_LAYOUT)/5_4_clock.odb
mbist-final: $(MBIST_LAYOUT)/6_final.odb $(MBIST_LAYOUT)/ddn_top.gds $(MBIST_LAYOUT)/6_final.spares.txt
mbist-picture: $(MBIST_LAYOUT)/3_place_mbist.png $(MBIST_LAYOUT)/6_final_mbist.png
