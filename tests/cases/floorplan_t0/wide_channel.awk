# u_lane1 50 um further east, which widens its channel in the north row and leaves its chains beside it, and
# u_lane3 mirrored in the south row
/^UNITS DISTANCE MICRONS / { units = $4 }
/^COMPONENTS / { components = 1 }
/^END COMPONENTS/ { components = 0 }
components && $2 == "u_lane1" { $7 = $7 + 50 * units }
components && $2 == "u_lane3" { sub(/ N ;$/, " FS ;") }
{ print }
