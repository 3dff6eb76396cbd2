source flow/load.tcl

source flow/a1_wires.tcl

set block [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)

# NETLIST QUERIES
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc is_start {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}
}

# A start point is an input port or a register's output, named as in the RTL.
proc start_name {net} {
    set driver [driver_of $net]
    if {$driver eq ""} {
        set bterms [$net getBTerms]
        return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : ""}]
    }
    if {[is_start [$driver getInst]]} {
        set name [string map {\\ {}} [regsub {\$.*$} [[$driver getInst] getName] {}]]
        return "$name/[[$driver getMTerm] getName]"
    }
    return ""
}

# Nets of the combinational fan-in of a net, each with its depth
proc fanin_cone {net} {
    set depth [dict create [$net getName] 0]
    set queue [list $net 0]
    set nets [dict create [$net getName] $net]
    while {[llength $queue]} {
        set queue [lassign $queue current level]
        set driver [driver_of $current]
        if {$driver eq "" || [is_start [$driver getInst]]} continue
        foreach iterm [[$driver getInst] getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set input [$iterm getNet]
            if {[dict exists $depth [$input getName]]} continue
            dict set depth [$input getName] [expr {$level + 1}]
            dict set nets [$input getName] $input
            lappend queue $input [expr {$level + 1}]
        }
    }
    return [list $depth $nets]
}

proc support {net} {
    global support_memo
    set name [$net getName]
    if {[info exists support_memo($name)]} { return $support_memo($name) }
    set start [start_name $net]
    set driver [driver_of $net]
    if {$start ne "" || $driver eq ""} {
        set result [list $start]
    } else {
        set result {}
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend result {*}[support [$iterm getNet]]
            }
        }
        set result [lsort -unique $result]
    }
    set support_memo($name) $result
    return $result
}

# Logic value of a net, from the slow library's cell functions, with start points taken from
# the dictionary given and 0 where it has none
proc cell_function {master pin} {
    global function_memo
    set key $master/$pin
    if {![info exists function_memo($key)]} {
        set lib_pin [lindex [get_lib_pins */$master/$pin] 0]
        set function_memo($key) [get_property $lib_pin function]
    }
    return $function_memo($key)
}

proc net_value {net values} {
    set start [start_name $net]
    set driver [driver_of $net]
    if {$start ne "" || $driver eq ""} {
        return [expr {[dict exists $values $start] ? [dict get $values $start] : 0}]
    }
    set inst [$driver getInst]
    set function [cell_function [[$inst getMaster] getName] [[$driver getMTerm] getName]]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] [net_value [$iterm getNet] $values]
        }
    }
    # Longer pin names first, so that A does not match inside A1
    set mapping {}
    foreach {pin value} [lsort -stride 2 -index 0 -decreasing -command {apply {{a b} {
        expr {[string length $a] - [string length $b]}}}} $pins] {
        lappend mapping $pin $value
    }
    lappend mapping * && + ||
    return [expr [string map $mapping $function]]
}

proc register {name} {
    foreach inst [$::block getInsts] {
        set base [string map {\\ {}} [regsub {\$.*$} [$inst getName] {}]]
        if {$base eq $name && [is_start $inst]} { return $inst }
    }
    error "A1: register $name not found"
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "A1: [$inst getName]/$pin is not connected" }
    return $net
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

# REGISTERS TAPPED
set link_released [register {u_register_crossing.u_reset_sync.q[1]}]
set core_was      [register u_ahb_registers.core_was_in_reset]
set irq_status_3  [register {u_ahb_registers.irq_status[3]}]
set read_data_0   [register {u_ahb_registers.ahb_hrdata[0]}]
set read_data_1   [register {u_ahb_registers.ahb_hrdata[1]}]

set link_net       [pin_net $link_released Q]
set reset_net      [pin_net $core_was RESET_B]
set core_event_net [pin_net $irq_status_3 D]

