# Hand-off views of every level, gathered from the routed build into
# build/handoff with a manifest. Included from flow/layout.mk.

HANDOFF := $(BUILD)/handoff

# The hand-off's top is the ECO'd top of release 1.2 (flow/eco.mk); the
# partitions are release 1.1's
HANDOFF_TOP_DIR := $(BUILD)/eco/layout/camden_ba
level_dir = $(if $(filter camden_ba,$(1)),$(HANDOFF_TOP_DIR),$(BUILD)/$(1))
signoff_dir = $(BUILD)/signoff_$(1)$(if $(filter camden_ba,$(1)),_eco)
final_target = $(if $(filter camden_ba,$(1)),eco-layout,final-$(1))

# Parasitics
# Sign-off times the slow, typical and fast corners on extracted wires, and
# ASAP7 has one set of extraction rules for all three. Each corner is
# still written in a session of its own, from the level's final database.
SPEF_CORNERS := SS TT FF
spef_files = $(foreach corner,$(SPEF_CORNERS),$(call level_dir,$(1))/spef/$(1)_$(corner).spef)
define level_spef
$(eval $(call input_record,$(call level_dir,$(1))/spef.inputs, \
    $(call level_dir,$(1))/6_final.odb flow/common/spef.tcl $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules, \
    $(PNR_CMD) $(SPEF_CORNERS)))
$(call spef_files,$(1)) &: $(call level_dir,$(1))/spef.inputs
	@mkdir -p $(call level_dir,$(1))/spef
	@rm -f $(call spef_files,$(1))
	@for corner in $(SPEF_CORNERS); do \
	    spef=$(call level_dir,$(1))/spef/$(1)_$$$$corner.spef; log=$(call level_dir,$(1))/spef/$(1)_$$$$corner.log; \
	    CORNER=$$$$corner SPEF_DB=$(call level_dir,$(1))/6_final.odb SPEF_OUT=$$$$spef $(call layout_env,$(1)) \
	        $(PNR_CMD) flow/common/spef.tcl > $$$$log 2>&1 || { tail -20 $$$$log; rm -f $(call spef_files,$(1)); exit 1; }; \
	    tail -1 $$$$log; \
	done

.PHONY: spef-$(1)
spef-$(1): $(call spef_files,$(1))
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call level_spef,$(level))))

# Capacitance of the hand-off SPEF against sign-off's own extraction, on
# the nets that both hold, at SS: a report
.PHONY: spef-compare
spef-compare: $(foreach level,$(LAYOUT_LEVELS),$(call level_dir,$(level))/spef/$(level)_SS.spef)
	@status=0; $(foreach level,$(LAYOUT_LEVELS), \
	    python3 checks/spef_compare.py "$(level) SS" $(call level_dir,$(level))/spef/$(level)_SS.spef \
	        $(call signoff_dir,$(level))/parasitics/SS.spef || status=1;) \
	exit $$status

# Plain SDCs
# Each mode's SDC is read at one corner a session on the level's final
# netlist and SPEF, and written back with every port budget's reference pin
# turned into numbers. The top reads the partitions' views of that corner.
HANDOFF_MODES := func shift
HANDOFF_VIEWS_camden_ba := $(TOP_VIEWS)
handoff_view_libs = $(foreach view,$(HANDOFF_VIEWS_$(1)),$(foreach corner,$(SPEF_CORNERS),$(view)_$(corner).lib))
handoff_sdc_files = $(foreach corner,$(SPEF_CORNERS),$(call level_dir,$(1))/handoff_sdc/$(1).$(2)_$(corner).sdc)
# $(1) level, $(2) corner as a shell word
handoff_session_env = FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=$(1) CORNER=$(2) \
    BLOCK_LEFS="$(BLOCK_LEFS_$(1))" BLOCK_LIBS="$(foreach view,$(HANDOFF_VIEWS_$(1)),$(view)_$(2).lib)" \
    HANDOFF_NETLIST=$(call level_dir,$(1))/6_final.v HANDOFF_SPEF=$(call level_dir,$(1))/spef/$(1)_$(2).spef

define level_handoff_sdc
$(eval $(call input_record,$(call level_dir,$(1))/handoff_sdc/$(2).inputs, \
    $(call level_dir,$(1))/6_final.v $(call spef_files,$(1)) $(call handoff_view_libs,$(1)) $(BLOCK_LEFS_$(1)) \
    sdc/$(1).$(2).sdc flow/handoff_sdc.tcl $(FLOW_COMMON), \
    $(STA_CMD) $(SPEF_CORNERS)))
$(call handoff_sdc_files,$(1),$(2)) &: $(call level_dir,$(1))/handoff_sdc/$(2).inputs
	@rm -f $(call handoff_sdc_files,$(1),$(2))
	@netlist=$$$$(sha256sum < $(call level_dir,$(1))/6_final.v | cut -c1-16); \
	for corner in $(SPEF_CORNERS); do \
	    sdc=$(call level_dir,$(1))/handoff_sdc/$(1).$(2)_$$$$corner.sdc; log=$$$${sdc%.sdc}.log; \
	    spef=$$$$(sha256sum < $(call level_dir,$(1))/spef/$(1)_$$$$corner.spef | cut -c1-16); \
	    HANDOFF_BUILD="$(1)/6_final.v sha256 $$$$netlist..., $(1)_$$$$corner.spef sha256 $$$$spef..." \
	    SDC=sdc/$(1).$(2).sdc HANDOFF_SDC=$$$$sdc $(call handoff_session_env,$(1),$$$$corner) \
	        $(STA_CMD) flow/handoff_sdc.tcl > $$$$log 2>&1 || { tail -20 $$$$log; rm -f $(call handoff_sdc_files,$(1),$(2)); exit 1; }; \
	    tail -1 $$$$log; \
	done
