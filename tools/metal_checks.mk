# Own checks and hand-off views of release 1.4, as release 1.3's targets run them, on the metal-only top
# with the 1.3 tile in its four instances. This file is read before spare.mk and top_metal.mk, so the
# folders that they name are spelled out. METAL_FINAL is the folder of the 1.4 top's final files, with
# the change's lists of used spares and changed nets and its chain report.
METAL_FINAL := $(BUILD)/metal
METAL_BASE_TOP := $(BUILD)/spare/top
METAL_BASE_TILE := $(BUILD)/spare/tile
METAL_CHECKS := $(BUILD)/metal-checks
METAL_HANDOFF := $(BUILD)/handoff-metal
METAL_USED := $(METAL_FINAL)/used_spares.txt
METAL_CHANGED := $(METAL_FINAL)/changed_nets.txt

.PHONY: metal-checks metal-clock-check metal-scan-check metal-fourstate-check metal-floorplan-check \
  metal-antenna-strict metal-handoff metal-handoff-sdc-check metal-margins metal-masks metal-spare-check
metal-checks: metal-clock-check metal-scan-check metal-fourstate-check metal-floorplan-check metal-handoff \
  metal-masks metal-spare-check

# Clock insertion and skew of the 1.4 top with the tiles' registers, one session a corner, beside the
# 1.3 top's measured again into this folder by the same rule.
METAL_CLOCK := $(METAL_CHECKS)/clock

metal-clock-check: $(METAL_FINAL)/6_final.odb $(METAL_BASE_TOP)/6_final.odb $(METAL_BASE_TILE)/6_final.odb \
    scripts/clock_report.tcl scripts/eco_checks/before_after.py
	mkdir -p $(METAL_CLOCK)/before
	status=0; for corner in slow typ fast; do \
	  libs="$(SLOW_LIB) $(SRAM_SLOW_LIB)"; \
	  [ $$corner = typ ] && libs="$(TYP_LIB) $(SRAM_TYP_LIB)"; \
	  [ $$corner = fast ] && libs="$(FAST_LIB) $(SRAM_FAST_LIB)"; \
	  $(call spare_top_clock,$(METAL_BASE_TOP),$(METAL_BASE_TILE),$(METAL_CLOCK)/before/top_$$corner.log) || true; \
	  $(call spare_top_clock,$(METAL_FINAL),$(METAL_BASE_TILE),$(METAL_CLOCK)/top_$$corner.log) || status=1; \
	  grep '^clock ' $(METAL_CLOCK)/top_$$corner.log; \
	done; \
	$(PYTHON_EXE) scripts/eco_checks/before_after.py $(foreach corner,slow typ fast,\
	  --clock $(corner) $(METAL_CLOCK)/before/top_$(corner).log $(METAL_CLOCK)/top_$(corner).log) \
	  | tee $(METAL_CLOCK)/before_after.txt || status=1; \
	exit $$status

# The chains as the change's chain report walks them, against release 1.3's, which are release 1.2's
# since no spare joins a chain, and the shift through every chain with the 1.3 tile in the instances.
METAL_SCAN := $(METAL_CHECKS)/scan
METAL_CHAIN_LIMIT := 800

metal-scan-check: $(METAL_FINAL)/6_final.odb $(METAL_FINAL)/scan_chains.txt $(METAL_USED) $(ECO)/scan_chains.txt \
    $(METAL_BASE_TILE)/6_final.odb scripts/metal/chains.py
	mkdir -p $(METAL_SCAN)
	$(PYTHON_EXE) scripts/metal/chains.py $(ECO)/scan_chains.txt $(METAL_FINAL)/scan_chains.txt \
	  --limit $(METAL_CHAIN_LIMIT) --used $(METAL_USED) | tee $(METAL_SCAN)/chains.txt
	$(MAKE) --no-print-directory top-scan-check SCAN_NETLIST=$(METAL_BASE_TILE)/6_final.v \
	  SCAN_TOP_NETLIST=$(METAL_FINAL)/6_final.v SCAN_TOP_CHAINS=$(METAL_FINAL)/scan_chains.txt SCAN_TOP_SIM=$(METAL_SCAN)/top

# four-state reset simulation of the 1.4 netlist by the 1.3 rule, with the 1.3 tile's netlist
metal-fourstate-check: $(METAL_FINAL)/6_final.odb $(METAL_BASE_TILE)/6_final.odb
	$(MAKE) --no-print-directory spare-fourstate-check SPARE_FOURSTATE=$(METAL_CHECKS)/fourstate \
	  SPARE_FOURSTATE_TOP=$(METAL_FINAL)/6_final.v

