# ---------------------------------------------------------------
# read_views.tcl    Hand-off views read back under a top
# ---------------------------------------------------------------

# Runs twice, each time in a fresh session with one corner. The block side
# times the final database with its SPEF and the grade's derates. The view
# side reads the abstract LEF and the Liberty model under a top of its own,
# checks the LEF, and compares its port timing with the block side's.
set side   $::env(READ_SIDE)
set corner $::env(READ_CORNER)
set out    $::env(READ_OUT)
set root   $::env(PROJECT_ROOT)
set tolerance 0.010
file mkdir $out

# Requirements at the port, in ns, with zero input and output delay, no
# uncertainty and ideal input edges, as the model is written
#         port              clock
set inputs {
          req_valid         clk_core
          req_data[0]       clk_core
          grant_ready       clk_core
          cfg_in_data[0]    clk_core
          map_ready         clk_core
          thru_in_data[0]   clk_core
          ts_value[0]       clk_ts
}
set outputs {
          req_ready         clk_core
          grant_valid       clk_core
          cfg_out_valid     clk_core
          map_valid         clk_core
          thru_out_valid    clk_core
          scan_out[7]       clk_ts
}

proc ns {seconds} {
    return [format "%.3f" [expr {$seconds * 1e9}]]
}

proc worst_path {args} {
    return [lindex [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack] 0]
}

# ---------------------------------------------------------------
# Design
# ---------------------------------------------------------------

if {$side eq "block"} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty $lib
    }
    read_db $::env(RESULTS_DIR)/6_final.odb
    read_sdc $root/tests/cases/read_views_top.sdc
    set ::env(SIGNOFF_ROLE) [dict get {slow slow typ typical fast fast} $corner]
    source $root/constraints/grade.tcl
    read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {$side eq "view"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(READ_LEF)
    read_liberty $::env(READ_LIB)
    read_verilog $root/tests/cases/read_views_top.v
    link_design read_views_top
    read_sdc $root/tests/cases/read_views_top.sdc
} else {
    error "read_views.tcl: no side '$side'"
}

# ---------------------------------------------------------------
# Port timing
# ---------------------------------------------------------------

foreach {port clock} $inputs {
    set_input_delay 0 -clock $clock [get_ports $port]
}
foreach {port clock} $outputs {
    set_output_delay 0 -clock $clock [get_ports $port]
}

set rows {}
foreach {port clock} $inputs {
    foreach {check delay} {setup max hold min} {
        set path [worst_path -from [get_ports $port] -path_delay $delay]
        if {$path eq "" || [sta::get_name [$path target_clk]] ne $clock} {
            continue
        }
        set arrival [$path data_arrival_time]
        set latency [$path target_clk_delay]
        set margin  [$path margin]
        if {$check eq "setup"} {
            set figure [expr {$arrival - $latency + $margin}]
        } else {
            set figure [expr {$latency - $arrival + $margin}]
        }
        lappend rows [list $port $clock $check [ns $figure] [get_full_name [$path pin]]]
    }
}
foreach {port clock} $outputs {
    foreach {check delay} {clock_to_output max clock_to_output_min min} {
        set path [worst_path -to [get_ports $port] -path_delay $delay]
        if {$path eq ""} {
            continue
        }
        lappend rows [list $port $clock $check [ns [$path data_arrival_time]] $port]
    }
}

set stream [open $out/$side.tsv w]
foreach row $rows {
    puts $stream [join $row \t]
}
close $stream

if {$side eq "block"} {
    puts "read_views: [llength $rows] block figures written to $out/block.tsv"
    exit
}

# ---------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------

