# ---------------------------------------------------------------
# patch.tcl    Setup sizing and antenna diodes on the routed block,
#              with every other wire held
# ---------------------------------------------------------------

# The ECO stage's last route can still leave a setup miss or a net over its
# antenna ratio: in run full_05 the trunk reroute that then ended the stage
# took setup at the slow corner from +0.084 ns to -0.100 ns, and one net
# stayed at 200.81 against 200 on Metal2 through every repair round. A
# sizing stage that routed only the nets of its two resized cells met setup,
# but the detailed router reran its passes over the whole block, moved trunk
# wires and broke hold (-0.114 ns).
#
# This stage sizes cells up on the paths that miss setup, adds hold delay
# cells where hold is under the ECO stage's margin, and puts a buffer and a
# diode ahead of each gate pin that is over its antenna ratio. Every other net is held
# as fixed special wiring while the changed nets are routed, and
# scripts/check_held.tcl shows, shape by shape, that it kept its wire.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/hold.tcl
source $::env(FLOW_DIR)/trunk.tcl
set patch_start [clock seconds]

# ---------------------------------------------------------------
# Extraction and figures
# ---------------------------------------------------------------

# As in eco.tcl: slow and fast capacitance 12% above and below the nominal
# extraction, and each net extracted from a copy of its wire.
set ::patch_rc_scale {slow 1.12 fast 0.88}
proc patch_extract {stem} {
    estimate_parasitics -placement
    set block [ord::get_db_block]
    set originals {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $wire detach
        [odb::dbWire_create $net] append $wire
        lappend originals $net $wire
    }
    log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
    foreach {corner scale} $::patch_rc_scale {
        adjust_rc -cc_factor $scale -gndc_factor $scale
        set spef $::env(OBJECTS_DIR)/${stem}_$corner.spef
        write_spef $spef
        read_spef -corner $corner $spef
    }
    adjust_rc -cc_factor 1.0 -gndc_factor 1.0
    foreach {net wire} $originals {
        odb::dbWire_destroy [$net getWire]
        $wire attach $net
    }
    $block destroyParasitics [$block getNets]
}

# Worst slack of each check and corner; returns a dict {slow,setup ns ...}
proc patch_report {when} {
    set figures {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach {side label} {max setup min hold} {
            set wns [expr {1e9 * [sta::worst_slack_scene $scene $side]}]
            set tns [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}]
            puts [format "patch %-6s %-4s %-5s WNS %7.3f ns  TNS %8.3f ns" $when $corner $label $wns $tns]
            dict set figures $corner,$label $wns
        }
    }
    return $figures
}

proc patch_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Pins of every signal net, with each pin's cell, site and orientation
proc patch_net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set list {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend list [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

# Gate pins over their antenna ratio, as {net pin} pairs, read from the
# checker's report. A line that is not understood stops the stage.
proc patch_antenna_pins {file} {
    check_antennas -report_file $file
    set pairs {}
    set net ""
    set pin ""
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^Net:\s+(\S+)$} $line -> name]} {
            set net $name
        } elseif {[regexp {^\s+Pin:\s+(\S+)\s+\((\S+)\)$} $line -> name -]} {
            set pin $name
        } elseif {[regexp {\(VIOLATED\)\s*$} $line]} {
            if {$net eq "" || $pin eq ""} {
                close $channel
                error "patch.tcl: violation without a net or pin in $file: $line"
            }
            lappend pairs [list $net $pin]
        } elseif {![regexp {^\s*$|^\s+Layer:\s+\S+$|^\s+(Partial|Cumulative) area ratio:\s+\S+$|^\s+Required ratio:\s+\S+ \((Gate|Side|Cumulative|Cumulative side) area\)\s*$} $line]} {
            close $channel
            error "patch.tcl: unread line in $file: $line"
        }
    }
    close $channel
    return [lsort -unique $pairs]
}

# ---------------------------------------------------------------
# Held wires
# ---------------------------------------------------------------

# Every routed signal net outside the given list is held while the router
# runs (flow/hold.tcl), and keeps its wire and guides. The trunk nets are
# held widened by their rule's extra spacing, so that a net routed here
# keeps twice the minimum spacing from the trunk.
proc patch_hold {route} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [dict exists $route [$net getName]] || [$net getWire] eq "NULL"} continue
        lappend nets $net
    }
    return [hold_nets $nets 1]
}

# ---------------------------------------------------------------
# Steps
# ---------------------------------------------------------------

# The stage runs in two sessions. The router keeps the design that it read
# for the pin access search, so held nets made special after that search in
# the same session are still routed as signal nets. The first session edits,
# finds the global routes and the access points and writes
# 5_5_patch_edit.odb with the list of nets to route; the second holds the
# other nets and routes.
set step $::env(PATCH_STEP)
set edit_db   $::env(RESULTS_DIR)/5_5_patch_edit.odb
set nets_file $::env(RESULTS_DIR)/5_5_patch_nets.txt

