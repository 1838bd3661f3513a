# Worst path of each path class at one level, in functional mode at the slow corner, for example
#   make path-classes PATH_LEVEL=tile PATH_ODB=build/fast/tile/6_final.odb PATH_SDC=constraints/ddn_tile_150.sdc \
#     PATH_PARASITICS=build/fast/tile/6_final.spef PATH_OUT=build/path-classes/fast_tile_final.txt
# The defaults take the release 1.6 top after placement. The tile's and the top's settings are in later
# files, so they are referenced with '='.
PATH_CLASSES := $(BUILD)/path-classes
PATH_LEVEL := top
PATH_ODB = $(FAST_TOP)/3_place.odb
PATH_SDC_tile = $(FAST_TILE_SDC)
PATH_SDC_top = $(FAST_TOP_SDC)
PATH_SDC = $(PATH_SDC_$(PATH_LEVEL))
PATH_LIBS_tile = $(SLOW_LIB)
PATH_LIBS_top = $(SLOW_LIB) $(SRAM_SLOW_LIB) $(FAST_TOP_TILE_LIB)
PATH_LIBS = $(PATH_LIBS_$(PATH_LEVEL))
PATH_PARASITICS := placement
PATH_DELAY := max
PATH_OUT := $(PATH_CLASSES)/$(PATH_LEVEL).txt

# clocks are propagated where the parasitics come from extraction, unless PATH_CLOCK_TREE says otherwise
PATH_CLOCK_TREE = $(if $(filter placement global_routing,$(PATH_PARASITICS)),,1)

.PHONY: path-classes
path-classes: $(PATH_OUT)

$(PATH_CLASSES)/%.txt: scripts/path_classes.tcl flow/common/wire_rc.tcl FORCE
	mkdir -p $(@D)
	env LEVEL=$(PATH_LEVEL) LIB_FILES="$(PATH_LIBS)" ODB_FILE=$(PATH_ODB) SDC_FILE=$(PATH_SDC) DDN_MODE=func \
	  PARASITICS=$(PATH_PARASITICS) PATH_DELAY=$(PATH_DELAY) $(if $(PATH_CLOCK_TREE),CLOCK_TREE_BUILT=1) \
	  $(LAYPNR_RUN) scripts/path_classes.tcl > $(@:.txt=.log) 2>&1 || { grep -E '^Error|ERROR' $(@:.txt=.log); exit 1; }
	grep -E '^(path classes|class |unclassified)' $(@:.txt=.log) > $@
	cat $@
