# ---------------------------------------------------------------
# trunk_guides.tcl    Trunk route guides held to Metal4 and Metal5
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/trunk.tcl

# The global router gives every pin's GCell a guide on each layer down to the
# pin, so the detailed router joins trunk pins that share a GCell on Metal2
# and Metal3. Below Metal4 the trunk guides are cut to the pins themselves,
# which leaves only the via stack at each pin.
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set reach [expr {int($::fp(trunk_pin_reach) * $dbu)}]
set lowest [[$tech findLayer [lindex $::fp(trunk_layers) 0]] getRoutingLevel]

set cut 0
set kept 0
foreach net [fp_trunk_nets] {
    set pins {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend pins [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                           [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend pins [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                           [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }

    foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        if {[$layer getRoutingLevel] >= $lowest} continue
        set box [$guide getBox]
        foreach pin $pins {
            lassign $pin x0 y0 x1 y1
            set x0 [expr {max($x0, [$box xMin])}]
            set y0 [expr {max($y0, [$box yMin])}]
            set x1 [expr {min($x1, [$box xMax])}]
            set y1 [expr {min($y1, [$box yMax])}]
            if {$x0 < $x1 && $y0 < $y1} {
                odb::dbGuide_create $net $layer [$guide getViaLayer] [odb::new_Rect $x0 $y0 $x1 $y1] false
                incr kept
            }
        }
        odb::dbGuide_destroy $guide
        incr cut
    }
}
puts "trunk_guides: $cut guides below [lindex $::fp(trunk_layers) 0] replaced by $kept pin guides"
