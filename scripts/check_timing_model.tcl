# Port timing of the routed block by STA, in the terms of its Liberty model,
# for scripts/check_timing_model.py to compare. Inputs from the environment:
# ODB, CORNER (slow, typ or fast), SPEF, SDC (the model's constraints), LOAD
# (pF on every output) and OUT.
source [file dirname [info script]]/../flow/settings.tcl
set_thread_count $threads

set corner_libs [dict create \
    slow [list $slow_cell_lib $slow_sram_lib] \
    typ [list $typ_cell_lib $typ_sram_lib] \
    fast [list $fast_cell_lib $fast_sram_lib]]
foreach lib [dict get $corner_libs $::env(CORNER)] {
    read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# The model's constraints less what write_timing_model sets aside: port
# delays, port loads and derates
set handle [open $::env(SDC)]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set kept {}
foreach line [split $text \n] {
    if {[regexp {^\s*(set_input_delay|set_output_delay|set_load|set_timing_derate)\M} $line]} continue
    lappend kept $line
}
set sdc $::env(OUT).sdc
set handle [open $sdc w]
puts $handle [join $kept \n]
close $handle
read_sdc $sdc

# The model carries no clock uncertainty
set_clock_uncertainty 0 [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        lappend clock_ports [get_full_name $port]
    }
}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend data_inputs $port
    }
}

# The model times a reset's release against its clock, as the chip will.
# The block's own bound on the reset pins ignores clock latency, so it is
# taken off here.
foreach port $data_inputs {
    unset_path_exceptions -setup -from $port
}

proc ns {seconds} {
    return [format %.5f [sta::time_sta_ui $seconds]]
}

# Launch clock and edge of a path, from its tag
proc launch {path_end} {
    set tag [[[$path_end path] start_path] tag]
    return [list [lindex $tag 3] [expr {[lindex $tag 4] eq "^" ? "rising" : "falling"}]]
}

set handle [open $::env(OUT) w]
set_load $::env(LOAD) [all_outputs]
set previous ""
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    if {$previous ne ""} {
        unset_input_delay -clock $previous $data_inputs
        unset_output_delay -clock $previous [all_outputs]
    }
    set_input_delay 0 -clock $clock $data_inputs
    set_output_delay 0 -clock $clock [all_outputs]
    set previous $clock

    # Setup and hold at each input, the worst endpoint of each capture edge
    foreach port $data_inputs {
        foreach edge {rise fall} {
            set values {}
            foreach {check path_delay} {setup max hold min} {
                foreach path_end [find_timing_paths -${edge}_from $port -path_delay $path_delay \
                                      -group_path_count 100 -endpoint_path_count 1] {
                    if {[$path_end is_unconstrained] || [$path_end target_clk] eq "NULL"} continue
                    if {[get_name [$path_end target_clk]] ne $name} continue
                    set capture_edge [$path_end target_clk_edge]
                    set edge_time [sta::time_sta_ui [$capture_edge time]]
                    set capture [expr {$edge_time > 0 ? $edge_time : $period}]
                    set slack [ns [$path_end slack]]
                    if {$check eq "setup"} {
                        set value [expr {$capture - $slack}]
                    } else {
                        set value [expr {-$slack - ($capture - $period)}]
                    }
                    set key "${check}_[expr {[$capture_edge transition] eq "^" ? "rising" : "falling"}]"
                    if {![dict exists $values $key] || $value > [dict get $values $key]} {
                        dict set values $key $value
                    }
                }
            }
            dict for {key value} $values {
                puts $handle [format "%s %s %s %s %.5f" $key [get_full_name $port] $name $edge $value]
            }
        }
    }

    # Clock to output, the latest path from a register of this clock
    foreach port [all_outputs] {
        foreach edge {rise fall} {
            set values {}
            foreach path_end [find_timing_paths -${edge}_to $port -path_delay max \
                                  -group_path_count 100 -endpoint_path_count 1] {
                if {[$path_end is_unconstrained]} continue
                lassign [launch $path_end] launch_clock launch_edge
                if {$launch_clock ne $name} continue
                set value [ns [$path_end data_arrival_time]]
                if {$launch_edge eq "falling"} {
                    set value [expr {$value - $period / 2.0}]
                }
                set key "${launch_edge}_edge"
                if {![dict exists $values $key] || $value > [dict get $values $key]} {
                    dict set values $key $value
                }
            }
            dict for {key value} $values {
                puts $handle [format "%s %s %s %s %.5f" $key [get_full_name $port] $name $edge $value]
            }
        }
    }

    # Insertion delay of the clock, earliest and latest register clock pin
    foreach edge {rise fall} edge_time [lmap time [$clock waveform] {sta::time_sta_ui $time}] {
        set earliest ""
        set latest ""
        foreach pin [get_pins -quiet [all_registers -clock $name -clock_pins]] {
            set late [get_property $pin arrival_max_$edge]
            set early [get_property $pin arrival_min_$edge]
            if {$late eq "" || abs($late) > 1e6} continue
            if {$latest eq "" || $late > $latest} { set latest $late }
            if {$earliest eq "" || $early < $earliest} { set earliest $early }
        }
        if {$latest eq ""} {
            error "check_timing_model.tcl: no register clock pin of $name has an arrival"
        }
        foreach port [get_property $clock sources] {
            puts $handle [format "max_clock_tree_path %s %s %s %.5f" [get_full_name $port] $name $edge \
                [expr {$latest - $edge_time}]]
            puts $handle [format "min_clock_tree_path %s %s %s %.5f" [get_full_name $port] $name $edge \
                [expr {$earliest - $edge_time}]]
        }
    }
}
close $handle
puts "check_timing_model.tcl: arcs of [llength [all_clocks]] clocks written to $::env(OUT)"
