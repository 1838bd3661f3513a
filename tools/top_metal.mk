# Release 1.4, a metal-only change on the routed top of release 1.3 (flow/metal): the patched RTL is
# synthesised with the base's settings, the patch points come from equivalence runs of the 1.3 netlist
# against it, and the patch (flow/metal/patch.txt, in spare kinds) is bound to spare cells, wired and
# routed with every other net held.
METAL := $(BUILD)/metal
DISCARD_RTL = $(addprefix $(DISCARD_SRC)/,$(RTL_TOP))
DISCARD_SYNTH := $(DISCARD)/synth
METAL_EQ := $(METAL)/eq
METAL_TILE_LIB := $(SPARE_TILE)/ddn_tile_slow.lib

$(DISCARD_SYNTH)/inputs.sha1: $(DISCARD_SRC)/patched.sha1 FORCE
	$(call stamp,$(DISCARD_RTL) $(TOP_SDC) tools/synth.tcl tools/flow.mk,$(TOOL_VERSIONS) threads=$(THREADS))

$(DISCARD_SYNTH)/synth.v: $(DISCARD_SYNTH)/inputs.sha1
	$(call synthesize,$(DISCARD_SYNTH),ddn_top,$(TOP_SDC),$(DISCARD_RTL),ddn_tile,$(SRAM_LEF))

.PHONY: discard-synth
discard-synth: $(DISCARD_SYNTH)/synth.v

# $(1) round folder, $(2) database, $(3) names of the spare flops that took registers: as release 1.2's
# rounds, on the 1.3 tile's view, without the unused spare cells
define metal_equivalence
	rm -rf $(1)
	mkdir -p $(1)/in
	cp $(SLOW_LIB) $(1)/in/cells.lib
	cp $(SRAM_SLOW_LIB) $(1)/in/sram.lib
	cp $(METAL_TILE_LIB) $(1)/in/tile.lib
	cp $(METAL_EQ)/golden.v $(1)/in/golden.v
	ODB_FILE=$(2) VERILOG_FILE=$(1)/in/net.v REMOVE_PORTS=scan_out REMOVE_UNUSED='spare_*' $(if $(3),RENAME_FILE=$(3)) \
	  $(LAYPNR_RUN) tools/eqcheck/netlist.tcl > $(1)/netlist.log
	grep '^netlist:' $(1)/netlist.log
	cd $$(realpath $(1)) && tclsh $(CURDIR)/tools/eqcheck/netlists.tcl ddn_top 'clk hclk' 'scan_en 0 test_mode 0' \
	  $(THREADS) $(EQ_WALL_SECONDS) > job.yaml
	cd $$(realpath $(1)) && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 && echo 0 > exit.txt || echo $$? > exit.txt; }
	grep -h 'Verdict' $(1)/eqcheck.out | sed 's/^.*Verdict/verdict/' | cut -c1-160
endef

$(METAL_EQ)/golden.v: $(DISCARD_SYNTH)/synth.v
	mkdir -p $(@D)
	LIB_FILES="$(SLOW_LIB) $(SRAM_SLOW_LIB) $(METAL_TILE_LIB)" SYNTH_NETLIST=$< TOP=ddn_top \
	  VERILOG_FILE=$@ REMOVE_PORTS=scan_out $(LAYPNR_RUN) tools/eqcheck/netlist.tcl > $(METAL_EQ)/golden.log

