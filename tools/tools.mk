# Tool names and command lines, the only place that holds them

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

# Thread counts
SYNTH_THREADS ?= 4
PNR_THREADS   ?= 4
EQ_THREADS    ?= 4

# Synthesis, with its settings in SYNTH_* variables of the environment
SYNTH_CMD = $(GATESYN) $(TOOLS_DIR)/synth.tcl

# Cell counts: $(call count_cells,TOP,CELL_LIBS,MACRO_LIBS,OUT,NETLIST)
count_cells = $(GATESYN) counts $(addprefix --lib ,$(2)) --macro-lib "$(3)" --top $(1) -o $(4) $(5)

# Place and route, running an OpenROAD Tcl script: $(PNR_CMD) SCRIPT
PNR_CMD = $(LAYPNR) -no_init -no_splash -exit -threads $(PNR_THREADS)

# The tree builder's own options. CTS_GATE_COPIES=1 lets it copy clock gates
# and size each copy for its registers; the flow leaves it off
# (runs/port_window.rst).
CTS_GATE_COPIES ?= 0
CTS_TOOL_ARGS = $(if $(filter 1,$(CTS_GATE_COPIES)),-clone_clock_gates)

# Static timing of a netlist
STA_CMD = $(LAYPNR) -no_init -no_splash -exit -threads $(PNR_THREADS)

# Simulation: $(SIM_CMD) -f FILES.f --top tb --seed N
SIM_CMD = $(POPPY) sim

# Equivalence of a netlist against the RTL in functional mode, without the
# scan outputs: $(call equivalence,TOP,LIBS,BOXES,CLOCKS,GUARD,NETLIST,STAGES,RTL,DIR).
# Where partitions stand as boxes, their scan inputs are left out on both
# sides, since the layout chains them through the top's own flops.
# The checker refuses paths through links and inputs in its own folder, so
# DIR is a real path and the inputs go one folder below it.
EQ_CMD = $(EQCHECK) --config
eq_comma := ,
eq_list = $(subst $(eval) ,$(eq_comma) ,$(foreach item,$(1),'$(item)'))
define equivalence
	rm -rf $(9)
	mkdir -p $(9)/in
	$(GATESYN) ref --threads $(SYNTH_THREADS) --top $(1) $(addprefix --lib ,$(2)) \
	    $(addprefix --blackbox ,$(3)) --remove-port scan_out --findings $(9)/in/findings.txt \
	    -o $(9)/in/ref.v $(8) > $(9)/ref.log 2>&1 || { tail -20 $(9)/ref.log; exit 1; }
	tclsh $(TOOLS_DIR)/eqcheck/drop_ports.tcl $(6) $(1) scan_out > $(9)/in/net.v
	$(if $(3),for design in ref net; do \
	    tclsh $(TOOLS_DIR)/eqcheck/unhook_pins.tcl $(9)/in/$$design.v scan_in > $(9)/in/$$design.unhooked \
	        && mv $(9)/in/$$design.unhooked $(9)/in/$$design.v || exit 1; done)
	cp -r $(7) $(9)/in/stages
	sed -e "s|@TOP@|$(1)|g" -e "s|@RULE@|$(5)|" -e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@WALL@|$(EQ_WALL_S)|" \
	    -e "s|@CLOCKS@|$(call eq_list,$(4))|" -e "s|@LIBS@|$(call eq_list,$(2))|" \
	    $(TOOLS_DIR)/eqcheck/level.yaml.in > $(9)/job.yaml
	cd $(9) && { $(EQ_CMD) job.yaml > run.log 2>&1; status=$$?; tail -3 run.log; \
	    echo "equivalence of $(6) with the RTL of $(1): exit $$status"; exit $$status; }
endef
EQ_WALL_S ?= 3600

export GATESYN LAYPNR POPPY EQCHECK
export SYNTH_THREADS PNR_THREADS EQ_THREADS
export SYNTH_CMD PNR_CMD STA_CMD SIM_CMD EQ_CMD
export CTS_TOOL_ARGS
