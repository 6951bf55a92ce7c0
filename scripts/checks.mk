SHELL := /bin/bash
PYTHON ?= python3
OWN_OUT ?= build/own_checks
OWN_STA ?= sta -threads 2 -no_splash -exit
OWN_OPENROAD ?= openroad -threads 2 -no_init -no_splash -exit
OWN_OPENROAD_PY ?= openroad -python -no_splash -exit

# Inputs of the checks: the netlists and parasitics that sign-off exported and extracted from each
# level's final database (OWN_SOURCE = signoff, from the run folders below), or the flow's own
# final netlist and extraction of that database (OWN_SOURCE = flow), which exist as soon as the
# flow ends, so that the checks can run beside the top's sign-off. `make signoff` runs them on
# the flow's files and then compares those with sign-off's (scripts/same_inputs.sh); where any
# file differs, it runs them again on sign-off's.
OWN_SOURCE ?= signoff
SIGNOFF_OUT_hsm_layer ?= build/signoff/hsm_layer
SIGNOFF_OUT_bonaire_hsm ?= build/signoff/bonaire_hsm
BUILD_hsm_layer ?= build/hsm_layer
BUILD_bonaire_hsm ?= build/bonaire_hsm
ifeq ($(OWN_SOURCE),flow)
NETLIST_hsm_layer ?= $(BUILD_hsm_layer)/8_final.v
NETLIST_bonaire_hsm ?= $(BUILD_bonaire_hsm)/8_final.v
own_spef = $(BUILD_$(1))/8_final.spef
else ifeq ($(OWN_SOURCE),signoff)
NETLIST_hsm_layer ?= $(SIGNOFF_OUT_hsm_layer)/layout/final.v
NETLIST_bonaire_hsm ?= $(SIGNOFF_OUT_bonaire_hsm)/layout/final.v
own_spef = $(SIGNOFF_OUT_$(1))/parasitics/$(2).spef
else
$(error OWN_SOURCE must be signoff or flow)
endif
ODB_hsm_layer ?= $(BUILD_hsm_layer)/8_final.odb
ODB_bonaire_hsm ?= $(BUILD_bonaire_hsm)/8_final.odb

# parasitics by level and corner
$(foreach level,hsm_layer bonaire_hsm,$(foreach corner,SS FF,\
  $(eval SPEF_$(level)_$(corner) ?= $$(call own_spef,$(level),$(corner)))))

SKEW_SCHEDULE ?= constraints/skew_schedule.tsv
SKEW_REGISTERS ?= flow/skew_registers.tsv
OWN_CLOCKS ?= propagated
OWN_JOBS ?= 4

own_flat_env = TOP=bonaire_hsm BLOCK=hsm_layer TOP_NETLIST=$(NETLIST_bonaire_hsm) TOP_SPEF=$(SPEF_bonaire_hsm_$(1)) \
  BLOCK_NETLIST=$(NETLIST_hsm_layer) BLOCK_SPEF=$(SPEF_hsm_layer_$(1)) \
  OUT=$(OWN_OUT) CLOCKS=$(OWN_CLOCKS) SCHEDULE=$(SKEW_SCHEDULE) REGISTERS=$(SKEW_REGISTERS)

# one bad input in the running shell: it must fail, and for the named reason
own_refuse = $(2) > $(OWN_OUT)/selftest/$(1).log 2>&1; status=$$?; \
  if [ $$status -ne 0 ] && grep -q -E "$(3)" $(OWN_OUT)/selftest/$(1).log; then \
  echo "PASS $(1): refused"; grep -h -m2 -E "$(3)" $(OWN_OUT)/selftest/$(1).log; passed=$$((passed + 1)); \
  else echo "FAIL $(1): exit $$status, no match for '$(3)' in $(OWN_OUT)/selftest/$(1).log"; failed=$$((failed + 1)); fi;

