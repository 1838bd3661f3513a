# Release 1.3: spare-cell clusters on the routed tile of release 1.1 and on the routed top of release
# 1.2 (flow/spare). Each level is placed from its start database, its tie nets routed with every other
# net held, and finished by the flow's last steps in a flow variant of its own.
SPARE := $(BUILD)/spare
SPARE_TILE := $(SPARE)/tile
SPARE_TOP := $(SPARE)/top
SPARE_FILES = flow/spare/common.tcl flow/spare/place.tcl flow/spare/route.tcl flow/spare/cluster.txt flow/eco/common.tcl scripts/spare/sites.py \
  tools/spare.mk
SPARE_TILE_DISTANCE := 100
SPARE_TOP_DISTANCE := 150
SPARE_SPREAD := 10
STDCELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

SPARE_TILE_RESULTS := $(SPARE_TILE)/orfs/results/$(PLATFORM)/ddn_tile/spare
SPARE_TILE_ORFS = $(subst WORK_HOME=$(TILE)/orfs FLOW_VARIANT=base,WORK_HOME=$(SPARE_TILE)/orfs FLOW_VARIANT=spare,$(TILE_ORFS))
SPARE_TOP_RESULTS := $(SPARE_TOP)/orfs/results/$(PLATFORM)/ddn_top/spare

# $(1) folder, $(2) start database, $(3) start DEF, $(4) distance, $(5) LEFs, $(6) global route settings
define spare_layout
	$(PYTHON_EXE) scripts/spare/sites.py $(3) --lef $(5) --distance $(4) --spread $(SPARE_SPREAD) \
	  --out $(1)/sites.txt
	env SPARE_DISTANCE=$(4) ODB_FILE=$(2) SITES_FILE=$(1)/sites.txt FILLER_REPORT=$(1)/place_fill.txt \
	  PLACE_REPORT=$(1)/place.txt ODB_OUT=$(1)/1_place.odb \
	  $(LAYPNR_RUN) flow/spare/place.tcl > $(1)/1_place.log 2>&1
	grep -h '^place:\|^fill:' $(1)/1_place.log
	env ODB_FILE=$(1)/1_place.odb $(6) DRC_REPORT=$(1)/2_route_drc.rpt ODB_OUT=$(1)/2_route.odb \
	  $(LAYPNR_RUN) flow/spare/route.tcl > $(1)/2_route.log 2>&1
	grep -h '^route:\|Number of violations' $(1)/2_route.log | tail -n 3
endef

# tile
$(SPARE_TILE)/layout.sha1: $(TILE)/6_final.odb FORCE
	$(call stamp,$(TILE)/6_final.def $(SPARE_FILES) flow/tile/fastroute.tcl,$(TOOL_VERSIONS))

$(SPARE_TILE)/2_route.odb: $(SPARE_TILE)/layout.sha1
	$(call spare_layout,$(SPARE_TILE),$(TILE)/6_final.odb,$(TILE)/6_final.def,$(SPARE_TILE_DISTANCE),\
	  $(STDCELL_LEF),FASTROUTE_TCL=flow/tile/fastroute.tcl MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal4)

