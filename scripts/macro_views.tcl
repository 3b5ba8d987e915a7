#!/usr/bin/env tclsh
# Run-time macro views

set macros {fakeram7_256x32 fakeregfile_64x64}
set platform [file join $env(FLOW_HOME) platforms asap7]
set out_dir [expr {$argc > 0 ? [lindex $argv 0] : "build/views"}]

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Drop internal_power groups and the leakage figure, counting what goes
proc strip_power {text} {
    set kept {}
    set depth 0
    set groups 0
    set leakage 0
    foreach line [split $text \n] {
        if {$depth > 0} {
            incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
            continue
        }
        if {[regexp {^\s*internal_power\s*\(\s*\)\s*\{} $line]} {
            incr groups
            set depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
            continue
        }
        if {[regexp {^\s*cell_leakage_power\s*:} $line]} {
            incr leakage
            continue
        }
        lappend kept $line
    }
    if {$depth != 0} {
        error "unbalanced braces in an internal_power group"
    }
    return [list [join $kept \n] $groups $leakage]
}

file mkdir $out_dir

foreach macro $macros {
    set source_lib [file join $platform lib NLDM $macro.lib]
    set source_lef [file join $platform lef $macro.lef]
    puts "macro_views: $macro"

    # Write the Liberty copy without power. The kit's view charges every
    # clock edge and pin toggle (about 5 mW for a fakeregfile_64x64 at
    # 900 MHz), while the specification takes 1.5 mW as each macro's whole power.
    lassign [strip_power [read_text $source_lib]] text groups leakage
    if {$groups == 0} {
        error "$source_lib has no internal_power group, so the kit view has changed"
    }
    if {[regexp -line {^\s*(internal_power|cell_leakage_power)\s*[:(]} $text]} {
        error "$macro: a power group survived the strip"
    }
    write_text [file join $out_dir $macro.lib] $text
    puts "  lib: removed $groups internal_power groups and $leakage leakage figure"

    # Copy the LEF unchanged, so that the flow and sign-off read one set
    # The copy is dated now, because it keeps the kit's date and make would
    # otherwise write the views again on every run.
    file copy -force $source_lef [file join $out_dir $macro.lef]
    file mtime [file join $out_dir $macro.lef] [clock seconds]
    puts "  lef: copied"
}

puts "macro_views: wrote [llength $macros] macros to $out_dir"
