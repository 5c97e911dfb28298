# Constraints of one level, mode and corner as the timer holds them after the flow's own timing session
source [file join [file dirname [info script]] level_timing.tcl]

write_sdc -digits 6 $::env(RAW_SDC_FILE)

# Clock arrival of each reference pin at this corner, early and late, in the session's time unit
set file [open $::env(RAW_SDC_FILE)]
set text [read $file]
close $file
set references {}
foreach {match name} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    lappend references $name
}
set references [lsort -unique $references]

set file [open $::env(ARRIVALS_FILE) w]
foreach name $references {
    set pin [get_pins $name]
    sta::redirect_string_begin
    report_arrival -digits 6 $pin
    set arrivals [sta::redirect_string_end]
    set found 0
    foreach clock [all_clocks] {
        set head "([get_name $clock] ^) r "
        set at [string first $head $arrivals]
        if {$at >= 0 && [scan [string range $arrivals [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            puts $file [join [list $name [get_name $clock] $early $late] \t]
            incr found
        }
    }
    if {!$found} {
        error "views_sdc: no rising clock arrival at reference pin $name"
    }
}
close $file

# Worst path to each output, whose clock path credit against the reference register the output budgets keep
foreach check {max min} {
    report_checks -path_delay $check -to [all_outputs] -group_path_count 1000000 -endpoint_path_count 1 \
        -digits 6 -format json > $::env(OUTPUT_PATHS_DIR)/outputs_$check.json
}
puts "views_sdc: $::env(DESIGN_NAME) $::env(MODE) $::env(CORNER), [llength $references] reference pins"
