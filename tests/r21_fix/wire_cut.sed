# Planted fault: the M3 wires of the bit 0 flip-flop's output removed.
/^    - cause_qn0 /,/;$/ {
  /^      NEW M3 /{
    /;/!d
  }
}
