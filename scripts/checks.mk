# Scan and reset checks

CHECKS := build/checks
LEVEL ?= mlrx_link
SCAN_STAGE ?= place
export SCAN_STAGE
SCAN_OUT = $(CHECKS)/$(LEVEL)$(if $(filter-out place,$(SCAN_STAGE)),_$(SCAN_STAGE))

.PHONY: scan-sim scan-sim-fault

# Shift a pattern through every chain of the level's database of SCAN_STAGE
scan-sim:
	scripts/scan_sim.sh $(LEVEL)

# The scan simulation must fail on a netlist with one flop's SI open and on
# one with a flop bypassed
scan-sim-fault:
	@mkdir -p $(SCAN_OUT)
	@for fault in cut bypass; do \
	  log=$(SCAN_OUT)/scan_sim_fault_$$fault.out; \
	  rm -f $(SCAN_OUT)/scan_sim_$$fault.log; \
	  echo "scan-sim-fault: $$fault"; \
	  if FAULT=$$fault scripts/scan_sim.sh $(LEVEL) > $$log 2>&1; then \
	    echo "scan sim passed a netlist with the fault $$fault"; exit 1; \
	  fi; \
	  grep "^scan fault:\|FAIL" $$log; \
	  grep -q "^SCAN SIM FAIL: 1 of" $(SCAN_OUT)/scan_sim_$$fault.log \
	    || { echo "the fault $$fault did not fail exactly one chain in the simulation"; exit 1; }; \
	done

.PHONY: xcheck xcheck-stopped xcheck-fault

# Check that no control output of the top is unknown after reset
xcheck:
	scripts/xcheck.sh

# The same with the link clocks stopped at power-up
xcheck-stopped:
	XCHECK_STARTS=200 scripts/xcheck.sh

# A partition with the reset of its event ingress's hold flag taken out must
# leave a control output unknown that the clean netlist keeps known
xcheck-fault:
	@mkdir -p $(CHECKS)/xcheck
	@rm -f $(CHECKS)/xcheck/xcheck/xcheck.log $(CHECKS)/xcheck/xcheck_reset/xcheck.log
	@echo "xcheck-fault: clean netlist"
	@scripts/xcheck.sh > $(CHECKS)/xcheck/clean.out 2>&1; \
	  grep "^XCHECK" $(CHECKS)/xcheck/xcheck/xcheck.log \
	  || { tail -5 $(CHECKS)/xcheck/clean.out; echo "the clean run gave no verdict"; exit 1; }
	@echo "xcheck-fault: reset taken out"
	@if FAULT=reset scripts/xcheck.sh > $(CHECKS)/xcheck/reset.out 2>&1; then \
	  echo "xcheck passed a partition with a reset taken out"; exit 1; \
	fi
	@grep "^xcheck: fault\|FAIL" $(CHECKS)/xcheck/reset.out
	@failing() { grep -o "^xcheck: [a-z0-9_]* *FAIL" $$1 | awk '{print $$2}' | sort; }; \
	  added=$$(comm -13 <(failing $(CHECKS)/xcheck/xcheck/xcheck.log) \
	    <(failing $(CHECKS)/xcheck/xcheck_reset/xcheck.log) | tr '\n' ' '); \
	  [ -n "$$added" ] || { echo "the reset fault left no further output unknown"; exit 1; }; \
	  echo "xcheck-fault: unknown only with the fault: $$added"
