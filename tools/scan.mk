# Scan flush of every chain in a level's final netlist, in Poppy
#
#   make scan-flush-hrw_lane    also hrw_rules and hrw_top, the top with the partitions' own netlists linked in
#   make scan-flush-case        broken copies of the lane's netlist, which the flush must fail

# Only the recipes expand these, so BUILD_DIR and FLOW_HOME may be set after this file is read.
SCAN_LEVELS = hrw_lane hrw_rules hrw_top
SCAN_DIR = $(BUILD_DIR)/scan

# Netlists
SCAN_NETLIST_hrw_lane ?= $(BUILD_DIR)/pnr/hrw_lane/6_final.v
SCAN_NETLIST_hrw_rules ?= $(BUILD_DIR)/pnr/hrw_rules/6_final.v
SCAN_NETLIST_hrw_top ?= $(BUILD_DIR)/pnr/hrw_top/6_final.v
SCAN_PARTITIONS_hrw_top = hrw_lane hrw_rules
scan_netlists = $(SCAN_NETLIST_$(1)) $(foreach partition,$(SCAN_PARTITIONS_$(1)),$(SCAN_NETLIST_$(partition)))

# Models
# The kit's models carry the RVT names, so the copies are renamed to the LVT cells of the netlists,
# and, for a revision with SLVT cells, to those too (the second copies without the shared primitives).
# Clock and data are both ideal, so each scan flop gets a clock-to-output delay (ns) of its own. Otherwise
# a flop at the end of a deep clock branch could take its neighbour's new value in the same time step.
SCAN_CELL_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
SCAN_MEMORY_MODELS = $(sort $(wildcard tb/models/fakeram*.sv))
SCAN_CLOCK_TO_OUTPUT = 0.05

# Trace and flush of one netlist
# $(1): level, $(2): netlists, the level's own first, $(3): work folder
define scan_flush
for netlist in $(2); do [ -f $$netlist ] || { echo "scan flush $(1): no netlist $$netlist"; exit 1; }; done
rm -rf $(3)
mkdir -p $(3)/cells
for model in $(SCAN_CELL_MODELS); do \
  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' \
      -e '/^module SDFH/,/^endmodule/s/buf (QN, int_fwire_IQN);/buf #($(SCAN_CLOCK_TO_OUTPUT)) (QN, int_fwire_IQN);/' \
      $$model > $(3)/cells/$$(basename $$model); \
done
grep -q 'buf #($(SCAN_CLOCK_TO_OUTPUT)) (QN' $(3)/cells/*SEQ*.v
if grep -qw '[A-Za-z0-9]*_ASAP7_75t_SL' $(2); then \
  for model in $(SCAN_CELL_MODELS); do \
    sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' \
        -e '/^module SDFH/,/^endmodule/s/buf (QN, int_fwire_IQN);/buf #($(SCAN_CLOCK_TO_OUTPUT)) (QN, int_fwire_IQN);/' \
        $$model > $(3)/cells/slvt_$$(basename $$model); \
  done; \
fi
status=0; $(PYTHON_EXE) scripts/scan_chains.py trace --out $(3) $(2) > $(3)/trace.log || status=$$?; \
    cat $(3)/trace.log; echo $$status > $(3)/trace.status
printf '%s\n' +incdir+$(3) $(3)/cells/*.v $(SCAN_MEMORY_MODELS) $(2) tb/scan/hrw_scan_tb.sv > $(3)/files.f
status=0; start=$$SECONDS; \
    poppy sim -f $(3)/files.f --top hrw_scan_tb --threads $(THREADS) +nospecify > $(3)/flush.log 2>&1 || status=$$?; \
    echo $$status > $(3)/flush.status; \
    grep -E '^(chain [0-9]+: |scan flush )' $(3)/flush.log || tail -20 $(3)/flush.log; \
    echo "simulation: exit $$status, $$((SECONDS - start)) s, log in $(3)/flush.log"
endef

# Every chain passed: the trace found no fault, the simulator ended cleanly and the summary counts them all
# $(1): work folder
scan_passed = [ "$$(cat $(1)/trace.status)" = 0 ] && [ "$$(cat $(1)/flush.status)" = 0 ] && \
    grep -Eq '^scan flush [a-z_]+: ([0-9]+) chains, \1 passed$$' $(1)/flush.log

.PHONY: $(addprefix scan-flush-,$(SCAN_LEVELS)) scan-flush-case
$(addprefix scan-flush-,$(SCAN_LEVELS)): scan-flush-%:
	@$(call scan_flush,$*,$(call scan_netlists,$*),$(SCAN_DIR)/$*)
	@$(call scan_passed,$(SCAN_DIR)/$*) || { echo "scan flush $*: FAILED"; false; }

# Broken lanes
# Two chains that swap their tails fail in simulation and in the trace. A flop that cannot shift is
# invisible to the trace, so only the simulation fails on it.
SCAN_CASE_DIR = $(SCAN_DIR)/case
scan-flush-case:
	@rm -rf $(SCAN_CASE_DIR)
	@mkdir -p $(SCAN_CASE_DIR)
	$(PYTHON_EXE) scripts/scan_chains.py break --swap-chains 0 1 $(SCAN_NETLIST_hrw_lane) $(SCAN_CASE_DIR)/swapped.v
	@$(call scan_flush,hrw_lane,$(SCAN_CASE_DIR)/swapped.v,$(SCAN_CASE_DIR)/swapped)
	! { $(call scan_passed,$(SCAN_CASE_DIR)/swapped); }
	grep -q '^scan flush hrw_lane: 4 chains, 2 passed$$' $(SCAN_CASE_DIR)/swapped/flush.log
	grep -q 'BROKEN: reaches scan_in' $(SCAN_CASE_DIR)/swapped/trace.log
	$(PYTHON_EXE) scripts/scan_chains.py break --stop-shift 2 $(SCAN_NETLIST_hrw_lane) $(SCAN_CASE_DIR)/stopped.v
	@$(call scan_flush,hrw_lane,$(SCAN_CASE_DIR)/stopped.v,$(SCAN_CASE_DIR)/stopped)
	! { $(call scan_passed,$(SCAN_CASE_DIR)/stopped); }
	grep -q '^scan flush hrw_lane: 4 chains, 3 passed$$' $(SCAN_CASE_DIR)/stopped/flush.log
	[ "$$(cat $(SCAN_CASE_DIR)/stopped/trace.status)" = 0 ]
	@echo "scan flush case: both broken lanes failed as expected"
