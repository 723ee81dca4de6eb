# ---------------------------------------------------------------
# trunk_guides.tcl    Trunk route guides lifted to Metal4 and Metal5
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/trunk.tcl

# The global router joins trunk pins in neighbouring GCells on Metal2 and
# Metal3 although the trunk's layers are Metal4 and Metal5, and the detailed
# router follows. Each lower guide of a trunk net is lifted to the trunk
# layer of its direction, a horizontal one to Metal5 and a vertical one to
# Metal4, and every GCell holding a pin gets a guide on both. Below Metal4
# only the via stack at each pin is left, within a guide drawn around each
# whole pin, since a pin that straddles two GCells got its lower guides in
# one of them only.
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set reach [expr {int($::fp(trunk_pin_reach) * $dbu)}]
lassign [lmap name $::fp(trunk_layers) { $tech findLayer $name }] vertical horizontal
set lowest [$vertical getRoutingLevel]
set stack {}
for {set level 1} {$level <= $lowest} {incr level} {
    lappend stack [$tech findRoutingLayer $level]
}

set grid   [[ord::get_db_block] getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set die    [[ord::get_db_block] getDieArea]

set lifted 0
set kept 0
foreach net [fp_trunk_nets] {
    foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        if {[$layer getRoutingLevel] >= $lowest} continue
        set box [$guide getBox]
        set wide [expr {[$box dx] > $step_x}]
        set tall [expr {[$box dy] > $step_y}]
        if {$wide} {
            odb::dbGuide_create $net $horizontal $vertical $box false
            incr lifted
        } elseif {$tall} {
            odb::dbGuide_create $net $vertical $horizontal $box false
            incr lifted
        }
        odb::dbGuide_destroy $guide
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

        # Trunk layers over every GCell that the pin touches
        set x0 [expr {max([$die xMin], ([$box xMin] / $step_x) * $step_x)}]
        set y0 [expr {max([$die yMin], ([$box yMin] / $step_y) * $step_y)}]
        set x1 [expr {min([$die xMax], (([$box xMax] - 1) / $step_x + 1) * $step_x)}]
        set y1 [expr {min([$die yMax], (([$box yMax] - 1) / $step_y + 1) * $step_y)}]
        for {set x $x0} {$x < $x1} {incr x $step_x} {
            for {set y $y0} {$y < $y1} {incr y $step_y} {
                set cell [odb::new_Rect $x $y [expr {min($x + $step_x, [$die xMax])}] [expr {min($y + $step_y, [$die yMax])}]]
                odb::dbGuide_create $net $vertical $horizontal $cell false
                odb::dbGuide_create $net $horizontal $vertical $cell false
                incr kept 2
            }
        }
    }
}
puts "trunk_guides: $lifted lower guides lifted to [lindex $::fp(trunk_layers) 0] and [lindex $::fp(trunk_layers) 1], $kept pin guides"
