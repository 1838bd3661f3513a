# own checks and hand-off views of the release 1.2 top, as the 1.1 targets run them, on the ECO's files
ECO_CHECKS := $(BUILD)/eco-checks
ECO_HANDOFF := $(BUILD)/handoff-eco

.PHONY: eco-checks eco-clock-check eco-scan-check eco-fourstate-check eco-floorplan-check eco-antenna-strict \
  eco-handoff eco-handoff-sdc-check eco-margins
eco-checks: eco-clock-check eco-scan-check eco-fourstate-check eco-floorplan-check eco-antenna-strict eco-handoff \
  eco-margins

# clock insertion and skew with the tiles' registers, one session a corner, beside 1.1's from the same script
ECO_CLOCK := $(ECO_CHECKS)/clock

eco-clock-check: top-clock-check $(ECO)/6_final.odb scripts/eco_checks/before_after.py
	mkdir -p $(ECO_CLOCK)
	status=0; for corner in slow typ fast; do \
	  libs="$(SLOW_LIB) $(SRAM_SLOW_LIB)"; \
	  [ $$corner = typ ] && libs="$(TYP_LIB) $(SRAM_TYP_LIB)"; \
	  [ $$corner = fast ] && libs="$(FAST_LIB) $(SRAM_FAST_LIB)"; \
	  env LIB_FILES="$$libs" TOP_NETLIST=$(ECO)/6_final.v TILE_NETLIST=$(TOP_TILE_NETLIST) \
	    TOP_SPEF=$(ECO)/6_final.spef TILE_SPEF=$(TOP_TILE_SPEF) SDC_FILE=$(TOP_SDC) DDN_MODE=func \
	    CORNER=$$corner CLOCK_INSERTION_LIMIT=$(TOP_CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(TOP_CLOCK_SKEW_LIMIT) \
	    CLOCK_PINS="strip*.tile/clk" \
	    $(LAYPNR_RUN) scripts/clock_report.tcl > $(ECO_CLOCK)/clock_$$corner.log 2>&1 || status=1; \
	  grep '^clock ' $(ECO_CLOCK)/clock_$$corner.log; \
	done; \
	$(PYTHON_EXE) scripts/eco_checks/before_after.py $(foreach corner,slow typ fast,\
	  --clock $(corner) $(TOP)/clock_$(corner).log $(ECO_CLOCK)/clock_$(corner).log) \
	  | tee $(ECO_CLOCK)/before_after.txt || status=1; \
	exit $$status

# scan shift through every chain of the ECO netlist, with the tile's netlist in the four instances
ECO_SCAN := $(ECO_CHECKS)/scan

eco-scan-check: $(ECO)/scan_chains.txt $(TILE)/6_final.odb
	$(MAKE) --no-print-directory top-scan-check SCAN_TOP_NETLIST=$(ECO)/6_final.v SCAN_TOP_CHAINS=$< \
	  SCAN_TOP_SIM=$(ECO_SCAN)

# four-state reset simulation with the patched copies in place of the released files that they change
eco-fourstate-check: $(ECO_SRC)/patched.sha1
	changed=$$(for file in $(RTL_TOP); do cmp -s $$file $(ECO_SRC)/$$file || echo $(ECO_SRC)/$$file; done); \
	if [ -z "$$changed" ]; then echo "$(ECO_SRC) holds no patched RTL file"; exit 1; fi; \
	$(MAKE) --no-print-directory fourstate-check FOURSTATE_DIR=$(ECO_CHECKS)/fourstate FOURSTATE_REPLACE="$$changed"

eco-floorplan-check: $(ECO)/6_final.odb
	mkdir -p $(ECO_CHECKS)
	$(PYTHON_EXE) scripts/check_floorplan.py top $(ECO)/6_final.def --config flow/top/config.mk \
	  | tee $(ECO_CHECKS)/floorplan.txt

# The strict antenna deck of release 1.1 on the ECO's merged GDS. The Makefile names the deck's folder
# after reading this file, so the prerequisite spells it out.
ECO_ANTENNA := $(ECO_CHECKS)/antenna

eco-antenna-strict: $(ECO_ANTENNA)/antenna.lyrdb
	$(PYTHON_EXE) scripts/antenna_markers.py $< --limit $(ANTENNA_RATIO_LIMIT) | tee $(ECO_ANTENNA)/summary.txt

$(ECO_ANTENNA)/antenna.lyrdb: $(ECO)/ddn_top.gds $(BUILD)/top/antenna/strict.drc
	mkdir -p $(@D)
	$(call strict_antenna,$<,ddn_top,$@.part,$(ECO_ANTENNA)/antenna.log)
	mv $@.part $@

# Hand-off views of the ECO top, by the rules of handoff.mk in a make of their own that takes the top
# from ECO_HANDOFF_SOURCE and the tile's views from release 1.1's hand-off. That folder holds links to
# the ECO's final files and the ECO top's abstract, made as top.mk makes the 1.1 top's. The ECO is
# brought up to date before that make starts, so the links need no rule of their own.
ECO_HANDOFF_SOURCE := $(ECO_HANDOFF)/work/top
ECO_HANDOFF_LINKS := $(addprefix $(ECO_HANDOFF_SOURCE)/,6_final.odb 6_final.def 6_final.v ddn_top.gds)
ECO_HANDOFF_FLAGS = --no-print-directory HANDOFF=$(ECO_HANDOFF) HANDOFF_FROM_TOP=$(ECO_HANDOFF_SOURCE) \
  HANDOFF_TILE=$(HANDOFF_TILE)
ECO_HANDOFF_VIEWS := $(patsubst $(HANDOFF)/%,$(ECO_HANDOFF)/%,$(HANDOFF_TOP_VIEWS) $(HANDOFF_ACCURACY)/model_accuracy.rst)

$(ECO_HANDOFF_LINKS):
	mkdir -p $(@D)
	ln -sfn $(abspath $(ECO)/$(@F)) $@

$(ECO_HANDOFF_SOURCE)/ddn_top.lef: $(ECO_HANDOFF_LINKS) flow/top/abstract.tcl scripts/handoff/lef_outline.py \
    scripts/check_floorplan.py scripts/handoff/lef_readback.tcl
	ODB_FILE=$(@D)/6_final.odb LEF_OUT=$(@D)/ddn_top_abstract.lef \
	  $(LAYPNR_RUN) flow/top/abstract.tcl > $(@D)/abstract.log 2>&1
	$(PYTHON_EXE) scripts/handoff/lef_outline.py $(@D)/ddn_top_abstract.lef $(@D)/6_final.def $@.part
	$(PYTHON_EXE) scripts/check_floorplan.py abstract $(@D)/6_final.def --abstract $@.part \
	  --gds $(@D)/ddn_top.gds | tee $(@D)/lef_check.txt
	TECH_LEF=$(TECH_LEF) BLOCK_LEF=$@.part BLOCK=ddn_top \
	  $(LAYPNR_RUN) scripts/handoff/lef_readback.tcl > $(@D)/lef_readback.log 2>&1
	grep '^readback:' $(@D)/lef_readback.log
	mv $@.part $@

eco-handoff: $(ECO)/6_final.odb $(ECO)/ddn_top.gds $(ECO_HANDOFF_LINKS)
	$(MAKE) $(ECO_HANDOFF_FLAGS) $(ECO_HANDOFF_VIEWS)
	cd $(ECO_HANDOFF) && ls -R ddn_top model_accuracy

# Read-back of the ECO top's hand-off constraints against the ECO's sign-off, which must have run
# first. compare_slack.py finds a level's report under the level's name, so the report folder is
# linked in as ddn_top.
ECO_SIGNOFF := $(BUILD)/signoff/ddn_top_eco
ECO_READBACK := $(ECO_HANDOFF)/work/readback

eco-handoff-sdc-check: private HANDOFF_TOP := $(ECO_HANDOFF)/ddn_top
eco-handoff-sdc-check: private HANDOFF_READBACK := $(ECO_READBACK)
eco-handoff-sdc-check: eco-handoff scripts/handoff/read_sdc.tcl scripts/handoff/compare_slack.py
	mkdir -p $(ECO_READBACK)/signoff
	ln -sfn $(abspath $(ECO_SIGNOFF)) $(ECO_READBACK)/signoff/ddn_top
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_readback,TOP,$(mode),$(corner))))
	$(HANDOFF_PYTHON) scripts/handoff/compare_slack.py $(ECO_READBACK) $(ECO_READBACK)/signoff --levels ddn_top \
	  --limit $(HANDOFF_SDC_LIMIT) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) | tee $(ECO_READBACK)/compare.txt

