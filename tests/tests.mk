# Simulations of the placed netlists: scan shift through every chain, and
# both resets from an unknown state. SIM_CMD comes from tools/tools.mk.

ifndef SIM_CMD
$(error SIM_CMD is not set: the simulator command comes from tools/tools.mk)
endif

BUILD        ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SCAN_LEVELS  := ba_lane ba_parser camden_ba
SIM_OUT      := $(BUILD)/scan_sim

# The top's netlist holds the partitions as instances, so it needs theirs too
placed_netlists = $(foreach level,$(if $(filter camden_ba,$(1)),camden_ba ba_parser ba_lane,$(1)),$(BUILD)/$(level)/3_place.v)

.PHONY: scan-shift scan-shift-all xreset $(addprefix scan-shift-,$(SCAN_LEVELS))

# make scan-shift LEVEL=ba_parser
scan-shift: scan-shift-$(LEVEL)
scan-shift-all: $(addprefix scan-shift-,$(SCAN_LEVELS))

# Every level's routed netlist, as make signoff runs it
.PHONY: scan-shift-final
scan-shift-final:
	@$(MAKE) --no-print-directory -k scan-shift-all SCAN_NETLIST=6_final

# SCAN_NETLIST=6_final shifts through the routed netlists, which it does
# not build
SCAN_NETLIST ?= 3_place
$(foreach level,$(SCAN_LEVELS),$(eval scan-shift-$(level): $(if $(filter 3_place,$(SCAN_NETLIST)),$(call placed_netlists,$(level)))))
$(addprefix scan-shift-,$(SCAN_LEVELS)): scan-shift-%:
	@SIM_CMD="$(SIM_CMD)" PLATFORM_DIR=$(PLATFORM_DIR) NETLIST_DIR=$(BUILD) NETLIST_STAGE=$(SCAN_NETLIST) \
	    OUT_DIR=$(SIM_OUT)/$*_$(SCAN_NETLIST) bash tests/scan/run_scan_shift.sh $*

# The reset simulation takes the routed netlists of every level once the top
# is routed, and the placed ones until then (make xreset XRESET_NETLIST=3_place).
# It builds none of them, and fails on a missing one.
XRESET_NETLIST ?= $(if $(wildcard $(BUILD)/camden_ba/6_final.v),6_final,3_place)
xreset:
	@SIM_CMD="$(SIM_CMD)" PLATFORM_DIR=$(PLATFORM_DIR) NETLIST_DIR=$(BUILD) NETLIST_STAGE=$(XRESET_NETLIST) \
	    OUT_DIR=$(SIM_OUT)/xreset bash tests/xreset/run_xreset.sh

# The top-level testbench on the RTL, or on a modified copy of it
# (make bench BENCH_RTL=build/scratch/rtl), with every run of design.json
BENCH_RTL ?= rtl
.PHONY: bench
bench:
	@bash tests/run_bench.sh -r $(BENCH_RTL) -o $(BUILD)/bench
