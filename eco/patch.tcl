# Functional ECO on the signed-off database: the new logic placed in free
# sites and routed globally. The timing ECO of the flow then repairs,
# routes in detail and fills it.
source [file dirname [info script]]/../flow/open_corners.tcl

foreach name {BASE EDITS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
read_db $::env(BASE)/final.odb
set block [ord::get_db_block]
remove_fillers

set_routing_layers -signal $route_layer_min-$signal_layer_max
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Edits written by eco/patch_netlist.py
set start_cells [$block getInsts]
set added {}
set targets [dict create]
set touched [dict create]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

proc eco_cell {name master_name x y} {
    global added targets
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} {
        error "instance $name exists already"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added $inst
    dict set targets $name [list $x $y]
}

proc eco_net {name} {
    if {[odb::dbNet_create [ord::get_db_block] $name] eq "NULL"} {
        error "net $name exists already"
    }
}

proc eco_connect {inst_name pin net_name} {
    global touched
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $inst_name/$pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect [find_net $net_name]
    dict set touched $net_name 1
}

proc eco_remove {inst_name} {
    global touched
    set inst [find_inst $inst_name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
    odb::dbInst_destroy $inst
}

proc eco_remove_net {net_name} {
    global touched
    set net [find_net $net_name]
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
        error "net $net_name still has pins"
    }
    odb::dbNet_destroy $net
    dict unset touched $net_name
}

source $::env(EDITS)
global_connect
puts "ECO patch: [llength $added] cells added, [expr {[llength $start_cells] - [llength [$block getInsts]] + [llength $added]}] removed"

# Only the new cells are legalized. The start cells are locked for the
# duration, so that none of them moves.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Distance from each new cell's target to its legal site
set moved_most 0
foreach inst $added {
    lassign [$inst getLocation] x y
    lassign [dict get $targets [$inst getName]] target_x target_y
    set moved_most [expr {max($moved_most, abs($x - $target_x) + abs($y - $target_y))}]
}
puts [format "ECO patch: new cells legalized within %.1f um of their targets" [microns $moved_most]]

# Old wires of every net whose pins changed
set unrouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
    }
}
puts "ECO patch: [dict size $touched] nets touched, $unrouted of them had wires"
global_route -end_incremental -congestion_report_file $build/reports/congestion_patch.rpt

write_db $build/10_route.odb