# the used spare flops must stand on a chain, the others on none
metal-floorplan-check: $(METAL_FINAL)/6_final.odb $(METAL_USED) $(METAL_BASE_TILE)/ddn_tile.lef
	mkdir -p $(METAL_CHECKS)
	$(PYTHON_EXE) scripts/check_floorplan.py top $(METAL_FINAL)/6_final.def \
	  $(addprefix --lef ,$(KIT_LEFS) $(METAL_BASE_TILE)/ddn_tile.lef) --config flow/top/config.mk --final \
	  --used $(METAL_USED) | tee $(METAL_CHECKS)/floorplan.txt

# the strict antenna deck of release 1.1 on the 1.4 top's merged GDS
METAL_ANTENNA := $(METAL_CHECKS)/antenna

metal-antenna-strict: $(METAL_ANTENNA)/antenna.lyrdb
	$(PYTHON_EXE) scripts/antenna_markers.py $< --limit $(ANTENNA_RATIO_LIMIT) | tee $(METAL_ANTENNA)/summary.txt

$(METAL_ANTENNA)/antenna.lyrdb: $(METAL_FINAL)/ddn_top.gds $(BUILD)/top/antenna/strict.drc
	mkdir -p $(@D)
	$(call strict_antenna,$<,ddn_top,$@.part,$(METAL_ANTENNA)/antenna.log)
	mv $@.part $@

# The spare check on the 1.4 DEF with the used spares marked. It lists every spare for the hand-off, the
# used ones with their function, and reports the clusters left complete and the farthest functional cell
# from one, which is not judged here.
METAL_SPARE_LIST := $(METAL_CHECKS)/spares.txt

metal-spare-check: $(METAL_SPARE_LIST)

$(METAL_SPARE_LIST): $(METAL_FINAL)/6_final.def $(METAL_USED) scripts/spare/check_spares.py flow/spare/cluster.txt \
    $(METAL_BASE_TILE)/ddn_tile.lef
	mkdir -p $(@D)
	$(SPARE_CHECK_LEVEL) --used $(METAL_USED) --lef $(SPARE_TOP_LEFS) --distance $(SPARE_TOP_DISTANCE) \
	  | tee $(METAL_CHECKS)/spare_check.txt
	mv $@.part $@

# The layers of the 1.3 and 1.4 GDS compared one by one, named by the kit's layer properties. The list of
# layers that differ names the masks that the change needs, and any layer below Metal1 or above TopMetal2
# that differs fails the check.
METAL_MASKS := $(METAL_CHECKS)/masks.txt
KIT_LAYER_PROPERTIES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

metal-masks: $(METAL_MASKS)

$(METAL_MASKS): $(METAL_BASE_TOP)/ddn_top.gds $(METAL_FINAL)/ddn_top.gds scripts/metal/masks.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/metal/masks.py $(METAL_BASE_TOP)/ddn_top.gds $(METAL_FINAL)/ddn_top.gds \
	  --layers $(KIT_LAYER_PROPERTIES) --out $@.part > $(METAL_CHECKS)/masks.log || { cat $(METAL_CHECKS)/masks.log; exit 1; }
	grep -v '^same ' $@.part
	mv $@.part $@

# Hand-off views of release 1.4 by the rules of handoff.mk, as spare-handoff makes release 1.3's: the
# tile's from links to the 1.3 tile, the top's from links to the 1.4 top, whose abstract is made by the
# 1.3 rule with SPARE_HANDOFF pointed at this folder. The spare lists and the mask list are copied here,
# not in that make, because with TILE pointed at the links the spare tile's layout stamp would change
# and its layout be made again.
METAL_HANDOFF_TILE_SOURCE := $(METAL_HANDOFF)/work/tile
METAL_HANDOFF_TOP_SOURCE := $(METAL_HANDOFF)/work/top
METAL_HANDOFF_BASE_SOURCE := $(METAL_HANDOFF)/work/base
METAL_HANDOFF_TILE_FILES := $(addprefix $(METAL_BASE_TILE)/,6_final.odb 6_final.def 6_final.v ddn_tile.gds \
  ddn_tile.lef ddn_tile_slow.lib ddn_tile_typ.lib ddn_tile_fast.lib ddn_tile_slow.spef ddn_tile_typ.spef ddn_tile_fast.spef)
