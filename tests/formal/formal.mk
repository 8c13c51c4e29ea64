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

# Run each proof on its failing variants, which must all fail
# Mutant 98 rests on three proofs of the event queue bound, and each of
# them has a variant of its own.
formal-bad:
	@test -n "$(FORMAL_PROOFS)" || { echo "formal: no proof found"; exit 1; }
	@status=0; \
	for proof in $(FORMAL_PROOFS); do \
	    case $$proof in \
	        */mutant_98/run) options="--bad --lane-bad --coder-bad --queue-bound-bad" ;; \
	        *) options="--bad" ;; \
	    esac; \
	    for option in $$options; do \
	        if BUILD=$(BUILD) $$proof $$option; then status=1; echo "formal: $$proof $$option passed"; \
	        else echo "formal: $$proof $$option failed, as it must"; fi; \
	    done; \
	done; \
	exit $$status
