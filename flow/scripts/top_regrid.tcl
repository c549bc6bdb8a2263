# The top's supply grid built again on a saved database (make -f flow/top.mk top-regrid)
#
# For a database whose grid predates a change of top_pdn.tcl: the supply nets' special wires are
# removed with the supply pins, and pdngen and the grid's own additions (top_post_pdn.tcl) run as in the floorplan
# step. Only the grid changes; cells, clock tree and signal nets stay as they are, so the step
# goes before the global route.
read_db $::env(TOP_REGRID_IN)
set block [ord::get_db_block]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 921 "regrid: no supply net $name"
    }
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
    # the grid's M9 straps are the supply pins, which pdngen makes again
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}
source $::env(PDN_TCL)
pdngen
source $::env(POST_PDN_TCL)
write_db $::env(TOP_REGRID_OUT)
utl::report "regrid: $::env(TOP_REGRID_IN) to $::env(TOP_REGRID_OUT)"
exit
