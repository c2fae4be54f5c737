# PHYSICAL FLOW
# Every stage runs through flow/stage.sh, which skips it while the hash of its
# command and input files matches the stamp beside its output. Dates play no part.
#
# Each level writes to build/LEVEL: synth.v (ORFS synthesis), 2_floorplan.odb
# (die, rows, tracks, macros, pins), 3_pdn.odb (taps, grid), 3_scan.odb (scan
# flops), 4_gpl.odb (port buffers, global placement, tie cells) and 4_place.odb
# (repair, detailed placement), 4_stitch.odb (scan chains, with scan_chains.txt),
# 5_cts.odb (clock tree, timing repair), 6_grt.odb (global route, antennas),
# 6_route.odb (detailed route, fill), 6_eco.odb (repair on the extracted
# layout, routing of the changed nets), at the top 6_fix.odb (repairs of what
# the ECO leaves) and 6_clock.odb (partition clock pins), and final.odb with final.def, final.v,
# final.spef and final.gds, and reports/ and logs/ beside them. Each level
# adds final_CORNER.spef, extracted with that corner's rules, and its views
# LEVEL.lef and LEVEL_CORNER.lib (with LEVEL_CORNER.insertion) from its final database.
STAGE := flow/stage.sh
OPENROAD := openroad -no_init -exit
SECTOR := build/csv_sector
TOP := build/csv_top
SRAM_LIB := $(TOP)/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_LEF := $(TOP)/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef
SECTOR_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

rtl_of = $(addprefix rtl/,$(shell grep -o 'csv_[a-z0-9_]*\.sv' flow/$(1)/config.mk))
flow_common = flow/stage.sh flow/common.tcl flow/$(1)/settings.tcl

.PHONY: pictures flow flow-sector flow-top ci-flow check-floorplan check-floorplan-sector check-floorplan-top \
  check-floorplan-bad timing timing-sector timing-top abstract-sector abstract-top skew-top \
  handoff handoff-sector handoff-top check-handoff check-handoff-bad handoff-manifest signoff signoff-sector signoff-top clean-flow FORCE

# The parasitics of each corner are kept: make would delete them as
# intermediates of a pattern rule, and the next run would extract them again.
.SECONDARY: $(foreach corner,$(SECTOR_CORNERS),$(SECTOR)/final_$(corner).spef $(TOP)/final_$(corner).spef)

flow: flow-sector flow-top
flow-sector: timing-sector abstract-sector
flow-top: timing-top $(TOP)/final.gds

# SYNTHESIS
$(SECTOR)/synth.v: FORCE
	@mkdir -p $(SECTOR)
	@$(STAGE) $@ flow/synth.sh flow/synth_hook.tcl flow/csv_sector/config.mk \
	  constraints/csv_sector.func.sdc $(call rtl_of,csv_sector) -- flow/synth.sh csv_sector

$(SRAM_LIB): FORCE
	@mkdir -p $(TOP)
	@$(STAGE) $@ flow/sram_views.sh -- flow/sram_views.sh $(TOP)/sram

$(TOP)/synth.v: $(SRAM_LIB) FORCE
	@$(STAGE) $@ flow/synth.sh flow/synth_hook.tcl flow/csv_top/config.mk \
	  constraints/csv_top.func.sdc $(SRAM_LIB) $(call rtl_of,csv_top) -- flow/synth.sh csv_top

# PARTITION
$(SECTOR)/2_floorplan.odb: $(SECTOR)/synth.v FORCE
	@$(STAGE) $@ $(call flow_common,csv_sector) $< flow/csv_sector/floorplan.tcl -- \
	  env LEVEL=csv_sector $(OPENROAD) flow/csv_sector/floorplan.tcl

$(SECTOR)/3_pdn.odb: $(SECTOR)/2_floorplan.odb FORCE
	@$(STAGE) $@ $(call flow_common,csv_sector) $< flow/csv_sector/pdn.tcl -- \
	  env LEVEL=csv_sector $(OPENROAD) flow/csv_sector/pdn.tcl

