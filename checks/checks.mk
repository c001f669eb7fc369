# Project sign-off checks that the sign-off tool leaves to us, each with the bad input it must fail
# on. Run from the repository root. Every check writes build/checks/NAME.log and passes only with
# exit 0, a PASS line and no FAIL line.

PYTHON ?= /usr/bin/python3
CHECKS_DIR := build/checks
CHECKS_PART_DB ?= build/chn_part/placed.odb
CHECKS_TOP_DB ?= build/degu_chn/placed.odb
CHECKS_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECKS_MODELS = $(wildcard tb/macros/*.sv) tb/cells/ICGx1_ASAP7_75t_R.sv

# $(call checks_run,NAME,SECONDS,COMMAND)
define checks_run
	@mkdir -p $(CHECKS_DIR)
	@start=$$(date +%s); timeout $(2) $(3) >$(CHECKS_DIR)/$(1).log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|  [^ ])' $(CHECKS_DIR)/$(1).log; \
	  if [ $$status -eq 124 ]; then echo "FAIL $(1): timed out after $(2) s"; \
	  elif [ $$status -ne 0 ] && ! grep -q '^FAIL' $(CHECKS_DIR)/$(1).log; then \
	    echo "FAIL $(1): exit $$status without a verdict (see $(CHECKS_DIR)/$(1).log)"; fi; \
	  echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
	  [ $$status -eq 0 ] && grep -q '^PASS' $(CHECKS_DIR)/$(1).log && ! grep -q '^FAIL' $(CHECKS_DIR)/$(1).log
endef

# $(call checks_bad,NAME,SECONDS,COMMAND,PATTERNS): must exit 1 with a FAIL line for each pattern
define checks_bad
	@mkdir -p $(CHECKS_DIR)
	@timeout $(2) $(3) >$(CHECKS_DIR)/$(1).log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)' $(CHECKS_DIR)/$(1).log; missing=0; \
	  for pattern in $(4); do \
	    grep -q "^FAIL.*$$pattern" $(CHECKS_DIR)/$(1).log || { echo "  no FAIL line with $$pattern"; missing=1; }; \
	  done; \
	  if [ $$status -eq 1 ] && [ $$missing -eq 0 ]; then echo "bad case $(1): fails as it must"; \
	  else echo "bad case $(1): exit $$status, not the expected failure (see $(CHECKS_DIR)/$(1).log)"; exit 1; fi
endef

.PHONY: checks checks-bad checks-xcheck checks-xcheck-bad checks-slvt checks-slvt-bad checks-slvt-degu_chn \
  checks-scan checks-scan-bad checks-scan-degu_chn checks-clock-spares checks-clock-spares-bad

checks: checks-xcheck checks-slvt checks-scan checks-clock-spares
checks-bad: checks-xcheck-bad checks-slvt-bad checks-scan-bad checks-clock-spares-bad

# four-state reset check of the RTL
$(CHECKS_DIR)/gate_hold.vpi: checks/gate_hold.c
	@mkdir -p $(CHECKS_DIR)
	cd $(CHECKS_DIR) && iverilog-vpi --name=gate_hold $(CURDIR)/checks/gate_hold.c >gate_hold.log 2>&1

$(CHECKS_DIR)/xcheck.vvp: $(CHECKS_RTL) $(CHECKS_MODELS) checks/xcheck_tb.sv design.json
	@mkdir -p $(CHECKS_DIR)
	@rm -f $@
	iverilog -g2012 -Irtl -s xcheck_tb -o $@ $(CHECKS_RTL) $(CHECKS_MODELS) checks/xcheck_tb.sv \
	  >$(CHECKS_DIR)/xcheck_compile.log 2>&1 || { cat $(CHECKS_DIR)/xcheck_compile.log; exit 1; }

$(CHECKS_DIR)/xcheck_bad.vvp: $(CHECKS_RTL) $(CHECKS_MODELS) checks/xcheck_tb.sv tests/cases/checks_reset_sync_stuck.sv
	@mkdir -p $(CHECKS_DIR)
	@rm -f $@
	iverilog -g2012 -Irtl -s xcheck_tb -o $@ $(filter-out rtl/reset_sync.sv,$(CHECKS_RTL)) \
	  tests/cases/checks_reset_sync_stuck.sv $(CHECKS_MODELS) checks/xcheck_tb.sv \
	  >$(CHECKS_DIR)/xcheck_bad_compile.log 2>&1 || { cat $(CHECKS_DIR)/xcheck_bad_compile.log; exit 1; }

checks-xcheck: $(CHECKS_DIR)/xcheck.vvp $(CHECKS_DIR)/gate_hold.vpi
	$(call checks_run,xcheck,120,vvp -n -M$(CHECKS_DIR) -mgate_hold $(CHECKS_DIR)/xcheck.vvp)

checks-xcheck-bad: $(CHECKS_DIR)/xcheck_bad.vvp $(CHECKS_DIR)/gate_hold.vpi
	$(call checks_bad,xcheck_bad,120,vvp -n -M$(CHECKS_DIR) -mgate_hold $(CHECKS_DIR)/xcheck_bad.vvp,'control bits unknown' 'clock gates never saw')

# The clock sink rule that the clock checks and the hand-off clock report share, on small netlists:
# a spare flop on a clock net counts as a sink, one on its cluster's tie net or open does not
# (good), and one on any other net is an unclocked sink, which fails the checks (bad).
CHECKS_CASE_LIBRARIES = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
CHECKS_CLOCK_SPARES = env SPARE_PREFIX=spare_ CASE_LIBRARIES="$(CHECKS_CASE_LIBRARIES)" \
  sta -no_splash -exit tests/cases/checks_clock_spares.tcl

checks-clock-spares:
	$(call checks_run,clock_spares,60,env CASE_NETLIST=tests/cases/checks_clock_spares_good.v CASE_SINKS=2 $(CHECKS_CLOCK_SPARES))

checks-clock-spares-bad:
	$(call checks_bad,clock_spares_bad,60,env CASE_NETLIST=tests/cases/checks_clock_spares_bad.v CASE_SINKS=1 $(CHECKS_CLOCK_SPARES),\
	  'spare_00_flop0/CLK' 'spare_00_flop1/CLK' 'spare_01_flop0/CLK')

# SLVT share and utilization of a placed or routed database
checks-slvt:
	$(call checks_run,slvt_chn_part,120,openroad -python -no_splash checks/slvt_utilization.py $(CHECKS_PART_DB))

checks-slvt-degu_chn:
	$(call checks_run,slvt_degu_chn,120,openroad -python -no_splash checks/slvt_utilization.py $(CHECKS_TOP_DB))

checks-slvt-bad:
	@mkdir -p $(CHECKS_DIR)
	openroad -python -no_splash tests/cases/checks_slvt_overfull.py $(CHECKS_PART_DB) $(CHECKS_DIR)/slvt_overfull.odb \
	  >$(CHECKS_DIR)/slvt_overfull.log 2>&1
	$(call checks_bad,slvt_bad,120,openroad -python -no_splash checks/slvt_utilization.py \
	  $(CHECKS_DIR)/slvt_overfull.odb,slvt_share utilization)

# scan shift simulation of the stitched chains
checks-scan:
	$(call checks_run,scan_chn_part,1200,$(PYTHON) checks/scan_shift.py $(CHECKS_PART_DB) chn_part \
	  --work $(CHECKS_DIR)/scan_chn_part)

checks-scan-degu_chn:
	$(call checks_run,scan_degu_chn,3000,$(PYTHON) checks/scan_shift.py $(CHECKS_TOP_DB) degu_chn \
	  --block $(CHECKS_PART_DB) --work $(CHECKS_DIR)/scan_degu_chn)

checks-scan-bad:
	@mkdir -p $(CHECKS_DIR)
	openroad -python -no_splash tests/cases/checks_scan_faults.py $(CHECKS_PART_DB) $(CHECKS_DIR)/scan_faults.odb \
	  >$(CHECKS_DIR)/scan_faults.log 2>&1
	$(call checks_bad,scan_bad,1200,$(PYTHON) checks/scan_shift.py $(CHECKS_DIR)/scan_faults.odb chn_part \
	  --work $(CHECKS_DIR)/scan_faults,'scan_in.0.*in simulation' 'mixes core_clk and lane_clk' 'ends on synchronizer first stage' \
	  'no scan load after' 'in no chain')
