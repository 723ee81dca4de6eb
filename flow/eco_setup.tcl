# ---------------------------------------------------------------
# eco_setup.tcl    Setup repair by sizing on the routed block
# ---------------------------------------------------------------

# The ECO stage ends with the trunk reroute, which moves clock arrivals after
# its timing repair: in run full_05 setup at the slow corner went from
# +0.084 ns before the stage to -0.100 ns after it, on two packer endpoints
# whose last stages are buf_1 and buf_2 fan-out buffers. This stage sizes
# cells up on the paths that miss setup, and nothing else: no buffer is
# added or removed, so the netlist keeps its nets, and only the nets of the
# resized cells are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/setup.tcl
set stage_start [clock seconds]

# Slow and fast capacitance 12% above and below the nominal extraction, as
# sign-off takes them. Each net is extracted from a copy of its wire and gets
# the original back (see eco.tcl).
set ::eco_rc_scale {slow 1.12 fast 0.88}
proc setup_extract {stem} {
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

proc setup_report {when} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach {side label} {max setup min hold} {
            set wns [expr {1e9 * [sta::worst_slack_scene $scene $side]}]
            set tns [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}]
            puts [format "eco_setup %-6s %-4s %-5s WNS %7.3f ns  TNS %8.3f ns" $when $corner $label $wns $tns]
        }
    }
    return [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
}

proc setup_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc setup_net_pins {} {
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

# ---------------------------------------------------------------
# Design
# ---------------------------------------------------------------

source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/5_4_eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Fillers are taken out ahead of extraction: removed after it, they leave
# the estimator's parasitics invalid and repair stops (EST-0104).
remove_fillers
source $::env(FASTROUTE_TCL)
define_process_corner -ext_model_index 0 X
setup_extract eco_setup_before
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set wns [setup_report before]

# ---------------------------------------------------------------
# Sizing
# ---------------------------------------------------------------

if {$wns < 0} {
    set block [ord::get_db_block]
    set pins_before [setup_net_pins]
    set masters_before [setup_masters]
    log_cmd global_route -start_incremental

    log_cmd repair_timing -setup -sequence sizeup -setup_margin 0.05 -skip_last_gasp -verbose

    set resized {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters_before $name]} {
            error "eco_setup.tcl: $name was added, but this stage only sizes"
        }
        if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
            lappend resized $name
        }
    }
    if {[llength $masters_before] != [llength [setup_masters]]} {
        error "eco_setup.tcl: the cell count changed, but this stage only sizes"
    }
    puts "eco_setup: [llength $resized] cells resized: [join $resized { }]"

    # Only the resized cells move
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $resized [$inst getName]] >= 0} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    log_cmd detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set changed 0
    dict for {name list} [setup_net_pins] {
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $list} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
    puts "eco_setup: $changed nets to route"
    log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_setup.rpt
    log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_setup_drc.rpt \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    set violations [drt::detailed_route_num_drvs]
    puts "eco_setup: $violations detailed route violations"
    if {$violations > 0} {
        error "eco_setup.tcl: $violations detailed route violations, see 5_eco_setup_drc.rpt"
    }
    if {![design_is_routed]} {
        error "eco_setup.tcl: unrouted nets left"
    }
    puts "eco_setup: [check_antennas -report_file $::env(REPORTS_DIR)/eco_setup_antennas.log] nets over their antenna ratio"
    setup_extract eco_setup_after
    setup_report after
} else {
    puts "eco_setup: setup met, nothing sized"
}

log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
utl::report "eco_setup: done in [expr {[clock seconds] - $stage_start}] s"
