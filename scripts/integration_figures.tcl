# ---------------------------------------------------------------
# integration_figures.tcl    Clock figures of the integration notes
# ---------------------------------------------------------------

# Runs alone in its session with one corner loaded, on the final database
# and its extracted SPEF, and prints for each clock the mean late rising
# arrival at the register clock pins (macros left out) and the reference
# pin that the constraints' port budgets count from. In shift mode it also
# prints the slack of the chain step from the clk_core tree to the clk_ts
# tree, which bounds how far apart the two clock ports may be driven.
set corner $::env(FIGURE_CORNER)
set mode   $::env(FIGURE_MODE)
set ::env(SIGNOFF_ROLE)   [dict get {slow slow typ typical fast fast} $corner]
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_MODE)   $mode

foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/ussch_$mode.sdc

set out $::env(REPORTS_DIR)/integration_figures_${mode}_$corner.txt
set stream [open $out w]
proc say {line} {
    puts $line
    puts $::stream $line
}
say "integration_figures: 6_final.odb with 6_final.spef, $mode mode, $corner corner"

foreach clock {clk_core clk_ts} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} {
            error "integration_figures.tcl: no arrival at [get_full_name $pin]"
        }
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {$count == 0} {
        error "integration_figures.tcl: no register clock pins on $clock"
    }
    set reference [lindex [at_mean_arrival $clock] end]
    say [format "  %-8s mean register arrival %.3f ns over %d pins, reference %s at %.3f ns" \
        $clock [expr {$sum / $count}] $count [get_full_name $reference] [get_property $reference arrival_max_rise]]
}

if {$mode eq "shift"} {
    foreach {side label} {max setup min hold} {
        set paths [find_timing_paths -from [get_clocks clk_core] -to [get_clocks clk_ts] \
                       -path_delay $side -group_path_count 1]
        if {![llength $paths]} {
            error "integration_figures.tcl: no $label path from clk_core to clk_ts in shift mode"
        }
        set path [lindex $paths 0]
        say [format "  clk_core to clk_ts %-5s slack %.3f ns at %s" $label [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
}
close $stream
