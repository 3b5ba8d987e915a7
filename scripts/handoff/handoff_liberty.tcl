# Hand-off Liberty for one corner

source [file join [file dirname [info script]] handoff_common.tcl]

set corner $::env(HANDOFF_CORNER)
if {$corner ni {SS TT FF}} {
    error "HANDOFF_CORNER must be SS, TT or FF, not '$corner'"
}
set liberty $handoff_dir/${design}_$corner.lib
file delete $liberty

# Copy the func constraints without the driving cell
# write_timing_model counts the clock port's driving cell into every arc, and
# the top adds its own driver, so the model is written from a copy of
# constraints/func.sdc with common.sdc inlined and its set_driving_cell removed.
proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

set common_text [read_text $project_dir/constraints/common.sdc]
set drivers [regexp -all -line {^set_driving_cell .*$} $common_text]
if {$drivers != 1} {
    error "expected one set_driving_cell line in constraints/common.sdc, found $drivers"
}
regsub -line {^set_driving_cell .*$} $common_text {} common_text

set func_text [read_text $project_dir/constraints/func.sdc]
set sources [regexp -all -line {^source constraints/common.sdc$} $func_text]
if {$sources != 1} {
    error "expected constraints/func.sdc to source constraints/common.sdc once, found $sources"
}
set model_sdc $handoff_dir/work/func_model_$corner.sdc
set channel [open $model_sdc w]
foreach line [split $func_text \n] {
    if {$line eq "source constraints/common.sdc"} {
        puts -nonewline $channel $common_text
    } else {
        puts $channel $line
    }
}
close $channel
puts "handoff: wrote $model_sdc without set_driving_cell"

# Load the corner and the extracted parasitics
load_model_timing $corner $model_sdc

# Write the model
write_timing_model -library_name ${design}_$corner -cell_name $design $liberty
require_product $liberty

# Mark the macro paths as estimates in the view itself
set text [read_text $liberty]
if {![regexp "library \\(${design}_$corner\\)" $text]} {
    file delete $liberty
    error "$liberty does not hold library ${design}_$corner, so it was deleted"
}
set note "Bogor-MDS at $corner. Paths through the SRAM macros use their typical views at every corner, so their figures are estimates."
if {[regsub {comment\s*: "";} $text "comment : \"$note\";" text] != 1} {
    file delete $liberty
    error "$liberty has no empty comment to fill, so it was deleted"
}
set channel [open $liberty w]
puts -nonewline $channel $text
close $channel
puts "handoff: $corner view marked as an estimate for the macro paths"
