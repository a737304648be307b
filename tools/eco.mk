# The 1.04 GHz revision's steps that name the team's tools: sizing in the ECO round and the equivalence proof

# Sizing in the ECO round, by the layout tool's repair with options of its own
export ECO_SIZING_HOOK = $(CURDIR)/tools/eco_sizing.tcl

# Equivalence of a revised netlist with its base netlist by eqcheck, register by register
# Only sizes, threshold swaps and buffers may differ, so every register pairs with its namesake and no
# reset or held input is needed; scan stays in both and is compared too.
# The job runs in its work folder, so libraries go by their real paths, which also avoid the link to build/.
# $(1): work folder (real path, not through a link), $(2): base netlist, $(3): revised netlist, $(4): libraries
define netlist_equivalence
rm -rf $(1)/in $(1)/out
mkdir -p $(1)/in
cp $(2) $(1)/in/base.v
cp $(3) $(1)/in/revised.v
{ \
  echo "input_paths:"; \
  echo "  - 'in/base.v'"; \
  echo "  - 'in/revised.v'"; \
  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(strip $(4)),'$(realpath $(lib))'))]"; \
  echo "registers: paired"; \
  echo "clock: [$(subst $(space),$(comma) ,$(EQ_CLOCKS))]"; \
  $(if $(word 2,$(EQ_CLOCKS)),echo "control_rule: off";) \
  echo "budget_wall_s: $(EQ_BUDGET_S)"; \
  echo "threads: $(THREADS)"; \
  echo "report_json: out/report.json"; \
} > $(1)/job.yaml
cd $(1) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 $(1)/eqcheck.log; exit $$status
endef
