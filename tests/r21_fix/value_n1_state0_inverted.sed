# Planted fault: the S_HEADER cause bit 1 taken from state[0] inverted.
s/B=net30011 Y=cause_value_n1/B=net30013 Y=cause_value_n1/
