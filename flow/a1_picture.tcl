read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(IN_DEF)

# The fix's area with only the changed nets' wiring drawn: every other net's wiring and the
# straps are dropped from this copy in memory.
set block [ord::get_db_block]
set changed {}
set channel [open $::env(CHANGED_NETS) r]
foreach line [split [string trim [read $channel]] \n] { lappend changed [lindex [split $line \t] 0] }
close $channel
foreach net [$block getNets] {
    if {[$net getName] in $changed} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
}
foreach row [$block getRows] { odb::dbRow_destroy $row }

lassign $::env(AREA) x0 y0 x1 y1
save_image -resolution 0.5 -area [list $x0 $y0 $x1 $y1] $::env(OUT_PNG)
