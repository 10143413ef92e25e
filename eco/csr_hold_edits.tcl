# Edits of the register port holding ECO (eco/csr_hold.patch) on a final
# database, for eco/patch.tcl. The holding registers' load enable becomes
# pin_q && idle, with idle = !busy_q && !ack_sync && !seen_sync, from flops
# without reset: pin_q (the request pin and the synchronized reset), busy_q
# (req_q's D) and a synchronizer of the clk_smp side's request copy. req_q's
# D takes the same idle. The four flops join the scan chain behind req_q.
foreach name {BASE EDITS CHAINS CHAINS_OUT REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
read_db $::env(BASE)/final.odb
set block [ord::get_db_block]
set report {}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "csr_hold_edits: no instance $name"
    }
    return $inst
}

proc pin_net {inst_name pin} {
    set net [[[find_inst $inst_name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "csr_hold_edits: $inst_name/$pin is unconnected"
    }
    return $net
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc driver_of {net} {
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} {
        error "csr_hold_edits: net [$net getName] has no driver"
    }
    return [$iterm getInst]
}

# The inputs of a gate, as a dict from pin to net name
proc inputs_of {inst} {
    set pins [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[$iterm isInputSignal]} {
            dict set pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
        }
    }
    return $pins
}

proc expect_gate {inst pattern pins} {
    set master [master_of $inst]
    if {![string match $pattern $master]} {
        error "csr_hold_edits: [$inst getName] is $master, expected $pattern"
    }
    set actual [inputs_of $inst]
    foreach {pin net} $pins {
        if {![dict exists $actual $pin] || [dict get $actual $pin] ne $net} {
            error "csr_hold_edits: [$inst getName]/$pin is not on $net"
        }
    }
    if {[dict size $actual] != [llength $pins] / 2} {
        error "csr_hold_edits: [$inst getName] has inputs [dict keys $actual]"
    }
}

# The crossing's reg_clk side as release 2.2 has it
set req_q [pin_net u_csr_sync.req_q_reg Q]
set req_pin_q [pin_net u_csr_sync.req_pin_q_reg Q]
set ack_sync [pin_net u_csr_sync.ack_sync_reg Q]
set req_sync [pin_net u_csr_sync.req_sync_reg Q]
set req_d [pin_net u_csr_sync.req_q_reg D]
set pin_d [pin_net u_csr_sync.req_pin_q_reg D]
set reset [pin_net u_csr_sync.req_pin_q_reg RESET_B]
if {[[pin_net u_csr_sync.req_q_reg RESET_B] getName] ne [$reset getName]} {
    error "csr_hold_edits: req_q and req_pin_q are on different reset nets"
}
set pin_clock [pin_net u_csr_sync.req_pin_q_reg CLK]
set req_clock [pin_net u_csr_sync.req_q_reg CLK]
set ack_clock [pin_net u_csr_sync.u_ack_sync.meta_q_reg CLK]

# req_q's D: req_pin_q && (req_q || !ack_sync), as and2 of a nand2b
set req_and [driver_of $req_d]
set req_or_net [[$req_and findITerm B] getNet]
expect_gate $req_and sg13g2_and2_* [list A [$req_pin_q getName] B [$req_or_net getName]]
set req_or [driver_of $req_or_net]
expect_gate $req_or sg13g2_nand2b_* [list A_N [$req_q getName] B [$ack_sync getName]]

# idle = !req_q && !ack_sync: the nor2 on both nets, whose fanout through
# buffers and one gate reaches exactly the D pins of the 35 holding registers
# that synthesis keeps (write, address, data bits 25:0; no register has a
# bit above 25)
set idle_gate ""
foreach iterm [$req_q getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_nor2_* [master_of $inst]]} {
        if {$idle_gate ne ""} {
            error "csr_hold_edits: two nor2 gates on req_q"
        }
        set idle_gate $inst
    }
}
if {$idle_gate eq ""} {
    error "csr_hold_edits: no nor2 gate on req_q"
}
expect_gate $idle_gate sg13g2_nor2_* [list A [$ack_sync getName] B [$req_q getName]]
set idle [[$idle_gate findITerm Y] getNet]
# A holding register drives acc_write, acc_addr or acc_wdata. Synthesis names
# some of them after the register file's aliases (u_csr.clear_bit_reg).
proc holding_register {inst} {
    set q [[$inst findITerm Q] getNet]
    return [expr {$q ne "NULL" && [regexp {^acc_(write|addr|wdata)} [$q getName]]}]
}
set holding {}
set queue [list $idle]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [master_of $inst]
        if {[string match sg13g2_antennanp* $master]} continue
        if {[string match sg13g2_buf_* $master]} {
            lappend queue [[$inst findITerm X] getNet]
            continue
        }
        if {![regexp {^sg13g2_(mux2|nand2|o21ai)_} $master]} {
            error "csr_hold_edits: idle reaches [$inst getName] ($master)"
        }
        set out [[$inst findITerm [expr {[string match sg13g2_mux2_* $master] ? "X" : "Y"}]] getNet]
        foreach load [$out getITerms] {
            if {[$load isOutputSignal]} continue
            set flop [$load getInst]
            if {[string match sg13g2_antennanp* [master_of $flop]]} continue
            if {![string match sg13g2_sdf* [master_of $flop]] || [[$load getMTerm] getName] ne "D"
                || ![holding_register $flop]} {
                # a nand2 or o21ai of the mux's two halves feeds a second gate
                if {[regexp {^sg13g2_(nand2|o21ai)_} [master_of $flop]]} {
                    set second [[$flop findITerm Y] getNet]
                    foreach last [$second getITerms] {
                        if {[$last isOutputSignal]} continue
                        set reg [$last getInst]
                        if {[string match sg13g2_antennanp* [master_of $reg]]} continue
                        if {![string match sg13g2_sdf* [master_of $reg]] || [[$last getMTerm] getName] ne "D"
                            || ![holding_register $reg]} {
                            error "csr_hold_edits: idle reaches [$reg getName]/[[$last getMTerm] getName]"
                        }
                        dict set holding [$reg getName] 1
                    }
                    continue
                }
                error "csr_hold_edits: idle reaches [$flop getName]/[[$load getMTerm] getName]"
            }
            dict set holding [$flop getName] 1
        }
    }
}
if {[dict size $holding] != 35} {
    error "csr_hold_edits: idle reaches [dict size $holding] holding registers, expected 35"
}
lappend report "idle gate [$idle_gate getName] on [$idle getName] reaches the 35 holding registers"
lappend report "req_q D: [$req_and getName] of [$req_or getName]"

