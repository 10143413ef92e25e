# Global placement
source [file dirname [info script]]/open.tcl

read_db $build/4_grid.odb
read_sdc $flow_dir/sdc/func.sdc
source $rc_script
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set_dont_use $dont_use_cells

# SRAM capture flops. The macro's read data arrives 6.3 ns after the clock
# at the slow corner, so its wire must stay short. Each capture flop is
# fixed in the first two rows outside its macro's halo, under its own
# A_DOUT pin, before the placer can pull it towards the lanes.
set block [ord::get_db_block]
set halo [dbu $macro_halo_um]
set pitch [dbu $row_height]

proc row_under {block x y} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} {
            return $row
        }
    }
    error "no row at ([microns $x], [microns $y]) um"
}

set fixed 0
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $sram_master} continue
    set box [$macro getBBox]
    set core_y [[$block getCoreArea] yMin]
    if {[$macro getOrient] eq "R0"} {
        set first_y [expr {$core_y + (([$box yMin] - $halo - $core_y) / $pitch - 1) * $pitch}]
        set row_ys [list $first_y [expr {$first_y - $pitch}]]
    } else {
        set first_y [expr {$core_y + (([$box yMax] + $halo - $core_y + $pitch - 1) / $pitch) * $pitch}]
        set row_ys [list $first_y [expr {$first_y + $pitch}]]
    }
    foreach iterm [$macro getITerms] {
        if {![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
        set flop ""
        foreach load [[$iterm getNet] getITerms] {
            if {[string match *capture_q* [[$load getInst] getName]] && [[$load getMTerm] getName] eq "D"} {
                set flop [$load getInst]
            }
        }
        if {$flop eq ""} {
            error "no capture flop on [$macro getName]/A_DOUT\[$bit\]"
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set row [row_under $block $pin_x [lindex $row_ys [expr {$bit % 2}]]]
        set site [[$row getSite] getWidth]
        set row_x [[$row getBBox] xMin]
        set x [expr {$row_x + round(double($pin_x - [[$flop getMaster] getWidth] / 2 - $row_x) / $site) * $site}]
        $flop setOrient [$row getOrient]
        $flop setLocation $x [[$row getBBox] yMin]
        $flop setPlacementStatus FIRM
        incr fixed
    }
}
puts "Capture flops fixed at their macro pins: $fixed"

if {$place_timing_driven} {
    global_placement -density $place_density -routability_driven -timing_driven
} else {
    global_placement -density $place_density -routability_driven
}

# reg_clk registers. The domain's 69 registers sit at the north opening,
# but the placer draws its reset synchronizer to the west pins, 1.1 mm
# away, and the leaf that reaches it breaks the clock slew limit. Registers
# far from the domain's median join the others; the reset input is
# asynchronous and is simply buffered over the distance.
set domain {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" && [clock_source $clock_pin] eq "reg_clk"} {
        lappend domain $inst
    }
}
set xs [lsort -integer [lmap inst $domain {lindex [$inst getLocation] 0}]]
set ys [lsort -integer [lmap inst $domain {lindex [$inst getLocation] 1}]]
set median_x [lindex $xs [expr {[llength $xs] / 2}]]
set median_y [lindex $ys [expr {[llength $ys] / 2}]]
set moved 0
foreach inst $domain {
    lassign [$inst getLocation] x y
    if {abs($x - $median_x) + abs($y - $median_y) > [dbu 200.0]} {
        $inst setLocation $median_x $median_y
        incr moved
    }
}
puts [format "reg_clk registers: %d, %d moved to (%.0f, %.0f) um" [llength $domain] $moved [microns $median_x] [microns $median_y]]

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

write_db $build/5_place.odb
