# Erzurum-CSV build and checks. Every result under build/ is rebuilt from committed files.

SHELL := /bin/bash
LEVELS := csv_sector csv_top
SIGNOFF_OUT := build/signoff-runs

.PHONY: all ci cases model-test function function-sector function-top early early-sector early-top

all: ci

-include flow/flow.mk
-include flow/checks.mk
-include flow/targets.mk

# REFERENCE MODEL
model-test:
	python3 -m unittest discover -s model -p 'test_*.py' -v

cases:
	python3 model/gen_cases.py

# FUNCTION
# Lock, bench, coverage and mutants of each level.
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

function: function-sector function-top

function-sector:
	signoff run signoff/csv_sector.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/csv_sector.function

function-top:
	signoff run signoff/csv_top.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/csv_top.function

# EARLY SIGN-OFF
# The partition is judged on its globally placed database, the top on its netlist
# with the partition's views from the placed partition.
early: early-sector early-top

early-sector: build/csv_sector/4_gpl.odb
	signoff run signoff/csv_sector.toml --early build/csv_sector/4_gpl.odb --out $(SIGNOFF_OUT)/csv_sector.early

early-top: build/csv_top/synth.v abstract-sector
	signoff run signoff/csv_top.toml --early build/csv_top/synth.v --out $(SIGNOFF_OUT)/csv_top.early

# CONTINUOUS INTEGRATION
ci: model-test
	$(MAKE) --no-print-directory -j3 function-sector function-top ci-flow
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check-floorplan-top
