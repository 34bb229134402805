# Scan chains and spare islands

source [file join [file dirname [info script]] ../common/scan_stitch.tcl]
source [file join [file dirname [info script]] ../common/spares.tcl]
