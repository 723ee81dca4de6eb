# ---------------------------------------------------------------
# Makefile    Implementation flow of the ussch block
# ---------------------------------------------------------------

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
.DEFAULT_GOAL := all

FLOW_HOME   ?= /opt/orfs/flow
PYTHON      ?= python3
# A run is taken to repeat exactly only at a fixed thread count, so the
# count is pinned and is part of every stage's key
NUM_CORES   ?= 10
DESIGN_JSON ?= design.json

VARIANT ?= base
BUILD   := build/flow
STAMPS  := $(BUILD)/stamps/$(VARIANT)
RESULTS := $(BUILD)/results/ihp-sg13g2/ussch/$(VARIANT)
LOGS    := $(BUILD)/logs/ihp-sg13g2/ussch/$(VARIANT)
REPORTS := $(BUILD)/reports/ihp-sg13g2/ussch/$(VARIANT)
VIEWS   := $(BUILD)/views/$(VARIANT)

ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(CURDIR)/$(BUILD) \
       DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
       FLOW_VARIANT=$(VARIANT) \
       NUM_CORES=$(NUM_CORES)
OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit
KEY      = $(PYTHON) scripts/stage_key.py

RTL_FILES := $(shell $(PYTHON) -c 'import json,os,sys; d=json.load(open(sys.argv[1])); r=os.path.dirname(sys.argv[1]); print(" ".join(os.path.join(r, f) for f in d["files"]))' $(DESIGN_JSON))

.PHONY: all synth floorplan place cts grt route eco retrunk patch gds views ci ci-place report signoff \
        check-floorplan check-trunk check-antenna test-checks fourstate scan-flush check-clock \
        check-utilization test-own-checks update-views read-views integration-figures clean FORCE
all: gds

# ---------------------------------------------------------------
# Stage keys
# ---------------------------------------------------------------

# A stage runs again when the hash of its inputs changes, whatever the
# files' dates. Each key includes the one before it.
SYNTH_INPUTS     = =threads:$(NUM_CORES) $(RTL_FILES) flow/flow.sdc \
                   constraints/ussch_func.sdc constraints/grade.tcl \
                   flow/config.mk@head "flow/config.mk@Libraries and macros" flow/config.mk@Synthesis
FLOORPLAN_INPUTS = $(STAMPS)/synth.key flow/config.mk@Floorplan flow/setup.tcl@Outline \
                   "flow/setup.tcl@Macro rows" "flow/setup.tcl@Power grid" flow/setup.tcl@Scan \
                   "flow/setup.tcl@Shared queries" \
                   flow/outline.tcl flow/scan_swap.tcl flow/tracks.tcl flow/route_layers.tcl \
                   flow/macros.tcl flow/pdn.tcl
GPLACE_INPUTS    = $(STAMPS)/floorplan.key flow/config.mk@Placement flow/pins.tcl flow/capture.tcl flow/scan_stitch.tcl \
                   flow/supplies.tcl
PLACE_INPUTS     = $(STAMPS)/gplace.key
CTS_INPUTS       = $(STAMPS)/place.key "flow/config.mk@Timing repair" "flow/config.mk@Clock tree" \
                   "flow/setup.tcl@Clock trunk" \
                   flow/clock.tcl flow/trunk.tcl flow/post_cts.tcl
GRT_INPUTS       = $(STAMPS)/cts.key flow/config.mk@Routing flow/supplies.tcl flow/route_setup.tcl
ROUTE_INPUTS     = $(STAMPS)/grt.key flow/trunk_guides.tcl flow/route.tcl flow/hold.tcl
ECO_INPUTS       = $(STAMPS)/route.key flow/eco.tcl
RETRUNK_INPUTS   = $(STAMPS)/eco.key flow/retrunk.tcl flow/route.tcl flow/hold.tcl flow/trunk_guides.tcl
PATCH_INPUTS     = $(STAMPS)/retrunk.key flow/patch.tcl flow/hold.tcl
FINAL_INPUTS     = $(STAMPS)/patch.key
VIEWS_INPUTS     = $(STAMPS)/final.key flow/views.tcl constraints/ussch_func.sdc constraints/ussch_shift.sdc \
                   constraints/grade.tcl

$(STAMPS)/synth.key: FORCE
	@$(KEY) $@ $(SYNTH_INPUTS)
$(STAMPS)/floorplan.key: $(STAMPS)/synth.key FORCE
	@$(KEY) $@ $(FLOORPLAN_INPUTS)
