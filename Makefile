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

all: handoff meco-handoff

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

# Continuous integration: everything that needs no routed layout. The parts run side by side under
# make -k -j, each with its output in build/ci/PART.log, and the last line counts the parts that
# passed. A part after a failed one does not run and counts as failed. Each part's own make runs
# with -S, so that it stops at its first error as when run by hand. Thread counts are set for 15
# cores: the mutants take 8 while the partition's flow runs on up to 4.
CI_DIR := $(BUILD)/ci
CI_JOBS ?= 14
CI_MUTANT_THREADS ?= 8
CI_FLOW_CORES ?= 4
CI_PARTS = model-test unit signoff-design signoff-bench signoff-mutants signoff-coverage checks-rtl \
  flow-global_place flow-place flow-top-synth flow-check flow-cases early-chn_part early-degu_chn checks-placed \
  proofs meco-bench

comma := ,

# Sign-off runs without the make flags of CI, so that its own builds keep their -j and stay off the
# CI jobserver.
CI_SIGNOFF = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL signoff run

# $(call ci_part,NAME,COMMANDS)
define ci_part
	@mkdir -p $(CI_DIR)
	@start=$$(date +%s); ( $(2) ) >$(CI_DIR)/$(1).log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then verdict=passed; else verdict="FAILED, exit $$status"; fi; \
	  echo "ci $(1): $$verdict after $$(( $$(date +%s) - start )) s" | tee $(CI_DIR)/$(1).verdict; \
	  exit $$status
endef

ci:
	@rm -rf $(CI_DIR)
	@$(MAKE) -k -j$(CI_JOBS) --no-print-directory $(addprefix ci-,$(CI_PARTS)); \
	passed=0; failed=0; \
	for part in $(CI_PARTS); do \
	  if grep -q ": passed after" $(CI_DIR)/$$part.verdict 2>/dev/null; then passed=$$((passed+1)); continue; fi; \
	  failed=$$((failed+1)); \
	  if [ -f $(CI_DIR)/$$part.log ]; then echo "== $$part, end of $(CI_DIR)/$$part.log"; tail -n 20 $(CI_DIR)/$$part.log; \
	  else echo "== $$part: not run, since a part it needs failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

.PHONY: $(addprefix ci-,$(CI_PARTS))

# sources alone
ci-model-test:
	$(call ci_part,model-test,$(MAKE) -S model-test)

ci-unit:
	$(call ci_part,unit,$(MAKE) -S unit THREADS=2)

ci-signoff-design:
	$(call ci_part,signoff-design,$(CI_SIGNOFF) signoff/degu_chn.toml --only lock$(comma)design -j 1 --out $(BUILD)/signoff/ci_design)

ci-signoff-bench:
	$(call ci_part,signoff-bench,$(CI_SIGNOFF) signoff/degu_chn.toml --only bench -j 2 --out $(BUILD)/signoff/ci_bench)

ci-signoff-mutants:
	$(call ci_part,signoff-mutants,$(CI_SIGNOFF) signoff/degu_chn.toml --only mutants -j $(CI_MUTANT_THREADS) --out $(BUILD)/signoff/ci_mutants)

ci-signoff-coverage:
	$(call ci_part,signoff-coverage,$(CI_SIGNOFF) signoff/degu_chn.toml --only coverage -j 2 --out $(BUILD)/signoff/ci_coverage)

ci-checks-rtl:
	$(call ci_part,checks-rtl,$(MAKE) -S checks-xcheck checks-xcheck-bad checks-clock-spares checks-clock-spares-bad sweep-1v0-fails)

ci-proofs:
	$(call ci_part,proofs,$(MAKE) -S proofs proofs-bad)

# the patched bench on the patched RTL, and on the RTL of releases 1.2 and 1.3, where the new cases
# of releases 1.3 and 1.4 must fail
ci-meco-bench:
	$(call ci_part,meco-bench,$(MAKE) -S meco-design meco-sources meco-bench-1v2-fails meco-bench-1v3-fails THREADS=2 && \
	  $(CI_SIGNOFF) signoff/degu_chn_meco.toml --only bench -j 2 --out $(BUILD)/signoff/ci_meco_bench)

# The partition's flow is built by one part at a time. The parts after it name the database they
# read with -o, so that their makes do not walk the flow's stages while another part builds them.
ci-flow-global_place:
	$(call ci_part,flow-global_place,$(MAKE) -S flow-chn_part-global_place FLOW_CORES=$(CI_FLOW_CORES))

ci-flow-place: ci-flow-global_place
	$(call ci_part,flow-place,$(MAKE) -S flow-chn_part-place FLOW_CORES=$(CI_FLOW_CORES))

ci-flow-top-synth: ci-flow-global_place
	$(call ci_part,flow-top-synth,$(MAKE) -S -o $(FLOW_PART)/global_place.odb flow-degu_chn-synth FLOW_PART_VIEWS=global_place FLOW_CORES=$(CI_FLOW_CORES))

ci-early-chn_part: ci-flow-global_place
	$(call ci_part,early-chn_part,$(CI_SIGNOFF) signoff/chn_part.toml --early $(FLOW_PART)/global_place.odb -j 2)

ci-early-degu_chn: ci-flow-top-synth
	$(call ci_part,early-degu_chn,$(CI_SIGNOFF) signoff/degu_chn.toml --early $(FLOW_TOP)/synth.v -j 2)

# the floorplan check reads legal cells: halos and overlaps are settled by detail placement
ci-flow-check: ci-flow-place
	$(call ci_part,flow-check,$(MAKE) -S -o $(FLOW_PART)/placed.odb flow-check-chn_part)

