# Release 1.5's fault bench in the simulator, which plants faults in the SRAM models from outside the design and
# checks each macro's flag, on the patched RTL and on netlists of the 1.5 top. sim.mk, read after this file, names
# the simulator and the models and defines bench_runs, so they are used in recipes alone.
MBIST_TB = $(CROSSING_SRC)/tb
MBIST_FAULT_BENCH = $(MBIST_TB)/mbist/ddn_tb_mbist.sv $(MBIST_TB)/mbist/ddn_tb_mbist_probe.sv

# the netlist of the 1.5 top (the synthesized one, or the layout's $(BUILD)/mbist/6_final.v by NETLIST=), and
# the 1.3 tile's netlist for its tile instances
NETLIST ?= $(MBIST)/synth/synth.v
MBIST_TILE_NETLIST ?= $(SPARE_TILE)/6_final.v
MBIST_NETLIST_DIR = $(MBIST)/fault-netlist/$(basename $(notdir $(NETLIST)))

.PHONY: mbist-fault-check mbist-fault-netlist-check

mbist-fault-check: $(CROSSING_SRC)/patched.sha1
	$(call bench_runs,$(MBIST)/fault,ddn_tb_mbist,$(MBIST_TB)/mbist/runs.txt,$(MBIST_RTL) $(INSIDE_MODELS) \
	  $(MBIST_FAULT_BENCH),)

# from an unknown start, with the kit's cell models and its functional SRAM model
mbist-fault-netlist-check: $(NETLIST) $(CROSSING_SRC)/patched.sha1
	test -f $(MBIST_TILE_NETLIST) || { echo "no tile netlist $(MBIST_TILE_NETLIST)"; exit 1; }
	$(call bench_runs,$(MBIST_NETLIST_DIR),ddn_tb_mbist,$(MBIST_TB)/mbist/runs.txt,$(INSIDE_MODELS) \
	  $(MBIST_TILE_NETLIST) $(NETLIST) $(MBIST_FAULT_BENCH),)

# the fault bench on the routed 1.5 top's netlist, as sign-off's bench runs it on the final netlist too
.PHONY: mbist-fault-final-check
mbist-fault-final-check: $(BUILD)/mbist/6_final.odb
	$(MAKE) --no-print-directory mbist-fault-netlist-check NETLIST=$(BUILD)/mbist/6_final.v
