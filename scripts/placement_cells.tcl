# Cell positions of a placed database by group, for scripts/placement_map.py
source [file join [file dirname [info script]] .. flow open.tcl]

read_db $::env(ODB)
set block [ord::get_db_block]
set handle [open $::env(OUT) w]
puts $handle "name,master,group,x_um,y_um,width_um,height_um"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set name [$inst getName]
    switch -regexp -matchvar match -- $name {
        {^g_lane\\?\[(\d+)\\?\]} { set group "lane [lindex $match 1]" }
        {^u_gather\.(window|shifted|rotate_q|control)} { set group rotator }
        {^u_gather\.g_lane} { set group "tap registers" }
        {capture_q} { set group "read capture" }
        {^g_bank} { set group banks }
        {^u_(seq|phase|lane_addr)} { set group "sequencer and phase" }
        default { set group [expr {[$master isBlock] ? "macro" : "other"}] }
    }
    set box [$inst getBBox]
    puts $handle [format "%s,%s,%s,%.2f,%.2f,%.2f,%.2f" $name [$master getName] $group \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box getDX]] [microns [$box getDY]]]
}
set die [$block getDieArea]
puts $handle [format "die,,die,%.2f,%.2f,%.2f,%.2f" [microns [$die xMin]] [microns [$die yMin]] [microns [$die dx]] [microns [$die dy]]]
close $handle
