# Bad input of the bench's reset sweep: the register port of release 1.0
#
# The bench is built with tests/cases/register_port_1v0 in place of the two register port modules,
# and its ahb run must end in BENCH FAIL through sweep misses alone. The run goes on past the usual
# limit of misses, so that every failing place is listed.
SWEEP_1V0_DIR := $(BUILD)/sweep_1v0
SWEEP_1V0_CASE := $(sort $(wildcard tests/cases/register_port_1v0/*.sv))
SWEEP_1V0_FILES = $(filter-out $(addprefix rtl/,$(notdir $(SWEEP_1V0_CASE))),$(DESIGN_FILES)) $(SWEEP_1V0_CASE)

.PHONY: sweep-1v0 sweep-1v0-fails

$(SWEEP_1V0_DIR)/Vdegu_chn_tb: $(SWEEP_1V0_FILES) $(BENCH_FILES) $(MODELS) design.json
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top-module degu_chn_tb --Mdir $(@D) -o Vdegu_chn_tb $(SWEEP_1V0_FILES) $(MODELS) $(BENCH_FILES)

sweep-1v0: $(SWEEP_1V0_DIR)/Vdegu_chn_tb
	@$< +test=ahb +sweep_miss_limit=1000 +period_ns=0.88889 >$(SWEEP_1V0_DIR)/ahb.log 2>&1; \
	  grep '^reset sweep' $(SWEEP_1V0_DIR)/ahb.log; \
	  echo "run ahb: $$(grep -x 'BENCH PASS\|BENCH FAIL' $(SWEEP_1V0_DIR)/ahb.log || echo 'no result')"

sweep-1v0-fails: sweep-1v0
	@log=$(SWEEP_1V0_DIR)/ahb.log; \
	misses=$$(sed -n 's/^reset sweep .* \([0-9][0-9]*\) misses$$/\1/p' $$log | awk '{n += $$1} END {print n + 0}'); \
	if ! grep -qx 'BENCH FAIL' $$log; then echo "FAIL: the ahb run on the 1.0 register port did not end in BENCH FAIL"; exit 1; fi; \
	if [ "$$misses" -eq 0 ]; then echo "FAIL: the ahb run on the 1.0 register port failed without a sweep miss"; exit 1; fi; \
	if grep '^ERROR' $$log | grep -v 'reset sweep'; then echo "FAIL: the ahb run on the 1.0 register port failed for another reason as well"; exit 1; fi; \
	echo "ahb run on the 1.0 register port: BENCH FAIL with $$misses sweep misses, as expected"
