# Release 1.5's memory test in the simulator: the bench's runs with the checks inside the design, and the fault
# bench, which plants faults in the SRAM models from outside the design and checks each macro's flag, on the
# patched RTL and on netlists of the 1.5 top. sim.mk, read after this file, names the simulator and the models, so
# they are used in recipes alone.
MBIST_TB = $(MBIST_SRC)/tb
MBIST_FAULT_BENCH = $(MBIST_TB)/mbist/ddn_tb_mbist.sv $(MBIST_TB)/mbist/ddn_tb_mbist_probe.sv

# the netlist of the 1.5 top (the synthesized one, or the layout's $(BUILD)/mbist/6_final.v by NETLIST=), and
# the 1.3 tile's netlist for its tile instances
NETLIST ?= $(MBIST)/synth/synth.v
MBIST_TILE_NETLIST ?= $(SPARE_TILE)/6_final.v
MBIST_NETLIST_DIR = $(MBIST)/fault-netlist/$(basename $(notdir $(NETLIST)))

# $(1) folder, $(2) top, $(3) runs file, $(4) sources, $(5) plusargs after each run's own. A run passes on a line
# BENCH PASS and no BENCH FAIL; a run that does not build or prints nothing fails, and so does a runs file without
# a run.
define mbist_runs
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

.PHONY: mbist-inside-check mbist-fault-check mbist-fault-netlist-check

# the twelve runs of the bench on the patched RTL, bench and cases, as metal-inside-check does for release 1.4
mbist-inside-check: $(MBIST_SRC)/patched.sha1
	$(call mbist_runs,$(MBIST)/inside,ddn_tb_inside,$(MBIST_TB)/runs.txt,$(MBIST_RTL) $(INSIDE_MODELS) \
	  $(MBIST_TB)/ddn_tb.sv $(MBIST_TB)/ddn_tb_assertions.sv $(MBIST_TB)/inside/ddn_tb_inside.sv,\
	  +period_ns=7.5 +cases=$(MBIST_SRC)/tests/cases)

mbist-fault-check: $(MBIST_SRC)/patched.sha1
	$(call mbist_runs,$(MBIST)/fault,ddn_tb_mbist,$(MBIST_TB)/mbist/runs.txt,$(MBIST_RTL) $(INSIDE_MODELS) \
	  $(MBIST_FAULT_BENCH),)

# from an unknown start, with the kit's cell models and its functional SRAM model
mbist-fault-netlist-check: $(NETLIST) $(MBIST_SRC)/patched.sha1
	test -f $(MBIST_TILE_NETLIST) || { echo "no tile netlist $(MBIST_TILE_NETLIST)"; exit 1; }
	$(call mbist_runs,$(MBIST_NETLIST_DIR),ddn_tb_mbist,$(MBIST_TB)/mbist/runs.txt,$(INSIDE_MODELS) \
	  $(MBIST_TILE_NETLIST) $(NETLIST) $(MBIST_FAULT_BENCH),)

# the fault bench on the routed 1.5 top's netlist, as sign-off's bench runs it on the final netlist too
.PHONY: mbist-fault-final-check
mbist-fault-final-check: $(BUILD)/mbist/6_final.odb
	$(MAKE) --no-print-directory mbist-fault-netlist-check NETLIST=$(BUILD)/mbist/6_final.v
