# ----------------------------------------------------------------------
# config.mk: layout flow settings for cdec_slice
# ----------------------------------------------------------------------

# Read by the stock flow. CDEC_ROOT and LAYOUT_SDC_FILE come from the
# Makefile's command line. The Makefile hashes each titled section
# below with the stages that read it.

# ----------------------------------------------------------------------
# Design and libraries
# ----------------------------------------------------------------------

export DESIGN_NAME     = cdec_slice
export DESIGN_NICKNAME = cdec_slice
export PLATFORM        = asap7

export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE      = $(LAYOUT_SDC_FILE)

export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

MACRO_NAMES = fakeram_256x128 fakeram7_64x256 fakeram_256x64

export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# The outline frozen with the RTL (specification, section 7.2): the die
# and core that 52% starting utilization on a 1.4:1 landscape core with
# a 2 um margin gave the frozen synthesis, with the core snapped to the
# rows. It stays fixed when a later RTL change moves the cell area.
export DIE_AREA  = 0 0 280.828 201.738
export CORE_AREA = 2.052 2.160 278.802 199.530

# Rows stop 4.32 um from a macro's side edges, which gives the M4 pins
# on its pin edge room to escape, and 1.08 um from its top and bottom.
export MACRO_ROWS_HALO_X = 4.32
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO  = 4.32 1.08

export MACRO_PLACEMENT_TCL = $(CDEC_ROOT)/flow/floorplan.tcl
export PDN_TCL             = $(CDEC_ROOT)/flow/pdn.tcl
export POST_FLOORPLAN_TCL  = $(CDEC_ROOT)/flow/scan_swap.tcl

export IO_PLACER_H = M4
export IO_PLACER_V = M5

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

# Signals on M1 to M7; M8 and M9 carry power only. Clock nets above the
# leaf buffers take MIN_CLK_ROUTING_LAYER to MAX_ROUTING_LAYER, and the
# Makefile sets the lower one from the grade set-up.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PLACE_DENSITY        = 0.60
export PRE_IO_PLACEMENT_TCL = $(CDEC_ROOT)/flow/pins.tcl
# The spare cells go in after the scan chains are stitched, so that no
# chain takes a spare flop.
export POST_GLOBAL_PLACE_TCL = $(CDEC_ROOT)/flow/place_post.tcl

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

export PRE_CTS_TCL  = $(CDEC_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(CDEC_ROOT)/flow/cts_post.tcl

# The tree is built of SLVT buffers, whose shorter stages keep the
# insertion delay to the far corner within the limit.
export CTS_BUF_LIST = $(foreach size,4f 6f 8 10 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

# Port budgets follow the built tree, so repair after the tree runs in
# a hook that reads the constraints again.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0
export TNS_END_PERCENT        = 100

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

export POST_GLOBAL_ROUTE_TCL = $(CDEC_ROOT)/flow/grt_post.tcl

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL  = $(CDEC_ROOT)/flow/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(CDEC_ROOT)/flow/final_post.tcl

# The fakeram macros come as LEF abstracts without a layout.
export GDS_ALLOW_EMPTY = fakeram.*
