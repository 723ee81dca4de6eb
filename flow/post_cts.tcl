# ---------------------------------------------------------------
# post_cts.tcl    Trunk rule, port budgets on the tree, repair
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/trunk.tcl

set block [ord::get_db_block]

# Clock buffers over the fanout limit
# The tree builder can hang a whole gated branch on one root buffer (32 loads
# under the through bus's stage-one gate). Such loads are split into groups
# of at most the Liberty limit, taken in order of x, and each group gets its
# own buffer of the driver's size at the group's centre.
set fanout_limit 8
set split 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] <= $fanout_limit} continue

    set placed [lmap iterm $loads { list [lindex [$iterm getAvgXY] 1] [lindex [$iterm getAvgXY] 2] $iterm }]
    set placed [lsort -integer -index 0 $placed]
    set groups [expr {([llength $placed] + $fanout_limit - 1) / $fanout_limit}]
    set size   [expr {([llength $placed] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $placed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set x 0
        set y 0
        set pins {}
        foreach member $members {
            lassign $member px py iterm
            incr x $px
            incr y $py
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set centre [list [expr {double($x) / [llength $members] / $dbu}] [expr {double($y) / [llength $members] / $dbu}]]
        insert_buffer -buffer_cell [$master getName] -load_pins $pins -location $centre \
            -buffer_name [$inst getName]_split_$group -net_name [$net getName]_split_$group
    }
    puts "post_cts: [$inst getName] fanout [llength $loads] split into $groups buffers"
    incr split
}
puts "post_cts: $split clock buffers split to the fanout limit of $fanout_limit"

# Registers on branch nets
# The tree builder hangs some registers directly on a branch net, one level
# above the leaves, and up to 600 um from its driver. Their routed wires
# came out slower than placement estimates (in run full_04 one such pin,
# 360 um from its buffer, had 0.30 ns of slew at the slow corner and 270 ps
# at the typical one, against the bar of 150 ps). Each register that shares
# a net with clock buffers or gates and lies more than 60 um from the driver
# gets a buffer of its own beside it, which also puts it at leaf depth.
set branch_distance 60.0
set branch_buffers 0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set driver NULL
    set tree_loads 0
    set registers {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_*lgcp_* [$master getName]]} {
            incr tree_loads
        } elseif {![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend registers $iterm
        }
    }
    if {$driver eq "NULL" || $tree_loads == 0 || ![llength $registers]} continue
    set driver_name [[$driver getInst] getName]
    if {![regexp {^(clkbuf|delaybuf)} $driver_name] && ![string match sg13g2_*lgcp_* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$driver getAvgXY] - dx dy
    foreach iterm $registers {
        lassign [$iterm getAvgXY] - x y
        set distance [expr {double(abs($x - $dx) + abs($y - $dy)) / $dbu}]
        if {$distance <= $branch_distance} continue
        set inst [$iterm getInst]
        insert_buffer -buffer_cell sg13g2_buf_8 \
            -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name branchbuf_$branch_buffers -net_name branchnet_$branch_buffers
        incr branch_buffers
    }
}
puts "post_cts: $branch_buffers registers on branch nets given a buffer of their own"
if {$branch_buffers > 0} {
    detailed_placement
}

# The port delays count from the registers' mean clock arrival, which exists
# only once the tree is built, so the constraints are read again here before
# the repair that the flow's own step was told to skip.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
# Macro clock pins
# Each SRAM's clock pins join the tree at the input net of the leaf that
# clocks most of its read-capture registers, so the read path shares the
# tree down to that leaf and the macro is clocked one leaf delay ahead of
# its capture. Where that net would exceed the fanout limit of 8, the pins
# go one level further up.
set fanout_limit 8

proc input_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc driver_input_net {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getSigType] eq "CLOCK"} {
                return [$input getNet]
            }
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
                return [$input getNet]
            }
        }
    }
    return NULL
}

