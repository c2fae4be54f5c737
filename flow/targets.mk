# TARGET CHECKS
# Checks of the specification's targets that the sign-off command does not
# make, on the outputs of the whole sign-off runs in TARGET_RESULTS and the
# final databases in TARGET_BUILD. Each check has a bad input in tests/cases
# that it must refuse. Logs go to build/targets.
SHELL := /bin/bash
TARGET_RESULTS ?= build/signoff
TARGET_BUILD ?= build
TARGET_LOGS := build/targets
TARGET_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
TARGET_MODES := func shift
TARGET_FLAT := $(foreach corner,$(TARGET_CORNERS),$(foreach mode,$(TARGET_MODES),target-flat-$(mode)-$(corner)))
TARGET_BUDGET_CORNERS := ss_100C_1v60 ff_n40C_1v95
TARGET_BUDGETS := $(foreach corner,$(TARGET_BUDGET_CORNERS),$(foreach mode,$(TARGET_MODES),target-budgets-$(mode)-$(corner)))

.PHONY: targets targets-bad target-flat target-budgets target-layout target-layout-sector target-layout-top \
  target-spares target-spares-sector target-spares-top spare-list \
  target-flat-bad target-budgets-bad target-layout-bad target-spares-bad $(TARGET_FLAT) $(TARGET_BUDGETS)

# Every check runs, and the first failure is reported at the end.
targets:
	@$(MAKE) --no-print-directory -k -f flow/targets.mk target-flat target-budgets target-layout target-spares targets-bad

# FLAT TIMING, INSERTION DELAY, SKEW AND CLOCK-PATH SLEW
# One session for each corner and mode, on the final netlists of both levels
# and their parasitics joined into one file per corner.
target-flat: $(TARGET_FLAT)

$(TARGET_LOGS)/flat/%.spef: FORCE
	@mkdir -p $(@D)
	@python3 scripts/target_spef.py $(TARGET_RESULTS)/csv_top/parasitics/$*.spef \
	  $(TARGET_RESULTS)/csv_sector/parasitics/$*.spef $@

define flat_check
target-flat-$(1)-$(2): $(TARGET_LOGS)/flat/$(2).spef
	@env CORNER=$(2) MODE=$(1) SPEF=$$< SIGNOFF_RESULTS=$(TARGET_RESULTS) sta -no_init -exit scripts/target_flat.tcl \
	  > $(TARGET_LOGS)/flat/$(1)_$(2).log 2>&1; status=$$$$?; \
	  grep -E '^(PASS|FAIL|NOTE)' $(TARGET_LOGS)/flat/$(1)_$(2).log; \
	  if [[ $$$$status -ne 0 ]] || ! grep -q '^PASS flat ' $(TARGET_LOGS)/flat/$(1)_$(2).log; then \
	    echo "flat timing in $(1) at $(2) failed, see $(TARGET_LOGS)/flat/$(1)_$(2).log"; exit 1; fi
endef
$(foreach corner,$(TARGET_CORNERS),$(foreach mode,$(TARGET_MODES),$(eval $(call flat_check,$(mode),$(corner)))))

# PARTITION BUDGETS
# The partition's port budgets and clock insertion target at each of its four
# places, on the same flat timing: setup budgets at ss, hold budgets at ff.
target-budgets: $(TARGET_BUDGETS)

define budget_check
target-budgets-$(1)-$(2): $(TARGET_LOGS)/flat/$(2).spef
	@mkdir -p $(TARGET_LOGS)/budgets
	@env CORNER=$(2) MODE=$(1) SPEF=$$< SIGNOFF_RESULTS=$(TARGET_RESULTS) SECTOR_BUILD=$(TARGET_BUILD)/csv_sector \
	  sta -no_init -exit scripts/check_budgets.tcl > $(TARGET_LOGS)/budgets/$(1)_$(2).log 2>&1; status=$$$$?; \
	  grep -E '^(PASS|FAIL|NOTE)' $(TARGET_LOGS)/budgets/$(1)_$(2).log; \
	  if [[ $$$$status -ne 0 ]] || ! grep -q '^PASS budgets ' $(TARGET_LOGS)/budgets/$(1)_$(2).log; then \
	    echo "partition budgets in $(1) at $(2) failed, see $(TARGET_LOGS)/budgets/$(1)_$(2).log"; exit 1; fi
