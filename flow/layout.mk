# Layout stages of each level, from the netlist to global placement with scan,
# and global routing of the partitions.
# The top Makefile includes this file after tools/tools.mk, which gives
# PNR_CMD. Each stage reads the previous stage's database and is run again
# only when the content of one of its inputs changes.

ifndef PNR_CMD
$(error PNR_CMD is not set: the place-and-route command comes from tools/tools.mk)
endif

BUILD        ?= build
# Floorplan choices of the outline: aspect50 is the 5:1 strip of release 1.1,
# aspect55 the 5.5:1 strip of release 1.0.1 (flow/outline/)
OUTLINE      ?= aspect50
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD     ?= openroad
LAYOUT_LEVELS := ba_lane ba_parser camden_ba
PARTITIONS    := ba_lane ba_parser

# Settings by level
NETLIST_ba_lane   ?= $(BUILD)/ba_lane/synth.v
NETLIST_ba_parser ?= $(BUILD)/ba_parser/synth.v
NETLIST_camden_ba ?= $(BUILD)/camden_ba/synth.v
SDC_ba_lane   ?= sdc/ba_lane.func.sdc
SDC_ba_parser ?= sdc/ba_parser.func.sdc
SDC_camden_ba ?= sdc/camden_ba.func.sdc
KIND_ba_lane   := partition
KIND_ba_parser := partition
KIND_camden_ba := top
DENSITY_ba_lane   ?= 0.72
DENSITY_ba_parser ?= 0.60
DENSITY_camden_ba ?= 0.55
ROUTABILITY_ba_lane   ?= 1
ROUTABILITY_ba_parser ?= 0
ROUTABILITY_camden_ba ?= 0

# The top places the partitions from their abstracts
BLOCK_LEFS_camden_ba = $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/views/$(block).lef)
BLOCK_LIBS_camden_ba = $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/views/$(block)_SS.lib)

FLOW_COMMON := flow/common/libraries.tcl flow/common/macro_utils.tcl

layout_env = FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=$(1) RESULTS=$(BUILD)/$(1) OUTLINE=$(OUTLINE) \
    NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) LEVEL_KIND=$(KIND_$(1)) PLACE_DENSITY=$(DENSITY_$(1)) PLACE_ROUTABILITY=$(ROUTABILITY_$(1)) \
    BLOCK_LEFS="$(BLOCK_LEFS_$(1))" BLOCK_LIBS="$(BLOCK_LIBS_$(1))"

# A stage's record of its inputs: the hash of every input file and the
# settings. It is rewritten only when that content changes, so the stage
# behind it runs again only then.
# $(1) record, $(2) input files, $(3) settings
define input_record
$(1): $(2) layout-always
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(1) level, $(2) stage script, $(3) log name
define run_stage
	$(call layout_env,$(1)) $(PNR_CMD) flow/common/$(2) > $(BUILD)/$(1)/$(3).log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/$(3).log; exit 1; }
endef

define layout_level
# Floorplan: die, macros, pins, scan flops
$(eval $(call input_record,$(BUILD)/$(1)/2_floorplan.inputs, \
    $(NETLIST_$(1)) $(FLOW_COMMON) flow/common/floorplan.tcl flow/common/scan_swap.tcl \
    $(wildcard flow/$(1)/floorplan.tcl flow/$(1)/macros.tcl flow/$(1)/pins.tcl) flow/outline/$(OUTLINE).tcl $(BLOCK_LEFS_$(1)), \
    $(PNR_CMD) $(PLATFORM_DIR) OUTLINE=$(OUTLINE)))
$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.inputs
	$(call run_stage,$(1),floorplan.tcl,2_floorplan)

# Taps and power grid
$(eval $(call input_record,$(BUILD)/$(1)/2_power.inputs, \
    $(BUILD)/$(1)/2_floorplan.odb $(FLOW_COMMON) flow/common/power.tcl flow/common/pin_clearance.tcl \
    $(wildcard flow/$(1)/power.tcl), \
    $(PNR_CMD) $(KIND_$(1)) OUTLINE=$(OUTLINE)))