set macros {}
foreach entry $::macro_clock_pins {
    lassign $entry name pin original
    dict lappend macros $name $pin
}
dict for {name pins} $macros {
    set macro [$block findInst $name]
    set count [dict create]
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set inst [$load getInst]
            if {[$load getMTerm] ne [[$inst getMaster] findMTerm D]} continue
            set clock [$inst findITerm CLK]
            if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
            set parent [driver_input_net [$clock getNet]]
            if {$parent ne "NULL"} {
                dict incr count [$parent getName]
            }
        }
    }
    if {![dict size $count]} {
        error "post_cts: no read-capture register clock found for $name"
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
    set net [$block findNet $best]
    while {[input_loads $net] + [llength $pins] > $fanout_limit} {
        set net [driver_input_net $net]
        if {$net eq "NULL"} {
            error "post_cts: no tree net with room for the clock of $name"
        }
    }
    foreach pin $pins {
        [$macro findITerm $pin] connect $net
    }
    $net setSigType CLOCK
    puts "post_cts: $name clocked from [$net getName] ([dict get $count $best] capture registers below)"
}
estimate_parasitics -placement

proc register_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock clk_core -clock_pins] {
        if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lappend arrivals $pin [get_property $pin arrival_max_rise]
    }
    return $arrivals
}

proc arrival_range {arrivals} {
    set values [lsort -real [dict values $arrivals]]
    return [list [lindex $values 0] [lindex $values end]]
}

# Leaf balance
# Gated branches come out of the tree builder up to 0.6 ns ahead of the
# latest registers, which leaves no room in the 0.6 ns skew window for the
# SRAMs, clocked one leaf ahead of their capture registers. Each clock gate
# and leaf driver whose registers arrive more than 0.45 ns ahead of the
# latest one gets a buffer ahead of its clock input, a gate before its
# leaves, until it is inside.
set register_window 0.45
set balance_buffers 0
for {set round 1} {$round <= 4} {incr round} {
    set arrivals [register_arrivals]
    lassign [arrival_range $arrivals] register_early register_late
    set floor [expr {$register_late - $register_window}]
    puts [format "post_cts: round %d, registers' clock arrivals %.3f to %.3f ns" $round $register_early $register_late]
    if {$register_early >= $floor} break

    # The clock input to delay: the gate above a leaf when every register
    # under that gate can take a buffer's delay, else the leaf's own input
    set gate_late [dict create]
    set targets [dict create]
    dict for {pin arrival} $arrivals {
        set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        set input [get_pins -of_objects $leaf -filter "direction == input"]
        set gate ""
        set upper $input
        for {set depth 0} {$depth < 6} {incr depth} {
            set above [get_pins -of_objects [get_nets -of_objects $upper] -filter "direction == output"]
            if {![llength $above]} break
            set cell [get_cells -of_objects $above]
            if {[string match sg13g2_*lgcp_* [get_property $cell ref_name]]} {
                set gate [get_pins [get_full_name $cell]/CLK]
                break
            }
            set upper [get_pins -of_objects $cell -filter "direction == input"]
        }
        if {$gate ne ""} {
            set name [get_full_name $gate]
            if {![dict exists $gate_late $name] || [dict get $gate_late $name] < $arrival} {
                dict set gate_late $name $arrival
            }
        }
        if {$arrival < $floor} {
            dict set targets [get_full_name $input] [list $input $gate]
        }
    }
    set chosen [dict create]
    dict for {name target} $targets {
        lassign $target input gate
        if {$gate ne "" && [dict get $gate_late [get_full_name $gate]] + 0.15 < $register_late} {
            dict set chosen [get_full_name $gate] $gate
        } else {
            dict set chosen $name $input
        }
    }
    dict for {name pin} $chosen {
        set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
            -location [list [fp_um [$box xMin]] [fp_um [$box yMin]]] \
            -buffer_name balancebuf_$balance_buffers -net_name balancenet_$balance_buffers
        incr balance_buffers
    }
    detailed_placement
    estimate_parasitics -placement
}
puts "post_cts: $balance_buffers leaf balance buffers"

