# Every mirrored partition placed R0 at the same origin
/^COMPONENTS / { components = 1 }
/^END COMPONENTS/ { components = 0 }
components && $3 ~ /^srm_(lane|xlate)$/ && / FS ;$/ { sub(/ FS ;$/, " N ;") }
{ print }
