# Detector build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
OPENROAD ?= openroad
export FLOW_HOME NUM_CORES
export PYTHON_EXE ?= python3

# Level: the product srd (three lanes) or the four-lane derivative srd4
# Each level has its own sign-off configuration, design file, build folder and
# sign-off folder, so that builds of both stand side by side in one checkout.
# The lane count reaches synthesis (flow/config.mk), the sign-off's design and
# bench (the design file's defines) and every stage's hash.
# BUMP_VDD and BUMP_VSS give the bump array of the drop analysis (columns,
# then rows, in um from the die's lower left corner), from which
# bump-sources derives the configuration's feed points.
LEVEL ?= srd
ifeq ($(LEVEL),srd)
LANES :=
BUILD := build/flow
DESIGN_FILE := design.json
BUMP_VDD := {11.3 61.3 111.3 161.3 211.3 261.3} {18 68 118 168}
BUMP_VSS := {36.3 86.3 136.3 186.3 236.3 286.3} {43 93 143}
else ifeq ($(LEVEL),srd4)
LANES := 4
BUILD := build/srd4/flow
DESIGN_FILE := designs/srd4.json
BUMP_VDD := {20 70 120 170 220 270} {23.4 73.4 123.4 173.4}
BUMP_VSS := {45 95 145 195 245 295} {48.4 98.4 148.4}
else
$(error LEVEL is srd or srd4, not $(LEVEL))
endif
CONFIG := signoff/$(LEVEL).toml
SIGNOFF_OUT := build/signoff/$(LEVEL)
export SRD_LEVEL := $(LEVEL)
export SRD_LANES := $(LANES)
export SRD_BUILD := $(BUILD)
export SRD_DESIGN := $(DESIGN_FILE)
export SRD_CONFIG := $(CONFIG)

# Build folders
VARIANT := base
export FLOW_VARIANT := $(VARIANT)
ORFS_WORK := $(BUILD)/orfs
NETLIST := $(ORFS_WORK)/results/asap7/srd/$(VARIANT)/1_2_yosys.v
DB := $(BUILD)/$(VARIANT)/db
REPORTS := $(BUILD)/$(VARIANT)/reports
LOGS := $(BUILD)/$(VARIANT)/logs
STAMPS := $(BUILD)/$(VARIANT)/stamps

# Synthesis through ORFS
# The platform overwrites DONT_USE_CELLS, so the list goes on make's command
# line. DFFHQx4 has no scan twin, so flops map to DFFHQN.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ORFS_WORK) \
  FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)"

