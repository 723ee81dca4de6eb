# ---------------------------------------------------------------
# eco.tcl    Slew, capacitance and hold repair on the routed block
# ---------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/trunk.tcl
set eco_start [clock seconds]

# ---------------------------------------------------------------
# Extraction and figures
# ---------------------------------------------------------------

# The kit's extraction rules are nominal. The slow and fast corners take
# the extracted capacitance 12% above and below it, as sign-off does.
# adjust_rc scales from the extracted values, not from the last call.
set ::eco_rc_scale {slow 1.12 fast 0.88}

# Extraction rewrites every stored wire in driver order, and the detailed
# router reads many such wires back as diagonal (DRT-1010) or as shorts.
# Each net is extracted from a copy of its wire and gets the original back.
# Nets that repair changes later are estimated from placement; the global
# routes that the resizer would use instead are stale once detailed routing
# has run (RSZ-0074).
proc eco_extract {stem} {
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
    foreach {corner scale} $::eco_rc_scale {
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

# Rows of one check from the timer's violator report: {pin value}
proc eco_violators {corner check file} {
    report_check_types -$check -violators -scenes $corner -digits 4 -no_line_splits > $file
    set rows {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\S+)\s+\S+\s+(\S+)\s+(\S+\s+)?\(VIOLATED\)$} $line -> pin value]} {
            lappend rows [list $pin $value]
        } elseif {[string trim $line] ne "" && ![regexp {^(max |Pin |-+$)} $line]} {
            close $channel
            error "eco.tcl: unread line in $file: $line"
        }
    }
    close $channel
    return $rows
}

# Prints the figures and returns the number of slew and capacitance misses
# and of corners with a hold miss. The timer counts antenna diodes as fanout,
# and so the fanout rows are printed but not counted.
proc eco_report {when} {
    set misses {electrical 0 hold 0}
    foreach corner {slow fast} {
        foreach {check label unit scale digits} {
                max_slew        slew        ns 1    3
                max_capacitance capacitance fF 1000 1
                max_fanout      fanout      {} 1    0} {
            set file $::env(REPORTS_DIR)/eco_${when}_${corner}_$label.rpt
            set rows [lsort -real -decreasing -index 1 [eco_violators $corner $check $file]]
            if {[llength $rows] == 0} {
                puts [format "eco %-6s %-4s %-11s %4d pins" $when $corner $label 0]
                continue
            }
            if {$label ne "fanout"} {
                dict incr misses electrical [llength $rows]
            }
            lassign [lindex $rows 0] pin value
            puts [format "eco %-6s %-4s %-11s %4d pins  worst %7.*f %-2s  %s" \
                $when $corner $label [llength $rows] $digits [expr {$value * $scale}] $unit $pin]
        }
        set scene [sta::find_scene $corner]
        foreach {side label} {max setup min hold} {
            set wns [expr {1e9 * [sta::worst_slack_scene $scene $side]}]
            set tns [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}]
            puts [format "eco %-6s %-4s %-11s  WNS %7.3f ns  TNS %8.3f ns" $when $corner $label $wns $tns]
            if {$label eq "hold" && $wns < 0} {
                dict incr misses hold
            }
        }
    }
    return $misses
}

# ---------------------------------------------------------------
# Repair round
# ---------------------------------------------------------------

proc eco_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Pins of every signal net, with each pin's cell, site and orientation
proc eco_net_pins {} {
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

# Detailed route. On a routed block the router can stop on an untouched net,
# on a pin that has lost its access point (DRT-1231) or on a stored wire that
# it reads back as diagonal (DRT-1010). The wires of the nets that it names
# are destroyed and the route is run again.
#
# The trunk is not held here: with held nets special, the router's pin
# access search in the same session crashed in its write-back of access
# points (a trial on the routed database of run full_06).
proc eco_route {} {
    set arguments [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {log_cmd detailed_route {*}$arguments} message]
        set log [utl::teeStringEnd]
        if {!$failed} return
        set nets {}
        foreach {- pin} [regexp -all -inline -line {Pin (\S+) does not have access point} $log] {
            lappend nets [[$block findITerm $pin] getNet]
        }
        foreach {- name} [regexp -all -inline -line {non-orthogonal wire .* on net (\S+)$} $log] {
            lappend nets [$block findNet $name]
        }
        if {$attempt == 3 || [llength $nets] == 0} {
            error $message
        }
        foreach net [lsort -unique $nets] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "eco: route attempt $attempt stopped, [llength [lsort -unique $nets]] nets cleared"
    }
}

# Register clock pins over the slew target, by net
proc eco_slow_clock_pins {target} {
    set nets {}
    foreach pin [all_registers -clock_pins] {
        if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        if {[get_property $pin slew_max] <= $target} continue
        dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
    }
    return $nets
}

# A leaf driver is not resized, since that would route its trunk net again.
proc eco_clock_pin_slew {target} {
    set nets [eco_slow_clock_pins $target]
    set buffered 0
    dict for {net_name pins} $nets {
        set x 0.0
        set y 0.0
        foreach pin $pins {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] - px py
            set x [expr {$x + [ord::dbu_to_microns $px] / [llength $pins]}]
            set y [expr {$y + [ord::dbu_to_microns $py] / [llength $pins]}]
        }
        log_cmd insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
            -buffer_name eco_clock -net_name eco_clock_net
        incr buffered
    }
    puts "eco: [dict size $nets] leaf nets with clock pins over $target ns, $buffered buffers added"
}