endef
$(foreach corner,$(TARGET_BUDGET_CORNERS),$(foreach mode,$(TARGET_MODES),$(eval $(call budget_check,$(mode),$(corner)))))

# HOLD BUFFERS AND FLOORPLAN
target-layout: target-layout-sector target-layout-top

target-layout-sector target-layout-top: target-layout-%:
	@mkdir -p $(TARGET_LOGS)/layout
	@env LEVEL=csv_$* DATABASE=$(TARGET_BUILD)/csv_$*/final.odb openroad -no_init -exit scripts/target_layout.tcl \
	  > $(TARGET_LOGS)/layout/csv_$*.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|NOTE)' $(TARGET_LOGS)/layout/csv_$*.log; \
	  if [[ $$status -ne 0 ]] || ! grep -q '^PASS layout ' $(TARGET_LOGS)/layout/csv_$*.log; then \
	    echo "layout targets of csv_$* failed, see $(TARGET_LOGS)/layout/csv_$*.log"; exit 1; fi

# SPARE CELLS
# Each level's spares, their ties and clock leaves, listed in SPARE_LIST;
# spare-list writes the lists into runs/. SPARE_PATCH names an ECO patch
# whose spares at the top are in use and listed apart (the script reads it
# as ECO_SPARE_PATCH, since make passes its command line to every command's
# environment).
SPARE_LIST ?= $(TARGET_LOGS)/spares

target-spares: target-spares-sector target-spares-top

target-spares-sector target-spares-top: target-spares-%:
	@mkdir -p $(TARGET_LOGS)/spares $(SPARE_LIST)
	@env LEVEL=csv_$* DATABASE=$(TARGET_BUILD)/csv_$*/final.odb OUTPUT=$(SPARE_LIST)/spares_csv_$*.txt \
	  $(if $(and $(SPARE_PATCH),$(filter top,$*)),ECO_SPARE_PATCH=$(SPARE_PATCH)) \
	  openroad -no_init -exit scripts/list_spares.tcl > $(TARGET_LOGS)/spares/csv_$*.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|NOTE)' $(TARGET_LOGS)/spares/csv_$*.log; \
	  if [[ $$status -ne 0 ]] || ! grep -q '^PASS spares ' $(TARGET_LOGS)/spares/csv_$*.log; then \
	    echo "spare cells of csv_$* failed, see $(TARGET_LOGS)/spares/csv_$*.log"; exit 1; fi

spare-list:
	@$(MAKE) --no-print-directory -f flow/targets.mk target-spares SPARE_LIST=runs

# BAD INPUTS
# Limits tightened below the measured figures, and a clock-path slew limit that
# no tree meets, must fail every check by name.
targets-bad: target-flat-bad target-budgets-bad target-layout-bad target-spares-bad

define expect_failures
	@if $(1) > $(2) 2>&1; then \
	  echo "$(3) passed the bad input"; exit 1; fi; \
	for check in $(4); do \
	  if ! grep -q "^FAIL $$check " $(2); then \
	    cat $(2); echo "$(3) did not fail $$check on the bad input"; exit 1; fi; \
	done; \
	echo "$(3) refused the bad input as it must: $(4)"
endef

target-flat-bad: $(TARGET_LOGS)/flat/ss_100C_1v60.spef
	$(call expect_failures,env CORNER=ss_100C_1v60 MODE=func SPEF=$< SIGNOFF_RESULTS=$(TARGET_RESULTS) \
	  LIMITS=tests/cases/targets_flat_limits.tcl EXTRA_SDC=tests/cases/targets_clock_slew.sdc \
	  sta -no_init -exit scripts/target_flat.tcl,$(TARGET_LOGS)/flat/bad.log,flat timing,\
	  annotation setup_wns setup_tns hold_wns hold_tns insertion skew_clk skew_aclk clock_slew)

