# Paths from the BIST engine's busy and enable registers, on a routed
# database with extracted parasitics (openroad; ODB, MODE, SPEF_SLOW and
# SPEF_FAST from the environment)
source [file join [file dirname [info script]] .. flow open_corners.tcl]

read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $flow_dir/sdc/$::env(MODE).sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

foreach register {bist_busy_reg bist_en_reg} {
    set ends [find_timing_paths -from [get_pins $register/Q] -path_delay max -scenes slow \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $ends]} {
        error "no timed path from $register/Q in mode $::env(MODE)"
    }
    set worst 1e9
    foreach path_end $ends {
        set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
    }
    puts [format "%s/Q: %d endpoints timed for setup at the slow corner, worst slack %.3f ns" \
        $register [llength $ends] $worst]
    report_checks -from [get_pins $register/Q] -path_delay max -scenes slow -group_path_count 3 -format end -digits 3
    report_checks -from [get_pins $register/Q] -path_delay min -scenes fast -group_path_count 3 -format end -digits 3
}
