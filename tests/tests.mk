# Netlist tests

include tools/sim.mk

, := ,

GATE_TESTS_DIR ?= $(BUILD)/gatetests
NETLIST ?= $(BUILD)/flow/final/$(DESIGN).v
PLACED_GATE_NETLIST = $(GATE_TESTS_DIR)/3_place.v

# Kit models of the cells and the SRAM
CELL_MODELS = $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODEL = $(KIT_DIR)/sg13g2_sram/verilog/$(SRAM_NAME).v
SRAM_MODELS = $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(SRAM_MODEL)
KIT_MODELS = $(CELL_MODELS) $(SRAM_MODELS)

# Testbenches
SCAN_FLUSH_TB = tests/scan_flush/scan_flush_tb.sv
BIST_FAULT_TB = tests/bist_fault/bist_fault_tb.sv
X_CHECK_TB = tests/x_check/x_check_tb.sv

# Stuck cells of the BIST test: source:slot:address:bit:value
# The macro of source n, slot k is bit 3n + k of BIST_FAIL_MAP. Each address must lie within the macro's
# words, which the stuck-cell model takes from the width of the kit model's address port.
BIST_FAULTS = 2:1:677:13:0 4:2:1023:31:1
STUCK_MODEL = tests/cases/sram_stuck_cell.sv

# Register whose reset the x-check selftest removes, and the output that must then show X
X_SELFTEST_REGISTER = u_axil.bvalid_q
X_SELFTEST_OUTPUT = s_axi_bvalid

# Sources of the x-check's RTL run, and registers that must stand in the netlist as flops with a reset
# The testbench sees only the outputs, so a new register that drives none of them after reset is listed here.
X_CHECK_RTL_FILES ?= $(RTL_FILES)
X_CHECK_REGISTERS ?=
FIND_REGISTERS = tests/x_check/find_registers.tcl

# Fail unless the netlist exists
test_need_netlist = if [ ! -f $(NETLIST) ]; then echo "$@: netlist $(NETLIST) not found, FAIL"; exit 1; fi

# Simulate a testbench: $(call test_simulate,NAME,FILES,TOP,PLUSARGS)
# Its status is the run's; a run without a closing line of no failures fails.
test_simulate = printf '%s\n' $(SIM_MODEL_OPTIONS) $(2) > $(GATE_TESTS_DIR)/$(1).f && \
  ( set -o pipefail; $(call sim_run,$(GATE_TESTS_DIR)/$(1).f,$(3),$(4)) 2>&1 | tee $(GATE_TESTS_DIR)/$(1).log ) && \
  grep -qE '^[0-9]+ passed, 0 failed$$' $(GATE_TESTS_DIR)/$(1).log

# Count a run: $(call test_tally,COMMAND,TEXT)
test_tally = if $(1); then passed=$$((passed + 1)); else echo "$(2): FAIL"; failed=$$((failed + 1)); fi

# Close a target with its run time and its count of runs
test_elapsed = echo "$@: $$(awk "BEGIN { printf \"%.1f\", $$EPOCHREALTIME - $$start }") s"
test_close = $(test_elapsed); echo "runs: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

.PHONY: placed-netlist scan-flush scan-flush-selftest bist-fault x-check x-check-selftest

# Netlist of the placed database
placed-netlist: $(PLACED_GATE_NETLIST)

$(PLACED_GATE_NETLIST): $(PLACE_DEF) tests/write_netlist.tcl
	@mkdir -p $(GATE_TESTS_DIR)
	STAGE_INPUT=$(PLACE_DEF) STAGE_OUTPUT=$@ $(NETLIST_WRITE_RUN) tests/write_netlist.tcl

# Shift a pattern through every scan chain
# Spare flops whose clock, scan enable and scan data are tied off are left out of the count.
SCAN_FLOP_COUNT = python3 tests/scan_flush/count_scan_flops.py $(SCAN_CELL)

