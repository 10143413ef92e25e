# Floorplan and scan targets on a placed database (openroad)
source [file join [file dirname [info script]] .. flow open.tcl]

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set report [open $::env(REPORT) w]
set failures 0

# ROUTED=1 names a routed database (an ECO's, which has no placed database
# of its own). Utilization, a placement target, is then given but not
# judged, since the clock tree and repairs add to it, and signal wires are
# left to the sign-off routing check.
set routed_allowed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED) eq "1"}]

proc result {ok item text} {
    global report failures
    set line [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
    puts $report $line
    puts $line
    if {!$ok} { incr failures }
}

proc utilization_result {ok item text} {
    global report routed_allowed
    if {!$routed_allowed} {
        result $ok $item $text
        return
    }
    set line [format "%-4s %-28s %s (placement target, not judged on a routed database)" INFO $item $text]
    puts $report $line
    puts $line
}

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set dx [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set dy [expr {min($ay2, $by2) - max($ay1, $by1)}]
    return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Flow settings that the targets fix
result [expr {$signal_layer_min eq "Metal1" && $signal_layer_max eq "Metal5"}] settings_layers \
    "signal layers $signal_layer_min to $signal_layer_max, target Metal1 to Metal5"
result [expr {$macro_spacing_um == 20.0}] settings_macro_spacing "$macro_spacing_um um, target 20 um"
result [expr {$scan_smp_chains == 7 && $scan_reg_chain == 7}] settings_chains \
    "$scan_smp_chains clk_smp chains and reg_clk chain $scan_reg_chain, target 7 and 7"

set die [box_list [$block getDieArea]]
set core [box_list [$block getCoreArea]]
lassign $core core_x1 core_y1 core_x2 core_y2
lassign $die die_x1 die_y1 die_x2 die_y2
set halo [dbu $macro_halo_um]

# Outline: margins, row and site grid, aspect ratio
set margins [list [expr {$core_x1 - $die_x1}] [expr {$core_y1 - $die_y1}] \
    [expr {$die_x2 - $core_x2}] [expr {$die_y2 - $core_y2}]]
set margin_target [list [dbu $margin_short_um] [dbu $margin_long_um] [dbu $margin_short_um] [dbu $margin_long_um]]
result [expr {$margins eq $margin_target}] outline_margins \
    "west, south, east, north [join [lmap margin $margins {microns $margin}] {, }] um, target $margin_short_um and $margin_long_um um"

set core_width [expr {$core_x2 - $core_x1}]
set core_height [expr {$core_y2 - $core_y1}]
set site [dbu $site_width]
set row [dbu $row_height]
result [expr {$core_width % $site == 0 && $core_height % $row == 0}] outline_grid \
    [format "core %.2f x %.2f um, %g sites of %.2f um by %g rows of %.2f um" [microns $core_width] \
        [microns $core_height] [expr {double($core_width) / $site}] $site_width \
        [expr {double($core_height) / $row}] $row_height]

# The floorplan fits the width to the height after rounding the height to
# rows, so only the site rounding shows: the width exceeds the ratio times
# the height by less than one site.
set die_height [expr {$die_y2 - $die_y1}]
set excess [expr {$die_x2 - $die_x1 - $die_aspect_ratio * $die_height}]
set aspect_tolerance [expr {double($site) / $die_height}]
result [expr {$excess >= 0 && $excess <= $site}] outline_aspect \
    [format "%.5f to 1, target %.5f to %.5f (one site over the die height)" \
        [expr {double($die_x2 - $die_x1) / $die_height}] $die_aspect_ratio [expr {$die_aspect_ratio + $aspect_tolerance}]]

# Starting utilization: the synthesized area, macros included, over the
# core. Rounding adds less than a row to the height and less than ratio
# rows and a site to the width, which sets the lower bound.
set stat_file [file join $build reports synth_stat.txt]
set synth_area ""
if {[file readable $stat_file]} {
    set channel [open $stat_file]
    set stat [read $channel]
    close $channel
    foreach {line module area} [regexp -all -inline -line {Chip area for module '\\?([^']+)': +(\S+)} $stat] {
        if {$module eq $design && [string is double -strict $area]} { set synth_area $area }
    }
}
if {![file readable $stat_file]} {
    result 0 outline_utilization "cannot read $stat_file"
} elseif {$synth_area eq ""} {
    result 0 outline_utilization "no chip area of $design in $stat_file"
} else {
    set core_area_um2 [expr {[microns $core_width] * [microns $core_height]}]
    set lowest_utilization [expr {$core_utilization * ([microns $core_width] - $die_aspect_ratio * $row_height - $site_width)
        * ([microns $core_height] - $row_height) / $core_area_um2}]
    set start_utilization [expr {$synth_area / $core_area_um2}]
    result [expr {$start_utilization >= $lowest_utilization && $start_utilization <= $core_utilization}] outline_utilization \
        [format "%.2f%% at the start, %.0f um2 synthesized in %.0f um2 of core, target %.2f%% to %.2f%%" \
            [expr {100 * $start_utilization}] $synth_area $core_area_um2 [expr {100 * $lowest_utilization}] \
            [expr {100 * $core_utilization}]]
}

# Macros: bank groups, orientation, flush edges and spacing
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $sram_master} {
        if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
            result 0 macro_name "[$inst getName] carries no bank number"
            continue
        }
        dict set macros $bank $inst
    } elseif {![$master isBlock] && ![$master isFiller]} {
        lappend cells $inst
    }
}
result [expr {[dict size $macros] == 16}] macro_count "[dict size $macros] banks, target 16"

