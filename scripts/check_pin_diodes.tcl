read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(CHECK_DEF)

# Every signal input port must have a fixed antenna diode on its own net, whose outline lies
# within MAX_DISTANCE of the pin. The die-to-core margin is at most 20 um, and the nearest
# free site may lie a few sites along the edge or a row further in.
set max_distance [expr {[info exists ::env(MAX_DISTANCE)] ? $::env(MAX_DISTANCE) : 30.0}]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc gap {a b} {
    set dx [expr {max(0, [$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
    set dy [expr {max(0, [$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
    return [expr {hypot($dx, $dy) / $::dbu}]
}

set inputs 0
set problems {}
set farthest 0.0
set farthest_pin ""
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    incr inputs
    set name [$bterm getName]
    set pin [$bterm getBBox]
    set nearest ""
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL" || ![$inst isFixed]} continue
        set distance [gap $pin [$inst getBBox]]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest eq ""} {
        lappend problems "$name has no fixed diode on its net"
    } elseif {$nearest > $max_distance} {
        lappend problems [format "%s has its diode %.1f um away" $name $nearest]
    } elseif {$nearest > $farthest} {
        set farthest $nearest
        set farthest_pin $name
    }
}

puts "FIGURE pin_diodes [expr {$inputs - [llength $problems]}] of $inputs"
if {$inputs == 0} {
    puts "FAIL pin_diodes: no input port in $::env(CHECK_DEF)"
    exit 1
}
if {[llength $problems]} {
    puts "FAIL pin_diodes: [llength $problems] problems, such as [join [lrange $problems 0 4] {; }]"
    exit 1
}
puts [format "PASS pin_diodes: %d input pins with a fixed diode within %.0f um, the farthest %.1f um (%s)" \
    $inputs $max_distance $farthest $farthest_pin]
