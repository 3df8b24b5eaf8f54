# Scan and reset checks

CHECKS := build/checks
LEVEL ?= mlrx_link

.PHONY: scan-sim scan-sim-fault

# Shift a pattern through every chain of the placed level
scan-sim:
	scripts/scan_sim.sh $(LEVEL)

# The scan simulation must fail on a netlist with one flop's SI open and on
# one with a flop bypassed
scan-sim-fault:
	@mkdir -p $(CHECKS)/$(LEVEL)
	@for fault in cut bypass; do \
	  log=$(CHECKS)/$(LEVEL)/scan_sim_fault_$$fault.out; \
	  rm -f $(CHECKS)/$(LEVEL)/scan_sim_$$fault.log; \
	  echo "scan-sim-fault: $$fault"; \
	  if FAULT=$$fault scripts/scan_sim.sh $(LEVEL) > $$log 2>&1; then \
	    echo "scan sim passed a netlist with the fault $$fault"; exit 1; \
	  fi; \
	  grep "^scan fault:\|FAIL" $$log; \
	  grep -q "^SCAN SIM FAIL: 1 of" $(CHECKS)/$(LEVEL)/scan_sim_$$fault.log \
	    || { echo "the fault $$fault did not fail exactly one chain in the simulation"; exit 1; }; \
	done