$(SECTOR)/3_scan.odb: $(SECTOR)/3_pdn.odb FORCE
	@$(STAGE) $@ $(call flow_common,csv_sector) $< flow/scan.tcl -- \
	  env LEVEL=csv_sector $(OPENROAD) flow/scan.tcl

$(SECTOR)/4_gpl.odb: $(SECTOR)/3_scan.odb FORCE
	@$(STAGE) $@ $(call flow_common,csv_sector) $< flow/place_global.tcl flow/spares.tcl flow/csv_sector/spares.tcl \
	  constraints/csv_sector.func.sdc -- \
	  env LEVEL=csv_sector $(OPENROAD) flow/place_global.tcl

$(SECTOR)/4_place.odb: $(SECTOR)/4_gpl.odb FORCE
	@$(STAGE) $@ $(call flow_common,csv_sector) $< flow/place_detail.tcl $(wildcard flow/csv_sector/place_hook.tcl) constraints/csv_sector.func.sdc -- \
	  env LEVEL=csv_sector $(OPENROAD) flow/place_detail.tcl

$(SECTOR)/4_stitch.odb: $(SECTOR)/4_place.odb FORCE
	@$(STAGE) $@ $(call flow_common,csv_sector) $< flow/scan_stitch.tcl constraints/csv_sector.func.sdc -- \
	  env LEVEL=csv_sector $(OPENROAD) flow/scan_stitch.tcl

$(SECTOR)/5_cts.odb: $(SECTOR)/4_stitch.odb FORCE
	@$(STAGE) $@ $(call flow_common,csv_sector) $< flow/cts.tcl flow/csv_sector/clock.tcl constraints/csv_sector.func.sdc -- \
	  env LEVEL=csv_sector $(OPENROAD) flow/cts.tcl

$(SECTOR)/6_grt.odb: $(SECTOR)/5_cts.odb FORCE
	@$(STAGE) $@ $(call flow_common,csv_sector) $< flow/route_global.tcl $(wildcard flow/csv_sector/route_hook.tcl) constraints/csv_sector.func.sdc -- \
	  env LEVEL=csv_sector $(OPENROAD) flow/route_global.tcl

$(SECTOR)/6_route.odb: $(SECTOR)/6_grt.odb FORCE
	@$(STAGE) $@ $(call flow_common,csv_sector) $< flow/route_detail.tcl -- \
	  env LEVEL=csv_sector $(OPENROAD) flow/route_detail.tcl

$(SECTOR)/6_eco.odb: $(SECTOR)/6_route.odb FORCE
	@$(STAGE) $@ $(call flow_common,csv_sector) $< flow/eco.tcl flow/extract.tcl flow/eco_clock.tcl \
	  constraints/csv_sector.func.sdc -- \
	  env LEVEL=csv_sector $(OPENROAD) flow/eco.tcl

$(SECTOR)/final.odb: $(SECTOR)/6_eco.odb FORCE
	@$(STAGE) $@ $(call flow_common,csv_sector) $< flow/final.tcl constraints/csv_sector.func.sdc -- \
	  env LEVEL=csv_sector $(OPENROAD) flow/final.tcl

$(SECTOR)/final.gds: $(SECTOR)/final.odb FORCE
	@$(STAGE) $@ flow/gds.sh $< -- flow/gds.sh csv_sector

$(SECTOR)/csv_sector.lef: $(SECTOR)/final.odb FORCE
	@$(STAGE) $@ $(call flow_common,csv_sector) $< flow/abstract_lef.tcl -- \
	  env LEVEL=csv_sector $(OPENROAD) flow/abstract_lef.tcl

# Parasitics of each corner, extracted with that corner's rules, for its view.
$(SECTOR)/final_%.spef: $(SECTOR)/final.odb FORCE
	@$(STAGE) $@ $(call flow_common,csv_sector) $< flow/extract_corner.tcl -- \
	  env LEVEL=csv_sector CORNER=$* DATABASE=final.odb SPEF=$@ $(OPENROAD) flow/extract_corner.tcl

