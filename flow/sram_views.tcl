lassign $argv kit_lef kit_lib out_dir
file mkdir $out_dir

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# LEF
# The kit's view has no antenna values, so the router would never protect the macro inputs.
# Every input pin gets the gate area of a small cell input.
set lef ""
set inputs 0
foreach line [split [read_text $kit_lef] \n] {
    append lef $line \n
    if {[regexp {^(\s*)DIRECTION INPUT ;} $line -> indent]} {
        append lef "${indent}ANTENNAGATEAREA 0.06 ;\n"
        incr inputs
    }
}
write_text [file join $out_dir [file tail $kit_lef]] [string range $lef 0 end-1]

# LIBERTY
# The address and mask pins carry a 0.04 ns transition limit, which stops repair_design at the
# slow corner in the stages before detailed placement gives each pin its own driver. The flow
# drops it here, and sign-off holds the pins to the kit's view.
set lib ""
set dropped 0
foreach line [split [read_text $kit_lib] \n] {
    if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
        incr dropped
        continue
    }
    append lib $line \n
}
write_text [file join $out_dir [file tail $kit_lib]] [string range $lib 0 end-1]

if {$inputs == 0 || $dropped == 0} {
    puts stderr "sram_views: $inputs input pins and $dropped transition limits found, expected both"
    exit 1
}
puts "sram_views: antenna area on $inputs input pins, $dropped transition limits dropped"
