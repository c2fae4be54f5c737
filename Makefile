# Erzurum-CSV build and checks. Every result under build/ is rebuilt from committed files.

SHELL := /bin/bash
LEVELS := csv_sector csv_top
SIGNOFF_OUT := build/signoff-runs

.PHONY: all ci cases model-test function function-sector function-top early early-sector early-top \
  ci-views early-top-ci check-floorplan-top-ci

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
# The partition is judged on its globally placed database, the top on its netlist.
early: early-sector early-top

early-sector: build/csv_sector/4_gpl.odb
	signoff run signoff/csv_sector.toml --early build/csv_sector/4_gpl.odb --out $(SIGNOFF_OUT)/csv_sector.early

early-top: build/csv_top/synth.v abstract-sector
	signoff run signoff/csv_top.toml --early build/csv_top/synth.v --out $(SIGNOFF_OUT)/csv_top.early

# CI VIEWS
# CI does not route the partition, so the top's early checks and floorplan
# read views of the placed partition from build/csv_sector/ci_views.
CI_VIEWS := build/csv_sector/ci_views

ci-views: build/csv_sector/4_place.odb
	@mkdir -p build/csv_sector/logs
	@for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	  env LEVEL=csv_sector CORNER=$$corner openroad -no_init -exit flow/ci_views.tcl \
	    > build/csv_sector/logs/ci_views_$$corner.log 2>&1 || { tail -20 build/csv_sector/logs/ci_views_$$corner.log; exit 1; }; \
	done

early-top-ci: ci-views build/csv_top/synth.v
	signoff run signoff/csv_top.toml --early build/csv_top/synth.v -D sector_views=$(CI_VIEWS) --out $(SIGNOFF_OUT)/csv_top.early

# The top's floorplan, grid and scan swap on the placed partition's views, held
# to the floorplan targets (macros, channels, bands, pin sides, layers, scan).
check-floorplan-top-ci: ci-views build/csv_top/synth.v build/csv_top/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
	@mkdir -p build/csv_top/logs
	@for stage in flow/csv_top/floorplan.tcl flow/csv_top/pdn.tcl flow/scan.tcl; do \
	  env LEVEL=csv_top SECTOR_VIEWS=$(CI_VIEWS) openroad -no_init -exit $$stage \
	    > build/csv_top/logs/ci_$$(basename $$stage .tcl).log 2>&1 || { tail -20 build/csv_top/logs/ci_$$(basename $$stage .tcl).log; exit 1; }; \
	done
	env LEVEL=csv_top SECTOR_VIEWS=$(CI_VIEWS) DATABASE=3_scan.odb openroad -no_init -exit scripts/check_floorplan.tcl

# CONTINUOUS INTEGRATION
ci: model-test
	$(MAKE) --no-print-directory -j3 function-sector function-top ci-flow
	$(MAKE) --no-print-directory early-sector early-top-ci
	$(MAKE) --no-print-directory check-floorplan-top-ci
