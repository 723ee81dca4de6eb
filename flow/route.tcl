# ---------------------------------------------------------------
# route.tcl    Detailed route: the clock trunk first, then the signal
#              nets around the held trunk
# ---------------------------------------------------------------

# The trunk rule asks for Metal4 and Metal5 only, beyond pin access. Guides
# lifted to those layers were not enough, since the router takes a guide as
# a cost: with every net routed together it still joined nearby trunk pins
# by short Metal2 and Metal3 runs (508 segments in run full_06). The route
# therefore runs in three sessions.
#
#   access  pin access on 5_1_grt.odb, written as 5_2_access.odb
#   trunk   the trunk nets alone, with every other net held and routing
#           obstructions on Metal2 and Metal3 outside a window at each
#           trunk pin; written as 5_2_trunk.odb
#   signal  the signal nets and the antenna rounds around the held trunk;
#           written as 5_2_route.odb
#
# scripts/check_held.tcl then shows that each trunk net kept its wire
# through the signal step (make route).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/trunk.tcl
source $::env(FLOW_DIR)/hold.tcl
set route_start [clock seconds]

set step $::env(ROUTE_STEP)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {$step eq "access"} {
    log_cmd read_db $::env(RESULTS_DIR)/5_1_grt.odb
} elseif {$step eq "trunk"} {
    log_cmd read_db $::env(RESULTS_DIR)/5_2_access.odb
} elseif {$step eq "signal"} {
    log_cmd read_db $::env(RESULTS_DIR)/5_2_trunk.odb
} else {
    error "route.tcl: no step '$step'"
}
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set arguments [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
set trunk [fp_trunk_nets]

# Windows in the obstructions, one around each trunk pin. The trunk check
# allows a wire below Metal4 only wholly within its margin of one pin of
# the wire's own net, and windows that overlap form one open area, in which
# the router joined nearby pins on Metal2 and Metal3 (a load, its diode and
# the buffer output between them). Every two windows are therefore parted
# halfway between their pins by a strip of obstruction. Pins that overlap
# cannot be parted, and a group of such windows must lie within the
# check's margin of one of its pins; where it does not, its windows are
# narrowed step by step, down to the room that a via stack needs at a
# pin's edge.
set ::route_pin_least  0.5
set ::route_pin_margin 2.0

proc route_windows {trunk} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set reach_start [expr {int($::fp(trunk_pin_reach) * $dbu)}]
    set reach_least [expr {int($::route_pin_least * $dbu)}]
    set margin [expr {int($::route_pin_margin * $dbu)}]
    set step [expr {int(0.25 * $dbu)}]
    set gap [expr {int(0.2 * $dbu)}]

    set pins {}
    foreach net $trunk {
        foreach term [concat [$net getITerms] [$net getBTerms]] {
            set box [$term getBBox]
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            lappend pins [list [$net getName] $x0 $y0 $x1 $y1]
        }
    }
    set count [llength $pins]
    set reach [lrepeat $count $reach_start]

    for {set pass 1} {1} {incr pass} {
        set windows {}
        foreach pin $pins r $reach {
            lassign $pin - x0 y0 x1 y1
            lappend windows [list [expr {$x0 - $r}] [expr {$y0 - $r}] [expr {$x1 + $r}] [expr {$y1 + $r}]]
        }
        set order [lsort -integer -index 1 [lmap window $windows index [lsearch -all $windows *] {
            list $index [lindex $window 0]
        }]]
        set order [lmap item $order { lindex $item 0 }]

        # Every two windows parted halfway between their pins
        set joined 0
        for {set k 0} {$k < $count} {incr k} {
            set i [lindex $order $k]
            for {set m [expr {$k + 1}]} {$m < $count} {incr m} {
                set j [lindex $order $m]
                lassign [lindex $windows $i] ax0 ay0 ax1 ay1
                lassign [lindex $windows $j] bx0 by0 bx1 by1
                if {$bx0 > $ax1 + $reach_start} break
                if {$bx0 > $ax1 || $bx1 < $ax0 || $by0 > $ay1 || $by1 < $ay0} continue
                lassign [lrange [lindex $pins $i] 1 end] px0 py0 px1 py1
                lassign [lrange [lindex $pins $j] 1 end] qx0 qy0 qx1 qy1
                set apart_x [expr {max($qx0 - $px1, $px0 - $qx1)}]
                set apart_y [expr {max($qy0 - $py1, $py0 - $qy1)}]
                if {$apart_x <= 0 && $apart_y <= 0} {
                    incr joined
                    continue
                }
                set half [expr {min($gap, max($apart_x, $apart_y)) / 2}]
                if {$apart_x >= $apart_y} {
                    if {$px1 <= $qx0} {
                        set middle [expr {($px1 + $qx0) / 2}]
                        lset windows $i 2 [expr {max($px1, min($ax1, $middle - $half))}]
                        lset windows $j 0 [expr {min($qx0, max($bx0, $middle + $half))}]
                    } else {
                        set middle [expr {($qx1 + $px0) / 2}]
                        lset windows $j 2 [expr {max($qx1, min($bx1, $middle - $half))}]
                        lset windows $i 0 [expr {min($px0, max($ax0, $middle + $half))}]
                    }
                } else {
                    if {$py1 <= $qy0} {
                        set middle [expr {($py1 + $qy0) / 2}]
                        lset windows $i 3 [expr {max($py1, min($ay1, $middle - $half))}]
                        lset windows $j 1 [expr {min($qy0, max($by0, $middle + $half))}]
                    } else {
                        set middle [expr {($qy1 + $py0) / 2}]
                        lset windows $j 3 [expr {max($qy1, min($by1, $middle - $half))}]
                        lset windows $i 1 [expr {min($py0, max($ay0, $middle + $half))}]
                    }
                }
            }
        }

        # Groups of overlapping or touching windows
        set parent [lrepeat $count -1]
        for {set k 0} {$k < $count} {incr k} {
            set i [lindex $order $k]
            lassign [lindex $windows $i] ax0 ay0 ax1 ay1
            for {set m [expr {$k + 1}]} {$m < $count} {incr m} {
                set j [lindex $order $m]
                lassign [lindex $windows $j] bx0 by0 bx1 by1
                if {$bx0 > $ax1} break
                if {$by0 > $ay1 || $by1 < $ay0} continue
                set ri [route_root parent $i]
                set rj [route_root parent $j]
                if {$ri != $rj} {
                    lset parent $rj $ri
                }
            }
        }
        set groups {}
        for {set i 0} {$i < $count} {incr i} {
            dict lappend groups [route_root parent $i] $i
        }

        set narrowed 0
        set open 0
        dict for {root members} $groups {
            if {[llength $members] < 2} continue
            set gx0 [lindex $windows $root 0]
            set gy0 [lindex $windows $root 1]
            set gx1 [lindex $windows $root 2]
            set gy1 [lindex $windows $root 3]
            set nets {}
            foreach i $members {
                lassign [lindex $windows $i] x0 y0 x1 y1
                set gx0 [expr {min($gx0, $x0)}]
                set gy0 [expr {min($gy0, $y0)}]
                set gx1 [expr {max($gx1, $x1)}]
                set gy1 [expr {max($gy1, $y1)}]
                dict lappend nets [lindex $pins $i 0] $i
            }
            set sound 1
            dict for {net indices} $nets {
                set covered 0
                foreach i $indices {
                    lassign [lindex $pins $i] - x0 y0 x1 y1
                    if {$x0 - $margin <= $gx0 && $gx1 <= $x1 + $margin && $y0 - $margin <= $gy0 && $gy1 <= $y1 + $margin} {
                        set covered 1
                        break
                    }
                }
                if {!$covered} {
                    set sound 0
                    break
                }
            }
            if {$sound} continue
            set before $narrowed
            foreach i $members {
                if {[lindex $reach $i] > $reach_least} {
                    lset reach $i [expr {max($reach_least, [lindex $reach $i] - $step)}]
                    incr narrowed
                }
            }
            if {$narrowed == $before} {
                incr open
            }
        }
        if {$narrowed == 0} break
    }
    set narrow [llength [lsearch -all -exact $reach $reach_least]]
    puts "route: [llength $windows] pin windows, $narrow narrowed to $::route_pin_least um,\
          $open groups still wider than the margin after $pass passes,\
          $joined pairs of overlapping pins"
    return $windows
}

