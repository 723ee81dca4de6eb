# ---------------------------------------------------------------
# hold.tcl    Nets held out of a detailed route, and obstructions
# ---------------------------------------------------------------

# A net marked special is read by the detailed router as fixed special
# wiring: it neither routes it nor rips it up, and keeps its shapes as
# obstacles. The router's write-back destroys the stored wire of every net
# that it does not route itself, and it reads the guides of special nets as
# those of unrouted signal nets (DRT-0218). A held net therefore:
# - gets a copy of its wire as special shapes of type COREWIRE, which the
#   router takes as drawn (a special shape of type NONE it extends by half
#   a width at both ends);
# - has its own wire detached, and its guides saved and deleted;
# - is marked special.
# hold_release undoes all three. The router keeps the design that it read
# at its first call in a session, so nets are held before that call and
# stay held through every later call of the session.
#
# The wire's path iterator returns its segments and vias but not the
# router's rectangles (RECT in DEF: the metal patches that it adds at via
# landings for minimum area, and the full-width copies of non-default-rule
# segments). Without them in the copy the router would not see those
# patches, and would route other nets closer to them than the spacing
# rule allows. hold_patches reads them from a DEF of the block, since the
# wire decoder's getRect cannot be called from Tcl.

# Rectangles of the given nets' wires, as a dict from net name to a list of
# {layer x0 y0 x1 y1} in database units
proc hold_patches {nets} {
    set names {}
    foreach net $nets {
        dict set names [$net getName] 1
    }
    set patches {}
    if {[dict size $names] == 0} {
        return $patches
    }
    set path [file join $::env(RESULTS_DIR) hold_patches_[pid].def]
    write_def $path
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set stream [open $path]
    set scale 1.0
    set in_nets 0
    set current ""
    set count 0
    while {[gets $stream line] >= 0} {
        if {!$in_nets} {
            if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
                set scale [expr {double($dbu) / $units}]
            } elseif {[regexp {^NETS \d+} $line]} {
                set in_nets 1
            }
            continue
        }
        if {[regexp {^END NETS} $line]} {
            break
        }
        if {[regexp {^\s*- (\S+)} $line -> name]} {
            set current [expr {[dict exists $names $name] ? $name : ""}]
        }
        if {$current eq "" || [string first RECT $line] < 0} {
            continue
        }
        if {![regexp {(?:ROUTED|NEW)\s+(\S+)[^(]*\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)} \
                $line -> layer x y dx0 dy0 dx1 dy1]} {
            close $stream
            error "hold.tcl: unparsed rectangle of $current in $path: $line"
        }
        dict lappend patches $current [list $layer \
            [expr {round(($x + $dx0) * $scale)}] [expr {round(($y + $dy0) * $scale)}] \
            [expr {round(($x + $dx1) * $scale)}] [expr {round(($y + $dy1) * $scale)}]]
        incr count
    }
    close $stream
    if {!$in_nets} {
        error "hold.tcl: no NETS section in $path"
    }
    file delete $path
    puts "hold: $count rectangles on [dict size $patches] nets read from the block's DEF"
    return $patches
}

# Extra spacing that a net's non-default rule asks on each layer beyond the
# layer's minimum spacing, as a dict from layer name to database units
proc hold_rule_margins {net} {
    set margins {}
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        return $margins
    }
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} continue
        set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
        if {$extra > 0} {
            dict set margins [$layer getName] $extra
        }
    }
    return $margins
}

# Holds the given nets; returns a list {net wire guides ...}. With
# keep_rule 1, the wire shapes and rectangles of a net with a non-default
# rule are held widened on each side by the rule's extra spacing on their
# layer (the trunk rule: 0.21 um on Metal4 and Metal5). The router keeps a
# routed net at the layer's minimum spacing from held wiring, since special
# wiring carries no rule, so the widened copy keeps it at the rule's.
proc hold_nets {nets {keep_rule 0}} {
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set held {}
    set rects 0
    set patched 0
    set widened 0
    set vias 0
    set guides 0
    set patches [hold_patches $nets]
    set tech [ord::get_db_tech]
    foreach net $nets {
        if {[$net isSpecial]} {
            error "hold.tcl: [$net getName] is already special"
        }
        set wire [$net getWire]
        set margins [expr {$keep_rule ? [hold_rule_margins $net] : {}}]
        if {[dict size $margins] > 0} {
            incr widened
        }
        if {$wire ne "NULL"} {
            set swire [odb::dbSWire_create $net ROUTED]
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
                        odb::dbSBox_create $swire $via [$point getX] [$point getY] COREWIRE
                        incr vias
                    } else {
                        set box [$shape getBox]
                        set layer [$shape getTechLayer]
                        set m [expr {[dict exists $margins [$layer getName]] ? [dict get $margins [$layer getName]] : 0}]
                        odb::dbSBox_create $swire $layer \
                            [expr {[$box xMin] - $m}] [expr {[$box yMin] - $m}] \
                            [expr {[$box xMax] + $m}] [expr {[$box yMax] + $m}] COREWIRE
                        incr rects
                    }
                }
            }
            if {[dict exists $patches [$net getName]]} {
                foreach patch [dict get $patches [$net getName]] {
                    lassign $patch layer_name x0 y0 x1 y1
                    set layer [$tech findLayer $layer_name]
                    if {$layer eq "NULL"} {
                        error "hold.tcl: no layer $layer_name for a rectangle of [$net getName]"
                    }
                    set m [expr {[dict exists $margins $layer_name] ? [dict get $margins $layer_name] : 0}]
                    odb::dbSBox_create $swire $layer [expr {$x0 - $m}] [expr {$y0 - $m}] \
                        [expr {$x1 + $m}] [expr {$y1 + $m}] COREWIRE
                    incr patched
                }
            }
            $wire detach
        }
        set saved {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend saved [list [$guide getLayer] [$guide getViaLayer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
            incr guides
        }
        $net clearGuides
        $net setSpecial
        lappend held $net $wire $saved
    }
    puts "hold: [llength $nets] nets held, $rects wire shapes, $patched rectangles, $vias vias and $guides guides saved,\
          $widened nets widened by their rule's spacing"
    return $held
}

