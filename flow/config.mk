# ---------------------------------------------------------------
# config.mk    Flow settings of the ussch block
# ---------------------------------------------------------------

export DESIGN_NAME     = ussch
export DESIGN_NICKNAME = ussch
export PLATFORM        = ihp-sg13g2

FLOW_DIR     := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT ?= $(patsubst %/,%,$(dir $(FLOW_DIR)))
DESIGN_JSON  ?= $(PROJECT_ROOT)/design.json
export PROJECT_ROOT FLOW_DIR DESIGN_JSON

export FLOW_SDC = $(FLOW_DIR)/flow.sdc
export SDC_FILE = $(FLOW_SDC)

# ---------------------------------------------------------------
# Libraries and macros
# ---------------------------------------------------------------

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS    = RM_IHPSG13_1P_512x64_c2_bm_bist \
           RM_IHPSG13_1P_256x64_c2_bm_bist \
           RM_IHPSG13_2P_512x32_c2_bm_bist \
           RM_IHPSG13_2P_512x16_c2_bm_bist \
           RM_IHPSG13_2P_256x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# Both corners in every OpenROAD session; synthesis maps to the slow one
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# ---------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------

export VERILOG_FILES := $(shell $(or $(PYTHON_EXE),python3) -c 'import json,os,sys; d=json.load(open(sys.argv[1])); r=os.path.dirname(os.path.abspath(sys.argv[1])); print(" ".join(os.path.join(r, f) for f in d["files"]))' $(DESIGN_JSON))
export SYNTH_HDL_FRONTEND   = slang
export ABC_AREA             = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
export REMOVE_ABC_BUFFERS   = 1

# ---------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MAKE_TRACKS         = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/route_layers.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5

# ---------------------------------------------------------------
# Placement
# ---------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL  = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL       = $(FLOW_DIR)/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supplies.tcl
export IO_PLACER_H          = Metal3
export IO_PLACER_V          = Metal2
export PLACE_DENSITY        = 0.52
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN    = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0

# Repair before routing works on estimated wires, and the extracted slew and
# capacitance of run full_03 came out up to 23% above them (SRAM outputs at
# 78.9 fF for a 64 fF limit), so repair aims 25% inside both limits.
export SLEW_MARGIN          = 25
export CAP_MARGIN           = 25

# ---------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------

export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN  = 0.05
export TNS_END_PERCENT    = 100

# ---------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------

export PRE_CTS_TCL            = $(FLOW_DIR)/clock.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Leaves of at most 8 registers for the Liberty fanout limit, within 40 um,
# with the levels balanced, which took the register spread from 0.77 to
# 0.63 ns at placement (trials cts and ctsb of run full_04). Each macro gets
# a leaf of its own, since one leaf across all SRAMs reached 0.6 ns of slew.
# A branch buffer every 300 um in place of every 120 um: on the routed
# trial e05 of run full_04 the latest register sat 17 buffers of about
# 0.12 ns each below the root, 2.88 ns against the limit of 2.7 ns. With
# 300 um the registers' arrivals at placement came out at 2.00 to 2.44 ns
# against 2.80 to 3.25 ns with 120 um (trials b05 and t2 of run full_05,
# same placement).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
                  -distance_between_buffers 300 \
                  -sink_clustering_size 8 -sink_clustering_max_diameter 40 \
                  -macro_clustering_size 2 -macro_clustering_max_diameter 50

# ---------------------------------------------------------------
# Routing
# ---------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/supplies.tcl
export POST_FILLCELL_TCL     = $(FLOW_DIR)/supplies.tcl
export FILL_CELLS           = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------

export SKIP_REPORT_METRICS ?= 0
