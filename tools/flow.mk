GATESYN := gatesyn
LAYPNR := $(shell command -v laypnr)
EQCHECK := eqcheck
LAYPNR_RUN := $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS)
TOOL_VERSIONS = $(shell $(GATESYN) --version; $(LAYPNR) -version; $(EQCHECK) --version)

SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIB := $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
SRAM_LEF := $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

# synthesis
SYNTH_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(THREADS)

define synthesize
	mkdir -p $(1)
	$(SYNTH_ENV) SYNTH_TOP=$(2) SYNTH_OUT=$(1) SYNTH_SDC=$(3) SYNTH_FILES="$(4)" \
	  SYNTH_BLACKBOXES="$(5)" SYNTH_MACRO_LEFS="$(6)" \
	  $(GATESYN) --run-record $(1)/synth.run.json tools/synth.tcl 2>&1 | tee $(1)/synth.log
endef

TILE_SYNTH := $(BUILD)/synth/ddn_tile

$(TILE_SYNTH)/inputs.sha1: FORCE
	$(call stamp,$(RTL_TILE) $(TILE_SDC) tools/synth.tcl tools/flow.mk,$(TOOL_VERSIONS) threads=$(THREADS))

$(TILE_SYNTH)/synth.v: $(TILE_SYNTH)/inputs.sha1
	$(call synthesize,$(TILE_SYNTH),ddn_tile,$(TILE_SDC),$(RTL_TILE),,)

tile-synth: $(TILE_SYNTH)/synth.v

TOP_SYNTH := $(BUILD)/synth/ddn_top

$(TOP_SYNTH)/inputs.sha1: FORCE
	$(call stamp,$(RTL_TOP) $(TOP_SDC) tools/synth.tcl tools/flow.mk,$(TOOL_VERSIONS) threads=$(THREADS))

$(TOP_SYNTH)/synth.v: $(TOP_SYNTH)/inputs.sha1
	$(call synthesize,$(TOP_SYNTH),ddn_top,$(TOP_SDC),$(RTL_TOP),ddn_tile,$(SRAM_LEF))

top-synth: $(TOP_SYNTH)/synth.v

# tile layout, by the ORFS flow on laypnr; each stage restarts from the database that the last one saved
TILE := $(BUILD)/tile
TILE_RESULTS := $(TILE)/orfs/results/$(PLATFORM)/ddn_tile/base
TILE_LOGS := $(TILE)/orfs/logs/$(PLATFORM)/ddn_tile/base
FAST_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
TYP_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# laypnr's tree builder spends skew on timing unless -max_skew is 0. The skew that it planned on
# purpose (CTS-0920, up to 0.2 ns) put single exchange registers behind leaf buffers of their own,
# 0.1 ns off their group, which must stay within 0.1 ns, so the tile's tree is built balanced.
TILE_CTS_OPTIONS := -max_skew 0

TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/tile/config.mk \
  WORK_HOME=$(TILE)/orfs FLOW_VARIANT=base NUM_CORES=$(THREADS) OPENROAD_EXE=$(LAYPNR) TILE_SDC=$(TILE_SDC) \
  TILE_CTS_OPTIONS="$(TILE_CTS_OPTIONS)"
TILE_STAGE_FILES = flow/tile/config.mk flow/common/save_stage.tcl flow/common/report_timing.tcl \
  flow/common/grid_check.tcl flow/common/wire_rc.tcl tools/flow.mk
TILE_FLOORPLAN_FILES = $(TILE_STAGE_FILES) flow/tile/outline.tcl flow/tile/pins.tcl flow/tile/rails.tcl \
  flow/tile/straps.tcl flow/tile/fastroute.tcl flow/tile/floorplan.tcl flow/common/tracks.tcl \
  flow/common/scan_swap.tcl