$(STAMPS)/gplace.key: $(STAMPS)/floorplan.key FORCE
	@$(KEY) $@ $(GPLACE_INPUTS)
$(STAMPS)/place.key: $(STAMPS)/gplace.key FORCE
	@$(KEY) $@ $(PLACE_INPUTS)
$(STAMPS)/cts.key: $(STAMPS)/place.key FORCE
	@$(KEY) $@ $(CTS_INPUTS)
$(STAMPS)/grt.key: $(STAMPS)/cts.key FORCE
	@$(KEY) $@ $(GRT_INPUTS)
$(STAMPS)/route.key: $(STAMPS)/grt.key FORCE
	@$(KEY) $@ $(ROUTE_INPUTS)
$(STAMPS)/eco.key: $(STAMPS)/route.key FORCE
	@$(KEY) $@ $(ECO_INPUTS)
$(STAMPS)/retrunk.key: $(STAMPS)/eco.key FORCE
	@$(KEY) $@ $(RETRUNK_INPUTS)
$(STAMPS)/patch.key: $(STAMPS)/retrunk.key FORCE
	@$(KEY) $@ $(PATCH_INPUTS)
$(STAMPS)/final.key: $(STAMPS)/patch.key FORCE
	@$(KEY) $@ $(FINAL_INPUTS)
$(STAMPS)/views.key: $(STAMPS)/final.key FORCE
	@$(KEY) $@ $(VIEWS_INPUTS)

# ---------------------------------------------------------------
# Stages
# ---------------------------------------------------------------

synth:     $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place:     $(STAMPS)/place.done
cts:       $(STAMPS)/cts.done
grt:       $(STAMPS)/grt.done
route:     $(STAMPS)/route.done
eco:       $(STAMPS)/eco.done
retrunk:   $(STAMPS)/retrunk.done
patch:     $(STAMPS)/patch.done
gds:       $(STAMPS)/final.done

$(STAMPS)/synth.done: $(STAMPS)/synth.key
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.key $(STAMPS)/synth.done
	$(ORFS) do-floorplan
	touch $@

$(STAMPS)/gplace.done: $(STAMPS)/gplace.key $(STAMPS)/floorplan.done
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(STAMPS)/place.done: $(STAMPS)/place.key $(STAMPS)/gplace.done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

$(STAMPS)/cts.done: $(STAMPS)/cts.key $(STAMPS)/place.done
	$(ORFS) do-cts
	touch $@

# The clock trunk is routed first and alone, then the signal nets around
# it (flow/route.tcl); every trunk net must keep its wire through the
# second step.
$(STAMPS)/grt.done: $(STAMPS)/grt.key $(STAMPS)/cts.done
	$(ORFS) do-5_1_grt
	touch $@

$(STAMPS)/route.done: $(STAMPS)/route.key $(STAMPS)/grt.done
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/route.tcl ROUTE_STEP=access RUN_LOG_NAME_STEM=5_2_access run
	grep -q "route: access step done" $(LOGS)/5_2_access.log
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/route.tcl ROUTE_STEP=trunk RUN_LOG_NAME_STEM=5_2_trunk run
	grep -q "route: trunk step done" $(LOGS)/5_2_trunk.log
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/route.tcl ROUTE_STEP=signal RUN_LOG_NAME_STEM=5_2_route run
	grep -q "route: signal step done" $(LOGS)/5_2_route.log
	HELD_BEFORE=$(RESULTS)/5_2_trunk.odb HELD_AFTER=$(RESULTS)/5_2_route.odb HELD_NETS= \
	    HELD_ONLY=$(RESULTS)/5_2_trunk_nets.txt $(OPENROAD) scripts/check_held.tcl \
	    | tee $(LOGS)/5_2_route_held.log
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Slew, capacitance and hold repair on the extracted routed block. It reads
# the router's 5_3_fillcell.odb and writes 5_route.odb in its place, which
# is kept as 5_4_eco.odb for the patch stage.
$(STAMPS)/eco.done: $(STAMPS)/eco.key $(STAMPS)/route.done
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	grep -q "eco: done" $(LOGS)/5_4_eco.log
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_4_eco.odb
	cp $(RESULTS)/5_route.sdc $(RESULTS)/5_4_eco.sdc
	touch $@

