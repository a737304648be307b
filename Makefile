# Serifos-HRW: lint, synthesis and layout by level
#
#   make synth-hrw_lane      netlist of one level (hrw_lane, hrw_rules, hrw_top)
#   make place-hrw_lane      floorplan through global placement and scan stitching
#   make final-hrw_lane      clock tree, routing, fill, and the final database, DEF and GDS
#   make ci-flow             what CI runs on the lane
#   make signoff             every level to GDS, signed off, with the project's own checks

SHELL = /bin/bash
.SHELLFLAGS = -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
include tools/scan.mk
include tools/reset.mk
include tools/eco.mk
include flow/platform.mk

LEVELS = hrw_lane hrw_rules hrw_top
BUILD_DIR = build
export FLOW_DIR = $(CURDIR)/flow

# The project's own checks of the finished levels
include scripts/checks.mk

RTL_PACKAGE = rtl/hrw_pkg.sv
RTL_FILES = $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
MODEL_FILES = $(sort $(wildcard tb/models/*.sv))

.PHONY: help
help:
	@sed -n '3,8p' Makefile

# Levels
# Each level target runs this Makefile again with LEVEL set, which brings in the level's settings.
# eco-LEVEL is the revision's round (eco/eco.mk); the base's routed repair stage is make LEVEL=... eco.
LEVEL_TARGETS = lint synth synth-rl2 synth-units place cts grt route final picture abstract report cell-kinds checks equivalence \
    equivalence-final \
    check-floorplan reroute-trial
$(foreach target,$(LEVEL_TARGETS),$(addprefix $(target)-,$(LEVELS))):
	$(MAKE) LEVEL=$(lastword $(subst -, ,$@)) $(patsubst %-$(lastword $(subst -, ,$@)),%,$@)

ifndef LEVEL
.PHONY: check-floorplan-case
check-floorplan-case:
	$(MAKE) LEVEL=hrw_lane check-floorplan-case
endif

# Continuous integration
# The lane from a clean checkout through global placement, its checks, and the proof that
# its last netlist equals the RTL. Sign-off targets are added below this one.
.PHONY: ci-flow
ci-flow:
	$(MAKE) LEVEL=hrw_lane place report checks check-floorplan equivalence
	$(MAKE) check-floorplan-case

# Reference model against its own cases
MODEL_CHECK_DIR = $(BUILD_DIR)/model
.PHONY: model-check
model-check:
	@mkdir -p $(MODEL_CHECK_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --Mdir $(MODEL_CHECK_DIR)/obj \
	    --top-module hrw_model_check model/hrw_model_pkg.sv tb/hrw_model_check.sv > $(MODEL_CHECK_DIR)/build.log
	$(MODEL_CHECK_DIR)/obj/Vhrw_model_check | tee $(MODEL_CHECK_DIR)/run.log
	grep -Eq "^[0-9]+ passed, 0 failed" $(MODEL_CHECK_DIR)/run.log

# Bench runs beyond the twelve that the sign-off command takes: the event 0 run of design review DR-21,
# counter_wrap, which starts the event counters near the carry into bit 20 by writing the RTL's own registers
# (HRW_COUNTER_PRELOAD), so it runs on the RTL only, framing, deleted fields after a full last word, lookup_order,
# a rule rewritten while the lanes look it up, the two throughput runs of dense edits and of four busy lanes, and
# staging, the lane's four staged messages with its word ring, records and descriptor RAM full behind a stalled egress.
# A run with a row bench_RUN in signoff/pending is an open miss: its failure is printed as OPEN with its BENCH FAIL
# lines and does not fail the target, while its passing does, so that the row is taken off. Every other run must
# pass.
BENCH_PENDING ?= signoff/pending
BENCH_EXTRA_DIR = $(BUILD_DIR)/bench_extra
BENCH_EXTRA_RUNS = egress_events counter_wrap framing lookup_order dense_edits four_lanes staging
.PHONY: bench-extra
bench-extra:
	@mkdir -p $(BENCH_EXTRA_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --Mdir $(BENCH_EXTRA_DIR)/obj \
	    -DHRW_COUNTER_PRELOAD --top-module hrw_tb -o bench -Itb $(RTL_FILES) $(MODEL_FILES) model/hrw_model_pkg.sv tb/hrw_axis_check.sv \
	    tb/hrw_ahb_check.sv tb/hrw_tb.sv > $(BENCH_EXTRA_DIR)/build.log 2>&1
	@failed=0; for run in $(BENCH_EXTRA_RUNS); do \
	  $(BENCH_EXTRA_DIR)/obj/bench +test=$$run +period_ns=1.0 +verilator+error+limit+100 > $(BENCH_EXTRA_DIR)/$$run.log 2>&1; \
	  listed=0; if grep -q "^bench_$$run " $(BENCH_PENDING); then listed=1; fi; \
	  if [ "$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_EXTRA_DIR)/$$run.log | tail -1)" = "BENCH PASS" ]; then \
	    if [ $$listed = 1 ]; then echo "FAIL +test=$$run passes, but $(BENCH_PENDING) lists it as open (bench_$$run)"; failed=1; \
	    else echo "pass +test=$$run"; fi; \
	  else \
	    if [ $$listed = 1 ]; then echo "OPEN +test=$$run, listed in $(BENCH_PENDING) (see $(BENCH_EXTRA_DIR)/$$run.log)"; \
	    else echo "FAIL +test=$$run (see $(BENCH_EXTRA_DIR)/$$run.log)"; failed=1; fi; \
	    grep '^BENCH FAIL' $(BENCH_EXTRA_DIR)/$$run.log | sed 's/^/  /'; \
	  fi; \
	done; exit $$failed

# The whole design elaborated with two rule lookups per lane, from a copy of the package
RL2_LINT_DIR = $(BUILD_DIR)/lint/rl2
.PHONY: lint-rl2
lint-rl2:
	@mkdir -p $(RL2_LINT_DIR)
	sed 's/RULE_LOOKUPS = 1;/RULE_LOOKUPS = 2;/' $(RTL_PACKAGE) > $(RL2_LINT_DIR)/hrw_pkg.sv
	grep -q 'RULE_LOOKUPS = 2;' $(RL2_LINT_DIR)/hrw_pkg.sv
	verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --top-module hrw_top \
	    $(RL2_LINT_DIR)/hrw_pkg.sv $(filter-out $(RTL_PACKAGE),$(RTL_FILES)) $(MODEL_FILES)

# The bench on the design elaborated with two rule lookups per lane, from a copy of the package made as for
# lint-rl2. lookup_order checks the order of one lane's lookups to one bank, which has two request sets to keep
# in step at this value, and four_lanes the rates of four busy lanes, which differ at this value. The other runs
# load string rules in banks that the bench and the reference model count as four, so only framing, whose rule
# has no string, runs here beside them. four_lanes's edit rules (field IDs 2, 4 and 7 of class 0) lie in banks
# that the model keeps apart at both values. The target passes only when every run passes.
BENCH_RL2_DIR = $(BUILD_DIR)/bench_rl2
BENCH_RL2_RUNS = "lookup_order +seed=1" "lookup_order +seed=2" "lookup_order +seed=3" framing four_lanes
.PHONY: bench-rl2
bench-rl2:
	@mkdir -p $(BENCH_RL2_DIR)
	sed 's/RULE_LOOKUPS = 1;/RULE_LOOKUPS = 2;/' $(RTL_PACKAGE) > $(BENCH_RL2_DIR)/hrw_pkg.sv
	grep -q 'RULE_LOOKUPS = 2;' $(BENCH_RL2_DIR)/hrw_pkg.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --Mdir $(BENCH_RL2_DIR)/obj \
	    --top-module hrw_tb -o bench -Itb $(BENCH_RL2_DIR)/hrw_pkg.sv $(filter-out $(RTL_PACKAGE),$(RTL_FILES)) $(MODEL_FILES) \
	    model/hrw_model_pkg.sv tb/hrw_axis_check.sv tb/hrw_ahb_check.sv tb/hrw_tb.sv > $(BENCH_RL2_DIR)/build.log 2>&1
	@failed=0; for run in $(BENCH_RL2_RUNS); do \
	  name=$$(echo $$run | tr -c 'a-z0-9\n' '_'); \
	  $(BENCH_RL2_DIR)/obj/bench +test=$$run +period_ns=1.0 +verilator+error+limit+100 > $(BENCH_RL2_DIR)/$$name.log 2>&1; \
	  if [ "$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_RL2_DIR)/$$name.log | tail -1)" = "BENCH PASS" ]; then \
	    echo "pass +test=$$run"; else echo "FAIL +test=$$run (see $(BENCH_RL2_DIR)/$$name.log)"; \
	    grep '^BENCH FAIL' $(BENCH_RL2_DIR)/$$name.log | head -5 | sed 's/^/  /'; failed=1; fi; \
	done; exit $$failed

# Every level to GDS, the sign-off command on each and the project's own checks, ending in one summary line
.PHONY: signoff
signoff:
	scripts/signoff.sh

# Everything CI runs, ending in one summary line
.PHONY: ci
ci:
	scripts/ci.sh

ifdef LEVEL
include flow/$(LEVEL)/config.mk

SYN_DIR = $(BUILD_DIR)/syn/$(LEVEL)
PNR_DIR = $(BUILD_DIR)/pnr/$(LEVEL)
NETLIST = $(SYN_DIR)/$(LEVEL).v
SYNTH_FILES = $(RTL_FILES)
SYNTH_LIB_FILES ?= $(LIB_FILES)
export NETLIST
export STAGE_NETLIST = $(PNR_DIR)/3_2_stitch.v

.PHONY: lint synth synth-rl2 synth-units place cts grt route eco final picture abstract report cell-kinds checks equivalence equivalence-final \
    check-floorplan check-floorplan-case

# Lint
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module $(DESIGN_NAME) $(RTL_FILES) $(MODEL_FILES)

# Synthesis
synth: $(NETLIST)

# The netlist follows the content of its inputs through this sum, which is rewritten only when it changes.
$(SYN_DIR)/inputs.sum: $(RTL_FILES) $(SDC_FILE) tools/synth.tcl tools/tools.mk flow/platform.mk flow/$(LEVEL)/config.mk
	@mkdir -p $(@D)
	@sha256sum $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(NETLIST): $(SYN_DIR)/inputs.sum
	$(call synthesize,$(SYN_DIR),$(SYN_DIR)/synth.log)

# Two rule lookups per lane, from a copy of the package, for the cell counts only
RL2_DIR = $(BUILD_DIR)/syn/rl2/$(LEVEL)
synth-rl2: SYNTH_FILES = $(RL2_DIR)/hrw_pkg.sv $(filter-out $(RTL_PACKAGE),$(RTL_FILES))
synth-rl2:
	@mkdir -p $(RL2_DIR)
	sed 's/RULE_LOOKUPS = 1;/RULE_LOOKUPS = 2;/' $(RTL_PACKAGE) > $(RL2_DIR)/hrw_pkg.sv
	grep -q 'RULE_LOOKUPS = 2;' $(RL2_DIR)/hrw_pkg.sv
	$(call synthesize,$(RL2_DIR),$(RL2_DIR)/synth.log)

# Cells and flops of every unit, from a synthesis that keeps the RTL's modules
UNITS_DIR = $(BUILD_DIR)/syn/units/$(LEVEL)
synth-units:
	$(call synthesize_units,$(UNITS_DIR))

# Layout stages
# Every stage reads the previous stage's database and writes its own, so a
# changed script reruns the flow from its stage on.
STAGE_DEPENDENCIES = flow/load.tcl flow/platform.mk flow/$(LEVEL)/config.mk $(SDC_FILE) $(LEVEL_DEPENDENCIES)

# A level may replace a shared stage script with one of its own.
stage_script = $(firstword $(wildcard flow/$(LEVEL)/$(1)) flow/$(1))

# A stage whose inputs have the same content as at its last run is kept, whatever their dates, so a
# fresh checkout or a switch of branch reruns only what really changed.
define run_stage
@mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports
@if [ -f $@ ] && [ -f $@.inputs ] && sha256sum $^ | cmp -s - $@.inputs; then \
  echo "$@: inputs unchanged, kept"; touch $@; \
else \
  echo "$(PNR) $(1) > $(PNR_DIR)/logs/$(basename $(notdir $@)).log"; \
  STAGE_OUTPUT=$@ $(if $(2),STAGE_INPUT=$(2)) $(3) REPORTS_DIR=$(PNR_DIR)/reports \
      $(PNR) $(1) 2>&1 | tee $(PNR_DIR)/logs/$(basename $(notdir $@)).log \
  $(if $(filter $(BUILD_DIR)/%,$@),&& sha256sum $^ > $@.inputs); \
fi
endef

$(PNR_DIR)/2_1_floorplan.odb: $(NETLIST) $(ADDITIONAL_LEFS) $(call stage_script,floorplan.tcl) $(STAGE_DEPENDENCIES)
	$(call run_stage,$(call stage_script,floorplan.tcl))

$(PNR_DIR)/2_2_macros.odb: $(PNR_DIR)/2_1_floorplan.odb flow/$(LEVEL)/macros.tcl $(STAGE_DEPENDENCIES)
	$(call run_stage,flow/$(LEVEL)/macros.tcl,$<)

$(PNR_DIR)/2_3_pins.odb: $(PNR_DIR)/2_2_macros.odb flow/$(LEVEL)/pins.tcl flow/pin_groups.tcl $(STAGE_DEPENDENCIES)
	$(call run_stage,flow/$(LEVEL)/pins.tcl,$<)

$(PNR_DIR)/2_4_taps.odb: $(PNR_DIR)/2_3_pins.odb $(call stage_script,taps.tcl) $(STAGE_DEPENDENCIES)
	$(call run_stage,$(call stage_script,taps.tcl),$<)

$(PNR_DIR)/2_5_pdn.odb: $(PNR_DIR)/2_4_taps.odb $(call stage_script,pdn.tcl) $(STAGE_DEPENDENCIES)
	$(call run_stage,$(call stage_script,pdn.tcl),$<)

$(PNR_DIR)/2_6_scan.odb: $(PNR_DIR)/2_5_pdn.odb $(call stage_script,scan_swap.tcl) $(STAGE_DEPENDENCIES)
	$(call run_stage,$(call stage_script,scan_swap.tcl),$<)

$(PNR_DIR)/3_1_place.odb: $(PNR_DIR)/2_6_scan.odb $(call stage_script,global_place.tcl) $(STAGE_DEPENDENCIES)
	$(call run_stage,$(call stage_script,global_place.tcl),$<)

$(PNR_DIR)/3_2_stitch.odb: $(PNR_DIR)/3_1_place.odb $(call stage_script,scan_stitch.tcl) $(STAGE_DEPENDENCIES)
	$(call run_stage,$(call stage_script,scan_stitch.tcl),$<)

place: $(PNR_DIR)/3_2_stitch.odb

# Clock tree and routing stages
# From the clock tree on, the stages load the slow and fast corners together, and
# the constraints count port delays from the built tree.
ROUTE_DEPENDENCIES = $(STAGE_DEPENDENCIES) flow/load_corners.tcl flow/wires.tcl flow/extract.tcl flow/stage_summary.tcl
AFTER_TREE = CLOCK_TREE_BUILT=1

$(PNR_DIR)/3_3_resize.odb: $(PNR_DIR)/3_2_stitch.odb flow/resize.tcl $(ROUTE_DEPENDENCIES)
	$(call run_stage,flow/resize.tcl,$<)

$(PNR_DIR)/4_1_cts.odb: $(PNR_DIR)/3_3_resize.odb flow/clock_tree.tcl flow/scan_reorder.tcl $(ROUTE_DEPENDENCIES)
	$(call run_stage,flow/clock_tree.tcl,$<)

$(PNR_DIR)/5_1_grt.odb: $(PNR_DIR)/4_1_cts.odb flow/global_route.tcl $(ROUTE_DEPENDENCIES)
	$(call run_stage,flow/global_route.tcl,$<,$(AFTER_TREE))

$(PNR_DIR)/5_2_route.odb: $(PNR_DIR)/5_1_grt.odb flow/detail_route.tcl $(ROUTE_DEPENDENCIES)
	$(call run_stage,flow/detail_route.tcl,$<,$(AFTER_TREE))

$(PNR_DIR)/5_3_repair.odb: $(PNR_DIR)/5_2_route.odb flow/route_repair.tcl $(ROUTE_DEPENDENCIES)
	$(call run_stage,flow/route_repair.tcl,$<,$(AFTER_TREE))

$(PNR_DIR)/5_4_eco.odb: $(PNR_DIR)/5_3_repair.odb flow/eco.tcl tools/routed_repair.tcl $(ROUTE_DEPENDENCIES)
	$(call run_stage,flow/eco.tcl,$<,$(AFTER_TREE))

# The last hold repair times every mode at both corners on the sign-off extraction.
export TIMING_MODES = func shift capture
MODE_SDCS = $(foreach mode,$(TIMING_MODES),constraints/$(LEVEL).$(mode).sdc)
$(PNR_DIR)/5_5_hold.odb: $(PNR_DIR)/5_4_eco.odb flow/last_hold.tcl flow/load_modes.tcl flow/wires.tcl flow/extract.tcl \
    $(MODE_SDCS) $(ROUTE_DEPENDENCIES)
	$(call run_stage,flow/last_hold.tcl,$<,$(AFTER_TREE))

FILL_INPUT = $(PNR_DIR)/5_5_hold.odb
$(PNR_DIR)/6_1_fill.odb: $(FILL_INPUT) flow/fill.tcl $(ROUTE_DEPENDENCIES)
	$(call run_stage,flow/fill.tcl,$<,$(AFTER_TREE))

$(PNR_DIR)/6_final.odb: $(PNR_DIR)/6_1_fill.odb flow/final.tcl $(ROUTE_DEPENDENCIES)
	$(call run_stage,flow/final.tcl,$<,$(AFTER_TREE))

# A result whose inputs have the same content as at its last run is kept, whatever their dates.
# $(1): commands that make it
define if_changed
@if [ -f $@ ] && [ -f $@.inputs ] && sha256sum $^ | cmp -s - $@.inputs; then \
  echo "$@: inputs unchanged, kept"; touch $@; \
else \
  $(1) && sha256sum $^ > $@.inputs; \
fi
endef

# The stream keeps the cells as instances of the kit's own layouts. The technology file
# names its LEFs relative to the DEF's folder, or the vias are lost with only a warning.
$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final.odb $(ADDITIONAL_LEFS) $(GDS_FILES)
	$(call if_changed,$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) \
	    --output $(PNR_DIR)/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	    --reference-dir $(PNR_DIR) && \
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(PNR_DIR)/6_final.def \
	    -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd layer_map="" -rd out_file=$@ \
	    -rd tech_file=$(PNR_DIR)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py \
	    2>&1 | tee $(PNR_DIR)/logs/6_gds.log)

# Picture of the finished layout
$(PNR_DIR)/6_final.png: $(PNR_DIR)/6_final.def scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $< $@ $(SC_LEF) $(ADDITIONAL_LEFS)

cts: $(PNR_DIR)/4_1_cts.odb
grt: $(PNR_DIR)/5_1_grt.odb
route: $(PNR_DIR)/5_3_repair.odb
eco: $(PNR_DIR)/5_4_eco.odb
final: $(PNR_DIR)/6_final.gds
picture: $(PNR_DIR)/6_final.png

# LEF and Liberty views of a routed level: a partition's for the top, and the top's for the chip
abstract: $(PNR_DIR)/$(LEVEL).lef

# The timing models are written without the port drivers, which would otherwise be counted
# into every arc, the clock port's too, and each corner in a session of its own. A top's model
# times its partitions through their own views of the same corner.
abstract_view = STAGE_INPUT=$(PNR_DIR)/6_final.odb SDC_FILE=$(PNR_DIR)/views.sdc \
    ABSTRACT_SPEF=$(PNR_DIR)/6_final.spef $(2) ABSTRACT_LIB=$(PNR_DIR)/$(LEVEL)_$(1).lib \
    $(PNR) flow/abstract.tcl > $(PNR_DIR)/logs/abstract_$(1).log 2>&1
ABSTRACT_PARTITION_VIEWS = $(foreach corner,slow fast typical,$(addsuffix _$(corner).lib,$(PARTITION_VIEWS)))
$(PNR_DIR)/$(LEVEL).lef: $(PNR_DIR)/6_final.gds $(PNR_DIR)/6_final.odb flow/abstract.tcl flow/load.tcl $(SDC_FILE) \
    $(ABSTRACT_PARTITION_VIEWS)
	$(call if_changed,grep -v '^set_driving_cell' $(SDC_FILE) > $(PNR_DIR)/views.sdc && \
	    $(call abstract_view,slow,ABSTRACT_LEF=$@) && \
	    $(call abstract_view,fast,LIB_FILES="$(FAST_LIB_FILES)") && \
	    $(call abstract_view,typical,LIB_FILES="$(TC_LIB_FILES) $(MACRO_LIBS) $(addsuffix _typical.lib,$(PARTITION_VIEWS))"))

# The top asks each partition's own run for its views, which rebuilds them only when stale. The
# partition must not inherit the top's root delay.
$(BUILD_DIR)/pnr/%.lef: FORCE
	env -u CLOCK_ROOT_DELAY $(MAKE) LEVEL=$(notdir $*) abstract

$(BUILD_DIR)/pnr/%_slow.lib $(BUILD_DIR)/pnr/%_fast.lib $(BUILD_DIR)/pnr/%_typical.lib: $(BUILD_DIR)/pnr/%.lef
	@test -f $@

.PHONY: FORCE
FORCE:

# Reports and checks on the placed design
report: $(PNR_DIR)/3_2_stitch.odb
	$(call run_stage,flow/report_place.tcl,$<)

# Cells by kind after placement and in the finished layout, for the growth over synthesis
cell-kinds: $(PNR_DIR)/6_final.odb
	for stage in 3_2_stitch 6_final; do \
	  STAGE_INPUT=$(PNR_DIR)/$$stage.odb $(PNR) scripts/cell_kinds.tcl | grep -E '^[a-z_]+ [0-9a-z_]+$$'; \
	done | tee $(PNR_DIR)/reports/cell_kinds.txt

# A trial outside the flow and CI: the nets around the router's markers on a copy of a routed layout, routed
# again (flow/trials/reroute_spot.tcl, written for release-7's top at commit 9d5fac1). Its results go to
# TRIAL_OUTPUT only.
.PHONY: reroute-trial
reroute-trial:
	@test -n "$(TRIAL_INPUT)" && test -n "$(TRIAL_MARKERS)" && test -n "$(TRIAL_MARGIN)" && test -n "$(TRIAL_OUTPUT)" \
	    || { echo "reroute-trial needs TRIAL_INPUT, TRIAL_MARKERS, TRIAL_MARGIN and TRIAL_OUTPUT"; exit 1; }
	mkdir -p $(TRIAL_OUTPUT)
	TRIAL_INPUT=$(TRIAL_INPUT) TRIAL_MARKERS=$(TRIAL_MARKERS) TRIAL_MARGIN=$(TRIAL_MARGIN) TRIAL_OUTPUT=$(TRIAL_OUTPUT) \
	    $(PNR) flow/trials/reroute_spot.tcl 2>&1 | tee $(TRIAL_OUTPUT)/reroute.log

checks: $(PNR_DIR)/3_2_stitch.odb
	$(call sdc_unmatched,$(PNR_DIR)/logs/2_1_floorplan.log)
	$(call run_stage,flow/checks.tcl,$<)

check-floorplan: $(PNR_DIR)/3_2_stitch.odb
	$(call run_stage,scripts/check_floorplan.tcl,,CHECK_INPUT=$<)

# A small lane that breaks its targets: the check must fail on it, and this target shows how.
check-floorplan-case:
	@mkdir -p $(BUILD_DIR)/pnr/cases
	CHECK_INPUT=tests/cases/bad_lane.def $(PNR) scripts/check_floorplan.tcl > $(BUILD_DIR)/pnr/cases/bad_lane.log 2>&1 || true
	grep "FAIL:" $(BUILD_DIR)/pnr/cases/bad_lane.log
	grep -q "^hrw_lane: [1-9][0-9]* failed" $(BUILD_DIR)/pnr/cases/bad_lane.log

# Equivalence of a stage's netlist with the RTL, scan outputs and physical cells taken off
# $(1): stage
define stage_equivalence
@mkdir -p $(PNR_DIR)/equivalence/$(1)
STAGE_INPUT=$(PNR_DIR)/$(1).odb EQ_NETLIST=$(PNR_DIR)/$(1).eq.v EQ_REMOVE_CELLS="$(TAP_CELL_NAME) $(FILL_CELLS)" \
    $(PNR) tools/eq_netlist.tcl > $(PNR_DIR)/logs/eq_netlist_$(1).log 2>&1
$(call equivalence,$(realpath $(PNR_DIR))/equivalence/$(1),$(PNR_DIR)/$(1).eq.v)
endef

equivalence: $(PNR_DIR)/3_2_stitch.odb
	$(call stage_equivalence,3_2_stitch)

equivalence-final: $(PNR_DIR)/6_final.odb
	$(call stage_equivalence,6_final)

endif

# The 1.04 GHz timing-ECO revision on the routed base
include eco/eco.mk

# Views for chip integration, of the base and the revision
include scripts/handoff.mk