# SPARE CELLS OF THIS LEVEL
set spares [dict create]
set channel [open $::env(A1_SPARES) r]
foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
    lassign [split $line \t] level role name
    if {$level ne $::env(A1_LEVEL)} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "A1: spare $name not found" }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {$role ne "tie" && ![string match spare_*_tie_* [[$iterm getNet] getName]] && [[$iterm getMTerm] getName] ni {CLK SCD SCE}} {
            error "A1: spare $name/[[$iterm getMTerm] getName] is already in use"
        }
    }
    dict set spares $role $inst
}
close $channel
foreach role {register inverter event next_state read_term read_driver tie} {
    if {![dict exists $spares $role]} { error "A1: no $role spare for $::env(A1_LEVEL)" }
}

# The new register is the fabric spare flop nearest the registers that it joins.
set taps [list $link_released $core_was $irq_status_3 $read_data_0 $read_data_1]
set tap_x 0.0
set tap_y 0.0
foreach inst $taps {
    lassign [location $inst] x y
    set tap_x [expr {$tap_x + $x / [llength $taps]}]
    set tap_y [expr {$tap_y + $y / [llength $taps]}]
}
set nearest ""
foreach inst [$block getInsts] {
    if {![string match spare_*_sdfrtp_* [$inst getName]]} continue
    if {[clock_source [pin_net $inst CLK]] ne "clk_fabric"} continue
    lassign [location $inst] x y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    puts [format "A1 fabric spare flop %-24s at (%.1f, %.1f) um, %.1f um from the taps" [$inst getName] $x $y $distance]
    if {$nearest eq "" || $distance < $best} {
        set nearest $inst
        set best $distance
    }
}
if {$nearest ne [dict get $spares register]} {
    error "A1: the nearest fabric spare flop is [$nearest getName], not [[dict get $spares register] getName]"
}

# ID DECODE
# The net nearest the read data's bit 0 that is high exactly for word address 0, from
# ahb_haddr[11:2] alone.
set address_ports {}
for {set bit 2} {$bit < 12} {incr bit} { lappend address_ports "ahb_haddr\[$bit\]" }
lassign [fanin_cone [pin_net $read_data_0 D]] depth_0 nets_0
set id_decode ""
foreach name [dict keys $nets_0] {
    set net [dict get $nets_0 $name]
    if {[lsort [support $net]] ne [lsort $address_ports]} continue
    if {[net_value $net {}] != 1} continue
    set one_hot_low 1
    foreach port $address_ports {
        if {[net_value $net [dict create $port 1]] != 0} { set one_hot_low 0 }
    }
    if {!$one_hot_low} continue
    if {$id_decode eq "" || [dict get $depth_0 $name] < [dict get $depth_0 [$id_decode getName]]} {
        set id_decode $net
    }
}
if {$id_decode eq ""} { error "A1: no ID decode in the fan-in of ahb_hrdata\[0\]" }
puts "A1 ID decode [$id_decode getName], depth [dict get $depth_0 [$id_decode getName]] from ahb_hrdata\[0\]"

# Its pins in bit 0's fan-in, on gates that no bit of the upper ID half reads
set upper_gates [dict create]
foreach bit {17 18 20 22 24 26 28 30} {
    lassign [fanin_cone [pin_net [register "u_ahb_registers.ahb_hrdata\[$bit\]"] D]] depth nets
    foreach name [dict keys $nets] {
        set driver [driver_of [dict get $nets $name]]
        if {$driver ne ""} { dict set upper_gates [[$driver getInst] getName] 1 }
    }
}
set id_pins {}
foreach iterm [$id_decode getITerms] {
    if {![$iterm isInputSignal]} continue
    set output ""
    foreach pin [[$iterm getInst] getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { set output [$pin getNet] }
    }
    if {$output eq "" || ![dict exists $nets_0 [$output getName]]} continue
    if {[dict exists $upper_gates [[$iterm getInst] getName]]} {
        error "A1: [[$iterm getInst] getName] reads the ID decode for bit 0 and the upper ID bits"
    }
    lappend id_pins $iterm
}
if {![llength $id_pins]} { error "A1: the ID decode reaches no gate of bit 0 alone" }