# the checks, each a target of its own that writes its verdict to OWN_OUT/status, so that
# OWN_JOBS of them run at once
own_cmd_flat_timing_func_SS = $(call own_flat_env,SS) MODE=func CORNER=SS $(OWN_STA) scripts/flat_timing.tcl
own_cmd_flat_timing_func_FF = $(call own_flat_env,FF) MODE=func CORNER=FF $(OWN_STA) scripts/flat_timing.tcl
own_cmd_flat_timing_shift_SS = $(call own_flat_env,SS) MODE=shift CORNER=SS $(OWN_STA) scripts/flat_timing.tcl
own_cmd_flat_timing_shift_FF = $(call own_flat_env,FF) MODE=shift CORNER=FF $(OWN_STA) scripts/flat_timing.tcl
own_cmd_clock_skew_SS = $(call own_flat_env,SS) MODE=func CORNER=SS $(OWN_STA) scripts/clock_skew.tcl
own_cmd_clock_skew_FF = $(call own_flat_env,FF) MODE=func CORNER=FF $(OWN_STA) scripts/clock_skew.tcl
own_scan_netlists_hsm_layer = --netlist $(NETLIST_hsm_layer)
own_scan_netlists_bonaire_hsm = --netlist $(NETLIST_hsm_layer) --netlist $(NETLIST_bonaire_hsm)
own_cmd_scan_shift_hsm_layer = $(PYTHON) scripts/scan_shift.py --top hsm_layer \
  $(own_scan_netlists_hsm_layer) --out $(OWN_OUT)/scan_shift/hsm_layer
own_cmd_scan_shift_bonaire_hsm = $(PYTHON) scripts/scan_shift.py --top bonaire_hsm \
  $(own_scan_netlists_bonaire_hsm) --out $(OWN_OUT)/scan_shift/bonaire_hsm
own_cmd_scan_poison_hsm_layer = $(PYTHON) scripts/scan_shift.py --top hsm_layer --poison \
  $(own_scan_netlists_hsm_layer) --out $(OWN_OUT)/scan_poison/hsm_layer
own_cmd_scan_poison_bonaire_hsm = $(PYTHON) scripts/scan_shift.py --top bonaire_hsm --poison \
  $(own_scan_netlists_bonaire_hsm) --out $(OWN_OUT)/scan_poison/bonaire_hsm
XCHECK_DESIGN ?=
own_xcheck = $(PYTHON) scripts/reset_xcheck.py$(if $(XCHECK_DESIGN), --design $(XCHECK_DESIGN))
own_cmd_reset_xcheck = $(own_xcheck) --out $(OWN_OUT)/xcheck
own_cmd_cell_mix_hsm_layer = ODB=$(ODB_hsm_layer) HOLD_LIMIT_PCT=8 $(OWN_OPENROAD) scripts/cell_mix.tcl
own_cmd_cell_mix_bonaire_hsm = ODB=$(ODB_bonaire_hsm) HOLD_LIMIT_PCT=10 $(OWN_OPENROAD) scripts/cell_mix.tcl
own_cmd_pin_wires_bonaire_hsm = $(OWN_OPENROAD_PY) scripts/pin_wires.py $(ODB_bonaire_hsm)
# the longest first
own_checks := scan_shift_bonaire_hsm scan_poison_bonaire_hsm flat_timing_func_SS flat_timing_func_FF \
  flat_timing_shift_SS flat_timing_shift_FF clock_skew_SS clock_skew_FF scan_shift_hsm_layer \
  scan_poison_hsm_layer reset_xcheck cell_mix_hsm_layer cell_mix_bonaire_hsm pin_wires_bonaire_hsm
OWN_CHECKS ?= $(own_checks)
OWN_LABEL ?= own-checks

define own_check
own-check-$(1):
	@mkdir -p $(OWN_OUT)/logs $(OWN_OUT)/status
	@if $(own_cmd_$(1)) > $(OWN_OUT)/logs/$(1).log 2>&1; then echo "PASS $(1)" > $(OWN_OUT)/status/$(1); \
	else { echo "FAIL $(1): $(OWN_OUT)/logs/$(1).log"; grep -h "FAIL" $(OWN_OUT)/logs/$(1).log | head -5; } \
	  > $(OWN_OUT)/status/$(1); fi; cat $(OWN_OUT)/status/$(1)
.PHONY: own-check-$(1)
endef
$(foreach check,$(own_checks),$(eval $(call own_check,$(check))))

# every check, OWN_JOBS at a time; a check that left no verdict fails
own-checks:
	@rm -rf $(OWN_OUT)/status; mkdir -p $(OWN_OUT)/logs $(OWN_OUT)/status
	@echo "$(OWN_LABEL): inputs from $(OWN_SOURCE) ($(NETLIST_bonaire_hsm), $(SPEF_bonaire_hsm_SS))"
	@$(MAKE) --no-print-directory -f scripts/checks.mk -j $(OWN_JOBS) $(addprefix own-check-,$(OWN_CHECKS)) || true
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  if grep -q "^PASS" $(OWN_OUT)/status/$$check 2>/dev/null; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); test -f $(OWN_OUT)/status/$$check || echo "FAIL $$check: no verdict"; fi; \
	done; \
	echo "$(OWN_LABEL): $$passed passed, $$failed failed"; test $$failed -eq 0

