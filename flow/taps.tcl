source [file join [file dirname [info script]] setup.tcl]

load_stage 2_power

# Every row piece ends in a tap, so the short rows beside macros keep their wells tied.
tapcell -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -distance 25 -halo_width_x 1.0 -halo_width_y 0.3
global_connect

save_stage 3_taps
