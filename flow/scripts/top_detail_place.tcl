# regions down for legalization
# The detailed placer stops with DPL-0017 inside these regions, even where they are 60% full and
# with a displacement limit of the die. It legalizes the regioned global placement in half a
# minute without them, so they are kept aside here and built again after legalization with their
# units and port buffers. Repair buffers join no region.
global top_regions
set top_regions {}
foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    set box [lindex [$region getBoundaries] 0]
    # Members are kept by name: the placement step's setup repair may remove a member buffer,
    # and a kept handle to it then put a destroyed instance back into its group (run 35).
    lappend top_regions [list [$group getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [lmap inst [$group getInsts] {$inst getName}]]
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}
