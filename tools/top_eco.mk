# Release 1.2 ECO on the routed top of release 1.1: the patched RTL synthesised with the base's
# settings, the patch points found by equivalence runs, and the patch placed and routed on the
# routed database with every start cell locked (flow/eco).
ECO_SYNTH := $(ECO)/synth
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL_TOP))
ECO_EQ := $(ECO)/eq
ECO_RESULTS := $(ECO)/orfs/results/$(PLATFORM)/ddn_top/eco
ECO_LOGS := $(ECO)/orfs/logs/$(PLATFORM)/ddn_top/eco
ECO_ORFS = $(subst WORK_HOME=$(TOP)/orfs FLOW_VARIANT=base,WORK_HOME=$(ECO)/orfs FLOW_VARIANT=eco,$(TOP_ORFS))
ECO_LIBERTY := $(SLOW_LIB),$(SRAM_SLOW_LIB),$(TOP_TILE_LIB)
ECO_STAGE_ENV = SLOW_LIB_FILES="$(TOP_LIBS)" FAST_LIB_FILES="$(TOP_FAST_LIBS)" SDC_FILE=$(TOP_SDC) \
  HOLD_SLACK_MARGIN=0.1

$(ECO_SYNTH)/inputs.sha1: $(ECO_SRC)/patched.sha1 FORCE
	$(call stamp,$(ECO_RTL) $(TOP_SDC) tools/synth.tcl tools/flow.mk,$(TOOL_VERSIONS) threads=$(THREADS))

$(ECO_SYNTH)/synth.v: $(ECO_SYNTH)/inputs.sha1
	$(call synthesize,$(ECO_SYNTH),ddn_top,$(TOP_SDC),$(ECO_RTL),ddn_tile,$(SRAM_LEF))

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/synth.v

