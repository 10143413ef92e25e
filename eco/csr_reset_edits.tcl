# Edits of the register port reset ECO (eco/csr_reset.patch) on a final
# database, for eco/patch.tcl. The crossing's two gates that take the
# synchronized clk_smp reset move to the new flop u_csr_sync.run_q_reg, which
# the reset pin clears through a buffer chain from the pin's input buffer and
# which joins the scan chain behind u_csr_sync.ack_q_reg.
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
        error "csr_reset_edits: no instance $name"
    }
    return $inst
}

proc pin_net {inst_name pin} {
    set net [[[find_inst $inst_name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "csr_reset_edits: $inst_name/$pin is unconnected"
    }
    return $net
}

proc master_of {iterm} {
    return [[[$iterm getInst] getMaster] getName]
}

proc escape {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Reset tree from the synchronizer's output through buffers and the test
# mux's data input. Besides asynchronous clears and antenna diodes it may only
# feed the scan path (a delay cell into SCD pins) and the crossing.
set tree {}
set queue [list [pin_net u_rst_smp_sync.sync_q_reg Q]]
set functional {}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $tree [$net getName]]} continue
    dict set tree [$net getName] $net
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set master [master_of $iterm]
        if {$pin eq "RESET_B" || [string match sg13g2_antennanp* $master]} continue
        if {[string match sg13g2_buf_* $master] || ([string match sg13g2_mux2_* $master] && $pin eq "A0")} {
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
            continue
        }
        if {[string match sg13g2_dlygate* $master]} {
            set scan_only 1
            foreach out [[$iterm getInst] getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                foreach load [[$out getNet] getITerms] {
                    if {![$load isOutputSignal] && [[$load getMTerm] getName] ne "SCD"} {
                        set scan_only 0
                    }
                }
            }
            if {$scan_only} continue
        }
        lappend functional $iterm
    }
}

# The crossing's gates: each takes the request's synchronizer output too
set request [pin_net u_csr_sync.req_sync_reg Q]
set gates {}
foreach iterm $functional {
    set inst [$iterm getInst]
    set on_request 0
    foreach other [$inst getITerms] {
        if {[$other getNet] eq $request} {
            set on_request 1
        }
    }
    if {!$on_request} {
        error "csr_reset_edits: [$inst getName]/[[$iterm getMTerm] getName] takes the clk_smp reset outside the crossing"
    }
    lappend gates [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
}
if {[llength $gates] != 2} {
    error "csr_reset_edits: [llength $gates] crossing gates on the reset tree, expected 2"
}
lappend report "reset tree: [dict size $tree] nets"
foreach gate $gates {
    lappend report "crossing gate [lindex $gate 0] pin [lindex $gate 1] on [lindex $gate 2]"
}

# The new flop beside the acknowledge, its D on the tree net of the first gate
set ack [find_inst u_csr_sync.ack_q_reg]
lassign [$ack getLocation] ack_x ack_y
set run_x [expr {$ack_x + 4800}]
set run_y $ack_y
set run_d [lindex $gates 0 2]
set clock [[pin_net u_csr_sync.ack_q_reg CLK] getName]
set ack_net [pin_net u_csr_sync.ack_q_reg Q]

# Scan: run_q follows ack_q, whose only scan load is the next flop's SCD
set successors {}
foreach iterm [$ack_net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend successors [[$iterm getInst] getName]
    }
}
if {[llength $successors] != 1} {
    error "csr_reset_edits: ack_q drives [llength $successors] SCD pins, expected 1"
}
set successor [lindex $successors 0]

# Scan enable: the acknowledge's own net, or the nearest one with a load to spare
proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}
set scan_enable [pin_net u_csr_sync.ack_q_reg SCE]
if {[load_count $scan_enable] >= 8} {
    set best {}
    set best_distance {}
    foreach inst [$block getInsts] {
        set iterm [$inst findITerm SCE]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[load_count $net] >= 8} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $run_x) + abs($y - $run_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "csr_reset_edits: no scan enable net with a load to spare"
    }
    set scan_enable $best
}
lappend report "scan: u_csr_sync.run_q_reg between u_csr_sync.ack_q_reg and $successor, enable [$scan_enable getName]"