# Hits and valid flags given 1 ns outside the pin in setup and asked for 2 ns in
# hold, the scan enable held high in func, and a clock pin window narrower than
# the wire at the pin.
budgets_bad = env CORNER=$(1) MODE=func SPEF=$(TARGET_LOGS)/flat/$(1).spef SIGNOFF_RESULTS=$(TARGET_RESULTS) \
  SECTOR_BUILD=$(TARGET_BUILD)/csv_sector EXTRA_BUDGETS=tests/cases/targets_budgets.sdc \
  LIMITS=tests/cases/targets_budgets_limits.tcl sta -no_init -exit scripts/check_budgets.tcl

target-budgets-bad: $(TARGET_LOGS)/flat/ss_100C_1v60.spef $(TARGET_LOGS)/flat/ff_n40C_1v95.spef
	@mkdir -p $(TARGET_LOGS)/budgets
	$(call expect_failures,$(call budgets_bad,ss_100C_1v60),$(TARGET_LOGS)/budgets/bad_ss.log,partition budgets at ss,\
	  input_setup output_setup clock_pin ports)
	@for sector in u_sector0 u_sector1 u_sector2 u_sector3; do \
	  if ! grep -q "^FAIL input_setup $$sector func ss_100C_1v60: worst $$sector/hit_data\[[0-9]*\] .* budget 1\.000 ns" \
	    $(TARGET_LOGS)/budgets/bad_ss.log; then \
	    echo "partition budgets at ss did not refuse the hit budget of $$sector"; exit 1; fi; \
	done
	$(call expect_failures,$(call budgets_bad,ff_n40C_1v95),$(TARGET_LOGS)/budgets/bad_ff.log,partition budgets at ff,\
	  input_hold output_hold clock_pin ports)

# The partition with the top's output hold cells ahead of its outputs, under
# a hold share limit that its repair_timing cells alone meet.
OUTPUT_HOLD_LOG := $(TARGET_LOGS)/layout/csv_sector_output_hold.log

target-layout-bad:
	@mkdir -p $(TARGET_LOGS)/layout
	$(call expect_failures,env LEVEL=csv_sector DATABASE=$(TARGET_BUILD)/csv_sector/final.odb LIMITS=tests/cases/targets_layout_limits.tcl \
	  openroad -no_init -exit scripts/target_layout.tcl,$(TARGET_LOGS)/layout/csv_sector_bad.log,layout targets of csv_sector,\
	  hold_buffers utilization outline)
	@env DATABASE=$(TARGET_BUILD)/csv_sector/final.odb OUTPUT=$(TARGET_LOGS)/layout/output_hold.odb \
	  openroad -no_init -exit tests/cases/hold_output_cells.tcl > $(TARGET_LOGS)/layout/output_hold.log 2>&1 || \
	  { tail -5 $(TARGET_LOGS)/layout/output_hold.log; exit 1; }
	$(call expect_failures,env LEVEL=csv_sector DATABASE=$(TARGET_LOGS)/layout/output_hold.odb \
	  LIMITS=tests/cases/targets_layout_hold_limits.tcl openroad -no_init -exit scripts/target_layout.tcl,\
	  $(OUTPUT_HOLD_LOG),layout targets of csv_sector with output hold cells,hold_buffers)
	@awk '/^NOTE hold_cells csv_sector repair_timing: / {alone = $$9 + 0} \
	  /^NOTE hold_cells csv_sector output_padding: / {padded = $$5 + 0} \
	  /^FAIL hold_buffers csv_sector: / {limit = $$NF + 0} \
	  END {if (!padded || alone >= limit) {printf "the output hold case has %d output hold cells, and repair_timing alone %.2f%% against %.2f%%\n", \
	    padded, alone, limit; exit 1}}' $(OUTPUT_HOLD_LOG)
	$(call expect_failures,env LEVEL=csv_top DATABASE=$(TARGET_BUILD)/csv_top/final.odb LIMITS=tests/cases/targets_layout_limits.tcl \
	  openroad -no_init -exit scripts/target_layout.tcl,$(TARGET_LOGS)/layout/csv_top_bad.log,layout targets of csv_top,\
	  hold_buffers channels die_aspect)

