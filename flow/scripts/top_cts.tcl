# Placement regions served global placement only. The tree's buffers and the repairs after it are
# legalized without them, as detailed placement was (DPL-0017 inside the regions).
source [file join [file dirname [info script]] top_detail_place.tcl]
