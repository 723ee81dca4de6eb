# ---------------------------------------------------------------
# clock_leaf_delayed.tcl    One leaf clock buffer made a delay cell
# ---------------------------------------------------------------
# expect: FAIL, skew

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The clock port behind a net, through buffers, inverters and gates
proc root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set source [driver $net]
        if {$source eq "NULL"} { return "" }
        set inst [$source getInst]
        set input [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        if {[$inst findITerm $input] eq "NULL"} { return "" }
        set net [[$inst findITerm $input] getNet]
    }
    return ""
}

# The leaf buffer of the first clk_core register by name
set registers [lsort [lmap inst [$block getInsts] {
    expr {[$inst findITerm SCD] ne "NULL" ? [$inst getName] : [continue]}
}]]
set leaf NULL
foreach name $registers {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    set source [driver $net]
    if {$source eq "NULL" || ![string match sg13g2_buf_* [[[$source getInst] getMaster] getName]]} continue
    if {[root $net] eq "clk_core"} {
        set leaf [$source getInst]
        break
    }
}
if {$leaf eq "NULL"} {
    error "clock_leaf_delayed.tcl: no register is driven by a leaf buffer"
}
set was [[$leaf getMaster] getName]
$leaf swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
puts "clock_leaf_delayed: [$leaf getName] ($was) now sg13g2_dlygate4sd3_1, driving [expr {[llength [[[$leaf findITerm X] getNet] getITerms]] - 1}] pins"
write_db $::env(CASE_OUTPUT)