$(BUILD)/$(1)/2_power.odb: $(BUILD)/$(1)/2_power.inputs
	$(call run_stage,$(1),power.tcl,2_power)

# Global placement, scan chains, placement again
$(eval $(call input_record,$(BUILD)/$(1)/3_place.inputs, \
    $(BUILD)/$(1)/2_power.odb $(SDC_$(1)) $(FLOW_COMMON) flow/common/place.tcl flow/common/timing.tcl $(wildcard flow/$(1)/timing.tcl) \
    flow/common/scan_stitch.tcl flow/common/scan_enable_tree.tcl flow/$(1)/scan.tcl $(BLOCK_LIBS_$(1)) \
    flow/common/route_settings.tcl flow/common/placement_groups.tcl $(wildcard flow/$(1)/regions.tcl), \
    $(PNR_CMD) $(DENSITY_$(1)) $(ROUTABILITY_$(1)) OUTLINE=$(OUTLINE)))
$(BUILD)/$(1)/3_place.odb $(BUILD)/$(1)/3_place.def $(BUILD)/$(1)/3_place.v &: $(BUILD)/$(1)/3_place.inputs
	$(call run_stage,$(1),place.tcl,3_place)
	grep -E '^(worst slack|tns)' $(BUILD)/$(1)/3_place.log

# Picture of the placed level
$(BUILD)/$(1)/3_place.png: $(BUILD)/$(1)/3_place.def flow/common/picture.tcl $(BLOCK_LEFS_$(1))
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LEFS="$(BLOCK_LEFS_$(1))" \
	PICTURE_DEF=$$< PICTURE_PNG=$$@ PICTURE_WIDTH=$(if $(filter top,$(KIND_$(1))),2400,1000) \
	$(OPENROAD) -no_init -no_splash -exit flow/common/picture.tcl > $(BUILD)/$(1)/3_place_picture.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/3_place_picture.log; exit 1; }

.PHONY: floorplan-$(1) power-$(1) place-$(1) picture-$(1) layout-$(1)
floorplan-$(1): $(BUILD)/$(1)/2_floorplan.odb
power-$(1): $(BUILD)/$(1)/2_power.odb
place-$(1): $(BUILD)/$(1)/3_place.odb
picture-$(1): $(BUILD)/$(1)/3_place.png
layout-$(1): $(BUILD)/$(1)/3_place.odb $(BUILD)/$(1)/3_place.png
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_level,$(level))))

# Placed pictures for the documents, at most 2000 px wide and cut to 16
# colours so that each stays under 300 kB. The top is drawn at 2400 px and
# scaled down, because at 2000 px the viewer no longer draws its cells.
IMAGE_CONVERT ?= convert
DOC_IMAGES := doc/images/lane_placed.png doc/images/camden_ba_placed.png \
    doc/images/lane_routed.png doc/images/camden_ba_routed.png
doc/images/lane_placed.png: $(BUILD)/ba_lane/3_place.png
doc/images/camden_ba_placed.png: $(BUILD)/camden_ba/3_place.png
doc/images/lane_routed.png: $(BUILD)/ba_lane/6_final.png
doc/images/camden_ba_routed.png: $(BUILD)/camden_ba/6_final.png

# Pictures of the routed levels, drawn as the placed ones
$(foreach level,ba_lane camden_ba,$(eval $(BUILD)/$(level)/6_final.png: $(BUILD)/$(level)/6_final.def flow/common/picture.tcl $(BLOCK_LEFS_$(level)) ; \
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LEFS="$(BLOCK_LEFS_$(level))" \
	PICTURE_DEF=$$< PICTURE_PNG=$$@ PICTURE_WIDTH=$(if $(filter camden_ba,$(level)),2400,1000) \
	$(OPENROAD) -no_init -no_splash -exit flow/common/picture.tcl > $(BUILD)/$(level)/6_final_picture.log 2>&1))
