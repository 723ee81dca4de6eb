# ---------------------------------------------------------------
# route_setup.tcl    Layers, trunk and SRAM diodes ahead of global routing
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/trunk.tcl
source $::env(FLOW_DIR)/route_layers.tcl

# Trunk diodes
# Antenna repair after detailed routing puts diodes wherever there is room
# and joins them on Metal2 and Metal3, which breaks the trunk rule. Every
# trunk load gets its diode in the next site before routing instead, so the
# trunk's long Metal4 and Metal5 runs never need a repair. SRAM clock pins
# get none, since a diode beside a macro's origin lands far from its pin.
set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
set width  [$diode getWidth]
set count 0
foreach net [fp_trunk_nets] {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[[$load getMaster] getType] eq "CORE_ANTENNACELL" || [[$load getMaster] isBlock]} continue
        lassign [$load getLocation] x y
        set inst [odb::dbInst_create $block $diode trunk_diode_$count]
        $inst setOrient [$load getOrient]
        $inst setLocation [expr {$x - $width}] $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        incr count
    }
}

# SRAM diodes
# The SRAMs' abstracts give each pin's gate and a part of its metal, but
# not the rest of the metal inside the macro, so check_antennas and the
# repair after detailed routing can pass a net that breaks the kit's rule
# in the GDS. Each SRAM input therefore gets a diode beside its pin, and
# each gate that an SRAM output drives gets one beside its cell, before any
# wire exists, whatever route the net then takes. A clock pin on a trunk
# net gets none: the trunk reaches it down a via stack from Metal4, where
# the trunk's driver has joined.
set trunk_nets [fp_trunk_nets]
set height [$diode getHeight]
set halo   [fp_dbu $::fp(halo)]
set macro_pins 0
set macro_loads 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set edge [$macro getBBox]
    set middle_y [expr {([$edge yMin] + [$edge yMax]) / 2}]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK RESET}} continue
        if {[$iterm isInputSignal]} {
            if {[lsearch -exact $trunk_nets $net] >= 0} continue
            # At the halo's edge in line with the pin; the legaliser then
            # takes the next free site
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$diode getWidth] / 2}]
            if {([$pin yMin] + [$pin yMax]) / 2 < $middle_y} {
                set y [expr {[$edge yMin] - $halo - $height}]
                set orient R0
            } else {
                set y [expr {[$edge yMax] + $halo}]
                set orient R0
            }
            set inst [odb::dbInst_create $block $diode sram_diode_$macro_pins]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            [$inst findITerm A] connect $net
            incr macro_pins
        } elseif {[$iterm isOutputSignal]} {
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal]} continue
                set load [$sink getInst]
                if {[[$load getMaster] getType] eq "CORE_ANTENNACELL" || [[$load getMaster] isBlock]} continue
                lassign [$load getLocation] x y
                set inst [odb::dbInst_create $block $diode sram_load_diode_$macro_loads]
                $inst setOrient [$load getOrient]
                $inst setLocation [expr {$x - $width}] $y
                $inst setPlacementStatus PLACED
                [$inst findITerm A] connect $net
                incr macro_loads
            }
        }
    }
}

detailed_placement
check_placement -verbose
global_connect
puts "route_setup: $count diodes at trunk loads"
puts "route_setup: $macro_pins diodes at SRAM inputs, $macro_loads at gates that SRAM outputs drive"
