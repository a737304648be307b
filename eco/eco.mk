# The 1.04 GHz revision: its constraints, the base's margins at its clock, and timing-ECO rounds

REVISION = r104
REVISION_NAME = 1.04 GHz
REVISION_PERIOD_PS = 961.5
REVISION_PERIOD_NS = 0.9615
REVISION_MODES = func shift capture
revision_sdc = constraints/$(1).$(2).$(REVISION).sdc

# Base layouts, as the base flow leaves them; another folder of the same form may stand in.
ECO_BASE ?= $(BUILD_DIR)/pnr
# The commit that a record names; its own records aside, a changed working tree is marked.
ECO_COMMIT = $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- . ':!runs' || echo -dirty)
ECO_BASE_COMMIT ?= $(ECO_COMMIT)
ECO_DIR ?= $(BUILD_DIR)/eco
MARGINS_DIR = $(BUILD_DIR)/eco/margins
SIGNOFF_JOBS ?= 4

# Constraints
REVISION_SDC_FILES = $(foreach level,$(LEVELS),$(foreach mode,$(REVISION_MODES),$(call revision_sdc,$(level),$(mode))))

.PHONY: revision-constraints
revision-constraints: $(REVISION_SDC_FILES)

constraints/%.$(REVISION).sdc: constraints/%.sdc eco/revision_sdc.sh
	eco/revision_sdc.sh $< $(REVISION_PERIOD_PS) "$(REVISION_NAME)" > $@

# Design files at the revision, for its sign-off configurations: the bench runs at the revision's clock
REVISION_DESIGNS = $(addprefix $(BUILD_DIR)/eco/designs/,$(addsuffix .json,$(LEVELS)))
base_design = $(if $(filter hrw_top,$(1)),design.json,designs/$(1).json)
.PHONY: revision-designs
revision-designs: $(REVISION_DESIGNS)

