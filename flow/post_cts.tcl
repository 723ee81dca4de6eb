# ---------------------------------------------------------------
# post_cts.tcl    Trunk rule, port budgets on the tree, repair
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/trunk.tcl

# Trunk nets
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

# The port delays count from the registers' mean clock arrival, which exists
# only once the tree is built, so the constraints are read again here before
# the repair that the flow's own step was told to skip.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
# Macro clock skew
# The tree builder puts the SRAM clock pins behind chains of delay buffers
# that land them about 0.9 ns after the registers, while the macros' 7.4 ns
# clock-to-output at the slow corner makes their read capture the tightest
# path and leaves their inputs a nanosecond to spare. A delay buffer whose
# fanout reaches only macro clock pins is removed while every macro behind
# it has at least 0.25 ns more input slack than output slack, so that each
# macro ends with the two about even.
proc macro_slack {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1]
    if {[llength $paths] == 0} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}

proc clock_fanout_macros {inst} {
    set macros {}
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue driver]
        set net [[$driver findITerm X] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {[[$load getMaster] isBlock]} {
                lappend macros [$load getName]
            } elseif {[$load findITerm X] ne "NULL" && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
                lappend queue $load
            } else {
                return {}
            }
        }
    }
    return [lsort -unique $macros]
}

estimate_parasitics -placement
set removed 0
while {1} {
    set spare [dict create]
    foreach macro [[ord::get_db_block] getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set name [$macro getName]
        set inputs  [macro_slack -to [get_pins -quiet -filter "direction == input" $name/*]]
        set outputs [macro_slack -from [get_pins -quiet [list $name/A_CLK $name/B_CLK]]]
        dict set spare $name [expr {$inputs - $outputs}]
    }

    set chosen NULL
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match delaybuf_* [$inst getName]]} continue
        set macros [clock_fanout_macros $inst]
        if {![llength $macros]} continue
        set even 1
        foreach name $macros {
            if {[dict get $spare $name] < 0.25} {
                set even 0
            }
        }
        if {$even} {
            set chosen $inst
            break
        }
    }
    if {$chosen eq "NULL"} break
    remove_buffers [list [$chosen getName]]
    estimate_parasitics -placement
    incr removed
}
dict for {name difference} $spare {
    puts [format "post_cts: %s input minus output slack %.3f ns" $name $difference]
}
puts "post_cts: $removed macro delay buffers removed"

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
report_worst_slack -max
report_worst_slack -min
