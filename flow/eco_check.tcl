# Bogor-MDS timing of the ECO result in one mode and corner

source [file join [file dirname [info script]] common.tcl]

set stage $::env(FLOW_CHECK_SOURCE)
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)

# Copy the sequential libraries without the clock gates' arc conditions
# OpenSTA passes no edge through an ICG whose enable is held at 1 while the
# CLK to GCLK arc carries its when condition. Sign-off times its modes with
# copies of the SEQ libraries that drop exactly those lines, so the copies
# here do the same. Each is written under a temporary name first, because
# the sessions of one check run side by side.
set liberty_dir $run_dir/liberty
file mkdir $liberty_dir
proc gate_library {path} {
    global liberty_dir
    set copy $liberty_dir/[file rootname [file tail $path]]
    if {[file exists $copy]} {
        return $copy
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    regsub -all -line {^(\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text {\1} text
    set partial $copy.[pid]
    set channel [open $partial w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $partial $copy
    return $copy
}

# Read the corner's libraries
# The dates are those of corners.tcl, and the macros keep their typical view.
suppress_message STA 1212
foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach vt {RVT LVT SLVT} {
        set path $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib
        if {$group eq "SEQ"} {
            read_liberty [gate_library $path]
        } else {
            read_liberty $path.gz
        }
    }
}
read_liberty $views_dir/$predictor_master.lib
read_liberty $views_dir/$regfile_master.lib
read_db $run_dir/$stage.odb

# Read the parasitics, then the mode's constraints
# The mode SDCs are sourced from the project's root, as sign-off sources them,
# after the SPEF, so that the port budgets' reference register is picked on
# the extracted arrivals.
read_spef $run_dir/$stage.spef
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
cd $project_dir
source constraints/$mode.sdc
if {$mode eq "shift"} {
    source constraints/shift/exceptions.sdc
}
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Log the reference registers
foreach clock {clk ring_clk tck} {
    set words [set ::at_$clock]
    set index [lsearch -exact $words -reference_pin]
    set pin [expr {$index < 0 ? "none" : [get_full_name [lindex $words $index+1]]}]
    puts "flow: check $mode $corner, budgets of $clock from $pin"
}

# Write the worst endpoints of each check
set table $run_dir/reports/check_${stage}_${mode}_${corner}.tsv
set channel [open $table w]
foreach side {max min} {
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
        puts $channel [join [list $side [format %.2f [get_property $path_end slack]] \
            [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]]] \t]
    }
}
close $channel
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $run_dir/reports/check_${stage}_${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $run_dir/reports/check_${stage}_${mode}_${corner}_hold.rpt

# Report the worst slack of each check
puts [format "flow: check %s %s setup %.1f ps (%d failing), hold %.1f ps (%d failing)" $mode $corner \
    [sta::worst_slack -max] [sta::endpoint_violation_count max] [sta::worst_slack -min] [sta::endpoint_violation_count min]]
