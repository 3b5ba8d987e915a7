# Hand-off parasitics

source [file join [file dirname [info script]] handoff_common.tcl]

set spef $handoff_dir/$design.spef
file delete $spef
set method $::env(HANDOFF_PARASITICS)

# Extract with the kit's rules
# ASAP7 has one set of rules, so the one SPEF serves every corner.
if {$method eq "extract"} {
    load_database
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    if {![file exists $spef]} {
        error "nothing was extracted: $handoff_odb has no routing (HANDOFF_PARASITICS=estimate writes placement estimates instead)"
    }

# Estimate from placement, with the flow's own wire settings
# A placed database has no wires to extract. This SPEF is good only for trying
# the hand-off before routing and must never leave the team.
} elseif {$method eq "estimate"} {
    set ::env(FLOW_RUN_DIR) $handoff_dir/work
    set ::env(FLOW_SDC) $project_dir/constraints/func.sdc
    source $project_dir/flow/common.tcl
    read_timing
    load_database
    set_parasitics
    estimate_parasitics -placement -spef_file $spef
    puts "handoff: $spef holds placement estimates, not extracted parasitics"
} else {
    error "HANDOFF_PARASITICS must be extract or estimate, not '$method'"
}
require_product $spef
