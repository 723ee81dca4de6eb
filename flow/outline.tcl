# ---------------------------------------------------------------
# outline.tcl    Fixed core outline and its planned utilization
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

# ---------------------------------------------------------------
# Areas
# ---------------------------------------------------------------

# Flip-flops count at their scan twin's area, and the buffers that
# synthesis leaves are removed before placement, so they do not count.
set swap_area [dict create]
foreach {plain scan} $::fp(scan_swap) {
    set master [[ord::get_db] findMaster $scan]
    dict set swap_area $plain [expr {[fp_um [$master getWidth]] * [fp_um [$master getHeight]]}]
}

set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[fp_um [$master getWidth]] * [fp_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match sg13g2_buf_* $name]} {
        continue
    } elseif {[dict exists $swap_area $name]} {
        set cell_area [expr {$cell_area + [dict get $swap_area $name]}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ---------------------------------------------------------------
# Core and die
# ---------------------------------------------------------------

set site_width 0.48
set row_height 3.78
set core_width  $::fp(core_width)
set core_height $::fp(core_height)
foreach {size step} [list $core_width $site_width $core_height $row_height] {
    if {abs($size / $step - round($size / $step)) > 1e-6} {
        error "outline.tcl: core size $size um is off the $step um grid"
    }
}

# The middle row needs its three macros and three channels
set middle_width $::fp(channel_min)
foreach role {state_a list_pointers state_b} {
    set middle_width [expr {$middle_width + [fp_um [[[fp_macro $role] getMaster] getWidth]] + $::fp(channel_min)}]
}
set middle_width [expr {$middle_width - $::fp(channel_min)}]
if {$core_width < $middle_width} {
    error "outline.tcl: core width $core_width um is below the middle row's $middle_width um"
}

set margin_x $::fp(margin_x)
set margin_y $::fp(margin_y)
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
                          [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

set report [open $::env(REPORTS_DIR)/2_outline.txt w]
puts $report [format "cell_area_um2     %.0f" $cell_area]
puts $report [format "macro_area_um2    %.0f" $macro_area]
puts $report [format "utilization       %.3f" $::fp(utilization)]
puts $report [format "core_width_um     %.2f" $core_width]
puts $report [format "core_height_um    %.2f" $core_height]
puts $report [format "aspect            %.4f" [expr {$core_width / $core_height}]]
puts $report [format "die_area_um2      %.0f" [expr {$die_width * $die_height}]]
puts $report [format "synth_util_pct    %.2f" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report
puts "outline: core $core_width x $core_height um, die $die_width x $die_height um"