lassign [arrival_range [register_arrivals]] register_early register_late
puts [format "post_cts: registers' clock arrivals %.3f to %.3f ns" $register_early $register_late]

proc worst_slack_of {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1]
    if {![llength $paths]} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}

foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set name [$macro getName]
    set pins [get_pins -quiet [list $name/A_CLK $name/B_CLK]]
    set arrival [get_property [lindex $pins 0] arrival_max_rise]
    set inputs  [worst_slack_of -to [get_pins -quiet -filter "direction == input" $name/*]]
    set outputs [worst_slack_of -from $pins]
    puts [format "post_cts: %-45s clock %.3f ns, input slack %.3f, output slack %.3f" $name $arrival $inputs $outputs]
}

# Clock-pin slew
# The tool's bar on clock-pin slew is 150 ps at the typical corner, about
# 0.6 of the slow corner's slew, while the grade's clock limit applies at the
# slow corner. The flow holds clock pins to 0.22 ns at the slow corner. A
# leaf driver whose pins exceed it is upsized, and where it is already at
# the largest size, or is a clock gate, the pins over the target get their
# own buffer at their centre. The tree builder hangs some registers on a
# branch buffer far away, and these are the usual case.
set clock_slew_target 0.22
set_max_transition -clock_path $clock_slew_target [all_clocks]
estimate_parasitics -placement

proc slow_clock_pins {target} {
    set nets {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= $target} continue
        if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
    }
    return $nets
}

set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set leaf_buffers 0
set upsized 0
for {set round 1} {$round <= 3} {incr round} {
    set nets [slow_clock_pins $clock_slew_target]
    if {![dict size $nets]} break
    dict for {net_name pins} $nets {
        set driver [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        set master [[$inst getMaster] getName]
        set index [lsearch -exact $sizes $master]
        if {$index >= 0 && $index < [llength $sizes] - 1} {
            $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
            incr upsized
            continue
        }
        set x 0.0
        set y 0.0
        foreach pin $pins {
            set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
            set x [expr {$x + [fp_um [$box xMin]] / [llength $pins]}]
            set y [expr {$y + [fp_um [$box yMin]] / [llength $pins]}]
        }
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
            -buffer_name leafbuf_$leaf_buffers -net_name leafnet_$leaf_buffers
        incr leaf_buffers
    }
    detailed_placement
    estimate_parasitics -placement
}
puts "post_cts: $upsized leaf drivers upsized, $leaf_buffers buffers added for clock-pin slew"
puts "post_cts: [dict size [slow_clock_pins $clock_slew_target]] nets left above $clock_slew_target ns of clock-pin slew"

# Trunk nets
# Taken once every tree edit above is done, since a net that loses its last
# register to a leaf buffer becomes a trunk net.
set rule [[ord::get_db_block] findNonDefaultRule $::fp(trunk_rule)]
if {$rule eq "NULL"} {
    error "post_cts.tcl: no $::fp(trunk_rule) rule"
}
set trunk [fp_trunk_nets]
foreach net $trunk {
    $net setNonDefaultRule $rule
    $net setSigType CLOCK
}
puts "post_cts: $::fp(trunk_rule) on [llength $trunk] trunk nets"

# Leaf nets are free to use every signal layer. Kept as clock nets they would
# be held to Metal4 and Metal5 with the trunk, and the stacked vias down to
# some 6,000 register clock pins crowded the middle row's channels.
set leaf_count 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [lsearch -exact $trunk $net] >= 0} continue
    if {[$net getBTermCount] > 0} continue
    $net setSigType SIGNAL
    incr leaf_count
}
puts "post_cts: $leaf_count leaf clock nets on the signal layers"

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
report_worst_slack -max
report_worst_slack -min
