# Reference model targets

PYTHON ?= python3

.PHONY: model vectors

model:
	$(PYTHON) -B model/run_model.py

vectors:
	$(PYTHON) -B model/make_vectors.py $(if $(CASE),--case $(CASE)) tests/cases
