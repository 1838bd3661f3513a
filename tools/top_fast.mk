# Release 1.6 top at 150 MHz: the patched RTL of releases 1.2, 1.4, 1.5 and 1.6, synthesised at 6.666 ns.
# The sources are read when a recipe runs, after the patches have been applied, since they add files.
FAST_RTL_TOP = $(FAST_SRC)/$(RTL_PACKAGE) $(foreach dir,common tile top,$(sort $(wildcard $(FAST_SRC)/rtl/$(dir)/*.sv)))
FAST_TOP_SYNTH := $(BUILD)/fast/synth/ddn_top
FAST_TOP_SDC := constraints/ddn_top_150.sdc

$(FAST_TOP_SYNTH)/inputs.sha1: $(FAST_SRC)/patched.sha1 FORCE
	$(call stamp,$(FAST_RTL_TOP) $(FAST_TOP_SDC) tools/synth.tcl tools/top_fast.mk,$(TOOL_VERSIONS) threads=$(THREADS))

$(FAST_TOP_SYNTH)/synth.v: $(FAST_TOP_SYNTH)/inputs.sha1
	$(call synthesize,$(FAST_TOP_SYNTH),ddn_top,$(FAST_TOP_SDC),$(FAST_RTL_TOP),ddn_tile,$(SRAM_LEF))

.PHONY: fast-top-synth
fast-top-synth: $(FAST_TOP_SYNTH)/synth.v

# Layout of the release 1.6 top as release 1.5's (flow/mbist) on the views of release 1.6's tile, by the
# ORFS flow on laypnr, with the changes of flow/fast. Each stage restarts from the database that the last
# one saved, and is redone when the content of its inputs changes.
FAST_TOP := $(BUILD)/fast/top
FAST_TOP_RESULTS := $(FAST_TOP)/orfs/results/$(PLATFORM)/ddn_top/base
FAST_TOP_LOGS := $(FAST_TOP)/orfs/logs/$(PLATFORM)/ddn_top/base

FAST_TOP_NETLIST := $(FAST_TOP_SYNTH)/synth.v
FAST_TOP_FLOW_SDC := $(FAST_TOP_SDC)

FAST_TOP_TILE_LEF := $(FAST_TILE)/ddn_tile.lef
FAST_TOP_TILE_LIB := $(FAST_TILE)/ddn_tile_slow.lib
FAST_TOP_TILE_FAST_LIB := $(FAST_TILE)/ddn_tile_fast.lib
FAST_TOP_TILE_GDS := $(FAST_TILE)/ddn_tile.gds
FAST_TOP_LIBS = $(SLOW_LIB) $(SRAM_SLOW_LIB) $(FAST_TOP_TILE_LIB)
FAST_TOP_FAST_LIBS = $(FAST_LIB) $(SRAM_FAST_LIB) $(FAST_TOP_TILE_FAST_LIB)
FAST_TOP_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(STDCELL_LEF) $(SRAM_LEF) $(FAST_TOP_TILE_LEF)
FAST_TOP_SPARE_DISTANCE := 150

# Release 1.1's signal pins keep their places, layers and sizes, from the same list as release 1.5's
# (tools/top_mbist.mk); only the memory test's ports are placed by the flow.

FAST_TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/fast/top.mk \
  WORK_HOME=$(FAST_TOP)/orfs FLOW_VARIANT=base NUM_CORES=$(THREADS) OPENROAD_EXE=$(LAYPNR) \
  MBIST_SDC_FILE=$(FAST_TOP_FLOW_SDC) TOP_TILE_LEF=$(abspath $(FAST_TOP_TILE_LEF)) TOP_TILE_LIB=$(abspath $(FAST_TOP_TILE_LIB)) \
  TOP_TILE_FAST_LIB=$(abspath $(FAST_TOP_TILE_FAST_LIB)) TOP_TILE_GDS=$(abspath $(FAST_TOP_TILE_GDS)) \
  TOP_CTS_OPTIONS="$(TOP_CTS_OPTIONS)" PRE_RESIZE_TCL=tools/top_resize.tcl \
  MBIST_SPARE_PYTHON=$(PYTHON_EXE) MBIST_SPARE_LEFS="$(abspath $(STDCELL_LEF) $(SRAM_LEF) $(FAST_TOP_TILE_LEF))" \
  MBIST_PIN_PLACES=$(abspath $(MBIST_PIN_PLACES))
FAST_TOP_LATE_FILES = flow/mbist/cts_macros.tcl flow/mbist/cts_repair.tcl flow/mbist/image.tcl
FAST_TOP_FLOW_FILES = flow/fast/top.mk flow/mbist/config.mk $(sort $(wildcard flow/fast/top_*.tcl)) $(filter-out $(FAST_TOP_LATE_FILES),$(sort $(wildcard flow/mbist/*.tcl))) \
  flow/top/outline.tcl flow/top/floorplan.tcl flow/top/geometry.tcl flow/top/ties.tcl flow/top/macros.tcl \
  flow/top/read_drivers.tcl flow/top/pdn.tcl flow/top/grid_check.tcl flow/top/resize.tcl flow/top/scan_stitch.tcl \
  flow/top/fastroute.tcl flow/common/tracks.tcl flow/common/scan_swap.tcl flow/common/scan_chain.tcl \
  flow/common/grid_check.tcl flow/common/wire_rc.tcl flow/spare/common.tcl flow/spare/cluster.txt \
  flow/eco/common.tcl scripts/spare/sites.py tools/top_fast.mk tools/top_resize.tcl
FAST_TOP_STAGE_FILES = flow/fast/top.mk flow/mbist/config.mk flow/top/save.tcl flow/common/report_timing.tcl flow/common/wire_rc.tcl \
  tools/top_fast.mk

# $(1) stage, $(2) sdc: save the stage's database, constraints, DEF and netlist beside the flow's folder
define fast_top_save
	cp $(FAST_TOP_RESULTS)/$(1).odb $(FAST_TOP)/$(1).odb
	cp $(FAST_TOP_RESULTS)/$(2) $(FAST_TOP)/$(1).sdc
	ODB_FILE=$(FAST_TOP)/$(1).odb DEF_FILE=$(FAST_TOP)/$(1).def VERILOG_FILE=$(FAST_TOP)/$(1).v \
	  $(LAYPNR_RUN) flow/top/save.tcl > $(FAST_TOP)/orfs/save_$(1).log
endef

# $(1) the stage before, $(2) its sdc: hand the saved database to the flow's folder
define fast_top_restore
	mkdir -p $(FAST_TOP_RESULTS)
	cp $(FAST_TOP)/$(1).odb $(FAST_TOP_RESULTS)/$(1).odb
	cp $(FAST_TOP)/$(1).sdc $(FAST_TOP_RESULTS)/$(2)
endef

# $(1) stage, $(2) parasitics: timing in each mode at the slow and the fast corner, one session each
define fast_top_corners
	for mode in func shift; do for corner in slow fast; do \
	  libs="$(FAST_TOP_LIBS)"; [ $$corner = fast ] && libs="$(FAST_TOP_FAST_LIBS)"; \
	  ODB_FILE=$(FAST_TOP)/$(1).odb SDC_FILE=$(FAST_TOP_FLOW_SDC) DDN_MODE=$$mode CLOCK_TREE_BUILT=1 LIB_FILES="$$libs" \
	    RC_CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) PARASITICS=$(2) \
	    $(LAYPNR_RUN) flow/common/report_timing.tcl > $(FAST_TOP)/$(1).timing_$${mode}_$$corner.txt 2>&1; \
	  grep -E '^(tns|worst slack)' $(FAST_TOP)/$(1).timing_$${mode}_$$corner.txt | sed "s/^/$$mode $$corner: /"; \
	done; done
endef

# every functional cell within reach of a complete spare cluster, on the placed and the final DEF
$(FAST_TOP)/%.spares.txt: $(FAST_TOP)/%.def scripts/spare/check_spares.py flow/spare/cluster.txt
	$(PYTHON_EXE) scripts/spare/check_spares.py $< --lef $(FAST_TOP_LEFS) --cluster flow/spare/cluster.txt \
	  --distance $(FAST_TOP_SPARE_DISTANCE) > $@.part || { cat $@.part; exit 1; }
	grep '^spare check:' $@.part
	mv $@.part $@

# floorplan, macros, fences, pins and grid
$(FAST_TOP)/floorplan.sha1: FORCE $(FAST_TOP_NETLIST) $(FAST_TOP_TILE_LEF) $(FAST_TOP_TILE_LIB) $(BUILD)/mbist/pin_places.tcl
	$(call stamp,$(FAST_TOP_NETLIST) $(FAST_TOP_TILE_LEF) $(FAST_TOP_TILE_LIB) $(FAST_TOP_TILE_FAST_LIB) $(FAST_TOP_FLOW_SDC) $(MBIST_PIN_PLACES) \
	  $(FAST_TOP_FLOW_FILES),$(TOOL_VERSIONS))

$(FAST_TOP)/2_floorplan.odb $(FAST_TOP)/2_floorplan.def &: $(FAST_TOP)/floorplan.sha1
	rm -rf $(FAST_TOP)/orfs
	mkdir -p $(FAST_TOP_RESULTS)
	cp $(FAST_TOP_NETLIST) $(FAST_TOP_RESULTS)/1_2_yosys.v
	cp $(FAST_TOP_FLOW_SDC) $(FAST_TOP_RESULTS)/1_2_yosys.sdc
	$(FAST_TOP_ORFS) do-1_synth do-floorplan
	$(call fast_top_save,2_floorplan,2_floorplan.sdc)
	grep -h '^outline:\|^pins:\|^fences:\|^distribution:' $(FAST_TOP_LOGS)/2_1_floorplan.log $(FAST_TOP_LOGS)/2_2_floorplan_macro.log
	grep -h 'PSM-' $(FAST_TOP_LOGS)/2_4_floorplan_pdn.log

# placement, scan chains and spare clusters
$(FAST_TOP)/place.sha1: $(FAST_TOP)/2_floorplan.odb FORCE
	$(call stamp,$(FAST_TOP)/floorplan.sha1 $(FAST_TOP_FLOW_FILES),$(TOOL_VERSIONS))

$(FAST_TOP)/3_place.odb $(FAST_TOP)/3_place.def $(FAST_TOP)/scan_chains.txt $(FAST_TOP)/scan_port_flops.txt &: \
    $(FAST_TOP)/place.sha1 $(FAST_TOP)/2_floorplan.odb
	$(call fast_top_restore,2_floorplan,2_floorplan.sdc)
	$(FAST_TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	  do-3_5_place_dp do-3_place do-3_place.sdc
	$(call fast_top_save,3_3_place_gp,2_floorplan.sdc)
	cp $(FAST_TOP_RESULTS)/scan_chains.txt $(FAST_TOP_RESULTS)/scan_port_flops.txt $(FAST_TOP_RESULTS)/spare_sites.txt $(FAST_TOP)/
	$(call fast_top_save,3_place,3_place.sdc)
	grep -h '^comparators:\|^scan ports:' $(FAST_TOP_LOGS)/3_3_place_gp.log
	grep -h '^spares:\|^sites:' $(FAST_TOP_LOGS)/3_5_place_dp.log
	ODB_FILE=$(FAST_TOP)/3_place.odb SDC_FILE=$(FAST_TOP)/3_place.sdc LIB_FILES="$(FAST_TOP_LIBS)" \
	  PLATFORM_DIR=$(PLATFORM_DIR) PLACE_SITE=CoreSite REPORTS_DIR=$(FAST_TOP) \
	  $(LAYPNR_RUN) flow/top/report.tcl > $(FAST_TOP)/3_place.report.txt 2>&1
	grep -h '^wns\|^tns\|^failing\|^corner' $(FAST_TOP)/3_place.report.txt

# clock trees, and timing repair after them at both corners
$(FAST_TOP)/cts.sha1: $(FAST_TOP)/3_place.odb FORCE
	$(call stamp,$(FAST_TOP)/3_place.def $(FAST_TOP)/3_place.sdc $(FAST_TOP_STAGE_FILES) $(FAST_TOP_FLOW_SDC) \
	  flow/mbist/cts_macros.tcl flow/mbist/cts_repair.tcl flow/top/cts_macros.tcl flow/top/cts_repair.tcl \
	  flow/common/cts_repair.tcl,$(TOOL_VERSIONS) $(TOP_CTS_OPTIONS))

$(FAST_TOP)/4_cts.odb $(FAST_TOP)/4_cts.def &: $(FAST_TOP)/cts.sha1
	$(call fast_top_restore,3_place,3_place.sdc)
	$(FAST_TOP_ORFS) do-4_1_cts do-4_cts
	$(call fast_top_save,4_cts,4_cts.sdc)
	grep -h '^clock tree:' $(FAST_TOP_LOGS)/4_1_cts.log
	$(call fast_top_corners,4_cts,placement)

# global routing, with the tiles' diodes, its timing repair, antenna repair and fill
$(FAST_TOP)/grt.sha1: $(FAST_TOP)/4_cts.odb FORCE
	$(call stamp,$(FAST_TOP)/4_cts.def $(FAST_TOP)/4_cts.sdc $(FAST_TOP_STAGE_FILES) flow/top/fastroute.tcl \
	  flow/top/tile_antennas.tcl flow/top/route_antennas.tcl flow/top/geometry.tcl flow/top/corridors.tcl \
	  flow/common/antenna_fill.tcl,$(TOOL_VERSIONS))

$(FAST_TOP)/5_1_grt.odb $(FAST_TOP)/5_1_grt.def &: $(FAST_TOP)/grt.sha1
	$(call fast_top_restore,4_cts,4_cts.sdc)
	$(FAST_TOP_ORFS) do-5_1_grt
	$(call fast_top_save,5_1_grt,5_1_grt.sdc)
	grep -h -A12 'Final congestion report' $(FAST_TOP_LOGS)/5_1_grt.log | tee $(FAST_TOP)/5_1_grt.congestion.txt
	cp $(FAST_TOP_RESULTS)/route.guide $(FAST_TOP)/5_1_grt.guide
	ODB_FILE=$(FAST_TOP)/5_1_grt.odb GUIDE_FILE=$(FAST_TOP)/5_1_grt.guide PLACE_SITE=CoreSite \
	  $(LAYPNR_RUN) flow/top/corridors.tcl | grep '^corridor' | tee $(FAST_TOP)/5_1_grt.corridors.txt
	grep -h '^antennas:' $(FAST_TOP_LOGS)/5_1_grt.log
	$(call fast_top_corners,5_1_grt,global_routing)

# Detailed routing, only from a global route within FAST_TOP_OVERFLOW_LIMIT, the plan's two router cells
# one track over. With the spares off the SRAMs' pin edges and the staging trees' buffers off the columns'
# inner edges, one cell on Metal2 stays over (runs/27).
FAST_TOP_OVERFLOW_LIMIT := 2

$(FAST_TOP)/route.sha1: $(FAST_TOP)/5_1_grt.odb FORCE
	$(call stamp,$(FAST_TOP)/5_1_grt.def $(FAST_TOP)/5_1_grt.sdc $(FAST_TOP_STAGE_FILES),$(TOOL_VERSIONS))

$(FAST_TOP)/5_route.odb $(FAST_TOP)/5_route.def &: $(FAST_TOP)/route.sha1
	overflow=$$(awk '/^Total/ {total = $$NF} END {print total}' $(FAST_TOP)/5_1_grt.congestion.txt); \
	if [ "$$overflow" -gt $(FAST_TOP_OVERFLOW_LIMIT) ]; then \
	  echo "global route overflow $$overflow over $(FAST_TOP_OVERFLOW_LIMIT), see $(FAST_TOP)/5_1_grt.congestion.txt"; exit 1; fi
	$(call fast_top_restore,5_1_grt,5_1_grt.sdc)
	$(FAST_TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call fast_top_save,5_route,5_route.sdc)
	grep -h 'Total number of violations\|ANT-\|violated' $(FAST_TOP_LOGS)/5_2_route.log | tail -n 4

# final database with extracted parasitics, and its GDS with the SRAMs' and tiles' layouts and the L outline
$(FAST_TOP)/final.sha1: $(FAST_TOP)/5_route.odb FORCE
	$(call stamp,$(FAST_TOP)/5_route.def $(FAST_TOP)/5_route.sdc $(FAST_TOP_STAGE_FILES) $(FAST_TOP_TILE_GDS) \
	  flow/top/outline_gds.py,$(TOOL_VERSIONS))

$(FAST_TOP)/6_final.odb $(FAST_TOP)/6_final.def $(FAST_TOP)/6_final.v $(FAST_TOP)/6_final.spef $(FAST_TOP)/ddn_top.gds &: \
    $(FAST_TOP)/final.sha1
	mkdir -p $(FAST_TOP_RESULTS)
	cp $(FAST_TOP)/5_route.odb $(FAST_TOP_RESULTS)/5_route.odb
	cp $(FAST_TOP)/5_route.sdc $(FAST_TOP_RESULTS)/5_route.sdc
	$(FAST_TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(FAST_TOP_ORFS) do-gds
	$(call fast_top_save,6_final,6_final.sdc)
	cp $(FAST_TOP_RESULTS)/6_final.spef $(FAST_TOP)/6_final.spef
	$(PYTHON_EXE) flow/top/outline_gds.py $(FAST_TOP_RESULTS)/6_final.gds $(FAST_TOP)/6_final.def $(FAST_TOP)/ddn_top.gds
	$(call fast_top_corners,6_final,$(FAST_TOP)/6_final.spef)

# layout pictures with the test's parts marked, drawn by OpenROAD from the placed and the final DEF;
# highlighting needs its graphical mode, which draws off screen here
$(FAST_TOP)/%_mbist.png: $(FAST_TOP)/%.def flow/mbist/image.tcl flow/mbist/wrappers.tcl
	LEF_FILES="$(FAST_TOP_LEFS)" LIB_FILES="$(FAST_TOP_LIBS)" DEF_FILE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -threads $(THREADS) flow/mbist/image.tcl > $(basename $@).log 2>&1
	grep '^image:' $(basename $@).log
	test -s $@

.PHONY: fast-top-floorplan fast-top-place fast-top-cts fast-top-grt fast-top-route fast-top-final fast-top-picture
fast-top-floorplan: $(FAST_TOP)/2_floorplan.odb
fast-top-place: $(FAST_TOP)/3_place.odb $(FAST_TOP)/3_place.spares.txt
fast-top-cts: $(FAST_TOP)/4_cts.odb
fast-top-grt: $(FAST_TOP)/5_1_grt.odb
fast-top-route: $(FAST_TOP)/5_route.odb
fast-top-final: $(FAST_TOP)/6_final.odb $(FAST_TOP)/ddn_top.gds $(FAST_TOP)/6_final.spares.txt
fast-top-picture: $(FAST_TOP)/3_place_mbist.png $(FAST_TOP)/6_final_mbist.png