# Markers of the trunk route. A spacing marker between one trunk net and
# the obstructions alone (a wire in a narrowed window that stands under the
# minimum spacing from the window's edge) goes with the obstructions; the
# signal step then checks that place again with the real neighbours. Any
# other marker, or a line that is not understood, stops the flow.
proc route_obstruction_markers {file count} {
    if {$count == 0} {
        return 0
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set against 0
    set markers 0
    set type ""
    set sources ""
    foreach line [split $text \n] {
        if {[regexp {^violation type: (.*)$} $line -> type]} {
            set sources ""
        } elseif {[regexp {^\s+srcs: (.*)$} $line -> sources]} {
        } elseif {[regexp {^\s+bbox = \([^)]*\) - \([^)]*\) on Layer (\S+)$} $line -> layer]} {
            incr markers
            set nets [regexp -all -inline {net:\S+} $sources]
            set other [regsub -all {net:\S+|obstruction:} $sources {}]
            if {[string match "*Spacing" $type] && [llength $nets] == 1 && [string match *obstruction:* $sources]
                    && [string trim $other] eq ""} {
                incr against
            } else {
                error "route.tcl: trunk marker $type on $layer between $sources, see $file"
            }
        } elseif {[string trim $line] ne ""} {
            error "route.tcl: unread line in $file: $line"
        }
    }
    if {$markers != $count} {
        error "route.tcl: $markers markers in $file for $count violations"
    }
    return $against
}

