# Release 1.1: the bench patches against release 1.0's RTL
#
# The reset sweep of eco/bench_reset_sweep.patch must fail on the 1.0 register port. The patched
# bench from build/eco/tb is built against rtl/ with the sim target's flags, and the two runs that
# hold the sweep go on past the usual limit of misses, so that every failing place is listed.
ECO_SWEEP_DESIGN ?= design.json
ECO_SWEEP_DIR ?= $(ECO_BUILD)/sweep_1v0
ECO_SWEEP_RUNS := ahb capture
ECO_SWEEP_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_SWEEP_DESIGN)"))["files"]))')
ECO_SWEEP_BENCH = $(addprefix $(ECO_BUILD)/,$(MODELS) $(BENCH_FILES))

.PHONY: eco-sweep-1v0 eco-sweep-1v0-fails

$(ECO_SWEEP_DIR)/Vdegu_chn_tb: $(ECO_BUILD)/sources.done $(ECO_SWEEP_DESIGN) $(ECO_SWEEP_FILES)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top-module degu_chn_tb --Mdir $(@D) -o Vdegu_chn_tb $(ECO_SWEEP_FILES) $(ECO_SWEEP_BENCH)

eco-sweep-1v0: $(ECO_SWEEP_DIR)/Vdegu_chn_tb
	@for run in $(ECO_SWEEP_RUNS); do \
	  $< +test=$$run +sweep_miss_limit=1000 +period_ns=0.88889 > $(ECO_SWEEP_DIR)/$$run.log 2>&1; \
	  grep '^reset sweep' $(ECO_SWEEP_DIR)/$$run.log; \
	  echo "run $$run: $$(grep -x 'BENCH PASS\|BENCH FAIL' $(ECO_SWEEP_DIR)/$$run.log || echo 'no result')"; \
	done

# The ahb run must end in BENCH FAIL, and only through sweep misses.
eco-sweep-1v0-fails: eco-sweep-1v0
	@log=$(ECO_SWEEP_DIR)/ahb.log; \
	misses=$$(sed -n 's/^reset sweep .* \([0-9][0-9]*\) misses$$/\1/p' $$log | awk '{n += $$1} END {print n + 0}'); \
	if ! grep -qx 'BENCH FAIL' $$log; then echo "FAIL: the ahb run on $(ECO_SWEEP_DESIGN) did not end in BENCH FAIL"; exit 1; fi; \
	if [ "$$misses" -eq 0 ]; then echo "FAIL: the ahb run on $(ECO_SWEEP_DESIGN) failed without a sweep miss"; exit 1; fi; \
	if grep '^ERROR' $$log | grep -v 'reset sweep'; then echo "FAIL: the ahb run on $(ECO_SWEEP_DESIGN) failed for another reason as well"; exit 1; fi; \
	echo "ahb run on $(ECO_SWEEP_DESIGN): BENCH FAIL with $$misses sweep misses, as expected"
