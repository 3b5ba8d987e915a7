# Hand-off netlists against each other

source [file join [file dirname [info script]] handoff_common.tcl]

set netlist $::env(CHECK_NETLIST)
set physical_netlist $::env(CHECK_PHYSICAL_NETLIST)

# Split a netlist into its port list, declarations, assignments and cells
# write_verilog ends every statement with a semicolon, and no name holds one.
proc read_netlist {path} {
    global design
    if {![file exists $path] || [file size $path] == 0} {
        error "no netlist at $path"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    if {![regexp -indices "module $design \\(\[^;\]*\\);" $text header]} {
        error "$path has no module $design"
    }
    set parts [dict create header [regsub -all {\s+} [string range $text {*}$header] " "] \
        declarations {} assignments {} cells {}]
    set end [string first endmodule $text]
    set body [string range $text [expr {[lindex $header 1] + 1}] [expr {$end - 1}]]
    foreach statement [split $body \;] {
        set statement [string trim [regsub -all {\s+} $statement " "]]
        if {$statement eq ""} {
            continue
        }
        if {[regexp {^(input|output|inout|wire) } $statement]} {
            dict lappend parts declarations $statement
        } elseif {[regexp {^assign } $statement]} {
            dict lappend parts assignments $statement
        } elseif {[regexp {^(\S+) (\\\S+ |\S+) ?\((.*)\)$} $statement -> master name connections]} {
            dict set parts cells [string trim $name] [list $master [regsub -all " " $connections ""]]
        } else {
            error "cannot read the statement '[string range $statement 0 80]' in $path"
        }
    }
    return $parts
}

load_database
set physical_only [physical_masters]
set logical [read_netlist $netlist]
set physical [read_netlist $physical_netlist]
puts "check: $netlist has [dict size [dict get $logical cells]] cells,\
    $physical_netlist has [dict size [dict get $physical cells]]"

# Compare the ports, nets and assignments
set failures {}
foreach part {header declarations assignments} {
    if {[lsort [dict get $logical $part]] ne [lsort [dict get $physical $part]]} {
        lappend failures "the $part differ"
    }
}

# Require every logical cell in the physical netlist, connected alike
dict for {name cell} [dict get $logical cells] {
    if {[lindex $cell 0] in $physical_only} {
        lappend failures "$name ([lindex $cell 0]) is a physical cell in the logical netlist"
    } elseif {![dict exists $physical cells $name]} {
        lappend failures "$name ([lindex $cell 0]) is missing from the physical netlist"
    } elseif {[dict get $physical cells $name] ne $cell} {
        lappend failures "$name differs between the netlists"
    }
}

# Allow only physical cells beyond them
set extra 0
dict for {name cell} [dict get $physical cells] {
    if {[dict exists $logical cells $name]} {
        continue
    }
    if {[lindex $cell 0] ni $physical_only} {
        lappend failures "$name ([lindex $cell 0]) is missing from the logical netlist"
    }
    incr extra
}

# Count the database's cells of each kind
set logical_count 0
set total_count 0
foreach instance [[ord::get_db_block] getInsts] {
    incr total_count
    if {[[$instance getMaster] getName] ni $physical_only} {
        incr logical_count
    }
}
if {[dict size [dict get $logical cells]] != $logical_count} {
    lappend failures "the logical netlist has [dict size [dict get $logical cells]] cells, the database $logical_count"
}
if {[dict size [dict get $physical cells]] != $total_count} {
    lappend failures "the physical netlist has [dict size [dict get $physical cells]] cells, the database $total_count"
}
puts "check: database $total_count cells, $logical_count of them logical; $extra physical cells only in $physical_netlist"

if {$failures ne {}} {
    foreach failure [lrange $failures 0 19] {
        puts "check: $failure"
    }
    error "[llength $failures] differences between the netlists"
}
puts "check: PASS, same cells and connections except [llength $physical_only] physical-only masters"
