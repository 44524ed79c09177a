ifndef FLOW_RESULTS
$(error flow/scan_checks.mk needs the paths of flow/flow.mk)
endif
ifndef scan_shift_run
$(error flow/scan_checks.mk needs the simulator binding of tools/cfm.mk)
endif

SCAN_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SCAN_DIR = $(CFM_ROOT)/build/scan
SCAN_WORK = $(SCAN_DIR)/$(basename $(notdir $(SCAN_NETLIST)))
SCAN_PLATFORM = $(FLOW_HOME)/platforms/asap7
SCAN_CELL_MODELS = $(sort $(wildcard $(SCAN_PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v))
SCAN_MACRO_MODELS = $(sort $(wildcard $(CFM_ROOT)/tb/models/*.sv))
SCAN_BENCH = $(CFM_ROOT)/tb/scan_shift_tb.sv

SCAN_TRACE = python3 $(CFM_ROOT)/scripts/scan_chains.py --platform $(SCAN_PLATFORM) --config $(CFM_ROOT)/flow/config.mk
SCAN_WRAPPERS = python3 $(CFM_ROOT)/scripts/kit_cell_wrappers.py --models $(SCAN_PLATFORM)/verilog/stdcell
SCAN_BREAK = python3 $(CFM_ROOT)/scripts/break_scan_chain.py --platform $(SCAN_PLATFORM)

# faults for the tracing, and the ones that are also simulated
SCAN_BAD_CASES = cut swap fork orphan sync-end no-lockup lockup-clock
SCAN_BAD_SIMULATIONS = cut swap

.PHONY: scan-chains scan-shift scan-shift-bad

# chains traced from the netlist, with the figures that the testbench expects
scan-chains:
	@mkdir -p $(SCAN_WORK)
	rm -f $(SCAN_WORK)/scan_chains.svh
	set -o pipefail; $(SCAN_TRACE) --netlist $(SCAN_NETLIST) --include $(SCAN_WORK)/scan_chains.svh \
	  | tee $(SCAN_WORK)/scan_chains.rpt

# every chain shifted in simulation
scan-shift: scan-chains
	@test -n "$(SCAN_CELL_MODELS)" || { echo "scan-shift: no cell models under $(SCAN_PLATFORM)" >&2; exit 1; }
	$(SCAN_WRAPPERS) --netlist $(SCAN_NETLIST) --out $(SCAN_WORK)/kit_cells.v
	$(call scan_shift_run,$(SCAN_WORK)/shift,$(SCAN_WORK)/scan_chains.svh,$(SCAN_CELL_MODELS) \
	  $(SCAN_WORK)/kit_cells.v $(SCAN_MACRO_MODELS) $(SCAN_NETLIST) $(SCAN_BENCH))

# The tracing must report each fault, and the simulation, which expects the
# chains of the intact netlist, must fail on the ones it runs.
scan-shift-bad: scan-chains
	@test -n "$(SCAN_CELL_MODELS)" || { echo "scan-shift-bad: no cell models under $(SCAN_PLATFORM)" >&2; exit 1; }
	@mkdir -p $(SCAN_WORK)/bad
	@for fault in $(SCAN_BAD_CASES); do \
	  broken=$(SCAN_WORK)/bad/$$fault.v; \
	  $(SCAN_BREAK) --netlist $(SCAN_NETLIST) --case $$fault --out $$broken || exit 1; \
	  $(SCAN_TRACE) --netlist $$broken > $(SCAN_WORK)/bad/$$fault.rpt; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then \
	    echo "scan-shift-bad: the tracing of the $$fault netlist ended with $$status, not with a failed check" >&2; exit 1; \
	  fi; \
	  while read -r line; do \
	    grep -qF -- "$$line" $(SCAN_WORK)/bad/$$fault.rpt || \
	      { echo "scan-shift-bad: the tracing of the $$fault netlist did not report: $$line" >&2; exit 1; }; \
	  done < $(SCAN_WORK)/bad/$$fault.expect; \
	  grep '^FAIL' $(SCAN_WORK)/bad/$$fault.rpt | head -n 3; \
	  echo "scan-shift-bad: the tracing rejected the $$fault netlist, as it must"; \
	done
	@for fault in $(SCAN_BAD_SIMULATIONS); do \
	  broken=$(SCAN_WORK)/bad/$$fault.v; \
	  $(SCAN_WRAPPERS) --netlist $$broken --out $(SCAN_WORK)/bad/$$fault.cells.v || exit 1; \
	  if $(call scan_shift_run,$(SCAN_WORK)/bad/$$fault.shift,$(SCAN_WORK)/scan_chains.svh,$(SCAN_CELL_MODELS) \
	      $(SCAN_WORK)/bad/$$fault.cells.v $(SCAN_MACRO_MODELS) $$broken $(SCAN_BENCH)); then \
	    echo "scan-shift-bad: the simulation passed the $$fault netlist" >&2; exit 1; \
	  fi; \
	  grep -q 'SCAN SHIFT FAIL' $(SCAN_WORK)/bad/$$fault.shift/shift.log || \
	    { echo "scan-shift-bad: the simulation of the $$fault netlist did not run to its comparison" >&2; exit 1; }; \
	  echo "scan-shift-bad: the simulation rejected the $$fault netlist, as it must"; \
	done
