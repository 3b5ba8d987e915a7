# Hand-off timing of one mode at one corner

source [file join [file dirname [info script]] handoff_common.tcl]

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
if {$corner ni {SS TT FF}} {
    error "HANDOFF_CORNER must be SS, TT or FF, not '$corner'"
}
set mode_files [concat [list constraints/$mode.sdc] [lsort [glob -nocomplain constraints/$mode/*.sdc]]]
if {![file exists [lindex $mode_files 0]]} {
    error "no constraints for mode '$mode' at [lindex $mode_files 0]"
}
set timing_dir $handoff_dir/timing
file mkdir $timing_dir
set report $timing_dir/${mode}_$corner.rpt
set figures $timing_dir/${mode}_$corner.figures
file delete $report $figures

# Load one corner and the extracted parasitics
# Only this corner's libraries are read, since with several corners in one
# session the fast corner takes slow delays. The parasitics come before the
# constraints, because at_mean_arrival times the tree to pick its reference
# register.
read_corner $corner
load_database
set spef $handoff_dir/$design.spef
if {![file exists $spef]} {
    error "no parasitics at $spef"
}
read_spef $spef
puts "handoff: read $spef"

# Read the mode's constraints against the built tree
set ::clock_tree_built [clock_trees_built]
foreach file $mode_files {
    read_constraints $file
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics again
# Once the constraints have asked for an arrival, the timer keeps each net's
# reduced load, so the nets are annotated again after the SDC, as sign-off
# does.
read_spef $spef

# Collect the worst path to every endpoint
# Each check role falls into one of four kinds. Output, gating and latch
# checks count with setup or hold.
proc check_kind {role} {
    switch -glob -- $role {
        recovery {return recovery}
        removal {return removal}
        *setup {return setup}
        *hold {return hold}
        default {return ""}
    }
}

set kinds {setup hold recovery removal}
foreach kind $kinds {
    set worst($kind) ""
    set endpoints($kind) {}
}
foreach side {max min} {
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        set kind [check_kind [$path_end check_role]]
        if {$kind eq ""} {
            continue
        }
        set slack [sta::time_sta_ui [$path_end slack]]
        set pin [get_full_name [$path_end pin]]
        if {![dict exists $endpoints($kind) $pin] || $slack < [dict get $endpoints($kind) $pin]} {
            dict set endpoints($kind) $pin $slack
        }
    }
}

# Summarize each kind
set channel [open $figures w]
set summary {}
foreach kind $kinds {
    set timed [dict size $endpoints($kind)]
    set failing 0
    set worst_slack ""
    set worst_pin ""
    dict for {pin slack} $endpoints($kind) {
        if {$slack < 0} {
            incr failing
        }
        if {$worst_slack eq "" || $slack < $worst_slack} {
            set worst_slack $slack
            set worst_pin $pin
        }
    }
    puts $channel [list $kind $timed $failing $worst_slack $worst_pin]
    if {$worst_slack eq ""} {
        lappend summary [format "%-9s %9s %9s %10s" $kind 0 0 none]
        puts "handoff: $mode $corner $kind, no endpoint timed"
        continue
    }
    lappend summary [format "%-9s %9s %9s %10.1f  %s" $kind $timed $failing $worst_slack $worst_pin]
    puts [format "handoff: %s %s %-8s worst %.1f ps, %d of %d endpoints fail" $mode $corner $kind \
        $worst_slack $failing $timed]
}

# Record each clock's arrival at the registers
# The port budgets count from the register that at_mean_arrival picks, the
# one nearest the mean arrival. Its early and late arrivals, with the
# derates, resolve the budgets to numbers in the hand-off SDC.
lappend summary ""
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
    set mean [mean_clock_arrival $clock]
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "at_mean_arrival $clock names no register, so the tree is not built"
    }
    set pin [lindex $words $at+1]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $channel [list arrival $clock $mean $early $late [get_full_name $pin]]
    lappend summary [format "%-9s mean arrival %.1f ps, reference %s early %.1f ps, late %.1f ps" \
        $clock $mean [get_full_name $pin] $early $late]
}
close $channel

# Write the report
set channel [open $report w]
puts $channel "Bogor-MDS timing, mode $mode, corner $corner"
puts $channel "Database $handoff_odb"
puts $channel "Parasitics $spef"
puts $channel "Constraints [join $mode_files {, }]"
puts $channel ""
puts $channel [format "%-9s %9s %9s %10s  %s" check endpoints failing "worst (ps)" "worst endpoint"]
puts $channel [join $summary \n]
close $channel

# Append the ten worst paths of each side
# report_checks gives a count for each path group, so the ten are picked from
# every group by slack and reported together.
foreach side {max min} title {"setup, recovery and output" "hold, removal and output"} {
    set path_ends [lrange [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] 0 9]
    set options {-format full_clock_expanded -fields {slew cap fanout} -digits 1}
    sta::parse_report_path_options report_checks options full 0
    sta::redirect_string_begin
    sta::report_path_ends $path_ends
    set paths [sta::redirect_string_end]
    set channel [open $report a]
    puts $channel "\nTen worst paths, $title checks\n"
    puts -nonewline $channel $paths
    close $channel
}
require_product $report
