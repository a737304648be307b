# Physical checks of the finished levels, and flat timing of the top with its partitions

CHECKS_DIR = $(BUILD_DIR)/checks
FLAT_DIR = $(CHECKS_DIR)/flat
TIMING_MODES = func shift capture
TIMING_CORNERS = slow fast

# A setting of a level, read from its config.mk, since only one level's settings are loaded at a time
level_setting = $(shell sed -n 's/^\(export \)\{0,1\}$(2) = //p' flow/$(1)/config.mk)

# A revision is checked by the same targets: CHECK_REVISION names its constraints
# (LEVEL.MODE.REVISION.sdc) and adds the SLVT libraries, and CHECK_LAYOUTS holds its finished levels.
CHECK_REVISION ?=
CHECK_LAYOUTS ?= $(BUILD_DIR)/pnr
mode_sdc = constraints/$(1).$(2)$(if $(CHECK_REVISION),.$(CHECK_REVISION)).sdc
with_slvt = $(1) $(if $(CHECK_REVISION),$(subst _LVT_,_SLVT_,$(1)))

# Finished views of every level; each may be given on the command line
$(foreach level,$(LEVELS),\
  $(eval FINAL_DB_$(level) ?= $(CHECK_LAYOUTS)/$(level)/6_final.odb)\
  $(eval FINAL_NETLIST_$(level) ?= $(CHECK_LAYOUTS)/$(level)/6_final.v)\
  $(eval FINAL_SPEF_$(level) ?= $(CHECK_LAYOUTS)/$(level)/6_final.spef))

mode_constraints = $(foreach mode,$(TIMING_MODES),$(call mode_sdc,$(1),$(mode)))
macro_views = $(call macro_libs,$(call level_setting,$(1),MACROS))
partition_views = $(foreach partition,$(call level_setting,$(1),PARTITIONS),$(CHECK_LAYOUTS)/$(partition)/$(partition)_slow.lib)

# Physical checks
PHYSICAL_CHECKS = $(addprefix physical-checks-,$(LEVELS))
.PHONY: physical-checks physical-checks-case $(PHYSICAL_CHECKS)
physical-checks: $(PHYSICAL_CHECKS)

$(PHYSICAL_CHECKS): physical-checks-%:
	@mkdir -p $(CHECKS_DIR)
	CHECK_INPUT=$(FINAL_DB_$*) SPEF_FILE=$(FINAL_SPEF_$*) SDC_FILES="$(call mode_constraints,$*)" \
	LIB_FILES="$(call with_slvt,$(WC_LIB_FILES)) $(call macro_views,$*) $(call partition_views,$*)" \
	$(if $(call level_setting,$*,CHANNEL_LIMIT),CHANNEL_LIMIT=$(call level_setting,$*,CHANNEL_LIMIT)) \
	    $(PNR) scripts/physical_checks.tcl 2>&1 | tee $(CHECKS_DIR)/physical_$*.log

# A rule partition repaired with SLVT beyond its share: the checks must fail on it, and this target shows how.
physical-checks-case:
	@mkdir -p $(CHECKS_DIR)
	if CHECK_INPUT=tests/cases/slvt_rules.def ADDITIONAL_LEFS=$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	    SDC_FILES="$(call mode_constraints,hrw_rules)" \
	    $(PNR) scripts/physical_checks.tcl > $(CHECKS_DIR)/case_slvt_rules.log 2>&1; then \
	  echo "the physical checks passed tests/cases/slvt_rules.def"; exit 1; \
	fi
	grep "^FAIL: SLVT" $(CHECKS_DIR)/case_slvt_rules.log
	grep "^hrw_rules: [0-9]* passed, [1-9][0-9]* failed" $(CHECKS_DIR)/case_slvt_rules.log

# Flat timing
# Each mode and corner is a session of its own. The RAMs have a typical view only, which serves both corners.
FLAT_TOP = hrw_top
FLAT_PARTITIONS = $(call level_setting,$(FLAT_TOP),PARTITIONS)
FLAT_MACRO_VIEWS = $(sort $(foreach partition,$(FLAT_PARTITIONS),$(call macro_views,$(partition))))
corner_views = $(call with_slvt,$(if $(filter slow,$(1)),$(WC_LIB_FILES),$(BC_LIB_FILES))) $(FLAT_MACRO_VIEWS)

# Drivers that may lack parasitics, beyond those whose nets have no load
UNANNOTATED_ALLOWANCE = 0