$(DOC_IMAGES):
	@mkdir -p $(@D)
	$(IMAGE_CONVERT) $< -strip -resize '2000x>' -colors 16 -define png:compression-level=9 $@

# The README's picture of the assembled top, drawn from the top's GDS, with
# the H-tree's wires and the partitions' names taken from its DEF
doc/images/camden_ba_gds.png: $(BUILD)/camden_ba/6_final.gds $(BUILD)/camden_ba/6_final.def flow/common/gds_picture.py
	@mkdir -p $(@D)
	$(KLAYOUT) -zz -r flow/common/gds_picture.py -rd gds_file=$< -rd def_file=$(BUILD)/camden_ba/6_final.def \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd macro_lefs="$(MACRO_LEFS)" -rd png_file=$@ -rd width=2000

.PHONY: doc-images
doc-images: $(DOC_IMAGES) doc/images/camden_ba_gds.png

# Partition abstracts for the top, from the routed database where the
# partition has one and from the placed one until then. Each corner's model
# is written in a session of its own.
VIEW_CORNERS := SS TT FF
abstract_db = $(firstword $(wildcard $(BUILD)/$(1)/6_final.odb) $(BUILD)/$(1)/3_place.odb)
define partition_abstract
$(eval $(call input_record,$(BUILD)/$(1)/abstract.inputs, \
    $(call abstract_db,$(1)) $(SDC_$(1)) $(FLOW_COMMON) flow/common/abstract.tcl, $(PNR_CMD)))
$(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib) &: \
    $(BUILD)/$(1)/abstract.inputs
	for corner in $(VIEW_CORNERS); do \
	    CORNER=$$$$corner ABSTRACT_DB=$(call abstract_db,$(1)) $(call layout_env,$(1)) $(PNR_CMD) flow/common/abstract.tcl \
	        > $(BUILD)/$(1)/abstract_$$$$corner.log 2>&1 || { tail -30 $(BUILD)/$(1)/abstract_$$$$corner.log; exit 1; }; \
	    tail -1 $(BUILD)/$(1)/abstract_$$$$corner.log; \
	done
.PHONY: abstract-$(1)
abstract-$(1): $(BUILD)/$(1)/views/$(1).lef
endef

$(foreach level,$(PARTITIONS),$(eval $(call partition_abstract,$(level))))

# Clock arrival at a routed partition's registers and port registers, a report
# for the integration notes with no pass or fail of its own
define port_arrival
.PHONY: port-arrival-$(1)
port-arrival-$(1): $(BUILD)/$(1)/6_final.odb
	CORNERS="SS FF" $(call layout_env,$(1)) $(PNR_CMD) flow/common/port_arrival.tcl > $(BUILD)/$(1)/port_arrival.log 2>&1; \
	    status=$$$$?; grep -E '^(port arrival|Error)' $(BUILD)/$(1)/port_arrival.log; exit $$$$status
endef

$(foreach level,$(PARTITIONS),$(eval $(call port_arrival,$(level))))

# Floorplan and scan check of a placed level (CI holds the lane to it)
CHECK_LEVEL ?= ba_lane
.PHONY: layout check-floorplan layout-always
layout: $(foreach level,$(LAYOUT_LEVELS),layout-$(level))
check-floorplan: $(BUILD)/$(CHECK_LEVEL)/3_place.odb flow/check_floorplan.tcl
	$(call layout_env,$(CHECK_LEVEL)) $(PNR_CMD) flow/check_floorplan.tcl
layout-always:

# The floorplan check of every placed level, the top's aspect ratio included
.PHONY: check-floorplan-levels
check-floorplan-levels:
	@status=0; for level in $(LAYOUT_LEVELS); do \
	    if $(MAKE) --no-print-directory check-floorplan CHECK_LEVEL=$$level > $(BUILD)/$$level/check_floorplan.log 2>&1; then \
	        echo "floorplan check $$level: PASS"; \
	    else \
	        grep -E '^FAIL|Error' $(BUILD)/$$level/check_floorplan.log; echo "floorplan check $$level: FAIL"; status=1; \
	    fi; \
	done; exit $$status

