# ---------------------------------------------------------------
# check_held.tcl    Held wires of the patch stage
# ---------------------------------------------------------------

# Compares every signal net's wire, shape by shape (layer and box, or via
# and point), between the database before the patch route and the one after
# it. Each net outside the list of routed nets must keep its wire exactly.
#
#   HELD_BEFORE  database before the route (5_5_patch_edit.odb)
#   HELD_AFTER   database after it (5_route.odb)
#   HELD_NETS    file with one routed net a line; empty for none
#   HELD_ONLY    file with one net a line; if set, only these nets are held,
#                and each must have a wire on both sides
#
# Prints "check_held: PASS ..." or "check_held: FAIL ..." and exits 1 on a
# failure.

proc held_digest {block} {
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set digest {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set shapes {}
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set point [$path_shape cget -point]
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    lappend shapes [list [$via getName] [$point getX] [$point getY]]
                } else {
                    set box [$shape getBox]
                    lappend shapes [list [[$shape getTechLayer] getName] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        dict set digest [$net getName] $shapes
    }
    return $digest
}

proc held_fail {text} {
    puts "check_held: FAIL, $text"
    exit 1
}

foreach name {HELD_BEFORE HELD_AFTER HELD_NETS} {
    if {![info exists ::env($name)]} {
        held_fail "$name is not set"
    }
}
foreach name {HELD_BEFORE HELD_AFTER} {
    if {![file exists $::env($name)]} {
        held_fail "no database $::env($name)"
    }
}

set routed {}
if {$::env(HELD_NETS) ne ""} {
    if {![file exists $::env(HELD_NETS)]} {
        held_fail "no net list $::env(HELD_NETS)"
    }
    set stream [open $::env(HELD_NETS)]
    foreach name [split [read $stream] \n] {
        if {$name ne ""} {
            dict set routed $name 1
        }
    }
    close $stream
}

set only {}
if {[info exists ::env(HELD_ONLY)] && $::env(HELD_ONLY) ne ""} {
    if {![file exists $::env(HELD_ONLY)]} {
        held_fail "no net list $::env(HELD_ONLY)"
    }
    set stream [open $::env(HELD_ONLY)]
    foreach name [split [read $stream] \n] {
        if {$name ne ""} {
            dict set only $name 1
        }
    }
    close $stream
    if {[dict size $only] == 0} {
        held_fail "empty net list $::env(HELD_ONLY)"
    }
}

set digests {}
foreach name {HELD_BEFORE HELD_AFTER} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $::env($name)
    set block [[$db getChip] getBlock]
    lappend digests [held_digest $block]
    odb::dbDatabase_destroy $db
}
lassign $digests before after

set changed {}
set held 0
dict for {name shapes} $before {
    if {[dict exists $routed $name]} continue
    if {[dict size $only] > 0 && ![dict exists $only $name]} continue
    incr held
    if {![dict exists $after $name] || [dict get $after $name] ne $shapes} {
        lappend changed $name
    }
}
dict for {name shapes} $after {
    if {[dict size $only] > 0 && ![dict exists $only $name]} continue
    if {![dict exists $before $name] && ![dict exists $routed $name]} {
        lappend changed $name
    }
}
foreach name [dict keys $routed] {
    if {![dict exists $after $name]} {
        held_fail "routed net $name has no wire after the route"
    }
}

foreach name [dict keys $only] {
    if {![dict exists $before $name] || ![dict exists $after $name]} {
        held_fail "held net $name has no wire on both sides"
    }
}

if {[llength $changed] > 0} {
    held_fail "[llength $changed] held nets changed their wires: [lrange $changed 0 9]"
}
puts "check_held: PASS, $held held nets kept their wires, [dict size $routed] nets routed"
