# Clock trunk and trees, then timing repair at both corners
source [file dirname [info script]]/open_corners.tcl

read_db $build/7_repair.odb
read_sdc $flow_dir/sdc/func.sdc
source $rc_script
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set_dont_use $dont_use_cells

# Repair covers every mode at once. With the scan and test controls free,
# the shift paths get hold repair too.
unset_case_analysis [get_ports {scan_en test_mode}]

# Port buffers and tie cells. Synthesis leaves one tie cell for the reset
# pins of all flops without a reset, over 4,000 loads, so every load gets a
# tie cell of its own.
buffer_ports -inputs -outputs
repair_tie_fanout [lindex $tie_high_cell 0]/[lindex $tie_high_cell 1]
repair_tie_fanout [lindex $tie_low_cell 0]/[lindex $tie_low_cell 1]
global_connect
detailed_placement

set block [ord::get_db_block]
set core [$block getCoreArea]

# clk_smp trunk, from the west pin to the centre of the core. Every sink
# moves to the tap net at its end, which the tree builder starts from.
set clock_port [$block findBTerm clk_smp]
set port_net [$clock_port getNet]
set pin_box [$clock_port getBBox]
set start_x [microns [$core xMin]]
set start_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set centre_x [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set centre_y [microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set trunk_length [expr {$centre_x - $start_x + abs($centre_y - $start_y)}]
set stages [expr {int(ceil($trunk_length / $trunk_spacing_um))}]

set tap_net [odb::dbNet_create $block clk_smp_tap]
$tap_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $tap_net
}

set buffer_master [[ord::get_db] findMaster $trunk_buffer]
set input_net $port_net
set trunk {}
for {set stage 0} {$stage <= $stages} {incr stage} {
    set fraction [expr {double($stage) / $stages}]
    set x [expr {$start_x + $fraction * ($centre_x - $start_x)}]
    set y [expr {$start_y + $fraction * ($centre_y - $start_y)}]
    set buffer [odb::dbInst_create $block $buffer_master clk_smp_trunk_buffer_$stage]
    if {$stage == $stages} {
        set output_net $tap_net
    } else {
        set output_net [odb::dbNet_create $block clk_smp_trunk_$stage]
        $output_net setSigType CLOCK
    }
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $output_net
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    lappend trunk [$buffer getName]
    set input_net $output_net
}
global_connect
detailed_placement
set_dont_touch [get_cells $trunk]
puts [format "Trunk: %d buffers over %.0f um" [llength $trunk] $trunk_length]

# The tree builder puts the SRAM clock pins on the macro tree beside the
# clock gates, and its latency balancing then pads them as if they had the
# gates' subtrees behind them, up to 0.5 ns late. They are taken off the tap
# here and hung on the register tree once it is built.
set sram_clock_pins [dict create]
foreach iterm [$tap_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $sram_master} {
        dict lappend sram_clock_pins [$inst getName] $iterm
    }
}
dict for {name iterms} $sram_clock_pins {
    foreach iterm $iterms { $iterm disconnect }
}

# Trees for clk_smp below the tap and for reg_clk. Gated branches are
# balanced against the plain registers by the tree builder's latency
# balancing.
clock_tree_synthesis -buf_list $cts_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter_um \
    -distance_between_buffers $cts_buffer_distance_um \
    -repair_clock_nets

# SRAM clock buffers, each a sibling of the register-tree leaf nearest to
# the macro's clock pin, so that the macro is clocked with its own input
# registers
proc leaf_buffers {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        # dummy loads have no output net
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} continue
        set below [leaf_buffers [$output getNet]]
        if {[llength $below]} {
            lappend leaves {*}$below
        } else {
            lappend leaves $inst
        }
    }
    return $leaves
}