# Releases held nets. A held net that had no wire may have been given one
# only if routed is 1 (never, as the router does not route special nets).
proc hold_release {held} {
    foreach {net wire saved} $held {
        $net destroySWires
        $net clearSpecial
        if {[$net getWire] ne "NULL"} {
            error "hold.tcl: held net [$net getName] was given a wire"
        }
        if {$wire ne "NULL"} {
            $wire attach $net
        }
        foreach row $saved {
            lassign $row layer via_layer x0 y0 x1 y1 congested jumper term
            set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
            if {$jumper} {
                $guide setIsJumper true
            }
            if {$term} {
                $guide setIsConnectedToTerm true
            }
        }
    }
    puts "hold: [expr {[llength $held] / 3}] nets released"
}

# Routing obstructions on the given layers over the die, except for the
# given windows {x0 y0 x1 y1} in database units. The area outside the
# windows is cut into bands at every window edge, and equal bands are
# merged. Returns the obstructions.
proc hold_obstruct {layer_names windows} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dx0 [$die xMin]
    set dy0 [$die yMin]
    set dx1 [$die xMax]
    set dy1 [$die yMax]
    set clipped {}
    set edges [list $dy0 $dy1]
    foreach window $windows {
        lassign $window x0 y0 x1 y1
        set x0 [expr {max($x0, $dx0)}]
        set y0 [expr {max($y0, $dy0)}]
        set x1 [expr {min($x1, $dx1)}]
        set y1 [expr {min($y1, $dy1)}]
        if {$x0 >= $x1 || $y0 >= $y1} continue
        lappend clipped [list $x0 $y0 $x1 $y1]
        lappend edges $y0 $y1
    }
    set edges [lsort -integer -unique $edges]
    set clipped [lsort -integer -index 1 $clipped]

    # Gaps of each band, as x intervals
    set bands {}
    set active {}
    set next 0
    set count [llength $clipped]
    for {set i 0} {$i < [llength $edges] - 1} {incr i} {
        set ya [lindex $edges $i]
        set yb [lindex $edges [expr {$i + 1}]]
        while {$next < $count && [lindex $clipped $next 1] <= $ya} {
            lappend active [lindex $clipped $next]
            incr next
        }
        set active [lmap w $active { expr {[lindex $w 3] > $ya ? $w : [continue]} }]
        set spans [lsort -integer -index 0 [lmap w $active { list [lindex $w 0] [lindex $w 2] }]]
        set gaps {}
        set x $dx0
        foreach span $spans {
            lassign $span s0 s1
            if {$s0 > $x} {
                lappend gaps $x $s0
            }
            set x [expr {max($x, $s1)}]
        }
        if {$x < $dx1} {
            lappend gaps $x $dx1
        }
        lappend bands $ya $yb $gaps
    }

    # Equal neighbouring bands merged
    set merged {}
    foreach {ya yb gaps} $bands {
        if {[llength $merged] && [lindex $merged end] eq $gaps && [lindex $merged end-1] == $ya} {
            lset merged end-1 $yb
        } else {
            lappend merged $ya $yb $gaps
        }
    }

    set obstructions {}
    foreach name $layer_names {
        set layer [[ord::get_db_tech] findLayer $name]
        foreach {ya yb gaps} $merged {
            foreach {x0 x1} $gaps {
                lappend obstructions [odb::dbObstruction_create $block $layer $x0 $ya $x1 $yb]
            }
        }
    }
    puts "hold: [llength $obstructions] obstructions on [join $layer_names { and }], [llength $clipped] windows"
    return $obstructions
}

proc hold_unobstruct {obstructions} {
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    puts "hold: [llength $obstructions] obstructions removed"
}
