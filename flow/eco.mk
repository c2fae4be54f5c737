# RELEASE 1.2 TOP
# The change of function as an ECO on release 1.1's final top (flow/eco_change.tcl),
# with the top's own scripts writing into build/csv_top_eco through its settings.
ECO_TOP := build/csv_top_eco
ECO_SETTINGS := env LEVEL=csv_top SETTINGS=flow/csv_top_eco/settings.tcl
ECO_COMMON := flow/stage.sh flow/common.tcl flow/csv_top/settings.tcl flow/csv_top_eco/settings.tcl

.PHONY: flow-eco abstract-eco skew-eco signoff-eco pictures-eco spare-list-eco
.SECONDARY: $(foreach corner,$(SECTOR_CORNERS),$(ECO_TOP)/final_$(corner).spef)

flow-eco: $(ECO_TOP)/final.gds abstract-eco skew-eco

# START
# The top and partition that the flow rebuilt must be release 1.1's, file for
# file (eco/release_1_1.sha256, from release 1.1's hand-off manifest), and
# GDS for GDS without the dates that each run writes into it
# (eco/release_1_1_gds.sha256, scripts/gds_digest.py).
.PHONY: eco-start eco-start-bad
eco-start: $(TOP)/final.gds abstract-top abstract-sector
	@grep -v '^#' eco/release_1_1.sha256 | sha256sum --strict -c
	@python3 scripts/gds_digest.py $(SECTOR)/final.gds $(TOP)/final.gds > $(TOP)/reports/start_gds.sha256
	@if diff <(grep -v '^#' eco/release_1_1_gds.sha256) $(TOP)/reports/start_gds.sha256; then \
	  echo "the GDS files equal release 1.1's but for their dates"; \
	else \
	  echo "the GDS files differ from release 1.1's"; exit 1; \
	fi

# A list that gives final.v the sum of csv_top.lef, and a partition GDS with
# one coordinate bit flipped, must both be refused.
eco-start-bad: $(TOP)/final.gds $(TOP)/csv_top.lef
	@mkdir -p $(ECO_TOP)
	@sed -n 's|^\([0-9a-f]*\)  build/csv_top/csv_top.lef$$|\1  build/csv_top/final.v|p' eco/release_1_1.sha256 > $(ECO_TOP)/start_bad.sha256
	@test -s $(ECO_TOP)/start_bad.sha256
	@if sha256sum --strict -c $(ECO_TOP)/start_bad.sha256 > $(ECO_TOP)/start_bad.log 2>&1; then \
	  echo "the start check passed a netlist with another file's sum"; exit 1; \
	elif grep -q 'build/csv_top/final.v: FAILED' $(ECO_TOP)/start_bad.log; then \
	  echo "the start check refused a netlist with another file's sum as it must"; \
	else \
	  cat $(ECO_TOP)/start_bad.log; echo "the start check failed for another reason"; exit 1; \
	fi
	@python3 tests/cases/gds_flip.py $(SECTOR)/final.gds $(ECO_TOP)/start_bad.gds
	@if [ "$$(python3 scripts/gds_digest.py $(ECO_TOP)/start_bad.gds | cut -d' ' -f1)" = "$$(grep ' build/csv_sector/final.gds$$' eco/release_1_1_gds.sha256 | cut -d' ' -f1)" ]; then \
	  echo "the GDS digest missed a changed coordinate"; exit 1; \
	else \
	  echo "the GDS digest refused a partition GDS with one coordinate changed as it must"; \
	fi
	@rm -f $(ECO_TOP)/start_bad.gds

# The scan stitch stage writes the chain list beside its database.
$(TOP)/scan_chains.txt: $(TOP)/4_stitch.odb ;

$(ECO_TOP)/6_change.odb: $(TOP)/final.odb $(TOP)/scan_chains.txt eco-start FORCE
	@mkdir -p $(ECO_TOP)
	@$(STAGE) $@ $(ECO_COMMON) $< $(TOP)/scan_chains.txt $(TOP_VIEWS) flow/eco_change.tcl flow/eco_spares.tcl \
	  scripts/spare_sites.py scripts/spare_reach.py eco/release_1_2_layout.tcl constraints/csv_top.func.sdc -- \
	  $(ECO_SETTINGS) START=$(TOP)/final.odb PATCH=eco/release_1_2_layout.tcl $(OPENROAD) flow/eco_change.tcl

$(ECO_TOP)/final.odb: $(ECO_TOP)/6_change.odb FORCE
	@$(STAGE) $@ $(ECO_COMMON) $< $(TOP_VIEWS) flow/final.tcl constraints/csv_top.func.sdc -- \
	  $(ECO_SETTINGS) FINAL_FROM=6_change.odb $(OPENROAD) flow/final.tcl

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.odb $(SECTOR)/final.gds FORCE
	@$(STAGE) $@ flow/gds.sh flow/eco_gds.sh $< $(SECTOR)/final.gds $(SRAM_LEF) $(SECTOR)/csv_sector.lef -- \
	  flow/eco_gds.sh $(SRAM_LEF) $(SECTOR)/csv_sector.lef

