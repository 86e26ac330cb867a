# ----------------------------------------------------------------------
# cause_kept.sed: keeps the cause of the slice before at the slice take
# ----------------------------------------------------------------------

/status_code    <= (slice_kind == KIND_PASS) ? 4'd1 : slice_code;/{
n
/decode_cause   <= CAUSE_NONE;/d
}
