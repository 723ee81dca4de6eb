# ---------------------------------------------------------------
# scan_stitch.tcl    Scan chains stitched by placement
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

# Capture registers move before the chains are stitched by location
source $::env(FLOW_DIR)/capture.tcl

set block [ord::get_db_block]
set ::scan_masters [dict values $::fp(scan_swap)]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The clock port behind a clock pin, through buffers, inverters and gates
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# A register whose output feeds one other register's data input and nothing
# else may be a synchronizer's first stage, and no chain may end on one
proc feeds_one_register {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { return 0 }
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} { return 0 }
    set load [lindex $loads 0]
    return [expr {[[$load getMTerm] getName] eq "D" && [lsearch -exact $::scan_masters [[[$load getInst] getMaster] getName]] >= 0}]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders a group up its west half and down its east half, in rows of
# alternating direction, so that each chain starts and ends near the south pins
proc serpentine {insts} {
    set sorted [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[center $inst] }]]
    set middle [expr {[llength $sorted] / 2}]
    set west [lrange $sorted 0 [expr {$middle - 1}]]
    set east [lrange $sorted $middle end]
    set row [fp_dbu 40.0]
    set order {}
    foreach {half direction} [list $west increasing $east decreasing] {
        set rows [dict create]
        foreach item $half {
            dict lappend rows [expr {[lindex $item 2] / $row}] $item
        }
        set keys [lsort -integer -$direction [dict keys $rows]]
        set flip 0
        foreach key $keys {
            set items [lsort -integer -[expr {$flip ? "decreasing" : "increasing"}] -index 1 [dict get $rows $key]]
            lappend order {*}[lmap item $items { lindex $item 0 }]
            set flip [expr {!$flip}]
        }
    }
    return $order
}

proc place_near {inst bterm} {
    set core [[ord::get_db_block] getCoreArea]
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc remove_if_orphan {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] > 0} return
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]} }]
        odb::dbInst_destroy $inst
        foreach input $inputs { remove_if_orphan $input }
    }
    odb::dbNet_destroy $net
}

# ---------------------------------------------------------------
# Registers by clock
# ---------------------------------------------------------------

set registers [dict create clk_core {} clk_ts {}]
foreach inst [$block getInsts] {
    if {[lsearch -exact $::scan_masters [[$inst getMaster] getName]] < 0} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set root [expr {$clock_net eq "NULL" ? "" : [clock_root $clock_net]}]
    if {![dict exists $registers $root]} {
        error "scan_stitch.tcl: [$inst getName] is clocked from '$root', not from clk_core or clk_ts"
    }
    dict lappend registers $root $inst
}
set core_registers [dict get $registers clk_core]
set ts_registers   [dict get $registers clk_ts]

# ---------------------------------------------------------------
# Chain lengths
# ---------------------------------------------------------------

# Chains are balanced within one register. Chain 7 takes clk_core registers
# first and the clk_ts registers after them, so its one clock change goes
# from the later tree to the earlier one.
set chains $::fp(scan_chains)
set total  [expr {[llength $core_registers] + [llength $ts_registers]}]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend lengths [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
}
set last_core [expr {[lindex $lengths end] - [llength $ts_registers]}]
if {$last_core < 1} {
    error "scan_stitch.tcl: [llength $ts_registers] clk_ts registers do not fit chain [expr {$chains - 1}]"
}

# ---------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------

# clk_core registers are cut into upright slabs from west to east, one a chain
set by_x [lsort -integer -index 1 [lmap inst $core_registers { list $inst {*}[center $inst] }]]
set start 0
set members {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set count [expr {$chain == $chains - 1 ? $last_core : [lindex $lengths $chain]}]
    set slab [lmap item [lrange $by_x $start [expr {$start + $count - 1}]] { lindex $item 0 }]
    incr start $count
    set order [serpentine $slab]
    if {$chain == $chains - 1} {
        lappend order {*}[serpentine $ts_registers]
    }
    lappend members $order
}

# Move a synchronizer's first stage away from the end of its chain
set members [lmap order $members {
    set end [expr {[llength $order] - 1}]
    for {set index $end} {$index > 0 && [feeds_one_register [lindex $order $index]]} {incr index -1} {}
    if {$index != $end} {
        set order [lreplace [linsert $order end [lindex $order $index]] $index $index]
    }
    set order
}]

# ---------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------

for {set chain 0} {$chain < $chains} {incr chain} {
    set order [lindex $members $chain]

    # Scan input through its own buffer
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "scan_stitch.tcl: no scan_in\[$chain\] or scan_out\[$chain\] port"
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm A] connect [$in_port getNet]
    [$buffer findITerm X] connect $buffered
    place_near $buffer $in_port
    set previous $buffered

    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm Q] connect $previous
        }
    }

    # Scan output through its own buffer, in place of the tie that the RTL left
    set out_net [$out_port getNet]
    set loads [lmap iterm [$out_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set driver [driver_of $out_net]
    if {[llength $loads] > 0} {
        $out_port disconnect
        set out_net [odb::dbNet_create $block "scan_out_$chain"]
        $out_port connect $out_net
    } elseif {$driver ne "NULL"} {
        set inst [$driver getInst]
        set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]} }]
        odb::dbInst_destroy $inst
        foreach input $inputs { remove_if_orphan $input }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    place_near $buffer $out_port

    puts [format "scan_stitch: chain %d, %d registers" $chain [llength $order]]
}
puts "scan_stitch: [llength $core_registers] clk_core and [llength $ts_registers] clk_ts registers"

global_connect
