# The first plain wire of the first clock net in NETS ends 144 nm further on, which a detailed route of an ECO
# round could do to a clock net without changing its cells or sinks
/^NETS / { nets = 1 }
/^END NETS/ { nets = 0 }
nets && /^ *- / { clock = 0 }
nets && / \+ USE CLOCK/ { clock = 1 }
nets && clock && !done && /^ *NEW M[0-9]+ \( -?[0-9]+ -?[0-9]+ \) \( [-0-9*]+ [-0-9*]+ \) *$/ {
  field = ($8 == "*") ? 9 : 8
  $field = $field + 144
  $0 = "      " $0
  done = 1
}
{ print }
END { if (!done) { print "moved_clock_wire.awk: no clock wire found" > "/dev/stderr"; exit 1 } }
