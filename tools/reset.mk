# Reset check in the four-state simulator: unknown inputs, and no control output unknown after release
#
#   make reset-x-hrw_lane    one level (hrw_top, hrw_lane, hrw_rules)
#   make reset-x-traffic     the top with traffic after release
#   make reset-x             all of these
#   make reset-x-case        the check must fail on a lane without one control reset
#   make reset-x-verilator   the benches built and run in Verilator

# Only the recipes expand these, so BUILD_DIR may be set after this file is read.
RESET_DIR = $(BUILD_DIR)/reset
RESET_SEED = 1
RESET_LEVELS = hrw_top hrw_lane hrw_rules
RESET_RTL_FILES = rtl/hrw_pkg.sv $(filter-out rtl/hrw_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RESET_MODEL_FILES = $(sort $(wildcard tb/models/*.sv))

# Design file list
# $(1): list, $(2): RTL files
define reset_files
mkdir -p $(RESET_DIR)
printf '%s\n' +incdir+tb/reset $(2) $(RESET_MODEL_FILES) > $(1)
endef

# One run and its summary line. A run passes only when the simulator exits 0 and the bench says so.
# $(1): design file list, $(2): level, $(3): log, $(4): plusargs
define reset_run
status=0; \
poppy sim -f $(1) tb/reset/$(2)_reset_tb.sv --top $(2)_reset_tb --seed $(RESET_SEED) --threads $(THREADS) $(4) \
    > $(3) 2>&1 || status=$$?; \
summary=$$(grep "^reset-x " $(3) | tail -1 || true); \
if [ $$status -eq 0 ] && echo "$$summary" | grep -q " known from cycle "; then \
  echo "$$summary"; \
else \
  echo "$${summary:-reset-x $(2): no result, exit $$status} (see $(3))"; \
  failed=$$((failed + 1)); \
fi
endef

.PHONY: reset-x reset-x-traffic reset-x-case reset-x-verilator $(addprefix reset-x-,$(RESET_LEVELS))

$(addprefix reset-x-,$(RESET_LEVELS)): reset-x-%:
	@$(call reset_files,$(RESET_DIR)/rtl.f,$(RESET_RTL_FILES))
	@failed=0; $(call reset_run,$(RESET_DIR)/rtl.f,$*,$(RESET_DIR)/$*.log,); [ $$failed -eq 0 ]

reset-x-traffic:
	@$(call reset_files,$(RESET_DIR)/rtl.f,$(RESET_RTL_FILES))
	@failed=0; $(call reset_run,$(RESET_DIR)/rtl.f,hrw_top,$(RESET_DIR)/hrw_top_traffic.log,+traffic); [ $$failed -eq 0 ]

reset-x:
	@$(call reset_files,$(RESET_DIR)/rtl.f,$(RESET_RTL_FILES))
	@failed=0; \
	$(foreach level,$(RESET_LEVELS),$(call reset_run,$(RESET_DIR)/rtl.f,$(level),$(RESET_DIR)/$(level).log,);) \
	$(call reset_run,$(RESET_DIR)/rtl.f,hrw_top,$(RESET_DIR)/hrw_top_traffic.log,+traffic); \
	echo "reset-x: $$((4 - failed)) of 4 runs passed"; \
	[ $$failed -eq 0 ]

# The lane's egress FIFO count without its reset stays unknown, and so does out_tvalid behind it.
RESET_CASE_FILE = rtl/hrw_lane_egress.sv
reset-x-case:
	@mkdir -p $(RESET_DIR)/case
	@sed "/^      count <= '0;/d" $(RESET_CASE_FILE) > $(RESET_DIR)/case/$(notdir $(RESET_CASE_FILE))
	@! cmp -s $(RESET_CASE_FILE) $(RESET_DIR)/case/$(notdir $(RESET_CASE_FILE))
	@$(call reset_files,$(RESET_DIR)/case/rtl.f,$(patsubst $(RESET_CASE_FILE),$(RESET_DIR)/case/$(notdir $(RESET_CASE_FILE)),$(RESET_RTL_FILES)))
	@failed=0; $(call reset_run,$(RESET_DIR)/case/rtl.f,hrw_lane,$(RESET_DIR)/case/hrw_lane.log,) > /dev/null; \
	if [ $$failed -eq 1 ] && grep -q "^reset-x hrw_lane: FAIL" $(RESET_DIR)/case/hrw_lane.log && \
	    grep -q "^unknown: out_tvalid " $(RESET_DIR)/case/hrw_lane.log; then \
	  echo "reset-x-case: the check fails on $(RESET_CASE_FILE) without the reset of count ($$(grep -m1 '^unknown: out_tvalid ' $(RESET_DIR)/case/hrw_lane.log | cut -d' ' -f2-))"; \
	else \
	  echo "reset-x-case: the check did not find out_tvalid unknown (see $(RESET_DIR)/case/hrw_lane.log)"; \
	  false; \
	fi

# Verilator has no X, so these runs show only that the benches build and run there.
RESET_VERILATOR_DIR = $(RESET_DIR)/verilator
reset-x-verilator:
	@mkdir -p $(RESET_VERILATOR_DIR)
	@failed=0; \
	for level in $(RESET_LEVELS); do \
	  verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Itb/reset --top-module $${level}_reset_tb \
	      --Mdir $(RESET_VERILATOR_DIR)/$$level $(RESET_RTL_FILES) $(RESET_MODEL_FILES) tb/reset/$${level}_reset_tb.sv \
	      > $(RESET_VERILATOR_DIR)/$$level.build.log 2>&1 || { echo "reset-x $$level: build failed (see $(RESET_VERILATOR_DIR)/$$level.build.log)"; failed=$$((failed + 1)); continue; }; \
	  for run in idle $$([ $$level = hrw_top ] && echo traffic); do \
	    log=$(RESET_VERILATOR_DIR)/$${level}_$$run.log; \
	    $(RESET_VERILATOR_DIR)/$$level/V$${level}_reset_tb +verilator+seed+$(RESET_SEED) +$$run > $$log 2>&1 || failed=$$((failed + 1)); \
	    grep "^reset-x " $$log || { echo "reset-x $$level: no result (see $$log)"; failed=$$((failed + 1)); }; \
	  done; \
	done; \
	echo "reset-x-verilator: benches built and run in Verilator, $$failed failed"; \
	[ $$failed -eq 0 ]