ci-flow-cases: ci-flow-place
	$(call ci_part,flow-cases,$(MAKE) -S -o $(FLOW_PART)/placed.odb flow-check-cases)

ci-checks-placed: ci-flow-place
	$(call ci_part,checks-placed,$(MAKE) -S checks-slvt checks-scan checks-slvt-bad checks-scan-bad)

# Sign-off: both levels to GDS, the sign-off command on each, then the project's own checks. The
# steps run side by side under make -k, each with its output in build/signoff_steps/STEP.log,
# printed in order at the end. Every step runs, however another ended, and the last line counts
# the steps that failed. A level whose misses all stand in signoff/pending ends SIGNOFF OPEN, which
# counts as passed here. The longest steps come first. The top's sign-off run waits for the
# partition's, whose whole run its levels check reads.
SIGNOFF_STEPS = signoff-chn_part signoff-chn_part_meco checks-power meco-checks-power signoff-degu_chn \
  signoff-degu_chn_meco checks-scan-degu_chn meco-checks-scan-degu_chn checks-flat meco-checks-flat checks-clocks \
  meco-checks-clocks checks-gray meco-checks-gray checks-xcheck meco-checks-xcheck checks-slvt meco-checks-slvt \
  checks-slvt-degu_chn meco-checks-slvt-degu_chn meco-pins meco-pins-bad checks-scan meco-checks-scan checks-bad \
  checks-flat-bad checks-power-bad meco-bench-1v2-fails meco-bench-1v3-fails
SIGNOFF_JOBS ?= 5
SIGNOFF_THREADS ?= 4
SIGNOFF_STEP_DIR := $(BUILD)/signoff_steps

signoff: handoff meco-handoff meco-part-synth meco-synth
	@rm -rf $(SIGNOFF_STEP_DIR) && mkdir -p $(SIGNOFF_STEP_DIR)
	@$(MAKE) --no-print-directory $(FLAT_LIBRARIES) $(CHECKS_DIR)/gate_hold.vpi meco-check-tools
	@$(MAKE) -k -j$(SIGNOFF_JOBS) --no-print-directory $(addprefix signoff-step-,$(SIGNOFF_STEPS)); \
	failed=0; for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; cat $(SIGNOFF_STEP_DIR)/$$step.log; \
	  grep -qx passed $(SIGNOFF_STEP_DIR)/$$step.verdict 2>/dev/null || { echo "== $$step failed"; failed=$$((failed+1)); }; \
	done; \
	echo "signoff: $(words $(SIGNOFF_STEPS)) steps, $$failed failed"; [ $$failed -eq 0 ]

signoff-step-signoff-degu_chn: signoff-step-signoff-chn_part
signoff-step-signoff-degu_chn_meco: signoff-step-signoff-chn_part_meco

signoff-step-%:
	@start=$$(date +%s); \
	  $(MAKE) -k --no-print-directory $* CHECKS_PART_DB=$(BUILD)/chn_part/final.odb \
	    CHECKS_TOP_DB=$(BUILD)/degu_chn/final.odb >$(SIGNOFF_STEP_DIR)/$*.log 2>&1 \
	  && echo passed >$(SIGNOFF_STEP_DIR)/$*.verdict || echo failed >$(SIGNOFF_STEP_DIR)/$*.verdict; \
	  echo "signoff step $*: $$(cat $(SIGNOFF_STEP_DIR)/$*.verdict) after $$(( $$(date +%s) - start )) s"

# The release bars on each configuration, side by side, after make signoff
RELEASE_CONFIGS = chn_part degu_chn chn_part_meco degu_chn_meco
.PHONY: signoff-release $(addprefix signoff-release-,$(RELEASE_CONFIGS))
signoff-release: $(addprefix signoff-release-,$(RELEASE_CONFIGS))

$(addprefix signoff-release-,$(RELEASE_CONFIGS)): signoff-release-%:
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/$*.toml --release -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/$*_release >$(BUILD)/signoff/$*_release.log 2>&1; \
	  status=$$?; tail -n 3 $(BUILD)/signoff/$*_release.log; exit $$status

# SIGNOFF_FLAGS=--record writes a release candidate's figures into runs/signoff.csv
.PHONY: signoff-chn_part signoff-degu_chn
signoff-chn_part:
	signoff run signoff/chn_part.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/chn_part

signoff-degu_chn:
	signoff run signoff/degu_chn.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/degu_chn

clean:
	rm -rf $(BUILD)/sim $(BUILD)/unit

-include flow/flow.mk
-include checks/checks.mk
-include checks/flat.mk
-include flow/handoff.mk
-include checks/power.mk
-include tests/formal/proofs.mk
-include tests/sweep.mk
-include checks/hold.mk
-include eco/meco_bench.mk
-include eco/meco.mk

# layout pictures of the routed levels for runs/ and the README (grid and signal nets hidden)
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit flow/scripts/layout_picture.tcl
.PHONY: pictures
pictures: $(BUILD)/chn_part/final.odb $(BUILD)/degu_chn/final.odb
	PICTURE_DB=$(BUILD)/chn_part/final.odb PICTURE_RESOLUTION=0.15 PICTURE_OUT=runs/chn_part_layout.png $(PICTURE)
	PICTURE_DB=$(BUILD)/degu_chn/final.odb PICTURE_RESOLUTION=0.2 PICTURE_OUT=runs/degu_chn_layout.png $(PICTURE)
	PICTURE_DB=$(BUILD)/degu_chn/final.odb PICTURE_RESOLUTION=0.6 PICTURE_OUT=runs/degu_chn_small.png $(PICTURE)
	@ls -l runs/*_layout.png runs/degu_chn_small.png
