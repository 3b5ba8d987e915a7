# Bogor-MDS netlist dump for the ECO

# Read the database, or link a synthesized netlist
set source $::env(ECO_DUMP_SOURCE)
set output $::env(ECO_DUMP_OUT)
if {[file extension $source] eq ".odb"} {
    read_db $source
} else {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram7_256x32 fakeregfile_64x64} {
        read_lef $::env(VIEWS_DIR)/$macro.lef
    }
    read_verilog $source
    link_design bogor_mds
}
set block [ord::get_db_block]

# Write ports, cells and their connections, skipping physical cells
set channel [open $output.partial w]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    puts $channel [list port [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "" : [$net getName]}]]
}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match FILLER* $name] || [string match TAPCELL* $name]} {
        continue
    }
    incr cells
    lassign [$inst getLocation] x y
    puts $channel [list cell [$inst getName] $name [$inst getPlacementStatus] $x $y]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        puts $channel [list pin [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]]
    }
}
close $channel
file rename -force $output.partial $output
puts "dump: $cells cells from $source in $output"
