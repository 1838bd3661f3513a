# hand-off views of both levels, from their final databases; top.mk, which names the top's folder,
# is read after this file, so the top's files are spelled out
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_TILE := $(HANDOFF)/ddn_tile
HANDOFF_TOP := $(HANDOFF)/ddn_top
HANDOFF_ACCURACY := $(HANDOFF)/model_accuracy
HANDOFF_FROM_TOP := $(BUILD)/top
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_PYTHON := $(or $(PYTHON_EXE),python3)
STA := sta

# libraries of each corner; the top's list takes the tile's models as the top's sign-off read them
HANDOFF_TILE_LIBS_slow = $(SLOW_LIB)
HANDOFF_TILE_LIBS_typ = $(TYP_LIB)
HANDOFF_TILE_LIBS_fast = $(FAST_LIB)
HANDOFF_TOP_CELLS_slow = $(SLOW_LIB) $(SRAM_SLOW_LIB)
HANDOFF_TOP_CELLS_typ = $(TYP_LIB) $(SRAM_TYP_LIB)
HANDOFF_TOP_CELLS_fast = $(FAST_LIB) $(SRAM_FAST_LIB)
HANDOFF_TOP_LIBS_slow = $(HANDOFF_TOP_CELLS_slow) $(TILE)/ddn_tile_slow.lib
HANDOFF_TOP_LIBS_typ = $(HANDOFF_TOP_CELLS_typ) $(TILE)/ddn_tile_typ.lib
HANDOFF_TOP_LIBS_fast = $(HANDOFF_TOP_CELLS_fast) $(TILE)/ddn_tile_fast.lib

HANDOFF_TILE_VIEWS := $(HANDOFF_TILE)/ddn_tile.lef $(HANDOFF_TILE)/ddn_tile.gds $(HANDOFF_TILE)/ddn_tile.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/ddn_tile_$(corner).lib $(HANDOFF_TILE)/ddn_tile_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/ddn_tile_$(mode)_$(corner).sdc))
HANDOFF_TOP_VIEWS := $(HANDOFF_TOP)/ddn_top.lef $(HANDOFF_TOP)/ddn_top.gds $(HANDOFF_TOP)/ddn_top.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/ddn_top_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/ddn_top_$(mode)_$(corner).sdc))
HANDOFF_VIEWS := $(HANDOFF_TILE_VIEWS) $(HANDOFF_TOP_VIEWS) $(HANDOFF_ACCURACY)/model_accuracy.rst

.PHONY: handoff-views handoff-lef model-accuracy flat-timing handoff-sdc-check
handoff-views: $(HANDOFF_VIEWS)
handoff-lef: $(HANDOFF_TOP)/ddn_top.lef
model-accuracy: $(HANDOFF_ACCURACY)/model_accuracy.rst
flat-timing: model-accuracy

# layouts, netlists and the tile's abstract as the flows wrote them
$(HANDOFF_TILE)/ddn_tile.gds: $(TILE)/ddn_tile.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TILE)/ddn_tile.lef: $(TILE)/ddn_tile.lef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TILE)/ddn_tile.v: $(TILE)/6_final.odb
	mkdir -p $(@D)
	cp $(TILE)/6_final.v $@

$(HANDOFF_TOP)/ddn_top.gds: $(HANDOFF_FROM_TOP)/ddn_top.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/ddn_top.v: $(HANDOFF_FROM_TOP)/6_final.odb
	mkdir -p $(@D)
	cp $(HANDOFF_FROM_TOP)/6_final.v $@

# parasitics at each corner: the tile's from its flow, the top's extracted here as flow.mk does the tile's
$(HANDOFF_TILE)/ddn_tile_%.spef: $(TILE)/ddn_tile_%.spef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TILE)/ddn_tile_%.lib: $(TILE)/ddn_tile_%.lib
	mkdir -p $(@D)
	cp $< $@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/ddn_top_$(corner).spef) &: $(HANDOFF_FROM_TOP)/6_final.def \
    $(TILE)/ddn_tile.lef flow/common/extract.tcl
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_WORK)
	env LEF_FILES="$(KIT_LEFS) $(TILE)/ddn_tile.lef" DEF_FILE=$< RCX_RULES=$(RCX_RULES) $(RC_SCALE) \
	  $(foreach corner,$(HANDOFF_CORNERS),SPEF_$(corner)=$(HANDOFF_TOP)/ddn_top_$(corner).spef) \
	  $(OPENROAD) $(OPEN_RUN) flow/common/extract.tcl > $(HANDOFF_WORK)/extract_ddn_top.log 2>&1
	grep -q 'RCX-0045' $(HANDOFF_WORK)/extract_ddn_top.log

