# Timing ECO on the routed database, with slack from extracted wires
source [file dirname [info script]]/open_corners.tcl

set eco_dir $build/eco
file mkdir $eco_dir $build/reports

proc read_constraints {} {
    global flow_dir
    set ::clock_tree_built 1
    read_sdc $flow_dir/sdc/func.sdc
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports {scan_en test_mode}]
}

source $flow_dir/extraction.tcl

# Driving cell of the pin that is closest to, or furthest over, its slew
# or capacitance limit. OpenSTA's list of violators leaves out a pin that is
# over by a fraction of a femtofarad, so the worst pin is read from the
# verbose report instead.
proc worst_limit_driver {check report} {
    report_check_types -max_$check -verbose > $report
    set handle [open $report]
    set text [read $handle]
    close $handle
    if {![regexp -line {^Pin (\S+) } $text -> pin]} {
        error "no pin in $report"
    }
    set sta_pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
    if {[llength $sta_pin] != 1} {
        error "no instance pin $pin, listed in $report"
    }
    return [[[[sta::sta_to_db_pin $sta_pin] getNet] getFirstOutput] getInst]
}

proc limit_margin {check} {
    return [sta::max_${check}_check_slack_limit]
}

# Extraction session. Extraction rewrites the wires that it reads, so it
# never runs in the session that routes or writes a database. EXTRACT names
# the database and the label of its parasitics and report lines.
if {[info exists ::env(EXTRACT)]} {
    lassign $::env(EXTRACT) odb label
    read_db $odb
    read_constraints
    extract_corners $eco_dir/$label {slow fast}
    foreach corner {slow fast} {
        read_spef -corner $corner $eco_dir/${label}_$corner.spef
    }
    report_corners "ECO $label"
    foreach check {slew capacitance} {
        set margin [limit_margin $check]
        puts [format "ECO %s: worst %s slack %.1f%% of its limit" $label $check [expr {100.0 * $margin}]]
        if {$label eq "after" && $margin < 0} {
            worst_limit_driver $check $build/reports/eco_${check}_after.txt
            error "a pin is still over its $check limit, see $build/reports/eco_${check}_after.txt"
        }
    }
    exit
}

read_db $build/10_route.odb
read_constraints
source $rc_script
set_dont_use $dont_use_cells
foreach corner {slow fast} {
    read_spef -corner $corner $eco_dir/before_$corner.spef
}

# Cells and net pins as routed
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend terms [$bterm getName]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

remove_fillers
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set routed_pins [net_pins $block]

# Repair, with margins for extracted wires
set setup_margin_eco_ns 0.05
set hold_margin_eco_ns 0.05
set_routing_layers -signal $route_layer_min-$signal_layer_max
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
# Drivers within 5% of their slew or capacitance limit on the extracted
# wires take the next drive strength, one at a time from the worst.
# Antenna diodes and detailed routing can take a net that was repaired on
# estimates just over its limit (300.3 fF against 300 in run 08).
# repair_design is not used here: it counts antenna diodes as fanout and
# buffers nets that no limit binds, and the new nets then broke the
# capacitance limit themselves.
set upsized {}
foreach check {slew capacitance} {
    while {[limit_margin $check] < 0.05 && [llength $upsized] < 50} {
        set driver [worst_limit_driver $check $build/reports/eco_${check}_repair.txt]
        if {![regexp {^(.+)_(\d+)$} [[$driver getMaster] getName] -> base drive] || $driver in $upsized} break
        set bigger ""
        foreach stronger {2 4 8 16} {
            set master [[ord::get_db] findMaster ${base}_$stronger]
            if {$stronger > $drive && $master ne "NULL" && "${base}_$stronger" ni $dont_use_cells} {
                set bigger $master
                break
            }
        }
        if {$bigger eq ""} break
        $driver swapMaster $bigger
        lappend upsized $driver
    }
    puts [format "ECO: worst %s slack %.1f%% of its limit after upsizing" $check [expr {100.0 * [limit_margin $check]}]]
}
puts "ECO: [llength $upsized] drivers upsized for slew or capacitance"
# Setup is repaired by sizing alone. On a routed database the resizer
# builds its buffer trees from the stored guides, and it stops with
# RSZ-0074 where a net's guides do not reach all of its pins.
repair_timing -setup -setup_margin $setup_margin_eco_ns -skip_pin_swap -skip_buffering \
    -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin_eco_ns -setup_margin $setup_margin_eco_ns

# Only new and resized cells are legalized. The rest are locked for the
# duration, so that their wires stay valid.
set locked {}
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} continue
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set added [expr {[llength [$block getInsts]] - [dict size $masters]}]
puts "ECO: $added cells added, $resized resized"

# Old wires of every net whose pins changed or moved. The resizer drops
# most of them as it edits, and the rest go here.
set changed 0
set unrouted 0
dict for {name terms} [net_pins $block] {
    if {[dict exists $routed_pins $name] && [dict get $routed_pins $name] eq $terms} continue
    incr changed
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
    }
}
puts "ECO: $changed nets changed, $unrouted of them still had their wires"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

# Detailed route and antennas, as in the route stage
set route_arguments [list -droute_end_iter $route_iterations -output_drc $build/reports/eco_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
    detailed_route {*}$route_arguments
}
check_antennas -report_file $build/reports/antennas_eco.txt

set violations [drt::detailed_route_num_drvs]
puts "ECO: $violations routing violations"
if {$violations != 0} {
    error "detailed route left $violations violations, listed in $build/reports/eco_drc.rpt"
}

filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $build/11_eco.odb
