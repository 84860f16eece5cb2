# Tool commands for the Tomura-QM build

THREADS := 4
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Synthesis: $(1) is the output folder, $(2) the parameter settings of the top, $(3) the sources
# (the RTL when left out)
define run_synthesis
	mkdir -p $(1)
	env SYNTH_TOP=$(TOP) SYNTH_OUT=$(abspath $(1)) SYNTH_LIB_DIR=$(LIB_DIR) SYNTH_THREADS=$(THREADS) \
	    SYNTH_PARAMETERS="$(2)" SYNTH_SOURCES="$(or $(3),$(RTL))" SYNTH_SDC_DIR=/opt/signoff SYNTH_SDC=constraints/$(TOP).sdc \
	    gatesyn tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	grep -h FLOW-040 $(1)/synth.log
endef

# Layout: $(1) is a flow script, $(2) its log
define run_layout
	mkdir -p $(dir $(2))
	env FLOW_BUILD=$(abspath $(BUILD)) laypnr -exit $(1) > $(2) 2>&1 || { grep -v ORD-2011 $(2) | tail -20; exit 1; }
endef


# Equivalence of a netlist with the RTL, with scan held off and scan_out taken off both sides.
# $(1) is the netlist. With $(2), a frozen netlist stands as the reference in place of the RTL, in
# folder $(3), and the synthesis hints are left out because both sides carry the layout's names.
# The checker refuses linked paths and inputs in its own folder, so it runs in the real folder with the
# inputs one level below.
EQUIV_DIR = $(realpath $(BUILD))/$(or $(3),equiv)
define run_equivalence
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(TOP) --remove-port scan_out -o $(EQUIV_DIR)/in/ref.v \
	    $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) $(or $(2),$(RTL)) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 tools/remove_scan_out.py $(1) $(EQUIV_DIR)/in/net.v
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@LIBS@|$(subst $(space),$(comma) ,$(EQUIV_LIBS))|' \
	    $(if $(2),-e '/@HINTS@/d',-e 's|@HINTS@|$(realpath $(BUILD))/synth/stages|') tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; exit $$status
endef
comma := ,
space := $(subst ,, )
EQUIV_LIBS = $(wildcard $(foreach flavour,R L SL,$(LIB_DIR)/asap7sc7p5t_*_$(flavour)VT_SS_nldm_2*.lib*)) \
    $(foreach memory,$(MEMORIES),$(LIB_DIR)/$(memory).lib)

# Simulation models of the kit cells that the RTL instantiates, for local simulator runs.
# Clock gates get no model from Liberty, so rtl/models/cells holds that one.
CELL_MODELS := $(BUILD)/sim/cells.v
$(CELL_MODELS):
	mkdir -p $(@D)
	gatesyn models $(foreach lib,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*),--lib $(lib)) -o $@ > $(@D)/models.log 2>&1

# Models of every cell flavour that the placed netlist holds
NETLIST_MODELS := $(BUILD)/sim/netlist_cells.v
$(NETLIST_MODELS):
	mkdir -p $(@D)
	gatesyn models $(foreach lib,$(wildcard $(foreach flavour,R L SL,$(LIB_DIR)/asap7sc7p5t_*_$(flavour)VT_SS_nldm_2*.lib*)),--lib $(lib)) \
	    -o $@ > $(@D)/netlist_models.log 2>&1 || { tail -20 $(@D)/netlist_models.log; rm -f $@; exit 1; }

# Simulation in four states: $(1) is the file list with the top module tb, or the top that $(4)
# names, $(2) the log and $(3) the check's name. The log is shown as the run goes. An $error in the
# testbench also stops the run with an error.
define run_simulation
	poppy sim -f $(1) --top $(or $(4),tb) -nospecify --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS) 2>&1 \
	    | tee $(2) || { echo "$(3): FAIL, the simulation stopped with an error (log in $(2))"; exit 1; }
endef