# The ECO restarts from the routed 1.1 top whenever that, the patched synthesis or a script changes.
$(ECO)/layout.sha1: $(TOP)/6_final.odb $(ECO_SYNTH)/synth.v FORCE
	$(call stamp,$(TOP)/6_final.def $(ECO_SYNTH)/synth.v $(TOP_TILE_LIB) $(wildcard flow/eco/*.tcl scripts/eco/*.py \
	  tools/eqcheck/*) flow/common/wire_rc.tcl flow/common/scan_chain.tcl flow/top/fastroute.tcl tools/top_eco.mk,$(TOOL_VERSIONS))

# $(1) round folder, $(2) database: the database's netlist against the patched synthesis, register by
# register, with the scan outputs taken off and scan held off. eqcheck refuses paths through links and
# inputs in its working folder, so it runs in the real folder with the inputs one below.
define eco_equivalence
	rm -rf $(1)
	mkdir -p $(1)/in
	cp $(SLOW_LIB) $(1)/in/cells.lib
	cp $(SRAM_SLOW_LIB) $(1)/in/sram.lib
	cp $(TOP_TILE_LIB) $(1)/in/tile.lib
	cp $(ECO_EQ)/golden.v $(1)/in/golden.v
	ODB_FILE=$(2) VERILOG_FILE=$(1)/in/net.v REMOVE_PORTS=scan_out $(LAYPNR_RUN) tools/eqcheck/netlist.tcl > $(1)/netlist.log
	cd $$(realpath $(1)) && tclsh $(CURDIR)/tools/eqcheck/netlists.tcl ddn_top 'clk hclk' 'scan_en 0 test_mode 0' \
	  $(THREADS) $(EQ_WALL_SECONDS) > job.yaml
	cd $$(realpath $(1)) && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 && echo 0 > exit.txt || echo $$? > exit.txt; }
	grep -h 'Verdict' $(1)/eqcheck.out | sed 's/^.*Verdict/verdict/' | cut -c1-160
endef

# $(1) points, $(2) cones, $(3) database out, $(4) report
define eco_patch
	$(PYTHON_EXE) scripts/eco/cones.py $(ECO_SYNTH)/synth.v $(ECO_LIBERTY) $(TOP)/6_final.v $(1) $(2)
	ODB_FILE=$(TOP)/6_final.odb CONES_FILE=$(2) PATCH_REPORT=$(4) ODB_OUT=$(3) \
	  $(LAYPNR_RUN) flow/eco/patch.tcl > $(3).log 2>&1
	grep '^patch:' $(3).log
endef

# Round a finds the registers that the routed netlist lacks, round b what still differs once they
# are in (outputs too), and round c must prove the patched netlist equal to the patched synthesis.
$(ECO)/1_patch.odb: $(ECO)/layout.sha1
	mkdir -p $(ECO_EQ)
	LIB_FILES="$(SLOW_LIB) $(SRAM_SLOW_LIB) $(TOP_TILE_LIB)" SYNTH_NETLIST=$(ECO_SYNTH)/synth.v TOP=ddn_top \
	  VERILOG_FILE=$(ECO_EQ)/golden.v REMOVE_PORTS=scan_out $(LAYPNR_RUN) tools/eqcheck/netlist.tcl > $(ECO_EQ)/golden.log
	$(call eco_equivalence,$(ECO_EQ)/a,$(TOP)/6_final.odb)
	$(PYTHON_EXE) scripts/eco/points.py $(ECO_EQ)/a/report.json unmatched > $(ECO)/points_a.txt
	$(call eco_patch,$(ECO)/points_a.txt,$(ECO)/cones_a.tcl,$(ECO_EQ)/patch_a.odb,$(ECO_EQ)/patch_a.txt)
	$(call eco_equivalence,$(ECO_EQ)/b,$(ECO_EQ)/patch_a.odb)
	$(PYTHON_EXE) scripts/eco/points.py $(ECO_EQ)/b/report.json failing $(ECO)/points_a.txt > $(ECO)/points.txt
	$(call eco_patch,$(ECO)/points.txt,$(ECO)/cones.tcl,$(ECO)/1_patch.odb.part,$(ECO)/patch.txt)
	$(call eco_equivalence,$(ECO_EQ)/c,$(ECO)/1_patch.odb.part)
	test "$$(cat $(ECO_EQ)/c/exit.txt)" = 0
	mv $(ECO)/1_patch.odb.part $@

# placement, scan, clock, reset and tie connections of the added registers
$(ECO)/2_place.odb: $(ECO)/1_patch.odb
	ODB_FILE=$< CONES_FILE=$(ECO)/cones.tcl PLACE_REPORT=$(ECO)/place.txt FILLER_REPORT=$(ECO)/place_fill.txt \
	  ODB_OUT=$@ $(LAYPNR_RUN) flow/eco/place.tcl > $(ECO)/2_place.log 2>&1
	grep -h '^place:\|^fill:' $(ECO)/2_place.log

# electrical repair and routing of the changed nets
$(ECO)/3_route.odb: $(ECO)/2_place.odb
	ODB_FILE=$< $(ECO_STAGE_ENV) DRC_REPORT=$(ECO)/3_route_drc.rpt FILLER_REPORT=$(ECO)/route_fill.txt ODB_OUT=$@ \
	  $(LAYPNR_RUN) flow/eco/route.tcl > $(ECO)/3_route.log 2>&1
	grep -h '^route:\|^fill:\|violations = ' $(ECO)/3_route.log | tail -n 4

# $(1) stage: its DEF and extracted parasitics at each corner, as the hand-off extracts them
define eco_extract
	ODB_FILE=$(ECO)/$(1).odb DEF_FILE=$(ECO)/$(1).def VERILOG_FILE=$(ECO)/$(1).v \
	  $(LAYPNR_RUN) flow/top/save.tcl > $(ECO)/$(1)_save.log
	env LEF_FILES="$(KIT_LEFS) $(TOP_TILE_LEF)" DEF_FILE=$(ECO)/$(1).def RCX_RULES=$(RCX_RULES) $(RC_SCALE) \
	  SPEF_slow=$(ECO)/$(1)_slow.spef SPEF_typ=$(ECO)/$(1)_typ.spef SPEF_fast=$(ECO)/$(1)_fast.spef \
	  $(OPENROAD) $(OPEN_RUN) flow/common/extract.tcl > $(ECO)/$(1)_extract.log 2>&1
	grep -q 'RCX-0045' $(ECO)/$(1)_extract.log
endef

# $(1) stage: timing in each mode at the slow and the fast corner with its extracted parasitics
define eco_report_corners
	for mode in func shift; do for corner in slow fast; do \
	  libs="$(TOP_LIBS)"; [ $$corner = fast ] && libs="$(TOP_FAST_LIBS)"; \
	  ODB_FILE=$(ECO)/$(1).odb SDC_FILE=$(TOP_SDC) DDN_MODE=$$mode CLOCK_TREE_BUILT=1 LIB_FILES="$$libs" \
	    RC_CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) PARASITICS=$(ECO)/$(1)_$$corner.spef \
	    $(LAYPNR_RUN) flow/common/report_timing.tcl > $(ECO)/$(1).timing_$${mode}_$$corner.txt 2>&1; \
	  grep -E '^(tns|worst slack)' $(ECO)/$(1).timing_$${mode}_$$corner.txt | sed "s/^/$$mode $$corner: /"; \
	done; done
endef

$(ECO)/3_route_slow.spef: $(ECO)/3_route.odb
	$(call eco_extract,3_route)
	$(call eco_report_corners,3_route)

# setup and hold of the changed nets on those parasitics, and their routing again
$(ECO)/4_repair.odb: $(ECO)/3_route_slow.spef
	ODB_FILE=$(ECO)/3_route.odb $(ECO_STAGE_ENV) SPEF_slow=$(ECO)/3_route_slow.spef SPEF_fast=$(ECO)/3_route_fast.spef \
	  DRC_REPORT=$(ECO)/4_repair_drc.rpt FILLER_REPORT=$(ECO)/repair_fill.txt ODB_OUT=$@ \
	  $(LAYPNR_RUN) flow/eco/timing.tcl > $(ECO)/4_repair.log 2>&1
	grep -h '^timing:\|^route:\|^fill:\|violations = ' $(ECO)/4_repair.log | tail -n 4
	$(call eco_extract,4_repair)
	$(call eco_report_corners,4_repair)

# final database and GDS by the flow's last steps, in a flow variant of their own
$(ECO)/6_final.odb $(ECO)/6_final.def $(ECO)/ddn_top.gds &: $(ECO)/4_repair.odb $(TOP_TILE_GDS) flow/top/outline_gds.py
	rm -rf $(ECO)/orfs
	mkdir -p $(ECO_RESULTS)
	cp $(ECO)/4_repair.odb $(ECO_RESULTS)/5_route.odb
	cp $(TOP)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ECO_ORFS) do-gds
	cp $(ECO_RESULTS)/6_final.odb $(ECO)/6_final.odb
	cp $(ECO_RESULTS)/6_final.sdc $(ECO)/6_final.sdc
	ODB_FILE=$(ECO)/6_final.odb DEF_FILE=$(ECO)/6_final.def VERILOG_FILE=$(ECO)/6_final.v \
	  $(LAYPNR_RUN) flow/top/save.tcl > $(ECO)/6_final_save.log
	cp $(ECO_RESULTS)/6_final.spef $(ECO)/6_final.spef
	$(PYTHON_EXE) flow/top/outline_gds.py $(ECO_RESULTS)/6_final.gds $(ECO)/6_final.def $(ECO)/ddn_top.gds

# the scan chains of the patched top, walked from each scan input
$(ECO)/scan_chains.txt: $(ECO)/6_final.odb flow/eco/chains.tcl
	ODB_FILE=$< BASE_CHAINS=$(TOP)/scan_chains.txt CHAINS_OUT=$@.part $(LAYPNR_RUN) flow/eco/chains.tcl > $(ECO)/chains.log
	mv $@.part $@
	cat $@

$(ECO)/top_routed.png: $(ECO)/6_final.def
	LEF_FILES="$(TOP_LEFS)" DEF_FILE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash -threads $(THREADS) flow/top/image.tcl > $(ECO)/image_routed.log 2>&1

.PHONY: eco-patch eco-place eco-route eco-final
eco-patch: $(ECO)/1_patch.odb
eco-place: $(ECO)/2_place.odb
eco-route: $(ECO)/4_repair.odb
eco-final: $(ECO)/6_final.odb $(ECO)/ddn_top.gds $(ECO)/scan_chains.txt $(ECO)/top_routed.png