RTL := $(sort $(wildcard rtl/*.sv))
SCRIPT_COMMON := flow/scripts/settings.tcl flow/scripts/mirror.tcl

.PHONY: bump-sources synth floorplan place cts grt route final gds picture hold-buffers correlation rc-fit views view-check own-checks targets signoff report check check-floorplan check-func check-shift clean FORCE bench bench-lanes model-test cases early ci x-reset scan-shift

synth: $(NETLIST)
floorplan: $(DB)/2_6_power.odb
place: $(DB)/3_3_repair.odb
cts: $(DB)/4_1_cts.odb
grt: $(DB)/5_1_grt.odb
route: $(DB)/5_2_route.odb
final: $(DB)/6_final.odb
report: $(REPORTS)/placement.png

# Rewrite a stage's stamp only when the hash of its inputs changes
# Make then reruns a stage when the content of its inputs changes, and not when
# only their dates do. The second argument lists the input files, the third
# any settings that are not in a file.
define hash_inputs
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); echo '$(3)'; echo 'LEVEL=$(LEVEL) SRD_LANES=$(LANES)'; } | sha256sum > $(STAMPS)/$(1).new
	@if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).hash; then \
	  rm $(STAMPS)/$(1).new; \
	else \
	  mv $(STAMPS)/$(1).new $(STAMPS)/$(1).hash; \
	  echo "Inputs of $(1) changed"; \
	fi
endef

# Synthesize and count cells by module
$(STAMPS)/synth.hash: FORCE
	$(call hash_inputs,synth,$(RTL) flow/config.mk,$(DONT_USE_CELLS))

$(NETLIST): $(STAMPS)/synth.hash
	@mkdir -p $(LOGS)
	$(ORFS) clean_synth
	$(ORFS) synth 2>&1 | tee $(LOGS)/synth.log
	$(OPENROAD) -no_init -exit flow/scripts/synth_report.tcl 2>&1 | tee $(LOGS)/synth_report.log

# Each stage's log ends with its peak resident memory
PEAK_MEMORY := /usr/bin/time -f 'peak memory %M kB'

# One OpenROAD stage: its name, its script, the database it starts from and
# any other inputs (the constraints, for the stages that time the design)
define stage
$(STAMPS)/$(1).hash: $(3) FORCE
	$$(call hash_inputs,$(1),$(3) flow/scripts/$(2).tcl $(SCRIPT_COMMON) $(4),$(5))

$(DB)/$(1).odb: $(STAMPS)/$(1).hash
	@mkdir -p $(LOGS)
	@echo "Running $(2)"
	@start=$$$$(date +%s); \
	$(PEAK_MEMORY) $(OPENROAD) -no_init -exit flow/scripts/$(2).tcl 2>&1 | tee $(LOGS)/$(2).log; \
	echo "$(2) took $$$$(( $$$$(date +%s) - start )) s"
endef

$(eval $(call stage,2_1_scan,scan,$(NETLIST)))
$(eval $(call stage,2_2_floorplan,floorplan,$(DB)/2_1_scan.odb))
$(eval $(call stage,2_3_macros,macros,$(DB)/2_2_floorplan.odb))
$(eval $(call stage,2_4_pins,pins,$(DB)/2_3_macros.odb))
$(eval $(call stage,2_5_taps,taps,$(DB)/2_4_pins.odb))
$(eval $(call stage,2_6_power,power,$(DB)/2_5_taps.odb))
$(eval $(call stage,3_1_place,place,$(DB)/2_6_power.odb,constraints/srd.sdc))
$(eval $(call stage,3_2_stitch,stitch,$(DB)/3_1_place.odb))
$(eval $(call stage,3_3_repair,repair,$(DB)/3_2_stitch.odb,constraints/srd.sdc))
$(eval $(call stage,4_1_cts,cts,$(DB)/3_3_repair.odb,constraints/srd.sdc))
$(eval $(call stage,5_1_grt,grt,$(DB)/4_1_cts.odb,constraints/srd.sdc))
$(eval $(call stage,5_2_route,route,$(DB)/5_1_grt.odb))
# ECO_SKIP=1 passes the routed database through the ECO stage unchanged;
# the stage's hash holds the setting, so the stage is redone when it changes.
ECO_SKIP ?= 0
export ECO_SKIP
# The ECO runs in rounds, each in a session of its own (flow/scripts/eco.tcl):
# a round that changed the design is followed by one that judges its
# extraction, up to three. The first round's log is eco.log, later ones
# eco_2.log and eco_3.log. A round whose log does not end with its verdict
# stops the stage.
$(STAMPS)/5_3_eco.hash: $(DB)/5_2_route.odb FORCE
	$(call hash_inputs,5_3_eco,$(DB)/5_2_route.odb flow/scripts/eco.tcl $(SCRIPT_COMMON) constraints/srd.sdc constraints/srd_shift.sdc flow/scripts/wire_access.tcl flow/scripts/hold_margin.tcl,ECO_SKIP=$(ECO_SKIP))

$(DB)/5_3_eco.odb: $(STAMPS)/5_3_eco.hash
	@mkdir -p $(LOGS)
	@echo "Running eco"
	@start=$$(date +%s); \
	rm -f $(DB)/5_3_eco.odb $(DB)/5_3_eco.spef; \
	for round in 1 2 3; do \
	  log=$(LOGS)/eco.log; \
	  if [ $$round -gt 1 ]; then log=$(LOGS)/eco_$$round.log; fi; \
	  ECO_ROUND=$$round $(PEAK_MEMORY) $(OPENROAD) -no_init -exit flow/scripts/eco.tcl 2>&1 | tee $$log; \
	  verdict=$$(grep -E '^ECO round [0-9]+: (changed the design|unchanged)$$' $$log | tail -n 1); \
	  case "$$verdict" in \
	    *unchanged) break ;; \
	    *"changed the design") ;; \
	    *) echo "ECO round $$round ended without its verdict"; rm -f $(DB)/5_3_eco.odb; exit 1 ;; \
	  esac; \
	done; \
	echo "eco took $$(( $$(date +%s) - start )) s"
$(eval $(call stage,5_4_fill,fill,$(DB)/5_3_eco.odb))
$(eval $(call stage,6_final,final,$(DB)/5_4_fill.odb,constraints/srd.sdc))

# Stream the layout
# KLayout finds the LEFs from the DEF's folder, so the technology file is
# written beside the DEF.
FINAL := $(BUILD)/$(VARIANT)
GDS := $(FINAL)/6_final.gds
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(GDS): $(DB)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FINAL)/klayout.lyt \
	  --lef-files $(LEFS) \
	  --reference-dir $(FINAL)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=srd \
	  -rd in_def=$(FINAL)/6_final.def \
	  -rd in_files="$(CELL_GDS)" \
	  -rd seal_file="" \
	  -rd out_file=$@ \
	  -rd tech_file=$(FINAL)/klayout.lyt \
	  -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/gds.log

gds: $(GDS)

# Draw the routed layout from the database: macros, cells by unit and signal wires
picture: $(DB)/6_final.odb
	@mkdir -p $(LOGS) $(REPORTS)
	$(OPENROAD) -python flow/scripts/layout_shapes.py $(DB)/6_final.odb $(REPORTS)/layout_shapes.txt 2>&1 | tee $(LOGS)/layout_shapes.log
	$(PYTHON_EXE) flow/scripts/routed_image.py $(REPORTS)/layout_shapes.txt $(REPORTS)/layout.png

# Count the final database's hold buffers by class and stage
# The stage databases beside it give each buffer the stage that inserted it.
hold-buffers: $(DB)/6_final.odb
	@mkdir -p $(LOGS) $(REPORTS)
	DATABASE=$(DB)/6_final.odb $(OPENROAD) -no_init -exit flow/scripts/hold_buffers.tcl 2>&1 | tee $(LOGS)/hold_buffers.log

# Compare the wire estimates with extraction on the final design
# Each corner is read in a session of its own, as the sign-off reads it.
CORRELATION := $(REPORTS)/correlation
correlation: $(DB)/6_final.odb
	@mkdir -p $(LOGS) $(CORRELATION)
	for corner in slow fast; do \
	  CORNER=$$corner DATABASE=$(DB)/6_final.odb SPEF=$(FINAL)/6_final.spef CORRELATION_DIR=$(CORRELATION) \
	    LAYER_RC=flow/scripts/layer_rc.tcl $(OPENROAD) -no_init -exit flow/scripts/correlate.tcl > $(LOGS)/correlate_$$corner.log 2>&1 || exit 1; \
	done
	$(PYTHON_EXE) flow/scripts/correlate.py $(CORRELATION) | tee $(CORRELATION)/summary.txt

# Fit wire resistance and capacitance per layer to the final extraction
rc-fit: $(DB)/6_final.odb
	@mkdir -p $(REPORTS)
	$(PYTHON_EXE) flow/scripts/rc_fit.py $(FINAL)/6_final.def $(FINAL)/6_final.spef | tee $(REPORTS)/rc_fit.txt

# Hand-off views
# Everything that a top needs goes into one folder, which a manifest lists.
# Each corner's Liberty is written in a session of its own, because with both
# corners loaded the fast view gets the slow clock-to-output. The slow session
# also writes the abstract.
HANDOFF := $(FINAL)/handoff
VIEW_INPUTS := $(DB)/6_final.odb flow/scripts/views.tcl $(SCRIPT_COMMON) constraints/srd.sdc
CORNERS := slow fast
MODES := func shift
HANDOFF_FILES := srd.gds srd.lef $(foreach corner,$(CORNERS),srd_$(corner).lib) srd.v srd_power.v srd.spef \
  $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),srd_$(mode)_$(corner).sdc)) \
  $(foreach corner,$(CORNERS),clock_$(corner).txt)

$(HANDOFF)/srd.lef $(HANDOFF)/srd_slow.lib &: $(VIEW_INPUTS)
	@mkdir -p $(LOGS)
	CORNER=slow VIEWS_DIR=$(HANDOFF) $(OPENROAD) -no_init -exit flow/scripts/views.tcl 2>&1 | tee $(LOGS)/views_slow.log

$(HANDOFF)/srd_fast.lib: $(VIEW_INPUTS)
	@mkdir -p $(LOGS)
	CORNER=fast VIEWS_DIR=$(HANDOFF) $(OPENROAD) -no_init -exit flow/scripts/views.tcl 2>&1 | tee $(LOGS)/views_fast.log

# Resolve each mode's port budgets at each corner
$(HANDOFF)/srd_func_%.sdc: $(DB)/6_final.odb flow/scripts/mode_sdc.tcl $(SCRIPT_COMMON) constraints/srd.sdc
	@mkdir -p $(LOGS)
	MODE=func CORNER=$* SDC_OUT=$@ $(OPENROAD) -no_init -exit flow/scripts/mode_sdc.tcl 2>&1 | tee $(LOGS)/sdc_func_$*.log

$(HANDOFF)/srd_shift_%.sdc: $(DB)/6_final.odb flow/scripts/mode_sdc.tcl $(SCRIPT_COMMON) constraints/srd_shift.sdc
	@mkdir -p $(LOGS)
	MODE=shift CORNER=$* SDC_OUT=$@ $(OPENROAD) -no_init -exit flow/scripts/mode_sdc.tcl 2>&1 | tee $(LOGS)/sdc_shift_$*.log

# Measure the clock trees at each corner
# A report whose limits fail is still handed off, so only a report without its
# verdict line stops the build.
$(REPORTS)/clock_%.txt: $(DB)/6_final.odb flow/scripts/clock_report.tcl $(SCRIPT_COMMON) constraints/srd.sdc
	@mkdir -p $(LOGS)
	CORNER=$* $(OPENROAD) -no_init -exit flow/scripts/clock_report.tcl > $(LOGS)/clock_$*.log 2>&1 || true
	grep -E '^CHECK (PASS|FAIL)' $@

$(HANDOFF)/clock_%.txt: $(REPORTS)/clock_%.txt
	cp $< $@

# Keep the reports, which make would take for intermediate files
.SECONDARY: $(foreach corner,$(CORNERS),$(REPORTS)/clock_$(corner).txt)

# Copy the layout, the netlists and the parasitics
$(HANDOFF)/srd.gds: $(GDS)
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/srd.v: $(DB)/6_final.odb
	@mkdir -p $(HANDOFF)
	cp $(FINAL)/6_final.v $@

$(HANDOFF)/srd_power.v: $(DB)/6_final.odb
	@mkdir -p $(HANDOFF)
	cp $(FINAL)/6_final_power.v $@

$(HANDOFF)/srd.spef: $(DB)/6_final.odb
	@mkdir -p $(HANDOFF)
	cp $(FINAL)/6_final.spef $@

$(HANDOFF)/MANIFEST.txt: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) flow/scripts/manifest.sh
	bash flow/scripts/manifest.sh $(HANDOFF) $(HANDOFF_FILES)

views: $(HANDOFF)/MANIFEST.txt

# Check the hand-off views against the interface description
view-check: views
	bash tests/views/run.sh
	bash tests/views/run.sh --self-test

# Reports on the placed database
$(STAMPS)/report.hash: $(DB)/3_3_repair.odb FORCE
	$(call hash_inputs,report,$(DB)/3_3_repair.odb flow/scripts/report.tcl flow/scripts/layout_image.py $(SCRIPT_COMMON) constraints/srd.sdc)

$(REPORTS)/placement.png: $(STAMPS)/report.hash
	@mkdir -p $(LOGS)
	$(OPENROAD) -no_init -exit flow/scripts/report.tcl 2>&1 | tee $(LOGS)/report.log

# Hold the placed database to the floorplan, scan and constraint targets
# Each check is a target of its own, so that make -j can run them side by side.
check: check-floorplan check-func check-shift

check-floorplan: $(DB)/3_3_repair.odb
	$(OPENROAD) -no_init -exit flow/scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

check-func check-shift: check-%: $(DB)/3_3_repair.odb
	CHECK_MODE=$* $(OPENROAD) -no_init -exit flow/scripts/check_placed.tcl 2>&1 | tee $(LOGS)/check_$*.log

# Derive the drop analysis's feed points from the bump array and the grid
# and compare them with the level's configuration, which holds them as
# generated here
bump-sources: $(DB)/2_6_power.odb
	@mkdir -p $(REPORTS)
	DATABASE=$(DB)/2_6_power.odb BUMP_VDD='$(BUMP_VDD)' BUMP_VSS='$(BUMP_VSS)' SOURCES_OUT=$(REPORTS)/bump_sources.toml \
	  $(OPENROAD) -no_init -exit flow/scripts/bump_sources.tcl
	python3 -c 'import sys; config = open(sys.argv[1]).read(); block = open(sys.argv[2]).read().strip(); \
	  sys.exit(0 if block in config else "the feed points in " + sys.argv[1] + " are not those of " + sys.argv[2])' \
	  $(CONFIG) $(REPORTS)/bump_sources.toml
	@echo "$(CONFIG) holds the feed points of $(REPORTS)/bump_sources.toml"

# Verification
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)_bench

bench-lanes:
	bash tests/run_lanes.sh

model-test:
	python3 -m pytest -q -p no:cacheprovider model

cases:
	python3 model/gen_cases.py

x-reset:
	bash tests/x_reset/run.sh

scan-shift: $(DB)/3_3_repair.odb
	bash tests/scan_shift/run.sh

early: $(DB)/3_3_repair.odb
	$(SIGNOFF) run $(CONFIG) --early $(DB)/3_3_repair.odb -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)_early

# The project's own checks on the final design
own-checks: $(GDS) views
	@failed=0; \
	echo "Running the scan shift on the final database"; \
	SCAN_DATABASE=$(DB)/6_final.odb SCAN_CHAINS=$(REPORTS)/scan_chains_tree.txt bash tests/scan_shift/run.sh || failed=$$((failed + 1)); \
	echo "Running the four-state reset check on the final netlist"; \
	bash tests/x_reset/run.sh --netlist $(FINAL)/6_final.v || failed=$$((failed + 1)); \
	echo "Checking the clock, utilization and Vt targets"; \
	bash tests/targets/run.sh || failed=$$((failed + 1)); \
	echo "Checking the hand-off views"; \
	bash tests/views/run.sh || failed=$$((failed + 1)); \
	echo "Damaging copies of the views, which the view check must refuse"; \
	bash tests/views/run.sh --self-test || failed=$$((failed + 1)); \
	echo "own checks: $$failed failed"; \
	[ $$failed -eq 0 ]

targets: $(DB)/6_final.odb
	bash tests/targets/run.sh

# Sign-off of the final design
# Both the command and the own checks run, side by side, and either failing
# fails the target. The own checks' output goes to own_checks.log, and
# SIGNOFF_FLAGS passes options such as --record to the command.
SIGNOFF_FLAGS ?=
signoff: $(GDS) views picture hold-buffers
	@status=0; \
	$(MAKE) --no-print-directory own-checks > $(LOGS)/own_checks.log 2>&1 & own=$$!; \
	$(SIGNOFF) run $(CONFIG) -D variant=$(VARIANT) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	if wait $$own; then echo "own checks passed"; else echo "own checks failed"; status=1; fi; \
	tail -n 8 $(LOGS)/own_checks.log; \
	exit $$status

# Everything that CI runs
# The flow runs beside the benches, each step writes its own log under
# build/ci, and the logs are printed in a fixed order as the steps end. Every
# step runs even when another fails, and the last line counts them.
ci:
	CI_PLACED=$(DB)/3_3_repair.odb bash tests/run_ci.sh

clean:
	rm -rf $(BUILD)/$(VARIANT) $(ORFS_WORK)/*/asap7/srd/$(VARIANT)

FORCE:
