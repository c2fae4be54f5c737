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

# RELEASE 1.2 CHANGE
# The change of function of release 1.2 (CONTROL bit 2) is a patch to the
# RTL, model, cases and bench, applied to a copy in build/eco/src.
ECO := build/eco
ECO_PATCH := eco/release_1_2.patch
ECO_CHECKS := lock,design,bench,coverage,mutants

.PHONY: eco-source eco-cases eco-function eco-bench-base

eco-source:
	@rm -rf $(ECO)/src
	@mkdir -p $(ECO)/src
	@cp -r rtl model tb tests $(ECO)/src/
	patch -p1 -s -f -d $(ECO)/src < $(ECO_PATCH)

# The patched cases must be what the patched model generates.
eco-cases: eco-source
	@rm -rf $(ECO)/cases
	python3 $(ECO)/src/model/gen_cases.py --out $(ECO)/cases
	scripts/compare_cases.sh $(ECO)/cases $(ECO)/src/tests/cases
	@echo "the patched cases are the patched model's"
	@rm -rf $(ECO)/cases_bad
	@cp -r $(ECO)/src/tests/cases $(ECO)/cases_bad
	@sed -i '$$d' $(ECO)/cases_bad/halves.txt
	@if scripts/compare_cases.sh $(ECO)/cases $(ECO)/cases_bad > $(ECO)/cases_bad.log 2>&1; then \
	  echo "the case comparison passed a case with its last line cut"; exit 1; \
	elif grep -q 'halves.txt differs' $(ECO)/cases_bad.log; then \
	  echo "the case comparison refused a case with its last line cut as it must"; \
	else \
	  cat $(ECO)/cases_bad.log; echo "the case comparison failed for another reason"; exit 1; \
	fi

eco-function: eco-source
	signoff run signoff/csv_top_eco.toml --only $(ECO_CHECKS) --out $(SIGNOFF_OUT)/csv_top_eco.function

# The patched bench on the frozen RTL must fail, in the run of the new bit.
eco-bench-base: eco-source
	@rm -rf $(ECO)/base
	@mkdir -p $(ECO)/base
	@cp -r $(ECO)/src/model $(ECO)/src/tb $(ECO)/src/tests $(ECO)/base/
	@cp -r rtl $(ECO)/base/
	@sed 's|build/eco/src/|build/eco/base/|' designs/csv_top_eco.json > $(ECO)/base/csv_top_eco.json
	@sed 's|designs/csv_top_eco.json|$(ECO)/base/csv_top_eco.json|' signoff/csv_top_eco.toml > $(ECO)/base/csv_top_eco.toml
	@if signoff run $(ECO)/base/csv_top_eco.toml --only bench --out $(SIGNOFF_OUT)/csv_top_eco.base \
	  > $(ECO)/base/bench.log 2>&1; then \
	  echo "the bench of the change passed on the frozen RTL"; exit 1; \
	elif python3 scripts/bench_failures.py $(SIGNOFF_OUT)/csv_top_eco.base/report.json | tee $(ECO)/base/failures.txt \
	  | grep -q '^FAIL run/test=halves'; then \
	  cat $(ECO)/base/failures.txt; echo "the bench of the change failed on the frozen RTL as it must"; \
	else \
	  tail -20 $(ECO)/base/bench.log; echo "the bench of the change failed on the frozen RTL for another reason"; exit 1; \
	fi

# Survivors of extra mutant draws, proved to change no port of the patched
# top. Each proof runs beside a bad input that must fail (formal/prove.sh).
.PHONY: eco-proofs
eco-proofs: eco-source
	formal/prove.sh build/eco/src/rtl build/eco/proofs

# RESET RACE
# csv_regs synthesized and simulated with its slow-corner delays, the fall of
# rst_n stepped through the cycles around a read's commit edge; the earlier
# csv_regs, whose answer toggled at the commit edge, must show the race.
.PHONY: reset-race
reset-race:
	sim/reset_race/run.sh

# csv_axi_slave synthesized and simulated with its slow-corner delays, the fall
# of aresetn stepped through a write's and a read's handshake edge; the earlier
# slave, whose transfer left one aclk cycle after its handshake, and one that
# timed its wait from its own decode of the handshakes must show the race.
.PHONY: axi-race
axi-race:
	sim/axi_race/run.sh

# CONTINUOUS INTEGRATION
ci: model-test
	$(MAKE) --no-print-directory reset-race
	$(MAKE) --no-print-directory axi-race
	$(MAKE) --no-print-directory eco-cases
	$(MAKE) --no-print-directory eco-proofs
	$(MAKE) --no-print-directory -j4 function-sector function-top eco-function ci-flow
	$(MAKE) --no-print-directory eco-bench-base
	$(MAKE) --no-print-directory early-sector early-top-ci
	$(MAKE) --no-print-directory check-floorplan-top-ci