# READ VALUES OF BITS 0 AND 1
# The net nearest a read data bit that the same bit of IRQ_ENABLE enters, and its level for a
# set bit, read at the IRQ_ENABLE address (word 3)
set enable_address [dict create {ahb_haddr[2]} 1 {ahb_haddr[3]} 1]

proc read_value {bit nets depth} {
    set enable_start "u_ahb_registers.irq_enable\[$bit\]/Q"
    set value ""
    foreach name [dict keys $nets] {
        set net [dict get $nets $name]
        set driver [driver_of $net]
        if {$driver eq "" || [is_start [$driver getInst]]} continue
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [support [$iterm getNet]] eq [list $enable_start]
                && ($value eq "" || [dict get $depth $name] < [dict get $depth [$value getName]])} {
                set value $net
            }
        }
    }
    if {$value eq ""} { error "A1: IRQ_ENABLE\[$bit\] does not enter the fan-in of ahb_hrdata\[$bit\]" }
    set level_set   [net_value $value [dict merge $::enable_address [dict create $enable_start 1]]]
    set level_clear [net_value $value $::enable_address]
    if {$level_set == $level_clear} { error "A1: [$value getName] does not follow IRQ_ENABLE\[$bit\]" }
    list $value $level_set $enable_start
}

lassign [read_value 0 $nets_0 $depth_0] value_0 level_set_0 enable_start_0
lassign [fanin_cone [pin_net $read_data_1 D]] depth_1 nets_1
lassign [read_value 1 $nets_1 $depth_1] value_1 level_set enable_start
if {[net_value $value_0 {}] != $level_set_0 || [net_value $value_1 {}] == $level_set} {
    error "A1: the ID's bits 0 and 1 do not read as 1 and 0 before the change"
}
# The link's STATUS term of bit 1, a NOR of the link flag and the STATUS address's inverse
set value_gate [[driver_of $value_1] getInst]
set link_term ""
foreach iterm [$value_gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "" || [is_start [$driver getInst]]} continue
    set inputs [lmap pin [[$driver getInst] getITerms] {
        expr {[$pin isInputSignal] && [$pin getNet] ne "NULL" ? [$pin getNet] : [continue]}
    }]
    if {[llength $inputs] == 2 && $link_net in $inputs} {
        set link_term $iterm
        set status_n [lindex $inputs [expr {1 - [lsearch $inputs $link_net]}]]
    }
}
if {$link_term eq ""} { error "A1: no link STATUS term at [$value_gate getName]" }
set term_net [$link_term getNet]
foreach {link status level} {0 0 1  0 1 0  1 0 0  1 1 0} {
    set values [dict create [start_name $link_net] $link]
    if {!$status} { dict set values {ahb_haddr[2]} 1 }
    if {[net_value $status_n $values] != $status || [net_value $term_net $values] != $level} {
        error "A1: [$term_net getName] is not a NOR of the link flag and [$status_n getName]"
    }
}
puts "A1 bit 1 read value [$value_1 getName] at [$value_gate getName], link term [$term_net getName] on [[$link_term getMTerm] getName]"

# The STATUS decode (word address 1) in either sense, from the link term's other input and the
# gates next to it, taken at the driver nearest the spare that reads it
set status_candidates [dict create [$status_n getName] $status_n]
lassign [fanin_cone $status_n] status_depth status_nets
dict for {name net} $status_nets { dict set status_candidates $name $net }
foreach iterm [$status_n getITerms] {
    if {![$iterm isInputSignal]} continue
    foreach pin [[$iterm getInst] getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { dict set status_candidates [[$pin getNet] getName] [$pin getNet] }
    }
}
lassign [location [dict get $spares read_term]] spare_x spare_y
set status_net ""
dict for {name net} $status_candidates {
    if {[lsort [support $net]] ne [lsort $address_ports]} continue
    set at_status [net_value $net [dict create {ahb_haddr[2]} 1]]
    set elsewhere [lsort -unique [lmap port [concat {{}} [lrange $address_ports 1 end]] {
        net_value $net [expr {$port eq "" ? {} : [dict create $port 1]}]
    }]]
    if {[llength $elsewhere] != 1 || $elsewhere == $at_status} continue
    lassign [location [[driver_of $net] getInst]] x y
    set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
    if {$status_net eq "" || $distance < $status_distance} {
        set status_net $net
        set status_high $at_status
        set status_distance $distance
    }
}
if {$status_net eq ""} { error "A1: no STATUS decode beside [$status_n getName]" }
puts [format "A1 STATUS decode %s, %s at word 1, driver %.1f um from the spare" [$status_net getName] \
    [expr {$status_high ? "high" : "low"}] $status_distance]

