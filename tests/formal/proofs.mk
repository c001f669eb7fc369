# Equivalence proofs for mutants that no test can catch, each with a bad mutant that must fail,
# and the register port proof on the RTL (four property groups and a cover task) and on the
# register port of release 1.0 (its cases A and B and a staged low half), which must fail.
# Run from the repository root. A proof passes only when sby ends PASS; FAIL, UNKNOWN, ERROR or a
# time-out is a failure.

FORMAL_DIR := build/formal
FORMAL_SECONDS ?= 900
# HARNESS:SECONDS, a shorter limit than FORMAL_SECONDS
FORMAL_LIMITS := register_port:300

# HARNESS:TASK
PROOFS := frame_keep_equiv:twiddle2_keep fft_out_equiv:out_gate reorder_valid_equiv:valid_only \
  fir_branch_equiv:fir_branch register_port:eco_error register_port:eco_okay register_port:eco_once \
  register_port:eco_hang register_port:cover
PROOFS_BAD := frame_keep_equiv:bad_keep fft_out_equiv:bad_out_gate reorder_valid_equiv:bad_reorder \
  fir_branch_equiv:bad_branch register_port:release register_port:release_b register_port:release_low
PROOF_MUTANTS := twiddle2_keep out_gate fir_branch bad_keep bad_out_gate bad_reorder bad_branch

# $(call formal_run,EXPECTED): runs every HARNESS:TASK in $(runs), each must end EXPECTED
define formal_run
	@mkdir -p $(FORMAL_DIR)
	@for mutant in $(PROOF_MUTANTS); do \
	  $(PYTHON) tests/formal/mutants.py $$mutant $(FORMAL_DIR)/$$mutant.sv || exit 1; \
	done
	@failed=0; for run in $(runs); do \
	  harness=$${run%%:*}; task=$${run##*:}; dir=$(FORMAL_DIR)/$${harness}_$$task; \
	  limit=$(FORMAL_SECONDS); for entry in $(FORMAL_LIMITS); do \
	    [ "$${entry%%:*}" = "$$harness" ] && limit=$${entry##*:}; \
	  done; \
	  start=$$(date +%s); \
	  timeout $$limit sby -f tests/formal/$$harness.sby $$task -d $$dir >$$dir.log 2>&1; \
	  verdict=$$(cat $$dir/status 2>/dev/null | cut -d' ' -f1); verdict=$${verdict:-NONE}; \
	  echo "$$harness $$task: $$verdict after $$(( $$(date +%s) - start )) s"; \
	  [ "$$verdict" = "$(1)" ] || { echo "  expected $(1) (see $$dir.log)"; failed=$$((failed+1)); }; \
	done; [ $$failed -eq 0 ]
endef

.PHONY: proofs proofs-bad
proofs: runs = $(PROOFS)
proofs:
	$(call formal_run,PASS)

proofs-bad: runs = $(PROOFS_BAD)
proofs-bad:
	$(call formal_run,FAIL)
