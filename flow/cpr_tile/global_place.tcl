set scripts [file normalize [file join [file dirname [info script]] .. scripts]]
uplevel #0 [list source $scripts/spares.tcl]
source $scripts/scan_stitch.tcl