# Antenna rounds. Each costs a detailed route of about ten minutes, so they
# stop once a round leaves as many nets over their ratio as before it (in
# run full_05 one net at 200.94 against 200 stayed over it through every
# round of the routing stage and of the ECO stage).
proc eco_antennas {limit} {
    set before [check_antennas]
    for {set iteration 1} {$before > 0 && $iteration <= $limit} {incr iteration} {
        repair_antennas
        eco_route
        set after [check_antennas]
        puts "eco: antenna round $iteration, $before nets over their ratio before, $after after"
        if {$after >= $before} break
        set before $after
    }
}

# One round: repair, place the changed cells, route the changed nets.
# The first round repairs everything; a later one only what routing upset.
proc eco_round {round {electrical 0}} {
    set block [ord::get_db_block]
    set pins_before [eco_net_pins]
    set masters_before [eco_masters]
    log_cmd global_route -start_incremental

    # The 20% margins cover the new nets, which are timed from placement
    # estimates until the router has drawn them.
    set slew_margin 20
    set cap_margin  20
    set hold_margin 0.03

    if {$round == 1} {
        # Hold cells are held during the first pass, since upsizing a delay
        # cell for its output slew throws away its hold delay.
        set hold_cells [get_cells -quiet hold*]
        if {[llength $hold_cells] > 0} {
            set_dont_touch $hold_cells
        }
        log_cmd repair_design -slew_margin $slew_margin -cap_margin $cap_margin
        if {[llength $hold_cells] > 0} {
            unset_dont_touch $hold_cells
        }

        # The resizer leaves some long nets from SRAM outputs over the pin's
        # limit, so each one left gets a buffer beside its driver.
        set file $::env(REPORTS_DIR)/eco_repair_slow_capacitance.rpt
        foreach row [eco_violators slow max_capacitance $file] {
            set iterm [$block findITerm [lindex $row 0]]
            if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            log_cmd insert_buffer -buffer_cell sg13g2_buf_4 -net [[$iterm getNet] getName] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name eco_cap -net_name eco_cap_net
        }

        # Register clock pins are held to 0.16 ns of slew at the slow corner.
        # The bar of 150 ps is at the typical corner, where a slew made by a
        # long wire falls only to about 0.9 of its slow value (0.299 ns slow,
        # 0.275 typical on one pin of run full_04). The slow pins of a net
        # get a buffer at their centre.
        eco_clock_pin_slew 0.16

        # Setup is repaired only where the routed design misses it. Buffer
        # removal merges nets that still carry detailed wires, which stops
        # the incremental global route (GRT-0703), so it is left out.
        set setup_wns [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
        if {$setup_wns < 0} {
            log_cmd repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffer_removal
        }
    }
    log_cmd repair_timing -hold -hold_margin $hold_margin

    # The global routes of nets that took antenna diodes after detailed
    # routing no longer reach all their pins, and repair_design stops on
    # them (RSZ-0074), so a later round resizes only for a miss it was given.
    if {$round == 1 || $electrical > 0} {
        log_cmd repair_design -slew_margin $slew_margin -cap_margin $cap_margin
        log_cmd repair_timing -hold -hold_margin $hold_margin
    }

    # Cells that repair left alone are locked, so only new and resized
    # cells move
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters_before $name]} continue
        if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    log_cmd detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Wires of nets whose pins changed or moved
    set changed 0
    dict for {name list} [eco_net_pins] {
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $list} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
    puts "eco: round $round, $changed nets to route"

    log_cmd global_route -end_incremental \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
    eco_route

    if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
        eco_antennas $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)
    }
    check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

    set violations [drt::detailed_route_num_drvs]
    puts "eco: round $round, $violations detailed route violations"
    if {$violations > 0} {
        error "eco.tcl: $violations detailed route violations, see 5_eco_drc.rpt"
    }
    if {![design_is_routed]} {
        error "eco.tcl: unrouted nets left"
    }
}

# ---------------------------------------------------------------
# Design
# ---------------------------------------------------------------

source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

define_process_corner -ext_model_index 0 X
eco_extract eco_before

# Port budgets count from the mean clock arrival, taken when read
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

eco_report before

# ---------------------------------------------------------------
# Repair
# ---------------------------------------------------------------

remove_fillers
source $::env(FASTROUTE_TCL)
set masters_start [eco_masters]

# The detailed router also reroutes untouched neighbours, clock trunk nets
# among them, so a second round repairs the hold and slew misses that this
# leaves.
eco_round 1
eco_extract eco_round1
set misses [eco_report round1]
if {[dict get $misses electrical] > 0 || [dict get $misses hold] > 0} {
    eco_round 2 [dict get $misses electrical]
}

set added 0
set resized 0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_start $name]} {
        incr added
    } elseif {[dict get $masters_start $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set removed [expr {[dict size $masters_start] + $added - [llength [$block getInsts]]}]
utl::report "eco: $added cells added, $resized resized, $removed removed"

# ---------------------------------------------------------------
# Fill and results
# ---------------------------------------------------------------

log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

eco_extract eco_after
eco_report after
utl::report "eco: done in [expr {[clock seconds] - $eco_start}] s"