# Placement targets beside the cells they join
proc beside {inst_name dx} {
    lassign [[find_inst $inst_name] getLocation] x y
    return [list [expr {$x + $dx}] $y]
}

# Scan: the new flops follow req_q, whose only scan load is the next flop's SCD
set successors {}
foreach iterm [$req_q getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend successors [[$iterm getInst] getName]
    }
}
if {[llength $successors] != 1} {
    error "csr_hold_edits: req_q drives [llength $successors] SCD pins, expected 1"
}
set successor [lindex $successors 0]

# Scan enable: the neighbour's own net, or the nearest one with a load to spare
set sce_loads [dict create]
proc load_count {net} {
    global sce_loads
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    if {[dict exists $sce_loads [$net getName]]} {
        incr count [dict get $sce_loads [$net getName]]
    }
    return $count
}
proc pick_scan_enable {neighbour x y} {
    global sce_loads
    set best [pin_net $neighbour SCE]
    if {[load_count $best] >= 8} {
        set best ""
        set best_distance {}
        foreach inst [[ord::get_db_block] getInsts] {
            set iterm [$inst findITerm SCE]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[load_count $net] >= 8} continue
            lassign [$inst getLocation] inst_x inst_y
            set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "csr_hold_edits: no scan enable net with a load to spare"
        }
    }
    dict incr sce_loads [$best getName]
    return [$best getName]
}

# The new flops: name, neighbour, offset, clock net, D net, Q net
set flops [list \
    [list u_csr_sync.pin_q_reg u_csr_sync.req_pin_q_reg 4800 [$pin_clock getName] csr_hold_pin_d u_csr_sync.pin_q] \
    [list u_csr_sync.busy_q_reg u_csr_sync.req_q_reg 4800 [$req_clock getName] [$req_d getName] u_csr_sync.busy_q] \
    [list u_csr_sync.u_seen_sync.meta_q_reg u_csr_sync.u_ack_sync.meta_q_reg 4800 [$ack_clock getName] \
         [$req_sync getName] u_csr_sync.u_seen_sync.meta_q] \
    [list u_csr_sync.seen_sync_reg u_csr_sync.u_ack_sync.meta_q_reg 9600 [$ack_clock getName] \
         u_csr_sync.u_seen_sync.meta_q u_csr_sync.seen_sync]]