endef

$(foreach level,$(LAYOUT_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call level_handoff_sdc,$(level),$(mode)))))

.PHONY: handoff-sdc
handoff-sdc: $(foreach level,$(LAYOUT_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc_files,$(level),$(mode))))

# Timing under both SDCs
# Every level and mode is timed at SS and FF, once under the project's SDC
# and once under the hand-off SDC, in sessions loaded alike. The table is
# kept only when every worst slack agrees.
HANDOFF_TIMING_CORNERS := SS FF
HANDOFF_TIMING := $(BUILD)/handoff_sdc_timing
handoff_timing_sdcs = $(foreach level,$(LAYOUT_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_TIMING_CORNERS), \
    $(call level_dir,$(level))/handoff_sdc/$(level).$(mode)_$(corner).sdc)))
$(eval $(call input_record,$(HANDOFF_TIMING)/timing.inputs, \
    $(handoff_timing_sdcs) $(foreach level,$(LAYOUT_LEVELS),$(call level_dir,$(level))/6_final.v $(call spef_files,$(level)) \
    $(call handoff_view_libs,$(level)) sdc/$(level).func.sdc sdc/$(level).shift.sdc) $(BLOCK_LEFS_camden_ba) \
    flow/handoff_timing.tcl flow/handoff_compare.py $(FLOW_COMMON), \
    $(STA_CMD) $(HANDOFF_TIMING_CORNERS)))
$(HANDOFF_TIMING)/table.txt: $(HANDOFF_TIMING)/timing.inputs
	@rm -f $@ $(HANDOFF_TIMING)/*.log
	@$(foreach level,$(LAYOUT_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_TIMING_CORNERS), \
	    for kind in project handoff; do \
	        if [ $$kind = project ]; then sdc=sdc/$(level).$(mode).sdc; else sdc=$(call level_dir,$(level))/handoff_sdc/$(level).$(mode)_$(corner).sdc; fi; \
	        TIMING_SDC=$$sdc $(call handoff_session_env,$(level),$(corner)) $(STA_CMD) flow/handoff_timing.tcl \
	            > $(HANDOFF_TIMING)/$(level).$(mode)_$(corner).$$kind.log 2>&1 || true; \
	    done;)))
	@python3 flow/handoff_compare.py $(HANDOFF_TIMING) $@.new "$(LAYOUT_LEVELS)" "$(HANDOFF_MODES)" "$(HANDOFF_TIMING_CORNERS)"
	@mv $@.new $@

.PHONY: handoff-sdc-timing
handoff-sdc-timing: $(HANDOFF_TIMING)/table.txt

# Contents, as FILE=SOURCE=TARGET
# Each level has its own plain SDC for every mode and corner, and the
# timing table that compares them with the project's.
handoff_level = $(1)/$(1).v=$(call level_dir,$(1))/6_final.v=$(call final_target,$(1)) \
    $(foreach corner,$(SPEF_CORNERS),$(1)/$(1)_$(corner).spef=$(call level_dir,$(1))/spef/$(1)_$(corner).spef=spef-$(1)) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(SPEF_CORNERS), \
        $(1)/$(1).$(mode)_$(corner).sdc=$(call level_dir,$(1))/handoff_sdc/$(1).$(mode)_$(corner).sdc=handoff-sdc))
handoff_partition = $(1)/$(1).gds=$(BUILD)/$(1)/6_final.gds=gds-$(1) \
    $(1)/$(1).lef=$(BUILD)/$(1)/views/$(1).lef=abstract-$(1) \
    $(foreach corner,$(VIEW_CORNERS),$(1)/$(1)_$(corner).lib=$(BUILD)/$(1)/views/$(1)_$(corner).lib=abstract-$(1))

# The tree scripts keep their places under flow/, so that the top's tree
# stage runs from them with FLOW_DIR set to that folder
HANDOFF_TREE := $(TOP_TREE) $(FLOW_COMMON) $(TREE_TIMING)
HANDOFF_TAPS := $(foreach corner,SS FF,$(HANDOFF_TOP_DIR)/tap_report_$(corner).txt)

HANDOFF_ENTRIES := camden_ba/camden_ba.gds=$(HANDOFF_TOP_DIR)/6_final.gds=eco-gds \
    camden_ba/eco/overflow_first.patch=eco/overflow_first.patch=eco-source \
    camden_ba/eco/eco_function.tcl=flow/camden_ba/eco_function.tcl=eco-layout \
    $(foreach partition,$(PARTITIONS),$(call handoff_partition,$(partition))) \
    $(foreach level,$(LAYOUT_LEVELS),$(call handoff_level,$(level))) \
    $(foreach script,$(HANDOFF_TREE),camden_ba/clock/$(script)=$(script)=handoff) \
    $(foreach report,$(HANDOFF_TAPS),camden_ba/$(notdir $(report))=$(report)=eco-tap-report) \
    sdc_timing.txt=$(HANDOFF_TIMING)/table.txt=handoff-sdc-timing

# The old folder goes first, so that a failed hand-off leaves none that
# could pass for the current one. The tap report runs on every hand-off, so
# that a missed limit stops it. The SDC timing table is one of the sources,
# so a failed comparison stops it too.
handoff_sources = $(filter-out $(HANDOFF_TAPS),$(foreach entry,$(HANDOFF_ENTRIES),$(word 2,$(subst =, ,$(entry)))))
.PHONY: handoff handoff-start
handoff-start:
	@rm -rf $(HANDOFF)
handoff: handoff-start $(handoff_sources) eco-tap-report flow/handoff.py
	@cat $(HANDOFF_TIMING)/table.txt
	@python3 flow/handoff.py $(HANDOFF) $(HANDOFF_ENTRIES)