$(SECTOR)/csv_sector_%.lib: $(SECTOR)/final.odb $(SECTOR)/final_%.spef FORCE
	@$(STAGE) $@ $(call flow_common,csv_sector) $< $(SECTOR)/final_$*.spef flow/abstract_lib.tcl constraints/csv_sector.func.sdc -- \
	  env LEVEL=csv_sector CORNER=$* $(OPENROAD) flow/abstract_lib.tcl

abstract-sector: $(SECTOR)/final.gds $(SECTOR)/csv_sector.lef $(foreach corner,$(SECTOR_CORNERS),$(SECTOR)/csv_sector_$(corner).lib)

# TOP
TOP_VIEWS := $(SRAM_LIB) $(SECTOR)/csv_sector.lef $(foreach corner,$(SECTOR_CORNERS),$(SECTOR)/csv_sector_$(corner).lib)

$(TOP)/2_floorplan.odb: $(TOP)/synth.v $(TOP_VIEWS) FORCE
	@$(STAGE) $@ $(call flow_common,csv_top) $(TOP)/synth.v $(TOP_VIEWS) $(SRAM_LEF) \
	  flow/csv_top/floorplan.tcl -- env LEVEL=csv_top $(OPENROAD) flow/csv_top/floorplan.tcl

$(TOP)/3_pdn.odb: $(TOP)/2_floorplan.odb FORCE
	@$(STAGE) $@ $(call flow_common,csv_top) $< $(TOP_VIEWS) flow/csv_top/pdn.tcl -- \
	  env LEVEL=csv_top $(OPENROAD) flow/csv_top/pdn.tcl

$(TOP)/3_scan.odb: $(TOP)/3_pdn.odb FORCE
	@$(STAGE) $@ $(call flow_common,csv_top) $< $(TOP_VIEWS) flow/scan.tcl -- \
	  env LEVEL=csv_top $(OPENROAD) flow/scan.tcl

$(TOP)/4_gpl.odb: $(TOP)/3_scan.odb FORCE
	@$(STAGE) $@ $(call flow_common,csv_top) $< $(TOP_VIEWS) flow/place_global.tcl flow/spares.tcl flow/csv_top/spares.tcl \
	  constraints/csv_top.func.sdc -- \
	  env LEVEL=csv_top $(OPENROAD) flow/place_global.tcl

$(TOP)/4_place.odb: $(TOP)/4_gpl.odb FORCE
	@$(STAGE) $@ $(call flow_common,csv_top) $< $(TOP_VIEWS) flow/place_detail.tcl flow/csv_top/place_hook.tcl \
	  flow/csv_top/macro_buffers.tcl constraints/csv_top.func.sdc -- \
	  env LEVEL=csv_top $(OPENROAD) flow/place_detail.tcl

$(TOP)/4_stitch.odb: $(TOP)/4_place.odb FORCE
	@$(STAGE) $@ $(call flow_common,csv_top) $< $(TOP_VIEWS) flow/scan_stitch.tcl constraints/csv_top.func.sdc -- \
	  env LEVEL=csv_top $(OPENROAD) flow/scan_stitch.tcl

$(TOP)/5_cts.odb: $(TOP)/4_stitch.odb FORCE
	@$(STAGE) $@ $(call flow_common,csv_top) $< $(TOP_VIEWS) $(SECTOR)/csv_sector_ss_100C_1v60.insertion \
	  flow/cts.tcl flow/csv_top/clock.tcl constraints/csv_top.func.sdc -- \
	  env LEVEL=csv_top $(OPENROAD) flow/cts.tcl

$(TOP)/6_grt.odb: $(TOP)/5_cts.odb FORCE
	@$(STAGE) $@ $(call flow_common,csv_top) $< $(TOP_VIEWS) flow/route_global.tcl $(wildcard flow/csv_top/route_hook.tcl) \
	  flow/csv_top/route_repair_hook.tcl flow/csv_top/clock_align.tcl flow/eco_clock.tcl \
	  $(SECTOR)/csv_sector_ss_100C_1v60.insertion $(SECTOR)/csv_sector_ff_n40C_1v95.insertion constraints/csv_top.func.sdc -- \
	  env LEVEL=csv_top $(OPENROAD) flow/route_global.tcl