set register_root [$block findNet clk_smp_tap_regs]
if {$register_root eq "NULL"} {
    error "the register tree of clk_smp was not found"
}
set leaves [leaf_buffers $register_root]
dict for {name iterms} $sram_clock_pins {
    set macro [$block findInst $name]
    lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        if {[llength [[[$leaf findITerm A] getNet] getITerms]] > 8} continue
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no register-tree leaf with a free fanout slot for $name"
    }
    regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank
    set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_sram_$bank]
    set net [odb::dbNet_create $block clk_smp_sram_$bank]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm X] connect $net
    foreach iterm $iterms { $iterm connect $net }
    set box [$macro getBBox]
    set y [expr {[$macro getOrient] eq "R0" ? [$box yMin] - [dbu [expr {$macro_halo_um + $row_height}]] : [$box yMax] + [dbu $macro_halo_um]}]
    $buffer setLocation $pin_x $y
    $buffer setPlacementStatus PLACED
}
puts "SRAM clock pins moved to the register tree: [dict size $sram_clock_pins] macros"

# The tree builder sometimes hangs a register on an inner net of the tree,
# hundreds of microns from the buffer that drives it, and that pin's slew
# then nears the limit. Such registers move to the nearest leaf with a free
# slot.
proc inner_sinks {net} {
    set sinks {}
    set buffers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend buffers [$output getNet]
        } elseif {[[$inst getMaster] isSequential] && [[$inst getMaster] getName] ne $::clock_gate_cell} {
            lappend sinks $iterm
        }
    }
    set found {}
    if {[llength $buffers]} {
        set found $sinks
    }
    foreach below $buffers {
        lappend found {*}[inner_sinks $below]
    }
    return $found
}

set stranded 0
foreach iterm [inner_sinks $register_root] {
    lassign [$iterm getAvgXY] found sink_x sink_y
    lassign [[[[$iterm getNet] getFirstOutput] getInst] getLocation] driver_x driver_y
    if {abs($sink_x - $driver_x) + abs($sink_y - $driver_y) < [dbu 100.0]} continue
    set best ""
    foreach leaf $leaves {
        set leaf_net [[$leaf findITerm X] getNet]
        if {[llength [$leaf_net getITerms]] > 8} continue
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf_net
            set best_distance $distance
        }
    }
    if {$best eq ""} continue
    $iterm disconnect
    $iterm connect $best
    incr stranded
}
puts "Registers moved from inner tree nets to leaves: $stranded"

# Clock buffers over the fanout limit of 8, such as the root of one gated
# branch, get a twin beside them that takes the loads east of the middle
set crowded {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} continue
    if {[llength [$net getITerms]] - 1 > 8 && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        lappend crowded $net
    }
}
foreach net $crowded {
    set buffer [[$net getFirstOutput] getInst]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $buffer} { lappend loads [list $iterm [lindex [[$iterm getInst] getLocation] 0]] }
    }
    set loads [lsort -integer -index 1 $loads]
    set twin [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_twin]
    set twin_net [odb::dbNet_create $block [$net getName]_twin]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$buffer findITerm A] getNet]
    [$twin findITerm X] connect $twin_net
    foreach load [lrange $loads [expr {[llength $loads] / 2}] end] {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $twin_net
    }
    $twin setLocation {*}[$buffer getLocation]
    $twin setPlacementStatus PLACED
}
puts "Clock buffers split for fanout: [llength $crowded]"
global_connect
detailed_placement

