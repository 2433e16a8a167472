# The update port's pins moved to the west edge and the first of u_lane0's scan outputs to the south edge
/^PINS / { pins = 1 }
/^END PINS/ { pins = 0 }
pins && /^ *- / { port = $2 }
pins && / PLACED \( / && port ~ /^upd_/ { sub(/ PLACED \( [0-9]+ /, " PLACED ( 42 ") }
pins && / PLACED \( / && port == "scan_out[6]" { sub(/ [0-9]+ \) N ;$/, " 42 ) N ;") }
{ print }
