# The north row moved 100 um south, into the height of the south row
/^UNITS DISTANCE MICRONS / { units = $4 }
/^COMPONENTS / { components = 1 }
/^END COMPONENTS/ { components = 0 }
components && $3 ~ /^srm_(lane|xlate)$/ && / FS ;$/ { $8 = $8 - 100 * units }
{ print }