# Global routing of a partition's tree stage database, which is what the
# routing stage routes. The tree stage's repair places again the buffers that
# placement leaves in the lane's channels, so the placed lane's 12 tracks over
# at the middle channel's mouths are gone by then (runs/lane_routability.rst).
# The route under the layer adjustments is reported, and the stage fails when
# the design needs more than the real tracks away from the macros' pin edges
# (route_tracks.tcl). CI does not run it yet.
GROUTE_SOURCE := 4_cts
define route_level
$(eval $(call input_record,$(BUILD)/$(1)/4_groute.inputs, \
    $(BUILD)/$(1)/$(GROUTE_SOURCE).odb $(SDC_$(1)) $(FLOW_COMMON) flow/common/timing.tcl \
    flow/common/route_settings.tcl flow/common/route_global.tcl flow/common/route_tracks.tcl, \
    $(PNR_CMD) $(GROUTE_SOURCE)))
$(BUILD)/$(1)/4_groute.odb: $(BUILD)/$(1)/4_groute.inputs
	GROUTE_SOURCE=$(GROUTE_SOURCE) $(call run_stage,$(1),route_global.tcl,4_groute)
	grep -E '^(worst slack|tns|overflow)' $(BUILD)/$(1)/4_groute.log
	$(call run_stage,$(1),route_tracks.tcl,4_groute_tracks)
	grep -E '^(overflow|  [0-9]+ over)' $(BUILD)/$(1)/4_groute_tracks.log

.PHONY: groute-$(1)
groute-$(1): $(BUILD)/$(1)/4_groute.odb
endef

$(foreach level,$(PARTITIONS),$(eval $(call route_level,$(level))))

# Overflow map of the lane's global route, drawn from its congestion report
doc/images/lane_congestion.png: $(BUILD)/ba_lane/4_groute_congestion.rpt flow/common/congestion_picture.py
	@mkdir -p $(@D)
	python3 flow/common/congestion_picture.py $< $(BUILD)/ba_lane/4_groute.def $(BUILD)/ba_lane/4_groute_congestion.ppm \
	    $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
	$(IMAGE_CONVERT) $(BUILD)/ba_lane/4_groute_congestion.ppm -strip -colors 16 -define png:compression-level=9 $@

# Clock tree, routing and final views of the partitions. Repair runs at the
# slow and fast corners in one session. Times are in ps.
REPAIR_CORNERS ?= SS FF
CTS_MAX_SKEW   ?= 40
SETUP_MARGIN   ?= 10
HOLD_MARGIN    ?= 5
KLAYOUT        ?= klayout
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS  := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
stage_env = CORNERS="$(REPAIR_CORNERS)" CTS_MAX_SKEW=$(CTS_MAX_SKEW) SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN)
# The lane's global route ends a little over the capacity that the layer
# adjustments leave, within the real tracks (runs/lane_routability.rst), so
# its routing stage lets the global route through and fails on any
# violation of the detailed route.
ROUTE_ALLOW_CONGESTION_ba_lane := 1
TREE_TIMING := flow/common/timing.tcl flow/common/tree_timing.tcl
# The lane's tree is built of LVT buffers and gates. Nine in ten of its
# registers sit behind a clock gate, and in RVT its tree was about 100 ps
# deeper than the parser's (runs/lane_tree.rst).
CTS_VT_ba_lane := L
# The ECO stage repairs the lane's scan enable and test mode trees, which
# case analysis holds constant in both modes, as switching nets
# (runs/lane_tree.rst).
ECO_CONSTANT_PORTS_ba_lane := scan_en test_mode

