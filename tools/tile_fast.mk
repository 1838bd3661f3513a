# Release 1.6 tile at 150 MHz: synthesis at 6.666 ns of the patched RTL, and a new layout on release 1.0's
# outline and pins with release 1.3's spare clusters (flow/fast/tile.mk), by the ORFS flow on laypnr.
# Each stage restarts from the database that the last one saved.
FAST_TILE_SDC := constraints/ddn_tile_150.sdc
FAST_RTL_TILE = $(FAST_SRC)/$(RTL_PACKAGE) $(foreach dir,common tile,$(sort $(wildcard $(FAST_SRC)/rtl/$(dir)/*.sv)))
FAST_TILE_SYNTH := $(BUILD)/fast/synth/ddn_tile

$(FAST_TILE_SYNTH)/inputs.sha1: $(FAST_SRC)/patched.sha1 FORCE
	$(call stamp,$(FAST_RTL_TILE) $(FAST_TILE_SDC) tools/synth.tcl tools/tile_fast.mk,$(TOOL_VERSIONS) threads=$(THREADS))

$(FAST_TILE_SYNTH)/synth.v: $(FAST_TILE_SYNTH)/inputs.sha1
	$(call synthesize,$(FAST_TILE_SYNTH),ddn_tile,$(FAST_TILE_SDC),$(FAST_RTL_TILE),,)

FAST_TILE := $(BUILD)/fast/tile
FAST_TILE_RESULTS := $(FAST_TILE)/orfs/results/$(PLATFORM)/ddn_tile/base
FAST_TILE_LOGS := $(FAST_TILE)/orfs/logs/$(PLATFORM)/ddn_tile/base
FAST_TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/fast/tile.mk \
  WORK_HOME=$(FAST_TILE)/orfs FLOW_VARIANT=base NUM_CORES=$(THREADS) OPENROAD_EXE=$(LAYPNR) TILE_SDC=$(FAST_TILE_SDC) \
  TILE_CTS_OPTIONS="$(TILE_CTS_OPTIONS)" MBIST_SPARE_PYTHON=$(PYTHON_EXE) MBIST_SPARE_LEFS=$(STDCELL_LEF)
FAST_TILE_STAGE_FILES = flow/fast/tile.mk flow/tile/config.mk flow/common/save_stage.tcl flow/common/report_timing.tcl \
  flow/common/grid_check.tcl flow/common/wire_rc.tcl tools/tile_fast.mk
FAST_TILE_FLOORPLAN_FILES = $(FAST_TILE_STAGE_FILES) flow/fast/tile_outline.tcl flow/tile/pins.tcl flow/tile/rails.tcl \
  flow/tile/straps.tcl flow/tile/fastroute.tcl flow/tile/floorplan.tcl flow/fast/tile_floorplan.tcl flow/common/tracks.tcl \
  flow/common/scan_swap.tcl
FAST_TILE_PLACE_FILES = $(FAST_TILE_STAGE_FILES) flow/common/scan_stitch.tcl flow/common/scan_chain.tcl \
  flow/fast/tile_spares.tcl flow/mbist/spares.tcl flow/spare/common.tcl flow/spare/cluster.txt flow/eco/common.tcl \
  scripts/spare/sites.py

# $(1) stage, $(2) sdc: save the stage's database, constraints, DEF and netlist beside the flow's folder
define fast_tile_save
	cp $(FAST_TILE_RESULTS)/$(1).odb $(FAST_TILE)/$(1).odb
	cp $(FAST_TILE_RESULTS)/$(2) $(FAST_TILE)/$(1).sdc
	ODB_FILE=$(FAST_TILE)/$(1).odb DEF_FILE=$(FAST_TILE)/$(1).def VERILOG_FILE=$(FAST_TILE)/$(1).v \
	  $(LAYPNR_RUN) flow/common/save_stage.tcl > $(FAST_TILE)/orfs/save_$(1).log
endef

# $(1) the stage before, $(2) its sdc: hand the saved database to the flow's folder
define fast_tile_restore
	mkdir -p $(FAST_TILE_RESULTS)
	cp $(FAST_TILE)/$(1).odb $(FAST_TILE_RESULTS)/$(1).odb
	cp $(FAST_TILE)/$(1).sdc $(FAST_TILE_RESULTS)/$(2)
endef

# $(1) stage, $(2) parasitics: timing in each mode at the slow and the fast corner, one session each
define fast_tile_corners
	for mode in func shift; do for corner in slow fast; do \
	  lib=$(SLOW_LIB); [ $$corner = fast ] && lib=$(FAST_LIB); \
	  ODB_FILE=$(FAST_TILE)/$(1).odb SDC_FILE=$(FAST_TILE_SDC) DDN_MODE=$$mode $(3) LIB_FILES=$$lib \
	    RC_CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) PARASITICS=$(2) \
	    $(LAYPNR_RUN) flow/common/report_timing.tcl > $(FAST_TILE)/$(1).timing_$${mode}_$$corner.txt 2>&1; \
	  grep -E '^(tns|worst slack)' $(FAST_TILE)/$(1).timing_$${mode}_$$corner.txt | sed "s/^/$$mode $$corner: /"; \
	done; done
endef

$(FAST_TILE)/floorplan.sha1: $(FAST_TILE_SYNTH)/synth.v FORCE
	$(call stamp,$(FAST_TILE_SYNTH)/synth.v $(FAST_TILE_SDC) $(FAST_TILE_FLOORPLAN_FILES),$(TOOL_VERSIONS))

$(FAST_TILE)/2_floorplan.odb $(FAST_TILE)/2_floorplan.def &: $(FAST_TILE)/floorplan.sha1
	rm -rf $(FAST_TILE)/orfs
	mkdir -p $(FAST_TILE_RESULTS)
	cp $(FAST_TILE_SYNTH)/synth.v $(FAST_TILE_RESULTS)/1_2_yosys.v
	cp $(FAST_TILE_SDC) $(FAST_TILE_RESULTS)/1_2_yosys.sdc
	$(FAST_TILE_ORFS) do-1_synth do-floorplan
	$(call fast_tile_save,2_floorplan,2_floorplan.sdc)
	grep -h '^tile outline:' $(FAST_TILE_LOGS)/2_1_floorplan.log

# placement, scan chains and spare clusters
$(FAST_TILE)/place.sha1: $(FAST_TILE)/2_floorplan.odb FORCE
	$(call stamp,$(FAST_TILE)/2_floorplan.def $(FAST_TILE)/2_floorplan.sdc $(FAST_TILE_PLACE_FILES),$(TOOL_VERSIONS))

$(FAST_TILE)/3_place.odb $(FAST_TILE)/3_place.def $(FAST_TILE)/scan_chains.txt &: $(FAST_TILE)/place.sha1
	$(call fast_tile_restore,2_floorplan,2_floorplan.sdc)
	$(FAST_TILE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	  do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(FAST_TILE_RESULTS)/scan_chains.txt $(FAST_TILE_RESULTS)/spare_sites.txt $(FAST_TILE)/
	$(call fast_tile_save,3_place,3_place.sdc)
	grep -h '^spares:' $(FAST_TILE_LOGS)/3_5_place_dp.log
	$(call fast_tile_corners,3_place,placement,)

# clock tree, and timing repair after it at both corners
$(FAST_TILE)/cts.sha1: $(FAST_TILE)/3_place.odb FORCE
	$(call stamp,$(FAST_TILE)/3_place.def $(FAST_TILE)/3_place.sdc $(FAST_TILE_STAGE_FILES) flow/common/cts_repair.tcl,$(TOOL_VERSIONS) $(TILE_CTS_OPTIONS))

$(FAST_TILE)/4_cts.odb $(FAST_TILE)/4_cts.def &: $(FAST_TILE)/cts.sha1
	$(call fast_tile_restore,3_place,3_place.sdc)
	$(FAST_TILE_ORFS) do-4_1_cts do-4_cts
	$(call fast_tile_save,4_cts,4_cts.sdc)
	$(call fast_tile_corners,4_cts,placement,CLOCK_TREE_BUILT=1)

# global routing, with its timing repair, antenna repair and fill
$(FAST_TILE)/grt.sha1: $(FAST_TILE)/4_cts.odb FORCE
	$(call stamp,$(FAST_TILE)/4_cts.def $(FAST_TILE)/4_cts.sdc $(FAST_TILE_STAGE_FILES) flow/tile/fastroute.tcl \
	  flow/common/antenna_fill.tcl,$(TOOL_VERSIONS))

$(FAST_TILE)/5_1_grt.odb $(FAST_TILE)/5_1_grt.def &: $(FAST_TILE)/grt.sha1
	$(call fast_tile_restore,4_cts,4_cts.sdc)
	$(FAST_TILE_ORFS) do-5_1_grt
	$(call fast_tile_save,5_1_grt,5_1_grt.sdc)
	grep -h -A12 'Final congestion report' $(FAST_TILE_LOGS)/5_1_grt.log | tee $(FAST_TILE)/5_1_grt.congestion.txt
	$(call fast_tile_corners,5_1_grt,global_routing,CLOCK_TREE_BUILT=1)

# detailed routing, only from a global route without overflow
$(FAST_TILE)/route.sha1: $(FAST_TILE)/5_1_grt.odb FORCE
	$(call stamp,$(FAST_TILE)/5_1_grt.def $(FAST_TILE)/5_1_grt.sdc $(FAST_TILE_STAGE_FILES),$(TOOL_VERSIONS))

$(FAST_TILE)/5_route.odb $(FAST_TILE)/5_route.def &: $(FAST_TILE)/route.sha1
	overflow=$$(awk '/^Total/ {total = $$NF} END {print total}' $(FAST_TILE)/5_1_grt.congestion.txt); \
	if [ "$$overflow" -ne 0 ]; then echo "global route overflow $$overflow"; exit 1; fi
	$(call fast_tile_restore,5_1_grt,5_1_grt.sdc)
	$(FAST_TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call fast_tile_save,5_route,5_route.sdc)
	grep -h 'Total number of violations\|ANT-\|violated' $(FAST_TILE_LOGS)/5_2_route.log | tail -n 4

# final database with extracted parasitics, and its GDS
$(FAST_TILE)/final.sha1: $(FAST_TILE)/5_route.odb FORCE
	$(call stamp,$(FAST_TILE)/5_route.def $(FAST_TILE)/5_route.sdc $(FAST_TILE_STAGE_FILES),$(TOOL_VERSIONS))

$(FAST_TILE)/6_final.odb $(FAST_TILE)/6_final.def $(FAST_TILE)/6_final.v $(FAST_TILE)/6_final.spef $(FAST_TILE)/ddn_tile.gds &: \
    $(FAST_TILE)/final.sha1
	$(call fast_tile_restore,5_route,5_route.sdc)
	$(FAST_TILE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(FAST_TILE_ORFS) do-gds
	$(call fast_tile_save,6_final,6_final.sdc)
	cp $(FAST_TILE_RESULTS)/6_final.gds $(FAST_TILE)/ddn_tile.gds
	cp $(FAST_TILE_RESULTS)/6_final.spef $(FAST_TILE)/6_final.spef
	$(call fast_tile_corners,6_final,$(FAST_TILE)/6_final.spef,CLOCK_TREE_BUILT=1)

# parasitics of each corner and the views, one session a corner, as release 1.1's tile has them
FAST_TILE_SPEFS := $(foreach corner,slow typ fast,$(FAST_TILE)/ddn_tile_$(corner).spef)
FAST_TILE_VIEWS := $(FAST_TILE)/ddn_tile.lef $(foreach corner,slow typ fast,$(FAST_TILE)/ddn_tile_$(corner).lib)

$(FAST_TILE)/corners.sha1: $(FAST_TILE)/6_final.odb FORCE
	$(call stamp,$(FAST_TILE)/6_final.def flow/common/extract.tcl,$(TOOL_VERSIONS) $(RC_SCALE) $(shell $(OPENROAD) -version))

$(FAST_TILE_SPEFS) &: $(FAST_TILE)/corners.sha1
	env LEF_FILES="$(KIT_LEFS)" DEF_FILE=$(FAST_TILE)/6_final.def RCX_RULES=$(RCX_RULES) $(RC_SCALE) \
	  $(foreach corner,slow typ fast,SPEF_$(corner)=$(FAST_TILE)/ddn_tile_$(corner).spef) \
	  $(OPENROAD) $(OPEN_RUN) flow/common/extract.tcl > $(FAST_TILE)/extract.log 2>&1
	grep -q 'RCX-0045' $(FAST_TILE)/extract.log

$(FAST_TILE)/views.sha1: $(FAST_TILE)/6_final.odb $(FAST_TILE_SPEFS) FORCE
	$(call stamp,$(FAST_TILE)/6_final.def $(FAST_TILE_SPEFS) $(FAST_TILE_SDC) flow/common/abstract.tcl flow/common/wire_rc.tcl,$(TOOL_VERSIONS))

$(FAST_TILE_VIEWS) &: $(FAST_TILE)/views.sha1
	grep -v '^ *set_driving_cell' $(FAST_TILE_SDC) > $(FAST_TILE)/views.sdc
	for corner in slow typ fast; do \
	  lib=$(SLOW_LIB); [ $$corner = typ ] && lib=$(TYP_LIB); [ $$corner = fast ] && lib=$(FAST_LIB); \
	  lef=; [ $$corner = slow ] && lef=LEF_OUT=$(FAST_TILE)/ddn_tile.lef; \
	  env ODB_FILE=$(FAST_TILE)/6_final.odb SDC_FILE=$(FAST_TILE)/views.sdc SPEF_FILE=$(FAST_TILE)/ddn_tile_$$corner.spef \
	    LIB_FILES=$$lib PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner LIB_OUT=$(FAST_TILE)/ddn_tile_$$corner.lib $$lef \
	    $(LAYPNR_RUN) flow/common/abstract.tcl > $(FAST_TILE)/views_$$corner.log 2>&1 || exit 1; \
	done

.PHONY: fast-tile-synth fast-tile-floorplan fast-tile-place fast-tile-cts fast-tile-grt fast-tile-route fast-tile-final
fast-tile-synth: $(FAST_TILE_SYNTH)/synth.v
fast-tile-floorplan: $(FAST_TILE)/2_floorplan.odb
fast-tile-place: $(FAST_TILE)/3_place.odb
fast-tile-cts: $(FAST_TILE)/4_cts.odb
fast-tile-grt: $(FAST_TILE)/5_1_grt.odb
fast-tile-route: $(FAST_TILE)/5_route.odb
fast-tile-final: $(FAST_TILE)/6_final.odb $(FAST_TILE)/ddn_tile.gds $(FAST_TILE_VIEWS)

# picture of the routed tile with its spares painted over the cells, as release 1.3's
$(FAST_TILE)/tile_fast.png: $(FAST_TILE)/6_final.def flow/spare/image.tcl scripts/spare/overlay.py
	LEF_FILES="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(STDCELL_LEF)" DEF_FILE=$< IMAGE_FILE=$(FAST_TILE)/tile_fast_view.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS) flow/spare/image.tcl \
	  > $(FAST_TILE)/image.log 2>&1
	$(PYTHON_EXE) scripts/spare/overlay.py $(FAST_TILE)/tile_fast_view_layout.png $(FAST_TILE)/tile_fast_view_alone.png \
	  $(FAST_TILE)/tile_fast_view_empty.png $@

.PHONY: fast-tile-picture
fast-tile-picture: $(FAST_TILE)/tile_fast.png
