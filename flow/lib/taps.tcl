# Well taps and end caps by the kit's distance rule

source $::env(FLOW_LIB)/open.tcl

tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO) \
    -halo_width_y $::env(MACRO_HALO)

source $::env(FLOW_LIB)/save.tcl
