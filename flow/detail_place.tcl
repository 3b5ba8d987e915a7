# Bogor-MDS fanout trees, electrical repair and detailed placement

source [file join [file dirname [info script]] common.tcl]

load_stage 3_scan_stitch
read_constraints
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Split pins into compact groups by halving along the longer side
proc split_pins {pins size} {
    if {[llength $pins] <= $size} {
        return [list $pins]
    }
    set xs [lmap entry $pins {lindex $entry 1}]
    set ys [lmap entry $pins {lindex $entry 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $pins]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [split_pins [lrange $sorted $half end] $size]]
}

# Build a buffer tree on a net, level by level from the loads up
# Each buffer stands at the middle of its group of loads, so the tree follows
# the placement. repair_design only adds repeaters as a chain, which gave the
# scan enable eighteen buffers in series.
proc build_fanout_tree {net_name buffer leaf_size upper_size} {
    global tree_buffers
    set size $leaf_size
    set level 0
    while 1 {
        set net [[ord::get_db_block] findNet $net_name]
        set pins {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                set box [[$iterm getInst] getBBox]
                lappend pins [list [$iterm getInst]/[[$iterm getMTerm] getName] \
                    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
        if {[llength $pins] <= $upper_size} {
            break
        }
        incr level
        set groups [split_pins $pins $size]
        foreach group $groups {
            set names [lmap entry $group {
                lassign [split [lindex $entry 0] /] inst pin
                get_full_name [get_pins "[$inst getName]/$pin"]
            }]
            set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
            incr tree_buffers
            insert_buffer -buffer_cell $buffer -net $net_name -load_pins [get_pins $names] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name fanout_$tree_buffers -net_name fanout_net_$tree_buffers
        }
        puts "Fanout tree on $net_name: level $level has [llength $groups] buffers"
        set size $upper_size
    }
}

# Find high-fanout signal nets
# Clock nets are left to the clock tree, and tie nets carry no timing.
set fanout_limit 64
set tree_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set loads 0
    set skip 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm getIoType] eq "INPUT"} {
            incr loads
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
                set skip 1
            }
        } elseif {[regexp {^TIE} [$master getName]]} {
            set skip 1
        }
    }
    if {!$skip && $loads > $fanout_limit} {
        lappend tree_nets [$net getName]
    }
}

# Build the trees
set tree_buffers 0
foreach net_name $tree_nets {
    build_fanout_tree $net_name BUFx6f_ASAP7_75t_R 32 8
}

# Cluster the loads of the input ports
# An input with a few dozen loads across the block (a store tag bit has 44)
# gets one buffer for each group of 16 loads, placed among them, so the port
# buffer drives a few short branches instead of one long net.
set port_trees 0
foreach inst [$block getInsts] {
    if {![string match port_buffer_* [$inst getName]] || [[[$inst findITerm A] getNet] getBTerms] eq {}} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    set loads [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm getIoType}] INPUT]]
    if {$loads > 16 && $loads <= $fanout_limit} {
        build_fanout_tree [$net getName] BUFx4_ASAP7_75t_R 16 8
        incr port_trees
    }
}
puts "Clustered the loads of $port_trees input ports"

# Buffer long and high-fanout nets
estimate_parasitics -placement
repair_design -verbose

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

report_cell_counts detail_place
save_stage 3_detail_place
