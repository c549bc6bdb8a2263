# threshold-voltage swaps in place on a finished database: the L, R and SL masters of a cell have
# the same pins, so no wire changes and the result needs only the final report and GDS
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set block [ord::get_db_block]
set db [ord::get_db]
foreach entry $::env(ECO_SWAP) {
    if {![regexp {^(.+)=(\S+)$} $entry -> name master_name]} { utl::error FLW 31 "ECO: cannot read ECO_SWAP entry $entry" }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 32 "ECO: no instance $name" }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { utl::error FLW 23 "ECO: no master $master_name" }
    set old_name [[$inst getMaster] getName]
    regsub {_ASAP7_75t_(L|R|SL)$} $old_name {} old_base
    regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} new_base
    if {$old_base ne $new_base} { utl::error FLW 33 "ECO: $name is $old_name, which $master_name does not replace in place" }
    $inst swapMaster $master
    utl::report "ECO: $name swapped from $old_name to $master_name"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