# ECO on the routed database of the levels that need one: slew and hold
# repair on the extracted wires and incremental routing of what it touched.
# Sign-off's slews came out about 20% over the route stage's estimate on a
# few long nets of the lane, hence the margin (percent under the limit).
ECO_LEVELS      := ba_lane ba_parser
ECO_SLEW_MARGIN ?= 30
final_source = $(if $(filter $(1),$(ECO_LEVELS)),$(BUILD)/$(1)/5_eco.odb,$(BUILD)/$(1)/5_route.odb)

define eco_level
$(eval $(call input_record,$(BUILD)/$(1)/5_eco.inputs, \
    $(BUILD)/$(1)/5_route.odb $(SDC_$(1)) $(FLOW_COMMON) $(TREE_TIMING) flow/common/eco.tcl, \
    $(PNR_CMD) $(stage_env) $(ECO_SLEW_MARGIN)$(if $(ECO_CONSTANT_PORTS_$(1)), $(ECO_CONSTANT_PORTS_$(1)))))
$(BUILD)/$(1)/5_eco.odb: $(BUILD)/$(1)/5_eco.inputs
	ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CONSTANT_PORTS="$(ECO_CONSTANT_PORTS_$(1))" $(stage_env) $(call run_stage,$(1),eco.tcl,5_eco)
	grep -E '^eco' $(BUILD)/$(1)/5_eco.log

.PHONY: eco-$(1)
eco-$(1): $(BUILD)/$(1)/5_eco.odb
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_level,$(level))))

define finish_level
# Clock tree and repair
$(eval $(call input_record,$(BUILD)/$(1)/4_cts.inputs, \
    $(BUILD)/$(1)/3_place.odb $(SDC_$(1)) $(FLOW_COMMON) $(TREE_TIMING) flow/common/cts.tcl, \
    $(PNR_CMD) $(stage_env)$(if $(CTS_VT_$(1)), CTS_VT=$(CTS_VT_$(1)))$(if $(CTS_TOOL_ARGS), $(CTS_TOOL_ARGS))))
$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/4_cts.inputs
	$(stage_env) CTS_VT=$(CTS_VT_$(1)) $(call run_stage,$(1),cts.tcl,4_cts)
	grep -E '^cts ' $(BUILD)/$(1)/4_cts.log

# Global and detailed routes
$(eval $(call input_record,$(BUILD)/$(1)/5_route.inputs, \
    $(BUILD)/$(1)/4_cts.odb $(SDC_$(1)) $(FLOW_COMMON) $(TREE_TIMING) flow/common/route_settings.tcl \
    flow/common/route_detail.tcl, \
    $(PNR_CMD) $(stage_env) allow_congestion=$(ROUTE_ALLOW_CONGESTION_$(1))))
$(BUILD)/$(1)/5_route.odb: $(BUILD)/$(1)/5_route.inputs
	ROUTE_ALLOW_CONGESTION=$(if $(ROUTE_ALLOW_CONGESTION_$(1)),1,0) $(stage_env) $(call run_stage,$(1),route_detail.tcl,5_route)
	grep -E '^(route|router violations)' $(BUILD)/$(1)/5_route.log

# Fill and the final database, DEF and netlist
$(eval $(call input_record,$(BUILD)/$(1)/6_final.inputs, \
    $(call final_source,$(1)) $(FLOW_COMMON) flow/common/finish.tcl, $(PNR_CMD)))
$(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.v &: $(BUILD)/$(1)/6_final.inputs
	FINAL_SOURCE=$(call final_source,$(1)) $(call run_stage,$(1),finish.tcl,6_final)

# GDS from the final DEF and the cells' own layout
$(eval $(call input_record,$(BUILD)/$(1)/6_final_gds.inputs, \
    $(BUILD)/$(1)/6_final.def flow/common/merge_gds.py, $(KLAYOUT)))
$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final_gds.inputs
	$(KLAYOUT) -zz -r flow/common/merge_gds.py -rd def_file=$(BUILD)/$(1)/6_final.def -rd gds_file=$$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lef_files="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)" \
	    -rd layout_files="$(CELL_GDS)" > $(BUILD)/$(1)/6_final_gds.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/6_final_gds.log; exit 1; }
	tail -2 $(BUILD)/$(1)/6_final_gds.log

