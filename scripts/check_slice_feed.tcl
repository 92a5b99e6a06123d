# ==============================================================================
# check_slice_feed.tcl   Supply joints between the top grid and each slice
# ==============================================================================

# Each slice takes its supply on M5 straps, which the top's M6 straps cross
# and join by a via at every crossing. The check counts, for each slice and
# supply, the crossings of its M5 pin straps with the top's M6 straps across
# it and the M5-M6 vias inside it, and fails unless every crossing has its
# via.

set top_def $::env(FEED_DEF)
source flow/common/platform.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_lef $::env(FEED_SLICE_LEF)
read_def $top_def

set block [ord::get_db_block]
set failed 0
set checked 0

proc report {verdict text} {
    puts [format "%-5s %s" $verdict $text]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ahq_slice"} {
        continue
    }
    set box [$inst getBBox]
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set mterm [[$inst getMaster] findMTerm $net_name]
        if {$net eq "NULL" || $mterm eq "NULL"} {
            report FAIL "[$inst getName] $net_name: no such net or slice pin"
            incr failed
            continue
        }

        # Slice pin straps, as their spans in y in the top's coordinates
        set spans {}
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] eq "M5"} {
                    lappend spans [list [expr {[$box yMin] + [$shape yMin]}] [expr {[$box yMin] + [$shape yMax]}]]
                }
            }
        }

        # Top straps across the slice, and the joints inside it
        set strap_ys {}
        set vias 0
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                if {$y <= [$box yMin] || $y >= [$box yMax]} {
                    continue
                }
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getBlockVia]
                    }
                    if {[[$via getBottomLayer] getName] eq "M5" && $x > [$box xMin] && $x < [$box xMax]} {
                        incr vias
                    }
                } elseif {[[$shape getTechLayer] getName] eq "M6" \
                              && [$shape xMin] <= [$box xMin] && [$shape xMax] >= [$box xMax]} {
                    lappend strap_ys $y
                }
            }
        }

        set expected 0
        foreach span $spans {
            foreach y $strap_ys {
                if {$y > [lindex $span 0] && $y < [lindex $span 1]} {
                    incr expected
                }
            }
        }
        incr checked
        set text "[$inst getName] $net_name: $vias M5-M6 joints at $expected crossings of [llength $spans] slice straps and [llength $strap_ys] top straps"
        if {$expected > 0 && $vias >= $expected} {
            report PASS $text
        } else {
            report FAIL "$text (expected $expected)"
            incr failed
        }
    }
}

if {$checked != 12} {
    report FAIL "$checked slice supplies checked, expected 12"
    incr failed
}
puts "[expr {$checked - min($failed, $checked)}] passed, $failed failed"
if {$failed} {
    exit 1
}
