# A new leaf buffer joins the first clock net in NETS, and its output is a new clock net with two sinks of its
# own, as D0's change at the top does. -v list=FILE writes the name of the net that gains the buffer to FILE.
/^NETS / { inside = 1; $2 = $2 + 1 }
inside && !done && /^ *- .* \+ USE CLOCK/ {
  sub(/ \+ USE CLOCK/, " ( clkbuf_leaf_new A ) + USE CLOCK")
  name = $2
  done = 1
}
/^END NETS/ {
  print "    - clknet_leaf_new ( clkbuf_leaf_new Y ) ( u_new_capture_0 CLK ) ( u_new_capture_1 CLK ) + USE CLOCK ;"
  inside = 0
}
{ print }
END {
  if (!done) { print "new_clock_leaf.awk: no clock net found" > "/dev/stderr"; exit 1 }
  if (list) print name > list
}
