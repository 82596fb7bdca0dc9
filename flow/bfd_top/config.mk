# ------------------------------------------------------------------
# config.mk: ORFS settings for the top level
# ------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = bfd_top
export DESIGN_NICKNAME = bfd_top

BFD_LEVEL_BUILD        = build/bfd_top
BFD_ENGINE_VIEWS      ?= build/bfd_engine/abstract
BFD_FLOW               = flow/bfd_top
BFD_COMMON             = flow/common

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

export VERILOG_FILES          = $(BFD_LEVEL_BUILD)/synth/bfd_top.v
export SDC_FILE               = $(BFD_LEVEL_BUILD)/flow/bfd_top.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# ------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------

export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

# The engine enters as its layout views: one LEF and a timing view for
# each corner, each written in a session of its own
export ADDITIONAL_LEFS = $(BFD_ENGINE_VIEWS)/bfd_engine.lef
export ADDITIONAL_LIBS = $(BFD_ENGINE_VIEWS)/bfd_engine_slow.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(BFD_ENGINE_VIEWS)/bfd_engine_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(BFD_ENGINE_VIEWS)/bfd_engine_fast.lib

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# Two columns of engines (112.32 by 172.8 um) around a spine of
# 43.2 um, which holds the top's 2,040 um2 of cells after scan at
# about 13% and takes the 382 top ports on its south edge at a step of
# 0.1 um. The engines of a column stand 8.64 um apart, one step of the
# row and M4/M6 grid, and the die keeps 1.728 um at the sides and
# 8.64 um at both ends: 271.296 by 371.52 um.
export DIE_AREA  = 0 0 271.296 371.52
export CORE_AREA = 0.432 1.08 270.864 370.44

export FOOTPRINT_TCL       = $(BFD_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL  = $(BFD_COMMON)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(BFD_FLOW)/macros.tcl
export PDN_TCL             = $(BFD_FLOW)/pdn.tcl

# Read before the final report's drop analysis
export PRE_FINAL_REPORT_TCL = $(BFD_FLOW)/layer_rc.tcl

export MACRO_ROWS_HALO_X = 1.728
export MACRO_ROWS_HALO_Y = 1.08

export REMOVE_ABC_BUFFERS = 1

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

export PLACE_DENSITY         = 0.40
export POST_GLOBAL_PLACE_TCL = $(BFD_FLOW)/global_place.tcl
export POST_RESIZE_TCL       = $(BFD_COMMON)/repair_setup.tcl

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# Signals to M7, while M8 and M9 carry only the supply mesh
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ------------------------------------------------------------------
# Project settings read by the hooks
# ------------------------------------------------------------------

# The top's own chains 64 to 77 on the core clock, 78 and 79 on the
# ring clock, whose 407 flops exceed one chain. The engines' chains
# pass through on 0 to 63.
export BFD_SCAN_DOMAINS  = clk {64 65 66 67 68 69 70 71 72 73 74 75 76 77} ring_clk {78 79}
export BFD_SCAN_LIMIT    = 320
export BFD_SCAN_EXCLUDE  = *.first_stage*
export BFD_CHAIN_FILE    = $(BFD_LEVEL_BUILD)/orfs/scan_chains.txt
export BFD_GRID_TCL      = $(BFD_COMMON)/grid.tcl
export BFD_SCAN_TCL      = $(BFD_COMMON)/scan_stitch.tcl
export BFD_SPINE_WIDTH   = 43.2
export BFD_COLUMN_GAP    = 8.64
