# Order of the clk_smp reset's assertion at the register port crossing: from
# the rst_smp_n pin, the latest arrival at the acknowledge's D input must come
# before the earliest arrival at any read data flop's D input, by their setup
# and hold times. Then a read acknowledged at an edge took read data that the
# reset had not yet changed. Inputs from the environment: ODB, CORNER (slow
# or fast), REPORT, and SPEF (optional; without it the parasitics are
# estimated from the placement).
source [file dirname [info script]]/../flow/settings.tcl
set_thread_count $threads

set corner $::env(CORNER)
if {$corner eq "slow"} {
    read_liberty $slow_cell_lib
    read_liberty $slow_sram_lib
} elseif {$corner eq "fast"} {
    read_liberty $fast_cell_lib
    read_liberty $fast_sram_lib
} else {
    error "check_reset_order: unknown corner $corner"
}
read_db $::env(ODB)
source $rc_script
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

# The reset's assertion reaches flop outputs through their clear arcs
set sta_preset_clear_arcs_enabled 1
create_clock -name clk_smp -period 8.695 [get_ports clk_smp]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set pin [get_ports rst_smp_n]
set ack [get_pins u_csr_sync.ack_q_reg/D]
set rdata [get_pins {u_csr_sync.rdata_smp_q*_reg/D}]
if {[llength $ack] != 1 || [llength $rdata] == 0} {
    puts "FAIL check_reset_order: acknowledge or read data flops not found"
    exit 1
}

# A bound far above any arrival, so that each slack gives the arrival
set bound 100.0
set_max_delay $bound -from $pin -to $ack
set_min_delay 0.0 -from $pin -to $rdata

# Latest arrival at the acknowledge plus its setup, and earliest arrival at
# the read data less its hold. A path end lasts only until the next search.
set late [lindex [find_timing_paths -from $pin -to $ack -path_delay max -group_path_count 1] 0]
if {$late eq ""} {
    puts "FAIL check_reset_order: no path from rst_smp_n to the acknowledge"
    exit 1
}
set ack_time [expr {$bound - [sta::time_sta_ui [$late slack]]}]
set early [lindex [find_timing_paths -from $pin -to $rdata -path_delay min -group_path_count 1] 0]
if {$early eq ""} {
    puts "FAIL check_reset_order: no path from rst_smp_n to the read data"
    exit 1
}
set rdata_time [sta::time_sta_ui [$early slack]]
set rdata_name [get_full_name [$early pin]]
set margin [expr {$rdata_time - $ack_time}]
set status [expr {$margin >= 0.0 ? "PASS" : "FAIL"}]

set handle [open $::env(REPORT) w]
puts $handle "corner $corner"
puts $handle [format "acknowledge %.3f ns with setup, u_csr_sync.ack_q_reg/D" $ack_time]
puts $handle [format "read data %.3f ns less hold, %s" $rdata_time $rdata_name]
puts $handle [format "%s margin %.3f ns" $status $margin]
close $handle
report_checks -from $pin -to $ack -path_delay max -digits 3
report_checks -from $pin -to $rdata -path_delay min -digits 3
puts [format "%s rst_smp_n order at the $corner corner: acknowledge %.3f ns, read data %.3f ns, margin %.3f ns" \
          $status $ack_time $rdata_time $margin]
if {$status ne "PASS"} {
    exit 1
}
