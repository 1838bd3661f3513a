# own checks and hand-off views of release 1.3, as the 1.1 and 1.2 targets run them, on the spare layouts
SPARE_CHECKS := $(BUILD)/spare-checks
SPARE_HANDOFF := $(BUILD)/handoff-spare

.PHONY: spare-checks spare-clock-check spare-scan-check spare-fourstate-check spare-floorplan-check spare-handoff \
  spare-handoff-sdc-check spare-margins spare-antenna-strict
spare-checks: spare-clock-check spare-scan-check spare-fourstate-check spare-floorplan-check spare-handoff \
  spare-antenna-strict

# the top's libraries of each corner with the spare tile's models
SPARE_TOP_LIBS_slow = $(HANDOFF_TOP_CELLS_slow) $(SPARE_TILE)/ddn_tile_slow.lib
SPARE_TOP_LIBS_typ = $(HANDOFF_TOP_CELLS_typ) $(SPARE_TILE)/ddn_tile_typ.lib
SPARE_TOP_LIBS_fast = $(HANDOFF_TOP_CELLS_fast) $(SPARE_TILE)/ddn_tile_fast.lib

# Clock insertion and skew of the 1.3 tile and of the 1.3 top with the tiles' registers, one session a
# corner, beside the 1.1 tile's and the 1.2 top's from the same script. The releases before are measured
# again into this folder, so that their checks' own logs stay as they were, and only 1.3 decides the verdict.
SPARE_CLOCK := $(SPARE_CHECKS)/clock

# $(1) tile folder, $(2) log; lib and corner are the shell's
define spare_tile_clock
env ODB_FILE=$(1)/6_final.odb SPEF_FILE=$(1)/6_final.spef SDC_FILE=$(TILE_SDC) DDN_MODE=func LIB_FILES=$$lib \
  CORNER=$$corner CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
  CLOCK_GROUP="$(CLOCK_GROUP)" CLOCK_GROUP_LIMIT=$(CLOCK_GROUP_LIMIT) $(LAYPNR_RUN) scripts/clock_report.tcl > $(2) 2>&1
endef

