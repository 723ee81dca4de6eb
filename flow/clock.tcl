# ---------------------------------------------------------------
# clock.tcl    Clock trunk rule ahead of the tree
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

# Twice the minimum width and spacing on the trunk layers
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach name $::fp(trunk_layers) {
    set layer [$tech findLayer $name]
    lappend widths   $name [expr {2.0 * [$layer getWidth] / [$tech getDbUnitsPerMicron]}]
    lappend spacings $name [expr {2.0 * [$layer getSpacing] / [$tech getDbUnitsPerMicron]}]
}
if {[[ord::get_db_block] findNonDefaultRule $::fp(trunk_rule)] eq "NULL"} {
    create_ndr -name $::fp(trunk_rule) -width $widths -spacing $spacings
}
puts "clock: trunk rule $::fp(trunk_rule), widths $widths, spacings $spacings"

# SRAM clock pins off the tree
# The tree builder gives the SRAMs a tree of their own from the root, so an
# SRAM's read capture has no common clock path with its capture registers,
# and the grade's derates on both whole trees cost it about 0.5 ns. The
# SRAM clock pins are taken off before the tree is built and hung on the
# register tree next to their capture registers afterwards.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {A_CLK B_CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend ::macro_clock_pins [list [$inst getName] $name [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "clock: [llength $::macro_clock_pins] SRAM clock pins taken off the tree"
