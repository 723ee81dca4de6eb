# ---------------------------------------------------------------
# held_trunk_only.tcl    One trunk net drawn again, trunk nets held
# ---------------------------------------------------------------
# expect: held nets changed their wires

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# Nets from clk_core through buffers and inverters, up to the first net
# that reaches a register or macro clock pin
set queue [list [[$block findBTerm clk_core] getNet]]
set trunk {}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net in $trunk} continue
    set leaf 0
    set next {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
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

# The trunk nets are the held list; the last routed one gets one Metal4
# segment in place of its wire
set routed [lmap net $trunk { expr {[$net getWire] ne "NULL" ? $net : [continue]} }]
if {[llength $routed] == 0} {
    error "held_trunk_only.tcl: no routed trunk net"
}
set victim [lindex $routed end]
odb::dbWire_destroy [$victim getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $victim]
$encoder newPath [[ord::get_db_tech] findLayer Metal4] ROUTED
$encoder addPoint 100000 100000
$encoder addPoint 110000 100000
$encoder end

set stream [open [file rootname $::env(CASE_OUTPUT)].nets w]
puts $stream [join [lmap net $routed { $net getName }] \n]
close $stream
puts "held: [$victim getName] drawn again, [llength $routed] trunk nets held"
write_db $::env(CASE_OUTPUT)
