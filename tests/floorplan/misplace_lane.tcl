# Lane 0 moved to the east end of the core, a bad input for the lane order
# of scripts/check_floorplan.tcl. Inputs from the environment: ODB and OUT.
read_db $::env(ODB)
set block [ord::get_db_block]
set east [expr {[[$block getCoreArea] xMax] - 20 * [$block getDbUnitsPerMicron]}]

# The cells are not legalized and overlap one another; the check reads
# only their positions.
set moved 0
foreach inst [$block getInsts] {
    if {![regexp {^g_lane\\?\[0\\?\]} [$inst getName]]} continue
    set y [lindex [$inst getLocation] 1]
    $inst setLocation [expr {$east - [[$inst getMaster] getWidth]}] $y
    incr moved
}
if {!$moved} {
    error "no cells of lane 0 in $::env(ODB)"
}
puts "Moved $moved cells of lane 0 to end at x [expr {double($east) / [$block getDbUnitsPerMicron]}] um"

write_db $::env(OUT)
