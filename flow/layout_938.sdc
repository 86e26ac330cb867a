# ----------------------------------------------------------------------
# layout_938.sdc: 938 grade functional constraints, shift paths timed
# ----------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. constraints cdec_slice_938_func.sdc]

# scan_en stays free in layout, so that the paths from each scan flop
# to the next one in its chain get hold repair at both corners. The
# mode files hold it at 0 in func and at 1 in shift.
unset_case_analysis [get_ports scan_en]