# each check once on a bad input
SELFTEST_LEVEL ?= hsm_layer
SELFTEST_CUT_CHAIN ?= 0

own-checks-selftest:
	@mkdir -p $(OWN_OUT)/selftest
	@sed -e 's/-period 891.07/-period 445.5/' constraints/bonaire_hsm.func.sdc > $(OWN_OUT)/selftest/short_period.sdc
	@sed -e 's/^set_case_analysis 0 \[get_ports scan_en\]/set_case_analysis 1 [get_ports scan_en]/' \
	  constraints/bonaire_hsm.func.sdc > $(OWN_OUT)/selftest/scan_en_high.sdc
	@grep -q '^set_case_analysis 1 \[get_ports scan_en\]' $(OWN_OUT)/selftest/scan_en_high.sdc \
	  || { echo "own-checks-selftest: no case analysis of scan_en to change in constraints/bonaire_hsm.func.sdc"; exit 1; }
	@rm -rf $(OWN_OUT)/selftest/changed_export; mkdir -p $(OWN_OUT)/selftest/changed_export/layout \
	  $(OWN_OUT)/selftest/changed_export/parasitics
	@{ echo "// one line more than the flow wrote"; cat $(BUILD_$(SELFTEST_LEVEL))/8_final.v; } \
	  > $(OWN_OUT)/selftest/changed_export/layout/final.v
	@ln -sf $(abspath $(BUILD_$(SELFTEST_LEVEL))/8_final.spef) $(OWN_OUT)/selftest/changed_export/parasitics/SS.spef
	@awk -F '\t' -v OFS='\t' 'NR == 2 { $$3 = $$3 + 1 } { print }' $(SKEW_SCHEDULE) \
	  > $(OWN_OUT)/selftest/changed_ff_offset.tsv
	@awk -F '\t' -v OFS='\t' '$$1 ~ /u_cfg_gate/ { $$3 = -75 } { print }' $(SKEW_SCHEDULE) \
	  > $(OWN_OUT)/selftest/gate_at_old_ratio.tsv
	@awk -F '\t' -v OFS='\t' '$$1 != "register" && $$1 !~ /^#/ && !done { $$5 = $$5 + 20; done = 1 } { print }' \
	  $(SKEW_REGISTERS) > $(OWN_OUT)/selftest/register_off_plan.tsv
	@awk -F '\t' -v OFS='\t' '$$1 != "register" && $$1 !~ /^#/ && !done { $$3 = "useful_skew_88"; done = 1 } { print }' \
	  $(SKEW_REGISTERS) > $(OWN_OUT)/selftest/register_other_buffer.tsv
	@passed=0; failed=0; \
	$(call own_refuse,flat_timing_short_period,$(call own_flat_env,SS) OUT=$(OWN_OUT)/selftest MODE=func CORNER=SS \
	  SDC=$(OWN_OUT)/selftest/short_period.sdc $(OWN_STA) scripts/flat_timing.tcl,flat_timing: setup .*FAIL) \
	$(call own_refuse,flat_timing_scan_en_high,$(call own_flat_env,SS) OUT=$(OWN_OUT)/selftest MODE=func CORNER=SS \
	  SDC=$(OWN_OUT)/selftest/scan_en_high.sdc $(OWN_STA) scripts/flat_timing.tcl,scan inputs end only at SI.*FAIL) \
	$(call own_refuse,clock_skew_moved_offset,$(call own_flat_env,SS) OUT=$(OWN_OUT)/selftest MODE=func CORNER=SS BAD_SCHEDULE=1 \
	  $(OWN_STA) scripts/clock_skew.tcl,scheduled pins off plan .*FAIL) \
	$(call own_refuse,clock_skew_moved_offset_FF,$(call own_flat_env,FF) OUT=$(OWN_OUT)/selftest MODE=func CORNER=FF BAD_SCHEDULE=1 \
	  $(OWN_STA) scripts/clock_skew.tcl,scheduled pins off plan .*FAIL) \
	$(call own_refuse,clock_skew_changed_ff_offset,$(call own_flat_env,FF) OUT=$(OWN_OUT)/selftest MODE=func CORNER=FF \
	  SCHEDULE=$(OWN_OUT)/selftest/changed_ff_offset.tsv $(OWN_STA) scripts/clock_skew.tcl,offset_ff_ps .* departs from the FF rule) \
	$(call own_refuse,clock_skew_gate_at_old_ratio,$(call own_flat_env,FF) OUT=$(OWN_OUT)/selftest MODE=func CORNER=FF \
	  SCHEDULE=$(OWN_OUT)/selftest/gate_at_old_ratio.tsv $(OWN_STA) scripts/clock_skew.tcl,u_cfg_gate.*offset_ff_ps -75 departs from the FF rule) \
	$(call own_refuse,clock_skew_register_off_plan,$(call own_flat_env,FF) OUT=$(OWN_OUT)/selftest MODE=func CORNER=FF \
	  REGISTERS=$(OWN_OUT)/selftest/register_off_plan.tsv $(OWN_STA) scripts/clock_skew.tcl,scheduled registers off plan .*FAIL) \
	$(call own_refuse,clock_skew_register_other_buffer,$(call own_flat_env,FF) OUT=$(OWN_OUT)/selftest MODE=func CORNER=FF \
	  REGISTERS=$(OWN_OUT)/selftest/register_other_buffer.tsv $(OWN_STA) scripts/clock_skew.tcl,clock path changed) \
	$(call own_refuse,clock_skew_late_register,$(call own_flat_env,SS) OUT=$(OWN_OUT)/selftest MODE=func CORNER=SS \
	  BAD_LATE_REGISTER=1 $(OWN_STA) scripts/clock_skew.tcl,core_clk skew .*FAIL) \
	$(call own_refuse,clock_insertion_late_register,$(call own_flat_env,SS) OUT=$(OWN_OUT)/selftest MODE=func CORNER=SS \
	  BAD_LATE_REGISTER=1 $(OWN_STA) scripts/clock_skew.tcl,insertion core_clk .*FAIL) \
	$(call own_refuse,scan_shift_cut_chain,$(PYTHON) scripts/scan_shift.py --top $(SELFTEST_LEVEL) --cut \
	  --cut-chain $(SELFTEST_CUT_CHAIN) $(own_scan_netlists_$(SELFTEST_LEVEL)) --out $(OWN_OUT)/selftest/scan_cut,SCAN FAIL) \
	$(call own_refuse,scan_poison_si,$(PYTHON) scripts/scan_shift.py --top $(SELFTEST_LEVEL) --poison --poison-pin SI \
	  $(own_scan_netlists_$(SELFTEST_LEVEL)) --out $(OWN_OUT)/selftest/scan_poison_si,SCAN FAIL) \
	$(call own_refuse,reset_xcheck_no_core_reset,$(own_xcheck) --no-core-reset \
	  --out $(OWN_OUT)/selftest/xcheck,XCHECK FAIL) \
	$(call own_refuse,same_inputs_changed_netlist,scripts/same_inputs.sh $(SELFTEST_LEVEL) \
	  $(OWN_OUT)/selftest/changed_export $(BUILD_$(SELFTEST_LEVEL)),FAIL .*final.v differs) \
	$(call own_refuse,cell_mix_slvt,ODB=$(ODB_$(SELFTEST_LEVEL)) HOLD_LIMIT_PCT=$(HOLD_LIMIT_$(SELFTEST_LEVEL)) \
	  BREAK_SLVT=1 $(OWN_OPENROAD) scripts/cell_mix.tcl,FAIL slvt share) \
	$(call own_refuse,cell_mix_hold_share,ODB=$(ODB_$(SELFTEST_LEVEL)) HOLD_LIMIT_PCT=$(HOLD_LIMIT_$(SELFTEST_LEVEL)) \
	  BREAK_HOLD_SHARE=1 $(OWN_OPENROAD) scripts/cell_mix.tcl,FAIL hold-buffer share) \
	echo "own-checks-selftest: $$passed passed, $$failed failed"; test $$failed -eq 0

