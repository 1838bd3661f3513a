# Own checks and hand-off views of release 1.5, the memory test on a new layout of the top, with the
# 1.3 tile in its four instances, by the rules of the earlier releases' checks. This file is read
# before sim.mk, spare.mk, top.mk and top_mbist.mk, so the folders that they name are spelled out.
# MBIST_FINAL is the folder of the 1.5 top's final files, with its chain report.
MBIST_FINAL := $(BUILD)/mbist
MBIST_TILE := $(BUILD)/spare/tile
MBIST_CHECKS := $(BUILD)/mbist-checks
MBIST_HANDOFF := $(BUILD)/handoff-mbist
MBIST_CHECK_SDC := constraints/ddn_top_mbist.sdc
MBIST_FLOW_CONFIG := flow/mbist/config.mk
MBIST_REFERENCE := $(BUILD)/top/6_final.def
MBIST_CORNERS := slow typ fast

# the final stage writes one extraction, which every corner reads
MBIST_SPEF_slow = $(MBIST_FINAL)/6_final.spef
MBIST_SPEF_typ = $(MBIST_FINAL)/6_final.spef
MBIST_SPEF_fast = $(MBIST_FINAL)/6_final.spef
MBIST_CELLS_slow = $(SLOW_LIB) $(SRAM_SLOW_LIB)
MBIST_CELLS_typ = $(TYP_LIB) $(SRAM_TYP_LIB)
MBIST_CELLS_fast = $(FAST_LIB) $(SRAM_FAST_LIB)

# A SPEF of another layout is read with warnings only, and the timer then leaves the nets that it
# cannot match without parasitics, so a session with an error or any of these warnings fails.
MBIST_SESSION_FAULTS := ^\[(ERROR|WARNING (STA-1647|STA-1650|STA-1654|STA-3366)\])

.PHONY: mbist-checks mbist-clock-check mbist-scan-check mbist-fourstate-check mbist-floorplan-check \
  mbist-antenna-strict mbist-handoff mbist-handoff-sdc-check mbist-flat-timing mbist-spare-check mbist-enable-timing
mbist-checks: mbist-clock-check mbist-scan-check mbist-fourstate-check mbist-floorplan-check mbist-spare-check \
  mbist-enable-timing mbist-handoff mbist-flat-timing

# Clock insertion and skew with the tiles' registers, one session a corner. Each corner must give a
# figure for both clocks, since the script judges only the clocks that it finds at registers.
MBIST_CLOCK := $(MBIST_CHECKS)/clock

# $(1) corner
define mbist_clock_session
env LIB_FILES="$(MBIST_CELLS_$(1))" TOP_NETLIST=$(MBIST_FINAL)/6_final.v TOP_SPEF=$(MBIST_SPEF_$(1)) \
  TILE_NETLIST=$(MBIST_TILE)/6_final.v TILE_SPEF=$(MBIST_TILE)/6_final.spef SDC_FILE=$(MBIST_CHECK_SDC) DDN_MODE=func \
  CORNER=$(1) CLOCK_INSERTION_LIMIT=$(TOP_CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(TOP_CLOCK_SKEW_LIMIT) \
  CLOCK_PINS="strip*.tile/clk" $(LAYPNR_RUN) scripts/clock_report.tcl > $(MBIST_CLOCK)/top_$(1).log 2>&1 || status=1; \
grep '^clock ' $(MBIST_CLOCK)/top_$(1).log; \
for clock in clk hclk; do \
  grep -q "^clock $(1): $$clock insertion" $(MBIST_CLOCK)/top_$(1).log \
    || { echo "clock $(1): FAIL, no figure for $$clock"; status=1; }; \
done; \
if grep -E -m 3 '$(MBIST_SESSION_FAULTS)' $(MBIST_CLOCK)/top_$(1).log; then \
  echo "clock $(1): FAIL, the session read its inputs with the faults above"; status=1; fi;
endef

mbist-clock-check: $(MBIST_FINAL)/6_final.odb $(MBIST_TILE)/6_final.odb $(MBIST_CHECK_SDC) scripts/clock_report.tcl
	mkdir -p $(MBIST_CLOCK)
	status=0; $(foreach corner,$(MBIST_CORNERS),$(call mbist_clock_session,$(corner))) exit $$status

# Lengths of the chains on every scan port, then the shift through every chain with the 1.3 tile's
# netlist in the instances. top-scan-check names the 1.1 top and tile as its inputs. This check reads
# neither layout, only the tile's chain report, which the 1.3 tile above has brought up to date, so the
# sub-make takes both as made.
MBIST_SCAN := $(MBIST_CHECKS)/scan
MBIST_CHAIN_LIMIT := 800
MBIST_SCAN_PORTS := 32
MBIST_TILE_CHAINS := $(BUILD)/tile/scan_chains.txt

mbist-scan-check: $(MBIST_FINAL)/6_final.odb $(MBIST_FINAL)/scan_chains.txt $(MBIST_TILE)/6_final.odb \
    scripts/mbist/chain_lengths.py
	mkdir -p $(MBIST_SCAN)
	$(PYTHON_EXE) scripts/mbist/chain_lengths.py $(MBIST_FINAL)/scan_chains.txt --tile $(MBIST_TILE_CHAINS) \
	  --tiles 4 --ports $(MBIST_SCAN_PORTS) --limit $(MBIST_CHAIN_LIMIT) | tee $(MBIST_SCAN)/chains.txt
	$(MAKE) --no-print-directory top-scan-check -o $(BUILD)/top/6_final.odb -o $(BUILD)/tile/6_final.odb \
	  SCAN_NETLIST=$(MBIST_TILE)/6_final.v SCAN_TOP_NETLIST=$(MBIST_FINAL)/6_final.v \
	  SCAN_TOP_CHAINS=$(MBIST_FINAL)/scan_chains.txt SCAN_TOP_SIM=$(MBIST_SCAN)/top

# Four-state reset simulation of the 1.5 netlist with the 1.3 tile's, linked in for their RTL files as
# spare-fourstate-check does. With DDN_MBIST defined the bench drives mbist_start, judges mbist_done
# and mbist_fail with the other control outputs, and runs the test from the port and from the register.
MBIST_FOURSTATE := $(MBIST_CHECKS)/fourstate

mbist-fourstate-check: $(MBIST_FINAL)/6_final.odb $(MBIST_TILE)/6_final.odb scripts/fourstate/fourstate_tb.sv \
    scripts/fourstate/fourstate.tcl
	mkdir -p $(MBIST_FOURSTATE)/netlists
	ln -sfn $(abspath $(MBIST_FINAL)/6_final.v) $(MBIST_FOURSTATE)/netlists/ddn_top.sv
	ln -sfn $(abspath $(MBIST_TILE)/6_final.v) $(MBIST_FOURSTATE)/netlists/ddn_tile.sv
	tclsh scripts/fourstate/fourstate.tcl -replace $(MBIST_FOURSTATE)/netlists/ddn_top.sv \
	  -replace $(MBIST_FOURSTATE)/netlists/ddn_tile.sv $(MBIST_FOURSTATE) \
	  $(POPPY) sim --top fourstate_tb $(POPPY_OPTIONS) +define+DDN_MBIST

# Pins, macros and chains, read with the 1.3 tile's abstract. The macros must stand as in release 1.1's
# layout and its pins on their edges and layers, the test ports on the west edge on Metal3.
mbist-floorplan-check: $(MBIST_FINAL)/6_final.odb $(MBIST_TILE)/ddn_tile.lef $(MBIST_REFERENCE) $(MBIST_FLOW_CONFIG) \
    scripts/check_floorplan.py
	mkdir -p $(MBIST_CHECKS)
	$(PYTHON_EXE) scripts/check_floorplan.py top $(MBIST_FINAL)/6_final.def \
	  $(addprefix --lef ,$(KIT_LEFS) $(MBIST_TILE)/ddn_tile.lef) --config $(MBIST_FLOW_CONFIG) --final \
	  --west 'mbist_*' --pin-layer 'mbist_*' Metal3 --reference $(MBIST_REFERENCE) | tee $(MBIST_CHECKS)/floorplan.txt

# the strict antenna deck of release 1.1 on the 1.5 top's merged GDS
MBIST_ANTENNA := $(MBIST_CHECKS)/antenna

mbist-antenna-strict: $(MBIST_ANTENNA)/antenna.lyrdb scripts/antenna_markers.py
	$(PYTHON_EXE) scripts/antenna_markers.py $< --limit $(ANTENNA_RATIO_LIMIT) | tee $(MBIST_ANTENNA)/summary.txt

$(MBIST_ANTENNA)/antenna.lyrdb: $(MBIST_FINAL)/ddn_top.gds $(BUILD)/top/antenna/strict.drc
	mkdir -p $(@D)
	$(call strict_antenna,$<,ddn_top,$@.part,$(MBIST_ANTENNA)/antenna.log)
	mv $@.part $@

# The spare check on the 1.5 DEF. Its clusters are all unused, so every functional cell, the register
# block's included, must be within reach of a complete one. It lists every spare for the hand-off.
MBIST_SPARE_LIST := $(MBIST_CHECKS)/spares.txt

mbist-spare-check: $(MBIST_SPARE_LIST)

$(MBIST_SPARE_LIST): $(MBIST_FINAL)/6_final.def scripts/spare/check_spares.py flow/spare/cluster.txt \
    $(MBIST_TILE)/ddn_tile.lef
	mkdir -p $(@D)
	$(SPARE_CHECK_LEVEL) --lef $(SPARE_TOP_LEFS) --distance $(SPARE_TOP_DISTANCE) | tee $(MBIST_CHECKS)/spare_check.txt
	mv $@.part $@

# Timing of the A_BIST_EN pin of every SRAM at every corner, from the final database and its
# parasitics with the 1.5 constraints, whose maximum delay of one clk period is the only check that
# ends there. The pin has no arc in the kit's Liberty, so without that constraint it goes untimed.
MBIST_ENABLE := $(MBIST_CHECKS)/enable
MBIST_SRAM_CELL := RM_IHPSG13_1P_64x64_c2_bm_bist
MBIST_MEMORIES := 36

# $(1) corner
define mbist_enable_session
env LIB_FILES="$(SPARE_TOP_LIBS_$(1))" ODB_FILE=$(MBIST_FINAL)/6_final.odb SPEF_FILE=$(MBIST_SPEF_$(1)) \
  SDC_FILE=$(MBIST_CHECK_SDC) DDN_MODE=func CORNER=$(1) SRAM_CELL=$(MBIST_SRAM_CELL) SRAM_PIN=A_BIST_EN \
  ENABLE_REPORT=$(MBIST_ENABLE)/enable_$(1).txt $(LAYPNR_RUN) scripts/mbist/enable_timing.tcl \
  > $(MBIST_ENABLE)/enable_$(1).log 2>&1 || { tail -n 5 $(MBIST_ENABLE)/enable_$(1).log; exit 1; }; \
! grep -E -m 3 '$(MBIST_SESSION_FAULTS)' $(MBIST_ENABLE)/enable_$(1).log;
endef

mbist-enable-timing: $(MBIST_FINAL)/6_final.odb $(MBIST_CHECK_SDC) $(MBIST_TILE)/ddn_tile_slow.lib \
    scripts/mbist/enable_timing.tcl scripts/mbist/enable_timing.py
	mkdir -p $(MBIST_ENABLE)
	rm -f $(foreach corner,$(MBIST_CORNERS),$(MBIST_ENABLE)/enable_$(corner).txt)
	$(foreach corner,$(MBIST_CORNERS),$(call mbist_enable_session,$(corner)))
	$(PYTHON_EXE) scripts/mbist/enable_timing.py --netlist $(MBIST_FINAL)/6_final.v --cell $(MBIST_SRAM_CELL) \
	  --pin A_BIST_EN --count $(MBIST_MEMORIES) \
	  $(foreach corner,$(MBIST_CORNERS),--report $(corner) $(MBIST_ENABLE)/enable_$(corner).txt) \
	  | tee $(MBIST_ENABLE)/summary.txt

# Hand-off views of release 1.5 by the rules of handoff.mk, as metal-handoff makes release 1.4's: the
# tile's from links to the 1.3 tile, the top's from links to the 1.5 top with its own constraints, and
# its abstract by the 1.3 rule with SPARE_HANDOFF pointed at this folder.
MBIST_HANDOFF_TILE_SOURCE := $(MBIST_HANDOFF)/work/tile
MBIST_HANDOFF_TOP_SOURCE := $(MBIST_HANDOFF)/work/top
MBIST_HANDOFF_TILE_FILES := $(addprefix $(MBIST_TILE)/,6_final.odb 6_final.def 6_final.v ddn_tile.gds \
  ddn_tile.lef ddn_tile_slow.lib ddn_tile_typ.lib ddn_tile_fast.lib ddn_tile_slow.spef ddn_tile_typ.spef ddn_tile_fast.spef)
MBIST_HANDOFF_TOP_FILES := $(addprefix $(MBIST_FINAL)/,6_final.odb 6_final.def 6_final.v ddn_top.gds)
MBIST_HANDOFF_FLAGS = --no-print-directory SPARE_HANDOFF=$(MBIST_HANDOFF) HANDOFF=$(MBIST_HANDOFF) \
  HANDOFF_FROM_TOP=$(MBIST_HANDOFF_TOP_SOURCE) TILE=$(MBIST_HANDOFF_TILE_SOURCE) TOP_SDC=$(MBIST_CHECK_SDC) \
  $(addprefix -o $(MBIST_HANDOFF_TILE_SOURCE)/,final.sha1 corners.sha1 views.sha1)
MBIST_HANDOFF_VIEWS := $(patsubst $(HANDOFF)/%,$(MBIST_HANDOFF)/%,$(HANDOFF_TILE_VIEWS) $(HANDOFF_TOP_VIEWS) \
  $(HANDOFF_ACCURACY)/model_accuracy.rst)
MBIST_HANDOFF_FLAT := $(MBIST_HANDOFF)/work/flat

define mbist_handoff_links
	mkdir -p $(MBIST_HANDOFF_TILE_SOURCE) $(MBIST_HANDOFF_TOP_SOURCE)
	for file in $(abspath $(MBIST_HANDOFF_TILE_FILES)); do ln -sfn $$file $(MBIST_HANDOFF_TILE_SOURCE)/$${file##*/}; done
	for file in $(abspath $(MBIST_HANDOFF_TOP_FILES)); do ln -sfn $$file $(MBIST_HANDOFF_TOP_SOURCE)/$${file##*/}; done
endef

mbist-handoff: $(MBIST_HANDOFF_TILE_FILES) $(MBIST_HANDOFF_TOP_FILES) $(MBIST_CHECK_SDC) $(MBIST_TILE)/spares.txt \
    $(MBIST_SPARE_LIST)
	$(mbist_handoff_links)
	$(MAKE) $(MBIST_HANDOFF_FLAGS) $(MBIST_HANDOFF_VIEWS)
	cp $(MBIST_TILE)/spares.txt $(MBIST_HANDOFF)/ddn_tile/ddn_tile_spares.txt
	cp $(MBIST_SPARE_LIST) $(MBIST_HANDOFF)/ddn_top/ddn_top_spares.txt
	cd $(MBIST_HANDOFF) && ls -R ddn_tile ddn_top model_accuracy

# Flat timing across the tile boundary, from the sessions of the hand-off's model accuracy. The
# accuracy report judges the boundary paths against the models; here the flat view's own verdict
# must pass at every corner as well: no boundary path off its model by more than the limit or with a
# negative slack, and no negative slack in the whole flat design.
mbist-flat-timing: $(MBIST_HANDOFF_TILE_FILES) $(MBIST_HANDOFF_TOP_FILES) $(MBIST_CHECK_SDC)
	$(mbist_handoff_links)
	$(MAKE) $(MBIST_HANDOFF_FLAGS) $(foreach corner,$(HANDOFF_CORNERS),$(MBIST_HANDOFF_FLAT)/paths_$(corner).tsv)
	status=0; for corner in $(HANDOFF_CORNERS); do \
	  log=$(MBIST_HANDOFF_FLAT)/flat_$$corner.log; \
	  grep "^flat flat $$corner: \|^flat $$corner: [0-9]* boundary\|^flat $$corner: FAIL\|^flat $$corner: exchange" $$log \
	    | head -n 30; \
	  grep -qx "flat $$corner: pass" $$log && echo "flat $$corner: pass" || { echo "flat $$corner: FAIL"; status=1; }; \
	done; exit $$status

# Read-back of the 1.5 hand-off constraints against the sign-off of the 1.3 tile and of the 1.5 top,
# which must have run first, so mbist-checks leaves it out. Only the spare flops, whose clock pins are
# tied, may stand unclocked.
MBIST_TILE_SIGNOFF := $(BUILD)/signoff/ddn_tile_spare
MBIST_SIGNOFF := $(BUILD)/signoff/ddn_top_mbist
MBIST_READBACK := $(MBIST_HANDOFF)/work/readback

mbist-handoff-sdc-check: private HANDOFF_TILE := $(MBIST_HANDOFF)/ddn_tile
mbist-handoff-sdc-check: private HANDOFF_TOP := $(MBIST_HANDOFF)/ddn_top
mbist-handoff-sdc-check: private HANDOFF_READBACK := $(MBIST_READBACK)
mbist-handoff-sdc-check: private HANDOFF_TOP_LIBS_slow = $(SPARE_TOP_LIBS_slow)
mbist-handoff-sdc-check: private HANDOFF_TOP_LIBS_typ = $(SPARE_TOP_LIBS_typ)
mbist-handoff-sdc-check: private HANDOFF_TOP_LIBS_fast = $(SPARE_TOP_LIBS_fast)
mbist-handoff-sdc-check: mbist-handoff $(MBIST_TILE_SIGNOFF)/report.json $(MBIST_SIGNOFF)/report.json \
    scripts/handoff/read_sdc.tcl scripts/handoff/compare_slack.py
	mkdir -p $(MBIST_READBACK)/signoff
	ln -sfn $(abspath $(MBIST_TILE_SIGNOFF)) $(MBIST_READBACK)/signoff/ddn_tile
	ln -sfn $(abspath $(MBIST_SIGNOFF)) $(MBIST_READBACK)/signoff/ddn_top
	$(foreach level,TILE TOP,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_readback,$(level),$(mode),$(corner)))))
	$(HANDOFF_PYTHON) scripts/handoff/compare_slack.py $(MBIST_READBACK) $(MBIST_READBACK)/signoff \
	  --limit $(HANDOFF_SDC_LIMIT) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
	  --unclocked 'spare_*_sdfrbpq_1_*/CLK' | tee $(MBIST_READBACK)/compare.txt