set keepouts {}
set macro_area 0.0
foreach bank [lsort -integer [dict keys $macros]] {
    set inst [dict get $macros $bank]
    set box [box_list [$inst getBBox]]
    lassign $box x1 y1 x2 y2
    set macro_area [expr {$macro_area + double($x2 - $x1) * ($y2 - $y1)}]
    lappend keepouts [list [expr {max($x1 - $halo, $core_x1)}] [expr {max($y1 - $halo, $core_y1)}] \
        [expr {min($x2 + $halo, $core_x2)}] [expr {min($y2 + $halo, $core_y2)}]]
    set group [expr {$bank / 4}]
    set north [expr {$group < 2}]
    set east [expr {$group % 2}]
    set orient [$inst getOrient]
    set want [expr {$north ? "R0" : "MX"}]
    set flush [expr {$north ? $y2 == $core_y2 : $y1 == $core_y1}]
    set inside [expr {$x1 >= $core_x1 && $y1 >= $core_y1 && $x2 <= $core_x2 && $y2 <= $core_y2}]
    set ok [expr {$orient eq $want && $flush && $inside && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    result $ok "macro_bank_$bank" "$orient at ([microns $x1], [microns $y1]), target $want flush with the [expr {$north ? "north" : "south"}] core edge"
    set position [expr {$bank % 4}]
    if {$position == 0 && !$east} {
        result [expr {$x1 == $core_x1}] "macro_group_$group" "west group starts at [microns $x1] um, core at [microns $core_x1] um"
    }
    if {$position == 3 && $east} {
        result [expr {$core_x2 - $x2 < [dbu $site_width]}] "macro_group_$group" "east group ends [microns [expr {$core_x2 - $x2}]] um inside the core edge"
    }
    if {$position > 0} {
        set left [box_list [[dict get $macros [expr {$bank - 1}]] getBBox]]
        set spacing [microns [expr {$x1 - [lindex $left 2]}]]
        result [expr {abs($spacing - $macro_spacing_um) < 0.01}] "macro_spacing_$bank" "$spacing um to bank [expr {$bank - 1}], target $macro_spacing_um um"
    }
}

# Keep-outs: no cell inside a macro or its halo
set intruders 0
foreach inst $cells {
    set box [box_list [$inst getBBox]]
    foreach keepout $keepouts {
        if {[overlap $box $keepout] > 0} {
            incr intruders
            if {$intruders <= 5} { puts "Cell [$inst getName] lies in a macro keep-out" }
            break
        }
    }
}
result [expr {$intruders == 0}] keepouts "$intruders cells inside macro halos of $macro_halo_um um"

# SRAM read path: each capture flop within 50 um of its macro's A_DOUT pin
set capture_limit_um 50.0
set capture_worst 0.0
set capture_count 0
set capture_far 0
dict for {bank inst} $macros {
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set flop ""
        foreach load [[$iterm getNet] getITerms] {
            if {[string match *capture_q* [[$load getInst] getName]]} { set flop $load }
        }
        if {$flop eq ""} {
            incr capture_far
            puts "No capture flop on [$inst getName]/[[$iterm getMTerm] getName]"
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        lassign [$flop getAvgXY] found flop_x flop_y
        set distance [microns [expr {abs($pin_x - $flop_x) + abs($pin_y - $flop_y)}]]
        set capture_worst [expr {max($capture_worst, $distance)}]
        incr capture_count
        if {$distance > $capture_limit_um} {
            incr capture_far
            puts [format "Capture flop %s is %.1f um from its pin" [[$flop getInst] getName] $distance]
        }
    }
}
result [expr {$capture_count == 256 && $capture_far == 0}] capture_distance \
    [format "%d capture flops, worst %.1f um from the A_DOUT pin, %d over the target of %.0f um" \
        $capture_count $capture_worst $capture_far $capture_limit_um]

# Utilization, overall and by region. A region's free area leaves out the
# macros and their halos.
proc utilization {region} {
    global cells keepouts
    lassign $region x1 y1 x2 y2
    set area [expr {double($x2 - $x1) * ($y2 - $y1)}]
    foreach keepout $keepouts {
        set area [expr {$area - [overlap $region $keepout]}]
    }
    set used 0.0
    foreach inst $cells {
        set used [expr {$used + [overlap [box_list [$inst getBBox]] $region]}]
    }
    return [expr {$area > 0 ? $used / $area : 1.0}]
}

set core_area [expr {double($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
set cell_area 0.0
foreach inst $cells {
    set box [box_list [$inst getBBox]]
    set cell_area [expr {$cell_area + double([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
}
set overall [expr {($cell_area + $macro_area) / $core_area}]
utilization_result [expr {$overall <= $region_utilization_limit}] utilization_overall \
    [format "%.1f%% of the core (cells and macros), limit %.0f%%" [expr {100 * $overall}] [expr {100 * $region_utilization_limit}]]

set macro_height [[[dict get $macros 0] getMaster] getHeight]
set group_x2 [lindex [box_list [[dict get $macros 3] getBBox]] 2]
set group_x1 [lindex [box_list [[dict get $macros 4] getBBox]] 0]
set regions [list centre [list [expr {$group_x2 + $halo}] $core_y1 [expr {$group_x1 - $halo}] $core_y2]]
set band_depth [dbu $macro_band_depth_um]
foreach {name first} {north_west 0 north_east 4 south_west 8 south_east 12} {
    set x1 [lindex [box_list [[dict get $macros $first] getBBox]] 0]
    set x2 [lindex [box_list [[dict get $macros [expr {$first + 3}]] getBBox]] 2]
    if {[string match north* $name]} {
        set y2 [expr {$core_y2 - $macro_height - $halo}]
        lappend regions band_$name [list $x1 [expr {$y2 - $band_depth}] $x2 $y2]
    } else {
        set y1 [expr {$core_y1 + $macro_height + $halo}]
        lappend regions band_$name [list $x1 $y1 $x2 [expr {$y1 + $band_depth}]]
    }
}

# Lane regions: the box around the middle 90% of each lane's cells
set lanes [dict create]
foreach inst $cells {
    if {[regexp {^g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
        lassign [$inst getLocation] x y
        dict lappend lanes $lane [list $x $y]
    }
}
result [expr {[dict size $lanes] > 0}] lane_cells "[dict size $lanes] lanes found by name"
foreach lane [lsort -integer [dict keys $lanes]] {
    set points [dict get $lanes $lane]
    set count [llength $points]
    set low [expr {$count / 20}]
    set high [expr {$count - 1 - $count / 20}]
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    lappend regions lane_$lane [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}
foreach {name region} $regions {
    set value [utilization $region]
    lassign $region x1 y1 x2 y2
    utilization_result [expr {$value <= $region_utilization_limit}] utilization_$name \
        [format "%.1f%% in (%.0f %.0f) - (%.0f %.0f) um, limit %.0f%%" [expr {100 * $value}] \
            [microns $x1] [microns $y1] [microns $x2] [microns $y2] [expr {100 * $region_utilization_limit}]]
}

# Lane order: lower lanes west of the rotator, upper lanes east, the middle
# lane of an odd count free. The rotator is placed by its window registers.
# The gather's control delay line is left out, since it sits with the
# sequencer and says nothing of where the data turns.
proc median {values} {
    set values [lsort -integer $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

set rotator_xs {}
foreach inst $cells {
    if {[string match u_gather.window* [$inst getName]]} { lappend rotator_xs [lindex [$inst getLocation] 0] }
}
set lane_count [dict size $lanes]
if {![llength $rotator_xs] || !$lane_count} {
    result 0 lane_order "[llength $rotator_xs] rotator cells and $lane_count lanes found by name"
} else {
    set rotator_x [median $rotator_xs]
    set positions {}
    set wrong_side 0
    foreach lane [lsort -integer [dict keys $lanes]] {
        set x [median [lmap point [dict get $lanes $lane] {lindex $point 0}]]
        set side [expr {$lane < $lane_count / 2 ? "west" : $lane >= ($lane_count + 1) / 2 ? "east" : "free"}]
        if {($side eq "west" && $x >= $rotator_x) || ($side eq "east" && $x <= $rotator_x)} { incr wrong_side }
        lappend positions [format "lane %d %.1f um (%s)" $lane [microns $x] $side]
    }
    result [expr {$wrong_side == 0}] lane_order [format "median x: rotator %.1f um, %s, %d on the wrong side" \
        [microns $rotator_x] [join $positions ", "] $wrong_side]
}

# Pin sides and the sample bus order
proc pin_box {bterm} {
    set pins [$bterm getBPins]
    if {![llength $pins]} { return {} }
    return [box_list [[lindex $pins 0] getBBox]]
}

proc edge_of {box} {
    global die_x1 die_y1 die_x2 die_y2
    lassign $box x1 y1 x2 y2
    if {$y1 == $die_y1} { return south }
    if {$y2 == $die_y2} { return north }
    if {$x1 == $die_x1} { return west }
    if {$x2 == $die_x2} { return east }
    return inside
}

set sample_bus [list smp_valid]
set bits {}
foreach bterm [$block getBTerms] {
    if {[regexp {^smp_data\[(\d+)\]$} [$bterm getName] -> bit]} { lappend bits $bit }
}
foreach bit [lsort -integer $bits] { lappend sample_bus "smp_data\[$bit\]" }
set misplaced 0
set previous -1
foreach name $sample_bus {
    set box [pin_box [$block findBTerm $name]]
    if {$box eq "" || [edge_of $box] ne "south" || [lindex $box 0] <= $previous} {
        incr misplaced
        puts "Sample bus pin $name is off the south edge or out of order"
        continue
    }
    set previous [lindex $box 0]
}
result [expr {$misplaced == 0}] pins_sample_bus "[llength $sample_bus] pins, $misplaced off the south edge or out of order"

set bus_width [expr {16 * $lane_count}]
set south_pins 0
foreach bterm [$block getBTerms] {
    set box [pin_box $bterm]
    if {[string match smp_* [$bterm getName]] && $box ne "" && [edge_of $box] eq "south"} { incr south_pins }
}
set expected [list smp_valid]
for {set bit 0} {$bit < $bus_width} {incr bit} { lappend expected "smp_data\[$bit\]" }
set missing 0
foreach name $expected {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [pin_box $bterm] eq "" || [edge_of [pin_box $bterm]] ne "south"} { incr missing }
}
result [expr {$south_pins == $bus_width + 1 && $missing == 0}] pins_sample_count \
    "$south_pins sample bus pins on the south edge, target [expr {$bus_width + 1}] for $lane_count lanes (smp_valid and smp_data\[[expr {$bus_width - 1}]:0\]), $missing of these missing"

set misplaced 0
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set name [$bterm getName]
    if {[string match smp_* $name]} continue
    set want [expr {[string match load_* $name] || [string match csr_* $name] ? "north" : "west"}]
    set box [pin_box $bterm]
    if {$box eq "" || [edge_of $box] ne $want} {
        incr misplaced
        puts "Pin $name is not on the $want edge"
    }
}
result [expr {$misplaced == 0}] pins_sides "$signal_pins signal pins, $misplaced on the wrong edge"

# Supply taps: VDD and VSS side by side on TopMetal1 at W/6, W/2 and 5W/6
# of both long edges
set die_width [expr {$die_x2 - $die_x1}]
set pair_pitch [dbu [expr {$tm1_strap_width_um + $tm1_strap_spacing_um}]]
set taps_ok 1
set tap_count 0
foreach {name offset} [list VDD [expr {-$pair_pitch / 2}] VSS [expr {$pair_pitch / 2}]] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set taps_ok 0
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            incr tap_count
            set centre [expr {([$box xMin] + [$box xMax]) / 2 - $offset}]
            set edge [edge_of [box_list $box]]
            set fraction [expr {6.0 * ($centre - $die_x1) / $die_width}]
            if {[[$box getTechLayer] getName] ne "TopMetal1" || $edge ni {north south}
                || abs($fraction - round($fraction)) * $die_width / 6.0 > [dbu 1.0]
                || round($fraction) ni {1 3 5}} {
                set taps_ok 0
                puts "Tap pin of $name at [microns [$box xMin]] um on the $edge edge is out of place"
            }
        }
    }
}
result [expr {$taps_ok && $tap_count == 12}] supply_taps "$tap_count TopMetal1 tap pins, target 12 at W/6, W/2 and 5W/6 of both long edges"

# Signal layers: pins and any signal wiring between Metal1 and Metal5, and
# nothing at all on TopMetal2
set lowest [[$tech findLayer $signal_layer_min] getRoutingLevel]
set highest [[$tech findLayer $signal_layer_max] getRoutingLevel]
set stray 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level < $lowest || $level > $highest} { incr stray }
        }
    }
}
# Signal wiring is judged after routing, so a routed database cannot pass
# here unless ROUTED is set
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr routed }
}
set topmetal2 [$tech findLayer TopMetal2]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $topmetal2} { incr stray }
        }
    }
}
result [expr {$stray == 0 && ($routed == 0 || $routed_allowed)}] signal_layers \
    "$stray signal pins or shapes outside $signal_layer_min to $signal_layer_max or on TopMetal2, $routed nets routed"