source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {$step eq "edit"} {
    log_cmd read_db $::env(RESULTS_DIR)/5_4_trunk.odb
} elseif {$step eq "route"} {
    log_cmd read_db $edit_db
} else {
    error "patch.tcl: no step '$step'"
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
define_process_corner -ext_model_index 0 X
set ::clock_tree_built 1
set block [ord::get_db_block]

if {$step eq "edit"} {
    # Fillers are taken out ahead of extraction: removed after it, they
    # leave the estimator's parasitics invalid and repair stops (EST-0104).
    # The route step places them again.
    remove_fillers
    patch_extract patch_before
    read_sdc $::env(FLOW_SDC)
    set before [patch_report before]
    set antenna_pins [patch_antenna_pins $::env(REPORTS_DIR)/patch_antennas_before.log]
    puts "patch: [llength $antenna_pins] gate pins over their antenna ratio: $antenna_pins"

    set pins_before [patch_net_pins]
    set masters_before [patch_masters]
    log_cmd global_route -start_incremental

    # -----------------------------------------------------------
    # Sizing
    # -----------------------------------------------------------

    # Cells are only sized up, with 0.05 ns of margin; nothing is added or
    # removed here.
    if {[dict get $before slow,setup] < 0} {
        log_cmd repair_timing -setup -sequence sizeup -setup_margin 0.05 -skip_last_gasp -verbose
    }

    # -----------------------------------------------------------
    # Hold
    # -----------------------------------------------------------

    # The retrunk stage routes trunk wires again after the ECO stage's hold
    # repair, and moves clock arrivals by a few picoseconds (run full_08: a
    # scan hop 7 ps short of hold at the fast corner). Delay cells are added
    # where hold is under the ECO stage's margin.
    set hold_margin 0.03
    if {[dict get $before fast,hold] < $hold_margin || [dict get $before slow,hold] < $hold_margin} {
        log_cmd repair_timing -hold -hold_margin $hold_margin -verbose
    }

    # -----------------------------------------------------------
    # Antenna buffers and diodes
    # -----------------------------------------------------------

    # Signal nets whose wires left the retrunk stage no room, routed again
    # around the trunk
    set stream [open $::env(RESULTS_DIR)/5_4_trunk_conflicts.txt]
    set conflicts [split [string trim [read $stream]] \n]
    close $stream

    # Such a net's detour around the trunk can break its antenna ratio (run
    # full_09: net21989 at 340 against 200 on Metal4 after the patch), and a
    # second route in the session cannot mend it (DRT-0053). Each cell with
    # a gate pin on a conflict net is therefore listed for protection
    # beforehand, as is each gate pin that is over its ratio now.
    set conflicts [lsearch -all -inline -not -exact $conflicts ""]
    foreach net_name $conflicts {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "patch.tcl: no net $net_name"
        }
        set cells {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
            if {[dict exists $cells [[$iterm getInst] getName]]} continue
            dict set cells [[$iterm getInst] getName] 1
            if {[lsearch -exact $antenna_pins [list $net_name [$iterm getName]]] >= 0} continue
            lappend antenna_pins [list $net_name [$iterm getName]]
        }
    }

    # A diode beside the cell does not always protect the pin, since the
    # router may join the diode above the layer that breaks the rule. Each
    # listed pin therefore gets a buffer beside its cell, which takes the
    # net's wire on an input gate of 0.725 um2, 3.2 times a flop's D input,
    # and the diode goes beside the buffer on that wire.
    set buffer_master sg13g2_buf_8
    set antenna_buffers {}
    set over_pins $antenna_pins
    set antenna_pins {}
    foreach pair $over_pins {
        lassign $pair net_name pin_name
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL"} {
            error "patch.tcl: no pin $pin_name"
        }
        set box [[$iterm getInst] getBBox]
        log_cmd insert_buffer -buffer_cell $buffer_master -load_pins [get_pins $pin_name] \
            -location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]] \
            -buffer_name patch_antenna_buffer -net_name patch_antenna_net
        set buffer ""
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal]} {
                set buffer [$driver getInst]
            }
        }
        if {$buffer eq "" || [[$buffer getMaster] getName] ne $buffer_master
                || [[[$buffer findITerm A] getNet] getName] ne $net_name} {
            error "patch.tcl: no $buffer_master on $net_name ahead of $pin_name"
        }
        lappend antenna_buffers [$buffer getName]
        lappend antenna_pins [list $net_name [$buffer getName]/A]
        puts "patch: buffer [$buffer getName] on $net_name ahead of $pin_name"
    }

    # One diode beside the cell of each listed pin, on the pin's net; the
    # router joins it to the net beside that pin.
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set diodes {}
    foreach pair $antenna_pins {
        lassign $pair net_name pin_name
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL"} {
            error "patch.tcl: no pin $pin_name"
        }
        set net [$iterm getNet]
        set inst [$iterm getInst]
        set name "patch_diode_[llength $diodes]"
        set diode [odb::dbInst_create $block $diode_master $name]
        set box [$inst getBBox]
        $diode setOrient [$inst getOrient]
        $diode setLocation [$box xMax] [$box yMin]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        lappend diodes $name
        puts "patch: diode $name on [$net getName] beside $pin_name"
    }

    set resized {}
    set delays {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters_before $name]} {
            if {[lsearch -exact $diodes $name] >= 0 || [lsearch -exact $antenna_buffers $name] >= 0} continue
            if {![string match sg13g2_dlygate* [[$inst getMaster] getName]] && ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                error "patch.tcl: $name was added, but this stage only adds diodes, antenna buffers and hold delay cells"
            }
            lappend delays $name
        } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
            lappend resized $name
        }
    }
    if {[dict size $masters_before] + [llength $diodes] + [llength $antenna_buffers] + [llength $delays]
            != [llength [$block getInsts]]} {
        error "patch.tcl: cells were removed, but this stage only sizes and adds cells"
    }
    puts "patch: [llength $resized] cells resized: [join $resized { }]"
    puts "patch: [llength $delays] hold cells added: [join $delays { }]"
    puts "patch: [llength $antenna_buffers] antenna buffers added: [join $antenna_buffers { }]"

    # Only the resized and added cells move
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters_before $name]} continue
        if {[lsearch -exact $resized $name] >= 0} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    log_cmd detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # -----------------------------------------------------------
    # Global routes and access points of the changed nets
    # -----------------------------------------------------------

    # Held wires over the changed cells
    # A held wire on Metal1 or Metal2 over a resized or added cell can cover
    # the only access to its pins (run full_08: two Metal2 shorts at new
    # hold cells, which a second route in the same session cannot mend,
    # DRT-0053). Such a signal net is routed again too.
    set changed_boxes {}
    foreach name [concat $resized $delays $antenna_buffers $diodes] {
        set box [[$block findInst $name] getBBox]
        lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set trunk_names {}
    foreach net [fp_trunk_nets] {
        dict set trunk_names [$net getName] 1
    }
    set covering {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {![llength $changed_boxes] || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        if {[dict exists $trunk_names [$net getName]]} continue
        $iterator begin [$net getWire]
        set over 0
        while {!$over && [$iterator getNextPath $path]} {
            while {!$over && [$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} continue
                if {[[$shape getTechLayer] getRoutingLevel] > 2} continue
                set box [$shape getBox]
                foreach cell $changed_boxes {
                    lassign $cell x0 y0 x1 y1
                    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                        set over 1
                        break
                    }
                }
            }
        }
        if {$over} {
            dict set covering [$net getName] 1
        }
    }
    puts "patch: [dict size $covering] signal nets over the changed cells: [join [dict keys $covering] { }]"

    set route {}
    dict for {name list} [patch_net_pins] {
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $list
                && [lsearch -exact $conflicts $name] < 0 && ![dict exists $covering $name]} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend route $name
    }
    puts "patch: [llength $route] nets to route: [join $route { }]"
    log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_patch.rpt

    # Access points of every pin, the new and resized cells' among them,
    # are found while every net is a signal net and stored; the route step
    # reads them. Found with the held nets special, pins of those nets get
    # no stored access point and the router stops (DRT-0300).
    if {[llength $route] > 0} {
        log_cmd pin_access
    }

    set stream [open $nets_file w]
    puts $stream [join $route \n]
    close $stream
    write_db $edit_db
    utl::report "patch: edit step done in [expr {[clock seconds] - $patch_start}] s"
    exit
}