proc route_root {name index} {
    upvar 1 $name parent
    while {[lindex $parent $index] >= 0} {
        set index [lindex $parent $index]
    }
    return $index
}

# Access points of every pin, found while every net is a signal net and
# stored for both routes. Repair and legalisation after the global router's
# own search moved and added cells, and the router stops on held nets' pins
# when it searches with them special in the same session.
if {$step eq "access"} {
    log_cmd pin_access
    write_db $::env(RESULTS_DIR)/5_2_access.odb
    utl::report "route: access step done in [expr {[clock seconds] - $route_start}] s"
    exit
}

if {$step eq "trunk"} {
    # Guides of the trunk nets lifted to Metal4 and Metal5, with the via
    # stack at each pin
    proc route_trunk_guides {} { source $::env(FLOW_DIR)/trunk_guides.tcl }
    route_trunk_guides

    set is_trunk {}
    foreach net $trunk {
        dict set is_trunk [$net getName] 1
    }
    set others {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $is_trunk [$net getName]]} continue
        lappend others $net
    }
    set held [hold_nets $others]

    set windows [route_windows $trunk]
    set lower {}
    foreach level {2 3} {
        set layer [[ord::get_db_tech] findRoutingLayer $level]
        if {[$layer getRoutingLevel] < [[[ord::get_db_tech] findLayer [lindex $::fp(trunk_layers) 0]] getRoutingLevel]} {
            lappend lower [$layer getName]
        }
    }
    set obstructions [hold_obstruct $lower $windows]

    # The trunk alone settles within a few passes, and a marker that is
    # left after 20 is not cleared by more.
    log_cmd detailed_route -no_pin_access -output_drc $::env(REPORTS_DIR)/5_2_trunk_drc.rpt \
        -droute_end_iter 20 -verbose 1
    set violations [drt::detailed_route_num_drvs]
    set against [route_obstruction_markers $::env(REPORTS_DIR)/5_2_trunk_drc.rpt $violations]

    hold_unobstruct $obstructions
    hold_release $held
    puts "route: trunk of [llength $trunk] nets, $violations detailed route violations,\
          $against of them against the obstructions alone"
    foreach net $trunk {
        if {[$net getWire] eq "NULL"} {
            error "route.tcl: trunk net [$net getName] was not routed"
        }
    }
    set stream [open $::env(RESULTS_DIR)/5_2_trunk_nets.txt w]
    puts $stream [join [lsort [lmap net $trunk { $net getName }]] \n]
    close $stream
    write_db $::env(RESULTS_DIR)/5_2_trunk.odb
    utl::report "route: trunk step done in [expr {[clock seconds] - $route_start}] s"
    exit
}

# ---------------------------------------------------------------
# Signal nets around the held trunk
# ---------------------------------------------------------------

set held [hold_nets $trunk]
set arguments [concat [list -no_pin_access -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -drc_report_iter_step 5] $arguments]
log_cmd detailed_route {*}$arguments

# No antenna rounds here: the diodes that repair adds have no stored access
# point, and the router stopped on them (an assertion in its pin access
# data) in the first attempt of run full_07. The ECO stage repairs antennas.
set violations [drt::detailed_route_num_drvs]
hold_release $held
puts "route: signal nets around [llength $trunk] held trunk nets, $violations detailed route violations"
if {$violations > 0} {
    error "route.tcl: $violations detailed route violations, see 5_route_drc.rpt"
}

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
    error "route.tcl: unrouted nets left"
}
report_design_area
write_db $::env(RESULTS_DIR)/5_2_route.odb
utl::report "route: signal step done in [expr {[clock seconds] - $route_start}] s"
