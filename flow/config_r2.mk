# ----------------------------------------------------------------------
# config_r2.mk: layout flow settings, release 2.0
# ----------------------------------------------------------------------

# Release 2.0 takes the release's outline, macro places, pin plan, power
# grid and stage settings. Only the settings that differ follow.
include $(CDEC_ROOT)/flow/config.mk

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# The spare cells go in after the scan chains are stitched, so that no
# chain takes a spare flop.
export POST_GLOBAL_PLACE_TCL = $(CDEC_ROOT)/flow/place_post_r2.tcl

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The repair after the tree took the buffers of 8 stream inputs into
# the logic in the first build of release 2.0, as in the 938 grade's
# first trial, so release 2.0 takes the grade's hook, which keeps the
# input port buffers and then runs the release's repair.
export POST_CTS_TCL = $(CDEC_ROOT)/flow/cts_post_938.tcl