# ---------------------------------------------------------------
# Route of the changed nets
# ---------------------------------------------------------------

set stream [open $nets_file]
set route {}
foreach name [split [string trim [read $stream]] \n] {
    if {$name eq ""} continue
    if {[$block findNet $name] eq "NULL"} {
        error "patch.tcl: no net $name to route"
    }
    dict set route $name 1
}
close $stream
puts "patch: [dict size $route] nets to route"

if {[dict size $route] > 0} {
    set held [patch_hold $route]
    log_cmd detailed_route -no_pin_access -output_drc $::env(REPORTS_DIR)/5_patch_drc.rpt \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    set violations [drt::detailed_route_num_drvs]
    hold_release $held
    puts "patch: $violations detailed route violations"
    if {$violations > 0} {
        error "patch.tcl: $violations detailed route violations, see 5_patch_drc.rpt"
    }
    if {![design_is_routed]} {
        error "patch.tcl: unrouted nets left"
    }

    # scripts/check_held.tcl then compares every held net's wire between
    # 5_5_patch_edit.odb and 5_route.odb (make patch).
}

set left [patch_antenna_pins $::env(REPORTS_DIR)/patch_antennas_after.log]
puts "patch: [llength $left] gate pins over their antenna ratio after the patch: $left"

patch_extract patch_after
read_sdc $::env(FLOW_SDC)
patch_report after

# ---------------------------------------------------------------
# Fill and results
# ---------------------------------------------------------------

log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
utl::report "patch: route step done in [expr {[clock seconds] - $patch_start}] s"