$(BUILD_DIR)/eco/designs/%.json: eco/revision_design.py design.json $(wildcard designs/*.json)
	mkdir -p $(@D)
	$(PYTHON_EXE) eco/revision_design.py $(call base_design,$*) $(REVISION_PERIOD_NS) > $@.new
	mv $@.new $@

# Margins of the base at the revision's clock
# The partitions come first, since the top is timed with their views at the revision.
ifndef LEVEL
.PHONY: revision-margins
revision-margins: $(REVISION_SDC_FILES)
	$(MAKE) margins-hrw_lane
	$(MAKE) margins-hrw_rules
	$(MAKE) margins-hrw_top
	$(PYTHON_EXE) eco/margins_record.py --commit $(ECO_COMMIT) --base-commit $(ECO_BASE_COMMIT) \
	    $(foreach level,$(LEVELS),$(level)=$(BUILD_DIR)/signoff/margins_$(level):$(ECO_BASE)/$(level)/6_final.def) \
	    > runs/revision_margins.rst
endif

ECO_LEVEL_TARGETS = eco margins eco-check eco-signoff eco-equivalence eco-count
$(foreach target,$(ECO_LEVEL_TARGETS),$(addprefix $(target)-,$(LEVELS))):
	$(MAKE) LEVEL=$(lastword $(subst -, ,$@)) revision-$(patsubst %-$(lastword $(subst -, ,$@)),%,$@)

ifdef LEVEL
ECO_BASE_DIR = $(ECO_BASE)/$(LEVEL)
ECO_LEVEL_DIR = $(ECO_DIR)/$(LEVEL)
MARGINS_LEVEL_DIR = $(MARGINS_DIR)/$(LEVEL)
ECO_SDC = $(call revision_sdc,$(LEVEL),func)
ECO_MODE_SDC = $(foreach mode,$(REVISION_MODES),$(mode) $(call revision_sdc,$(LEVEL),$(mode)))
ECO_CONFIG = signoff/$(LEVEL)_eco.toml

# Libraries
# The base's LVT cells with their SLVT twins. A top takes its partitions' views at the revision,
# from the rounds' folders or, for the margins, from the base layouts.
slvt = $(subst _LVT_,_SLVT_,$(1))
SLVT_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SLVT_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
revised_views = $(foreach partition,$(PARTITIONS),$(1)/$(partition)/$(partition)_$(2).lib)
ECO_LIB_FILES = $(WC_LIB_FILES) $(call slvt,$(WC_LIB_FILES)) $(MACRO_LIBS) $(call revised_views,$(ECO_DIR),slow)
ECO_FAST_LIB_FILES = $(BC_LIB_FILES) $(call slvt,$(BC_LIB_FILES)) $(MACRO_LIBS) $(call revised_views,$(ECO_DIR),fast)
ECO_TYPICAL_LIB_FILES = $(TC_LIB_FILES) $(call slvt,$(TC_LIB_FILES)) $(MACRO_LIBS)
partition_vars = $(foreach partition,$(PARTITIONS),-D $(subst hrw_,,$(partition))=$(1)/$(partition))

# Round settings
# Swaps keep every wire, so sign-off's parasitics stay exact and a small setup margin serves.
REVISION_SETUP_MARGIN ?= $(ECO_SETUP_MARGIN)
REVISION_HOLD_MARGIN ?= $(ECO_HOLD_MARGIN)
REVISION_CHANGE_SHARE = 0.04
REVISION_SLVT_SHARE = 0.35
REVISION_SIZING ?= 1

# Views of a partition at the revision: LEF, and Liberty of each corner in a session of its own
# $(1): database, $(2): its SPEF, $(3): folder
define revision_view
STAGE_INPUT=$(1) ABSTRACT_SPEF=$(2) SDC_FILE=$(3)/views.sdc LIB_FILES="$(4)" ABSTRACT_LIB=$(3)/$(LEVEL)_$(5).lib $(6) \
    $(PNR) flow/abstract.tcl > $(3)/logs/views_$(5).log 2>&1
endef
define revision_views
mkdir -p $(3)/logs
grep -v '^set_driving_cell' $(ECO_SDC) > $(3)/views.sdc
$(call revision_view,$(1),$(2),$(3),$(ECO_LIB_FILES),slow,ABSTRACT_LEF=$(3)/$(LEVEL).lef)
$(call revision_view,$(1),$(2),$(3),$(ECO_FAST_LIB_FILES),fast)
$(call revision_view,$(1),$(2),$(3),$(ECO_TYPICAL_LIB_FILES),typical)
endef

# Margins
# The base layout is judged as a revision that changed nothing. A failing slack check is the
# finding here, so only a run whose checks could not judge fails the target.
MARGINS_OUT = $(BUILD_DIR)/signoff/margins_$(LEVEL)
.PHONY: revision-margins
revision-margins: $(MARGINS_OUT)/report.json

$(MARGINS_OUT)/report.json: $(ECO_BASE_DIR)/6_final.def $(ECO_BASE_DIR)/6_final.odb $(ECO_CONFIG) $(REVISION_SDC_FILES) $(REVISION_DESIGNS) \
    $(call revised_views,$(MARGINS_DIR),slow) $(call revised_views,$(MARGINS_DIR),fast)
	mkdir -p $(MARGINS_LEVEL_DIR)
	cp $(ECO_BASE_DIR)/6_final.def $(MARGINS_LEVEL_DIR)/6_final.def
	cp $(ECO_BASE_DIR)/6_final.def $(MARGINS_LEVEL_DIR)/base.def
	printf '[frozen]\nexcept = []\nreason = "the base layout, unchanged"\n' > $(MARGINS_LEVEL_DIR)/frozen.toml
	$(if $(PARTITIONS),,$(call revision_views,$(ECO_BASE_DIR)/6_final.odb,$(ECO_BASE_DIR)/6_final.spef,$(MARGINS_LEVEL_DIR)))
	signoff run $(ECO_CONFIG) --only parasitics,slack -D eco=$(MARGINS_LEVEL_DIR) $(call partition_vars,$(MARGINS_DIR)) \
	    -j $(SIGNOFF_JOBS) --out $(MARGINS_OUT) | tee $(MARGINS_LEVEL_DIR)/signoff.log || true
	test -s $(MARGINS_OUT)/parasitics/SS.spef && test -s $(MARGINS_OUT)/parasitics/FF.spef
	grep -E "^PASS +parasitics" $(MARGINS_LEVEL_DIR)/signoff.log
	grep -E "^(PASS|FAIL) +slack" $(MARGINS_LEVEL_DIR)/signoff.log

# A partition's views of the base at the revision, for the top's margins
$(MARGINS_DIR)/%_slow.lib $(MARGINS_DIR)/%_fast.lib:
	$(MAKE) LEVEL=$(notdir $*) revision-margins

# Round
ECO_SPEF = $(MARGINS_OUT)/parasitics
ECO_OUTPUT = $(ECO_LEVEL_DIR)/6_final.odb
.PHONY: revision-eco
revision-eco: $(ECO_OUTPUT) $(ECO_LEVEL_DIR)/6_final.gds $(if $(PARTITIONS),,$(ECO_LEVEL_DIR)/$(LEVEL).lef)

$(ECO_OUTPUT): $(ECO_BASE_DIR)/6_final.odb $(MARGINS_OUT)/report.json eco/round.tcl eco/eco.mk $(ECO_SIZING_HOOK) $(REVISION_DESIGNS) \
    $(REVISION_SDC_FILES) $(call revised_views,$(ECO_DIR),slow) $(call revised_views,$(ECO_DIR),fast)
	mkdir -p $(ECO_LEVEL_DIR)/logs $(ECO_LEVEL_DIR)/reports
	cp $(ECO_BASE_DIR)/6_final.def $(ECO_LEVEL_DIR)/base.def
	LIB_FILES="$(ECO_LIB_FILES)" FAST_LIB_FILES="$(ECO_FAST_LIB_FILES)" SLVT_LEF=$(SLVT_LEF) \
	ECO_BASE_DB=$(ECO_BASE_DIR)/6_final.odb ECO_SPEF_SLOW=$(ECO_SPEF)/SS.spef ECO_SPEF_FAST=$(ECO_SPEF)/FF.spef \
	ECO_MODE_SDC="$(ECO_MODE_SDC)" ECO_SETUP_TARGET=$(REVISION_SETUP_MARGIN) ECO_HOLD_MARGIN=$(REVISION_HOLD_MARGIN) \
	ECO_CHANGE_SHARE=$(REVISION_CHANGE_SHARE) ECO_SLVT_SHARE=$(REVISION_SLVT_SHARE) ECO_SIZING=$(REVISION_SIZING) \
	ECO_SUMMARY=$(ECO_LEVEL_DIR)/round_summary.txt ECO_CHANGES=$(ECO_LEVEL_DIR)/changes.tsv \
	ECO_FROZEN=$(ECO_LEVEL_DIR)/frozen.toml ECO_REPORTS=$(ECO_LEVEL_DIR)/reports ECO_OUTPUT=$@ \
	    $(PNR) eco/round.tcl 2>&1 | tee $(ECO_LEVEL_DIR)/logs/round.log

# The stream keeps the kit's layouts, SLVT's too, and a top takes its partitions' revised layouts.
ECO_GDS_FILES = $(filter-out $(BUILD_DIR)/pnr/%,$(GDS_FILES)) $(SLVT_GDS) \
    $(foreach partition,$(PARTITIONS),$(ECO_DIR)/$(partition)/6_final.gds)
ECO_LEFS = $(filter-out $(BUILD_DIR)/pnr/%,$(ADDITIONAL_LEFS)) $(foreach partition,$(PARTITIONS),$(ECO_DIR)/$(partition)/$(partition).lef)
$(ECO_LEVEL_DIR)/6_final.gds: $(ECO_OUTPUT) $(ECO_GDS_FILES)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) \
	    --output $(ECO_LEVEL_DIR)/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEF) $(SLVT_LEF) $(ECO_LEFS) \
	    --reference-dir $(ECO_LEVEL_DIR)
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(ECO_LEVEL_DIR)/6_final.def \
	    -rd in_files="$(ECO_GDS_FILES)" -rd seal_file="" -rd layer_map="" -rd out_file=$@ \
	    -rd tech_file=$(ECO_LEVEL_DIR)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py \
	    2>&1 | tee $(ECO_LEVEL_DIR)/logs/gds.log

# A revised partition keeps the base's abstract: its LEF must come out the same, but for the implant
# layers, which the abstract blocks whole for each threshold that the partition uses, SLVT's now too.
lef_without_implants = awk '/^ *LAYER (S?LVT|RVT)[NP] ;/ { skip = 1; next } /^ *(LAYER|END)/ { skip = 0 } !skip' $(1)
$(ECO_LEVEL_DIR)/$(LEVEL).lef: $(ECO_OUTPUT) flow/abstract.tcl $(ECO_SDC)
	$(call revision_views,$(ECO_OUTPUT),$(ECO_LEVEL_DIR)/6_final.spef,$(ECO_LEVEL_DIR))
	diff <($(call lef_without_implants,$(ECO_BASE_DIR)/$(LEVEL).lef)) <($(call lef_without_implants,$@)) \
	    > $(ECO_LEVEL_DIR)/logs/lef.diff || \
	    { echo "$@ differs from the base's abstract, see $(ECO_LEVEL_DIR)/logs/lef.diff"; rm $@; false; }

$(ECO_DIR)/%_slow.lib $(ECO_DIR)/%_fast.lib:
	$(MAKE) LEVEL=$(notdir $*) revision-eco

# Sign-off of a round
# The check takes the groups that judge the round itself; a whole run is the revision's sign-off. The
# top's locked goals include the bench's throughput, which only the bench measures.
REVISION_CHECKS = parasitics,slack,placement,frozen,goals$(if $(filter hrw_top,$(LEVEL)),$(comma)bench)
.PHONY: revision-eco-check revision-eco-signoff
# A round that changed nothing leaves the base layout itself, which the frozen check refuses to compare
# with itself; the identical DEF then stands for frozen, and the goals, which need its counts, wait.
revision-eco-check: $(ECO_OUTPUT)
	checks=$(REVISION_CHECKS); \
	if cmp -s $(ECO_LEVEL_DIR)/base.def $(ECO_LEVEL_DIR)/6_final.def; then \
	  echo "The round changed nothing: the layout is the base's, and frozen and goals are left out."; \
	  checks=$$(echo $$checks | sed 's/,frozen//; s/,goals//'); \
	fi; \
	signoff run $(ECO_CONFIG) --only $$checks -D eco=$(ECO_LEVEL_DIR) \
	    $(call partition_vars,$(ECO_DIR)) -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/$(notdir $(ECO_DIR))_check_$(LEVEL) \
	    | tee $(ECO_LEVEL_DIR)/logs/check.log
	grep -q "^SIGNOFF PARTIAL" $(ECO_LEVEL_DIR)/logs/check.log

revision-eco-signoff: revision-eco
	signoff run $(ECO_CONFIG) -D eco=$(ECO_LEVEL_DIR) $(call partition_vars,$(ECO_DIR)) -j $(SIGNOFF_JOBS)

# The round's change count from the two layouts, against the revision's bars. For a round that
# changed nothing it is also the frozen check that sign-off cannot make on a layout equal to its start.
.PHONY: revision-eco-count
revision-eco-count: $(ECO_OUTPUT)
	$(PYTHON_EXE) scripts/eco_count.py $(ECO_LEVEL_DIR)/base.def $(ECO_LEVEL_DIR)/6_final.def \
	    --changes $(ECO_LEVEL_DIR)/changes.tsv --change-share $(REVISION_CHANGE_SHARE) --slvt-share $(REVISION_SLVT_SHARE) \
	    | tee $(ECO_LEVEL_DIR)/logs/count.log
	grep -q "^eco count: passed" $(ECO_LEVEL_DIR)/logs/count.log

# Equivalence of the revised netlist with the base's, register by register
.PHONY: revision-eco-equivalence
revision-eco-equivalence: $(ECO_OUTPUT)
	$(call netlist_equivalence,$(realpath $(ECO_LEVEL_DIR))/equivalence,$(ECO_BASE_DIR)/6_final.v,$(ECO_LEVEL_DIR)/6_final.v,\
	    $(WC_LIB_FILES) $(call slvt,$(WC_LIB_FILES)) $(MACRO_LIBS) $(call revised_views,$(ECO_DIR),slow))
endif

# Bad rounds on a lane layout, which the change count must fail: 2,000 cells swapped to SLVT and
# listed (over 4% of a lane's cells); one cell swapped but not listed; one pin moved with no cell changed.
# CI gives it the placed lane.
ifndef LEVEL
ECO_COUNT_CASE_DIR = $(BUILD_DIR)/eco/count_case
ECO_COUNT_BASE ?= $(ECO_BASE)/hrw_lane/6_final.def
.PHONY: eco-count-case
eco-count-case: $(ECO_COUNT_BASE)
	rm -rf $(ECO_COUNT_CASE_DIR)
	mkdir -p $(ECO_COUNT_CASE_DIR)
	printf 'instance\tbase\trevision\tkind\n' > $(ECO_COUNT_CASE_DIR)/none.tsv
	awk '/^COMPONENTS /{c=1} /^END COMPONENTS/{c=0} c && n < 2000 && $$1 == "-" && $$3 ~ /^(BUF|INV|AND|OR|NAND|NOR)[^ ]*_ASAP7_75t_L$$/ \
	    { b = $$3; sub(/_L$$/, "_SL", $$3); print $$2 "\t" b "\t" $$3 "\tswap" > "$(ECO_COUNT_CASE_DIR)/many.tsv.body"; n++ } { print }' \
	    $(ECO_COUNT_BASE) > $(ECO_COUNT_CASE_DIR)/many.def
	cat $(ECO_COUNT_CASE_DIR)/none.tsv $(ECO_COUNT_CASE_DIR)/many.tsv.body > $(ECO_COUNT_CASE_DIR)/many.tsv
	! $(PYTHON_EXE) scripts/eco_count.py $(ECO_COUNT_BASE) $(ECO_COUNT_CASE_DIR)/many.def \
	    --changes $(ECO_COUNT_CASE_DIR)/many.tsv > $(ECO_COUNT_CASE_DIR)/many.log
	grep -q "^FAIL: changed share 0.0[5-9][0-9]* (2000 of " $(ECO_COUNT_CASE_DIR)/many.log
	awk '/^COMPONENTS /{c=1} /^END COMPONENTS/{c=0} c && !n && $$1 == "-" && $$3 ~ /^BUF[^ ]*_ASAP7_75t_L$$/ { sub(/_L$$/, "_SL", $$3); n++ } { print }' \
	    $(ECO_COUNT_BASE) > $(ECO_COUNT_CASE_DIR)/unlisted.def
	! $(PYTHON_EXE) scripts/eco_count.py $(ECO_COUNT_BASE) $(ECO_COUNT_CASE_DIR)/unlisted.def \
	    --changes $(ECO_COUNT_CASE_DIR)/none.tsv > $(ECO_COUNT_CASE_DIR)/unlisted.log
	grep -q "^FAIL: the round's list names 0 cells, the layouts differ in 1 " $(ECO_COUNT_CASE_DIR)/unlisted.log
	awk '/^PINS /{c=1} c && !n && match($$0, /(PLACED|FIXED) \( -?[0-9]+ /) { \
	    split(substr($$0, RSTART, RLENGTH), f, " "); sub(/(PLACED|FIXED) \( -?[0-9]+ /, f[1] " ( " f[3] + 1 " "); n++ } { print }' \
	    $(ECO_COUNT_BASE) > $(ECO_COUNT_CASE_DIR)/pin_moved.def
	! $(PYTHON_EXE) scripts/eco_count.py $(ECO_COUNT_BASE) $(ECO_COUNT_CASE_DIR)/pin_moved.def \
	    --changes $(ECO_COUNT_CASE_DIR)/none.tsv > $(ECO_COUNT_CASE_DIR)/pin_moved.log
	grep -q "^FAIL: no cell changed, but the revised layout differs from the base's" $(ECO_COUNT_CASE_DIR)/pin_moved.log
	@echo "eco count case: all three bad rounds failed as expected"
endif

# The project's own checks on the revision: the base's targets on the revised layouts, with the
# revision's constraints and the SLVT libraries. The four-state reset check runs on the RTL, which
# both revisions share.
ifndef LEVEL
REVISION_CHECK_VARS = CHECK_REVISION=$(REVISION) CHECK_LAYOUTS=$(ECO_DIR) CHECKS_DIR=$(BUILD_DIR)/checks/$(REVISION) \
    SCAN_DIR=$(BUILD_DIR)/scan/$(REVISION) $(foreach level,$(LEVELS),SCAN_NETLIST_$(level)=$(ECO_DIR)/$(level)/6_final.v)
.PHONY: revision-flat-timing $(addprefix revision-physical-checks-,$(LEVELS)) $(addprefix revision-scan-flush-,$(LEVELS))
revision-flat-timing:
	$(MAKE) $(REVISION_CHECK_VARS) flat-timing
$(addprefix revision-physical-checks-,$(LEVELS)): revision-physical-checks-%:
	$(MAKE) $(REVISION_CHECK_VARS) physical-checks-$*
$(addprefix revision-scan-flush-,$(LEVELS)): revision-scan-flush-%:
	$(MAKE) $(REVISION_CHECK_VARS) scan-flush-$*
endif
