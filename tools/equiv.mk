# Equivalence of the placed netlist and the RTL

# The checker refuses a path through a symbolic link and inputs in its own folder: it runs in the real
# folder under the build link, with its inputs one folder below.
EQUIV_PLACED_DIR = $(realpath $(CHECKS_DIR))/equiv_placed
EQUIV_INPUTS = $(EQUIV_PLACED_DIR)/inputs
EQUIV_TEMPLATE = tools/equiv_placed.yaml
EQUIV_BUDGET_S = 600
EQUIV_CLOCKS = $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("$(DESIGN_JSON)"))["clocks"]))')
PLACED_NETLIST = $(CHECKS_DIR)/3_place.v
SCAN_ENABLE_PORT = scan_en
SCAN_OUTPUT_PORT = scan_out

# Quote the words of a list for the job file
comma := ,
empty :=
space := $(empty) $(empty)
quoted_list = $(subst $(space),$(comma)$(space),$(strip $(foreach word,$(1),'$(word)')))

.PHONY: equiv-placed

equiv-placed: $(PLACE_DB) | $(CHECKS_DIR)
	$(if $(realpath $(CHECKS_DIR)),,$(error $(CHECKS_DIR) does not exist))
	$(if $(filter $(words $(SLOW_LIBS)),$(words $(realpath $(SLOW_LIBS)))),,$(error A library of $(SLOW_LIBS) does not exist))
	@rm -rf $(EQUIV_PLACED_DIR)
	@mkdir -p $(EQUIV_INPUTS)
	@echo "Writing the placed netlist and a copy without $(SCAN_OUTPUT_PORT)"
	@STAGE_INPUT=$(PLACE_DB) NETLIST=$(PLACED_NETLIST) NETLIST_WITHOUT_PORTS=$(EQUIV_INPUTS)/placed.v \
	  REMOVED_PORTS='$(SCAN_OUTPUT_PORT)*' $(PNR_RUN) scripts/write_netlist.tcl > $(EQUIV_PLACED_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(EQUIV_PLACED_DIR)/netlist.log; exit 1; }
	@echo "Writing the reference from the RTL without $(SCAN_OUTPUT_PORT)"
	@$(EQUIV_REFERENCE) --top $(DESIGN_TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port $(SCAN_OUTPUT_PORT) \
	  --findings $(EQUIV_INPUTS)/ref.findings --threads $(THREADS) -o $(EQUIV_INPUTS)/ref.v $(RTL_FILES) \
	  > $(EQUIV_PLACED_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_PLACED_DIR)/reference.log; exit 1; }
	@sed -e "s|@TOP@|$(DESIGN_TOP)|" -e "s|@LIBERTY_FILES@|$(call quoted_list,$(realpath $(SLOW_LIBS)))|" \
	  -e "s|@CLOCKS@|$(call quoted_list,$(EQUIV_CLOCKS))|" -e "s|@SCAN_ENABLE@|$(SCAN_ENABLE_PORT)|" \
	  -e "s|@BUDGET_WALL_S@|$(EQUIV_BUDGET_S)|" -e "s|@THREADS@|$(THREADS)|" $(EQUIV_TEMPLATE) > $(EQUIV_PLACED_DIR)/job.yaml
	@echo "Proving the placed netlist equal to the RTL (clocks $(EQUIV_CLOCKS), at most $(EQUIV_BUDGET_S) s)"
	@cd $(EQUIV_PLACED_DIR) && start=$$(date +%s); \
	  $(EQUIV_RUN) job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict" run.log || tail -20 run.log; \
	  echo "equivalence of the placed netlist: exit $$status in $$(( $$(date +%s) - start )) s (only 0 is a proof)"; \
	  exit $$status