.PHONY: own-checks own-checks-selftest

# The clock skew check at SS and FF on one top database (SKEW_DB) and the partition's, each read
# as the netlist and extraction
# that the flow wrote beside it, which must not be older than the database.
SKEW_DB ?= build/bonaire_hsm/8_final.odb
SKEW_BLOCK_DB ?= build/hsm_layer/8_final.odb
skew_db_env = TOP=bonaire_hsm BLOCK=hsm_layer TOP_NETLIST=$(SKEW_DB:.odb=.v) TOP_SPEF=$(SKEW_DB:.odb=.spef) \
  BLOCK_NETLIST=$(SKEW_BLOCK_DB:.odb=.v) BLOCK_SPEF=$(SKEW_BLOCK_DB:.odb=.spef) OUT=$(OWN_OUT) CLOCKS=propagated \
  SCHEDULE=$(SKEW_SCHEDULE) REGISTERS=$(SKEW_REGISTERS) MODE=func

clock-skew:
	@mkdir -p $(OWN_OUT)/logs; \
	for database in $(SKEW_DB) $(SKEW_BLOCK_DB); do \
	  test -f $$database || { echo "FAIL clock_skew: missing $$database"; exit 1; }; \
	  for file in $${database%.odb}.v $${database%.odb}.spef; do \
	    test -f $$file || { echo "FAIL clock_skew: missing $$file"; exit 1; }; \
	    test ! $$database -nt $$file || { echo "FAIL clock_skew: $$file is older than $$database"; exit 1; }; \
	  done; \
	done; \
	echo "clock_skew: $(SKEW_DB) and $(SKEW_BLOCK_DB)"; \
	sessions=""; \
	for corner in SS FF; do \
	  $(skew_db_env) CORNER=$$corner $(OWN_STA) scripts/clock_skew.tcl > $(OWN_OUT)/logs/clock_skew_$$corner.log 2>&1 & \
	  sessions="$$sessions $$!"; \
	done; \
	status=0; for session in $$sessions; do wait $$session || status=1; done; \
	for corner in SS FF; do \
	  grep -h -E "^clock_skew: (insertion core_clk|core_clk|scheduled|cfg_clk_out minus|.* is .* planned|.*FAIL|PASS)" \
	    $(OWN_OUT)/logs/clock_skew_$$corner.log; \
	done; \
	exit $$status