# Trunk nets off the trunk rule routed again alone, with every other wire
# held, in three passes. It reads 5_4_eco.odb and writes 5_4_trunk.odb.
RETRUNK_RUN = $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/retrunk.tcl
define retrunk_pass
	$(PYTHON) scripts/check_trunk.py --odb $(RESULTS)/$(2) --out $(REPORTS)/clock_trunk_$(1).tsv \
	    > $(LOGS)/5_4_$(1)_check.log || true
	grep -q "^check_trunk: [0-9]* trunk nets" $(LOGS)/5_4_$(1)_check.log
	awk -F'\t' 'NR > 1 && $$NF ~ /^FAIL/ { print $$1 }' $(REPORTS)/clock_trunk_$(1).tsv | sort -u \
	    > $(RESULTS)/5_4_$(1)_list.txt
	$(RETRUNK_RUN) RETRUNK_STEP=edit RETRUNK_PASS=$(1) RETRUNK_INPUT=$(CURDIR)/$(RESULTS)/$(2) \
	    RETRUNK_LIST=$(CURDIR)/$(RESULTS)/5_4_$(1)_list.txt RUN_LOG_NAME_STEM=5_4_$(1)_edit run
	grep -q "retrunk: edit step done" $(LOGS)/5_4_$(1)_edit.log
	$(RETRUNK_RUN) RETRUNK_STEP=route RETRUNK_PASS=$(1) RETRUNK_OUTPUT=$(CURDIR)/$(RESULTS)/$(3) \
	    RUN_LOG_NAME_STEM=5_4_$(1) run
	grep -q "retrunk: route step done" $(LOGS)/5_4_$(1).log
	HELD_BEFORE=$(RESULTS)/5_4_$(1)_edit.odb HELD_AFTER=$(RESULTS)/$(3) \
	    HELD_NETS=$(RESULTS)/5_4_$(1)_nets.txt $(OPENROAD) scripts/check_held.tcl \
	    | tee $(LOGS)/5_4_$(1)_held.log
endef
$(STAMPS)/retrunk.done: $(STAMPS)/retrunk.key $(STAMPS)/eco.done
	$(call retrunk_pass,retrunk,5_4_eco.odb,5_4_trunk1.odb)
	$(call retrunk_pass,retrunk2,5_4_trunk1.odb,5_4_trunk2.odb)
	$(call retrunk_pass,retrunk3,5_4_trunk2.odb,5_4_trunk.odb)
	for pass in retrunk retrunk2 retrunk3; do cat $(RESULTS)/5_4_$${pass}_conflicts.txt; echo; done \
	    | sed '/^$$/d' | sort -u > $(RESULTS)/5_4_trunk_conflicts.txt
	touch $@

# Setup sizing and antenna diodes with every other wire held. It reads
# 5_4_trunk.odb and writes 5_route.odb, which the final stage reads.
$(STAMPS)/patch.done: $(STAMPS)/patch.key $(STAMPS)/retrunk.done
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/patch.tcl PATCH_STEP=edit RUN_LOG_NAME_STEM=5_5_patch_edit run
	grep -q "patch: edit step done" $(LOGS)/5_5_patch_edit.log
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/patch.tcl PATCH_STEP=route RUN_LOG_NAME_STEM=5_5_patch run
	grep -q "patch: route step done" $(LOGS)/5_5_patch.log
	HELD_BEFORE=$(RESULTS)/5_5_patch_edit.odb HELD_AFTER=$(RESULTS)/5_route.odb \
	    HELD_NETS=$(RESULTS)/5_5_patch_nets.txt $(OPENROAD) scripts/check_held.tcl \
	    | tee $(LOGS)/5_5_patch_held.log
	touch $@

$(STAMPS)/final.done: $(STAMPS)/final.key $(STAMPS)/patch.done
	$(ORFS) do-finish do-gds
	touch $@

# ---------------------------------------------------------------
# Views
# ---------------------------------------------------------------

# A Liberty model from each corner's own session, and the SDC of each mode
# from a slow session, the functional one with the LEF, netlist, SPEF and GDS
VIEW_CORNERS := slow typ fast
VIEW_MODES   := func shift
VIEW_RUN      = $(ORFS) VIEWS_DIR=$(CURDIR)/$(VIEWS) RUN_SCRIPT=$(CURDIR)/flow/views.tcl
views: $(STAMPS)/views.done
$(STAMPS)/views.done: $(STAMPS)/views.key $(STAMPS)/final.done
	for corner in $(VIEW_CORNERS); do \
	    $(VIEW_RUN) VIEW_KIND=model VIEW_CORNER=$$corner VIEW_MODE=func \
	        RUN_LOG_NAME_STEM=views_model_$$corner run; \
	done
	for mode in $(VIEW_MODES); do \
	    $(VIEW_RUN) VIEW_KIND=constraints VIEW_CORNER=slow VIEW_MODE=$$mode \
	        RUN_LOG_NAME_STEM=views_constraints_$$mode run; \
	done
	touch $@