# Release 1.1's two thinnest margins before and after the ECO: hold into the SRAMs' data inputs at the
# fast corner, and clk skew at the slow corner. Both databases are extracted by the hand-off's rule,
# whose scaled corners give sign-off's hold slack there; the flow's single nominal extraction reads
# about 20 ps more.
ECO_MARGINS := $(ECO_CHECKS)/margins

# $(1) base or eco, $(2) netlist, $(3) folder of the hand-off parasitics
define eco_margin_sessions
	env LIB_FILES="$(HANDOFF_TOP_LIBS_fast)" NETLIST=$(2) SPEF_FILE=$(3)/ddn_top_fast.spef SDC_FILE=$(TOP_SDC) \
	  DDN_MODE=func CORNER=fast $(LAYPNR_RUN) scripts/eco_checks/sram_hold.tcl > $(ECO_MARGINS)/hold_$(1).log 2>&1 \
	  || { grep '^hold' $(ECO_MARGINS)/hold_$(1).log; exit 1; }
	env LIB_FILES="$(HANDOFF_TOP_CELLS_slow)" TOP_NETLIST=$(2) TILE_NETLIST=$(TOP_TILE_NETLIST) \
	  TOP_SPEF=$(3)/ddn_top_slow.spef TILE_SPEF=$(TILE)/ddn_tile_slow.spef SDC_FILE=$(TOP_SDC) DDN_MODE=func \
	  CORNER=slow CLOCK_INSERTION_LIMIT=$(TOP_CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(TOP_CLOCK_SKEW_LIMIT) \
	  $(LAYPNR_RUN) scripts/clock_report.tcl > $(ECO_MARGINS)/clock_$(1).log 2>&1 \
	  || { grep '^clock' $(ECO_MARGINS)/clock_$(1).log; exit 1; }
endef

eco-margins: $(ECO)/6_final.odb $(ECO_HANDOFF_LINKS) $(TOP)/6_final.odb $(TILE_SPEFS) scripts/eco_checks/sram_hold.tcl \
    scripts/eco_checks/before_after.py scripts/clock_report.tcl
	mkdir -p $(ECO_MARGINS)
	$(MAKE) --no-print-directory HANDOFF=$(ECO_MARGINS)/base $(ECO_MARGINS)/base/ddn_top/ddn_top_slow.spef
	$(MAKE) $(ECO_HANDOFF_FLAGS) $(ECO_HANDOFF)/ddn_top/ddn_top_slow.spef
	$(call eco_margin_sessions,base,$(TOP)/6_final.v,$(ECO_MARGINS)/base/ddn_top)
	$(call eco_margin_sessions,eco,$(ECO)/6_final.v,$(ECO_HANDOFF)/ddn_top)
	$(PYTHON_EXE) scripts/eco_checks/before_after.py --judge --clocks clk \
	  --hold "sram data hold fast" $(ECO_MARGINS)/hold_base.log $(ECO_MARGINS)/hold_eco.log \
	  --clock slow $(ECO_MARGINS)/clock_base.log $(ECO_MARGINS)/clock_eco.log | tee $(ECO_MARGINS)/margins.txt