# The upper ID bits' load term: high for a transfer to word address 0 in the idle state and
# low for word 1, with the fewest start points
set transfer [dict create ahb_hsel 1 {ahb_htrans[1]} 1 ahb_hready 1]
lassign [fanin_cone [pin_net [register {u_ahb_registers.ahb_hrdata[17]}] D]] depth_17 nets_17
set id_load ""
foreach name [dict keys $nets_17] {
    set net [dict get $nets_17 $name]
    set starts [support $net]
    if {[llength $starts] <= [llength $address_ports]} continue
    if {"" in $starts} continue
    set covered 1
    foreach port $address_ports { if {$port ni $starts} { set covered 0 } }
    if {!$covered || [net_value $net $transfer] != 1} continue
    if {[net_value $net [dict merge $transfer [dict create {ahb_haddr[2]} 1]]] != 0} continue
    if {[net_value $net {}] != 0} continue
    if {$id_load eq "" || [llength $starts] < [llength [support $id_load]]} { set id_load $net }
}
if {$id_load eq ""} { error "A1: no ID load term in the fan-in of ahb_hrdata\[17\]" }
puts "A1 ID load term [$id_load getName], [llength [support $id_load]] start points"

# EDITS
# Used spares and their tie nets lose their protection from repair.
set tie [dict get $spares tie]
set tie_low  [$block findNet "[$tie getName]_low"]
set tie_high [$block findNet "[$tie getName]_high"]
if {$tie_low eq "NULL" || $tie_high eq "NULL"} { error "A1: [$tie getName] has no low and high nets" }
dict for {role inst} $spares { $inst setDoNotTouch 0 }
set changed [dict create]

# Both nets of every moved pin are routed again.
proc reconnect {iterm net} {
    global changed
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        dict set changed [$old getName] $old
        $iterm disconnect
    }
    $net setDoNotTouch 0
    $iterm connect $net
    dict set changed [$net getName] $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

# link_was_in_reset: the previous STATUS[1], cleared by the fabric reset as core_was_in_reset
set register   [dict get $spares register]
set inverter   [dict get $spares inverter]
set link_in_reset [new_net a1_link_in_reset]
reconnect [$inverter findITerm A] $link_net
reconnect [$inverter findITerm B] $tie_high
reconnect [$inverter findITerm Y] $link_in_reset
reconnect [$register findITerm D] $link_in_reset
reconnect [$register findITerm RESET_B] $reset_net
set link_was [pin_net $register Q]

# IRQ_STATUS[3] next state: the core's term, or the link leaving reset
set event      [dict get $spares event]
set next_state [dict get $spares next_state]
set next_low   [new_net a1_irq_status_3_next_n]
set next       [new_net a1_irq_status_3_next]
reconnect [$event findITerm A1] $link_was
reconnect [$event findITerm A2] $link_net
reconnect [$event findITerm B1] $core_event_net
reconnect [$event findITerm Y] $next_low
reconnect [$next_state findITerm A] $next_low
reconnect [$next_state findITerm Y] $next
reconnect [$irq_status_3 findITerm D] $next

# ID 32'h5556_0002: bit 0 no longer reads the ID decode, bit 1 reads it as a set bit
foreach iterm $id_pins {
    puts "A1 bit 0: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$id_decode getName] to [$tie_low getName]"
    reconnect $iterm $tie_low
}

