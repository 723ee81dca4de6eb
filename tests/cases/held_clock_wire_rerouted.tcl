# ---------------------------------------------------------------
# held_clock_wire_rerouted.tcl    One clock net's wire drawn again
# ---------------------------------------------------------------
# expect: held nets changed their wires

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# The first clock net with a stored wire loses it and gets one Metal4
# segment instead, as if the router had drawn the net again
set rerouted ""
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set rerouted $net
    break
}
if {$rerouted eq ""} {
    error "held_clock_wire_rerouted.tcl: no clock net with a wire"
}
odb::dbWire_destroy [$rerouted getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $rerouted]
$encoder newPath [[ord::get_db_tech] findLayer Metal4] ROUTED
$encoder addPoint 100000 100000
$encoder addPoint 110000 100000
$encoder end
puts "held: [$rerouted getName] drawn again as one Metal4 segment"
write_db $::env(CASE_OUTPUT)