$(HANDOFF_TOP)/ddn_top.lef: $(HANDOFF_FROM_TOP)/ddn_top.lef
	mkdir -p $(@D)
	cp $< $@

# Constraints of each mode, written by the timer once the mode's constraints have run, so that
# every port budget stands as a number against a fixed reference register. laypnr's write_sdc
# named one corner's library in set_driving_cell, and its timer measured an output budget with
# -reference_pin from the reference register's early arrival, which left the tile's worst setup
# slack 88 ps under sign-off's (0.215 against 0.303 ns). OpenROAD, the timer that sign-off runs,
# writes them from the routed DEF: OpenSTA's own build (sta), which wrote them up to release 1.4,
# put the mean clock arrival of the 1.5 top nearest other registers than sign-off at all three
# corners, on the same parasitics, and its constraints read back up to 5.045 ps under sign-off's
# slack. Each corner gets constraints of its own, written with that corner alone loaded, so that
# the reference register is the one nearest that corner's mean clock arrival. One register for all
# three corners stood 6.8 ps off the mean at the fast corner in release 1.1's top.
# $(1) level, $(2) TILE or TOP, $(3) routed DEF, $(4) constraints, $(5) the level's LEFs;
# the stem is mode_corner
define handoff_sdc
	mkdir -p $(HANDOFF_WORK)
	env DDN_MODE=$(word 1,$(subst _, ,$*)) LEF_FILES="$(5)" DEF_FILE=$(3) SDC_FILE=$(4) SDC_OUT=$@.part \
	  LIB_FILES="$(HANDOFF_$(2)_LIBS_$(word 2,$(subst _, ,$*)))" \
	  SPEF_FILE=$(HANDOFF_$(2))/$(1)_$(word 2,$(subst _, ,$*)).spef \
	  $(OPENROAD) $(OPEN_RUN) scripts/handoff/write_sdc.tcl > $(HANDOFF_WORK)/sdc_$(1)_$*.log 2>&1
	if grep -n '^ *source\|at_mean_arrival' $@.part; then echo "$@ still sources sign-off's sdc.tcl"; exit 1; fi
	mv $@.part $@
endef

$(HANDOFF_TILE)/ddn_tile_%.sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/ddn_tile_$(corner).spef) \
    $(TILE)/6_final.odb $(TILE_SDC) scripts/handoff/write_sdc.tcl
	$(call handoff_sdc,ddn_tile,TILE,$(TILE)/6_final.def,$(TILE_SDC),$(KIT_LEFS))

$(HANDOFF_TOP)/ddn_top_%.sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/ddn_top_$(corner).spef) \
    $(HANDOFF_FROM_TOP)/6_final.odb $(TOP_SDC) $(TILE_VIEWS) scripts/handoff/write_sdc.tcl
	$(call handoff_sdc,ddn_top,TOP,$(HANDOFF_FROM_TOP)/6_final.def,$(TOP_SDC),$(KIT_LEFS) $(TILE)/ddn_tile.lef)

# Model accuracy: the top timed at each corner with the tile's hand-off models and flat, with the
# hand-off parasitics and the functional hand-off constraints, whose reference registers are the
# same in both views. The flat view's own verdict is left to the report, which judges every
# boundary path; a session that stops early leaves no summary line and fails here.
HANDOFF_ACCURACY_LIMIT := 0.100
HANDOFF_FLAT := $(HANDOFF_WORK)/flat

