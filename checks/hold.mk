# Hold buffers of the routed levels by endpoint class and cause, with their estimate to extraction
# shift, the flow's reading against sign-off's and their sign-off power. HOLD_DB_DIR holds chn_part/
# and degu_chn/ as the flow leaves them (cts.odb, grt.odb, route.odb, final.odb, final.spef, logs, *.sum.vars),
# HOLD_SIGNOFF_DIR the sign-off outputs of the same build.

HOLD_DB_DIR ?= build
HOLD_SIGNOFF_DIR ?= $(HOLD_DB_DIR)/signoff
HOLD_DIR ?= $(BUILD)/hold
HOLD_THREADS ?= 4
HOLD_LEVELS = chn_part degu_chn

# $(call hold_reading,LEVEL,STAGE,PARASITICS): one openroad session, one at a time
# The library list is the flow's own from the level's settings, with the build's relative paths
# (the partition's timing views at the top) moved under HOLD_DB_DIR.
define hold_reading
	vars=$(HOLD_DB_DIR)/$(1)/cts.sum.vars; \
	test -r $$vars || { echo "FAIL hold-classes: no $$vars"; exit 1; }; \
	libs=$$(sed -n 's/^FAST_LIB_FILES: //p' $$vars | tr ' ' '\n' | sed 's#^build/#$(HOLD_DB_DIR)/#' | tr '\n' ' '); \
	sdc=$$(sed -n 's/^FLOW_SDC: //p' $$vars); \
	test -n "$$libs" -a -n "$$sdc" || { echo "FAIL hold-classes: no FAST_LIB_FILES or FLOW_SDC in $$vars"; exit 1; }; \
	mkdir -p $(HOLD_DIR)/$(1); \
	echo "hold-classes: $(1) $(2)"; \
	env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 HOLD_LEVEL=$(1) HOLD_STAGE=$(2) HOLD_LIBS="$$libs" \
	  HOLD_DB=$(HOLD_DB_DIR)/$(1)/$(2).odb HOLD_SDC=$$sdc HOLD_OUT=$(HOLD_DIR)/$(1) HOLD_PARTITION_MASTERS=chn_part $(3) \
	  openroad -no_splash -no_init -threads $(HOLD_THREADS) -exit scripts/hold_classes.tcl >$(HOLD_DIR)/$(1)/$(2).log 2>&1 \
	  && grep -q "^hold_classes $(1) $(2): " $(HOLD_DIR)/$(1)/$(2).log \
	  || { grep -E "FAIL|Error|ERROR" $(HOLD_DIR)/$(1)/$(2).log | tail -5; echo "FAIL hold-classes: $(1) $(2), see $(HOLD_DIR)/$(1)/$(2).log"; exit 1; }; \
	tail -1 $(HOLD_DIR)/$(1)/$(2).log;
endef

.PHONY: hold-classes hold-classes-readings hold-classes-summary hold-classes-bad

hold-classes: hold-classes-readings
	$(MAKE) --no-print-directory hold-classes-summary

hold-classes-readings:
	@set -e; \
	$(foreach level,$(HOLD_LEVELS), \
	  $(call hold_reading,$(level),cts,HOLD_ESTIMATE=placement) \
	  $(call hold_reading,$(level),grt,HOLD_ESTIMATE=global_routing) \
	  $(call hold_reading,$(level),final,HOLD_SPEF=$(HOLD_DB_DIR)/$(level)/final.spef \
	    HOLD_ECO_INPUT=$(HOLD_DB_DIR)/$(level)/route.odb))

hold-classes-summary:
	$(PYTHON) scripts/hold_summary.py --db-dir $(HOLD_DB_DIR) --signoff-dir $(HOLD_SIGNOFF_DIR) --out $(HOLD_DIR) \
	  >$(HOLD_DIR)/summary.log
	@echo "hold-classes: $(HOLD_DIR)/summary.rst"

# An endpoint table with a cut line and a database without hold buffers must both fail.
hold-classes-bad:
	@mkdir -p $(HOLD_DIR)/bad/chn_part $(HOLD_DIR)/bad/degu_chn
	@for level in $(HOLD_LEVELS); do for stage in cts grt final; do \
	  cp $(HOLD_DIR)/$$level/$${stage}_*.tsv $(HOLD_DIR)/bad/$$level/; done; done
	@cp tests/cases/hold/final_endpoints_cut.tsv $(HOLD_DIR)/bad/chn_part/final_endpoints.tsv
	@if $(PYTHON) scripts/hold_summary.py --db-dir $(HOLD_DB_DIR) --signoff-dir $(HOLD_SIGNOFF_DIR) \
	    --out $(HOLD_DIR)/bad >$(HOLD_DIR)/bad/summary.log 2>&1; then \
	  echo "FAIL hold-classes-bad: the cut endpoint table passed"; exit 1; fi
	@grep -q "FAIL hold-classes: .*fields" $(HOLD_DIR)/bad/summary.log
	@if env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 HOLD_LEVEL=chn_part HOLD_STAGE=placed HOLD_LIBS="$$(sed -n \
	    's/^FAST_LIB_FILES: //p' $(HOLD_DB_DIR)/chn_part/cts.sum.vars)" HOLD_DB=$(HOLD_DB_DIR)/chn_part/placed.odb \
	    HOLD_SDC=flow/chn_part/flow.sdc HOLD_OUT=$(HOLD_DIR)/bad HOLD_PARTITION_MASTERS=chn_part HOLD_ESTIMATE=placement \
	    openroad -no_splash -no_init -threads $(HOLD_THREADS) -exit scripts/hold_classes.tcl >$(HOLD_DIR)/bad/placed.log 2>&1; then \
	  echo "FAIL hold-classes-bad: a database without hold buffers passed"; exit 1; fi
	@grep -q "FAIL hold_classes chn_part placed: no hold buffer" $(HOLD_DIR)/bad/placed.log
	@echo "hold-classes-bad: both bad inputs failed as they must"