$(ECO_TOP)/reports/skew_%.txt: $(ECO_TOP)/final.odb FORCE
	@$(STAGE) $@ $(ECO_COMMON) $< $(TOP_VIEWS) $(SECTOR)/csv_sector_$*.insertion flow/skew.tcl \
	  constraints/csv_top.func.sdc -- $(ECO_SETTINGS) CORNER=$* $(OPENROAD) flow/skew.tcl

skew-eco: $(ECO_TOP)/reports/skew_ss_100C_1v60.txt $(ECO_TOP)/reports/skew_ff_n40C_1v95.txt

$(ECO_TOP)/csv_top.lef: $(ECO_TOP)/final.odb FORCE
	@$(STAGE) $@ $(ECO_COMMON) $< $(TOP_VIEWS) flow/abstract_lef.tcl -- \
	  $(ECO_SETTINGS) $(OPENROAD) flow/abstract_lef.tcl

$(ECO_TOP)/final_%.spef: $(ECO_TOP)/final.odb FORCE
	@$(STAGE) $@ $(ECO_COMMON) $< $(TOP_VIEWS) flow/extract_corner.tcl -- \
	  $(ECO_SETTINGS) CORNER=$* DATABASE=final.odb SPEF=$@ $(OPENROAD) flow/extract_corner.tcl

$(ECO_TOP)/csv_top_%.lib: $(ECO_TOP)/final.odb $(ECO_TOP)/final_%.spef FORCE
	@$(STAGE) $@ $(ECO_COMMON) $< $(ECO_TOP)/final_$*.spef $(TOP_VIEWS) flow/abstract_lib.tcl constraints/csv_top.func.sdc -- \
	  $(ECO_SETTINGS) CORNER=$* $(OPENROAD) flow/abstract_lib.tcl

abstract-eco: $(ECO_TOP)/final.gds $(ECO_TOP)/csv_top.lef $(foreach corner,$(SECTOR_CORNERS),$(ECO_TOP)/csv_top_$(corner).lib)

signoff-eco: signoff-sector $(ECO_TOP)/final.gds skew-eco eco-synth
	signoff run signoff/csv_top_eco.toml --out build/signoff/csv_top_eco

# CHECKS AND TARGETS OF THE RELEASE 1.2 TOP
# The project's own checks take their level's files from build/LEVEL and its
# sign-off results from build/signoff/LEVEL. They run unchanged in a scratch
# root whose build/csv_top and build/signoff/csv_top are those of release 1.2
# and whose RTL, bench, model and cases are the patched copy.
ECO_ROOT := build/eco/root

.PHONY: eco-root eco-checks eco-targets handoff-eco handoff-eco-views
eco-root:
	@rm -rf $(ECO_ROOT)
	@mkdir -p $(ECO_ROOT)/build/signoff
	@mkdir -p $(ECO_TOP)
	@ln -sfn $(abspath $(TOP)/sram) $(ECO_TOP)/sram
	@ln -s $(abspath $(ECO_TOP)) $(ECO_ROOT)/build/csv_top
	@ln -s $(abspath $(SECTOR)) $(ECO_ROOT)/build/csv_sector
	@ln -s $(abspath build/signoff/csv_top_eco) $(ECO_ROOT)/build/signoff/csv_top
	@ln -s $(abspath build/signoff/csv_sector) $(ECO_ROOT)/build/signoff/csv_sector
	@for path in Makefile flow scripts constraints signoff designs; do ln -s $(abspath $$path) $(ECO_ROOT)/$$path; done
	@for dir in rtl tb model tests; do ln -s $(abspath $(ECO)/src/$$dir) $(ECO_ROOT)/$$dir; done

eco-checks: eco-source eco-root
	$(MAKE) --no-print-directory -C $(ECO_ROOT) -k -f flow/checks.mk checks

# The spare reach is held on release 1.2 and refused on release 1.1; the
# masks are compared with release 1.1's outside the sites of the cells that
# the ECO added, removed or moved.
eco-targets: eco-source eco-root $(ECO_TOP)/reports/eco_sites.txt gds-duplicates gds-duplicates-bad
	$(MAKE) --no-print-directory -C $(ECO_ROOT) -k -f flow/targets.mk targets spare-reach spare-reach-bad mask-compare mask-compare-bad \
	  SPARE_PATCH=$(abspath eco/release_1_2_layout.tcl) REACH_BAD_DATABASE=$(abspath $(TOP)/final.odb) MASK_OLD=$(abspath $(TOP)/final.gds) MASK_SITES=$(abspath $(ECO_TOP)/reports/eco_sites.txt) \
	  MASK_PINS=$(abspath $(ECO_TOP)/reports/eco_pins.txt)