$(SPARE_TILE)/6_final.odb $(SPARE_TILE)/6_final.def $(SPARE_TILE)/ddn_tile.gds &: $(SPARE_TILE)/2_route.odb
	rm -rf $(SPARE_TILE)/orfs
	mkdir -p $(SPARE_TILE_RESULTS)
	cp $(SPARE_TILE)/2_route.odb $(SPARE_TILE_RESULTS)/5_route.odb
	cp $(TILE)/5_route.sdc $(SPARE_TILE_RESULTS)/5_route.sdc
	$(SPARE_TILE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(SPARE_TILE_ORFS) do-gds
	cp $(SPARE_TILE_RESULTS)/6_final.odb $(SPARE_TILE)/6_final.odb
	cp $(SPARE_TILE_RESULTS)/6_final.sdc $(SPARE_TILE)/6_final.sdc
	ODB_FILE=$(SPARE_TILE)/6_final.odb DEF_FILE=$(SPARE_TILE)/6_final.def VERILOG_FILE=$(SPARE_TILE)/6_final.v \
	  $(LAYPNR_RUN) flow/common/save_stage.tcl > $(SPARE_TILE)/6_final_save.log
	cp $(SPARE_TILE_RESULTS)/6_final.spef $(SPARE_TILE)/6_final.spef
	cp $(SPARE_TILE_RESULTS)/6_final.gds $(SPARE_TILE)/ddn_tile.gds

# the spare tile's parasitics and views, as the 1.1 tile's are made, one session a corner
SPARE_TILE_SPEFS := $(SPARE_TILE)/ddn_tile_slow.spef $(SPARE_TILE)/ddn_tile_typ.spef $(SPARE_TILE)/ddn_tile_fast.spef
SPARE_TILE_VIEWS := $(SPARE_TILE)/ddn_tile.lef $(SPARE_TILE)/ddn_tile_slow.lib $(SPARE_TILE)/ddn_tile_typ.lib \
  $(SPARE_TILE)/ddn_tile_fast.lib

$(SPARE_TILE_SPEFS) &: $(SPARE_TILE)/6_final.def flow/common/extract.tcl
	env LEF_FILES="$(KIT_LEFS)" DEF_FILE=$(SPARE_TILE)/6_final.def RCX_RULES=$(RCX_RULES) $(RC_SCALE) \
	  $(foreach corner,slow typ fast,SPEF_$(corner)=$(SPARE_TILE)/ddn_tile_$(corner).spef) \
	  $(OPENROAD) $(OPEN_RUN) flow/common/extract.tcl > $(SPARE_TILE)/extract.log 2>&1
	grep -q 'RCX-0045' $(SPARE_TILE)/extract.log

$(SPARE_TILE_VIEWS) &: $(SPARE_TILE)/6_final.odb $(SPARE_TILE_SPEFS) $(TILE_SDC) flow/common/abstract.tcl
	grep -v '^ *set_driving_cell' $(TILE_SDC) > $(SPARE_TILE)/views.sdc
	for corner in slow typ fast; do \
	  lib=$(SLOW_LIB); [ $$corner = typ ] && lib=$(TYP_LIB); [ $$corner = fast ] && lib=$(FAST_LIB); \
	  lef=; [ $$corner = slow ] && lef=LEF_OUT=$(SPARE_TILE)/ddn_tile.lef; \
	  env ODB_FILE=$(SPARE_TILE)/6_final.odb SDC_FILE=$(SPARE_TILE)/views.sdc SPEF_FILE=$(SPARE_TILE)/ddn_tile_$$corner.spef \
	    LIB_FILES=$$lib PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner LIB_OUT=$(SPARE_TILE)/ddn_tile_$$corner.lib $$lef \
	    $(LAYPNR_RUN) flow/common/abstract.tcl > $(SPARE_TILE)/views_$$corner.log 2>&1 || exit 1; \
	done

# top, on the spare tile's views
SPARE_TOP_ORFS = $(subst $(abspath $(TILE))/,$(abspath $(SPARE_TILE))/,\
  $(subst WORK_HOME=$(TOP)/orfs FLOW_VARIANT=base,WORK_HOME=$(SPARE_TOP)/orfs FLOW_VARIANT=spare,$(TOP_ORFS)))
SPARE_TOP_LEFS := $(STDCELL_LEF) $(SRAM_LEF) $(SPARE_TILE)/ddn_tile.lef

$(SPARE_TOP)/layout.sha1: $(ECO)/6_final.odb $(SPARE_TILE_VIEWS) FORCE
	$(call stamp,$(ECO)/6_final.def $(SPARE_TILE)/ddn_tile.lef $(SPARE_FILES) flow/top/fastroute.tcl,$(TOOL_VERSIONS))

$(SPARE_TOP)/2_route.odb: $(SPARE_TOP)/layout.sha1
	$(call spare_layout,$(SPARE_TOP),$(ECO)/6_final.odb,$(ECO)/6_final.def,$(SPARE_TOP_DISTANCE),\
	  $(SPARE_TOP_LEFS),FASTROUTE_TCL=flow/top/fastroute.tcl)

$(SPARE_TOP)/6_final.odb $(SPARE_TOP)/6_final.def $(SPARE_TOP)/ddn_top.gds &: $(SPARE_TOP)/2_route.odb \
    $(SPARE_TILE)/ddn_tile.gds flow/top/outline_gds.py
	rm -rf $(SPARE_TOP)/orfs
	mkdir -p $(SPARE_TOP_RESULTS)
	cp $(SPARE_TOP)/2_route.odb $(SPARE_TOP_RESULTS)/5_route.odb
	cp $(TOP)/5_route.sdc $(SPARE_TOP_RESULTS)/5_route.sdc
	$(SPARE_TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(SPARE_TOP_ORFS) do-gds
	cp $(SPARE_TOP_RESULTS)/6_final.odb $(SPARE_TOP)/6_final.odb
	cp $(SPARE_TOP_RESULTS)/6_final.sdc $(SPARE_TOP)/6_final.sdc
	ODB_FILE=$(SPARE_TOP)/6_final.odb DEF_FILE=$(SPARE_TOP)/6_final.def VERILOG_FILE=$(SPARE_TOP)/6_final.v \
	  $(LAYPNR_RUN) flow/top/save.tcl > $(SPARE_TOP)/6_final_save.log
	cp $(SPARE_TOP_RESULTS)/6_final.spef $(SPARE_TOP)/6_final.spef
	$(PYTHON_EXE) flow/top/outline_gds.py $(SPARE_TOP_RESULTS)/6_final.gds $(SPARE_TOP)/6_final.def $(SPARE_TOP)/ddn_top.gds

# Pictures with the spares painted over the placed cells: OpenROAD draws the placement, the spares alone
# and the empty die in one view, and the spares' pixels are painted over the first.
$(SPARE)/%_spares.png: $(SPARE)/%/6_final.def flow/spare/image.tcl scripts/spare/overlay.py
	LEF_FILES="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(if $(filter top,$*),$(SPARE_TOP_LEFS),$(STDCELL_LEF))" \
	  DEF_FILE=$< IMAGE_FILE=$(SPARE)/$*.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash -threads $(THREADS) flow/spare/image.tcl > $(SPARE)/image_$*.log 2>&1
	$(PYTHON_EXE) scripts/spare/overlay.py $(SPARE)/$*_layout.png $(SPARE)/$*_alone.png $(SPARE)/$*_empty.png $@

.PHONY: spare-tile spare-top spare-final
spare-tile: $(SPARE_TILE)/6_final.odb $(SPARE_TILE)/ddn_tile.gds $(SPARE_TILE_VIEWS)
spare-top: $(SPARE_TOP)/6_final.odb $(SPARE_TOP)/ddn_top.gds
spare-final: spare-tile spare-top $(SPARE)/tile_spares.png $(SPARE)/top_spares.png