# Bit 1's link term is taken again from the link flag at the STATUS address, and from the ID's
# load term elsewhere, since both addresses never match at once. A spare buffer drives it back.
set read_term   [dict get $spares read_term]
set read_driver [dict get $spares read_driver]
set term_select [new_net a1_read_data_1_select]
set term_new    [new_net a1_read_data_1_term]
reconnect [$read_term findITerm A0] [expr {$status_high ? $id_load : $link_in_reset}]
reconnect [$read_term findITerm A1] [expr {$status_high ? $link_in_reset : $id_load}]
reconnect [$read_term findITerm S] $status_net
reconnect [$read_term findITerm X] $term_select
reconnect [$read_driver findITerm A] $term_select
reconnect [$read_driver findITerm X] $term_new
puts "A1 bit 1: [$value_gate getName]/[[$link_term getMTerm] getName] from [$term_net getName] to [$term_new getName]"
reconnect $link_term $term_new

# A net that the fix leaves with no load is removed, and its driver stays in place with its
# output open.
set removed {}
dict for {name net} $changed {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] || [llength [$net getBTerms]]} continue
    lappend removed $net
}
write_wire_tables $stage_dir/wire_removed.tsv $removed
set channel [open $stage_dir/removed_nets.txt w]
foreach net $removed {
    set name [$net getName]
    set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
    foreach iterm [$net getITerms] { $iterm disconnect }
    dict unset changed $name
    odb::dbNet_destroy $net
    puts $channel $name
    puts "A1 net $name removed, [join [lmap inst $drivers { $inst getName }] {, }] left open"
}
close $channel

# CHECK BY SIMULATION
# At word address 0 the read values of bits 0 and 1 swap; at the IRQ_ENABLE address with
# IRQ_ENABLE[1] set, bit 1 still reads its register.
set bit_0_at_id     [expr {[net_value $value_0 $transfer] == $level_set_0}]
set bit_0_at_enable [expr {[net_value $value_0 [dict merge $enable_address [dict create $enable_start_0 1]]] == $level_set_0}]
set bit_1_at_id     [expr {[net_value $value_1 $transfer] == $level_set}]
set bit_1_at_enable [expr {[net_value $value_1 [dict merge $transfer $enable_address [dict create $enable_start 1]]] == $level_set}]
set link_values [dict merge $transfer [dict create {ahb_haddr[2]} 1 [start_name $link_net] 0]]
set bit_1_at_status [expr {[net_value $value_1 $link_values] == $level_set}]
set link_values [dict merge $link_values [dict create [start_name $link_net] 1]]
set bit_1_released [expr {[net_value $value_1 $link_values] == $level_set}]
puts "A1 check: at STATUS bit 1 reads [expr {$bit_1_at_status ? "set" : "clear"}] with the link in reset, [expr {$bit_1_released ? "set" : "clear"}] out of it"
if {!$bit_1_at_status || $bit_1_released} { error "A1: STATUS\[1\] no longer reads the link flag" }
puts "A1 check: at the ID address bits 0 and 1 read $bit_0_at_id $bit_1_at_id, at IRQ_ENABLE with both set $bit_0_at_enable $bit_1_at_enable"
if {$bit_0_at_id || !$bit_1_at_id || !$bit_0_at_enable || !$bit_1_at_enable} { error "A1: the read values of bits 0 and 1 are wrong" }

# WIRES
# Every net whose pins changed loses its routing, to be routed again alone.
write_wire_tables $stage_dir/wire_before.tsv [dict values $changed]
set channel [open $stage_dir/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    set net [dict get $changed $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts $channel "$name\t[llength [$net getITerms]]"
}
close $channel
puts "A1 changed nets [dict size $changed]"

set channel [open $stage_dir/spares_used.txt w]
dict for {role inst} $spares {
    lassign [location $inst] x y
    puts $channel [format "%s\t%s\t%s\t%.2f\t%.2f" $role [$inst getName] [[$inst getMaster] getName] $x $y]
}
close $channel

write_db  $stage_dir/$::env(A1_DESIGN).odb
write_def $stage_dir/$::env(A1_DESIGN).def
puts "STAGE $::env(STAGE) saved in $stage_dir"