scan-flush:
	@$(test_need_netlist); mkdir -p $(GATE_TESTS_DIR); start=$$EPOCHREALTIME; \
	counts=$$($(SCAN_FLOP_COUNT) $(NETLIST)) || { echo "$$counts"; exit 1; }; read flops spares <<< "$$counts"; \
	echo "scan-flush: $(NETLIST) holds $$flops scan flops, tied-off spare flops left out: $$spares"; \
	$(call test_simulate,scan_flush,$(KIT_MODELS) $(NETLIST) $(SCAN_FLUSH_TB),scan_flush_tb,+scan_flops=$$flops); \
	status=$$?; $(test_elapsed); exit $$status

# Break a chain in a copy of the netlist: tie one scan data pin, or swap two; the flush test must fail
# The count must keep a spare flop on a clock and a tied-off flop that is no spare.
scan-flush-selftest:
	@$(test_need_netlist); mkdir -p $(GATE_TESTS_DIR); start=$$EPOCHREALTIME; passed=0; failed=0; \
	counts=$$($(SCAN_FLOP_COUNT) $(NETLIST)) || { echo "$$counts"; exit 1; }; read flops spares <<< "$$counts"; \
	count=$$($(SCAN_FLOP_COUNT) tests/cases/scan_flush/spare_flops.v); \
	if [ "$$count" = "2 1" ]; then echo "selftest count: 2 flops kept, 1 tied-off spare left out, PASS"; passed=$$((passed + 1)); \
	else echo "selftest count: '$$count' for 2 kept and 1 left out, FAIL"; failed=$$((failed + 1)); fi; \
	for mode in tie swap; do \
	  echo "scan-flush-selftest: chain broken by $$mode"; \
	  log=$(GATE_TESTS_DIR)/scan_flush_$$mode.log; \
	  if ! tclsh tests/scan_flush/break_chain.tcl $$mode $(SCAN_CELL) $(NETLIST) $(GATE_TESTS_DIR)/scan_flush_$$mode.v; then \
	    echo "selftest $$mode: no broken copy, FAIL"; failed=$$((failed + 1)); \
	  elif $(call test_simulate,scan_flush_$$mode,$(KIT_MODELS) $(GATE_TESTS_DIR)/scan_flush_$$mode.v $(SCAN_FLUSH_TB),scan_flush_tb,+scan_flops=$$flops); then \
	    echo "selftest $$mode: the flush test passed a broken chain, FAIL"; failed=$$((failed + 1)); \
	  elif grep -qE '^(chain [0-9]+|scan flops):.*FAIL$$' $$log; then \
	    echo "selftest $$mode: the flush test failed on the broken chain as expected, PASS"; passed=$$((passed + 1)); \
	  else \
	    echo "selftest $$mode: the flush test did not reach its report, FAIL"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	$(test_close)

# Run the BIST with good macros, then with one macro that has a stuck cell
bist-fault:
	@$(test_need_netlist); mkdir -p $(GATE_TESTS_DIR); start=$$EPOCHREALTIME; passed=0; failed=0; \
	high=$$(sed -nE 's/^\s*input\s*\[([0-9]+):0\]\s*A_ADDR\s*;.*/\1/p' $(SRAM_MODEL)); \
	if [ -z "$$high" ]; then echo "bist-fault: no A_ADDR port in $(SRAM_MODEL), FAIL"; exit 1; fi; \
	bits=$$((high + 1)); words=$$((1 << bits)); \
	echo "bist-fault: $(SRAM_NAME), $$words words ($$bits address bits)"; \
	for fault in $(BIST_FAULTS); do \
	  IFS=: read source slot address bit value <<< "$$fault"; \
	  if [ "$$address" -ge "$$words" ]; then echo "bist-fault: address $$address of $$fault lies beyond $$words words, FAIL"; exit 1; fi; \
	done; \
	echo "bist-fault: every macro good"; \
	$(call test_tally,$(call test_simulate,bist_good,$(KIT_MODELS) $(NETLIST) $(BIST_FAULT_TB),bist_fault_tb,+expect_fail=0),good macros); \
	for fault in $(BIST_FAULTS); do \
	  IFS=: read source slot address bit value <<< "$$fault"; \
	  macro=$$((3 * source + slot)); \
	  echo "bist-fault: macro $$macro (u_slot_$${source}_$$slot) with bit $$bit of address $$address stuck at $$value"; \
	  $(call test_tally,tclsh tests/bist_fault/replace_macro.tcl $(NETLIST) $(GATE_TESTS_DIR)/bist_stuck_$$macro.v \
	    u_slot_$${source}_$$slot.u_sram "sram_stuck_cell #(.ADDRESS_BITS($$bits)$(,) .STUCK_ADDRESS($$address)$(,) .STUCK_BIT($$bit)$(,) .STUCK_VALUE($$value))" && \
	    $(call test_simulate,bist_stuck_$$macro,$(KIT_MODELS) $(STUCK_MODEL) $(GATE_TESTS_DIR)/bist_stuck_$$macro.v $(BIST_FAULT_TB),bist_fault_tb,+expect_fail=1 +stuck_macro=$$macro +stuck_address=$$address),stuck cell in macro $$macro); \
	done; \
	$(test_close)

