# Bogor-MDS ECO buffering of the placed patch

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

load_stage_corners 2_patched
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
set new_cells [read_names $run_dir/new_cells.txt]
set touched [read_names $run_dir/touched_nets.txt]

# Note the start cells, which keep their places and sizes
set start_status {}
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]]} {
        dict set start_status [$inst getName] [$inst getPlacementStatus]
    }
}
proc legalize_new_cells {} {
    global block start_status
    dict for {name status} $start_status {
        if {$status eq "PLACED"} {
            [$block findInst $name] setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {name status} $start_status {
        [$block findInst $name] setPlacementStatus $status
    }
}

# Give the moved clock sinks of a start inverter a copy of it
# The patch clocks the TAP flops that it moves to the falling edge of tck
# from the inverter that clocks tdo, a port register, whose clock then came
# 25 ps later (runs/eco2.rst, run 42). The copy stands beside the inverter,
# on the same tree net, and tdo keeps its own clock.
set moved {}
set channel [open $run_dir/patch.txt]
while {[gets $channel line] >= 0} {
    if {[regexp {^reclocked (\S+)$} $line -> name]} {
        dict set moved $name 1
    }
}
close $channel
set copies 0
foreach net [$block getNets] {
    set driver ""
    set sinks {}
    set kept_sinks 0
    foreach iterm [$net getITerms] {
        set inst_name [[$iterm getInst] getName]
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            if {[dict exists $new_cells $inst_name] || [dict exists $moved $inst_name]} {
                lappend sinks $iterm
            } else {
                incr kept_sinks
            }
        }
    }
    if {$driver eq "" || $sinks eq {} || $kept_sinks == 0} {
        continue
    }
    set inverter [$driver getInst]
    if {[dict exists $new_cells [$inverter getName]] || ![string match INV* [[$inverter getMaster] getName]]} {
        continue
    }
    set name ${prefix}_clock_copy_$copies
    set copy [odb::dbInst_create $block [$inverter getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType [$net getSigType]
    lassign [$inverter getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set input_net [[$inverter findITerm A] getNet]
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $copy_net
    }
    [$copy findITerm A] connect $input_net
    [$copy findITerm Y] connect $copy_net
    dict set new_cells $name 1
    foreach changed [list $net $copy_net $input_net] {
        dict set touched [$changed getName] 1
    }
    puts "ECO: clock copy $name of [$inverter getName] for [llength $sinks] sinks"
    incr copies
}

# Give the new loads of each start net a buffer of their own
# The copied cones hang up to 111 new loads on small start cells (run 35), and
# the ECO may only size them. With a buffer beside the driver, the start
# loads keep their timing and the new loads hang on a net that repair may
# buffer. Clock, scan enable and scan input pins of the new flops stay on
# their start nets, as the patch connected them.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set split 0
set split_loads 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal] && [dict exists $new_cells [[$iterm getInst] getName]]
                  && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || $loads eq {} || [dict exists $new_cells [[$driver getInst] getName]]} {
        continue
    }
    set name ${prefix}_split_$split
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set split_net [odb::dbNet_create $block ${name}_net]
    lassign [$driver getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set was_kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $split_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $split_net
    $net setDoNotTouch $was_kept
    dict set new_cells $name 1
    dict set touched [$net getName] 1
    dict set touched [$split_net getName] 1
    incr split
    incr split_loads [llength $loads]
}
puts "flow: ECO split $split_loads new loads off $split start nets"
global_connect
legalize_new_cells

# Time the placed patch
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
report_corner_slack "ECO placed,"

# Keep every start cell and every net that no new cell drives
set kept [kept_objects]
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
keep_start_nets $new_cells

# Repair slew, capacitance and fanout of the new nets, then setup
# Synthesis leaves high fanout to the flow, and the patched netlist never saw
# the flow's repair. Setup is repaired with scan_enable low, as in func.
set before [llength [$block getInsts]]
repair_design -verbose
report_corner_slack "ECO design repaired,"
set_case_analysis 0 [get_ports scan_enable]
repair_timing -setup -setup_margin 25 -max_passes 10 -verbose
unset_case_analysis [get_ports scan_enable]
puts "flow: ECO repair added [expr {[llength [$block getInsts]] - $before}] cells"
release_kept $kept
legalize_new_cells
check_placement -verbose
global_connect
estimate_parasitics -placement
report_corner_slack "ECO buffered,"

# List the new cells and the nets to route
# Every net of a new cell is routed, with the touched start nets.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name] || [is_physical_only $inst]} {
        continue
    }
    dict set new_cells $name 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] 1
        }
    }
}
set channel [open $run_dir/buffered_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    if {[$block findNet $name] ne "NULL"} {
        puts $channel $name
    }
}
close $channel
set channel [open $run_dir/buffered_cells.txt w]
foreach name [dict keys $new_cells] {
    if {[$block findInst $name] ne "NULL"} {
        puts $channel $name
    }
}
close $channel
puts "flow: ECO [dict size $new_cells] new cells"
save_stage 2_buffered