# The change restarts from the routed 1.3 top whenever that, the patched synthesis or a script changes.
$(METAL)/layout.sha1: $(SPARE_TOP)/6_final.odb $(DISCARD_SYNTH)/synth.v FORCE
	$(call stamp,$(SPARE_TOP)/6_final.def $(DISCARD_SYNTH)/synth.v $(METAL_TILE_LIB) $(wildcard flow/metal/*) \
	  scripts/metal/patch.py scripts/metal/prechecks.py scripts/eco/points.py $(wildcard tools/eqcheck/*) \
	  flow/spare/common.tcl flow/eco/common.tcl flow/common/wire_rc.tcl flow/top/fastroute.tcl tools/top_metal.mk,\
	  $(TOOL_VERSIONS))

$(METAL)/points_a.txt: $(METAL)/layout.sha1 $(METAL_EQ)/golden.v
	$(call metal_equivalence,$(METAL_EQ)/a,$(SPARE_TOP)/6_final.odb)
	$(PYTHON_EXE) scripts/eco/points.py $(METAL_EQ)/a/report.json unmatched > $@

# $(1) points, $(2) patch in bind form, $(3) database out, $(4) report folder: the sections of the patch
# that serve the points, bound to spares on the routed 1.3 top
define metal_bind
	$(PYTHON_EXE) scripts/metal/patch.py flow/metal/patch.txt $(1) $(SPARE_TOP)/6_final.v $(2)
	mkdir -p $(4)
	ODB_FILE=$(SPARE_TOP)/6_final.odb CONES_FILE=$(2) SPARE_REACH=$(SPARE_TOP_DISTANCE) BIND_REPORT=$(4)/bind.txt \
	  NO_ACCESS=$(METAL)/no_access.txt LIB_FILES="$(SLOW_LIB) $(SRAM_SLOW_LIB) $(METAL_TILE_LIB)" SDC_FILE=$(TOP_SDC) \
	  DDN_MODE=func RC_CORNER=slow PLATFORM_DIR=$(PLATFORM_DIR) \
	  USED_SPARES=$(4)/used_spares.txt CHANGED_NETS=$(4)/changed_nets.txt REGISTER_NAMES=$(4)/register_names.txt \
	  ODB_OUT=$(3) \
	  $(LAYPNR_RUN) flow/metal/bind.tcl > $(4)/bind.log 2>&1
	grep '^bind:' $(4)/bind.log
endef

# Round a finds the registers that the 1.3 netlist lacks, round b what still differs once they are
# bound (outputs too).
$(METAL)/points.txt: $(METAL)/points_a.txt
	$(call metal_bind,$(METAL)/points_a.txt,$(METAL)/patch_a.tcl,$(METAL_EQ)/bind_a.odb,$(METAL_EQ)/bind_a)
	$(call metal_equivalence,$(METAL_EQ)/b,$(METAL_EQ)/bind_a.odb,$(METAL_EQ)/bind_a/register_names.txt)
	$(PYTHON_EXE) scripts/eco/points.py $(METAL_EQ)/b/report.json failing $(METAL)/points_a.txt > $@.part
	mv $@.part $@

# The whole patch is bound, proved equal to the patched synthesis (round c), and its changed nets
# routed with every other net held. Where the router finds a pin of a used spare without access, that
# spare is barred and the patch bound again, a round at most for each spare.
$(METAL)/1_bind.odb $(METAL)/2_route.odb &: $(METAL)/points.txt
	: > $(METAL)/no_access.txt
	for round in 1 2 3 4 5 6; do \
	  $(MAKE) --no-print-directory metal-bind-round || exit 1; \
	  ODB_FILE=$(METAL)/1_bind.odb FASTROUTE_TCL=flow/top/fastroute.tcl DRC_REPORT=$(METAL)/2_route_drc.rpt \
	    ODB_OUT=$(METAL)/2_route.odb $(LAYPNR_RUN) flow/metal/route.tcl > $(METAL)/2_route.log 2>&1 && break; \
	  rm -f $(METAL)/2_route.odb; \
	  sed -n 's/^.*No access point for \(spare_[^/]*\)\/.*$$/\1/p' $(METAL)/2_route.log | sort -u > $(METAL)/no_access.new; \
	  test -s $(METAL)/no_access.new || { echo "route failed, not on pin access: $(METAL)/2_route.log"; exit 1; }; \
	  echo "round $$round: no access in $$(tr '\n' ' ' < $(METAL)/no_access.new)"; \
	  cat $(METAL)/no_access.new >> $(METAL)/no_access.txt; \
	done
	test -f $(METAL)/2_route.odb
	grep -h '^route:\|Number of violations' $(METAL)/2_route.log | tail -n 4

.PHONY: metal-bind-round
metal-bind-round:
	$(call metal_bind,$(METAL)/points.txt,$(METAL)/patch.tcl,$(METAL)/1_bind.odb,$(METAL))
	$(call metal_equivalence,$(METAL_EQ)/c,$(METAL)/1_bind.odb,$(METAL)/register_names.txt)
	test "$$(cat $(METAL_EQ)/c/exit.txt)" = 0

.PHONY: metal-bind metal-route
metal-bind metal-route: $(METAL)/2_route.odb

# The changed nets' loads and limits and the clock arrivals, on the 1.3 top and the bound one at each
# corner with placement estimates, judged before the final steps and compared (flow/metal/loads.tcl,
# scripts/metal/prechecks.py).
METAL_PRE := $(METAL)/prechecks
$(METAL_PRE)/report.txt: $(METAL)/2_route.odb
	mkdir -p $(METAL_PRE)
	for corner in slow typ fast; do \
	  libs="$(SLOW_LIB) $(SRAM_SLOW_LIB) $(SPARE_TILE)/ddn_tile_slow.lib"; \
	  [ $$corner = typ ] && libs="$(TYP_LIB) $(SRAM_TYP_LIB) $(SPARE_TILE)/ddn_tile_typ.lib"; \
	  [ $$corner = fast ] && libs="$(FAST_LIB) $(SRAM_FAST_LIB) $(SPARE_TILE)/ddn_tile_fast.lib"; \
	  for stage in before after; do \
	    odb=$(SPARE_TOP)/6_final.odb; [ $$stage = after ] && odb=$(METAL)/1_bind.odb; \
	    env ODB_FILE=$$odb LIB_FILES="$$libs" SDC_FILE=$(TOP_SDC) DDN_MODE=func RC_CORNER=$$corner \
	      PLATFORM_DIR=$(PLATFORM_DIR) NETS_FILE=$(METAL)/changed_nets.txt LOADS_OUT=$(METAL_PRE)/$${stage}_$$corner.txt \
	      $(LAYPNR_RUN) flow/metal/loads.tcl > $(METAL_PRE)/$${stage}_$$corner.log 2>&1 || exit 1; \
	  done; \
	done
	$(PYTHON_EXE) scripts/metal/prechecks.py $(METAL_PRE) $(METAL)/used_spares.txt > $@.part
	mv $@.part $@
	cat $@

.PHONY: metal-prechecks
metal-prechecks: $(METAL_PRE)/report.txt

# final database and GDS by the flow's last steps, in a flow variant of their own, on the 1.3 tile
METAL_RESULTS := $(METAL)/orfs/results/$(PLATFORM)/ddn_top/metal
METAL_ORFS = $(subst $(abspath $(TILE))/,$(abspath $(SPARE_TILE))/,\
  $(subst WORK_HOME=$(TOP)/orfs FLOW_VARIANT=base,WORK_HOME=$(METAL)/orfs FLOW_VARIANT=metal,$(TOP_ORFS)))

$(METAL)/6_final.odb $(METAL)/6_final.def $(METAL)/ddn_top.gds &: $(METAL)/2_route.odb $(METAL_PRE)/report.txt \
    $(SPARE_TILE)/ddn_tile.gds \
    flow/top/outline_gds.py
	rm -rf $(METAL)/orfs
	mkdir -p $(METAL_RESULTS)
	cp $(METAL)/2_route.odb $(METAL_RESULTS)/5_route.odb
	cp $(TOP)/5_route.sdc $(METAL_RESULTS)/5_route.sdc
	$(METAL_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(METAL_ORFS) do-gds
	cp $(METAL_RESULTS)/6_final.odb $(METAL)/6_final.odb
	cp $(METAL_RESULTS)/6_final.sdc $(METAL)/6_final.sdc
	ODB_FILE=$(METAL)/6_final.odb DEF_FILE=$(METAL)/6_final.def VERILOG_FILE=$(METAL)/6_final.v \
	  $(LAYPNR_RUN) flow/top/save.tcl > $(METAL)/6_final_save.log
	cp $(METAL_RESULTS)/6_final.spef $(METAL)/6_final.spef
	$(PYTHON_EXE) flow/top/outline_gds.py $(METAL_RESULTS)/6_final.gds $(METAL)/6_final.def $(METAL)/ddn_top.gds

# the scan chains of the 1.4 top, walked from each scan input
$(METAL)/scan_chains.txt: $(METAL)/6_final.odb flow/eco/chains.tcl $(ECO)/scan_chains.txt
	ODB_FILE=$< BASE_CHAINS=$(ECO)/scan_chains.txt CHAINS_OUT=$@.part $(LAYPNR_RUN) flow/eco/chains.tcl > $(METAL)/chains.log
	mv $@.part $@

# the used spares and the changed nets, as the bind stage wrote them, beside the final layout
$(METAL)/used_spares.txt $(METAL)/changed_nets.txt: $(METAL)/1_bind.odb
	touch $@

.PHONY: metal-final
metal-final: $(METAL)/6_final.odb $(METAL)/ddn_top.gds $(METAL)/scan_chains.txt

# Pictures of the 1.4 top with the used spares painted over the placed cells, the whole die and the
# region of the register block, as the spare pictures of release 1.3 are made.
METAL_ZOOM := 850 2230 1250 2680
$(METAL)/top_used.png $(METAL)/top_used_zoom.png &: $(METAL)/6_final.def $(METAL)/used_spares.txt flow/metal/image.tcl \
    scripts/spare/overlay.py
	for view in top_used top_used_zoom; do \
	  area=; [ $$view = top_used_zoom ] && area="$(METAL_ZOOM)"; \
	  env LEF_FILES="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(SPARE_TOP_LEFS)" DEF_FILE=$< IMAGE_FILE=$(METAL)/$$view.png \
	    USED_SPARES=$(METAL)/used_spares.txt QT_QPA_PLATFORM=offscreen $${area:+IMAGE_AREA="$$area"} \
	    openroad -exit -no_init -no_splash -threads $(THREADS) flow/metal/image.tcl > $(METAL)/image_$$view.log 2>&1 || exit 1; \
	  grow=3; [ $$view = top_used_zoom ] && grow=1; \
	  $(PYTHON_EXE) scripts/spare/overlay.py --grow $$grow $(METAL)/$${view}_layout.png $(METAL)/$${view}_alone.png \
	    $(METAL)/$${view}_empty.png $(METAL)/$$view.png || exit 1; \
	done

.PHONY: metal-pictures
metal-pictures: $(METAL)/top_used.png $(METAL)/top_used_zoom.png
