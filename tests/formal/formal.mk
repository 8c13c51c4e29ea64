# Proofs of the mutants that no test at the ports can catch

FORMAL_PROOFS := $(sort $(wildcard tests/formal/mutant_*/run))

.PHONY: formal formal-bad

formal:
	@test -n "$(FORMAL_PROOFS)" || { echo "formal: no proof found"; exit 1; }
	@status=0; \
	for proof in $(FORMAL_PROOFS); do \
	    BUILD=$(BUILD) $$proof || { status=1; echo "formal: $$proof failed"; }; \
	done; \
	exit $$status

# Run each proof on its non-equivalent variant, which must fail
formal-bad:
	@test -n "$(FORMAL_PROOFS)" || { echo "formal: no proof found"; exit 1; }
	@status=0; \
	for proof in $(FORMAL_PROOFS); do \
	    if BUILD=$(BUILD) $$proof --bad; then status=1; echo "formal: $$proof --bad passed"; \
	    else echo "formal: $$proof --bad failed, as it must"; fi; \
	done; \
	exit $$status
