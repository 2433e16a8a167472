source [file join [file dirname [info script]] srm_top.shift.sdc]
