# Hold and removal of lyssa_lpd in scan shift, on a fix stage's result and its extraction

source flow/settings.tcl
set out $::env(FLOW_DIR)
set input $::env(SHIFT_INPUT)
set list_file $::env(SHIFT_PINS)
file delete -force $list_file

read_corner_views
read_db $out/$input.odb
foreach corner [dict keys $repair_corners] {
    set spef $out/${input}_$corner.spef
    if {![file exists $spef]} {
        error "no extraction $spef"
    }
    read_spef -corner $corner $spef
}

# Shift mode's constraints, with the port budgets counted from the tree's mean arrival
set ::clock_tree_built 1
foreach file {constraints/shift.sdc constraints/clocks.sdc constraints/ports.sdc} {
    read_sdc $file
}
set_propagated_clock [all_clocks]

# Pins under the margin
# The fix stage gives each of these pins a delay cell of its own (flow/fix.tcl), so the list holds one line per pin
# with its worst slack, and every path end of the report must be read.
set margin $eco_hold_margin
set limit 1000
sta::redirect_string_begin
report_checks -path_delay min -group_path_count $limit -endpoint_path_count 1 -format end -slack_max $margin
set text [sta::redirect_string_end]
set pins {}
set unread {}
set rows 0
set table_rows -1
foreach line [split $text \n] {
    if {[regexp {^-+\s*$} $line]} {
        set table_rows 0
        continue
    }
    if {[string trim $line] eq ""} {
        if {$table_rows >= $limit} {
            error "shift hold: a path group holds the report's limit of $limit path ends, so some may be missing"
        }
        set table_rows -1
        continue
    }
    if {$table_rows < 0} {
        if {![regexp {^(min_delay/hold group \S+|\s+Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|No paths found\.)\s*$} $line]} {
            lappend unread $line
        }
        continue
    }
    if {[regexp {^(\S+)\s+\(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> pin required arrival slack]} {
        incr rows
        incr table_rows
        if {![dict exists $pins $pin] || $slack < [dict get $pins $pin]} {
            dict set pins $pin $slack
        }
    } else {
        lappend unread $line
    }
}
if {$table_rows >= $limit} {
    error "shift hold: a path group holds the report's limit of $limit path ends, so some may be missing"
}
if {[llength $unread]} {
    error "shift hold: [llength $unread] lines of the report not read, first: [lindex $unread 0]"
}

set channel [open $list_file w]
dict for {pin slack} $pins {
    puts $channel "$pin $slack"
}
close $channel
puts "shift hold: [dict size $pins] pins under $margin ns at hold or removal in shift ($rows path ends)"
puts "shift hold: worst [sta::format_time [sta::worst_slack_cmd min] 3] ns"