# Signal pins stand on the die edge, Metal2 on the north and south edges
# and Metal3 on the east and west. Supply pins are on TopMetal1 alone,
# obstructions cover Metal1 to Metal5, and nothing is on TopMetal2.
set faults {}
set master [[ord::get_db] findMaster ussch]
set micron [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
set width  [expr {[$master getWidth] / $micron}]
set height [expr {[$master getHeight] / $micron}]
set edge_layers {north Metal2 south Metal2 east Metal3 west Metal3}
set pin_counts [dict create]
set spans [dict create]
set pin_groups {
    req_*     requests
    grant_*   grants
    clk_core  clk_core
    cfg_*     configuration
    map_*     map
    thru_*    through_bus
    *         timestamp_reset_scan
}
set supply_layers {}
set stripes [dict create]
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {[$mterm getSigType] in {POWER GROUND}} {
                lappend supply_layers $layer
                dict lappend stripes $name [list [expr {([$box xMin] + [$box xMax]) / 2 / $micron}] \
                                             [expr {([$box xMax] - [$box xMin]) / $micron}]]
                continue
            }
            set sides {}
            if {[$box yMax] == [$master getHeight]} { lappend sides north }
            if {[$box yMin] == 0}                   { lappend sides south }
            if {[$box xMax] == [$master getWidth]}  { lappend sides east }
            if {[$box xMin] == 0}                   { lappend sides west }
            if {[llength $sides] != 1} {
                lappend faults "$name is not on exactly one edge ($sides)"
                continue
            }
            if {[dict get $edge_layers $sides] ne $layer} {
                lappend faults "$name is on $layer at the $sides edge"
            }
            dict incr pin_counts "$sides $layer"
            foreach {pattern group} $pin_groups {
                if {[string match $pattern $name]} {
                    break
                }
            }
            set along [expr {$sides in {north south} ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}]
            dict lappend spans "$sides $group" [expr {$along / 2 / $micron}]
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
if {$supply_layers ne "TopMetal1"} {
    lappend faults "supply pins on $supply_layers"
}
set obstruction_layers {}
foreach box [$master getObstructions] {
    lappend obstruction_layers [[$box getTechLayer] getName]
}
set obstruction_layers [lsort -unique $obstruction_layers]
if {$obstruction_layers ne [lsort {Metal1 Metal2 Metal3 Metal4 Metal5}]} {
    lappend faults "obstructions on $obstruction_layers"
}

set report [open $out/read_views_$corner.txt w]
proc say {line} {
    upvar report report
    puts $line
    puts $report $line
}

say "read_views: $corner corner"
say "  view LEF      $::env(READ_LEF)"
say "  view Liberty  $::env(READ_LIB)"
say "  block         $::env(RESULTS_DIR)/6_final.odb with 6_final.spef"
say ""
say "Abstract"
say [format "  %-12s %.2f x %.2f um" outline $width $height]
foreach key [lsort [dict keys $pin_counts]] {
    say [format "  %-12s %-8s %4d signal pins" {*}$key [dict get $pin_counts $key]]
}
foreach key [lsort [dict keys $spans]] {
    set centres [lsort -real [dict get $spans $key]]
    say [format "  %-12s %-20s %8.2f to %8.2f um" {*}$key [lindex $centres 0] [lindex $centres end]]
}
say [format "  %-12s %s" supply $supply_layers]
foreach net [lsort [dict keys $stripes]] {
    set shapes [lsort -real -index 0 [dict get $stripes $net]]
    say [format "  %-12s %d stripes, %.2f um wide, westernmost centred at x %.2f um" \
             $net [llength $shapes] [lindex $shapes 0 1] [lindex $shapes 0 0]]
}
say [format "  %-12s %s" obstruction $obstruction_layers]
foreach fault $faults {
    say "  FAULT  $fault"
}

# ---------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------

proc read_rows {path} {
    set found [dict create]
    set stream [open $path]
    foreach line [split [string trim [read $stream]] \n] {
        lassign [split $line \t] port clock check figure endpoint
        dict set found $port,$check [list $figure $endpoint]
    }
    close $stream
    return $found
}
set block [read_rows $out/block.tsv]
set view  [read_rows $out/view.tsv]

set missing 0
set mismatched 0
say ""
say "Port timing (ns)"
say [format "  %-16s %-9s %-20s %8s %8s %8s  %s" Port Clock Figure View Block Diff Note]
set checks {}
foreach {port clock} $inputs  { lappend checks $port $clock setup $port $clock hold }
foreach {port clock} $outputs { lappend checks $port $clock clock_to_output $port $clock clock_to_output_min }
foreach {port clock check} $checks {
    set view_figure  -
    set block_figure -
    if {[dict exists $view $port,$check]} {
        set view_figure [lindex [dict get $view $port,$check] 0]
    }
    if {[dict exists $block $port,$check]} {
        set block_figure [lindex [dict get $block $port,$check] 0]
    }
    if {$view_figure eq "-" || $block_figure eq "-"} {
        set difference -
        set note MISSING
        incr missing
    } else {
        set difference [format "%.3f" [expr {$view_figure - $block_figure}]]
        if {$check eq "clock_to_output_min"} {
            # The model keeps one clock-to-output table, the latest
            set note "not modelled"
        } elseif {abs($difference) > $tolerance} {
            set note "MISMATCH"
            incr mismatched
        } else {
            set note "ok"
        }
    }
    say [format "  %-16s %-9s %-20s %8s %8s %8s  %s" $port $clock $check $view_figure $block_figure $difference $note]
}
say ""
say "read_views: [llength $faults] abstract faults, $missing figures missing, $mismatched beyond $tolerance ns"
close $report

if {[llength $faults] || $missing || $mismatched} {
    error "read_views.tcl: the views do not read back as the block times"
}
