MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
CASES_DIR := $(MODEL_DIR)/../tests/cases

.PHONY: model cases

model:
	python3 $(MODEL_DIR)/checks.py
	python3 $(MODEL_DIR)/generate.py --compare $(CASES_DIR)

cases:
	python3 $(MODEL_DIR)/generate.py --output $(CASES_DIR)
