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
set stack {}
for {set level 1} {$level <= $lowest} {incr level} {
    lappend stack [$tech findRoutingLayer $level]
}

# The pin guides are drawn around each pin whole, since a pin that straddles
# two GCells got its lower guides in one of them only.
set cut 0
set kept 0
foreach net [fp_trunk_nets] {
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getRoutingLevel] < $lowest} {
            odb::dbGuide_destroy $guide
            incr cut
        }
    }

    set pins [lmap iterm [$net getITerms] { $iterm getBBox }]
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getBBox]
    }
    foreach box $pins {
        set area [odb::new_Rect [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                                [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        for {set level 0} {$level < [llength $stack] - 1} {incr level} {
            set guide [odb::dbGuide_create $net [lindex $stack $level] [lindex $stack [expr {$level + 1}]] $area false]
            if {$level == 0} {
                $guide setIsConnectedToTerm true
            }
            incr kept
        }
    }
}
puts "trunk_guides: $cut guides below [lindex $::fp(trunk_layers) 0] replaced by $kept pin guides"