# $(1) stage, $(2) sdc: save the stage's database, constraints and DEF beside the flow's folder
define save_stage
	cp $(TILE_RESULTS)/$(1).odb $(TILE)/$(1).odb
	cp $(TILE_RESULTS)/$(2) $(TILE)/$(1).sdc
	ODB_FILE=$(TILE)/$(1).odb DEF_FILE=$(TILE)/$(1).def VERILOG_FILE=$(TILE)/$(1).v \
	  $(LAYPNR_RUN) flow/common/save_stage.tcl > $(TILE)/orfs/save_$(1).log
endef

# $(1) stage: functional timing at the slow corner with placement parasitics. The flow's own
# constraints leave scan_en free, so they time scan_en to scan_out, which is a path only in shift.
define report_stage
	ODB_FILE=$(TILE)/$(1).odb SDC_FILE=$(TILE_SDC) DDN_MODE=func PLATFORM_DIR=$(PLATFORM_DIR) LIB_FILES="$(SLOW_LIB)" \
	  $(LAYPNR_RUN) flow/common/report_timing.tcl 2>&1 | tee $(TILE)/$(1).timing.txt | grep -E '^(wns|tns|worst slack)'
endef

# $(1) stage, $(2) parasitics: timing in each mode of the constraints at the slow and the fast
# corner, one session each
define report_corners
	for mode in func shift; do for corner in slow fast; do \
	  lib=$(SLOW_LIB); [ $$corner = fast ] && lib=$(FAST_LIB); \
	  ODB_FILE=$(TILE)/$(1).odb SDC_FILE=$(TILE_SDC) DDN_MODE=$$mode CLOCK_TREE_BUILT=1 LIB_FILES=$$lib RC_CORNER=$$corner \
	    PLATFORM_DIR=$(PLATFORM_DIR) PARASITICS=$(2) \
	    $(LAYPNR_RUN) flow/common/report_timing.tcl > $(TILE)/$(1).timing_$${mode}_$$corner.txt 2>&1; \
	  grep -E '^(tns|worst slack)' $(TILE)/$(1).timing_$${mode}_$$corner.txt | sed "s/^/$$mode $$corner: /"; \
	done; done
endef

# Each stamp is taken once the stage before it is up to date, from that stage's netlist or DEF.
$(TILE)/floorplan.sha1: $(TILE_SYNTH)/synth.v FORCE
	$(call stamp,$(TILE_SYNTH)/synth.v $(TILE_SDC) $(TILE_FLOORPLAN_FILES),$(TOOL_VERSIONS))

$(TILE)/2_floorplan.odb $(TILE)/2_floorplan.def &: $(TILE)/floorplan.sha1
	rm -rf $(TILE)/orfs
	mkdir -p $(TILE_RESULTS)
	cp $(TILE_SYNTH)/synth.v $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_ORFS) do-1_synth do-floorplan
	$(call save_stage,2_floorplan,2_floorplan.sdc)

$(TILE)/place.sha1: $(TILE)/2_floorplan.odb FORCE
	$(call stamp,$(TILE)/2_floorplan.def $(TILE)/2_floorplan.sdc $(TILE_STAGE_FILES) flow/common/scan_stitch.tcl flow/common/scan_chain.tcl,$(TOOL_VERSIONS))