# Skew trim. The tree builder delays the tree of the ungated registers to
# match the gated branches, and overshoots by a few buffers. We take buffers
# off the start of that delay chain for as long as the spread of latencies
# over all clk_smp sinks shrinks.
proc sink_latencies {} {
    global clock_gate_cell
    estimate_parasitics -placement
    set latencies {}
    foreach pin [all_registers -clock_pins -clock [get_clocks clk_smp]] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $clock_gate_cell} continue
        dict set latencies [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
    foreach pin [get_pins -quiet -hierarchical {*/A_CLK */A_BIST_CLK}] {
        dict set latencies [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
    return $latencies
}

proc spread {values} {
    set values [lsort -real $values]
    return [expr {[lindex $values end] - [lindex $values 0]}]
}

proc tree_sinks {net} {
    set sinks {}
    if {$net eq "NULL"} { return $sinks }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && $output ne "NULL"} {
            lappend sinks {*}[tree_sinks [$output getNet]]
        } else {
            lappend sinks [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return $sinks
}

set register_net [$block findNet clk_smp_tap_regs]
set chain {}
if {$register_net ne "NULL"} {
    set net [[[$register_net getFirstOutput] getInst] findITerm A]
    set net [$net getNet]
    while {$net ne $tap_net} {
        set driver [[$net getFirstOutput] getInst]
        if {[llength [$net getITerms]] != 2 || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
        set chain [linsert $chain 0 $driver]
        set net [[$driver findITerm A] getNet]
    }
}

set latencies [sink_latencies]
set register_sinks {}
foreach pin [tree_sinks $register_net] {
    dict set register_sinks $pin 1
}
set register_times {}
set other_times {}
dict for {pin latency} $latencies {
    if {[dict exists $register_sinks $pin]} { lappend register_times $latency } else { lappend other_times $latency }
}
set best_count 0
set best_spread [spread [dict values $latencies]]
puts [format "Skew trim: %d of %d sinks on the register tree, %d buffers in its delay chain, spread %.3f ns" \
    [llength $register_times] [dict size $latencies] [llength $chain] $best_spread]
set shift 0.0
set count 0
foreach buffer $chain {
    incr count
    set name [$buffer getName]
    set shift [expr {$shift + [get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    set shifted [lmap time $register_times {expr {$time - $shift}}]
    set estimate [spread [concat $shifted $other_times]]
    if {$estimate < $best_spread} {
        set best_spread $estimate
        set best_count $count
    }
}
foreach buffer [lrange $chain 0 [expr {$best_count - 1}]] {
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm X] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
}
puts [format "Skew trim: %d buffers removed, spread %.3f ns" $best_count [spread [dict values [sink_latencies]]]]

# Early leaves. A leaf net whose sinks all arrive more than skew_target_ns
# ahead of the latest sink gets one more buffer in front of its loads.
for {set round 1} {$round <= $skew_pad_rounds} {incr round} {
    set latencies [sink_latencies]
    set latest [lindex [lsort -real [dict values $latencies]] end]
    set leaf_times [dict create]
    dict for {pin latency} $latencies {
        set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
        if {![dict exists $leaf_times $net] || [dict get $leaf_times $net] < $latency} {
            dict set leaf_times $net $latency
        }
    }
    set padded 0
    dict for {net latency} $leaf_times {
        if {$latency >= $latest - $skew_target_ns} continue
        set driver [[$net getFirstOutput] getInst]
        set master [$driver getMaster]
        if {![string match sg13g2_buf_* [$master getName]]} {
            set master [[ord::get_db] findMaster $skew_pad_buffer]
        }
        set name clkpad_${round}_$padded
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        $buffer setLocation {*}[$driver getLocation]
        $buffer setPlacementStatus PLACED
        incr padded
    }
    global_connect
    detailed_placement
    puts [format "Skew padding round %d: %d leaf nets padded, spread %.3f ns" $round $padded [spread [dict values [sink_latencies]]]]
    if {$padded == 0} break
}

# Port budgets count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
read_sdc $flow_dir/sdc/func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]

estimate_parasitics -placement
report_corners "Tree built"

repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
repair_timing -setup -setup_margin $setup_margin_ns -skip_pin_swap
remove_buffer_chains
repair_timing -hold -hold_margin $hold_margin_ns -setup_margin $setup_margin_ns
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners "Clock tree stage"
foreach clock {clk_smp reg_clk} {
    set worst 0.0
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
    }
    puts [format "Clock tree stage: worst clock pin slew of %s %.3f ns" $clock $worst]
}
report_design_area

write_db $build/8_cts.odb

file mkdir $build/reports
set report $build/reports/clock_tree.txt
report_clock_latency -clocks {clk_smp reg_clk} -scenes slow -digits 3 > $report
report_clock_latency -clocks {clk_smp reg_clk} -scenes fast -digits 3 >> $report