# A spare inverter whose input is taken off its tie.
target-spares-bad:
	@mkdir -p $(TARGET_LOGS)/spares
	@env DATABASE=$(TARGET_BUILD)/csv_sector/final.odb OUTPUT=$(TARGET_LOGS)/spares/floating.odb \
	  openroad -no_init -exit tests/cases/spare_floating.tcl > $(TARGET_LOGS)/spares/floating.log 2>&1 || \
	  { tail -5 $(TARGET_LOGS)/spares/floating.log; exit 1; }
	$(call expect_failures,env LEVEL=csv_sector DATABASE=$(TARGET_LOGS)/spares/floating.odb OUTPUT=$(TARGET_LOGS)/spares/bad.txt \
	  openroad -no_init -exit scripts/list_spares.tcl,$(TARGET_LOGS)/spares/bad.log,spare cells of csv_sector,inputs)

# FLAT TIMING RECORD
# The flat figures of every corner and mode, the worst path of each class,
# insertion and skew, and the margins through the map macros and partition
# outputs, written to runs/flat_timing.rst and runs/risk_analysis.rst. It is
# run on the final layouts of both levels only, so it is no part of ci or
# targets. LAYOUT_COMMIT names the layouts' commit when HEAD is not it.
.PHONY: flat-report flat-report-bad
REPORT_LOGS := $(TARGET_LOGS)/report
REPORT_RECORDS ?= runs
REPORT_SESSIONS := $(foreach corner,$(TARGET_CORNERS),$(foreach mode,$(TARGET_MODES),$(REPORT_LOGS)/$(mode)_$(corner).txt))

flat-report: $(REPORT_SESSIONS)
	@python3 scripts/flat_report.py $(REPORT_LOGS) $(REPORT_RECORDS)/flat_timing.rst $(REPORT_RECORDS)/risk_analysis.rst

define report_session
$(REPORT_LOGS)/$(1)_$(2).txt: $(TARGET_LOGS)/flat/$(2).spef
	@mkdir -p $$(@D)
	@rm -f $$@
	@env CORNER=$(2) MODE=$(1) SPEF=$$< SIGNOFF_RESULTS=$(TARGET_RESULTS) \
	  INSERTION=$(TARGET_BUILD)/csv_sector/csv_sector_$(2).insertion RESULTS=$$@ \
	  sta -no_init -exit scripts/flat_report.tcl > $(REPORT_LOGS)/$(1)_$(2).log 2>&1; status=$$$$?; \
	  grep -E '^(PASS|FAIL)' $(REPORT_LOGS)/$(1)_$(2).log; \
	  if [[ $$$$status -ne 0 ]] || [[ ! -s $$@ ]]; then \
	    echo "flat report in $(1) at $(2) failed, see $(REPORT_LOGS)/$(1)_$(2).log"; exit 1; fi
endef
$(foreach corner,$(TARGET_CORNERS),$(foreach mode,$(TARGET_MODES),$(eval $(call report_session,$(mode),$(corner)))))

# A parasitics file that is missing, the partition outputs taken to the
# checker registers (which they never reach directly) and a folder without
# sessions must each be refused, and leave no output.
REPORT_BAD := $(REPORT_LOGS)/bad
REPORT_BAD_SESSION := env CORNER=ss_100C_1v60 MODE=func SIGNOFF_RESULTS=$(TARGET_RESULTS) \
  INSERTION=$(TARGET_BUILD)/csv_sector/csv_sector_ss_100C_1v60.insertion