$(TOP)/6_route.odb: $(TOP)/6_grt.odb FORCE
	@$(STAGE) $@ $(call flow_common,csv_top) $< $(TOP_VIEWS) flow/route_detail.tcl -- \
	  env LEVEL=csv_top $(OPENROAD) flow/route_detail.tcl

$(TOP)/6_eco.odb: $(TOP)/6_route.odb FORCE
	@$(STAGE) $@ $(call flow_common,csv_top) $< $(TOP_VIEWS) flow/eco.tcl flow/extract.tcl flow/eco_clock.tcl flow/csv_top/eco_hook.tcl flow/csv_top/clock_align.tcl \
	  flow/csv_top/eco_second_hook.tcl \
	  $(SECTOR)/csv_sector_ss_100C_1v60.insertion $(SECTOR)/csv_sector_ff_n40C_1v95.insertion constraints/csv_top.func.sdc -- \
	  env LEVEL=csv_top $(OPENROAD) flow/eco.tcl

# Repairs of what the ECO leaves: nets without wire, slew on the slow
# corner's own rules, clock sinks far from their leaf buffer, antennas.
$(TOP)/6_fix.odb: $(TOP)/6_eco.odb FORCE
	@$(STAGE) $@ $(call flow_common,csv_top) $< $(TOP_VIEWS) flow/eco_fix.tcl flow/extract_corner.tcl constraints/csv_top.func.sdc -- \
	  env LEVEL=csv_top $(OPENROAD) flow/eco_fix.tcl

# Partition clock pins brought back to their due time: delay cells ahead of
# a partition's leaf buffer come out where the pin is late.
$(TOP)/6_clock.odb: $(TOP)/6_fix.odb FORCE
	@$(STAGE) $@ $(call flow_common,csv_top) $< $(TOP_VIEWS) flow/csv_top/clock_pins.tcl flow/csv_top/clock_align.tcl \
	  flow/eco_clock.tcl flow/extract_corner.tcl $(SECTOR)/csv_sector_ss_100C_1v60.insertion constraints/csv_top.func.sdc -- \
	  env LEVEL=csv_top $(OPENROAD) flow/csv_top/clock_pins.tcl

$(TOP)/final.odb: $(TOP)/6_clock.odb FORCE
	@$(STAGE) $@ $(call flow_common,csv_top) $< $(TOP_VIEWS) flow/final.tcl constraints/csv_top.func.sdc -- \
	  env LEVEL=csv_top FINAL_FROM=6_clock.odb $(OPENROAD) flow/final.tcl

$(TOP)/final.gds: $(TOP)/final.odb $(SECTOR)/final.gds FORCE
	@$(STAGE) $@ flow/gds.sh $< $(SECTOR)/final.gds $(SRAM_LEF) $(SECTOR)/csv_sector.lef -- \
	  flow/gds.sh csv_top $(SRAM_LEF) $(SECTOR)/csv_sector.lef

# CLOCK ARRIVAL ACROSS BOTH LEVELS
# Insertion delay and skew of the top registers, the map macros' clk0 pins and
# the partition registers, at the slow and the fast corner.
$(TOP)/reports/skew_%.txt: $(TOP)/final.odb FORCE
	@$(STAGE) $@ $(call flow_common,csv_top) $< $(TOP_VIEWS) $(SECTOR)/csv_sector_$*.insertion flow/skew.tcl \
	  constraints/csv_top.func.sdc -- env LEVEL=csv_top CORNER=$* $(OPENROAD) flow/skew.tcl

skew-top: $(TOP)/reports/skew_ss_100C_1v60.txt $(TOP)/reports/skew_ff_n40C_1v95.txt

# VIEWS OF THE TOP
$(TOP)/csv_top.lef: $(TOP)/final.odb FORCE
	@$(STAGE) $@ $(call flow_common,csv_top) $< $(TOP_VIEWS) flow/abstract_lef.tcl -- \
	  env LEVEL=csv_top $(OPENROAD) flow/abstract_lef.tcl

