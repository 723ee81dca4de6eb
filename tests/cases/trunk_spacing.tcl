# ---------------------------------------------------------------
# trunk_spacing.tcl    VSS strap at minimum spacing beside a trunk wire
# ---------------------------------------------------------------
# expect: under twice the minimum spacing

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Trunk nets from clk_core through buffers and inverters, up to the first
# net that reaches a register or macro clock pin
set queue [list [[$block findBTerm clk_core] getNet]]
set trunk {}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net in $trunk} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set leaf 0
    set next {}
    foreach iterm $loads {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ([[$iterm getMTerm] getName] eq "CLK" && [$master findMTerm Q] ne "NULL")} {
            set leaf 1
        }
        if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
            }
        }
    }
    if {$leaf} continue
    lappend trunk $net
    lappend queue {*}$next
}

# The longest Metal4 or Metal5 trunk segment at twice the minimum width
set victim {}
set longest 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set step [odb::dbWirePathShape]
foreach net $trunk {
    if {[$net getWire] eq "NULL"} continue
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
            set shape [$step cget -shape]
            set layer [$step cget -layer]
            if {![$shape isSegment] || [$layer getName] ni {Metal4 Metal5}} continue
            set dx [$shape getDX]
            set dy [$shape getDY]
            if {min($dx, $dy) < 2 * [$layer getWidth] || max($dx, $dy) <= $longest} continue
            set longest [expr {max($dx, $dy)}]
            set victim [list $net $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
}
if {$victim eq {}} {
    error "trunk_spacing.tcl: no Metal4 or Metal5 trunk segment"
}

# A 2 um VSS strap of minimum width, one minimum spacing from the middle of
# the segment's upper or right edge
lassign $victim net layer x0 y0 x1 y1
set width [$layer getWidth]
set spacing [$layer getSpacing]
if {$x1 - $x0 > $y1 - $y0} {
    set middle [expr {($x0 + $x1) / 2}]
    set strap [list [expr {$middle - 1000}] [expr {$y1 + $spacing}] [expr {$middle + 1000}] [expr {$y1 + $spacing + $width}]]
} else {
    set middle [expr {($y0 + $y1) / 2}]
    set strap [list [expr {$x1 + $spacing}] [expr {$middle - 1000}] [expr {$x1 + $spacing + $width}] [expr {$middle + 1000}]]
}
set swire [lindex [[$block findNet VSS] getSWires] 0]
odb::dbSBox_create $swire $layer {*}$strap STRIPE
puts "trunk_spacing: VSS strap on [$layer getName] at [lmap value $strap { expr {$value / 1000.0} }] um,\
[expr {$spacing / 1000.0}] um from [$net getName]"
write_db $::env(CASE_OUTPUT)
