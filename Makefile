# Erzurum-CSV build and checks. Every result under build/ is rebuilt from committed files.

SHELL := /bin/bash
LEVELS := csv_sector csv_top
SIGNOFF_OUT := build/signoff-runs

.PHONY: all ci model-test function function-sector function-top early early-sector early-top signoff help

all: ci

-include flow/flow.mk

# REFERENCE MODEL
model-test:
	python3 -m unittest discover -s model -p 'test_*.py' -v

cases:
	python3 model/gen_cases.py

# FUNCTION
function: function-sector function-top

function-sector:
	signoff run signoff/csv_sector.toml --only lock,design,bench --out $(SIGNOFF_OUT)/csv_sector.function

function-top:
	signoff run signoff/csv_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/csv_top.function

# CONTINUOUS INTEGRATION
ci: model-test function
