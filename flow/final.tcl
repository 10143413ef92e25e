# Final database, DEF and netlist, and timing on extracted wires
source [file dirname [info script]]/open_corners.tcl

read_db $build/11_eco.odb
global_connect
check_placement -verbose
report_design_area

# Written ahead of extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

set ::clock_tree_built 1
read_sdc $flow_dir/sdc/func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]
source $flow_dir/extraction.tcl
extract_corners $build/final {slow fast}
foreach corner {slow fast} {
    read_spef -corner $corner $build/final_$corner.spef
}
report_corners "Final"
report_wire_length -summary