# The scheduled registers' figures from one top build: the buffers' delay at FF on its final
# database, then the useful-skew pass again on its input at SS, held to the pass's report. The
# rows go to OWN_OUT/skew_registers/registers.tsv, and from there into SKEW_REGISTERS by hand.
SKEW_BUILD ?= build/bonaire_hsm
SKEW_PASS_INPUT ?= 7_4_close2
SKEW_PASS_REPORT ?= $(SKEW_BUILD)/reports/close_skew_SS.skew.tsv
SKEW_THREADS ?= 4
skew_registers_run = FLOW_SETTINGS=flow/bonaire_hsm.tcl FLOW_BUILD=$(SKEW_BUILD) FLOW_DIR=flow \
  FLOW_THREADS=$(SKEW_THREADS) FLOW_SDC=constraints/bonaire_hsm.func.sdc FLOW_HOME=$${FLOW_HOME:-/opt/orfs/flow} TMPDIR=/tmp \
  openroad -no_init -no_splash -exit scripts/skew_registers.tcl

skew-registers:
	@mkdir -p $(OWN_OUT)/skew_registers $(OWN_OUT)/logs
	@SKEW_STEP=measure SKEW_CORNER=FF SKEW_DB=$(SKEW_BUILD)/8_final.odb SKEW_SPEF=$(SKEW_BUILD)/8_final.spef \
	  SKEW_OUT=$(OWN_OUT)/skew_registers/final_FF.tsv $(skew_registers_run) > $(OWN_OUT)/logs/skew_registers_FF.log 2>&1 \
	  || { tail -5 $(OWN_OUT)/logs/skew_registers_FF.log; exit 1; }
	@grep -h "^skew_registers" $(OWN_OUT)/logs/skew_registers_FF.log
	@SKEW_STEP=replay SKEW_CORNER=SS SKEW_DB=$(SKEW_BUILD)/$(SKEW_PASS_INPUT).odb \
	  SKEW_SPEF=$(SKEW_BUILD)/$(SKEW_PASS_INPUT).spef SKEW_CHAINS=$(OWN_OUT)/skew_registers/final_FF.tsv \
	  SKEW_PASS=$(SKEW_PASS_REPORT) SKEW_OUT=$(OWN_OUT)/skew_registers/registers.tsv $(skew_registers_run) \
	  > $(OWN_OUT)/logs/skew_registers_replay.log 2>&1 || { tail -5 $(OWN_OUT)/logs/skew_registers_replay.log; exit 1; }
	@grep -h "^skew_registers" $(OWN_OUT)/logs/skew_registers_replay.log

