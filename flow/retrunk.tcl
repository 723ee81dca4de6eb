# ---------------------------------------------------------------
# retrunk.tcl    Trunk nets routed again off Metal4 and Metal5
# ---------------------------------------------------------------

# The ECO stage routes with every net as a signal net and can move trunk
# wires, and the trunk step itself left one Metal3 run through another
# net's pin window (run full_07). Each trunk net with a wire off the trunk
# rule is routed again alone, with every other net held and obstructions on
# Metal2 and Metal3 outside windows at its own pins, so that no other pin's
# window is open to it.
#
#   edit   reads 5_4_eco.odb, finds the nets, deletes their wires, lifts
#          their guides and finds the access points; 5_4_retrunk_edit.odb
#   route  routes them and writes 5_4_trunk.odb
#
# scripts/check_held.tcl then shows that every other net kept its wire
# (make retrunk).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/trunk.tcl
source $::env(FLOW_DIR)/hold.tcl
set retrunk_start [clock seconds]

# The window and marker procedures of the route stage, taken from
# flow/route.tcl, whose body runs the route itself
set stream [open $::env(FLOW_DIR)/route.tcl]
set text [read $stream]
close $stream
foreach name {route_windows route_root route_obstruction_markers} {
    set first [string first "\nproc $name " $text]
    set last [string first "\n\}\n" $text $first]
    if {$first < 0 || $last < 0} {
        error "retrunk.tcl: no procedure $name in route.tcl"
    }
    eval [string range $text $first [expr {$last + 2}]]
}
foreach name {route_pin_least route_pin_margin} {
    if {![regexp "\nset ::$name +(\\S+)\n" $text - value]} {
        error "retrunk.tcl: no setting $name in route.tcl"
    }
    set ::$name $value
}

# Trunk nets with a segment below Metal4 beyond the margin of every one of
# their pins, or on Metal4 or Metal5 under twice the minimum width, as the
# trunk check counts them
proc retrunk_nets {trunk} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set margin [expr {int($::route_pin_margin * $dbu)}]
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set found {}
    foreach net $trunk {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set boxes [lmap term [concat [$net getITerms] [$net getBTerms]] { $term getBBox }]
        set bad 0
        $iterator begin $wire
        while {!$bad && [$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} continue
                set layer [$path_shape cget -layer]
                set box [$shape getBox]
                set width [expr {min([$box dx], [$box dy])}]
                if {[$layer getName] in $::fp(trunk_layers) && $width >= 2 * [$layer getWidth]} continue
                set near 0
                foreach pin $boxes {
                    if {[$pin xMin] - $margin <= [$box xMin] && [$box xMax] <= [$pin xMax] + $margin
                            && [$pin yMin] - $margin <= [$box yMin] && [$box yMax] <= [$pin yMax] + $margin} {
                        set near 1
                        break
                    }
                }
                if {!$near} {
                    set bad 1
                    break
                }
            }
        }
        if {$bad} {
            lappend found $net
        }
    }
    return $found
}

set step $::env(RETRUNK_STEP)
set edit_db   $::env(RESULTS_DIR)/5_4_retrunk_edit.odb
set nets_file $::env(RESULTS_DIR)/5_4_retrunk_nets.txt
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {$step eq "edit"} {
    log_cmd read_db $::env(RESULTS_DIR)/5_4_eco.odb
} elseif {$step eq "route"} {
    log_cmd read_db $edit_db
} else {
    error "retrunk.tcl: no step '$step'"
}
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# ---------------------------------------------------------------
# Nets, guides and access points
# ---------------------------------------------------------------

if {$step eq "edit"} {
    set nets [retrunk_nets [fp_trunk_nets]]
    puts "retrunk: [llength $nets] trunk nets off the trunk rule: [join [lrange [lmap net $nets { $net getName }] 0 9] { }]"
    foreach net $nets {
        if {[llength [$net getGuides]] == 0} {
            error "retrunk.tcl: trunk net [$net getName] has no guides"
        }
        odb::dbWire_destroy [$net getWire]
    }
    proc retrunk_guides {} { source $::env(FLOW_DIR)/trunk_guides.tcl }
    retrunk_guides
    if {[llength $nets] > 0} {
        log_cmd pin_access
    }
    set stream [open $nets_file w]
    puts $stream [join [lmap net $nets { $net getName }] \n]
    close $stream
    write_db $edit_db
    utl::report "retrunk: edit step done in [expr {[clock seconds] - $retrunk_start}] s"
    exit
}

# ---------------------------------------------------------------
# Route
# ---------------------------------------------------------------

set stream [open $nets_file]
set nets {}
foreach name [split [string trim [read $stream]] \n] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "retrunk.tcl: no net $name"
    }
    lappend nets $net
}
close $stream

if {[llength $nets] > 0} {
    set routed {}
    foreach net $nets {
        dict set routed [$net getName] 1
    }
    set others {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $routed [$net getName]]} continue
        lappend others $net
    }
    set held [hold_nets $others]
    set obstructions [hold_obstruct {Metal2 Metal3} [route_windows $nets]]
    log_cmd detailed_route -no_pin_access -output_drc $::env(REPORTS_DIR)/5_4_retrunk_drc.rpt \
        -droute_end_iter 20 -verbose 1
    set violations [drt::detailed_route_num_drvs]
    set against [route_obstruction_markers $::env(REPORTS_DIR)/5_4_retrunk_drc.rpt $violations]
    hold_unobstruct $obstructions
    hold_release $held
    puts "retrunk: [llength $nets] nets routed, $violations detailed route violations,\
          $against of them against the obstructions alone"
    foreach net $nets {
        if {[$net getWire] eq "NULL"} {
            error "retrunk.tcl: trunk net [$net getName] was not routed"
        }
    }
    set left [retrunk_nets $nets]
    puts "retrunk: [llength $left] nets still off the trunk rule: [join [lrange [lmap net $left { $net getName }] 0 9] { }]"
}

write_db $::env(RESULTS_DIR)/5_4_trunk.odb
utl::report "retrunk: route step done in [expr {[clock seconds] - $retrunk_start}] s"
