# ---------------------------------------------------------------
# retrunk.tcl    Trunk nets routed again off Metal4 and Metal5
# ---------------------------------------------------------------

# The ECO stage routes with every net as a signal net and can move or cut
# trunk wires, and signal nets routed beside the held trunk keep only the
# minimum spacing from it (run full_07). Each trunk net that the trunk check
# fails, or whose wire the ECO stage changed, is routed again alone with
# every other net held, so the router keeps the trunk rule's double spacing
# from all of them, and obstructions cover Metal2 and Metal3 outside windows
# at the routed nets' pins. A routed net can still run through the window of
# another one (run full_08: two nets, 15 um on Metal2 and Metal3), so two
# more passes route the nets that the trunk check fails on the pass before,
# with the windows at their own pins alone. A held trunk net that leaves
# such a net no room fails the check on spacing with it and joins the next
# pass.
#
#   RETRUNK_PASS    retrunk, retrunk2 or retrunk3, the stem of the files
#   RETRUNK_INPUT   database that the edit step reads
#   RETRUNK_LIST    nets that the trunk check fails on it
#   RETRUNK_OUTPUT  database that the route step writes
#
#   edit   deletes the listed nets' wires (in the first pass also those of
#          the trunk nets whose wire differs from 5_3_fillcell.odb), lifts
#          their guides and finds the access points; 5_4_<pass>_edit.odb
#   route  routes them and writes RETRUNK_OUTPUT
#
# scripts/check_held.tcl then shows that every other net kept its wire,
# and the trunk check runs again on the result (make retrunk).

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
foreach name {route_windows route_root} {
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

# Markers of the route. A spacing or short marker between one of the
# routed nets and the obstructions alone goes with the obstructions, which
# are routing blockages of this stage and are removed after the route: the
# net's wire there is either pin access, or a Metal2/Metal3 segment that
# the trunk check fails, which sends the net to the next pass. A wire of
# another net in the same place gives a marker of its own. A marker between
# one of them and a held net, where the held wire leaves no room, is
# listed, and the patch stage routes that held net again around the
# trunk. Any other marker, or a line that is not understood, stops the
# flow. Returns the held nets named.
proc retrunk_markers {file count routed} {
    if {$count == 0} {
        return {}
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set conflicts {}
    set markers 0
    set type ""
    set sources ""
    foreach line [split $text \n] {
        if {[regexp {^violation type: (.*)$} $line -> type]} {
            set sources ""
        } elseif {[regexp {^\s+srcs: (.*)$} $line -> sources]} {
        } elseif {[regexp {^\s+bbox = (\([^)]*\) - \([^)]*\)) on Layer (\S+)$} $line -> box layer]} {
            incr markers
            set nets [lmap item [regexp -all -inline {net:\S+} $sources] { string range $item 4 end }]
            set own [lmap name $nets { expr {[dict exists $routed $name] ? $name : [continue]} }]
            set held [lmap name $nets { expr {[dict exists $routed $name] ? [continue] : $name} }]
            set other [string trim [regsub -all {net:\S+|obstruction:} $sources {}]]
            set obstruction [string match *obstruction:* $sources]
            if {[llength $own] != 1 || [llength $held] > 1 || $other ne ""
                    || ([llength $held] == 0 && (!$obstruction || ![regexp {Spacing$|^Short$} $type]))} {
                error "retrunk.tcl: marker $type on $layer between $sources, see $file"
            }
            puts "retrunk: marker $type on $layer at $box between $sources"
            lappend conflicts {*}$held
        } elseif {[string trim $line] ne ""} {
            error "retrunk.tcl: unread line in $file: $line"
        }
    }
    if {$markers != $count} {
        error "retrunk.tcl: $markers markers in $file for $count violations"
    }
    return [lsort -unique $conflicts]
}

# Shapes of a net's wire, layer and box or via and point
proc retrunk_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set shapes {}
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set point [$path_shape cget -point]
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend shapes [list [$via getName] [$point getX] [$point getY]]
            } else {
                set box [$shape getBox]
                lappend shapes [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shapes]
}

set step $::env(RETRUNK_STEP)
set stem      $::env(RESULTS_DIR)/5_4_$::env(RETRUNK_PASS)
set edit_db   ${stem}_edit.odb
set nets_file ${stem}_nets.txt
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {$step eq "edit"} {
    log_cmd read_db $::env(RETRUNK_INPUT)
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
    set nets {}
    set stream [open $::env(RETRUNK_LIST)]
    foreach name [split [string trim [read $stream]] \n] {
        if {$name eq ""} continue
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            error "retrunk.tcl: no routed net $name"
        }
        lappend nets $net
    }
    close $stream
    puts "retrunk: [llength $nets] trunk nets off the trunk rule: [join [lrange [lmap net $nets { $net getName }] 0 9] { }]"

    # Trunk wires that the ECO stage's routes changed
    # Its incremental route can leave such a net open with every segment
    # still on the rule (run full_07), so in the first pass each trunk net
    # whose wire differs from the route stage's is routed again too.
    if {$::env(RETRUNK_PASS) eq "retrunk"} {
        set routed_db [odb::dbDatabase_create]
        odb::read_db $routed_db $::env(RESULTS_DIR)/5_3_fillcell.odb
        set routed_block [[$routed_db getChip] getBlock]
        set changed {}
        foreach net [fp_trunk_nets] {
            if {$net in $nets} continue
            set before [$routed_block findNet [$net getName]]
            if {$before eq "NULL" || [retrunk_wire $before] ne [retrunk_wire $net]} {
                lappend changed $net
            }
        }
        odb::dbDatabase_destroy $routed_db
        puts "retrunk: [llength $changed] more trunk nets changed by the ECO stage: [join [lrange [lmap net $changed { $net getName }] 0 9] { }]"
        lappend nets {*}$changed
    }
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
    set report $::env(REPORTS_DIR)/5_4_$::env(RETRUNK_PASS)_drc.rpt
    log_cmd detailed_route -no_pin_access -output_drc $report -droute_end_iter 20 -verbose 1
    set violations [drt::detailed_route_num_drvs]
    set named [retrunk_markers $report $violations $routed]
    hold_unobstruct $obstructions
    hold_release $held

    # A held trunk net in the way stays for the next pass, whose trunk
    # check fails both nets on their spacing; the patch stage routes only
    # signal nets again.
    set trunk_names {}
    foreach net [fp_trunk_nets] {
        dict set trunk_names [$net getName] 1
    }
    set conflicts [lmap name $named { expr {[dict exists $trunk_names $name] ? [continue] : $name} }]
    set blocked [lmap name $named { expr {[dict exists $trunk_names $name] ? $name : [continue]} }]
    puts "retrunk: [llength $nets] nets routed, $violations detailed route violations,\
          [llength $conflicts] held nets to route again in the patch stage: [join $conflicts { }],\
          [llength $blocked] held trunk nets in the way: [join $blocked { }]"
    foreach net $nets {
        if {[$net getWire] eq "NULL"} {
            error "retrunk.tcl: trunk net [$net getName] was not routed"
        }
    }
}

set stream [open ${stem}_conflicts.txt w]
if {[llength $nets] > 0} {
    puts -nonewline $stream [join $conflicts \n]
}
close $stream
write_db $::env(RETRUNK_OUTPUT)
utl::report "retrunk: route step done in [expr {[clock seconds] - $retrunk_start}] s"
