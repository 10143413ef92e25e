# Hand-off views of the final block, one view a session. VIEW names the view,
# CORNER (slow, typ or fast) the corner of a Liberty model, MODE the mode of
# an SDC.
source [file dirname [info script]]/settings.tcl
set flow_dir [file dirname [file normalize [info script]]]
set build $::env(BUILD)
set views $build/views
file mkdir $views
set_thread_count $threads

set view $::env(VIEW)
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set corner_libs [dict create \
    slow [list $slow_cell_lib $slow_sram_lib] \
    typ [list $typ_cell_lib $typ_sram_lib] \
    fast [list $fast_cell_lib $fast_sram_lib]]

# Only one corner's libraries are loaded: with several, write_timing_model
# gives the fast model the slow clock-to-output.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
if {![dict exists $corner_names $corner]} {
    error "views.tcl: unknown corner $corner"
}
set corner_name [dict get $corner_names $corner]
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_db $build/final.odb

# Abstract as OpenROAD writes it, and the cell pins on each port's net for
# the antenna values that scripts/abstract_lef.py adds
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/abstract.lef
    set handle [open $views/port_nets.txt w]
    foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                       [[ord::get_db_block] getBTerms]] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set layers {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        set pins {}
        foreach iterm [[$bterm getNet] getITerms] {
            set mterm [$iterm getMTerm]
            lappend pins "[[$mterm getMaster] getName]/[$mterm getName]/[$iterm getIoType]"
        }
        puts $handle [join [list [$bterm getName] [$bterm getIoType] [join [lsort -unique $layers] ,] {*}[lsort $pins]]]
    }
    close $handle
    exit
}

# The finished abstract read back beside the block it describes
if {$view eq "lef_check"} {
    set block [ord::get_db_block]
    read_lef -library $views/orbitar_wrs.lef
    set master [[ord::get_db] findMaster orbitar_wrs]
    set die [$block getDieArea]
    set errors {}
    if {$master eq "NULL"} {
        error "lef_check: no macro orbitar_wrs in $views/orbitar_wrs.lef"
    }
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
        lappend errors "size [$master getWidth] x [$master getHeight] against the die [$die dx] x [$die dy]"
    }
    set shapes 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL"} {
            lappend errors "$name missing"
            continue
        }
        if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
            lappend errors "$name is [$mterm getIoType] [$mterm getSigType], block pin [$bterm getIoType] [$bterm getSigType]"
        }
        set wanted {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend wanted [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set found {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[lsort $wanted] ne [lsort $found]} {
            lappend errors "$name shapes [lsort $found], block [lsort $wanted]"
        }
        incr shapes [llength $found]
    }
    if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
        lappend errors "[llength [$master getMTerms]] pins, block [llength [$block getBTerms]]"
    }
    set obstructions {}
    foreach box [$master getObstructions] {
        lappend obstructions [[$box getTechLayer] getName]
    }
    set obstructions [lsort -unique $obstructions]
    if {$obstructions ne [lsort {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}]} {
        lappend errors "obstructions on $obstructions"
    }
    set report [open $views/lef_check.txt w]
    puts $report "pins [llength [$master getMTerms]] shapes $shapes obstruction_layers [join $obstructions ,]"
    foreach error $errors {
        puts $report "FAIL $error"
    }
    puts $report [expr {[llength $errors] ? "FAIL read back into OpenROAD" : "PASS read back into OpenROAD"}]
    close $report
    if {[llength $errors]} {
        foreach error $errors {
            puts "lef_check: FAIL $error"
        }
        exit 1
    }
    exit
}

# Netlists without fill, with and without supply pins
if {$view eq "netlist"} {
    write_verilog -remove_cells $fill_cells $views/orbitar_wrs.v
    write_verilog -include_pwr_gnd -remove_cells $fill_cells $views/orbitar_wrs_pg.v
    exit
}

# Parasitics of our own, extracted as the sign-off extracts them
if {$view eq "extract"} {
    source $flow_dir/extraction.tcl
    extract_corners $views/extracted {slow typ fast}
    exit
}

# Everything below is timed on the corner's SPEF view
read_spef $views/orbitar_wrs_$corner_name.spef
set ::clock_tree_built 1

# Constraints of one mode. The port budgets count from the mean clock
# arrival, so they are resolved here on the extracted block.
if {$view eq "sdc"} {
    set mode $::env(MODE)
    read_sdc $flow_dir/sdc/$mode.sdc
    write_sdc -no_timestamp $views/orbitar_wrs_$mode.sdc
    if {$mode ne "func"} {
        exit
    }

    # The model's constraints drop the driving cell of each clock port,
    # since write_timing_model counts it into every arc of the model.
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach port [get_property $clock sources] {
            lappend clock_ports [get_full_name $port]
        }
    }
    set handle [open $views/orbitar_wrs_func.sdc]
    set lines [split [read $handle] \n]
    close $handle
    set kept {}
    set dropped {}
    foreach line $lines {
        if {[regexp {^set_driving_cell .*\[get_ports \{(.+)\}\]$} $line -> port] && $port in $clock_ports} {
            lappend dropped $port
            continue
        }
        lappend kept $line
    }
    if {[lsort $dropped] ne [lsort $clock_ports]} {
        error "views.tcl: driving cells dropped from {$dropped}, clock ports {$clock_ports}"
    }
    set handle [open $views/orbitar_wrs_func_model.sdc w]
    puts -nonewline $handle [join $kept \n]
    close $handle
    exit
}

# Liberty model of the functional mode at one corner
if {$view eq "lib"} {
    read_sdc $views/orbitar_wrs_func_model.sdc
    set raw $views/orbitar_wrs_$corner_name.raw.lib
    write_timing_model -library_name orbitar_wrs_$corner_name $raw

    # write_timing_model leaves the semicolon off the cell's area
    set handle [open $raw]
    set text [regsub -line {^(\s*area\s*:\s*[0-9.eE+-]+)\s*$} [read $handle] {\1;}]
    close $handle
    set handle [open $views/orbitar_wrs_$corner_name.lib w]
    puts $handle "/*"
    puts $handle " * orbitar_wrs timing model, mode func, corner $corner_name"
    puts $handle " * Generated by 'make views' (flow/views.tcl, OpenROAD write_timing_model) from the"
    puts $handle " * routed block with its parasitics. Do not edit."
    puts $handle " */"
    puts -nonewline $handle $text
    close $handle
    file delete $raw
    exit
}

error "views.tcl: unknown view $view"
