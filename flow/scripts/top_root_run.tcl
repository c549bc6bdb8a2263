# root run
# The tree builder's clock-net repair strings small repeaters (BUFx2 to BUFx6f) along the net from
# the clock port's repeater to the tree's root, and the slew step sizes only the BUFx8 family: on
# run 35b's tree seven of them took 243 ps, against about 30 ps a stage in the tree. Each repeater
# on that run, walked up from the root buffer, becomes TOP_ROOT_RUN_CELL.
set block [ord::get_db_block]
set root_cell [expr {[env_var_exists_and_non_empty TOP_ROOT_RUN_CELL] ? $::env(TOP_ROOT_RUN_CELL) : "BUFx16f_ASAP7_75t_L"}]
set root [$block findInst clkbuf_0_clk]
if {$root eq "NULL"} { utl::error FLW 20 "root run: no tree root clkbuf_0_clk" }
set sized 0
set net [[$root findITerm A] getNet]
while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match wire* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} break
    if {[[$inst getMaster] getName] ne $root_cell} {
        replace_cell [get_cells [$inst getName]] $root_cell
        incr sized
    }
    set net [[$inst findITerm A] getNet]
}
estimate_parasitics -placement
puts "root run: $sized repeaters to $root_cell up to [expr {$driver eq "NULL" ? "the port" : [[$driver getInst] getName]}]"
