CHECKS_DIR = $(CFM_ROOT)/build/checks
CELL_CHECK_DEF ?= $(FINAL_DEF)
CELL_CHECK_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
CELL_CHECK_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeram_256x128.lef fakeram7_2048x39.lef)
CELL_CHECK = python3 $(CFM_ROOT)/scripts/check_cells.py --config $(CFM_ROOT)/$(FLOW_CONFIG) \
  $(addprefix --lef ,$(CELL_CHECK_LEFS))
CELL_CHECK_BAD = $(CFM_ROOT)/tests/cases/bad_cells

.PHONY: cell-check cell-check-bad

# hold-buffer area, SLVT share and the floorplan's outline on the routed
# design; the netlist is the one that the floorplan was sized from
cell-check: $(CELL_CHECK_DEF) $(CELL_CHECK_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	@$(CELL_CHECK) --def $(CELL_CHECK_DEF) --netlist $(CELL_CHECK_NETLIST) > $(CHECKS_DIR)/cell_check.txt; \
	  status=$$?; cat $(CHECKS_DIR)/cell_check.txt; exit $$status

# $(call cell_check_refused,case,def,netlist) passes only where the check
# refuses to run on the input
cell_check_refused = $(CELL_CHECK) --def $(2) --netlist $(3) > $(CHECKS_DIR)/bad_$(1).txt; status=$$?; \
  if [ $$status -ne 2 ]; then echo "cell-check-bad: $(1) gave exit $$status, not 2" >&2; exit 1; fi; \
  echo "cell-check-bad: $(1) refused: $$(head -n 1 $(CHECKS_DIR)/bad_$(1).txt)"

# the check must fail every target on the small bad case, and must refuse
# a missing file, a missing section and a line that it cannot parse
cell-check-bad:
	@mkdir -p $(CHECKS_DIR)
	@$(CELL_CHECK) --def $(CELL_CHECK_BAD).def --netlist $(CELL_CHECK_BAD).v > $(CHECKS_DIR)/bad_cells.txt; \
	  status=$$?; cat $(CHECKS_DIR)/bad_cells.txt; \
	  if [ $$status -ne 1 ]; then echo "cell-check-bad: the bad case gave exit $$status, not 1" >&2; exit 1; fi
	@for target in 'hold buffers' 'SLVT' 'core' 'utilization at the floorplan'; do \
	  if ! grep -q "^FAIL $$target" $(CHECKS_DIR)/bad_cells.txt; then \
	    echo "cell-check-bad: the $$target target was not failed" >&2; exit 1; fi; \
	done
	@sed '/COMPONENTS/d' $(CELL_CHECK_BAD).def > $(CHECKS_DIR)/bad_no_components.def
	@sed 's/^ *- hold2 /    hold2 /' $(CELL_CHECK_BAD).def > $(CHECKS_DIR)/bad_component_line.def
	@sed '/- hold2 /d' $(CELL_CHECK_BAD).def > $(CHECKS_DIR)/bad_component_count.def
	@sed 's/NAND2xp5_ASAP7_75t_L/NAND2xp5_UNKNOWN/' $(CELL_CHECK_BAD).v > $(CHECKS_DIR)/bad_netlist_cell.v
	@$(call cell_check_refused,missing_def,$(CHECKS_DIR)/no_such.def,$(CELL_CHECK_BAD).v)
	@$(call cell_check_refused,no_components,$(CHECKS_DIR)/bad_no_components.def,$(CELL_CHECK_BAD).v)
	@$(call cell_check_refused,component_line,$(CHECKS_DIR)/bad_component_line.def,$(CELL_CHECK_BAD).v)
	@$(call cell_check_refused,component_count,$(CHECKS_DIR)/bad_component_count.def,$(CELL_CHECK_BAD).v)
	@$(call cell_check_refused,netlist_cell,$(CELL_CHECK_BAD).def,$(CHECKS_DIR)/bad_netlist_cell.v)
	@echo "cell-check-bad: every target failed on the bad case, and every unreadable input was refused"
