# Where a unit's registers lie along the strip and what pulls them there. Reads a placed or
# routed DEF (IN_DEF) and prints, for the registers of the unit UNIT: their spread in x; then,
# for each register unit, macro or port that their logic cones reach (through combinational
# cells and buffers, in both directions), the number of such pairs and the mean x of the far
# ends.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(IN_DEF)
set unit $::env(UNIT)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

proc owner {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> top]} { return $top }
    return $name
}
proc is_stop {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [string match "*__*df*" [$master getName]] || [string match "*__dlclkp*" [$master getName]]}]
}
proc x_inst {inst} { return [expr {[lindex [$inst getLocation] 0] / $::dbu}] }

# The far ends of a net, going forward (sinks) or backward (drivers), through logic.
proc cone {net forward} {
    set seen [dict create]
    set ends {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        if {[$net getSigType] ne "SIGNAL"} continue
        foreach bterm [$net getBTerms] {
            set io [$bterm getIoType]
            if {($forward && $io eq "OUTPUT") || (!$forward && $io eq "INPUT")} {
                set box [$bterm getBBox]
                lappend ends "port [regsub {\[.*} [$bterm getName] {}]" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
            }
        }
        foreach iterm [$net getITerms] {
            set io [$iterm getIoType]
            if {($forward && $io ne "INPUT") || (!$forward && $io ne "OUTPUT")} continue
            set inst [$iterm getInst]
            if {[is_stop $inst]} {
                lappend ends [owner [$inst getName]] [x_inst $inst]
                continue
            }
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next eq "NULL" || [$other isSpecial]} continue
                set other_io [$other getIoType]
                if {($forward && $other_io eq "OUTPUT") || (!$forward && $other_io eq "INPUT")} { lappend queue $next }
            }
        }
    }
    return $ends
}

set registers {}
foreach inst [$block getInsts] {
    if {[owner [$inst getName]] eq $unit && [is_stop $inst]} { lappend registers $inst }
}
if {![llength $registers]} {
    puts "FAIL unit_pull: no register of $unit in $::env(IN_DEF)"
    exit 1
}
set xs [lsort -real [lmap inst $registers {x_inst $inst}]]
set n [llength $xs]
puts [format "UNIT %s: %d registers, x from %.0f to %.0f um, 10%% to 90%% from %.0f to %.0f um, median %.0f um" \
    $unit $n [lindex $xs 0] [lindex $xs end] [lindex $xs [expr {$n / 10}]] [lindex $xs [expr {9 * $n / 10}]] [lindex $xs [expr {$n / 2}]]]

array set count {}
array set sum {}
foreach inst $registers {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set name [[$iterm getMTerm] getName]
        if {$name in {CLK GATE SCE SCD}} continue
        set forward [expr {[$iterm getIoType] eq "OUTPUT"}]
        foreach {far x} [cone $net $forward] {
            if {$far eq $unit} continue
            set key "[expr {$forward ? {to} : {from}}] $far"
            if {![info exists count($key)]} { set count($key) 0; set sum($key) 0.0 }
            incr count($key)
            set sum($key) [expr {$sum($key) + $x}]
        }
    }
}
foreach key [lsort [array names count]] {
    puts [format "PULL %-40s %6d pairs, mean x %6.0f um" $key $count($key) [expr {$sum($key) / $count($key)}]]
}
