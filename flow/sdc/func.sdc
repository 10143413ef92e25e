# Functional mode
set clk_smp_period 8.695
set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks.sdc

# Scan enable low, so every flop captures its functional input
set_case_analysis 0 [get_ports scan_en]
# Test mode low, so the resets pass through their synchronizers
set_case_analysis 0 [get_ports test_mode]
source $sdc_dir/ports.sdc
