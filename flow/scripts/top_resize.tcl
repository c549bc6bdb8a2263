# repeaters
# Design repair buffers the long top nets with BUFx4f and larger. With the smallest buffers, which
# it picks for slew alone, the spine's long nets cost about twice the delay per micron.
set_dont_use [get_lib_cells {*/BUFx2_ASAP7_* */BUFx3_ASAP7_* */BUFx4_ASAP7_*}]

# core reset, one buffer for each far group of its pins (top_reset_fanout.tcl)
if {![env_var_equals TOP_RESET_FANOUT 0]} {
    source [file join [file dirname [info script]] top_reset_fanout.tcl]
}