# Buffer chain for the pin's reset: the input buffer is a buf_1 at the west
# edge, about 2 mm from the crossing. The chain runs east in the cell band
# at the pin's height and turns north to the flop.
set pin_net [pin_net u_rst_smp_sync.sync_q_reg RESET_B]
set pin_driver [[$pin_net getFirstOutput] getInst]
lassign [$pin_driver getLocation] start_x start_y
set stages 5
set buffers {}
for {set stage 0} {$stage < $stages} {incr stage} {
    set x [expr {$start_x + ($run_x - $start_x) * ($stage + 1) / ($stages + 1)}]
    set y [expr {$stage == $stages - 1 ? ($start_y + $run_y) / 2 : $start_y}]
    lappend buffers [list csr_reset_buf_$stage $x $y]
}

# Scan chain report: the chain that holds ack_q gets one flop more
proc scan_driver {inst_name} {
    set net [pin_net $inst_name SCD]
    if {[llength [$net getBTerms]]} {
        return ""
    }
    set driver [[$net getFirstOutput] getInst]
    while {![string match sg13g2_sdf* [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            error "csr_reset_edits: scan path through [$driver getName] not understood"
        }
        set net [$input getNet]
        if {[llength [$net getBTerms]]} {
            return ""
        }
        set driver [[$net getFirstOutput] getInst]
    }
    return [$driver getName]
}
set first u_csr_sync.ack_q_reg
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
        error "csr_reset_edits: $::env(CHAINS): line not understood: $line"
    }
    if {[string map {\\ {}} $chain_first] eq [string map {\\ {}} $first]} {
        set line "chain $number length [expr {$length + 1}] first $chain_first last $chain_last"
        lappend report "scan: chain $number from $first, length $length to [expr {$length + 1}]"
        incr found
    }
    lappend chain_lines $line
}
close $handle
if {$found != 1} {
    error "csr_reset_edits: the chain from $first is not in $::env(CHAINS)"
}

# Edits
set edits [list "# Generated by eco/csr_reset_edits.tcl from $::env(BASE)/final.odb" ""]
lappend edits "# New cells at their target locations"
lappend edits "eco_cell {u_csr_sync.run_q_reg} sg13g2_sdfrbpq_1 $run_x $run_y"
foreach buffer $buffers {
    lassign $buffer name x y
    lappend edits "eco_cell $name sg13g2_buf_4 $x $y"
}
lappend edits "" "# New nets"
lappend edits "eco_net {u_csr_sync.run_q}"
for {set stage 0} {$stage < $stages} {incr stage} {
    lappend edits "eco_net csr_reset_pin_$stage"
}
lappend edits "" "# Pin reset chain"
set source [$pin_net getName]
for {set stage 0} {$stage < $stages} {incr stage} {
    lappend edits "eco_connect csr_reset_buf_$stage A {[escape $source]}"
    lappend edits "eco_connect csr_reset_buf_$stage X csr_reset_pin_$stage"
    set source csr_reset_pin_$stage
}
lappend edits "" "# The new flop"
lappend edits "eco_connect {u_csr_sync.run_q_reg} CLK {[escape $clock]}"
lappend edits "eco_connect {u_csr_sync.run_q_reg} D {[escape $run_d]}"
lappend edits "eco_connect {u_csr_sync.run_q_reg} RESET_B $source"
lappend edits "eco_connect {u_csr_sync.run_q_reg} SCE {[escape [$scan_enable getName]]}"
lappend edits "eco_connect {u_csr_sync.run_q_reg} SCD {[escape [$ack_net getName]]}"
lappend edits "eco_connect {u_csr_sync.run_q_reg} Q {u_csr_sync.run_q}"
lappend edits "eco_connect {[escape $successor]} SCD {u_csr_sync.run_q}"
lappend edits "" "# The crossing's gates take run_q in place of the reset"
foreach gate $gates {
    lassign $gate name pin
    lappend edits "eco_connect {[escape $name]} $pin {u_csr_sync.run_q}"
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
