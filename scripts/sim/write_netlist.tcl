# Gate-level netlist for simulation

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set views_dir $::env(VIEWS_DIR)
set odb_file $::env(NETLIST_ODB)
set netlist $::env(NETLIST_OUT)

# Read the physical views and the database
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $views_dir/fakeram7_256x32.lef
read_lef $views_dir/fakeregfile_64x64.lef
read_db $odb_file

# Count what the netlist will hold
set physical 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
        incr physical
    } else {
        incr cells
    }
}
if {$cells == 0} {
    error "$odb_file holds no cells"
}

# Write it without the physical-only cells
file mkdir [file dirname $netlist]
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
puts "netlist: $cells cells written to $netlist, $physical physical-only cells left out"