METAL_HANDOFF_TOP_FILES := $(addprefix $(METAL_FINAL)/,6_final.odb 6_final.def 6_final.v ddn_top.gds)
METAL_HANDOFF_BASE_FILES := $(addprefix $(METAL_BASE_TOP)/,6_final.odb 6_final.def 6_final.v ddn_top.gds)
METAL_HANDOFF_FLAGS = --no-print-directory SPARE_HANDOFF=$(METAL_HANDOFF) HANDOFF=$(METAL_HANDOFF) \
  HANDOFF_FROM_TOP=$(METAL_HANDOFF_TOP_SOURCE) TILE=$(METAL_HANDOFF_TILE_SOURCE) \
  $(addprefix -o $(METAL_HANDOFF_TILE_SOURCE)/,final.sha1 corners.sha1 views.sha1)
METAL_HANDOFF_VIEWS := $(patsubst $(HANDOFF)/%,$(METAL_HANDOFF)/%,$(HANDOFF_TILE_VIEWS) $(HANDOFF_TOP_VIEWS) \
  $(HANDOFF_ACCURACY)/model_accuracy.rst)

define metal_handoff_links
	mkdir -p $(METAL_HANDOFF_TILE_SOURCE) $(METAL_HANDOFF_TOP_SOURCE) $(METAL_HANDOFF_BASE_SOURCE)
	for file in $(abspath $(METAL_HANDOFF_TILE_FILES)); do ln -sfn $$file $(METAL_HANDOFF_TILE_SOURCE)/$${file##*/}; done
	for file in $(abspath $(METAL_HANDOFF_TOP_FILES)); do ln -sfn $$file $(METAL_HANDOFF_TOP_SOURCE)/$${file##*/}; done
	for file in $(abspath $(METAL_HANDOFF_BASE_FILES)); do ln -sfn $$file $(METAL_HANDOFF_BASE_SOURCE)/$${file##*/}; done
endef

metal-handoff: $(METAL_HANDOFF_TILE_FILES) $(METAL_HANDOFF_TOP_FILES) $(METAL_BASE_TILE)/spares.txt $(METAL_SPARE_LIST) \
    $(METAL_MASKS)
	$(metal_handoff_links)
	$(MAKE) $(METAL_HANDOFF_FLAGS) $(METAL_HANDOFF_VIEWS)
	cp $(METAL_BASE_TILE)/spares.txt $(METAL_HANDOFF)/ddn_tile/ddn_tile_spares.txt
	cp $(METAL_SPARE_LIST) $(METAL_HANDOFF)/ddn_top/ddn_top_spares.txt
	cp $(METAL_MASKS) $(METAL_HANDOFF)/ddn_top/ddn_top_masks.txt
	cd $(METAL_HANDOFF) && ls -R ddn_tile ddn_top model_accuracy

# Read-back of the 1.4 hand-off constraints against the sign-off of the 1.3 tile and of the 1.4 top,
# which must have run first, so metal-checks leaves it out. Only the spare flops that the change leaves unused, and the tile's, may
# stand unclocked.
METAL_SIGNOFF := $(BUILD)/signoff/ddn_top_metal
METAL_READBACK := $(METAL_HANDOFF)/work/readback

metal-handoff-sdc-check: private HANDOFF_TILE := $(METAL_HANDOFF)/ddn_tile
metal-handoff-sdc-check: private HANDOFF_TOP := $(METAL_HANDOFF)/ddn_top
metal-handoff-sdc-check: private HANDOFF_READBACK := $(METAL_READBACK)
metal-handoff-sdc-check: private HANDOFF_TOP_LIBS_slow = $(SPARE_TOP_LIBS_slow)
metal-handoff-sdc-check: private HANDOFF_TOP_LIBS_typ = $(SPARE_TOP_LIBS_typ)
metal-handoff-sdc-check: private HANDOFF_TOP_LIBS_fast = $(SPARE_TOP_LIBS_fast)
metal-handoff-sdc-check: metal-handoff $(METAL_BASE_TILE)/spares.txt scripts/handoff/read_sdc.tcl \
    scripts/handoff/compare_slack.py
	mkdir -p $(METAL_READBACK)/signoff
	ln -sfn $(abspath $(SPARE_TILE_SIGNOFF)) $(METAL_READBACK)/signoff/ddn_tile
	ln -sfn $(abspath $(METAL_SIGNOFF)) $(METAL_READBACK)/signoff/ddn_top
	$(foreach level,TILE TOP,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_readback,$(level),$(mode),$(corner)))))
	$(HANDOFF_PYTHON) scripts/handoff/compare_slack.py $(METAL_READBACK) $(METAL_READBACK)/signoff \
	  --limit $(HANDOFF_SDC_LIMIT) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
	  --unclocked $$(awk '$$2 == "sg13g2_sdfrbpq_1" && (NF == 6 || $$7 == "-") { print $$1 "/CLK" }' \
	    $(METAL_BASE_TILE)/spares.txt $(METAL_SPARE_LIST)) \
	  | tee $(METAL_READBACK)/compare.txt

