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

.PHONY: targets targets-bad target-flat target-layout target-layout-sector target-layout-top \
  target-flat-bad target-layout-bad $(TARGET_FLAT)

# Every check runs, and the first failure is reported at the end.
targets:
	@$(MAKE) --no-print-directory -k -f flow/targets.mk target-flat target-layout targets-bad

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

# HOLD BUFFERS AND FLOORPLAN
target-layout: target-layout-sector target-layout-top

target-layout-sector target-layout-top: target-layout-%:
	@mkdir -p $(TARGET_LOGS)/layout
	@env LEVEL=csv_$* DATABASE=$(TARGET_BUILD)/csv_$*/final.odb openroad -no_init -exit scripts/target_layout.tcl \
	  > $(TARGET_LOGS)/layout/csv_$*.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|NOTE)' $(TARGET_LOGS)/layout/csv_$*.log; \
	  if [[ $$status -ne 0 ]] || ! grep -q '^PASS layout ' $(TARGET_LOGS)/layout/csv_$*.log; then \
	    echo "layout targets of csv_$* failed, see $(TARGET_LOGS)/layout/csv_$*.log"; exit 1; fi

# BAD INPUTS
# Limits tightened below the measured figures, and a clock-path slew limit that
# no tree meets, must fail every check by name.
targets-bad: target-flat-bad target-layout-bad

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

target-layout-bad:
	@mkdir -p $(TARGET_LOGS)/layout
	$(call expect_failures,env LEVEL=csv_sector DATABASE=$(TARGET_BUILD)/csv_sector/final.odb LIMITS=tests/cases/targets_layout_limits.tcl \
	  openroad -no_init -exit scripts/target_layout.tcl,$(TARGET_LOGS)/layout/csv_sector_bad.log,layout targets of csv_sector,\
	  hold_buffers utilization outline)
	$(call expect_failures,env LEVEL=csv_top DATABASE=$(TARGET_BUILD)/csv_top/final.odb LIMITS=tests/cases/targets_layout_limits.tcl \
	  openroad -no_init -exit scripts/target_layout.tcl,$(TARGET_LOGS)/layout/csv_top_bad.log,layout targets of csv_top,\
	  hold_buffers channels die_aspect)

FORCE:
