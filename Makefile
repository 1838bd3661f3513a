SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD := build
THREADS := 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM := ihp-sg13g2
PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
PYTHON_EXE ?= python3

# sources
RTL_PACKAGE := rtl/ddn_pkg.sv
RTL_COMMON := $(sort $(wildcard rtl/common/*.sv))
RTL_TILE := $(RTL_PACKAGE) $(RTL_COMMON) $(sort $(wildcard rtl/tile/*.sv))
RTL_TOP := $(RTL_TILE) $(sort $(wildcard rtl/top/*.sv))

# constraints; the flow reads them in their default mode, with scan_en and test_mode free
TILE_SDC := constraints/ddn_tile.sdc
TOP_SDC := constraints/ddn_top.sdc

# A stage stamp holds the sha1 of the stage's inputs and settings, and is rewritten only when that
# changes, so a stage is redone when its inputs change in content, whatever their dates.
define stamp
	@mkdir -p $(@D)
	@{ sha1sum $(1); printf '%s\n' $(2); } | sha1sum | cut -c1-40 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

.PHONY: all ci-flow tile-synth tile-floorplan tile-place tile-detail-place tile-eq tile-lef top-synth clean-tile
.PHONY: tile-cts tile-grt tile-route tile-final tile-views tile-clock-check tile-scan-check top-scan-check
all: ci-flow
ci-flow: tile-synth tile-place tile-eq

include eco/min_range/source.mk
include eco/discard_irq/source.mk
include eco/mbist/source.mk
include eco/crossing/source.mk
include eco/fast/source.mk
-include $(sort $(wildcard tools/*.mk))
include model/cases.mk
include scripts/spare/check.mk
include scripts/ir/ir.mk

clean-tile:
	rm -rf $(BUILD)/tile/orfs $(BUILD)/tile/*.odb $(BUILD)/tile/*.def $(BUILD)/tile/*.sha1 $(BUILD)/synth/ddn_tile

# hand-off views of both levels, with the tile models' accuracy against flat timing (tools/handoff.mk)
.PHONY: handoff signoff
handoff: $(HANDOFF_VIEWS)
	cd $(HANDOFF) && ls -R ddn_tile ddn_top model_accuracy

# floorplan and scan targets of the routed top
.PHONY: top-floorplan-check
top-floorplan-check: top-final
	$(PYTHON_EXE) scripts/check_floorplan.py top $(BUILD)/top/6_final.def --config flow/top/config.mk

# Every level from RTL to GDS, release 1.2's ECO on the routed top, release 1.3's spare cells on the
# routed tile and ECO top, release 1.4's metal-only change on the 1.3 top, release 1.5's new top with
# the memory test, release 1.6's tile and top at 150 MHz, the project's own checks, then the sign-off
# of every configuration, each with its hand-off constraints read back against it, and both tops'
# power and drop on a memory test's activity. The constraints select their mode from DDN_MODE (func or
# shift), as the sign-off configurations set it.
#
# Release 1.1's levels, release 1.3's tile and release 1.5's pin list come first, since both later
# builds read them. Releases 1.2 to 1.5 and
# release 1.6 are then built in two makes side by side. The sign-offs and the strict antenna decks then
# run two at a time, each top after the sign-off of the tile whose report it reads: a top's sign-off
# holds up to 11 GB, and four at once (runs/26) and then three (runs/27) ran out of the machine's 47 GB,
# the kernel killing a check's process. Every tool and
# sign-off keeps THREADS threads. A failed check does not stop the others, and the status is that of
# the whole.
SIGNOFF_BASE = top-final tile-clock-check top-scan-check spare-tile $(BUILD)/mbist/pin_places.tcl $(ANTENNA)/strict.drc
SIGNOFF_EARLIER := handoff top-clock-check fourstate-check model-test \
  top-floorplan-check antenna-self-test inside-check eco-checks eco-inside-check \
  spare-final spare-check spare-check-failing spare-checks \
  metal-final metal-pictures metal-inside-check metal-checks \
  mbist-final mbist-picture mbist-inside-check mbist-fault-check mbist-fault-netlist-check mbist-fault-final-check \
  mbist-checks mbist-enable-timing
SIGNOFF_FAST := fast-tile-final fast-tile-picture fast-top-final fast-top-picture fast-checks
SIGNOFF_RUNS := $(addprefix signoff-,ddn_tile ddn_top ddn_top_eco ddn_tile_spare ddn_top_spare ddn_top_metal \
  ddn_top_mbist ddn_tile_150 ddn_top_150 ddn_top_150_drc) \
  top-antenna-strict metal-antenna-strict mbist-antenna-strict fast-antenna-strict
SIGNOFF_JOBS := 2
SIGNOFF_LOGS := $(BUILD)/signoff-logs

.PHONY: signoff signoff-earlier signoff-fast $(SIGNOFF_RUNS)
signoff:
	$(MAKE) --no-print-directory $(SIGNOFF_BASE)
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	$(MAKE) --no-print-directory -k signoff-earlier > $(SIGNOFF_LOGS)/earlier.log 2>&1 & earlier=$$!; \
	$(MAKE) --no-print-directory -k signoff-fast > $(SIGNOFF_LOGS)/fast.log 2>&1 || status=1; \
	wait $$earlier || status=1; \
	grep -h '^make.*\*\*\*' $(SIGNOFF_LOGS)/earlier.log $(SIGNOFF_LOGS)/fast.log || true; \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) $(SIGNOFF_RUNS) || status=1; \
	echo "make signoff: status $$status"; \
	exit $$status

signoff-earlier: $(SIGNOFF_EARLIER)
signoff-fast: $(SIGNOFF_FAST)

# $(1) configuration, $(2) options: one sign-off, its log kept, with the verdict as its status
define signoff_run
	signoff run signoff/$(1).toml -j $(THREADS) $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1 || { tail -n 30 $(SIGNOFF_LOGS)/$(1).log; exit 1; }
	tail -n 1 $(SIGNOFF_LOGS)/$(1).log
endef

signoff-ddn_tile:
	$(call signoff_run,ddn_tile,)

signoff-ddn_top: signoff-ddn_tile
	$(call signoff_run,ddn_top,)
	$(MAKE) --no-print-directory -j 1 handoff-sdc-check

signoff-ddn_top_eco: signoff-ddn_tile
	$(call signoff_run,ddn_top_eco,)
	$(MAKE) --no-print-directory -j 1 eco-handoff-sdc-check

signoff-ddn_tile_spare:
	$(call signoff_run,ddn_tile_spare,)

signoff-ddn_top_spare: signoff-ddn_tile_spare signoff-ddn_top_eco
	$(call signoff_run,ddn_top_spare,)
	$(MAKE) --no-print-directory -j 1 spare-handoff-sdc-check spare-margins

signoff-ddn_top_metal: signoff-ddn_top_spare
	$(call signoff_run,ddn_top_metal,)
	$(MAKE) --no-print-directory -j 1 metal-handoff-sdc-check metal-margins

signoff-ddn_top_mbist: signoff-ddn_tile_spare
	$(call signoff_run,ddn_top_mbist,--release)
	$(MAKE) --no-print-directory -j 1 mbist-handoff-sdc-check mbist-test-power

signoff-ddn_tile_150:
	$(call signoff_run,ddn_tile_150,--release)

signoff-ddn_top_150: signoff-ddn_tile_150 signoff-ddn_top_mbist
	$(call signoff_run,ddn_top_150,--release)
	$(MAKE) --no-print-directory -j 1 fast-handoff-sdc-check fast-test-power ir-points
	$(MAKE) --no-print-directory -j 1 ir-points IR_POINTS_RELEASE=1.6

# the 1.6 top against the kit's extra rules, which its whole sign-off leaves out
signoff-ddn_top_150_drc: signoff-ddn_tile_150
	$(call signoff_run,ddn_top_150_drc,--only drc --out $(BUILD)/signoff/ddn_top_150_drc)

# The spare check of each 1.3 level, which also lists every spare for later metal changes, and the
# check seen to fail on a copy of the tile with one cluster taken out.
SPARE_CHECK_LEVEL = $(PYTHON_EXE) $(SPARE_CHECK) $< --cluster flow/spare/cluster.txt --list $@.part
.PHONY: spare-check spare-check-failing
spare-check: $(SPARE_TILE)/spares.txt $(SPARE_TOP)/spares.txt

$(SPARE_TILE)/spares.txt: $(SPARE_TILE)/6_final.def $(SPARE_CHECK) flow/spare/cluster.txt
	$(SPARE_CHECK_LEVEL) --lef $(STDCELL_LEF) --distance $(SPARE_TILE_DISTANCE) | tee $(SPARE_TILE)/spare_check.txt
	mv $@.part $@

$(SPARE_TOP)/spares.txt: $(SPARE_TOP)/6_final.def $(SPARE_CHECK) flow/spare/cluster.txt
	$(SPARE_CHECK_LEVEL) --lef $(SPARE_TOP_LEFS) --distance $(SPARE_TOP_DISTANCE) | tee $(SPARE_TOP)/spare_check.txt
	mv $@.part $@

spare-check-failing: $(SPARE_TILE)/6_final.def
	$(MAKE) --no-print-directory spare-check-self-test SPARE_CHECK_DEF=$< SPARE_CHECK_LEFS=$(STDCELL_LEF) \
	  SPARE_CHECK_DISTANCE=$(SPARE_TILE_DISTANCE) SPARE_CHECK_DIR=$(BUILD)/spare-checks/self-test

# The tile's abstract carries no antenna areas, so the stock antenna check passes nets into the tiles
# whatever their ratio. This stricter copy of the kit's antenna deck, generated from the installed kit
# into the build folder, counts no driver as a diode and reads the top's merged GDS.
ANTENNA := $(BUILD)/top/antenna
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_RATIO_LIMIT := 220
.PHONY: top-antenna-strict
top-antenna-strict: $(ANTENNA)/antenna.lyrdb
	$(PYTHON_EXE) scripts/antenna_markers.py $< --limit $(ANTENNA_RATIO_LIMIT) | tee $(ANTENNA)/summary.txt

$(ANTENNA)/strict.drc: $(ANTENNA_DECKS)/antenna.drc
	mkdir -p $(ANTENNA)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.part
	grep -q '"d" => diode' $@.part
	mv $@.part $@

# $(1) GDS, $(2) top cell, $(3) report, $(4) log; the deck takes paths from the GDS's folder, so all are absolute
define strict_antenna
	klayout -b -r $(ANTENNA)/strict.drc -rd input=$(abspath $(1)) -rd topcell=$(2) -rd threads=$(THREADS) \
	  -rd report=$(abspath $(3)) > $(4) 2>&1
endef

$(ANTENNA)/antenna.lyrdb: $(BUILD)/top/ddn_top.gds $(ANTENNA)/strict.drc
	$(call strict_antenna,$<,ddn_top,$@.part,$(ANTENNA)/antenna.log)
	mv $@.part $@

# the deck and the judgement must flag one gate under a large Metal1 plate
.PHONY: antenna-self-test
antenna-self-test: $(ANTENNA)/strict.drc
	mkdir -p $(ANTENNA)/self_test
	$(PYTHON_EXE) scripts/antenna_markers.py --bad-layout $(ANTENNA)/self_test/bad.gds
	$(call strict_antenna,$(ANTENNA)/self_test/bad.gds,bad,$(ANTENNA)/self_test/bad.lyrdb,$(ANTENNA)/self_test/bad.log)
	! $(PYTHON_EXE) scripts/antenna_markers.py $(ANTENNA)/self_test/bad.lyrdb --limit $(ANTENNA_RATIO_LIMIT)

# Power and static drop of the 1.5 top on the activity of a memory test, by sign-off's own analysis on
# the window of the test (signoff/ddn_top_mbist_test.toml), judged against the top's drop limit.
MBIST_TEST_POWER := $(BUILD)/mbist-power
.PHONY: mbist-test-power
mbist-test-power: $(BUILD)/mbist/6_final.odb $(CROSSING_SRC)/patched.sha1
	signoff run signoff/ddn_top_mbist_test.toml --only power,ir --out $(MBIST_TEST_POWER) | tee $(MBIST_TEST_POWER).log
	grep -q '^PASS  power' $(MBIST_TEST_POWER).log
	grep -q '^PASS  ir' $(MBIST_TEST_POWER).log
	grep '^figures:' $(MBIST_TEST_POWER).log
