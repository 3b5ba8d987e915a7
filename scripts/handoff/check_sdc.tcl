# Hand-off constraints read with the netlist

source [file join [file dirname [info script]] handoff_common.tcl]

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc $::env(CHECK_SDC)
set netlist $::env(CHECK_NETLIST)
set spef $handoff_dir/$design.spef
set figures $handoff_dir/timing/${mode}_$corner.figures
foreach path [list $sdc $netlist $spef $figures] {
    if {![file exists $path] || [file size $path] == 0} {
        error "no file at $path"
    }
}

# Read the netlist and its parasitics at one corner
read_corner $corner
read_verilog $netlist
link_design $design
read_spef $spef
puts "check: $mode at $corner, $netlist with $spef"

# Read the constraints, failing on any warning
set bogor_mds_corner $corner
read_constraints $sdc
puts "check: $sdc read without warnings"

# Require clocks on every register and no loop
# Unconstrained endpoints are left out, because check_setup lists the first
# stages of the reset synchronizers, which set_max_delay bounds.
sta::redirect_string_begin
check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
set findings [string trim [sta::redirect_string_end]]
if {$findings ne ""} {
    puts $findings
    error "check_setup found problems with $sdc"
}
puts "check: check_setup is clean"

# Time the netlist as sign-off does and compare with the database's timing
# The hand-off file rounds each arrival to 0.1 ps, so the worst slacks may
# move by that much.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set channel [open $figures r]
foreach line [split [string trim [read $channel]] \n] {
    if {[lindex $line 0] in {setup hold recovery removal}} {
        dict set database [lindex $line 0] [lindex $line 3]
    }
}
close $channel
set failures 0
foreach side {max min} kinds {{setup recovery} {hold removal}} {
    set expected ""
    foreach kind $kinds {
        set worst [dict get $database $kind]
        if {$worst ne "" && ($expected eq "" || $worst < $expected)} {
            set expected $worst
        }
    }
    set measured [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set verdict ""
    if {abs($measured - $expected) > 0.2} {
        set verdict "  differs"
        incr failures
    }
    puts [format "check: worst %s slack %.1f ps, %.1f ps on the database%s" $side $measured $expected $verdict]
}
if {$failures > 0} {
    error "the netlist with $sdc does not time as the database with the mode's constraints"
}
puts "check: PASS, $sdc reads cleanly and times as the database"
