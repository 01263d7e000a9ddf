read_db $::env(STAGE_INPUT)
source flow/colonia_qrd/reserved_tracks.tcl
if {$reserved_hits} { exit 1 }