# The thinnest margins of release 1.3 on both tops at every corner, with the paths through the changed
# nets set apart. Those are listed and must keep a positive slack. Setup of both clocks and clk skew at
# every corner, and hold into the SRAMs at the fast corner, must stay within a picosecond, and the stated
# margins must hold. Each top is timed with the tiles' models and parasitics extracted by the hand-off's
# rule, the 1.3 top's into this folder. OpenSTA stands in for laypnr's timer, which sets the port budgets
# from the reference register's early arrival, as the hand-off notes: on the 1.3 top it gave 0.734 ns of
# hclk setup against sign-off's 0.762 ns, where OpenSTA gives 0.762 ns.
METAL_MARGINS := $(METAL_CHECKS)/margins
METAL_CLK_SETUP_MARGIN := 0.847
METAL_HCLK_SETUP_MARGIN := 0.762
METAL_SRAM_HOLD_MARGIN := 0.056
METAL_CLK_SKEW_MARGIN := 0.695

# $(1) before or after, $(2) top folder, $(3) hand-off folder of the top, $(4) corner
define metal_margin_session
env LIB_FILES="$(SPARE_TOP_LIBS_$(4))" NETLIST=$(2)/6_final.v SPEF_FILE=$(3)/ddn_top_$(4).spef SDC_FILE=$(TOP_SDC) \
  DDN_MODE=func CORNER=$(4) CHANGED_NETS=$(METAL_CHANGED) NEIGHBOUR_NETS=$(METAL_MARGINS)/neighbours.txt \
  $(STA) $(OPEN_RUN) scripts/metal/margins.tcl \
  > $(METAL_MARGINS)/$(1)_$(4).log 2>&1 || { tail -n 5 $(METAL_MARGINS)/$(1)_$(4).log; exit 1; };
endef

metal-margins: metal-clock-check $(METAL_HANDOFF_TILE_FILES) $(METAL_HANDOFF_TOP_FILES) $(METAL_HANDOFF_BASE_FILES) \
    $(METAL_CHANGED) scripts/metal/margins.tcl scripts/metal/neighbours.py scripts/spare/margins.py
	mkdir -p $(METAL_MARGINS)
	$(metal_handoff_links)
	$(MAKE) $(METAL_HANDOFF_FLAGS) $(foreach corner,slow typ fast,$(METAL_HANDOFF)/ddn_top/ddn_top_$(corner).spef)
	$(MAKE) --no-print-directory HANDOFF=$(METAL_MARGINS)/before HANDOFF_FROM_TOP=$(METAL_HANDOFF_BASE_SOURCE) \
	  TILE=$(METAL_HANDOFF_TILE_SOURCE) $(addprefix -o $(METAL_HANDOFF_TILE_SOURCE)/,final.sha1 corners.sha1 views.sha1) \
	  $(foreach corner,slow typ fast,$(METAL_MARGINS)/before/ddn_top/ddn_top_$(corner).spef)
	$(PYTHON_EXE) scripts/metal/neighbours.py $(METAL_CHANGED) $(METAL_MARGINS)/neighbours.txt \
	  $(METAL_HANDOFF)/ddn_top/ddn_top_slow.spef $(METAL_MARGINS)/before/ddn_top/ddn_top_slow.spef
	$(foreach corner,slow typ fast,\
	  $(call metal_margin_session,before,$(METAL_BASE_TOP),$(METAL_MARGINS)/before/ddn_top,$(corner)) \
	  $(call metal_margin_session,after,$(METAL_FINAL),$(METAL_HANDOFF)/ddn_top,$(corner)))
	$(PYTHON_EXE) scripts/spare/margins.py $(foreach corner,slow typ fast,\
	  --path-log top $(corner) $(METAL_MARGINS)/before_$(corner).log $(METAL_MARGINS)/after_$(corner).log \
	  --clock-log top $(corner) $(METAL_CLOCK)/before/top_$(corner).log $(METAL_CLOCK)/top_$(corner).log) \
	  --at-least "top clk setup slow" $(METAL_CLK_SETUP_MARGIN) \
	  --at-least "top hclk setup slow" $(METAL_HCLK_SETUP_MARGIN) \
	  --at-least "top sram data hold fast" $(METAL_SRAM_HOLD_MARGIN) \
	  --at-most "top clk skew slow" $(METAL_CLK_SKEW_MARGIN) \
	  --steady 'top clk setup *' 'top hclk setup *' 'top sram data hold fast' 'top clk skew *' \
	  | tee $(METAL_CHECKS)/margins.txt
