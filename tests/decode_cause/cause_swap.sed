# ----------------------------------------------------------------------
# cause_swap.sed: swaps the arithmetic and series cause codes
# ----------------------------------------------------------------------

s/CAUSE_ARITH   = 3'd2;/CAUSE_ARITH   = 3'd3;/
s/CAUSE_SERIES  = 3'd3;/CAUSE_SERIES  = 3'd2;/
