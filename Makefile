# Degu-CHN build, tests and flow
SHELL := /bin/bash
PYTHON ?= /usr/bin/python3
THREADS ?= 4
BUILD := build
export PYTHONDONTWRITEBYTECODE := 1

DESIGN_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_RUNS = $(shell $(PYTHON) -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("design.json"))["bench"]["plusargs"]))')
MODELS := $(wildcard tb/macros/*.sv) tb/cells/ICGx1_ASAP7_75t_R.sv
BENCH_FILES := tb/degu_chn_tb.sv $(filter-out tb/degu_chn_tb.sv,$(wildcard tb/tb_*.sv))
VERILATOR_FLAGS := --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Irtl

.PHONY: all ci model-test vectors unit sim signoff-bench signoff signoff-levels handoff clean

all: handoff

# reference model and vectors
model-test:
	$(PYTHON) -m pytest -q model/test_model.py

vectors:
	$(PYTHON) model/gen_vectors.py

# top-level bench on the RTL, every run of design.json
$(BUILD)/sim/Vdegu_chn_tb: $(DESIGN_FILES) $(BENCH_FILES) $(MODELS) design.json
	mkdir -p $(BUILD)/sim
	verilator $(VERILATOR_FLAGS) --top-module degu_chn_tb --Mdir $(BUILD)/sim -o Vdegu_chn_tb $(DESIGN_FILES) $(MODELS) $(BENCH_FILES)

sim: $(BUILD)/sim/Vdegu_chn_tb
	@fails=0; for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  if $(BUILD)/sim/Vdegu_chn_tb $$args +period_ns=0.88889 > $(BUILD)/sim/$$run.log 2>&1 && grep -qx "BENCH PASS" $(BUILD)/sim/$$run.log && ! grep -q "BENCH FAIL" $(BUILD)/sim/$$run.log; then \
	    echo "bench $$run: pass"; else echo "bench $$run: FAIL (see $(BUILD)/sim/$$run.log)"; fails=$$((fails+1)); fi; \
	done; [ $$fails -eq 0 ]

# unit benches: NAME:TOP:DEFINES:FILES, then the cases each runs
UNIT_COMMON := rtl/degu_pkg.sv rtl/clock_gate.sv $(MODELS)
UNIT_fft64 := rtl/fft64.sv $(wildcard rtl/fft_*.sv) rtl/sram_2p_32x46.sv tb/unit/fft64_tb.sv
UNIT_fir4 := rtl/pfb_fir.sv rtl/pfb_tap_mult.sv rtl/sram_2p_64x64.sv tb/unit/pfb_fir_tb.sv
UNIT_fir3 := $(UNIT_fir4)
UNIT_reorder_eq := rtl/frame_reorder.sv rtl/leak_eq.sv rtl/eq_mult.sv rtl/eq_coef_port.sv rtl/sram_2p_128x64.sv rtl/sram_1p_128x64.sv tb/unit/reorder_eq_tb.sv
TOP_fft64 := fft64_tb
TOP_fir4 := pfb_fir_tb
TOP_fir3 := pfb_fir_tb
TOP_reorder_eq := reorder_eq_tb
PARAM_fir4 := -GTAPS=4
PARAM_fir3 := -GTAPS=3
CASES_fft64 := fft64
CASES_fir4 := fir_t4_random fir_t4_extreme
CASES_fir3 := fir_t3_random fir_t3_extreme
CASES_reorder_eq := eq_main eq_extreme
UNITS := fft64 fir4 fir3 reorder_eq

$(BUILD)/unit/%/Vunit: $(UNIT_COMMON) $(wildcard rtl/*.sv tb/unit/*.sv)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) $(PARAM_$*) --top-module $(TOP_$*) --Mdir $(@D) -o Vunit $(UNIT_COMMON) $(UNIT_$*)

unit: $(foreach u,$(UNITS),$(BUILD)/unit/$(u)/Vunit)
	@pass=0; fail=0; for u in $(UNITS); do \
	  cases=""; case $$u in fft64) cases="$(CASES_fft64)";; fir4) cases="$(CASES_fir4)";; fir3) cases="$(CASES_fir3)";; reorder_eq) cases="$(CASES_reorder_eq)";; esac; \
	  for c in $$cases; do for stall in "" "+stall"; do \
	    log=$(BUILD)/unit/$$u/$$c$$stall.log; \
	    if $(BUILD)/unit/$$u/Vunit +case=tests/cases/unit/$$c $$stall > $$log 2>&1 && grep -qx PASS $$log && ! grep -q "^ERROR" $$log; then \
	      pass=$$((pass+1)); else echo "unit $$u $$c $$stall: FAIL (see $$log)"; fail=$$((fail+1)); fi; \
	  done; done; \
	done; echo "unit: $$pass passed, $$fail failed"; [ $$fail -eq 0 ]

# sign-off groups that need only the sources
signoff-bench:
	signoff run signoff/degu_chn.toml --only lock,design,bench

# continuous integration: everything that needs no routed layout
CI_THREADS ?= 8
ci:
	$(MAKE) model-test
	$(MAKE) unit THREADS=$(CI_THREADS)
	signoff run signoff/degu_chn.toml --only lock,design,bench,mutants,coverage
	$(MAKE) flow-chn_part-place flow-degu_chn-synth FLOW_PART_VIEWS=placed
	$(MAKE) flow-check-chn_part flow-check-cases
	signoff run signoff/chn_part.toml --early build/chn_part/placed.odb
	signoff run signoff/degu_chn.toml --early build/degu_chn/synth.v
	$(MAKE) checks-xcheck checks-slvt checks-scan checks-bad
	$(MAKE) proofs proofs-bad
	@echo "ci: 9 passed, 0 failed"

# hand-off views of both levels: GDS, abstract LEF and Liberty per corner, netlist, parasitics and
# constraints
HANDOFF := $(BUILD)/handoff
HANDOFF_LEVEL_FILES = final.gds final.v final.spef final.sdc
handoff: flow-chn_part-final flow-chn_part-abstract flow-degu_chn-final flow-degu_chn-abstract
	@for level in chn_part degu_chn; do \
	  mkdir -p $(HANDOFF)/$$level; \
	  for file in $(HANDOFF_LEVEL_FILES); do cp $(BUILD)/$$level/$$file $(HANDOFF)/$$level/$$level.$${file#final.}; done; \
	  cp $(BUILD)/$$level/abstract/$$level.lef $(BUILD)/$$level/abstract/$${level}_*.lib $(HANDOFF)/$$level/; \
	  cp constraints/$$level/*.sdc $(HANDOFF)/$$level/; \
	done
	@ls -1 $(HANDOFF)/*

# placed pin coordinates of each routed level
HANDOFF_PINS = $(HANDOFF)/chn_part/chn_part.pins.txt $(HANDOFF)/degu_chn/degu_chn.pins.txt
.PHONY: handoff-pins handoff-pins-chn_part handoff-pins-degu_chn
handoff-pins: $(HANDOFF_PINS)
handoff-pins-chn_part: $(HANDOFF)/chn_part/chn_part.pins.txt
handoff-pins-degu_chn: $(HANDOFF)/degu_chn/degu_chn.pins.txt
$(HANDOFF)/chn_part/chn_part.pins.txt: $(BUILD)/chn_part/final.odb
$(HANDOFF)/degu_chn/degu_chn.pins.txt: $(BUILD)/degu_chn/final.odb
$(HANDOFF_PINS): flow/scripts/report_pins.tcl
	@mkdir -p $(@D)
	PINS_DB=$(filter %.odb,$^) PINS_OUT=$@ openroad -no_splash -exit flow/scripts/report_pins.tcl >$@.log 2>&1 \
	  || { cat $@.log; rm -f $@; exit 1; }

# Sign-off: both levels to GDS, the sign-off command on each, then the project's own checks. Every
# step runs, however an earlier one ended, and the last line counts the steps that failed. A level
# whose misses all stand in signoff/pending ends SIGNOFF OPEN, which counts as passed here.
SIGNOFF_STEPS = signoff-chn_part signoff-degu_chn checks-xcheck checks-slvt checks-slvt-degu_chn \
  checks-scan checks-scan-degu_chn checks-flat checks-clocks checks-gray checks-power checks-bad \
  checks-flat-bad checks-power-bad
signoff: handoff
	@failed=0; for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) -k --no-print-directory $$step CHECKS_PART_DB=$(BUILD)/chn_part/final.odb \
	    CHECKS_TOP_DB=$(BUILD)/degu_chn/final.odb || { echo "== $$step failed"; failed=$$((failed+1)); }; \
	done; \
	echo "signoff: $(words $(SIGNOFF_STEPS)) steps, $$failed failed"; [ $$failed -eq 0 ]

.PHONY: signoff-chn_part signoff-degu_chn
signoff-chn_part:
	signoff run signoff/chn_part.toml --out $(BUILD)/signoff/chn_part

signoff-degu_chn:
	signoff run signoff/degu_chn.toml --out $(BUILD)/signoff/degu_chn

clean:
	rm -rf $(BUILD)/sim $(BUILD)/unit

-include flow/flow.mk
-include checks/checks.mk
-include checks/flat.mk
-include checks/power.mk
include tests/formal/proofs.mk