# The LEF and the models are kept in views/, and sign-off compares them
# with the ones that it rebuilds
update-views: $(STAMPS)/views.done
	mkdir -p views
	cp $(VIEWS)/ussch.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/ussch_$(corner).lib) views/

# The LEF and one corner's model under a top of their own, against the
# block's own port timing at that corner
READ_CORNER ?= slow
READ_LEF    ?= $(CURDIR)/$(VIEWS)/ussch.lef
READ_LIB    ?= $(CURDIR)/$(VIEWS)/ussch_$(READ_CORNER).lib
READ_OUT     = $(CURDIR)/$(REPORTS)/read_views_$(READ_CORNER)
read-views: $(STAMPS)/views.done
	rm -rf $(READ_OUT)
	for side in block view; do \
	    $(ORFS) READ_SIDE=$$side READ_CORNER=$(READ_CORNER) READ_LEF=$(READ_LEF) READ_LIB=$(READ_LIB) \
	        READ_OUT=$(READ_OUT) RUN_SCRIPT=$(CURDIR)/scripts/read_views.tcl \
	        RUN_LOG_NAME_STEM=read_views_$${side}_$(READ_CORNER) run; \
	done

# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------

# Continuous integration runs the flow through global placement and stops
# on an unconstrained endpoint, an SDC name that matches nothing, an
# illegal macro or an unconnected supply pin.
ci-place: $(STAMPS)/gplace.done
	$(PYTHON) scripts/check_placed.py --odb $(RESULTS)/3_3_place_gp.odb --out $(BUILD)/checks/$(VARIANT)
	$(PYTHON) scripts/check_floorplan.py --odb $(RESULTS)/3_3_place_gp.odb

check-floorplan: $(STAMPS)/place.done
	$(PYTHON) scripts/check_floorplan.py --odb $(RESULTS)/3_place.odb

# Both checks pass the placed database and must fail on each damaged copy
# or constraint file in tests/cases.
test-checks: $(STAMPS)/place.done
	$(PYTHON) scripts/test_checks.py --odb $(RESULTS)/3_place.odb --out $(BUILD)/tests/$(VARIANT)

# Every landing: the flow through global placement with its checks, the
# checks' damaged cases, the bench with coverage and mutants, the sign-off
# tool's early checks on the placed database, and the four-state reset run.
# The bench, coverage and mutant runs need no layout, so they run beside the
# flow on cores of their own, in a folder of their own.
CI_ONLY  ?= lock,design,bench,coverage,mutants
CI_BENCH ?= 5
CI_DIR   := $(BUILD)/ci
ci:
	mkdir -p $(CI_DIR)
	signoff run signoff/ussch.toml --only $(CI_ONLY) -j $(CI_BENCH) --out $(CI_DIR)/bench \
	    > $(CI_DIR)/bench.log 2>&1 & bench=$$!; \
	failed=0; \
	run() { echo "ci: $$*"; "$$@" || { failed=$$((failed + 1)); echo "ci: FAILED: $$*"; }; }; \
	run $(MAKE) --no-print-directory ci-place; \
	run $(PYTHON) scripts/test_checks.py --odb $(RESULTS)/3_3_place_gp.odb --out $(BUILD)/tests/$(VARIANT); \
	run signoff run signoff/ussch.toml --early $(RESULTS)/3_3_place_gp.odb; \
	run $(PYTHON) scripts/fourstate.py --out $(OWN)/fourstate/rtl; \
	echo "ci: signoff run signoff/ussch.toml --only $(CI_ONLY) -j $(CI_BENCH)"; \
	wait $$bench && bench_status=0 || bench_status=1; \
	cat $(CI_DIR)/bench.log; \
	if [ $$bench_status != 0 ]; then failed=$$((failed + 1)); echo "ci: FAILED: signoff run --only $(CI_ONLY)"; fi; \
	echo "ci: $$((5 - failed)) passed, $$failed failed"; \
	[ $$failed = 0 ]