$(TOP)/final_%.spef: $(TOP)/final.odb FORCE
	@$(STAGE) $@ $(call flow_common,csv_top) $< $(TOP_VIEWS) flow/extract_corner.tcl -- \
	  env LEVEL=csv_top CORNER=$* DATABASE=final.odb SPEF=$@ $(OPENROAD) flow/extract_corner.tcl

$(TOP)/csv_top_%.lib: $(TOP)/final.odb $(TOP)/final_%.spef FORCE
	@$(STAGE) $@ $(call flow_common,csv_top) $< $(TOP)/final_$*.spef $(TOP_VIEWS) flow/abstract_lib.tcl constraints/csv_top.func.sdc -- \
	  env LEVEL=csv_top CORNER=$* $(OPENROAD) flow/abstract_lib.tcl

abstract-top: $(TOP)/final.gds $(TOP)/csv_top.lef $(foreach corner,$(SECTOR_CORNERS),$(TOP)/csv_top_$(corner).lib)

# HAND-OFF
# GDS, LEF, Liberty at each corner, the final netlist and a copy without
# physical-only cells, the signed-off parasitics of each corner and a
# self-contained SDC for each mode, for each level in HANDOFF/LEVEL. The SPEFs
# come from the level's sign-off run in HANDOFF_SIGNOFF, which this target
# does not start. A missing input stops it before anything is written.
HANDOFF ?= build/handoff
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_MODES := func shift

handoff: handoff-sector handoff-top

handoff-sector: abstract-sector
	$(call copy_views,csv_sector)

handoff-top: abstract-top
	$(call copy_views,csv_top)

define copy_views
@for file in build/$(1)/final.gds build/$(1)/$(1).lef build/$(1)/final.v build/$(1)/final.odb \
  $(foreach corner,$(SECTOR_CORNERS),build/$(1)/$(1)_$(corner).lib $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),constraints/$(1).$(mode).sdc); do \
  if [ ! -s $$file ]; then echo "hand-off of $(1): $$file is missing"; exit 1; fi; \
done
@rm -rf $(HANDOFF)/$(1).partial
@mkdir -p $(HANDOFF)/$(1).partial build/$(1)/logs
@cp build/$(1)/final.gds $(HANDOFF)/$(1).partial/$(1).gds
@cp build/$(1)/$(1).lef $(HANDOFF)/$(1).partial/$(1).lef
@cp build/$(1)/final.v $(HANDOFF)/$(1).partial/$(1).v
@for corner in $(SECTOR_CORNERS); do \
  cp build/$(1)/$(1)_$$corner.lib $(HANDOFF)/$(1).partial/$(1)_$$corner.lib || exit 1; \
  cp $(HANDOFF_SIGNOFF)/$(1)/parasitics/$$corner.spef $(HANDOFF)/$(1).partial/$(1)_$$corner.spef || exit 1; \
done
@env LEVEL=$(1) OUT=$(HANDOFF)/$(1).partial/$(1).logic.v $(OPENROAD) flow/handoff_netlist.tcl \
  > build/$(1)/logs/handoff_netlist.log 2>&1 || { tail -20 build/$(1)/logs/handoff_netlist.log; exit 1; }
@for mode in $(HANDOFF_MODES); do \
  env LEVEL=$(1) MODE=$$mode PARASITICS=$(HANDOFF_SIGNOFF)/$(1)/parasitics OUT=$(HANDOFF)/$(1).partial/$(1).$$mode.sdc \
    $(OPENROAD) flow/handoff_sdc.tcl > build/$(1)/logs/handoff_$$mode.log 2>&1 || { tail -20 build/$(1)/logs/handoff_$$mode.log; exit 1; }; \
done
@rm -rf $(HANDOFF)/$(1)
@mv $(HANDOFF)/$(1).partial $(HANDOFF)/$(1)
@echo "hand-off of $(1) in $(HANDOFF)/$(1)"
endef

# HAND-OFF CHECKS
# Every view is read back from HANDOFF, each netlist in each mode in its own
# session (scripts/check_handoff.tcl). Logs go to build/checks/handoff.
HANDOFF_CHECKS := build/checks/handoff
HANDOFF_MANIFEST ?= runs/handoff_manifest.rst

check-handoff:
	@mkdir -p $(HANDOFF_CHECKS)
	@status=0; \
	for level in csv_sector csv_top; do for netlist in full logic; do for mode in $(HANDOFF_MODES); do \
	  log=$(HANDOFF_CHECKS)/$${level}_$${netlist}_$$mode.log; \
	  env HANDOFF=$(HANDOFF) LEVEL=$$level NETLIST=$$netlist MODE=$$mode $(OPENROAD) scripts/check_handoff.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)' $$log; \
	  if ! grep -q "^PASS hand-off of $$level: " $$log; then echo "hand-off check of $$level failed, see $$log"; status=1; fi; \
	done; done; done; \
	exit $$status

# A copy of the partition's hand-off whose func SDC names a port scan_enable
# and whose slow SPEF is cut in half must fail on both files.
check-handoff-bad:
	@rm -rf $(HANDOFF_CHECKS)/bad
	@mkdir -p $(HANDOFF_CHECKS)/bad
	@cp -rs $(abspath $(HANDOFF)/csv_sector) $(HANDOFF_CHECKS)/bad/
	@rm $(HANDOFF_CHECKS)/bad/csv_sector/csv_sector.func.sdc $(HANDOFF_CHECKS)/bad/csv_sector/csv_sector_ss_100C_1v60.spef
	@sed 's/{scan_en}/{scan_enable}/' $(HANDOFF)/csv_sector/csv_sector.func.sdc > $(HANDOFF_CHECKS)/bad/csv_sector/csv_sector.func.sdc
	@grep -q scan_enable $(HANDOFF_CHECKS)/bad/csv_sector/csv_sector.func.sdc
	@spef=$(HANDOFF)/csv_sector/csv_sector_ss_100C_1v60.spef; \
	  head -n $$(( $$(wc -l < $$spef) / 2 )) $$spef > $(HANDOFF_CHECKS)/bad/csv_sector/csv_sector_ss_100C_1v60.spef
	@if env HANDOFF=$(HANDOFF_CHECKS)/bad LEVEL=csv_sector NETLIST=full MODE=func $(OPENROAD) scripts/check_handoff.tcl \
	  > $(HANDOFF_CHECKS)/bad.log 2>&1; then \
	  echo "the hand-off check passed an SDC with an unknown port and a truncated SPEF"; exit 1; \
	elif grep -q "^FAIL csv_sector.func.sdc: .*scan_enable.* not found" $(HANDOFF_CHECKS)/bad.log \
	  && grep -q '^FAIL csv_sector_ss_100C_1v60.spef: ' $(HANDOFF_CHECKS)/bad.log; then \
	  echo "the hand-off check refused the SDC with an unknown port and the truncated SPEF as it must"; \
	else \
	  cat $(HANDOFF_CHECKS)/bad.log; echo "the hand-off check failed for another reason"; exit 1; \
	fi

# MANIFEST
# Size, checksum and generating command of every file in HANDOFF. The views
# themselves are never committed.
handoff-manifest:
	python3 scripts/handoff_manifest.py $(HANDOFF) $(HANDOFF_MANIFEST)

# SIGN-OFF
# Every level to GDS, the partition's sign-off before the top's, which reads
# its report, then the project's own checks: clock arrival, floorplan, scan
# shift, four-state reset, flat timing, partition budgets and the layout
# targets, and last the hand-off of both levels, read back. Each check runs
# even when an earlier one failed.
signoff: signoff-sector signoff-top
	$(MAKE) --no-print-directory -k -f flow/checks.mk checks
	$(MAKE) --no-print-directory -k -f flow/targets.mk targets
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory -k check-handoff check-handoff-bad

signoff-sector: abstract-sector
	signoff run signoff/csv_sector.toml