$(TILE)/3_4_place_resized.odb $(TILE)/3_4_place_resized.def &: $(TILE)/place.sha1
	mkdir -p $(TILE_RESULTS)
	cp $(TILE)/2_floorplan.odb $(TILE_RESULTS)/2_floorplan.odb
	cp $(TILE)/2_floorplan.sdc $(TILE_RESULTS)/2_floorplan.sdc
	$(TILE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized
	$(call save_stage,3_3_place_gp,2_floorplan.sdc)
	cp $(TILE_RESULTS)/scan_chains.txt $(TILE)/scan_chains.txt
	$(call save_stage,3_4_place_resized,2_floorplan.sdc)
	$(call report_stage,3_4_place_resized)

$(TILE)/detail_place.sha1: $(TILE)/3_4_place_resized.odb FORCE
	$(call stamp,$(TILE)/3_4_place_resized.def $(TILE_STAGE_FILES),$(TOOL_VERSIONS))

$(TILE)/3_place.odb $(TILE)/3_place.def &: $(TILE)/detail_place.sha1
	cp $(TILE)/3_4_place_resized.odb $(TILE_RESULTS)/3_4_place_resized.odb
	cp $(TILE)/2_floorplan.sdc $(TILE_RESULTS)/2_floorplan.sdc
	$(TILE_ORFS) do-3_5_place_dp do-3_place do-3_place.sdc
	$(call save_stage,3_place,3_place.sdc)
	$(call report_stage,3_place)

# clock tree, and timing repair after it at both corners
$(TILE)/cts.sha1: $(TILE)/3_place.odb FORCE
	$(call stamp,$(TILE)/3_place.def $(TILE)/3_place.sdc $(TILE_STAGE_FILES) flow/common/cts_repair.tcl,$(TOOL_VERSIONS) $(TILE_CTS_OPTIONS))

$(TILE)/4_cts.odb $(TILE)/4_cts.def &: $(TILE)/cts.sha1
	cp $(TILE)/3_place.odb $(TILE_RESULTS)/3_place.odb
	cp $(TILE)/3_place.sdc $(TILE_RESULTS)/3_place.sdc
	$(TILE_ORFS) do-4_1_cts do-4_cts
	$(call save_stage,4_cts,4_cts.sdc)
	$(call report_corners,4_cts,placement)

# global routing, with its timing repair, antenna repair and fill
$(TILE)/grt.sha1: $(TILE)/4_cts.odb FORCE
	$(call stamp,$(TILE)/4_cts.def $(TILE)/4_cts.sdc $(TILE_STAGE_FILES) flow/tile/fastroute.tcl \
	  flow/common/antenna_fill.tcl,$(TOOL_VERSIONS))

$(TILE)/5_1_grt.odb $(TILE)/5_1_grt.def &: $(TILE)/grt.sha1
	cp $(TILE)/4_cts.odb $(TILE_RESULTS)/4_cts.odb
	cp $(TILE)/4_cts.sdc $(TILE_RESULTS)/4_cts.sdc
	$(TILE_ORFS) do-5_1_grt
	$(call save_stage,5_1_grt,5_1_grt.sdc)
	grep -h -A12 'Final congestion report' $(TILE_LOGS)/5_1_grt.log | tee $(TILE)/5_1_grt.congestion.txt
	$(call report_corners,5_1_grt,global_routing)

# detailed routing
$(TILE)/route.sha1: $(TILE)/5_1_grt.odb FORCE
	$(call stamp,$(TILE)/5_1_grt.def $(TILE)/5_1_grt.sdc $(TILE_STAGE_FILES),$(TOOL_VERSIONS))

$(TILE)/5_route.odb $(TILE)/5_route.def &: $(TILE)/route.sha1
	cp $(TILE)/5_1_grt.odb $(TILE_RESULTS)/5_1_grt.odb
	cp $(TILE)/5_1_grt.sdc $(TILE_RESULTS)/5_1_grt.sdc
	$(TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call save_stage,5_route,5_route.sdc)
	grep -h 'Total number of violations\|ANT-\|violated' $(TILE_LOGS)/5_2_route.log | tail -n 4

# final database with extracted parasitics, and its GDS
$(TILE)/final.sha1: $(TILE)/5_route.odb FORCE
	$(call stamp,$(TILE)/5_route.def $(TILE)/5_route.sdc $(TILE_STAGE_FILES),$(TOOL_VERSIONS))

$(TILE)/6_final.odb $(TILE)/6_final.def $(TILE)/ddn_tile.gds &: $(TILE)/final.sha1
	cp $(TILE)/5_route.odb $(TILE_RESULTS)/5_route.odb
	cp $(TILE)/5_route.sdc $(TILE_RESULTS)/5_route.sdc
	$(TILE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(TILE_ORFS) do-gds
	$(call save_stage,6_final,6_final.sdc)
	cp $(TILE_RESULTS)/6_final.gds $(TILE)/ddn_tile.gds
	cp $(TILE_RESULTS)/6_final.spef $(TILE)/6_final.spef
	$(call report_corners,6_final,$(TILE)/6_final.spef)

tile-floorplan: $(TILE)/2_floorplan.odb
tile-place: $(TILE)/3_4_place_resized.odb $(TILE)/3_place.odb
tile-detail-place: $(TILE)/3_place.odb
tile-cts: $(TILE)/4_cts.odb
tile-grt: $(TILE)/5_1_grt.odb
tile-route: $(TILE)/5_route.odb

# Parasitics of each corner: one extraction with the kit's rules, which hold a single nominal model,
# and the max and min RC corners as its capacitance times 1.12 and 0.88, as sign-off takes them.
# OpenROAD's extractor stands in for this step: laypnr's, with the same rules on the same tile, gave
# 3% more capacitance in all (6% at the median net) than sign-off's.
OPENROAD := openroad
OPEN_RUN = -exit -no_init -no_splash -threads $(THREADS)
RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
RC_SCALE := SCALE_slow=1.12 SCALE_fast=0.88
KIT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEF)
TILE_SPEFS := $(TILE)/ddn_tile_slow.spef $(TILE)/ddn_tile_typ.spef $(TILE)/ddn_tile_fast.spef

$(TILE)/corners.sha1: $(TILE)/6_final.odb FORCE
	$(call stamp,$(TILE)/6_final.def flow/common/extract.tcl,$(TOOL_VERSIONS) $(RC_SCALE) $(shell $(OPENROAD) -version))

$(TILE_SPEFS) &: $(TILE)/corners.sha1
	env LEF_FILES="$(KIT_LEFS)" DEF_FILE=$(TILE)/6_final.def RCX_RULES=$(RCX_RULES) $(RC_SCALE) \
	  SPEF_slow=$(TILE)/ddn_tile_slow.spef SPEF_typ=$(TILE)/ddn_tile_typ.spef SPEF_fast=$(TILE)/ddn_tile_fast.spef \
	  $(OPENROAD) $(OPEN_RUN) flow/common/extract.tcl > $(TILE)/extract.log 2>&1
	grep -q 'RCX-0045' $(TILE)/extract.log

# Views of the routed tile, one session for each corner with that corner's parasitics: with several
# corners loaded, the fast model would take the slow clock to output. The views are written from
# constraints without set_driving_cell, whose cell would else be counted into every arc.
TILE_VIEWS := $(TILE)/ddn_tile.lef $(TILE)/ddn_tile_slow.lib $(TILE)/ddn_tile_typ.lib $(TILE)/ddn_tile_fast.lib

$(TILE)/views.sha1: $(TILE)/6_final.odb $(TILE_SPEFS) FORCE
	$(call stamp,$(TILE)/6_final.def $(TILE_SPEFS) $(TILE_SDC) flow/common/abstract.tcl flow/common/wire_rc.tcl,$(TOOL_VERSIONS))

$(TILE_VIEWS) &: $(TILE)/views.sha1
	grep -v '^ *set_driving_cell' $(TILE_SDC) > $(TILE)/views.sdc
	for corner in slow typ fast; do \
	  lib=$(SLOW_LIB); [ $$corner = typ ] && lib=$(TYP_LIB); [ $$corner = fast ] && lib=$(FAST_LIB); \
	  lef=; [ $$corner = slow ] && lef=LEF_OUT=$(TILE)/ddn_tile.lef; \
	  env ODB_FILE=$(TILE)/6_final.odb SDC_FILE=$(TILE)/views.sdc SPEF_FILE=$(TILE)/ddn_tile_$$corner.spef \
	    LIB_FILES=$$lib PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner LIB_OUT=$(TILE)/ddn_tile_$$corner.lib $$lef \
	    $(LAYPNR_RUN) flow/common/abstract.tcl > $(TILE)/views_$$corner.log 2>&1 || exit 1; \
	done

tile-views: $(TILE_VIEWS) $(TILE)/ddn_tile.gds
tile-lef: tile-views
tile-final: $(TILE)/6_final.odb $(TILE)/ddn_tile.gds $(TILE_VIEWS)

# clock insertion and skew of the routed tile in functional mode, one session for each corner
CLOCK_INSERTION_LIMIT := 2.7
CLOCK_SKEW_LIMIT := 0.6
CLOCK_GROUP := u_window.west_out* u_window.east_out* u_window.column_left* u_window.column_right*
CLOCK_GROUP_LIMIT := 0.1

tile-clock-check: $(TILE)/6_final.odb
	status=0; for corner in slow typ fast; do \
	  lib=$(SLOW_LIB); [ $$corner = typ ] && lib=$(TYP_LIB); [ $$corner = fast ] && lib=$(FAST_LIB); \
	  env ODB_FILE=$(TILE)/6_final.odb SDC_FILE=$(TILE_SDC) DDN_MODE=func SPEF_FILE=$(TILE)/6_final.spef \
	    LIB_FILES=$$lib CORNER=$$corner CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) \
	    CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) CLOCK_GROUP="$(CLOCK_GROUP)" CLOCK_GROUP_LIMIT=$(CLOCK_GROUP_LIMIT) \
	    $(LAYPNR_RUN) scripts/clock_report.tcl > $(TILE)/clock_$$corner.log 2>&1 \
	    || status=1; \
	  grep '^clock ' $(TILE)/clock_$$corner.log; \
	done; exit $$status

