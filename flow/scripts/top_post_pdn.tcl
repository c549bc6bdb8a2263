# After pdngen: the top grid's own additions (POST_PDN_TCL). Each step adds only what is missing,
# so the global route's hook sources this file again for a database whose grid predates a step.
source [file join [file dirname [info script]] top_pdn_channel_straps.tcl]
source [file join [file dirname [info script]] top_pdn_rail_ends.tcl]
