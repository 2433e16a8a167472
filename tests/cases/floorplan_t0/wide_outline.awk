# The die 1 um wider to the east
/^UNITS DISTANCE MICRONS / { units = $4 }
/^DIEAREA / { $7 = $7 + units }
{ print }