signoff-top: signoff-sector $(TOP)/final.gds skew-top check-floorplan
	signoff run signoff/csv_top.toml

# TIMING AT THE SLOW CORNER
$(SECTOR)/reports/timing_%.txt: $(SECTOR)/4_place.odb FORCE
	@$(STAGE) $@ $(call flow_common,csv_sector) $< flow/timing.tcl constraints/csv_sector.$*.sdc -- \
	  env LEVEL=csv_sector MODE=$* $(OPENROAD) flow/timing.tcl

$(TOP)/reports/timing_%.txt: $(TOP)/4_place.odb FORCE
	@$(STAGE) $@ $(call flow_common,csv_top) $< $(TOP_VIEWS) flow/timing.tcl constraints/csv_top.$*.sdc -- \
	  env LEVEL=csv_top MODE=$* $(OPENROAD) flow/timing.tcl

timing-sector: $(SECTOR)/reports/timing_func.txt $(SECTOR)/reports/timing_shift.txt
timing-top: $(TOP)/reports/timing_func.txt $(TOP)/reports/timing_shift.txt
timing: timing-sector timing-top

# CONTINUOUS INTEGRATION
# The partition through global placement, held to its constraints, supplies and floorplan.
$(SECTOR)/reports/check_%.txt: $(SECTOR)/4_gpl.odb FORCE
	@$(STAGE) $@ $(call flow_common,csv_sector) $< flow/check.tcl constraints/csv_sector.$*.sdc -- \
	  env LEVEL=csv_sector MODE=$* DATABASE=4_gpl.odb $(OPENROAD) flow/check.tcl

ci-flow: $(SECTOR)/reports/check_func.txt $(SECTOR)/reports/check_shift.txt
	env LEVEL=csv_sector DATABASE=4_gpl.odb $(OPENROAD) scripts/check_floorplan.tcl
	$(MAKE) --no-print-directory check-floorplan-bad

# FLOORPLAN AND SCAN TARGETS
check-floorplan: check-floorplan-sector check-floorplan-top

check-floorplan-sector: $(SECTOR)/4_place.odb
	env LEVEL=csv_sector DATABASE=4_place.odb $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-top: $(TOP)/4_place.odb
	env LEVEL=csv_top DATABASE=4_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# Settings that route the partition on met5 must be refused.
check-floorplan-bad: $(SECTOR)/4_gpl.odb
	@if env LEVEL=csv_sector DATABASE=4_gpl.odb SETTINGS=tests/cases/floorplan_layers.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(SECTOR)/reports/check_floorplan_bad.txt 2>&1; then \
	  echo "the floorplan check passed settings that break the layer rule"; exit 1; \
	elif grep -q 'FAIL routing' $(SECTOR)/reports/check_floorplan_bad.txt; then \
	  echo "the floorplan check refused tests/cases/floorplan_layers.tcl as it must"; \
	else \
	  cat $(SECTOR)/reports/check_floorplan_bad.txt; echo "the floorplan check failed for another reason"; exit 1; \
	fi

clean-flow:
	rm -rf $(SECTOR) $(TOP)

FORCE:

# PICTURES
# The routed layout of each level, as committed in runs/ (flow/picture.py).
PDK_LEF := $(FLOW_HOME)/platforms/sky130hd/lef
pictures: $(SECTOR)/final.odb $(TOP)/final.odb
	klayout -zz -r flow/picture.py -rd def_file=$(SECTOR)/final.def -rd png_file=runs/csv_sector_route.png \
	  -rd lef_files="$(PDK_LEF)/sky130_fd_sc_hd.tlef $(PDK_LEF)/sky130_fd_sc_hd_merged.lef"
	klayout -zz -r flow/picture.py -rd def_file=$(TOP)/final.def -rd png_file=runs/csv_top_route.png \
	  -rd lef_files="$(PDK_LEF)/sky130_fd_sc_hd.tlef $(PDK_LEF)/sky130_fd_sc_hd_merged.lef $(abspath $(SRAM_LEF)) $(abspath $(SECTOR)/csv_sector.lef)"