$(ECO_TOP)/reports/eco_sites.txt: $(ECO_TOP)/final.odb $(TOP)/final.odb FORCE
	python3 scripts/eco_sites.py $(TOP)/final.def $(ECO_TOP)/final.def --out $@ --pins $(ECO_TOP)/reports/eco_pins.txt \
	  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

# REPEATED SHAPES IN THE TOP'S GDS
# The top's GDS merge reads the kit's cells from the kit and again from the
# partition's GDS; a kit cell whose shapes stand there twice is compared with
# the kit's (scripts/gds_duplicates.py), for release 1.1's GDS and release
# 1.2's. A conb_1 with its shapes doubled must pass, and one with a poly copy
# moved by 5 nm must fail.
KIT_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
.PHONY: gds-duplicates gds-duplicates-bad
gds-duplicates: $(TOP)/final.gds $(ECO_TOP)/final.gds
	$(PYTHON_EXE) scripts/gds_duplicates.py $(TOP)/final.gds --kit $(KIT_GDS) --report $(TOP)/reports/gds_duplicates.txt
	$(PYTHON_EXE) scripts/gds_duplicates.py $(ECO_TOP)/final.gds --kit $(KIT_GDS) --report $(ECO_TOP)/reports/gds_duplicates.txt

gds-duplicates-bad:
	@mkdir -p $(ECO_TOP)/reports
	@$(PYTHON_EXE) tests/cases/gds_doubled.py $(KIT_GDS) $(ECO_TOP)/reports/doubled.gds
	@$(PYTHON_EXE) scripts/gds_duplicates.py $(ECO_TOP)/reports/doubled.gds --kit $(KIT_GDS) \
	  --report $(ECO_TOP)/reports/doubled.txt > /dev/null || { echo "the duplicate check refused a conb_1 with its shapes doubled"; exit 1; }
	@$(PYTHON_EXE) tests/cases/gds_doubled.py $(KIT_GDS) $(ECO_TOP)/reports/shifted.gds --shift
	@if $(PYTHON_EXE) scripts/gds_duplicates.py $(ECO_TOP)/reports/shifted.gds --kit $(KIT_GDS) \
	  --report $(ECO_TOP)/reports/shifted.txt > /dev/null; then \
	  echo "the duplicate check passed a conb_1 with a poly copy moved"; exit 1; \
	elif grep -q 'sky130_fd_sc_hd__conb_1.*differ from the kit.s on 66/20' $(ECO_TOP)/reports/shifted.txt; then \
	  echo "the duplicate check refused a conb_1 with a poly copy moved as it must"; \
	else \
	  echo "the duplicate check failed for another reason"; exit 1; \
	fi
	@rm -f $(ECO_TOP)/reports/doubled.gds $(ECO_TOP)/reports/shifted.gds

# FIGURES THAT MOVED
# Release 1.1's top, which eco-start shows equal to the release, timed again
# by the sign-off command's timing and power groups in a folder of its own,
# and set beside release 1.2's sign-off run item by item
# (scripts/eco_figures.py), with every timing item that moved by more than
# 10 ps marked. A report whose setup item has lost its figure must fail.
START_TIMING := build/signoff/csv_top_1_1
.PHONY: eco-figures eco-figures-bad
$(START_TIMING)/report.json: $(TOP)/final.gds skew-top eco-start
	signoff run signoff/csv_top.toml --only timing,power --out $(START_TIMING)

eco-figures: $(START_TIMING)/report.json
	python3 scripts/eco_figures.py $(START_TIMING)/report.json build/signoff/csv_top_eco/report.json \
	  --old-name "release 1.1" --new-name "release 1.2" --out $(ECO_TOP)/reports/eco_figures.rst

eco-figures-bad:
	@mkdir -p $(ECO_TOP)/reports
	@python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); \
	  item = next(i for i in r["checks"]["slack"]["items"] if i["name"].startswith("setup/")); \
	  item["text"] = "n/a"; json.dump(r, open(sys.argv[2], "w"))' \
	  build/signoff/csv_top_eco/report.json $(ECO_TOP)/reports/figures_bad.json
	@if python3 scripts/eco_figures.py build/signoff/csv_top_eco/report.json $(ECO_TOP)/reports/figures_bad.json \
	  --out $(ECO_TOP)/reports/figures_bad.rst > $(ECO_TOP)/reports/figures_bad.log 2>&1; then \
	  echo "the figure comparison passed a setup item with no figure"; exit 1; \
	elif grep -q '^FAIL eco figures: .*slack setup/.* opens with no figure' $(ECO_TOP)/reports/figures_bad.log; then \
	  echo "the figure comparison refused a setup item with no figure as it must"; \
	else \
	  cat $(ECO_TOP)/reports/figures_bad.log; echo "the figure comparison failed for another reason"; exit 1; \
	fi

