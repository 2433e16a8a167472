# The first plain wire of the first clock net in NETS ends 144 nm further on, which a detailed route of an ECO
# round could do to a clock net without changing its cells or sinks. With -v nets=N the first N clock nets that
# have such a wire each get one moved, and -v list=FILE writes their names to FILE.
BEGIN { if (!nets) nets = 1 }
/^NETS / { inside = 1 }
/^END NETS/ { inside = 0 }
inside && /^ *- / { clock = 0; moved = 0; name = $2 }
inside && / \+ USE CLOCK/ { clock = 1 }
inside && clock && !moved && done < nets && /^ *NEW M[0-9]+ \( -?[0-9]+ -?[0-9]+ \) \( [-0-9*]+ [-0-9*]+ \) *$/ {
  field = ($8 == "*") ? 9 : 8
  $field = $field + 144
  $0 = "      " $0
  moved = 1
  done++
  if (list) print name > list
}
{ print }
END { if (done < nets) { print "moved_clock_wire.awk: " done " of " nets " clock wires found" > "/dev/stderr"; exit 1 } }
