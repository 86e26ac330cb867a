# ----------------------------------------------------------------------
# sent_gate_no_take.sed: leaves the slice take out of the enable of the
# assembler's gate for the bases sent, so that a new slice no longer
# clears them unless a record ends in the same cycle
# ----------------------------------------------------------------------

s/ | take_slice | rst),/ | rst),/
