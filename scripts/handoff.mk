# Views for chip integration, one folder for each revision and level

HANDOFF_DIR = $(BUILD_DIR)/handoff
HANDOFF_REVISIONS = base $(REVISION)
HANDOFF_MODES = func shift capture

# Where a revision's views of a level come from
handoff_layouts = $(if $(filter base,$(1)),$(BUILD_DIR)/pnr,$(ECO_DIR))/$(2)
handoff_sdc = $(foreach mode,$(HANDOFF_MODES),constraints/$(2).$(mode)$(if $(filter base,$(1)),,.$(1)).sdc)
handoff_views = $(addprefix $(call handoff_layouts,$(1),$(2))/,6_final.gds $(2).lef $(2)_slow.lib $(2)_fast.lib \
    $(2)_typical.lib 6_final.v 6_final.spef) $(call handoff_sdc,$(1),$(2))
handoff_manifests = $(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(1)/$(level)/manifest.sha256)
handoff_name = $(patsubst 6_final.%,$(2).%,$(notdir $(1)))
handoff_clock = $(if $(filter base,$(1)),1.0 GHz,$(REVISION_NAME))
# The run that built the views, named in each manifest's first line when given (make handoff HANDOFF_RUN=...)
HANDOFF_RUN ?=

# Build
# Both revisions build their levels in order, since the top reads its partitions' views and a
# round reads the base layout and abstract of its level.
.PHONY: handoff handoff-base handoff-$(REVISION)
handoff: handoff-base handoff-$(REVISION)

handoff-base: $(addprefix abstract-,$(LEVELS))
	$(MAKE) handoff-copy-base

handoff-$(REVISION): $(addprefix abstract-,$(LEVELS)) $(addprefix eco-,$(LEVELS)) $(addprefix eco-views-,$(LEVELS))
	$(MAKE) handoff-copy-$(REVISION)

.NOTPARALLEL: handoff handoff-base handoff-$(REVISION)

$(addprefix eco-views-,$(LEVELS)):
	$(MAKE) LEVEL=$(lastword $(subst -, ,$@)) revision-views

# Copy
# These targets copy what the build left and build no view, so a missing one stops them.
.PHONY: handoff-copy-base handoff-copy-$(REVISION)
handoff-copy-base: $(call handoff_manifests,base)
handoff-copy-$(REVISION): $(call handoff_manifests,$(REVISION))

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(LEVELS),\
    $(eval $(HANDOFF_DIR)/$(revision)/$(level)/manifest.sha256: $(call handoff_views,$(revision),$(level)))))

HANDOFF_MANIFESTS = $(foreach revision,$(HANDOFF_REVISIONS),$(call handoff_manifests,$(revision)))
HANDOFF_LAYOUT_VIEWS = $(filter-out constraints/%,$(foreach revision,$(HANDOFF_REVISIONS),\
    $(foreach level,$(LEVELS),$(call handoff_views,$(revision),$(level)))))

ifndef LEVEL
$(HANDOFF_LAYOUT_VIEWS):
	@test -f $@ || { echo "$@ is missing: make handoff builds it"; false; }
endif

$(HANDOFF_MANIFESTS): $(HANDOFF_DIR)/%/manifest.sha256:
	rm -rf $(@D)
	mkdir -p $(@D)
	$(foreach view,$^,cp $(view) $(@D)/$(call handoff_name,$(view),$(notdir $*));)
	cd $(@D) && { \
	  echo "# $(notdir $*), $(patsubst %/,%,$(dir $*)) at $(call handoff_clock,$(patsubst %/,%,$(dir $*))), collected at commit $(ECO_COMMIT)$(if $(HANDOFF_RUN),$(comma) run $(HANDOFF_RUN))"; \
	  sha256sum $(foreach view,$^,$(call handoff_name,$(view),$(notdir $*))); \
	} > $(@F).new
	mv $@.new $@

ifdef LEVEL
# A top's views at the revision
# The round's libraries name no partition views of the typical corner, which only the top's own
# timing model needs.
.PHONY: revision-views
revision-views: $(ECO_LEVEL_DIR)/$(LEVEL).lef

$(ECO_LEVEL_DIR)/$(LEVEL).lef: $(call revised_views,$(ECO_DIR),typical)
$(ECO_LEVEL_DIR)/$(LEVEL).lef: private ECO_TYPICAL_LIB_FILES += $(call revised_views,$(ECO_DIR),typical)

$(ECO_DIR)/%_typical.lib: $(ECO_DIR)/%_slow.lib
	@test -f $@
endif
