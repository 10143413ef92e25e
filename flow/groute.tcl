# Global route and antenna repair
source [file dirname [info script]]/open_corners.tcl

read_db $build/8_cts.odb
set ::clock_tree_built 1
read_sdc $flow_dir/sdc/func.sdc
source $rc_script
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]
set_dont_use $dont_use_cells

# Metal1 is left to pin access, so global routing starts on Metal2
set_routing_layers -signal $route_layer_min-$signal_layer_max
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_iterations 100 \
    -congestion_report_file $build/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners "Global route"

# Setup and hold again on the routed wires. Only cells that moved are
# rerouted.
global_route -start_incremental
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
# Buffer chains are left in here. Removing them while the router works
# incrementally crashes it (in GlobalRouter::removeNet).
repair_timing -setup -setup_margin $setup_margin_ns -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin_ns -setup_margin $setup_margin_ns
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt

estimate_parasitics -global_routing
report_corners "Global route repaired"

# Antennas
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement -verbose
check_antennas -report_file $build/reports/antennas_groute.txt
global_connect

report_design_area
write_db $build/9_groute.odb
