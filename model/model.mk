# Reference model targets

PYTHON ?= python3

.PHONY: model vectors

model:
	$(PYTHON) -B model/run_model.py $(if $(LANES),--lanes $(LANES))

vectors:
	$(PYTHON) -B model/make_vectors.py $(if $(LANES),--lanes $(LANES)) $(if $(CASE),--case $(CASE)) tests/cases
