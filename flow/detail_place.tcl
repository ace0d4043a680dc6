source [file join [file dirname [info script]] setup.tcl]

load_stage 6_repair

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 7_detail_place
