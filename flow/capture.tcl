# ---------------------------------------------------------------
# capture.tcl    SRAM read-capture registers in front of their pins
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

# The SRAMs' clock-to-output leaves the read capture the tightest path at
# the slow corner, and the global placer spreads the capture registers over
# the band, so the data outputs drive long wires. Each register whose data
# input hangs on a macro output is moved to the edge of the macro's halo,
# level with the pin. Detailed placement legalizes it there.
set block [ord::get_db_block]
set halo [fp_dbu $::fp(halo)]
set row  [fp_dbu 3.78]
set moved 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set facing_up [expr {[$macro getOrient] eq "MX"}]
    set count 0
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {!$found} continue
        set loads [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
        set offset 0
        foreach load $loads {
            set inst [$load getInst]
            if {[$load getMTerm] ne [[$inst getMaster] findMTerm D]} continue
            if {[[$inst getMaster] findMTerm CLK] eq "NULL"} continue
            if {$facing_up} {
                set y [expr {[$box yMax] + $halo + $offset}]
            } else {
                set y [expr {[$box yMin] - $halo - $row - $offset}]
            }
            set x [expr {$pin_x - [[$inst getMaster] getWidth] / 2}]
            $inst setLocation $x $y
            incr offset $row
            incr count
        }
    }
    incr moved $count
    puts [format "capture: %-40s %3d registers" [$macro getName] $count]
}
puts "capture: $moved read-capture registers moved in front of their macros"