# PICTURE
pictures-eco: $(ECO_TOP)/final.odb
	klayout -zz -r flow/picture.py -rd def_file=$(ECO_TOP)/final.def -rd png_file=runs/csv_top_1_2_route.png \
	  -rd lef_files="$(PDK_LEF)/sky130_fd_sc_hd.tlef $(PDK_LEF)/sky130_fd_sc_hd_merged.lef $(abspath $(SRAM_LEF)) $(abspath $(SECTOR)/csv_sector.lef)"

# HAND-OFF OF THE RELEASE 1.2 TOP
# The top's views, netlists, parasitics and SDCs, as for release 1.1, copied
# from the scratch root into build/handoff/csv_top.
handoff-eco: abstract-eco eco-root
	$(MAKE) --no-print-directory -C $(ECO_ROOT) handoff-eco-views HANDOFF=$(abspath $(HANDOFF))

handoff-eco-views:
	$(call copy_views,csv_top)

# SPARE LIST OF THE RELEASE 1.2 TOP
# Written beside release 1.1's list as runs/spares_csv_top_1_2.txt.
spare-list-eco: eco-root
	$(MAKE) --no-print-directory -C $(ECO_ROOT) -f flow/targets.mk target-spares-top SPARE_LIST=$(abspath $(ECO_TOP)/spares) \
	  SPARE_PATCH=$(abspath eco/release_1_2_layout.tcl)
	cp $(ECO_TOP)/spares/spares_csv_top.txt runs/spares_csv_top_1_2.txt

# SLACK THROUGH THE CHANGE
# Setup and hold through every cell that the patch joins, on the flat netlist
# and parasitics that eco-targets joins, at ss and ff in both modes.
ECO_PATHS := $(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(foreach mode,func shift,eco-paths-$(mode)-$(corner)))
.PHONY: eco-paths $(ECO_PATHS)
eco-paths: $(ECO_PATHS) eco-paths-bad

# The flat parasitics of both corners, joined in the scratch root as the
# targets join them.
.PHONY: eco-paths-spef
eco-paths-spef:
	@$(MAKE) --no-print-directory -C $(ECO_ROOT) -f flow/targets.mk build/targets/flat/ss_100C_1v60.spef build/targets/flat/ff_n40C_1v95.spef

$(ECO_PATHS): eco-paths-%: eco-paths-spef
	@mode=$(word 1,$(subst -, ,$*)); corner=$(word 2,$(subst -, ,$*)); \
	  cd $(ECO_ROOT) && env CORNER=$$corner MODE=$$mode SIGNOFF_RESULTS=build/signoff SPEF=build/targets/flat/$$corner.spef \
	  PATCH=$(abspath eco/release_1_2_layout.tcl) OUT=$(abspath $(ECO_TOP)/reports)/eco_paths_$${mode}_$$corner.txt \
	  sta -no_init -exit scripts/eco_paths.tcl > $(abspath $(ECO_TOP)/logs)/eco_paths_$${mode}_$$corner.log 2>&1; \
	  grep -E '^(PASS|FAIL)' $(abspath $(ECO_TOP)/logs)/eco_paths_$${mode}_$$corner.log; \
	  grep -q '^PASS eco paths' $(abspath $(ECO_TOP)/logs)/eco_paths_$${mode}_$$corner.log

# A patch that names a spare left tied must fail: no path runs through it.
.PHONY: eco-paths-bad
eco-paths-bad: eco-paths-spef
	@cd $(ECO_ROOT) && env CORNER=ss_100C_1v60 MODE=func SIGNOFF_RESULTS=build/signoff SPEF=build/targets/flat/ss_100C_1v60.spef \
	  PATCH=$(abspath tests/cases/eco_paths_unused_spare.tcl) OUT=$(abspath $(ECO_TOP)/reports)/eco_paths_bad.txt \
	  sta -no_init -exit scripts/eco_paths.tcl > $(abspath $(ECO_TOP)/logs)/eco_paths_bad.log 2>&1; \
	  if grep -q '^PASS eco paths' $(abspath $(ECO_TOP)/logs)/eco_paths_bad.log; then \
	    echo "eco paths passed a spare left tied"; exit 1; \
	  elif grep -q '^FAIL eco paths: no timed path through 1 cells: spare_eco00_xor2_1' $(abspath $(ECO_TOP)/logs)/eco_paths_bad.log; then \
	    echo "eco paths refused a spare left tied as it must"; \
	  else \
	    tail -3 $(abspath $(ECO_TOP)/logs)/eco_paths_bad.log; echo "eco paths failed for another reason"; exit 1; \
	  fi