# $(1): mode, $(2): corner
define flat_timing
DESIGN_NAME=$(FLAT_TOP) PARTITIONS="$(FLAT_PARTITIONS)" \
SDC_FILE=$(call mode_sdc,$(FLAT_TOP),$(1)) TIMING_CORNER=$(2) LIB_FILES="$(call corner_views,$(2))" \
$(foreach level,$(FLAT_TOP) $(FLAT_PARTITIONS),NETLIST_$(level)=$(FINAL_NETLIST_$(level)) SPEF_$(level)=$(FINAL_SPEF_$(level))) \
UNANNOTATED_ALLOWANCE=$(UNANNOTATED_ALLOWANCE) REPORTS_DIR=$(FLAT_DIR) \
    $(PNR) scripts/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2).log 2>&1
endef

# Every session runs, and the target fails after the last if any failed.
.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@failed=0; \
	$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),\
	  $(call flat_timing,$(mode),$(corner)) || failed=1; \
	  grep -E "^(PASS|FAIL):" $(FLAT_DIR)/$(mode)_$(corner).log \
	    || { echo "FAIL: $(mode) $(corner): no result, see $(FLAT_DIR)/$(mode)_$(corner).log"; failed=1; };)) \
	exit $$failed

# Register-to-register hold of each partition timed alone, beside the same figure of its instances timed flat
ALONE_DIR = $(CHECKS_DIR)/alone

# $(1): partition, $(2): mode, $(3): corner
define partition_timing
DESIGN_NAME=$(1) PARTITIONS= SDC_FILE=constraints/$(1).$(2).sdc TIMING_CORNER=$(3) \
LIB_FILES="$(if $(filter slow,$(3)),$(WC_LIB_FILES),$(BC_LIB_FILES)) $(call macro_views,$(1))" \
NETLIST_$(1)=$(FINAL_NETLIST_$(1)) SPEF_$(1)=$(FINAL_SPEF_$(1)) \
UNANNOTATED_ALLOWANCE=$(UNANNOTATED_ALLOWANCE) REPORTS_DIR=$(ALONE_DIR)/$(1) \
    $(PNR) scripts/flat_timing.tcl > $(ALONE_DIR)/$(1)/$(2)_$(3).log 2>&1
endef

inside_hold = $$(sed -n 's/^hold from register to register inside \(.*\): /\1 /p' $(1) 2>/dev/null | paste -sd, - | sed 's/,/, /g')

# The partitions' own slack is sign-off's, so a failing run alone only shows in its figures here.
.PHONY: flat-timing-compare
flat-timing-compare:
	@mkdir -p $(addprefix $(ALONE_DIR)/,$(FLAT_PARTITIONS))
	@$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),\
	  $(foreach partition,$(FLAT_PARTITIONS),$(call partition_timing,$(partition),$(mode),$(corner)) || true;) \
	  echo "$(mode) $(corner): alone $(call inside_hold,$(foreach partition,$(FLAT_PARTITIONS),$(ALONE_DIR)/$(partition)/$(mode)_$(corner).summary.txt)); flat $(call inside_hold,$(FLAT_DIR)/$(mode)_$(corner).summary.txt)";))

# Layouts of this build against another's (COMPARE_BUILD=folder): the DEF of every level of both revisions by
# its SHA-256, and the GDS by a digest without the stream's write dates (scripts/gds_digest.py). Fails on any
# difference or missing file; compare-layouts-case shows it failing on a GDS with one byte changed.
COMPARE_BUILD ?=
COMPARE_FILES = $(foreach level,$(LEVELS),pnr/$(level)/6_final.def pnr/$(level)/6_final.gds \
    eco/$(level)/6_final.def eco/$(level)/6_final.gds)
.PHONY: compare-layouts compare-layouts-case
compare-layouts:
	@test -n "$(COMPARE_BUILD)" || { echo "COMPARE_BUILD names the other build folder"; exit 1; }
	@digest() { case $$1 in *.gds) python3 scripts/gds_digest.py $$1 ;; *) sha256sum $$1 ;; esac | cut -d' ' -f1; }; \
	differ=0; for file in $(COMPARE_FILES); do \
	  a=$$(digest $(BUILD_DIR)/$$file) && b=$$(digest $(COMPARE_BUILD)/$$file) \
	    || { echo "FAIL $$file: missing or unreadable"; differ=1; continue; }; \
	  if [ "$$a" = "$$b" ]; then echo "same   $$file $$a"; else echo "DIFFER $$file $$a $$b"; differ=1; fi; \
	done; exit $$differ

compare-layouts-case:
	@mkdir -p $(CHECKS_DIR)/compare_case/pnr/hrw_lane
	python3 -c "import sys; d = bytearray(open(sys.argv[1], 'rb').read()); d[len(d) // 2] ^= 1; open(sys.argv[2], 'wb').write(d)" \
	    $(BUILD_DIR)/pnr/hrw_lane/6_final.gds $(CHECKS_DIR)/compare_case/pnr/hrw_lane/6_final.gds
	! $(MAKE) -s compare-layouts COMPARE_BUILD=$(CHECKS_DIR)/compare_case COMPARE_FILES=pnr/hrw_lane/6_final.gds
