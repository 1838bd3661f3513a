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

.PHONY: inside-check eco-inside-check metal-inside-check
inside-check eco-inside-check metal-inside-check:
	mkdir -p $(INSIDE_DIR)
	while read -r args; do \
	  name=$$(echo $$args | tr -d '+' | tr ' =' '__'); \
	  $(POPPY) sim --top ddn_tb_inside $(POPPY_OPTIONS) $(INSIDE_RTL) $(INSIDE_MODELS) $(INSIDE_TB)/ddn_tb.sv \
	    $(INSIDE_TB)/ddn_tb_assertions.sv $(INSIDE_TB)/inside/ddn_tb_inside.sv $$args $(INSIDE_ARGS) > $(INSIDE_DIR)/$$name.log 2>&1 \
	    && grep -q '^BENCH PASS$$' $(INSIDE_DIR)/$$name.log && ! grep -q 'BENCH FAIL' $(INSIDE_DIR)/$$name.log \
	    || { echo "$$name: FAIL (log in $(INSIDE_DIR)/$$name.log)"; exit 1; }; \
	  echo "$$name: $$(tail -n 1 $(INSIDE_DIR)/$$name.log)"; \
	done < $(INSIDE_RUNS)
