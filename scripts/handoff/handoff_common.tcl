# Hand-off view settings

set project_dir  [file normalize [file join [file dirname [info script]] .. ..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set views_dir    $::env(VIEWS_DIR)
set handoff_dir  $::env(HANDOFF_DIR)
set handoff_odb  $::env(HANDOFF_ODB)
set design       bogor_mds

file mkdir $handoff_dir/work

# Read one corner's libraries
# These are the kit's own files. A clock gate whose ENA or SE is held at 1
# passes only the falling edge of its clock with them, so check_sdc.tcl
# requires both edges at every register.
# SIMPLE_RVT at FF ships twice under two dates with the same content, so each
# group is named with the date that ORFS reads.
# The macros have only typical views, so every corner's model is an estimate
# for paths through them.
proc read_corner {corner} {
    global platform_dir views_dir
    if {[info commands suppress_message] ne ""} {
        suppress_message STA 1212
    }
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        foreach vt {LVT RVT SLVT} {
            set files [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
            if {[llength $files] != 1} {
                error "expected one $corner library for $group $vt, found [llength $files]"
            }
            read_liberty [lindex $files 0]
        }
    }
    read_liberty $views_dir/fakeram7_256x32.lib
    read_liberty $views_dir/fakeregfile_64x64.lib
    puts "handoff: read the kit's $corner libraries and the typical macro views"
}

# Load the final database
proc load_database {} {
    global handoff_odb
    if {![file exists $handoff_odb]} {
        error "no database at $handoff_odb"
    }
    read_db $handoff_odb
    puts "handoff: loaded $handoff_odb"
}

# Stop on an empty product
proc require_product {path} {
    if {![file exists $path] || [file size $path] == 0} {
        error "$path was not written or is empty"
    }
    puts [format "handoff: wrote %s (%d bytes)" $path [file size $path]]
}

# Read constraints, failing on any warning
# The mode files source constraints/common.sdc, so a session runs from the
# project's root.
proc read_constraints {sdc_file} {
    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc_file} message]
    set sdc_log [sta::redirect_string_end]
    puts -nonewline $sdc_log
    if {$failed} {
        error "reading $sdc_file failed: $message"
    }
    if {[regexp {WARNING|ERROR|Warning|Error} $sdc_log]} {
        error "$sdc_file gave warnings, see above"
    }
    puts "handoff: read $sdc_file"
}

# Tell whether the clock trees are built
# Before the tree a clock port drives hundreds of register pins, and after it
# a root buffer or two. An unbuffered clock net must stay ideal, because its
# estimated wire delay (about 4 ns on clk) would swamp every arc.
proc clock_trees_built {} {
    set block [ord::get_db_block]
    set built 1
    foreach port {clk ring_clk tck} {
        set loads [llength [[[$block findBTerm $port] getNet] getITerms]]
        puts "handoff: $port drives $loads pins at the port"
        if {$loads > 16} {
            set built 0
        }
    }
    puts [expr {$built ? "handoff: clock trees built, clocks propagated" : "handoff: no clock trees, clocks ideal"}]
    return $built
}

# List the masters that have no signal pin
# Taps, fillers and decaps carry only the supplies, so they are left out of
# the logical netlist.
proc physical_masters {} {
    set masters {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set signal 0
            foreach terminal [$master getMTerms] {
                if {[$terminal getSigType] ni {POWER GROUND}} {
                    set signal 1
                }
            }
            if {!$signal} {
                lappend masters [$master getName]
            }
        }
    }
    return [lsort $masters]
}

# Load a corner timed as the Liberty view is written
# The clocks are propagated after the constraints are read, so the port
# budgets stay on the ideal clock, which write_timing_model sets aside anyway,
# and the arcs carry the tree's insertion delay. The source latency is zeroed
# because the model would include it.
proc load_model_timing {corner model_sdc} {
    global handoff_dir design
    read_corner $corner
    load_database
    read_spef $handoff_dir/$design.spef
    read_constraints $model_sdc
    if {[clock_trees_built]} {
        set_propagated_clock [all_clocks]
    }
    set_clock_latency -source 0 [all_clocks]
}
