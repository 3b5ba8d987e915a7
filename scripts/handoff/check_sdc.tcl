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

# Find the registers that no clock edge reaches
# A register counts as clocked when both edges of its clock reach its clock
# pin. OpenSTA drops the kit's unconditioned rising CLK to GCLK arc of a
# clock gate whose ENA or SE is held at 1, because the conditioned falling
# arc then holds. Its registers see only the falling edge, which
# check_setup still counts as clocked.
proc clock_edges {pin} {
    set edges {}
    foreach edge {rise fall} {
        if {[get_property $pin arrival_max_$edge] ne "-INF"} {
            lappend edges $edge
        }
    }
    return $edges
}

set failures 0
set register_pins [all_registers -clock_pins]
if {[llength $register_pins] == 0} {
    error "$netlist has no register clock pins"
}
set unclocked {}
foreach pin $register_pins {
    if {[llength [clock_edges $pin]] < 2} {
        lappend unclocked [get_full_name [get_cells -of_objects $pin]]
    }
}
puts "check: [expr {[llength $register_pins] - [llength $unclocked]}] of [llength $register_pins] register clock pins see both clock edges"
if {[llength $unclocked] > 0} {
    set unclocked [lsort $unclocked]
    puts "check: [llength $unclocked] registers unclocked, the first [join [lrange $unclocked 0 9] {, }]"
    incr failures
}

# Find the clock gates that pass one edge or none
set gates [get_cells -filter "ref_name =~ ICG*" *]
set closed_gates {}
foreach gate $gates {
    set gate_name [get_full_name $gate]
    set passed [clock_edges [get_pins $gate_name/GCLK]]
    if {[llength $passed] < [llength [clock_edges [get_pins $gate_name/CLK]]]} {
        lappend closed_gates "$gate_name ([expr {$passed eq "" ? "none" : $passed}])"
    }
}
puts "check: [expr {[llength $gates] - [llength $closed_gates]}] of [llength $gates] clock gates pass both clock edges"
if {[llength $closed_gates] > 0} {
    set closed_gates [lsort $closed_gates]
    puts "check: [llength $closed_gates] clock gates pass only some edges, the first [join [lrange $closed_gates 0 4] {, }]"
}

# Require clocks on every register and no loop
# Unconstrained endpoints are left out, because check_setup lists the first
# stages of the reset synchronizers, which set_max_delay bounds.
sta::redirect_string_begin
check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
set findings [string trim [sta::redirect_string_end]]
if {$findings ne ""} {
    puts [join [lrange [split $findings \n] 0 19] \n]
    puts "check: check_setup found problems with $sdc"
    incr failures
} else {
    puts "check: check_setup is clean"
}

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
    error "$sdc fails $failures of 4 checks"
}
puts "check: PASS, $sdc reads cleanly, clocks every register and times as the database"
