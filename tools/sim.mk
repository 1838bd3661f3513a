POPPY := poppy
POPPY_OPTIONS := --seed 1 --threads 1 -nospecify +define+FUNCTIONAL --timescale 1ns/1ps
KIT_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

.PHONY: fourstate-check

# four-state control outputs of ddn_top after reset; FOURSTATE_REPLACE takes RTL files to stand in
FOURSTATE_DIR := $(BUILD)/fourstate
FOURSTATE_REPLACE ?=

fourstate-check:
	tclsh scripts/fourstate/fourstate.tcl $(foreach file,$(FOURSTATE_REPLACE),-replace $(file)) $(FOURSTATE_DIR) \
	  $(POPPY) sim --top fourstate_tb $(POPPY_OPTIONS)

# scan shift of the routed tile from an unknown state, with the kit's cell models
SCAN_SIM := $(TILE)/scan_shift
SCAN_NETLIST ?= $(TILE)/6_final.v

tile-scan-check: $(TILE)/6_final.odb
	mkdir -p $(SCAN_SIM)
	$(POPPY) sim --top scan_shift_tb $(POPPY_OPTIONS) $(KIT_CELL_MODELS)/sg13g2_udp.v \
	  $(KIT_CELL_MODELS)/sg13g2_stdcell.v $(SCAN_NETLIST) $(RTL_PACKAGE) scripts/scan_shift/scan_shift_tb.sv \
	  +chains=$(TILE)/scan_chains.txt | tee $(SCAN_SIM)/result.txt

# The same for the routed top, with SCAN_NETLIST in the tile instances and the kit's functional SRAM
# model. top.mk, which names the top's folder, is read after this file, so the prerequisite spells it out.
SCAN_TOP_SIM := $(BUILD)/scan-top
SCAN_TOP_NETLIST ?= $(BUILD)/top/6_final.v
SCAN_TOP_CHAINS ?= $(BUILD)/top/scan_chains.txt
KIT_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

top-scan-check: $(BUILD)/top/6_final.odb $(TILE)/6_final.odb
	mkdir -p $(SCAN_TOP_SIM)
	$(POPPY) sim --top scan_shift_tb -G TOP=1 $(POPPY_OPTIONS) $(KIT_CELL_MODELS)/sg13g2_udp.v \
	  $(KIT_CELL_MODELS)/sg13g2_stdcell.v $(KIT_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(KIT_SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(SCAN_NETLIST) $(SCAN_TOP_NETLIST) \
	  $(RTL_PACKAGE) scripts/scan_shift/scan_shift_tb.sv \
	  +chains=$(SCAN_TOP_CHAINS) +tile_chains=$(TILE)/scan_chains.txt | tee $(SCAN_TOP_SIM)/result.txt

# The bench's runs with the SRAM reads, read register loads and exchange loads checked inside the
# design against the schedule. Sign-off keeps its bench outside the design, so this build is separate.
INSIDE_DIR := $(BUILD)/inside
INSIDE_MODELS := $(KIT_SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(KIT_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_CELL_MODELS)/sg13g2_udp.v $(KIT_CELL_MODELS)/sg13g2_stdcell.v
INSIDE_RTL ?= $(RTL_TOP)
INSIDE_TB ?= tb
INSIDE_RUNS ?= $(INSIDE_TB)/runs.txt
INSIDE_ARGS ?= +period_ns=7.5

# release 1.2 on its patched RTL, bench and runs, every run with the patched cases
eco-inside-check: private INSIDE_DIR = $(ECO_CHECKS)/inside
eco-inside-check: private INSIDE_RTL = $(ECO_RTL)
eco-inside-check: private INSIDE_TB = $(ECO_SRC)/tb
eco-inside-check: private INSIDE_ARGS += +cases=$(ECO_SRC)/tests/cases
eco-inside-check: $(ECO_SRC)/patched.sha1

# release 1.4 in the same way, on the patches of both releases
metal-inside-check: private INSIDE_DIR = $(DISCARD)/inside
metal-inside-check: private INSIDE_RTL = $(addprefix $(DISCARD_SRC)/,$(RTL_TOP))
metal-inside-check: private INSIDE_TB = $(DISCARD_SRC)/tb
metal-inside-check: private INSIDE_ARGS += +cases=$(DISCARD_SRC)/tests/cases
metal-inside-check: $(DISCARD_SRC)/patched.sha1

# release 1.5 in the same way, on the patches of all three releases and the crossing mends
mbist-inside-check: private INSIDE_DIR = $(MBIST)/inside
mbist-inside-check: private INSIDE_RTL = $(MBIST_RTL)
mbist-inside-check: private INSIDE_TB = $(CROSSING_SRC)/tb
mbist-inside-check: private INSIDE_ARGS += +cases=$(CROSSING_SRC)/tests/cases
mbist-inside-check: $(CROSSING_SRC)/patched.sha1

# $(1) folder, $(2) top, $(3) runs file, $(4) sources, $(5) plusargs after each run's own. A run passes on a line
# BENCH PASS and no BENCH FAIL; a run that does not build or prints nothing fails, and so does a runs file without
# a run.
define bench_runs
	mkdir -p $(1)
	count=0; \
	while read -r args; do \
	  name=$$(echo $$args | tr -d '+' | tr ' =' '__'); \
	  start=$$(date +%s); \
	  $(POPPY) sim --top $(2) $(POPPY_OPTIONS) $(4) $$args $(5) > $(1)/$$name.log 2>&1 \
	    && grep -q '^BENCH PASS$$' $(1)/$$name.log && ! grep -q 'BENCH FAIL' $(1)/$$name.log \
	    || { echo "$$name: FAIL (log in $(1)/$$name.log)"; exit 1; }; \
	  echo "$$name: $$(grep -B 1 '^BENCH PASS$$' $(1)/$$name.log | head -n 1), $$(( $$(date +%s) - start )) s"; \
	  count=$$((count + 1)); \
	done < $(3); \
	test $$count -gt 0 || { echo "no run in $(3)"; exit 1; }
endef

.PHONY: inside-check eco-inside-check metal-inside-check mbist-inside-check
inside-check eco-inside-check metal-inside-check mbist-inside-check:
	$(call bench_runs,$(INSIDE_DIR),ddn_tb_inside,$(INSIDE_RUNS),$(INSIDE_RTL) $(INSIDE_MODELS) $(INSIDE_TB)/ddn_tb.sv \
	  $(INSIDE_TB)/ddn_tb_assertions.sv $(INSIDE_TB)/inside/ddn_tb_inside.sv,$(INSIDE_ARGS))
