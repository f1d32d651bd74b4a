# ORFS design configuration of tyne_mpa on IHP SG13G2

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME     = tyne_mpa
export DESIGN_NICKNAME = tyne_mpa
export PLATFORM        = ihp-sg13g2

# Sources and views
# The RTL file list comes from design.json once it names the files, else every
# SystemVerilog file in rtl/. RTL_FILES on the command line overrides both.
RTL_FILES ?= $(shell $(PYTHON_EXE) $(FLOW_DIR)/rtl_files.py $(PROJECT_ROOT))
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE      = $(FLOW_DIR)/sdc/flow.sdc

SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# Corners
# Both corners are repaired, and synthesis maps against the slow one.
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Reports
# The stage scripts write their own timing summaries, in place of the stock metrics.
export SKIP_REPORT_METRICS = 1

# Synthesis
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7270

# Floorplan
# The outline comes from size.tcl, which runs after synthesis and writes
# DIE_AREA and CORE_AREA into the build folder.
-include $(SIZE_FILE)
export REMOVE_ABC_BUFFERS  = 1
export MAKE_TRACKS         = $(FLOW_DIR)/make_tracks.tcl
# The placer's congestion estimate reads the flat layer adjustment of FASTROUTE_TCL;
# global routing sets its own by layer.
export FASTROUTE_TCL       = $(FLOW_DIR)/fastroute.tcl
export ROUTING_LAYER_ADJUSTMENT = 0.3
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_replace.tcl
# Pin regions by side are set in the floorplan and kept in the database; the pins
# are placed within them once the cells have a first placement.
export IO_CONSTRAINTS      = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/rows.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5
export IO_PLACER_H         = Metal3
export IO_PLACER_V         = Metal2

# Placement
# Timing-driven placement is off, the setting under which scan insertion is
# known to work on IHP.
export PLACE_DENSITY         = 0.62
export PLACE_PINS_ARGS       = -min_distance 2 -min_distance_in_tracks
export GPL_TIMING_DRIVEN     = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl

# Clock tree, routing and the GDS, in a file of their own so that their changes
# leave synthesis and placement standing
include $(FLOW_DIR)/config_route.mk