# Scan chains, traced through the database from scan_in to scan_out. Repair
# buffers on a chain are followed.
proc chain_step {net} {
    global scan_data_pin scan_flop_pattern
    set queue [list $net]
    set seen {}
    while {[llength $queue] && [llength $seen] < 64} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || $net in $seen} continue
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq $scan_data_pin && [string match $scan_flop_pattern $master]} {
                return [list flop $inst]
            }
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend queue [$output getNet] }
                }
            }
        }
    }
    return {}
}

set on_chain [dict create]
set chain_count 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set net [$bterm getNet]
    set flops {}
    set domains {}
    set reached ""
    while {1} {
        lassign [chain_step $net] kind object
        if {$kind eq "port"} { set reached $object }
        if {$kind ne "flop" || [dict exists $on_chain $object]} break
        dict set on_chain $object $chain
        lappend flops $object
        dict set domains [clock_source [$object findITerm CLK]] 1
        set net [[$object findITerm $scan_output_pin] getNet]
    }
    incr chain_count
    set domain_list [dict keys $domains]
    set want [expr {$chain == $scan_reg_chain ? "reg_clk" : "clk_smp"}]
    set last [expr {[llength $flops] ? [[lindex $flops end] getName] : ""}]
    set ends_on_sync [string match $sync_first_stage_pattern $last]
    set ok [expr {$reached eq "scan_out\[$chain\]" && $domain_list eq [list $want] && !$ends_on_sync
        && ([llength $flops] <= $scan_max_length || $chain == $scan_reg_chain)}]
    result $ok "scan_chain_$chain" "[llength $flops] flops on $domain_list to '$reached', last $last"
}
set scan_flops 0
set enable_faults 0
foreach inst $cells {
    if {![string match $scan_flop_pattern [[$inst getMaster] getName]]} continue
    incr scan_flops
    if {[clock_source [$inst findITerm $scan_enable_pin]] ne "scan_en"} { incr enable_faults }
}
set plain 0
foreach inst $cells {
    set master [$inst getMaster]
    if {[$master isSequential] && [string match sg13g2_df* [$master getName]]} { incr plain }
}
result [expr {$chain_count == $scan_smp_chains + 1}] scan_chain_count "$chain_count chains, target [expr {$scan_smp_chains + 1}]"
result [expr {[dict size $on_chain] == $scan_flops && $plain == 0 && $enable_faults == 0}] scan_coverage \
    "[dict size $on_chain] of $scan_flops scan flops on chains, $plain flops without scan, $enable_faults scan enables off scan_en"

close $report
if {$failures} {
    error "$failures floorplan or scan targets missed"
}
puts "Floorplan check passed"
