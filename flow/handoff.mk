# Hand-off views of every level, gathered from the routed build into
# build/handoff with a manifest. Included from flow/layout.mk.

HANDOFF := $(BUILD)/handoff

# Parasitics
# Sign-off times the slow, typical and fast corners on extracted wires, and
# ASAP7 has one set of extraction rules for all three. Each corner is
# still written in a session of its own, from the level's final database.
SPEF_CORNERS := SS TT FF
spef_files = $(foreach corner,$(SPEF_CORNERS),$(BUILD)/$(1)/spef/$(1)_$(corner).spef)
define level_spef
$(eval $(call input_record,$(BUILD)/$(1)/spef.inputs, \
    $(BUILD)/$(1)/6_final.odb flow/common/spef.tcl $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules, \
    $(PNR_CMD) $(SPEF_CORNERS)))
$(call spef_files,$(1)) &: $(BUILD)/$(1)/spef.inputs
	@mkdir -p $(BUILD)/$(1)/spef
	@rm -f $(call spef_files,$(1))
	@for corner in $(SPEF_CORNERS); do \
	    spef=$(BUILD)/$(1)/spef/$(1)_$$$$corner.spef; log=$(BUILD)/$(1)/spef/$(1)_$$$$corner.log; \
	    CORNER=$$$$corner SPEF_DB=$(BUILD)/$(1)/6_final.odb SPEF_OUT=$$$$spef $(call layout_env,$(1)) \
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
spef-compare: $(foreach level,$(LAYOUT_LEVELS),$(BUILD)/$(level)/spef/$(level)_SS.spef)
	@status=0; for level in $(LAYOUT_LEVELS); do \
	    python3 checks/spef_compare.py "$$level SS" $(BUILD)/$$level/spef/$${level}_SS.spef \
	        $(BUILD)/signoff_$$level/parasitics/SS.spef || status=1; \
	done; exit $$status

# Contents, as FILE=SOURCE=TARGET
# The SDCs are the project's own, partition budgets included, each with
# the files that it sources copied beside it.
HANDOFF_MODES := func shift
handoff_level = $(1)/$(1).v=$(BUILD)/$(1)/6_final.v=final-$(1) \
    $(foreach corner,$(SPEF_CORNERS),$(1)/$(1)_$(corner).spef=$(BUILD)/$(1)/spef/$(1)_$(corner).spef=spef-$(1)) \
    $(foreach mode,$(HANDOFF_MODES),$(1)/$(1).$(mode).sdc=sdc/$(1).$(mode).sdc=handoff)
handoff_partition = $(1)/$(1).gds=$(BUILD)/$(1)/6_final.gds=gds-$(1) \
    $(1)/$(1).lef=$(BUILD)/$(1)/views/$(1).lef=abstract-$(1) \
    $(foreach corner,$(VIEW_CORNERS),$(1)/$(1)_$(corner).lib=$(BUILD)/$(1)/views/$(1)_$(corner).lib=abstract-$(1))

# The tree scripts keep their places under flow/, so that the top's tree
# stage runs from them with FLOW_DIR set to that folder
HANDOFF_TREE := $(TOP_TREE) $(FLOW_COMMON) $(TREE_TIMING)
HANDOFF_TAPS := $(foreach corner,SS FF,$(BUILD)/camden_ba/tap_report_$(corner).txt)

HANDOFF_ENTRIES := camden_ba/camden_ba.gds=$(BUILD)/camden_ba/6_final.gds=gds-camden_ba \
    $(foreach partition,$(PARTITIONS),$(call handoff_partition,$(partition))) \
    $(foreach level,$(LAYOUT_LEVELS),$(call handoff_level,$(level))) \
    $(foreach script,$(HANDOFF_TREE),camden_ba/clock/$(script)=$(script)=handoff) \
    $(foreach report,$(HANDOFF_TAPS),camden_ba/$(notdir $(report))=$(report)=tap-report)

# The old folder goes first, so that a failed hand-off leaves none that
# could pass for the current one. The tap report runs on every hand-off, so
# that a missed limit stops it.
handoff_sources = $(filter-out $(HANDOFF_TAPS),$(foreach entry,$(HANDOFF_ENTRIES),$(word 2,$(subst =, ,$(entry)))))
.PHONY: handoff handoff-start
handoff-start:
	@rm -rf $(HANDOFF)
handoff: handoff-start $(handoff_sources) tap-report flow/handoff.py
	@python3 flow/handoff.py $(HANDOFF) $(HANDOFF_ENTRIES)