flat-report-bad: $(TARGET_LOGS)/flat/ss_100C_1v60.spef
	@rm -rf $(REPORT_BAD) && mkdir -p $(REPORT_BAD)/sessions
	$(call expect_failures,$(REPORT_BAD_SESSION) SPEF=$(REPORT_BAD)/missing.spef RESULTS=$(REPORT_BAD)/missing.txt \
	  sta -no_init -exit scripts/flat_report.tcl,$(REPORT_BAD)/missing.log,flat report,input)
	$(call expect_failures,$(REPORT_BAD_SESSION) SPEF=$< RESULTS=$(REPORT_BAD)/class.txt \
	  CLASS_SPEC='partition_to_checker through {u_sector*/lc_valid* u_sector*/lc_centre*} to {g_checker*}' \
	  sta -no_init -exit scripts/flat_report.tcl,$(REPORT_BAD)/class.log,flat report,class)
	$(call expect_failures,python3 scripts/flat_report.py $(REPORT_BAD)/sessions $(REPORT_BAD)/flat_timing.rst \
	  $(REPORT_BAD)/risk_analysis.rst,$(REPORT_BAD)/record.log,flat record,record)
	@if [[ -e $(REPORT_BAD)/missing.txt || -e $(REPORT_BAD)/class.txt || -e $(REPORT_BAD)/flat_timing.rst ]]; then \
	  echo "a refused input still left its output"; exit 1; fi

FORCE:

.PHONY: spare-reach spare-reach-bad mask-compare mask-compare-bad

# SPARE REACH
# The top's registers and gates by module with no spare cell within 100, 200
# and 300 um, as a list-table for the integration notes, and every register
# and gate of the checkers and the output stage held to a spare within 100 um.
REACH_LOGS := $(TARGET_LOGS)/reach
REACH_DATABASE ?= $(TARGET_BUILD)/csv_top/final.odb

spare-reach:
	@mkdir -p $(REACH_LOGS)
	@env DATABASE=$(REACH_DATABASE) OUTPUT=$(REACH_LOGS)/cells.tsv openroad -no_init -exit scripts/spare_reach.tcl \
	  > $(REACH_LOGS)/dump.log 2>&1 || { tail -5 $(REACH_LOGS)/dump.log; exit 1; }
	@python3 scripts/spare_reach.py $(REACH_LOGS)/cells.tsv $(REACH_LOGS)/reach_table.rst --far $(REACH_LOGS)/far_cells.tsv \
	  > $(REACH_LOGS)/reach.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)' $(REACH_LOGS)/reach.log; \
	  if [[ $$status -ne 0 ]] || grep -q '^FAIL' $(REACH_LOGS)/reach.log; then \
	    echo "spare reach of csv_top failed, see $(REACH_LOGS)/reach.log"; exit 1; fi

# Release 1.1's final top, whose checkers and output stage lie beyond 100 um
# of every spare, must fail the reach check for each of them.
REACH_BAD_MODULES := 'g_checker[0]' 'g_checker[1]' 'g_checker[2]' 'g_checker[3]' u_output

