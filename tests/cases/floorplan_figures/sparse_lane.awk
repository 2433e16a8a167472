# Every fortieth logic cell of a lane's DEF taken out, with its net connections, which lowers utilization by
# about 1.3 points. Read the DEF twice: awk -f sparse_lane.awk LANE.def LANE.def
FNR == 1 { pass++ }

# CELLS TO DROP
pass == 1 && /^COMPONENTS/ { components = 1; next }
pass == 1 && /^END COMPONENTS/ { components = 0 }
pass == 1 && components && /^ *- / && $3 !~ /^(FILLER|TAPCELL|fakeram)/ && ++cells % 40 == 0 { dropped[$2] = 1; count++ }
pass == 1 { next }

# COPY WITHOUT THEM
/^COMPONENTS/ { components = 1; print "COMPONENTS", $2 - count, ";"; next }
/^END COMPONENTS/ { components = 0 }
components && /^ *- / { skipping = ($2 in dropped) }
components && skipping { if ($0 ~ /;[ \t]*$/) skipping = 0; next }
!components && /\( / {
  rest = $0
  out = ""
  while (match(rest, /\( [^ ()]+ [^ ()]+ \)/)) {
    split(substr(rest, RSTART + 2, RLENGTH - 4), term, " ")
    out = out substr(rest, 1, RSTART - 1)
    if (!(term[1] in dropped)) out = out substr(rest, RSTART, RLENGTH)
    rest = substr(rest, RSTART + RLENGTH)
  }
  $0 = out rest
}
{ print }
