# Bogor-MDS floorplan IR check

source [file join [file dirname [info script]] common.tcl]

load_stage 2_pdn
set block [ord::get_db_block]

# Set the workload power
# Sign-off limits the drop to 2.4% at the workload's power, which is 3% at
# 1.25 times it. Each macro takes 1.5 mW, and the logic takes the rest of the
# workload figure.
set workload_mw $::env(WORKLOAD_MW)
set macro_mw 1.5
set limit_pct 2.4
set supply_volts 0.7

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set logic_mw [expr {$workload_mw - $macro_mw * [llength $macros]}]
if {$logic_mw <= 0} {
    error "workload of $workload_mw mW leaves no power for the logic"
}

foreach inst $macros {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$macro_mw * 1e-3}]
}

# Spread the logic over the rows
# The cells are not placed yet, so the free rows are filled with decap cells
# for this check only, and the logic's power is shared among them by area.
# The inputs are held still, since the input port buffers would otherwise draw
# the timer's default activity (84 uW each, 10% of drop in their rows) on top
# of the logic's share.
set_power_activity -input -density 0.0 -duty 0.5
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L \
    DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
set fillers {}
set filler_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(DECAP|FILLER)} [$master getName]]} {
        lappend fillers $inst
        set filler_area [expr {$filler_area + [$master getWidth] * [$master getHeight]}]
    }
}
set spread_mw 0.0
foreach inst $fillers {
    set master [$inst getMaster]
    set power_mw [expr {$logic_mw * [$master getWidth] * [$master getHeight] / $filler_area}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power_mw * 1e-3}]
    set spread_mw [expr {$spread_mw + $power_mw}]
}
puts [format "Workload %.1f mW: %d macros at %.1f mW, %.2f mW of logic over %d row fillers" \
    $workload_mw [llength $macros] $macro_mw $spread_mw [llength $fillers]]

# Solve each rail from its bumps
set report [open $run_dir/reports/ir_floorplan.rpt w]
puts $report [format "Workload %.1f mW at %.2f V, limit %.1f%% of the supply" $workload_mw $supply_volts $limit_pct]
set failed {}
foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply_volts : 0.0}]
    analyze_power_grid -net $net -vsrc $run_dir/bumps_$net.vsrc \
        -voltage_file $run_dir/reports/ir_$net.csv -error_file $run_dir/reports/ir_${net}_errors.rpt

    # Read the worst node
    set worst 0.0
    set channel [open $run_dir/reports/ir_$net.csv]
    gets $channel
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        set volts [lindex $fields end]
        if {![string is double -strict $volts]} {
            continue
        }
        set drop [expr {$net eq "VDD" ? $supply_volts - $volts : $volts}]
        set worst [expr {max($worst, $drop)}]
    }
    close $channel
    set percent [expr {100.0 * $worst / $supply_volts}]
    set line [format "%s: worst static drop %.2f mV, %.2f%% (limit %.1f%%), %.2f%% at 1.25 times the workload" \
        $net [expr {1e3 * $worst}] $percent $limit_pct [expr {1.25 * $percent}]]
    puts $line
    puts $report $line
    if {$percent > $limit_pct} {
        lappend failed $net
    }
}
close $report

if {$failed ne {}} {
    error "static drop over $limit_pct% on $failed"
}
