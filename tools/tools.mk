# Tool commands: gatesyn (synthesis), laypnr (layout), eqcheck (equivalence)
# Every run is held to four threads.

THREADS = 4

# Layout stages take OpenROAD's command line and Tcl.
PNR = laypnr -no_init -no_splash -threads $(THREADS) -exit

# Clock tree limits, in the layout tool's own options: the slew aimed at on register
# clock pins and the skew that the tree may spend on timing
export CTS_ARGS = -max_slew $(CTS_MAX_SLEW) -max_skew $(CTS_MAX_SKEW)

# Repair on the routed layout, in the layout tool's own command
export ROUTED_REPAIR_HOOK = $(CURDIR)/tools/routed_repair.tcl

# The level's settings for the synthesis script
# $(1): results folder
define synthesis_settings
DESIGN_NAME=$(DESIGN_NAME) \
VERILOG_FILES="$(SYNTH_FILES)" \
SDC_FILE=$(SDC_FILE) \
LIB_FILES="$(SYNTH_LIB_FILES)" \
BLACKBOXES="$(SYNTH_BLACKBOXES)" \
RESULTS_DIR=$(1) \
REPORTS_DIR=$(1) \
STAGES_DIR=$(1)/stages \
NUM_CORES=$(THREADS)
endef

# Synthesis of one level: tools/synth.tcl with the level's settings in the environment
# $(1): results folder, $(2): log file
define synthesize
mkdir -p $(1)
rm -rf $(1)/stages
$(call synthesis_settings,$(1)) \
gatesyn --run-record $(1)/run.json tools/synth.tcl > $(2) 2>&1 || { tail -20 $(2); false; }
python3 tools/synth_counts.py $(2) > $(1)/counts.txt
cat $(1)/counts.txt
endef

# The same synthesis with its cells grouped by module, and the cells and flops of every
# instance. Its netlist serves only the count.
# $(1): results folder
define synthesize_units
mkdir -p $(1)
rm -rf $(1)/stages
$(call synthesis_settings,$(1)) \
gatesyn tools/synth_units.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; false; }
python3 tools/unit_counts.py $(1)/synth.log $(1)/$(DESIGN_NAME).v $(DESIGN_NAME) > $(1)/units.txt
cat $(1)/units.txt
endef

# Unmatched objects in the constraints, as the layout tool reports them while reading the SDC
# $(1): stage log
define sdc_unmatched
! grep -E "WARNING STA-[0-9]+\].* not found" $(1)
endef

# Equivalence of the stitched netlist with the RTL, scan outputs removed and scan_en held at 0.
# Where the reference holds an x (a read past the end of an array), any value of the netlist passes there.
# $(1): work folder (real path, not through a link), $(2): netlist without scan outputs
define equivalence
rm -rf $(1)/in $(1)/out
mkdir -p $(1)/in
gatesyn ref --top $(DESIGN_NAME) $(foreach lib,$(SYNTH_LIB_FILES),--lib $(lib)) \
    $(foreach box,$(SYNTH_BLACKBOXES),--blackbox $(box)) \
    --remove-port scan_out --findings $(1)/in/ref.found \
    -o $(1)/in/ref.v $(SYNTH_FILES) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; false; }
cp $(2) $(1)/in/netlist.v
cp -r $(SYN_DIR)/stages $(1)/in/stages
{ \
  echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SYNTH_LIB_FILES),'$(lib)'))]"; \
  echo "mode: replace"; \
  echo "golden_x: $$(grep -q '^x ' $(1)/in/ref.found && echo dont_care || echo free)"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(subst $(space),$(comma) ,$(EQ_CLOCKS))]"; \
  echo "constants: {scan_en: 0}"; \
  echo "reset: {$(subst @, ,$(subst $(space),$(comma) ,$(addsuffix :@0,$(EQ_RESETS))))}"; \
  echo "reset_cycles: 4"; \
  $(if $(word 2,$(EQ_CLOCKS)),echo "control_rule: off"; echo "crossings: best_effort";) \
  echo "hints: ['in/stages']"; \
  echo "budget_wall_s: $(EQ_BUDGET_S)"; \
  echo "threads: $(THREADS)"; \
  echo "report_json: out/report.json"; \
} > $(1)/job.yaml
cd $(1) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 $(1)/eqcheck.log; exit $$status
endef

EQ_BUDGET_S = 300
comma = ,
space = $(empty) $(empty)

# The team's tools must be installed; CI calls this before anything else
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr eqcheck poppy; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	  echo "$$tool: $$($$tool --version 2>&1 | head -1)"; \
	done

# The bench in the team's simulator, four-state, every run of the sign-off configuration
FOUR_STATE_DIR = $(BUILD_DIR)/four_state
FOUR_STATE_RUNS = actions "random +seed=1" "random +seed=2" contention tables steering resets cdc_resets malformed workload backlog short_messages
.PHONY: bench-four-state
bench-four-state:
	@mkdir -p $(FOUR_STATE_DIR)
	@printf '%s\n' +incdir+tb rtl/hrw_pkg.sv $(filter-out rtl/hrw_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
	    $(sort $(wildcard tb/models/*.sv)) model/hrw_model_pkg.sv tb/hrw_axis_check.sv tb/hrw_ahb_check.sv tb/hrw_tb.sv \
	    > $(FOUR_STATE_DIR)/files.f
	@failed=0; for run in $(FOUR_STATE_RUNS); do \
	  name=$$(echo $$run | tr -c 'a-z0-9\n' '_'); \
	  args=$$(echo +test=$$run); \
	  poppy sim -f $(FOUR_STATE_DIR)/files.f --top hrw_tb --threads $(THREADS) $$args +period_ns=1.0 > $(FOUR_STATE_DIR)/$$name.log 2>&1; \
	  if [ "$$(grep -E '^BENCH (PASS|FAIL)' $(FOUR_STATE_DIR)/$$name.log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(FOUR_STATE_DIR)/$$name.log; then \
	    echo "pass $$args"; else echo "FAIL $$args (see $(FOUR_STATE_DIR)/$$name.log)"; failed=1; fi; \
	done; exit $$failed