spare-reach-bad:
	$(if $(REACH_BAD_DATABASE),,$(error REACH_BAD_DATABASE must name release 1.1's final.odb of csv_top))
	@mkdir -p $(REACH_LOGS)
	@env DATABASE=$(REACH_BAD_DATABASE) OUTPUT=$(REACH_LOGS)/bad_cells.tsv openroad -no_init -exit scripts/spare_reach.tcl \
	  > $(REACH_LOGS)/bad_dump.log 2>&1 || { tail -5 $(REACH_LOGS)/bad_dump.log; exit 1; }
	@if python3 scripts/spare_reach.py $(REACH_LOGS)/bad_cells.tsv $(REACH_LOGS)/bad_table.rst > $(REACH_LOGS)/bad.log 2>&1; then \
	  echo "spare reach passed release 1.1's top"; exit 1; fi; \
	for module in $(REACH_BAD_MODULES); do \
	  if ! grep -qF "FAIL reach $$module: " $(REACH_LOGS)/bad.log; then \
	    cat $(REACH_LOGS)/bad.log; echo "spare reach did not fail $$module on release 1.1's top"; exit 1; fi; \
	done; \
	echo "spare reach refused release 1.1's top as it must: checkers 0 to 3 and output stage"

# MASK COMPARISON
# A base-layer ECO's top against the released top, layer by layer. Any
# difference from the wells to li1 outside the new cells' sites (MASK_SITES,
# lines of name x0 y0 x1 y1 in um) fails, but for li1 drawing within 0.1 um
# of a pin of a net that the ECO joined or the router redrew (MASK_PINS),
# where the router lands its contacts; those are reported apart.
MASK_LOGS := $(TARGET_LOGS)/masks
# KLayout's Python module: the one that the machine names, else the path's.
KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)
MASK_NEW ?= $(TARGET_BUILD)/csv_top/final.gds

mask-compare:
	$(if $(MASK_OLD),,$(error MASK_OLD must name the released final.gds of csv_top))
	$(if $(MASK_SITES),,$(error MASK_SITES must name the file of the new cells' sites))
	@mkdir -p $(MASK_LOGS)
	@$(KLAYOUT_PYTHON) scripts/compare_masks.py $(MASK_OLD) $(MASK_NEW) --allowed $(MASK_SITES) $(if $(MASK_PINS),--pins $(MASK_PINS)) \
	  --report $(MASK_LOGS)/compare.txt \
	  > $(MASK_LOGS)/compare.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|ERROR)' $(MASK_LOGS)/compare.log; \
	  if [[ $$status -ne 0 ]]; then echo "mask comparison failed, see $(MASK_LOGS)/compare.txt"; exit 1; fi

# A poly shape at (2, 2) um, below the first row where no cell can stand, must
# fail the comparison.
mask-compare-bad:
	$(if $(MASK_OLD),,$(error MASK_OLD must name the released final.gds of csv_top))
	$(if $(MASK_SITES),,$(error MASK_SITES must name the file of the new cells' sites))
	@mkdir -p $(MASK_LOGS)
	@$(KLAYOUT_PYTHON) tests/cases/mask_extra_poly.py $(MASK_NEW) $(MASK_LOGS)/extra_poly.gds 2 2
	@if $(KLAYOUT_PYTHON) scripts/compare_masks.py $(MASK_OLD) $(MASK_LOGS)/extra_poly.gds --allowed $(MASK_SITES) \
	  > $(MASK_LOGS)/bad.log 2>&1; then \
	  echo "the mask comparison passed a poly shape outside the sites"; exit 1; \
	elif grep -q '^FAIL masks: .*poly.drawing 66/20' $(MASK_LOGS)/bad.log; then \
	  echo "the mask comparison refused a poly shape outside the sites as it must"; \
	else \
	  tail -5 $(MASK_LOGS)/bad.log; echo "the mask comparison failed for another reason"; exit 1; \
	fi
	@rm -f $(MASK_LOGS)/extra_poly.gds
	@$(KLAYOUT_PYTHON) tests/cases/mask_extra_poly.py $(MASK_NEW) $(MASK_LOGS)/extra_li1.gds 2 2 li1
	@if $(KLAYOUT_PYTHON) scripts/compare_masks.py $(MASK_OLD) $(MASK_LOGS)/extra_li1.gds --allowed $(MASK_SITES) \
	  $(if $(MASK_PINS),--pins $(MASK_PINS)) > $(MASK_LOGS)/bad_li1.log 2>&1; then \
	  echo "the mask comparison passed an li1 shape away from every site and pin"; exit 1; \
	elif grep -q '^FAIL masks: .*li1.drawing 67/20' $(MASK_LOGS)/bad_li1.log; then \
	  echo "the mask comparison refused an li1 shape away from every site and pin as it must"; \
	else \
	  tail -5 $(MASK_LOGS)/bad_li1.log; echo "the mask comparison failed for another reason"; exit 1; \
	fi
	@rm -f $(MASK_LOGS)/extra_li1.gds
