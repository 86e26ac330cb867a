# ----------------------------------------------------------------------
# place_post.tcl: scan stitch, then spare cells
# ----------------------------------------------------------------------

source [file join $::env(CDEC_ROOT) flow scan_stitch.tcl]
source [file join $::env(CDEC_ROOT) flow spares.tcl]