# The full run from a clean checkout: every stage and the views, then the
# project's own checks and the sign-off tool. Every check runs even when
# one before it fails, and the target fails if any of them did.
# The antenna deck takes about half an hour on its own threads, so it runs
# beside the other checks and the sign-off tool.
OWN_CHECKS = check-trunk scan-flush check-clock check-utilization fourstate test-own-checks
signoff: views
	mkdir -p $(OWN)
	status=0; \
	$(MAKE) --no-print-directory check-antenna > $(OWN)/check_antenna.log 2>&1 & antenna=$$!; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	signoff run signoff/ussch.toml --record -j $(NUM_CORES) || status=1; \
	wait $$antenna || status=1; \
	cat $(OWN)/check_antenna.log; \
	exit $$status

# Feed points of the IR analysis, from the TopMetal1 stripes of the layout
power-sources: $(STAMPS)/place.done
	openroad -python -exit scripts/power_sources.py $(RESULTS)/3_place.odb signoff/ussch_power.toml

check-trunk: $(STAMPS)/final.done
	$(PYTHON) scripts/check_trunk.py --odb $(RESULTS)/6_final.odb --out $(REPORTS)/clock_trunk.tsv

# The kit's antenna deck in the strict reading on the GDS, the SRAMs' metal
# and gates included (scripts/check_antenna.py)
ANTENNA_THREADS ?= 4
check-antenna: $(STAMPS)/final.done
	$(PYTHON) scripts/check_antenna.py --gds $(RESULTS)/6_final.gds --odb $(RESULTS)/6_final.odb \
	    --out $(OWN)/antenna/$(VARIANT) --threads $(ANTENNA_THREADS)

# ---------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------

# These read a finished database and never build one. ODB names it, and the
# placed one serves only when named (ODB=$(RESULTS)/3_place.odb). Clock
# timing reads SPEF if given, or the SPEF beside the database, or else
# estimates from a global route of its own.
OWN        := build/own
ODB        ?= $(RESULTS)/6_final.odb
ROUTED_ODB ?= $(ODB)
SPEF       ?=
STITCH_LOG := $(LOGS)/3_3_place_gp.log

fourstate:
	$(PYTHON) scripts/fourstate.py --out $(OWN)/fourstate/rtl

scan-flush: $(ODB)
	$(PYTHON) scripts/scan_flush.py --odb $(ODB) --stitch-log $(STITCH_LOG) \
	    --out $(OWN)/scan/$(VARIANT)/$(basename $(notdir $(ODB)))

check-clock: $(ODB)
	$(PYTHON) scripts/check_clock.py --odb $(ODB) $(if $(SPEF),--spef $(SPEF)) \
	    --out $(OWN)/clock/$(VARIANT)/$(basename $(notdir $(ODB)))

check-utilization: $(ODB)
	$(PYTHON) scripts/check_placed.py --odb $(ODB) --utilization \
	    --out $(OWN)/placed/$(VARIANT)/$(basename $(notdir $(ODB)))

# Each check must fail on every bad input of its kind in tests/cases
OWN_CASES ?= fourstate,scan,clock,trunk,held,final,antenna
test-own-checks: $(ODB) $(ROUTED_ODB)
	$(PYTHON) scripts/test_own_checks.py --odb $(ODB) --routed-odb $(ROUTED_ODB) \
	    $(if $(SPEF),--clock-spef $(SPEF)) --stitch-log $(STITCH_LOG) --only $(OWN_CASES) \
	    --out $(OWN)/tests/$(VARIANT)

# Timing of a stage in one session per mode and corner, as sign-off reads it
REPORT_STAGE ?= 3_place
report: $(RESULTS)/$(REPORT_STAGE).odb
	for mode in func shift; do for corner in slow fast; do \
	    $(ORFS) REPORT_STAGE=$(REPORT_STAGE) REPORT_MODE=$$mode REPORT_CORNER=$$corner \
	        RUN_SCRIPT=$(CURDIR)/flow/report.tcl RUN_LOG_NAME_STEM=report_$(REPORT_STAGE)_$${mode}_$$corner run; \
	done; done

# Clock figures of the integration notes, one session a mode and corner
integration-figures: $(STAMPS)/final.done
	for mode in func shift; do for corner in slow fast; do \
	    $(ORFS) FIGURE_MODE=$$mode FIGURE_CORNER=$$corner \
	        RUN_SCRIPT=$(CURDIR)/scripts/integration_figures.tcl \
	        RUN_LOG_NAME_STEM=integration_figures_$${mode}_$$corner run; \
	done; done

# ---------------------------------------------------------------
# Housekeeping
# ---------------------------------------------------------------

clean:
	rm -rf $(BUILD)

FORCE:
