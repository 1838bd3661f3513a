# Own checks and hand-off views of release 1.6, the 150 MHz grade of the tile and of the top, by the rules
# of release 1.5's checks. top_mbist.mk and top_metal.mk are read after this file, so nothing here refers
# to them, and the folders are spelled out.
FAST_CHECK_TILE := $(BUILD)/fast/tile
FAST_CHECK_TOP := $(BUILD)/fast/top
FAST_CHECK_SOURCE := $(BUILD)/eco/fast/src
FAST_CHECKS := $(BUILD)/fast-checks
FAST_HANDOFF := $(BUILD)/handoff-fast
FAST_CHECK_TILE_SDC := constraints/ddn_tile_150.sdc
FAST_CHECK_TOP_SDC := constraints/ddn_top_150.sdc
FAST_CHECK_TILE_CONFIG := flow/tile/config.mk flow/fast/tile.mk
FAST_CHECK_TOP_CONFIG := flow/mbist/config.mk flow/fast/top.mk
FAST_CHECK_TILE_CHAINS = $(FAST_CHECK_TILE)/scan_chains.txt
FAST_CHECK_TOP_CHAINS = $(FAST_CHECK_TOP)/scan_chains.txt
FAST_CHECK_TOP_PORT_FLOPS = $(FAST_CHECK_TOP)/scan_port_flops.txt
FAST_CHECK_CORNERS := slow typ fast
FAST_CHECK_PERIOD := 6.666

# libraries of each corner, the top's with the 1.6 tile's models
FAST_CHECK_CELLS_slow = $(SLOW_LIB) $(SRAM_SLOW_LIB)
FAST_CHECK_CELLS_typ = $(TYP_LIB) $(SRAM_TYP_LIB)
FAST_CHECK_CELLS_fast = $(FAST_LIB) $(SRAM_FAST_LIB)
FAST_CHECK_TOP_LIBS_slow = $(FAST_CHECK_CELLS_slow) $(FAST_CHECK_TILE)/ddn_tile_slow.lib
FAST_CHECK_TOP_LIBS_typ = $(FAST_CHECK_CELLS_typ) $(FAST_CHECK_TILE)/ddn_tile_typ.lib
FAST_CHECK_TOP_LIBS_fast = $(FAST_CHECK_CELLS_fast) $(FAST_CHECK_TILE)/ddn_tile_fast.lib

.PHONY: fast-checks fast-scan-check fast-tile-scan-check fast-top-scan-check fast-fourstate-check fast-clock-check \
  fast-tile-clock-check fast-top-clock-check fast-floorplan-check fast-tile-floorplan-check fast-top-floorplan-check \
  fast-spare-check fast-spare-check-failing fast-antenna-strict fast-enable-timing fast-handoff-views fast-handoff fast-flat-timing \
  fast-handoff-sdc-check fast-test-power
fast-checks: fast-scan-check fast-fourstate-check fast-clock-check fast-floorplan-check fast-spare-check \
  fast-spare-check-failing fast-enable-timing fast-handoff fast-flat-timing fast-antenna-strict

# Scan shift through every chain of the 1.6 tile, then of the 1.6 top with that tile in its four
# instances. Each chain that leaves a tile ends on a clk flop of the top beside its scan output port,
# which the flow lists in a report of its own apart from the chains, so every such port's length is the
# tile chain's and that flop's together.
FAST_SCAN := $(FAST_CHECKS)/scan
FAST_CHAIN_LIMIT := 800
FAST_SCAN_PORTS := 32
FAST_PORT_IN_FLOPS := 0
FAST_PORT_OUT_FLOPS := 1

fast-scan-check: fast-tile-scan-check fast-top-scan-check

fast-tile-scan-check: $(FAST_CHECK_TILE)/6_final.odb $(FAST_CHECK_SOURCE)/patched.sha1 \
    scripts/scan_shift/scan_shift_tb.sv
	mkdir -p $(FAST_SCAN)/tile
	$(POPPY) sim --top scan_shift_tb $(POPPY_OPTIONS) $(KIT_CELL_MODELS)/sg13g2_udp.v \
	  $(KIT_CELL_MODELS)/sg13g2_stdcell.v $(FAST_CHECK_TILE)/6_final.v $(FAST_CHECK_SOURCE)/$(RTL_PACKAGE) \
	  scripts/scan_shift/scan_shift_tb.sv +chains=$(FAST_CHECK_TILE_CHAINS) | tee $(FAST_SCAN)/tile/result.txt

fast-top-scan-check: $(FAST_CHECK_TILE)/6_final.odb $(FAST_CHECK_TOP)/6_final.odb $(FAST_CHECK_TOP_CHAINS) \
    $(FAST_CHECK_TOP_PORT_FLOPS) $(FAST_CHECK_SOURCE)/patched.sha1 scripts/fast/chain_ports.py \
    scripts/scan_shift/scan_shift_tb.sv
	mkdir -p $(FAST_SCAN)/top
	rm -f $(FAST_SCAN)/top/bench_top.txt $(FAST_SCAN)/top/bench_tile.txt
	$(PYTHON_EXE) scripts/fast/chain_ports.py $(FAST_CHECK_TOP_CHAINS) --tile $(FAST_CHECK_TILE_CHAINS) \
	  --port-flops $(FAST_CHECK_TOP_PORT_FLOPS) --tiles 4 --ports $(FAST_SCAN_PORTS) --in-flops $(FAST_PORT_IN_FLOPS) \
	  --out-flops $(FAST_PORT_OUT_FLOPS) --limit $(FAST_CHAIN_LIMIT) --bench-top $(FAST_SCAN)/top/bench_top.txt \
	  --bench-tile $(FAST_SCAN)/top/bench_tile.txt | tee $(FAST_SCAN)/chains.txt
	$(POPPY) sim --top scan_shift_tb -G TOP=1 $(POPPY_OPTIONS) $(KIT_CELL_MODELS)/sg13g2_udp.v \
	  $(KIT_CELL_MODELS)/sg13g2_stdcell.v $(KIT_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(KIT_SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(FAST_CHECK_TILE)/6_final.v $(FAST_CHECK_TOP)/6_final.v \
	  $(FAST_CHECK_SOURCE)/$(RTL_PACKAGE) scripts/scan_shift/scan_shift_tb.sv \
	  +chains=$(FAST_SCAN)/top/bench_top.txt +tile_chains=$(FAST_SCAN)/top/bench_tile.txt | tee $(FAST_SCAN)/top/result.txt

# four-state reset simulation of the 1.6 netlists, with the memory test's ports and runs
FAST_FOURSTATE := $(FAST_CHECKS)/fourstate

fast-fourstate-check: $(FAST_CHECK_TOP)/6_final.odb $(FAST_CHECK_TILE)/6_final.odb scripts/fourstate/fourstate_tb.sv \
    scripts/fourstate/fourstate.tcl
	mkdir -p $(FAST_FOURSTATE)/netlists
	ln -sfn $(abspath $(FAST_CHECK_TOP)/6_final.v) $(FAST_FOURSTATE)/netlists/ddn_top.sv
	ln -sfn $(abspath $(FAST_CHECK_TILE)/6_final.v) $(FAST_FOURSTATE)/netlists/ddn_tile.sv
	tclsh scripts/fourstate/fourstate.tcl -replace $(FAST_FOURSTATE)/netlists/ddn_top.sv \
	  -replace $(FAST_FOURSTATE)/netlists/ddn_tile.sv $(FAST_FOURSTATE) \
	  $(POPPY) sim --top fourstate_tb $(POPPY_OPTIONS) +define+DDN_MBIST

# Clock insertion, skew and the exchange group of the 1.6 tile at every corner, and its window against
# the 1.3 tile's, measured again into this folder. The top balances each tile's clock pin against a
# fixed insertion and its skew counts the tiles' registers, so the 1.6 tile may reach past the 1.3
# tile's window by 0.11 ns in all, the room that the 1.5 top leaves under its skew limit. Then the 1.6
# top with the tiles' registers, which must give a figure for both clocks at each corner.
FAST_CLOCK := $(FAST_CHECKS)/clock
FAST_WINDOW_REFERENCE := $(BUILD)/spare/tile
FAST_WINDOW_SHARE := 0.11

# $(1) tile folder, $(2) constraints, $(3) log; lib and corner are the shell's
define fast_tile_clock
env ODB_FILE=$(1)/6_final.odb SPEF_FILE=$(1)/6_final.spef SDC_FILE=$(2) DDN_MODE=func LIB_FILES=$$lib \
  CORNER=$$corner CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
  CLOCK_GROUP="$(CLOCK_GROUP)" CLOCK_GROUP_LIMIT=$(CLOCK_GROUP_LIMIT) $(LAYPNR_RUN) scripts/clock_report.tcl > $(3) 2>&1
endef

# $(1) corner
define fast_top_clock
env LIB_FILES="$(FAST_CHECK_CELLS_$(1))" TOP_NETLIST=$(FAST_CHECK_TOP)/6_final.v \
  TOP_SPEF=$(FAST_CHECK_TOP)/6_final.spef TILE_NETLIST=$(FAST_CHECK_TILE)/6_final.v \
  TILE_SPEF=$(FAST_CHECK_TILE)/6_final.spef SDC_FILE=$(FAST_CHECK_TOP_SDC) DDN_MODE=func CORNER=$(1) \
  CLOCK_INSERTION_LIMIT=$(TOP_CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(TOP_CLOCK_SKEW_LIMIT) CLOCK_PINS="strip*.tile/clk" \
  $(LAYPNR_RUN) scripts/clock_report.tcl > $(FAST_CLOCK)/top_$(1).log 2>&1 || status=1; \
grep '^clock ' $(FAST_CLOCK)/top_$(1).log; \
for clock in clk hclk; do \
  grep -q "^clock $(1): $$clock insertion" $(FAST_CLOCK)/top_$(1).log \
    || { echo "clock $(1): FAIL, no figure for $$clock"; status=1; }; \
done; \
if grep -E -m 3 '$(MBIST_SESSION_FAULTS)' $(FAST_CLOCK)/top_$(1).log; then \
  echo "clock $(1): FAIL, the session read its inputs with the faults above"; status=1; fi;
endef

fast-clock-check: fast-tile-clock-check fast-top-clock-check

fast-tile-clock-check: $(FAST_CHECK_TILE)/6_final.odb $(FAST_WINDOW_REFERENCE)/6_final.odb $(FAST_CHECK_TILE_SDC) \
    scripts/clock_report.tcl scripts/fast/window_share.py
	mkdir -p $(FAST_CLOCK)/reference
	status=0; for corner in $(FAST_CHECK_CORNERS); do \
	  lib=$(SLOW_LIB); [ $$corner = typ ] && lib=$(TYP_LIB); [ $$corner = fast ] && lib=$(FAST_LIB); \
	  $(call fast_tile_clock,$(FAST_WINDOW_REFERENCE),$(TILE_SDC),$(FAST_CLOCK)/reference/tile_$$corner.log) || true; \
	  $(call fast_tile_clock,$(FAST_CHECK_TILE),$(FAST_CHECK_TILE_SDC),$(FAST_CLOCK)/tile_$$corner.log) || status=1; \
	  grep '^clock ' $(FAST_CLOCK)/tile_$$corner.log; \
	done; \
	$(PYTHON_EXE) scripts/fast/window_share.py --limit $(FAST_WINDOW_SHARE) $(foreach corner,$(FAST_CHECK_CORNERS),\
	  --corner $(corner) $(FAST_CLOCK)/reference/tile_$(corner).log $(FAST_CLOCK)/tile_$(corner).log) \
	  | tee $(FAST_CLOCK)/window_share.txt || status=1; \
	exit $$status

fast-top-clock-check: $(FAST_CHECK_TOP)/6_final.odb $(FAST_CHECK_TILE)/6_final.odb $(FAST_CHECK_TOP_SDC) \
    scripts/clock_report.tcl
	mkdir -p $(FAST_CLOCK)
	status=0; $(foreach corner,$(FAST_CHECK_CORNERS),$(call fast_top_clock,$(corner))) exit $$status

# Pins, macros, chains and layers of both levels. The tile's utilization is judged on its placed DEF
# with the spare clusters taken out, since the target counts the functional cells and the spares are
# counted apart. The routed tile keeps release 1.0's pins, and the routed top release 1.1's macros and
# pins with release 1.5's test ports on the west edge on Metal3.
FAST_FLOORPLAN := $(FAST_CHECKS)/floorplan
FAST_TILE_REFERENCE := $(BUILD)/tile/6_final.def
FAST_TOP_REFERENCE := $(BUILD)/top/6_final.def

fast-floorplan-check: fast-tile-floorplan-check fast-top-floorplan-check

fast-tile-floorplan-check: $(FAST_CHECK_TILE)/6_final.odb $(FAST_CHECK_TILE)/3_place.def $(FAST_TILE_REFERENCE) \
    $(FAST_CHECK_TILE_CONFIG) scripts/check_floorplan.py scripts/fast/floorplan.py scripts/spare/check_spares.py
	mkdir -p $(FAST_FLOORPLAN)
	$(PYTHON_EXE) scripts/spare/check_spares.py $(FAST_CHECK_TILE)/3_place.def --remove spare \
	  $(FAST_FLOORPLAN)/tile_placed_functional.def
	status=0; \
	$(PYTHON_EXE) scripts/check_floorplan.py tile $(FAST_FLOORPLAN)/tile_placed_functional.def \
	  $(addprefix --config ,$(FAST_CHECK_TILE_CONFIG)) | tee $(FAST_FLOORPLAN)/tile_placed.txt || status=1; \
	$(PYTHON_EXE) scripts/fast/floorplan.py tile $(FAST_CHECK_TILE)/6_final.def \
	  $(addprefix --config ,$(FAST_CHECK_TILE_CONFIG)) --final --reference $(FAST_TILE_REFERENCE) \
	  | tee $(FAST_FLOORPLAN)/tile.txt || status=1; \
	exit $$status

fast-top-floorplan-check: $(FAST_CHECK_TOP)/6_final.odb $(FAST_CHECK_TILE)/ddn_tile.lef $(FAST_TOP_REFERENCE) \
    $(FAST_CHECK_TOP_CONFIG) scripts/check_floorplan.py scripts/fast/floorplan.py
	mkdir -p $(FAST_FLOORPLAN)
	$(PYTHON_EXE) scripts/fast/floorplan.py top $(FAST_CHECK_TOP)/6_final.def \
	  $(addprefix --lef ,$(KIT_LEFS) $(FAST_CHECK_TILE)/ddn_tile.lef) $(addprefix --config ,$(FAST_CHECK_TOP_CONFIG)) \
	  --final --west 'mbist_*' --pin-layer 'mbist_*' Metal3 --reference $(FAST_TOP_REFERENCE) \
	  | tee $(FAST_FLOORPLAN)/top.txt

# The spare check on both final DEFs, whose clusters are all unused, so every functional cell must be
# within reach of a complete one. It lists every spare for the hand-off. The self-test takes clusters
# out of a copy of the 1.6 tile until the check fails on distance alone.
FAST_TILE_SPARES := $(FAST_CHECKS)/tile_spares.txt
FAST_TOP_SPARES := $(FAST_CHECKS)/top_spares.txt

fast-spare-check: $(FAST_TILE_SPARES) $(FAST_TOP_SPARES)

$(FAST_TILE_SPARES): $(FAST_CHECK_TILE)/6_final.def scripts/spare/check_spares.py flow/spare/cluster.txt
	mkdir -p $(@D)
	$(SPARE_CHECK_LEVEL) --lef $(STDCELL_LEF) --distance $(SPARE_TILE_DISTANCE) | tee $(FAST_CHECKS)/tile_spare_check.txt
	mv $@.part $@

$(FAST_TOP_SPARES): $(FAST_CHECK_TOP)/6_final.def scripts/spare/check_spares.py flow/spare/cluster.txt \
    $(FAST_CHECK_TILE)/ddn_tile.lef
	mkdir -p $(@D)
	$(SPARE_CHECK_LEVEL) --lef $(STDCELL_LEF) $(SRAM_LEF) $(FAST_CHECK_TILE)/ddn_tile.lef --distance $(SPARE_TOP_DISTANCE) \
	  | tee $(FAST_CHECKS)/top_spare_check.txt
	mv $@.part $@

fast-spare-check-failing: $(FAST_CHECK_TILE)/6_final.def
	$(MAKE) --no-print-directory spare-check-self-test SPARE_CHECK_DEF=$< SPARE_CHECK_LEFS=$(STDCELL_LEF) \
	  SPARE_CHECK_DISTANCE=$(SPARE_TILE_DISTANCE) SPARE_CHECK_DIR=$(FAST_CHECKS)/spare-self-test

# the strict antenna deck of release 1.1 on the 1.6 top's merged GDS
FAST_ANTENNA := $(FAST_CHECKS)/antenna

fast-antenna-strict: $(FAST_ANTENNA)/antenna.lyrdb scripts/antenna_markers.py
	$(PYTHON_EXE) scripts/antenna_markers.py $< --limit $(ANTENNA_RATIO_LIMIT) | tee $(FAST_ANTENNA)/summary.txt

$(FAST_ANTENNA)/antenna.lyrdb: $(FAST_CHECK_TOP)/ddn_top.gds $(BUILD)/top/antenna/strict.drc
	mkdir -p $(@D)
	$(call strict_antenna,$<,ddn_top,$@.part,$(FAST_ANTENNA)/antenna.log)
	mv $@.part $@

# Timing of the A_BIST_EN pin of every SRAM at every corner with the 1.6 constraints, whose maximum
# delay of one clk period is the only check that ends there. Every path must be held to 6.666 ns, so a
# report whose required time is another figure fails as well.
FAST_ENABLE := $(FAST_CHECKS)/enable

# $(1) corner
define fast_enable_session
env LIB_FILES="$(FAST_CHECK_TOP_LIBS_$(1))" ODB_FILE=$(FAST_CHECK_TOP)/6_final.odb \
  SPEF_FILE=$(FAST_CHECK_TOP)/6_final.spef SDC_FILE=$(FAST_CHECK_TOP_SDC) DDN_MODE=func CORNER=$(1) \
  SRAM_CELL=$(MBIST_SRAM_CELL) SRAM_PIN=A_BIST_EN ENABLE_REPORT=$(FAST_ENABLE)/enable_$(1).txt \
  $(LAYPNR_RUN) scripts/mbist/enable_timing.tcl \
  > $(FAST_ENABLE)/enable_$(1).log 2>&1 || { tail -n 5 $(FAST_ENABLE)/enable_$(1).log; exit 1; }; \
! grep -E -m 3 '$(MBIST_SESSION_FAULTS)' $(FAST_ENABLE)/enable_$(1).log;
endef

fast-enable-timing: $(FAST_CHECK_TOP)/6_final.odb $(FAST_CHECK_TOP_SDC) $(FAST_CHECK_TILE)/ddn_tile_slow.lib \
    scripts/mbist/enable_timing.tcl scripts/mbist/enable_timing.py
	mkdir -p $(FAST_ENABLE)
	rm -f $(foreach corner,$(FAST_CHECK_CORNERS),$(FAST_ENABLE)/enable_$(corner).txt)
	$(foreach corner,$(FAST_CHECK_CORNERS),$(call fast_enable_session,$(corner)))
	$(PYTHON_EXE) scripts/mbist/enable_timing.py --netlist $(FAST_CHECK_TOP)/6_final.v --cell $(MBIST_SRAM_CELL) \
	  --pin A_BIST_EN --count $(MBIST_MEMORIES) \
	  $(foreach corner,$(FAST_CHECK_CORNERS),--report $(corner) $(FAST_ENABLE)/enable_$(corner).txt) \
	  | tee $(FAST_ENABLE)/summary.txt
	awk -F '\t' -v period=$(FAST_CHECK_PERIOD) 'NF == 8 { count++ } \
	  NF == 8 && ($$7 - period > 1e-4 || period - $$7 > 1e-4) { if (wrong++ < 5) print "enable timing: FAIL, " $$3 "/" $$4 \
	    " at " $$2 " is held to " $$7 " ns, not " period } \
	  END { if (wrong) print "enable timing: FAIL, " wrong " of " count " paths not held to " period " ns"; \
	    else if (count) print "enable timing: " count " paths held to " period " ns"; exit (wrong || !count) }' \
	  $(foreach corner,$(FAST_CHECK_CORNERS),$(FAST_ENABLE)/enable_$(corner).txt)

# Hand-off views of release 1.6 by the rules of handoff.mk, as mbist-handoff makes release 1.5's: the
# tile's from links to the 1.6 tile with its own constraints, the top's from links to the 1.6 top with
# its own, and the top's abstract by the 1.3 rule with SPARE_HANDOFF pointed at this folder.
FAST_HANDOFF_TILE_SOURCE := $(FAST_HANDOFF)/work/tile
FAST_HANDOFF_TOP_SOURCE := $(FAST_HANDOFF)/work/top
FAST_HANDOFF_TILE_FILES := $(addprefix $(FAST_CHECK_TILE)/,6_final.odb 6_final.def 6_final.v ddn_tile.gds \
  ddn_tile.lef ddn_tile_slow.lib ddn_tile_typ.lib ddn_tile_fast.lib ddn_tile_slow.spef ddn_tile_typ.spef ddn_tile_fast.spef)
FAST_HANDOFF_TOP_FILES := $(addprefix $(FAST_CHECK_TOP)/,6_final.odb 6_final.def 6_final.v ddn_top.gds)
FAST_HANDOFF_FLAGS = --no-print-directory SPARE_HANDOFF=$(FAST_HANDOFF) HANDOFF=$(FAST_HANDOFF) \
  HANDOFF_FROM_TOP=$(FAST_HANDOFF_TOP_SOURCE) TILE=$(FAST_HANDOFF_TILE_SOURCE) TILE_SDC=$(FAST_CHECK_TILE_SDC) \
  TOP_SDC=$(FAST_CHECK_TOP_SDC) $(addprefix -o $(FAST_HANDOFF_TILE_SOURCE)/,final.sha1 corners.sha1 views.sha1)
FAST_HANDOFF_VIEWS := $(patsubst $(HANDOFF)/%,$(FAST_HANDOFF)/%,$(HANDOFF_TILE_VIEWS) $(HANDOFF_TOP_VIEWS) \
  $(HANDOFF_ACCURACY)/model_accuracy.rst)
FAST_HANDOFF_FLAT := $(FAST_HANDOFF)/work/flat

define fast_handoff_links
	mkdir -p $(FAST_HANDOFF_TILE_SOURCE) $(FAST_HANDOFF_TOP_SOURCE)
	for file in $(abspath $(FAST_HANDOFF_TILE_FILES)); do ln -sfn $$file $(FAST_HANDOFF_TILE_SOURCE)/$${file##*/}; done
	for file in $(abspath $(FAST_HANDOFF_TOP_FILES)); do ln -sfn $$file $(FAST_HANDOFF_TOP_SOURCE)/$${file##*/}; done
endef

# The views come first and apart from the model accuracy report, so that the read-back of their
# constraints does not wait on the report's verdict.
fast-handoff-views: $(FAST_HANDOFF_TILE_FILES) $(FAST_HANDOFF_TOP_FILES) $(FAST_CHECK_TILE_SDC) $(FAST_CHECK_TOP_SDC) \
    $(FAST_TILE_SPARES) $(FAST_TOP_SPARES)
	$(fast_handoff_links)
	$(MAKE) $(FAST_HANDOFF_FLAGS) $(filter-out %/model_accuracy.rst,$(FAST_HANDOFF_VIEWS))
	cp $(FAST_TILE_SPARES) $(FAST_HANDOFF)/ddn_tile/ddn_tile_spares.txt
	cp $(FAST_TOP_SPARES) $(FAST_HANDOFF)/ddn_top/ddn_top_spares.txt

fast-handoff: fast-handoff-views
	$(MAKE) $(FAST_HANDOFF_FLAGS) $(filter %/model_accuracy.rst,$(FAST_HANDOFF_VIEWS))
	cd $(FAST_HANDOFF) && ls -R ddn_tile ddn_top model_accuracy

# Flat timing across the tile boundary, from the sessions of the hand-off's model accuracy: the flat
# view's own verdict must pass at every corner, with no boundary path off its model by more than the
# limit or with a negative slack, and no negative slack in the whole flat design.
fast-flat-timing: $(FAST_HANDOFF_TILE_FILES) $(FAST_HANDOFF_TOP_FILES) $(FAST_CHECK_TILE_SDC) $(FAST_CHECK_TOP_SDC)
	$(fast_handoff_links)
	$(MAKE) $(FAST_HANDOFF_FLAGS) $(foreach corner,$(HANDOFF_CORNERS),$(FAST_HANDOFF_FLAT)/paths_$(corner).tsv)
	status=0; for corner in $(HANDOFF_CORNERS); do \
	  log=$(FAST_HANDOFF_FLAT)/flat_$$corner.log; \
	  grep "^flat flat $$corner: \|^flat $$corner: [0-9]* boundary\|^flat $$corner: FAIL\|^flat $$corner: exchange" $$log \
	    | head -n 30; \
	  grep -qx "flat $$corner: pass" $$log && echo "flat $$corner: pass" || { echo "flat $$corner: FAIL"; status=1; }; \
	done; exit $$status

# Read-back of the 1.6 hand-off constraints against the sign-off of both 1.6 levels, which must have run
# first, so fast-checks leaves it out. Only the spare flops, whose clock pins are tied, may stand unclocked.
FAST_TILE_SIGNOFF := $(BUILD)/signoff/ddn_tile_150
FAST_TOP_SIGNOFF := $(BUILD)/signoff/ddn_top_150
FAST_READBACK := $(FAST_HANDOFF)/work/readback

fast-handoff-sdc-check: private HANDOFF_TILE := $(FAST_HANDOFF)/ddn_tile
fast-handoff-sdc-check: private HANDOFF_TOP := $(FAST_HANDOFF)/ddn_top
fast-handoff-sdc-check: private HANDOFF_READBACK := $(FAST_READBACK)
fast-handoff-sdc-check: private HANDOFF_TOP_LIBS_slow = $(FAST_CHECK_TOP_LIBS_slow)
fast-handoff-sdc-check: private HANDOFF_TOP_LIBS_typ = $(FAST_CHECK_TOP_LIBS_typ)
fast-handoff-sdc-check: private HANDOFF_TOP_LIBS_fast = $(FAST_CHECK_TOP_LIBS_fast)
fast-handoff-sdc-check: fast-handoff-views $(FAST_TILE_SIGNOFF)/report.json $(FAST_TOP_SIGNOFF)/report.json \
    scripts/handoff/read_sdc.tcl scripts/handoff/compare_slack.py
	mkdir -p $(FAST_READBACK)/signoff
	ln -sfn $(abspath $(FAST_TILE_SIGNOFF)) $(FAST_READBACK)/signoff/ddn_tile
	ln -sfn $(abspath $(FAST_TOP_SIGNOFF)) $(FAST_READBACK)/signoff/ddn_top
	$(foreach level,TILE TOP,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_readback,$(level),$(mode),$(corner)))))
	$(HANDOFF_PYTHON) scripts/handoff/compare_slack.py $(FAST_READBACK) $(FAST_READBACK)/signoff \
	  --limit $(HANDOFF_SDC_LIMIT) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
	  --unclocked 'spare_*_sdfrbpq_1_*/CLK' | tee $(FAST_READBACK)/compare.txt

# Power and static drop of the 1.6 top on the activity of a memory test at 150 MHz, by sign-off's own
# analysis on the window of the test (signoff/ddn_top_150_test.toml), judged against the top's drop limit.
# Each tile counts with the power of its own sign-off run, which must have run first, so fast-checks
# leaves this out as well.
FAST_TEST_POWER := $(FAST_CHECKS)/power

fast-test-power: $(FAST_CHECK_TOP)/6_final.odb $(FAST_CHECK_SOURCE)/patched.sha1 $(FAST_TILE_SIGNOFF)/report.json \
    signoff/ddn_top_150_test.toml
	mkdir -p $(FAST_CHECKS)
	signoff run signoff/ddn_top_150_test.toml --only power,ir -j $(THREADS) --out $(FAST_TEST_POWER) \
	  | tee $(FAST_TEST_POWER).log
	grep -q '^PASS  power' $(FAST_TEST_POWER).log
	grep -q '^PASS  ir' $(FAST_TEST_POWER).log
	grep '^figures:' $(FAST_TEST_POWER).log
	$(PYTHON_EXE) -c "import json; figures = json.load(open('$(FAST_TEST_POWER)/report.json'))['figures']; \
	  print('test power: %.1f mW, static drop %.3f%% (%.1f mV)' % \
	  (figures['power_mw'], figures['ir_drop_pct'], figures['ir_drop_mv']))"