# $(1) top folder, $(2) tile folder, $(3) log; libs and corner are the shell's
define spare_top_clock
env LIB_FILES="$$libs" TOP_NETLIST=$(1)/6_final.v TOP_SPEF=$(1)/6_final.spef TILE_NETLIST=$(2)/6_final.v \
  TILE_SPEF=$(2)/6_final.spef SDC_FILE=$(TOP_SDC) DDN_MODE=func CORNER=$$corner \
  CLOCK_INSERTION_LIMIT=$(TOP_CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(TOP_CLOCK_SKEW_LIMIT) \
  CLOCK_PINS="strip*.tile/clk" $(LAYPNR_RUN) scripts/clock_report.tcl > $(3) 2>&1
endef

spare-clock-check: $(SPARE_TILE)/6_final.odb $(SPARE_TOP)/6_final.odb $(TILE)/6_final.odb $(ECO)/6_final.odb \
    scripts/clock_report.tcl scripts/eco_checks/before_after.py
	mkdir -p $(SPARE_CLOCK)/before
	status=0; for corner in slow typ fast; do \
	  lib=$(SLOW_LIB); [ $$corner = typ ] && lib=$(TYP_LIB); [ $$corner = fast ] && lib=$(FAST_LIB); \
	  $(call spare_tile_clock,$(TILE),$(SPARE_CLOCK)/before/tile_$$corner.log) || true; \
	  $(call spare_tile_clock,$(SPARE_TILE),$(SPARE_CLOCK)/tile_$$corner.log) || status=1; \
	  grep '^clock ' $(SPARE_CLOCK)/tile_$$corner.log; \
	done; \
	$(PYTHON_EXE) scripts/eco_checks/before_after.py $(foreach corner,slow typ fast,\
	  --clock $(corner) $(SPARE_CLOCK)/before/tile_$(corner).log $(SPARE_CLOCK)/tile_$(corner).log) \
	  | tee $(SPARE_CLOCK)/tile_before_after.txt || status=1; \
	for corner in slow typ fast; do \
	  libs="$(SLOW_LIB) $(SRAM_SLOW_LIB)"; \
	  [ $$corner = typ ] && libs="$(TYP_LIB) $(SRAM_TYP_LIB)"; \
	  [ $$corner = fast ] && libs="$(FAST_LIB) $(SRAM_FAST_LIB)"; \
	  $(call spare_top_clock,$(ECO),$(TILE),$(SPARE_CLOCK)/before/top_$$corner.log) || true; \
	  $(call spare_top_clock,$(SPARE_TOP),$(SPARE_TILE),$(SPARE_CLOCK)/top_$$corner.log) || status=1; \
	  grep '^clock ' $(SPARE_CLOCK)/top_$$corner.log; \
	done; \
	$(PYTHON_EXE) scripts/eco_checks/before_after.py $(foreach corner,slow typ fast,\
	  --clock $(corner) $(SPARE_CLOCK)/before/top_$(corner).log $(SPARE_CLOCK)/top_$(corner).log) \
	  | tee $(SPARE_CLOCK)/top_before_after.txt || status=1; \
	exit $$status

# Scan shift through every chain of the 1.3 tile, and of the 1.3 top with the 1.3 tile in the four
# instances. The spares join no chain, so the chains are those of the 1.1 tile and the 1.2 top.
SPARE_SCAN := $(SPARE_CHECKS)/scan

spare-scan-check: $(SPARE_TILE)/6_final.odb $(SPARE_TOP)/6_final.odb $(ECO)/scan_chains.txt
	$(MAKE) --no-print-directory tile-scan-check SCAN_NETLIST=$(SPARE_TILE)/6_final.v SCAN_SIM=$(SPARE_SCAN)/tile
	$(MAKE) --no-print-directory top-scan-check SCAN_NETLIST=$(SPARE_TILE)/6_final.v \
	  SCAN_TOP_NETLIST=$(SPARE_TOP)/6_final.v SCAN_TOP_CHAINS=$(ECO)/scan_chains.txt SCAN_TOP_SIM=$(SPARE_SCAN)/top

# Four-state reset simulation of the final netlists of top and tile with the kit's cell models. The
# script replaces RTL files by name, so the netlists are linked in as ddn_top.sv and ddn_tile.sv, and
# the RTL of the other modules is read but not instantiated.
SPARE_FOURSTATE := $(SPARE_CHECKS)/fourstate
SPARE_FOURSTATE_TOP := $(SPARE_TOP)/6_final.v
SPARE_FOURSTATE_TILE := $(SPARE_TILE)/6_final.v

spare-fourstate-check: $(SPARE_TILE)/6_final.odb $(SPARE_TOP)/6_final.odb
	mkdir -p $(SPARE_FOURSTATE)/netlists
	ln -sfn $(abspath $(SPARE_FOURSTATE_TOP)) $(SPARE_FOURSTATE)/netlists/ddn_top.sv
	ln -sfn $(abspath $(SPARE_FOURSTATE_TILE)) $(SPARE_FOURSTATE)/netlists/ddn_tile.sv
	$(MAKE) --no-print-directory fourstate-check FOURSTATE_DIR=$(SPARE_FOURSTATE) \
	  FOURSTATE_REPLACE="$(SPARE_FOURSTATE)/netlists/ddn_top.sv $(SPARE_FOURSTATE)/netlists/ddn_tile.sv"

# the top is read with the 1.3 tile's abstract
spare-floorplan-check: $(SPARE_TILE)/6_final.odb $(SPARE_TOP)/6_final.odb $(SPARE_TILE)/ddn_tile.lef
	mkdir -p $(SPARE_CHECKS)
	status=0; \
	$(PYTHON_EXE) scripts/check_floorplan.py tile $(SPARE_TILE)/6_final.def --config flow/tile/config.mk --final \
	  | tee $(SPARE_CHECKS)/floorplan_tile.txt || status=1; \
	$(PYTHON_EXE) scripts/check_floorplan.py top $(SPARE_TOP)/6_final.def \
	  $(addprefix --lef ,$(KIT_LEFS) $(SPARE_TILE)/ddn_tile.lef) --config flow/top/config.mk \
	  | tee $(SPARE_CHECKS)/floorplan_top.txt || status=1; \
	exit $$status

# Hand-off views of release 1.3, by the rules of handoff.mk in a make of their own. There TILE names a
# folder of links to the 1.3 tile's final files and views, and the top is taken from a folder of links
# to the 1.3 top's final files and its abstract, made as top.mk makes the 1.1 top's. The spare layouts
# are brought up to date before that make starts. It takes the flow's stamps in the tile's folder as old
# files, because the flow's rules for that folder would otherwise rebuild the tile through the links;
# a newer file behind a link still renews the views made from it.
SPARE_HANDOFF_SOURCES := $(SPARE_TILE)/6_final.odb $(SPARE_TILE)/ddn_tile.gds $(SPARE_TILE_VIEWS) \
  $(SPARE_TILE_SPEFS) $(SPARE_TOP)/6_final.odb $(SPARE_TOP)/ddn_top.gds
SPARE_HANDOFF_TILE_SOURCE := $(SPARE_HANDOFF)/work/tile
SPARE_HANDOFF_TOP_SOURCE := $(SPARE_HANDOFF)/work/top
SPARE_HANDOFF_TILE_LINKS := $(addprefix $(SPARE_HANDOFF_TILE_SOURCE)/,6_final.odb 6_final.def 6_final.v ddn_tile.gds \
  $(notdir $(SPARE_TILE_VIEWS) $(SPARE_TILE_SPEFS)))
SPARE_HANDOFF_TOP_LINKS := $(addprefix $(SPARE_HANDOFF_TOP_SOURCE)/,6_final.odb 6_final.def 6_final.v ddn_top.gds)
SPARE_HANDOFF_FLAGS = --no-print-directory HANDOFF=$(SPARE_HANDOFF) HANDOFF_FROM_TOP=$(SPARE_HANDOFF_TOP_SOURCE) \
  TILE=$(SPARE_HANDOFF_TILE_SOURCE) $(addprefix -o $(SPARE_HANDOFF_TILE_SOURCE)/,final.sha1 corners.sha1 views.sha1)
SPARE_HANDOFF_VIEWS := $(patsubst $(HANDOFF)/%,$(SPARE_HANDOFF)/%,$(HANDOFF_TILE_VIEWS) $(HANDOFF_TOP_VIEWS) \
  $(HANDOFF_ACCURACY)/model_accuracy.rst)

define spare_handoff_links
	mkdir -p $(SPARE_HANDOFF_TILE_SOURCE) $(SPARE_HANDOFF_TOP_SOURCE)
	for link in $(SPARE_HANDOFF_TILE_LINKS); do ln -sfn $(abspath $(SPARE_TILE))/$${link##*/} $$link; done
	for link in $(SPARE_HANDOFF_TOP_LINKS); do ln -sfn $(abspath $(SPARE_TOP))/$${link##*/} $$link; done
endef

$(SPARE_HANDOFF_TOP_SOURCE)/ddn_top.lef: $(SPARE_HANDOFF_TOP_LINKS) flow/top/abstract.tcl \
    scripts/handoff/lef_outline.py scripts/check_floorplan.py scripts/handoff/lef_readback.tcl
	ODB_FILE=$(@D)/6_final.odb LEF_OUT=$(@D)/ddn_top_abstract.lef \
	  $(LAYPNR_RUN) flow/top/abstract.tcl > $(@D)/abstract.log 2>&1
	$(PYTHON_EXE) scripts/handoff/lef_outline.py $(@D)/ddn_top_abstract.lef $(@D)/6_final.def $@.part
	$(PYTHON_EXE) scripts/check_floorplan.py abstract $(@D)/6_final.def --abstract $@.part \
	  --gds $(@D)/ddn_top.gds | tee $(@D)/lef_check.txt
	TECH_LEF=$(TECH_LEF) BLOCK_LEF=$@.part BLOCK=ddn_top \
	  $(LAYPNR_RUN) scripts/handoff/lef_readback.tcl > $(@D)/lef_readback.log 2>&1
	grep '^readback:' $(@D)/lef_readback.log
	mv $@.part $@

# spare lists of both levels, as the spare check writes them
SPARE_TILE_LIST := $(SPARE_TILE)/spares.txt
SPARE_TOP_LIST := $(SPARE_TOP)/spares.txt
SPARE_HANDOFF_LISTS := $(SPARE_HANDOFF)/ddn_tile/ddn_tile_spares.txt $(SPARE_HANDOFF)/ddn_top/ddn_top_spares.txt

$(SPARE_HANDOFF)/ddn_tile/ddn_tile_spares.txt: $(SPARE_TILE_LIST)
	mkdir -p $(@D)
	cp $< $@

$(SPARE_HANDOFF)/ddn_top/ddn_top_spares.txt: $(SPARE_TOP_LIST)
	mkdir -p $(@D)
	cp $< $@

spare-handoff: $(SPARE_HANDOFF_SOURCES) $(SPARE_HANDOFF_LISTS)
	$(spare_handoff_links)
	$(MAKE) $(SPARE_HANDOFF_FLAGS) $(SPARE_HANDOFF_VIEWS)
	cd $(SPARE_HANDOFF) && ls -R ddn_tile ddn_top model_accuracy

# Read-back of the 1.3 hand-off constraints against the sign-off of both levels, which must have run
# first. compare_slack.py finds a level's report under the level's name, so the report folders are
# linked in as ddn_tile and ddn_top.
SPARE_TILE_SIGNOFF := $(BUILD)/signoff/ddn_tile_spare
SPARE_TOP_SIGNOFF := $(BUILD)/signoff/ddn_top_spare
SPARE_READBACK := $(SPARE_HANDOFF)/work/readback

spare-handoff-sdc-check: private HANDOFF_TILE := $(SPARE_HANDOFF)/ddn_tile
spare-handoff-sdc-check: private HANDOFF_TOP := $(SPARE_HANDOFF)/ddn_top
spare-handoff-sdc-check: private HANDOFF_READBACK := $(SPARE_READBACK)
spare-handoff-sdc-check: private HANDOFF_TOP_LIBS_slow = $(SPARE_TOP_LIBS_slow)
spare-handoff-sdc-check: private HANDOFF_TOP_LIBS_typ = $(SPARE_TOP_LIBS_typ)
spare-handoff-sdc-check: private HANDOFF_TOP_LIBS_fast = $(SPARE_TOP_LIBS_fast)
spare-handoff-sdc-check: spare-handoff scripts/handoff/read_sdc.tcl scripts/handoff/compare_slack.py
	mkdir -p $(SPARE_READBACK)/signoff
	ln -sfn $(abspath $(SPARE_TILE_SIGNOFF)) $(SPARE_READBACK)/signoff/ddn_tile
	ln -sfn $(abspath $(SPARE_TOP_SIGNOFF)) $(SPARE_READBACK)/signoff/ddn_top
	$(foreach level,TILE TOP,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_readback,$(level),$(mode),$(corner)))))
	$(HANDOFF_PYTHON) scripts/handoff/compare_slack.py $(SPARE_READBACK) $(SPARE_READBACK)/signoff \
	  --limit $(HANDOFF_SDC_LIMIT) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
	  --unclocked 'spare_*_sdfrbpq_1_*/CLK' | tee $(SPARE_READBACK)/compare.txt

