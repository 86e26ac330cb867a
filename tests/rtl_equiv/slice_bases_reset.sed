# ----------------------------------------------------------------------
# slice_bases_reset.sed: resets the output port's base count of the open
# slice to 1 in place of 0
# ----------------------------------------------------------------------

s/^\( *\)slice_bases <= '0;/\1slice_bases <= 12'd1;/
