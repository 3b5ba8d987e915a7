# Bogor-MDS netlist of a patched database

read_db $::env(VERIFY_ODB)

# Write every cell with a function
# Fill, tap and decap cells have no signal pin and no function to compare.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(VERIFY_NETLIST)
puts "verify: wrote $::env(VERIFY_NETLIST) without [llength $physical] physical masters"