# The thinnest margins of releases 1.1 and 1.2, which release 1.3 must keep: setup and hold by clock from
# sign-off's functional reports, skew, IR drop and power from its summary, the clock check's figures,
# and hold into the SRAMs' data inputs at the fast corner, with both tops extracted by the hand-off's rule.
# The tile's skew margin is sign-off's figure, the top's the clock check's at the slow corner. The
# sign-off of both 1.3 levels must have run first, and each report must be of the DEF that is there now.
SPARE_MARGINS := $(SPARE_CHECKS)/margins
SPARE_TILE_SETUP_MARGIN := 0.303
SPARE_TILE_HOLD_MARGIN := 0.092
SPARE_TILE_SKEW_MARGIN := 0.160
SPARE_SRAM_HOLD_MARGIN := 0.056
SPARE_TOP_SKEW_MARGIN := 0.695
SPARE_HCLK_SETUP_MARGIN := 0.762
SPARE_CLK_SETUP_MARGIN := 0.848

# $(1) before or after, $(2) netlist, $(3) hand-off folder of the top, $(4) libraries
define spare_sram_hold
	env LIB_FILES="$(4)" NETLIST=$(2) SPEF_FILE=$(3)/ddn_top_fast.spef SDC_FILE=$(TOP_SDC) DDN_MODE=func CORNER=fast \
	  $(LAYPNR_RUN) scripts/eco_checks/sram_hold.tcl > $(SPARE_MARGINS)/hold_$(1).log 2>&1 \
	  || { grep '^hold' $(SPARE_MARGINS)/hold_$(1).log; exit 1; }