# equivalence of the last netlist of the flow against the RTL; eqcheck refuses paths through
# links and inputs in its working folder, so it runs in the real folder with the inputs one below
TILE_EQ := $(BUILD)/eq/ddn_tile
EQ_WALL_SECONDS := 3600
TILE_EQ_NETLIST := $(TILE)/3_place.v

$(TILE_EQ)/inputs.sha1: $(TILE)/3_place.odb FORCE
	$(call stamp,$(TILE_EQ_NETLIST) $(RTL_TILE) $(wildcard tools/eqcheck/*),$(TOOL_VERSIONS) threads=$(THREADS))

$(TILE_EQ)/result.txt: $(TILE_EQ)/inputs.sha1
	rm -rf $(TILE_EQ)/in $@
	mkdir -p $(TILE_EQ)/in
	cp $(SLOW_LIB) $(TILE_EQ)/in/cells.lib
	cp -r $(TILE_SYNTH)/stages $(TILE_EQ)/in/stages
	$(GATESYN) ref --top ddn_tile --lib $(SLOW_LIB) --remove-port scan_out --threads $(THREADS) \
	  --findings $(TILE_EQ)/in/ref.findings -o $(TILE_EQ)/in/ref.v $(RTL_TILE) 2> $(TILE_EQ)/ref.log
	ODB_FILE=$(TILE)/3_place.odb VERILOG_FILE=$(TILE_EQ)/in/net.v REMOVE_PORTS=scan_out \
	  $(LAYPNR_RUN) tools/eqcheck/netlist.tcl > $(TILE_EQ)/netlist.log
	tclsh tools/eqcheck/job.tcl ddn_tile clk 'scan_en 0' $(THREADS) $(EQ_WALL_SECONDS) > $(TILE_EQ)/job.yaml
	cd $$(realpath $(TILE_EQ)) && $(EQCHECK) --config job.yaml 2>&1 | tee eqcheck.out
	tail -n 1 $(TILE_EQ)/eqcheck.out > $@

tile-eq: $(TILE_EQ)/result.txt