$(HANDOFF_FLAT)/paths_%.tsv: $(HANDOFF_TILE)/ddn_tile_%.lib $(HANDOFF_TILE)/ddn_tile_%.spef $(HANDOFF_TOP)/ddn_top_%.spef \
    $(HANDOFF_TOP)/ddn_top_func_%.sdc $(HANDOFF_TILE)/ddn_tile.v $(HANDOFF_TOP)/ddn_top.v scripts/flat_timing.tcl
	mkdir -p $(@D)
	for view in model flat; do \
	  env LIB_FILES="$(HANDOFF_TOP_CELLS_$*)" TILE_MODEL=$(HANDOFF_TILE)/ddn_tile_$*.lib \
	    TOP_NETLIST=$(HANDOFF_TOP)/ddn_top.v TILE_NETLIST=$(HANDOFF_TILE)/ddn_tile.v \
	    TOP_SPEF=$(HANDOFF_TOP)/ddn_top_$*.spef TILE_SPEF=$(HANDOFF_TILE)/ddn_tile_$*.spef \
	    SDC_FILE=$(HANDOFF_TOP)/ddn_top_func_$*.sdc CORNER=$* FLAT_VIEW=$$view FLAT_TABLE=$(@D)/boundary_$*.tsv \
	    FLAT_PATHS=$@.part FLAT_LIMIT=$(HANDOFF_ACCURACY_LIMIT) FLAT_SKIP= \
	    $(LAYPNR_RUN) scripts/flat_timing.tcl > $(@D)/$${view}_$*.log 2>&1 || [ $$view = flat ]; \
	  grep '^flat ' $(@D)/$${view}_$*.log | grep -v 'FAIL strip' || true; \
	done
	grep -q 'boundary slacks compared' $(@D)/flat_$*.log
	mv $@.part $@

$(HANDOFF_ACCURACY)/model_accuracy.rst: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_FLAT)/paths_$(corner).tsv) \
    scripts/model_accuracy.py
	mkdir -p $(@D)
	$(HANDOFF_PYTHON) scripts/model_accuracy.py $(HANDOFF_FLAT) $@ --limit $(HANDOFF_ACCURACY_LIMIT) \
	  --corners $(HANDOFF_CORNERS) --scale $(subst SCALE_,,$(RC_SCALE)) typ=1
	cp $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_FLAT)/paths_$(corner).tsv) $(@D)/

# Read-back of the hand-off constraints in a fresh session a mode and corner, with the netlist,
# parasitics and Liberty that sign-off timed, against sign-off's worst slacks. It needs the
# sign-off reports, so it runs after 'signoff run' of both levels.
HANDOFF_SDC_LIMIT := 0.005
HANDOFF_READBACK := $(HANDOFF_WORK)/readback
HANDOFF_NAME_TILE := ddn_tile
HANDOFF_NAME_TOP := ddn_top

# $(1) TILE or TOP, $(2) mode, $(3) corner
define handoff_readback
env LIB_FILES="$(HANDOFF_$(1)_LIBS_$(3))" NETLIST=$(HANDOFF_$(1))/$(HANDOFF_NAME_$(1)).v DESIGN=$(HANDOFF_NAME_$(1)) \
  SPEF_FILE=$(HANDOFF_$(1))/$(HANDOFF_NAME_$(1))_$(3).spef SDC_FILE=$(HANDOFF_$(1))/$(HANDOFF_NAME_$(1))_$(2)_$(3).sdc \
  CHECK_FILE=$(HANDOFF_READBACK)/readback_$(HANDOFF_NAME_$(1))_$(2)_$(3).check \
  $(STA) $(OPEN_RUN) scripts/handoff/read_sdc.tcl > $(HANDOFF_READBACK)/readback_$(HANDOFF_NAME_$(1))_$(2)_$(3).log 2>&1 \
  || exit 1;
endef

handoff-sdc-check: $(HANDOFF_TILE_VIEWS) $(HANDOFF_TOP_VIEWS) scripts/handoff/read_sdc.tcl scripts/handoff/compare_slack.py
	mkdir -p $(HANDOFF_READBACK)
	$(foreach level,TILE TOP,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_readback,$(level),$(mode),$(corner)))))
	$(HANDOFF_PYTHON) scripts/handoff/compare_slack.py $(HANDOFF_READBACK) $(BUILD)/signoff --limit $(HANDOFF_SDC_LIMIT) \
	  --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) | tee $(HANDOFF_READBACK)/compare.txt
