# Planted fault: the S_HEADER cause bit 1 taken from state[0] inverted,
# in the fix description and in its map of used spares.
s/B=net30011 Y=cause_value_n1/B=net30013 Y=cause_value_n1/
/value_n1 (/ s/,B,net30011$/,B,net30013/
