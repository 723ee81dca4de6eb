# ---------------------------------------------------------------
# setup.tcl    Floorplan, grid and scan settings of ussch
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Outline
# ---------------------------------------------------------------

# The outline is fixed at RTL freeze: a 1.6:1 core at 52% utilization of
# the routed cells of run full_03 (0.787 mm2) and the macros (0.880 mm2),
# snapped to the site and row grid. Utilization counts cells and macros over
# the core.
set ::fp(core_width)        2264.64
set ::fp(core_height)       1413.72
set ::fp(utilization)       0.52
set ::fp(aspect)            1.6
set ::fp(margin_x)          14.88
set ::fp(margin_y)          15.12

# ---------------------------------------------------------------
# Macro rows
# ---------------------------------------------------------------

# The middle row's base sits this share of the free height above the south
# row (313 um of 733 um in the planned outline).
set ::fp(lower_band_share)  0.427
set ::fp(halo)              25.0
set ::fp(channel_min)       80.0
set ::fp(channel_density)   15

# Roles, found by master and then by instance name where a master is used
# more than once. Middle row order is west to east, each followed by a channel.
#         role            master                           name         row     place
set ::fp(macros) {
          request_fifo    RM_IHPSG13_2P_256x32_c2_bm_bist  *            south   west
          capacity        RM_IHPSG13_1P_256x64_c2_bm_bist  *            south   east
          state_a         RM_IHPSG13_2P_512x32_c2_bm_bist  *state_a*    middle  1
          list_pointers   RM_IHPSG13_2P_512x16_c2_bm_bist  *            middle  2
          state_b         RM_IHPSG13_2P_512x32_c2_bm_bist  *state_b*    middle  3
          qos             RM_IHPSG13_1P_512x64_c2_bm_bist  *            north   west
          map             RM_IHPSG13_2P_512x32_c2_bm_bist  *map*        north   east
}

# ---------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------

set ::fp(rail_width)        0.44
set ::fp(tm1_width)         5.0
set ::fp(tm1_pitch)         50.0
set ::fp(macro_m5_width)    2.0
set ::fp(macro_m5_pitch)    20.16

# ---------------------------------------------------------------
# Clock trunk
# ---------------------------------------------------------------

set ::fp(trunk_rule)        clock_trunk
set ::fp(trunk_layers)      {Metal4 Metal5}
set ::fp(trunk_pin_reach)   1.5

# ---------------------------------------------------------------
# Scan
# ---------------------------------------------------------------

set ::fp(scan_chains)       8
set ::fp(scan_swap) {
          sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
          sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
          sg13g2_dfrbp_1  sg13g2_sdfrbp_1
          sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# ---------------------------------------------------------------
# Shared queries
# ---------------------------------------------------------------

proc ::fp_macro {role} {
    foreach {name master pattern row place} $::fp(macros) {
        if {$name ne $role} continue
        set found {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            error "setup.tcl: [llength $found] instances of $master match the $role macro ($pattern)"
        }
        return [lindex $found 0]
    }
    error "setup.tcl: no macro role $role"
}

proc ::fp_um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc ::fp_dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