.PHONY: clock-skew skew-registers

# hand-off documents, from the own-checks folder of one named run (build/own_checks/route-r3)
HANDOFF_DOCS_RUN ?=
HANDOFF_DOCS_RUN_NAME ?= $(notdir $(abspath $(HANDOFF_DOCS_RUN)))
HANDOFF_DOCS_OUT ?= $(OWN_OUT)/handoff_docs
DEF_bonaire_hsm ?= build/bonaire_hsm/8_final.def
LEF_hsm_layer ?= build/hsm_layer/views/hsm_layer.lef
HOLD_LIMIT_hsm_layer ?= 8
HOLD_LIMIT_bonaire_hsm ?= 10

handoff_docs_run_set = test -n "$(HANDOFF_DOCS_RUN)" || { echo "$@: set HANDOFF_DOCS_RUN to the own-checks folder of a run"; exit 1; }

skew-table:
	@$(handoff_docs_run_set)
	$(PYTHON) scripts/skew_table.py --schedule $(SKEW_SCHEDULE) --registers $(SKEW_REGISTERS) --run $(HANDOFF_DOCS_RUN) \
	  --run-name $(HANDOFF_DOCS_RUN_NAME) --def $(DEF_bonaire_hsm) --out doc/skew_schedule.rst

hold_area_run = ODB=$(ODB_$(1)) HOLD_LIMIT_PCT=$(HOLD_LIMIT_$(1)) REPORT=$(HANDOFF_DOCS_OUT)/cell_mix_$(1).tsv \
  $(OWN_OPENROAD) scripts/cell_mix.tcl > $(HANDOFF_DOCS_OUT)/cell_mix_$(1).log 2>&1 || status=1; \
  grep -h -E '^cell_mix: (.*from|cells|hold buffers [0-9]|PASS|FAIL)' $(HANDOFF_DOCS_OUT)/cell_mix_$(1).log;

hold-area:
	@mkdir -p $(HANDOFF_DOCS_OUT)
	@status=0; $(foreach level,hsm_layer bonaire_hsm,$(call hold_area_run,$(level))) exit $$status

integration-tables:
	@$(handoff_docs_run_set)
	$(PYTHON) scripts/integration_tables.py --run $(HANDOFF_DOCS_RUN) --run-name $(HANDOFF_DOCS_RUN_NAME) \
	  --hold $(HANDOFF_DOCS_OUT) --lef $(LEF_hsm_layer) --def $(DEF_bonaire_hsm) --out doc/integration_tables.rst

handoff-docs: hold-area skew-table integration-tables

.PHONY: skew-table hold-area integration-tables handoff-docs

# Routed wires against pins on each level's final database (scripts/pin_wires.py), and its failing
# demonstration: one NAND2's inputs swapped in memory without routing must fail.
pin-wires:
	@mkdir -p $(OWN_OUT)/logs; status=0; \
	for level in hsm_layer bonaire_hsm; do \
	  odb=$(ODB_hsm_layer); test $$level = bonaire_hsm && odb=$(ODB_bonaire_hsm); \
	  $(OWN_OPENROAD_PY) scripts/pin_wires.py $$odb > $(OWN_OUT)/logs/pin_wires_$$level.log 2>&1 || status=1; \
	  grep -h -E '^(pin_wires|PIN WIRES|open|foreign|unrouted)' $(OWN_OUT)/logs/pin_wires_$$level.log | tail -12; \
	  grep -q '^PIN WIRES PASS' $(OWN_OUT)/logs/pin_wires_$$level.log || status=1; \
	done; exit $$status

pin-wires-selftest:
	@mkdir -p $(OWN_OUT)/selftest; passed=0; failed=0; \
	$(call own_refuse,pin_wires_swapped_inputs,PIN_WIRES_SWAP_DEMO=1 $(OWN_OPENROAD_PY) scripts/pin_wires.py \
	  $(ODB_$(SELFTEST_LEVEL)),PIN WIRES FAIL) \
	test $$failed -eq 0

.PHONY: pin-wires pin-wires-selftest

