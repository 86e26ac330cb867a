# ----------------------------------------------------------------------
# cause_on_resend.sed: sends the cause register on HOST_RESET beats
# ----------------------------------------------------------------------

s/^\( *\)full_data\[39:32\] = {4'd0, CODE_HOST_RESET};/&\n\1full_data[47:40] = {5'd0, decode_cause};/