.PHONY: cts-$(1) route-$(1) final-$(1) gds-$(1)
cts-$(1): $(BUILD)/$(1)/4_cts.odb
route-$(1): $(BUILD)/$(1)/5_route.odb
final-$(1): $(BUILD)/$(1)/6_final.odb
gds-$(1): $(BUILD)/$(1)/6_final.gds
endef

$(foreach level,$(PARTITIONS),$(eval $(call finish_level,$(level))))

# Top clock tree: the H-tree to the partitions' taps, the top's own leaf
# trees and repair at SS and FF with every partition's view of that corner.
# Routing and the final views then go through the common stages. Every stage
# runs again when a partition's abstract or one of its timing views changes.
TOP_VIEWS := $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/views/$(block))
TOP_VIEW_LIBS := $(foreach view,$(TOP_VIEWS),$(foreach corner,$(VIEW_CORNERS),$(view)_$(corner).lib))
TOP_TREE := flow/camden_ba/cts.tcl flow/camden_ba/htree.tcl flow/camden_ba/taps.tcl flow/camden_ba/leaf_match.tcl \
    flow/camden_ba/tap_match.tcl flow/camden_ba/views.tcl flow/camden_ba/timing.tcl
top_env = $(stage_env) $(call layout_env,camden_ba) BLOCK_LIBS= BLOCK_VIEWS="$(TOP_VIEWS)"

$(eval $(call input_record,$(BUILD)/camden_ba/4_cts.inputs, \
    $(BUILD)/camden_ba/3_place.odb $(SDC_camden_ba) $(FLOW_COMMON) $(TREE_TIMING) $(TOP_TREE) \
    $(BLOCK_LEFS_camden_ba) $(TOP_VIEW_LIBS), \
    $(PNR_CMD) $(stage_env)))
$(BUILD)/camden_ba/4_cts.odb: $(BUILD)/camden_ba/4_cts.inputs
	$(top_env) $(PNR_CMD) flow/camden_ba/cts.tcl > $(BUILD)/camden_ba/4_cts.log 2>&1 \
	    || { tail -30 $(BUILD)/camden_ba/4_cts.log; exit 1; }
	grep -E '^(cts|htree|tap match)' $(BUILD)/camden_ba/4_cts.log

$(eval $(call input_record,$(BUILD)/camden_ba/5_route.inputs, \
    $(BUILD)/camden_ba/4_cts.odb $(SDC_camden_ba) $(FLOW_COMMON) $(TREE_TIMING) flow/common/route_settings.tcl \
    flow/common/route_detail.tcl flow/camden_ba/views.tcl $(TOP_VIEW_LIBS), \
    $(PNR_CMD) $(stage_env)))
$(BUILD)/camden_ba/5_route.odb: $(BUILD)/camden_ba/5_route.inputs
	$(top_env) $(PNR_CMD) flow/common/route_detail.tcl > $(BUILD)/camden_ba/5_route.log 2>&1 \
	    || { tail -30 $(BUILD)/camden_ba/5_route.log; exit 1; }
	grep -E '^(route|router violations)' $(BUILD)/camden_ba/5_route.log

# The top's ECO is the lane's: slew and hold repair on the extracted wires,
# with the partitions' views read as in routing. The test ports' nets run
# across the lanes, and their case analysis is lifted for the slew repair.
ECO_CONSTANT_PORTS_camden_ba := test_mode scan_en
$(eval $(call input_record,$(BUILD)/camden_ba/5_eco.inputs, \
    $(BUILD)/camden_ba/5_route.odb $(SDC_camden_ba) $(FLOW_COMMON) $(TREE_TIMING) flow/common/eco.tcl \
    flow/camden_ba/views.tcl $(TOP_VIEW_LIBS), \
    $(PNR_CMD) $(stage_env) $(ECO_SLEW_MARGIN) $(ECO_CONSTANT_PORTS_camden_ba)))