# Reset from X with every clock running; no control output may stay unknown, on the netlist and the RTL
x-check:
	@$(test_need_netlist); mkdir -p $(GATE_TESTS_DIR); start=$$EPOCHREALTIME; passed=0; failed=0; \
	echo "x-check: netlist $(NETLIST)"; \
	$(if $(X_CHECK_REGISTERS),$(call test_tally,tclsh $(FIND_REGISTERS) $(NETLIST) $(X_CHECK_REGISTERS),registers in the netlist);) \
	$(call test_tally,$(call test_simulate,x_check_netlist,$(KIT_MODELS) $(NETLIST) $(X_CHECK_TB),x_check_tb,),netlist); \
	echo "x-check: RTL from $(sort $(dir $(X_CHECK_RTL_FILES)))"; \
	$(call test_tally,$(call test_simulate,x_check_rtl,$(KIT_MODELS) $(X_CHECK_RTL_FILES) $(X_CHECK_TB),x_check_tb,),RTL); \
	$(test_close)

# Remove one output register's reset in a copy of the netlist; the check must fail on that output
x-check-selftest:
	@$(test_need_netlist); mkdir -p $(GATE_TESTS_DIR); start=$$EPOCHREALTIME; passed=0; failed=0; \
	log=$(GATE_TESTS_DIR)/x_check_no_reset.log; \
	echo "x-check-selftest: $(X_SELFTEST_REGISTER) without reset"; \
	if ! tclsh tests/x_check/drop_reset.tcl $(NETLIST) $(GATE_TESTS_DIR)/x_check_no_reset.v $(X_SELFTEST_REGISTER); then \
	  echo "selftest: no copy without reset, FAIL"; failed=$$((failed + 1)); \
	elif $(call test_simulate,x_check_no_reset,$(KIT_MODELS) $(GATE_TESTS_DIR)/x_check_no_reset.v $(X_CHECK_TB),x_check_tb,); then \
	  echo "selftest: the check passed a register without reset, FAIL"; failed=$$((failed + 1)); \
	elif grep -qE '^$(X_SELFTEST_OUTPUT): unknown.*FAIL$$' $$log; then \
	  echo "selftest: the check failed on $(X_SELFTEST_OUTPUT) as expected, PASS"; passed=$$((passed + 1)); \
	else \
	  echo "selftest: the check did not report $(X_SELFTEST_OUTPUT) unknown, FAIL"; failed=$$((failed + 1)); \
	fi; \
	echo "x-check-selftest: register search on the copy without reset"; \
	if [ ! -f $(GATE_TESTS_DIR)/x_check_no_reset.v ]; then \
	  echo "selftest: no copy to search, FAIL"; failed=$$((failed + 1)); \
	elif tclsh $(FIND_REGISTERS) $(GATE_TESTS_DIR)/x_check_no_reset.v $(X_SELFTEST_REGISTER) > $(GATE_TESTS_DIR)/x_check_registers.log; then \
	  echo "selftest: the search passed a register without reset, FAIL"; failed=$$((failed + 1)); \
	elif grep -qE '^$(X_SELFTEST_REGISTER): .*without a reset, FAIL$$' $(GATE_TESTS_DIR)/x_check_registers.log; then \
	  echo "selftest: the search failed on $(X_SELFTEST_REGISTER) as expected, PASS"; passed=$$((passed + 1)); \
	else \
	  echo "selftest: the search did not report $(X_SELFTEST_REGISTER) without a reset, FAIL"; failed=$$((failed + 1)); \
	fi; \
	$(test_close)
