# Planted fault: the first wire of the fix's bit 0 flip-flop output removed.
/^    - cause_qn0 /,/;$/ { /+ ROUTED/ { s/+ ROUTED [A-Z0-9]* ( [0-9]* [0-9]* ) ( [0-9*]* [0-9*]* )/+ ROUTED/ } }
