# ----------------------------------------------------------------------------
# formal.mk
# Formal proofs of the return path bank rules
# ----------------------------------------------------------------------------

.PHONY: check-formal check-formal-fault

# Every property must be proved by k-induction, one line each
check-formal:
	python3 tests/formal/run.py --build build/formal

# Every planted fault must give a counterexample of its property
check-formal-fault:
	python3 tests/formal/run.py --faults --build build/formal_fault
