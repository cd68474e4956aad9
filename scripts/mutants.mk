# survivors of the sign-off mutant draws, each proved to change no port or shown to change one; outside CI
# make mutant-proofs runs every row of the table whose outcome is settled; name rows to run others, as in
# make mutant-proofs MUTANTS="seed3_11 seed3_14"

MUTANTS ?=

.PHONY: mutant-proofs
mutant-proofs: $(TECH)/tech.tcl
	python3 scripts/mutant_proofs.py tests/cases/mutants/proofs.tsv $(MUTANTS)