# Scan chain report: the chain that holds req_q gets four flops more
proc scan_driver {inst_name} {
    set net [pin_net $inst_name SCD]
    if {[llength [$net getBTerms]]} {
        return ""
    }
    set driver [[$net getFirstOutput] getInst]
    while {![string match sg13g2_sdf* [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            error "csr_hold_edits: scan path through [$driver getName] not understood"
        }
        set net [$input getNet]
        if {[llength [$net getBTerms]]} {
            return ""
        }
        set driver [[$net getFirstOutput] getInst]
    }
    return [$driver getName]
}
set first u_csr_sync.req_q_reg
for {set steps 0} {$steps < 2000} {incr steps} {
    set previous [scan_driver $first]
    if {$previous eq ""} break
    set first $previous
}
set chain_lines {}
set found 0
set handle [open $::env(CHAINS)]
foreach line [split [string trim [read $handle]] "\n"] {
    if {![regexp {^chain (\d+) length (\d+) first (\S+) last (\S+)$} $line -> number length chain_first chain_last]} {
        error "csr_hold_edits: $::env(CHAINS): line not understood: $line"
    }
    if {[string map {\\ {}} $chain_first] eq [string map {\\ {}} $first]} {
        set line "chain $number length [expr {$length + [llength $flops]}] first $chain_first last $chain_last"
        lappend report "scan: chain $number from $first, length $length to [expr {$length + [llength $flops]}]"
        incr found
    }
    lappend chain_lines $line
}
close $handle
if {$found != 1} {
    error "csr_hold_edits: the chain from $first is not in $::env(CHAINS)"
}

# Edits
set edits [list "# Generated by eco/csr_hold_edits.tcl from $::env(BASE)/final.odb" ""]
lappend edits "# New cells at their target locations"
set index 0
foreach flop $flops {
    lassign $flop name neighbour dx
    lassign [beside $neighbour $dx] x y
    lappend edits "eco_cell {$name} sg13g2_sdfrbpq_1 $x $y"
    lappend edits "eco_cell csr_hold_tie_$index sg13g2_tiehi [expr {$x + 9600}] $y"
    incr index
}
lassign [beside u_csr_sync.req_pin_q_reg -4800] x y
lappend edits "eco_cell csr_hold_pin_and sg13g2_and2_1 $x $y"
lassign [beside [$idle_gate getName] 2400] x y
lappend edits "eco_cell csr_hold_busy_or sg13g2_or3_1 $x $y"
lassign [beside [$idle_gate getName] -2400] x y
lappend edits "eco_cell csr_hold_pin_inv sg13g2_inv_1 $x $y"

lappend edits "" "# New nets"
foreach flop $flops {
    lappend edits "eco_net {[lindex $flop 5]}"
}
for {set index 0} {$index < [llength $flops]} {incr index} {
    lappend edits "eco_net csr_hold_high_$index"
}
foreach net {csr_hold_pin_d csr_hold_pin_n csr_hold_busy} {
    lappend edits "eco_net $net"
}

lappend edits "" "# pin_q's D: the request pin and the synchronized reset"
lappend edits "eco_connect csr_hold_pin_and A {[$pin_d getName]}"
lappend edits "eco_connect csr_hold_pin_and B {[$reset getName]}"
lappend edits "eco_connect csr_hold_pin_and X csr_hold_pin_d"

lappend edits "" "# The flops, without reset, in the scan chain behind req_q"
set scan_in [$req_q getName]
set index 0
foreach flop $flops {
    lassign $flop name neighbour dx clock d q
    lassign [beside $neighbour $dx] x y
    lappend edits "eco_connect csr_hold_tie_$index L_HI csr_hold_high_$index"
    lappend edits "eco_connect {$name} RESET_B csr_hold_high_$index"
    lappend edits "eco_connect {$name} CLK {$clock}"
    lappend edits "eco_connect {$name} D {$d}"
    lappend edits "eco_connect {$name} SCD {$scan_in}"
    lappend edits "eco_connect {$name} SCE {[pick_scan_enable $neighbour $x $y]}"
    lappend edits "eco_connect {$name} Q {$q}"
    set scan_in $q
    incr index
}
lappend edits "eco_connect {$successor} SCD {$scan_in}"
lappend report "scan: the four flops between u_csr_sync.req_q_reg and $successor"

lappend edits "" "# busy = busy_q || ack_sync || seen_sync, so that idle is !busy"
lappend edits "eco_connect csr_hold_busy_or A {u_csr_sync.busy_q}"
lappend edits "eco_connect csr_hold_busy_or B {[$ack_sync getName]}"
lappend edits "eco_connect csr_hold_busy_or C {u_csr_sync.seen_sync}"
lappend edits "eco_connect csr_hold_busy_or X csr_hold_busy"
lappend edits "eco_connect csr_hold_pin_inv A {u_csr_sync.pin_q}"
lappend edits "eco_connect csr_hold_pin_inv Y csr_hold_pin_n"
lappend edits "" "# The holding registers' load enable: !(!pin_q || busy)"
lappend edits "eco_connect {[$idle_gate getName]} A csr_hold_pin_n"
lappend edits "eco_connect {[$idle_gate getName]} B csr_hold_busy"
lappend edits "" "# req_q's D: req_pin_q && (req_q || !busy)"
lappend edits "eco_connect {[$req_or getName]} B csr_hold_busy"

# Verilog gives instances and nets one name space: no new net may take the
# name of a cell, new or old
set cells {}
foreach line $edits {
    if {[regexp {^eco_cell \{?([^ \}]+)\}? } $line -> name]} {
        lappend cells $name
    }
}
foreach line $edits {
    if {[regexp {^eco_net \{?([^ \}]+)\}?$} $line -> name]} {
        if {$name in $cells || [$block findInst $name] ne "NULL"} {
            error "csr_hold_edits: the new net $name has the name of a cell"
        }
    }
}

set handle [open $::env(EDITS) w]
puts $handle [join $edits "\n"]
close $handle
set handle [open $::env(CHAINS_OUT) w]
puts $handle [join $chain_lines "\n"]
close $handle
set handle [open $::env(REPORT) w]
puts $handle [join $report "\n"]
close $handle
puts [join $report "\n"]
