# Static IR drop at the typical corner, fed at the twelve tap pins (openroad)
source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

foreach name {ODB OUT REPORT VIRUS_POWER_MW} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
if {![string is double -strict $::env(VIRUS_POWER_MW)] || $::env(VIRUS_POWER_MW) <= 0} {
    error "VIRUS_POWER_MW is not a power: '$::env(VIRUS_POWER_MW)'"
}
set virus_power_mw $::env(VIRUS_POWER_MW)
if {![file exists $::env(ODB)]} {
    error "no database at $::env(ODB)"
}
set out $::env(OUT)
file mkdir $out $out/runs

read_db $::env(ODB)
read_liberty $typ_cell_lib
read_liberty $typ_sram_lib
read_sdc [file join [file dirname [info script]] .. flow sdc func.sdc]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Kit resistances from the technology LEF, in ohm per square or per cut.
# They are read from the file because the flow's set_layer_rc calls also
# overwrite the values kept in the database.
set nominal {}
set channel [open $tech_lef]
set layer_name ""
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer_name $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer_name} {
        set layer_name ""
    } elseif {$layer_name ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> value]} {
        dict set nominal $layer_name $value
    }
}
close $channel
set layers {}
foreach name {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1} {
    if {![dict exists $nominal $name]} {
        error "no resistance for $name in $tech_lef"
    }
    lappend layers [$tech findLayer $name]
}

# Power. Placement parasitics need the platform's layer values, which are
# then cleared so that the grid is solved with the kit's resistances.
source $rc_script
estimate_parasitics -placement
set_power_activity -input -activity $ir_input_activity
report_power
set design_mw [expr {[lindex [sta::design_power [sta::cmd_scene]] 3] * 1e3}]

foreach layer $layers {
    if {[$layer getType] eq "ROUTING"} {
        set_layer_rc -layer [$layer getName] -resistance 0
    } else {
        set_layer_rc -via [$layer getName] -resistance 0
    }
}

# Cells added after the last global_connect of the flow (the clock tree
# and its hold buffers, until global route) would draw no current, so they
# are connected here, and counted in the report.
proc floating_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr count
                break
            }
        }
    }
    return $count
}
set connected [floating_cells]
global_connect
if {[floating_cells] > 0} {
    error "[floating_cells] cells still have a supply pin on no net"
}

# Grid checks. A floating shape or missing tap stops the analysis here.
foreach net {VDD VSS} {
    check_power_grid -net $net
}
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Worst point of a voltage file, as drop in mV, instance, x and y. The
# worst node always carries a load, so the cell terminals in the file hold it.
proc worst_point {file net} {
    global supply_voltage
    set channel [open $file]
    gets $channel header
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
        error "unexpected header in $file: $header"
    }
    set worst -1.0
    set place {}
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6} {
            error "unparsed line in $file: $line"
        }
        lassign $fields instance terminal layer x y voltage
        set drop [expr {$net eq "VDD" ? $supply_voltage - $voltage : $voltage}]
        if {$drop > $worst} {
            set worst $drop
            set place [list $instance $x $y]
        }
    }
    close $channel
    if {$place eq ""} {
        error "no points in $file"
    }
    return [list [expr {$worst * 1e3}] {*}$place]
}

# One solve, with the named layers at a thousandth of their resistance.
# Returns the worst drop in mV and the power that the solver loaded in mW.
proc solve {net name scaled args} {
    global tech nominal layers out
    foreach layer_name [lmap layer $layers {$layer getName}] {
        set factor [expr {$layer_name in $scaled ? 1e-3 : 1.0}]
        [$tech findLayer $layer_name] setResistance [expr {[dict get $nominal $layer_name] * $factor}]
    }
    set voltage_file $out/runs/$net.$name.csv
    file delete $voltage_file
    if {$name eq "taps"} {
        set_debug_level PSM resistance 1
    }
    set command [list analyze_power_grid -net $net -voltage_file $voltage_file {*}$args]
    tee -variable text $command
    set_debug_level PSM resistance 0
    if {![regexp {Total power\s*:\s*(\S+) W} $text -> power]} {
        error "no IR report for $net ($name)"
    }
    if {![file exists $voltage_file]} {
        error "no voltage file for $net ($name)"
    }
    set drop [lindex [worst_point $voltage_file $net] 0]
    set power [expr {$power * 1e3}]
    puts [format "IR %s %-14s %8.3f mV at %.1f mW" $net $name $drop $power]
    return [list $drop $power]
}

# Feed points at the ends of every TopMetal1 strap, at the core edge, for
# the runs that leave out the edge bars and taps
set core [$block getCoreArea]
set topmetal1 [$tech findLayer TopMetal1]
foreach net {VDD VSS} {
    set points [open $out/runs/$net.straps.vsrc w]
    set voltage [expr {$net eq "VDD" ? $supply_voltage : 0.0}]
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $topmetal1} continue
            if {[$box yMin] > [$core yMin] || [$box yMax] < [$core yMax]} continue
            set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set width [microns [$box getDX]]
            foreach y [list [$core yMin] [$core yMax]] {
                puts $points [format "%.3f,%.3f,%.3f,%.3f" $x [microns $y] $width $voltage]
            }
        }
    }
    close $points
}

# Layer groups for the breakdown
set upper_stack {TopVia1 Metal5 Via4 Metal4 Via3 Metal3 Via2 Metal2 Via1}
set groups [dict create \
    TopMetal1 {TopMetal1} \
    TopVia1 {TopVia1} \
    Metal5 {Metal5} \
    stack {Via4 Metal4 Via3 Metal3 Via2 Metal2 Via1} \
    Metal1 {Metal1}]

set results {}
foreach net {VDD VSS} {
    dict set results $net taps [solve $net taps {}]
    file copy -force $out/runs/$net.taps.csv $out/$net.voltage.csv
    dict for {group members} $groups {
        dict set results $net $group [solve $net $group $members]
    }
    set vsrc [list -vsrc $out/runs/$net.straps.vsrc]
    dict set results $net straps [solve $net straps {} {*}$vsrc]
    dict set results $net straps_TopMetal1 [solve $net straps_TM1 {TopMetal1} {*}$vsrc]
    dict set results $net straps_stack [solve $net straps_stack $upper_stack {*}$vsrc]
    dict set results $net straps_Metal1 [solve $net straps_M1 {Metal1} {*}$vsrc]
}

# Power of each rail's analysis and the virus power, in mW, for scaling
# the voltage files
set power_file [open $out/power.txt w]
puts $power_file [format "virus %.1f" $virus_power_mw]
foreach net {VDD VSS} {
    puts $power_file [format "%s %.1f" $net [lindex [dict get $results $net taps] 1]]
}
close $power_file

# Report
set report [open $::env(REPORT) w]
puts $report "Per-layer breakdown of static IR drop at the typical corner, vectorless, input activity $ir_input_activity"
puts $report "The sign-off figure is the sign-off run's, with the virus activity. This analysis reads about"
puts $report "twice that and puts its worst point elsewhere, so it serves only to share the drop among layers."
puts $report "Database: $::env(ODB)"
puts $report [format "Design power: %.1f mW (report_power)" $design_mw]
puts $report "Cells connected to the supply nets in this session: $connected"
puts $report "Kit resistances: [join [lmap layer $layers {format "%s %g" [$layer getName] [dict get $nominal [$layer getName]]}] {, }] (ohm per square or per cut)"
puts $report [format "Figures are scaled to the virus power of %.1f mW" $virus_power_mw]
puts $report ""

foreach net {VDD VSS} {
    lassign [dict get $results $net taps] total power
    set per_mw [expr {$total / $power}]
    set at_virus [expr {$per_mw * $virus_power_mw}]
    lassign [worst_point $out/$net.voltage.csv $net] worst instance x y
    puts $report [format "%s: worst drop %.2f mV at %.1f mW, %.3f mV per 100 mW, %.2f mV scaled to the virus power" \
        $net $total $power [expr {$per_mw * 100.0}] $at_virus]
    puts $report [format "     worst point %s at (%s, %s) um" $instance $x $y]
}
puts $report ""

# Breakdown in mV per 100 mW. A part is the fall in worst drop when its
# layers are nearly ideal. The budget parts come from the runs fed at the
# strap ends: the edge part is what the taps, bars and jumpers add to them.
proc per_100mw {net key} {
    global results
    lassign [dict get $results $net $key] drop power
    return [expr {$drop / $power * 100.0}]
}

puts $report "Layers, tap-fed (mV per 100 mW)"
puts $report [format "%-44s %8s %8s" Layers VDD VSS]
dict for {group members} $groups {
    set row [format "%-44s" [join $members {, }]]
    foreach net {VDD VSS} {
        append row [format " %8.3f" [expr {[per_100mw $net taps] - [per_100mw $net $group]}]]
    }
    puts $report $row
}
puts $report ""

set budget_total 0.0
set parts [list \
    "Taps, edge bars and jumpers" $budget_edge_mv {taps straps} \
    "TopMetal1 straps" $budget_tm1_mv {straps straps_TopMetal1} \
    "Metal5 straps and via stacks" $budget_stack_mv {straps straps_stack} \
    "Metal1 rails" $budget_rail_mv {straps straps_Metal1}]
puts $report "Budget, at $virus_power_mw mW (mV per 100 mW, then mV at the virus power)"
puts $report [format "%-30s %7s %8s %8s %8s %8s" Part Budget VDD/100 VSS/100 VDD VSS]
foreach {part budget keys} $parts {
    set row [format "%-30s %7.1f" $part $budget]
    set values {}
    foreach net {VDD VSS} {
        lappend values [expr {[per_100mw $net [lindex $keys 0]] - [per_100mw $net [lindex $keys 1]]}]
    }
    foreach value $values { append row [format " %8.3f" $value] }
    foreach value $values { append row [format " %8.2f" [expr {$value * $virus_power_mw / 100.0}]] }
    if {max([lindex $values 0], [lindex $values 1]) * $virus_power_mw / 100.0 > $budget} {
        append row "  over"
    }
    puts $report $row
    set budget_total [expr {$budget_total + $budget}]
}
set row [format "%-30s %7.1f" Total $budget_total]
foreach net {VDD VSS} { append row [format " %8.3f" [per_100mw $net taps]] }
foreach net {VDD VSS} { append row [format " %8.2f" [expr {[per_100mw $net taps] * $virus_power_mw / 100.0}]] }
puts $report $row
close $report

set channel [open $::env(REPORT)]
puts [read $channel]
close $channel