$(BUILD)/camden_ba/5_eco.odb: $(BUILD)/camden_ba/5_eco.inputs
	ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CONSTANT_PORTS="$(ECO_CONSTANT_PORTS_camden_ba)" $(top_env) $(PNR_CMD) flow/common/eco.tcl > $(BUILD)/camden_ba/5_eco.log 2>&1 \
	    || { tail -30 $(BUILD)/camden_ba/5_eco.log; exit 1; }
	grep -E '^eco' $(BUILD)/camden_ba/5_eco.log

$(eval $(call input_record,$(BUILD)/camden_ba/6_final.inputs, \
    $(BUILD)/camden_ba/5_eco.odb $(FLOW_COMMON) flow/common/finish.tcl, $(PNR_CMD)))
$(BUILD)/camden_ba/6_final.odb $(BUILD)/camden_ba/6_final.def $(BUILD)/camden_ba/6_final.v &: $(BUILD)/camden_ba/6_final.inputs
	FINAL_SOURCE=$(BUILD)/camden_ba/5_eco.odb $(call run_stage,camden_ba,finish.tcl,6_final)

# The top's GDS takes each partition's cells from the partition's own GDS.
# KLayout reads relative LEF and layout paths from the DEF's folder, so they
# are given whole.
TOP_BLOCK_GDS := $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/6_final.gds)
$(eval $(call input_record,$(BUILD)/camden_ba/6_final_gds.inputs, \
    $(BUILD)/camden_ba/6_final.def flow/common/merge_gds.py $(TOP_BLOCK_GDS) $(BLOCK_LEFS_camden_ba), $(KLAYOUT)))
$(BUILD)/camden_ba/6_final.gds: $(BUILD)/camden_ba/6_final_gds.inputs
	$(KLAYOUT) -zz -r flow/common/merge_gds.py -rd def_file=$(BUILD)/camden_ba/6_final.def -rd gds_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lef_files="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS) $(abspath $(BLOCK_LEFS_camden_ba))" \
	    -rd layout_files="$(CELL_GDS) $(abspath $(TOP_BLOCK_GDS))" > $(BUILD)/camden_ba/6_final_gds.log 2>&1 \
	    || { tail -20 $(BUILD)/camden_ba/6_final_gds.log; exit 1; }
	tail -2 $(BUILD)/camden_ba/6_final_gds.log

.PHONY: cts-camden_ba route-camden_ba eco-camden_ba final-camden_ba gds-camden_ba
cts-camden_ba: $(BUILD)/camden_ba/4_cts.odb
route-camden_ba: $(BUILD)/camden_ba/5_route.odb
eco-camden_ba: $(BUILD)/camden_ba/5_eco.odb
final-camden_ba: $(BUILD)/camden_ba/6_final.odb
gds-camden_ba: $(BUILD)/camden_ba/6_final.gds

# Tap report of the top at SS and at FF, each corner in a session of its
# own, on the routed top where there is one (after its ECO) and on the clock
# tree stage's database until then. It fails when a limit is missed or a
# figure is missing.
TAP_DB = $(firstword $(wildcard $(BUILD)/camden_ba/5_eco.odb $(BUILD)/camden_ba/5_route.odb) $(BUILD)/camden_ba/4_cts.odb)
.PHONY: tap-report
tap-report: $(TAP_DB)
	@status=0; for corner in SS FF; do \
	    report=$(BUILD)/camden_ba/tap_report_$$corner; rm -f $$report.txt; \
	    CORNER=$$corner TAP_DB=$(TAP_DB) $(top_env) $(PNR_CMD) flow/camden_ba/tap_report.tcl > $$report.log 2>&1 || status=1; \
	    if [ -f $$report.txt ]; then cat $$report.txt; else tail -20 $$report.log; status=1; fi; \
	done; exit $$status

# Hand-off views
include flow/handoff.mk