endef

spare-margins: spare-clock-check $(SPARE_HANDOFF_SOURCES) $(ECO)/6_final.odb $(TILE)/ddn_tile.lef \
    scripts/eco_checks/sram_hold.tcl scripts/spare/margins.py
	mkdir -p $(SPARE_MARGINS)
	$(spare_handoff_links)
	$(MAKE) $(SPARE_HANDOFF_FLAGS) $(SPARE_HANDOFF)/ddn_top/ddn_top_fast.spef
	$(MAKE) --no-print-directory HANDOFF=$(SPARE_MARGINS)/before HANDOFF_FROM_TOP=$(ECO) \
	  $(SPARE_MARGINS)/before/ddn_top/ddn_top_fast.spef
	$(call spare_sram_hold,before,$(ECO)/6_final.v,$(SPARE_MARGINS)/before/ddn_top,$(HANDOFF_TOP_LIBS_fast))
	$(call spare_sram_hold,after,$(SPARE_TOP)/6_final.v,$(SPARE_HANDOFF)/ddn_top,$(SPARE_TOP_LIBS_fast))
	$(PYTHON_EXE) scripts/spare/margins.py \
	  --signoff tile $(BUILD)/signoff/ddn_tile $(SPARE_TILE_SIGNOFF) clk \
	  --signoff top $(ECO_SIGNOFF) $(SPARE_TOP_SIGNOFF) clk hclk \
	  --run-on $(BUILD)/signoff/ddn_tile $(TILE)/6_final.def --run-on $(SPARE_TILE_SIGNOFF) $(SPARE_TILE)/6_final.def \
	  --run-on $(ECO_SIGNOFF) $(ECO)/6_final.def --run-on $(SPARE_TOP_SIGNOFF) $(SPARE_TOP)/6_final.def \
	  $(foreach level,tile top,$(foreach corner,slow typ fast,--clock-log $(level) $(corner) \
	    $(SPARE_CLOCK)/before/$(level)_$(corner).log $(SPARE_CLOCK)/$(level)_$(corner).log)) \
	  --hold-log "top sram data hold fast" $(SPARE_MARGINS)/hold_before.log $(SPARE_MARGINS)/hold_after.log \
	  --at-least "tile clk setup slow" $(SPARE_TILE_SETUP_MARGIN) \
	  --at-least "tile clk hold fast" $(SPARE_TILE_HOLD_MARGIN) \
	  --at-most "tile skew sign-off" $(SPARE_TILE_SKEW_MARGIN) \
	  --at-least "top sram data hold fast" $(SPARE_SRAM_HOLD_MARGIN) \
	  --at-most "top clk skew slow" $(SPARE_TOP_SKEW_MARGIN) \
	  --at-least "top hclk setup slow" $(SPARE_HCLK_SETUP_MARGIN) \
	  --at-least "top clk setup slow" $(SPARE_CLK_SETUP_MARGIN) \
	  | tee $(SPARE_CHECKS)/margins.txt

# the strict antenna deck of release 1.1 on the 1.3 top's merged GDS
SPARE_ANTENNA := $(SPARE_CHECKS)/antenna

spare-antenna-strict: $(SPARE_ANTENNA)/antenna.lyrdb
	$(PYTHON_EXE) scripts/antenna_markers.py $< --limit $(ANTENNA_RATIO_LIMIT) | tee $(SPARE_ANTENNA)/summary.txt

$(SPARE_ANTENNA)/antenna.lyrdb: $(SPARE_TOP)/ddn_top.gds $(BUILD)/top/antenna/strict.drc
	mkdir -p $(@D)
	$(call strict_antenna,$<,ddn_top,$@.part,$(SPARE_ANTENNA)/antenna.log)
	mv $@.part $@
