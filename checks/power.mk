# Idle to full-load standard-cell power of the routed top, with the bad input it must fail on.
# Uses checks_run and checks_bad from checks/checks.mk.

CHECKS_POWER_TOP ?= build/degu_chn/final
CHECKS_POWER_PART ?= build/chn_part/final
CHECKS_POWER_DESIGN ?= design.json

.PHONY: checks-power checks-power-bad

checks-power:
	$(call checks_run,idle_power,3600,$(PYTHON) checks/idle_power.py $(CHECKS_POWER_TOP).v $(CHECKS_POWER_TOP).spef \
	  $(CHECKS_POWER_PART).v $(CHECKS_POWER_PART).spef --work $(CHECKS_DIR)/power --design $(CHECKS_POWER_DESIGN))

# datapath clock gate held open
checks-power-bad:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) tests/cases/checks_power_gate_open.py $(CHECKS_POWER_PART).v $(CHECKS_DIR)/power_gate_open.v \
	  >$(CHECKS_DIR)/power_gate_open.log 2>&1 || { cat $(CHECKS_DIR)/power_gate_open.log; exit 1; }
	$(call checks_bad,power_bad,3600,$(PYTHON) checks/idle_power.py $(CHECKS_POWER_TOP).v $(CHECKS_POWER_TOP).spef \
	  $(CHECKS_DIR)/power_gate_open.v $(CHECKS_POWER_PART).spef --work $(CHECKS_DIR)/power_gate_open \
	  --design $(CHECKS_POWER_DESIGN),'idle power ratio')
