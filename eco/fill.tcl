# empty stretches of every row, as "bottom x_low x_high" in database units
proc row_gaps {} {
    set block [ord::get_db_block]
    set spans {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] row]
    }
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set first [lindex [lsort -integer [dict keys $spans]] 0]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set name [[$inst getMaster] getName]
        set bottom [expr {$first + (([$box yMin] - $first) / $height) * $height}]
        for {} {$bottom < [$box yMax]} {incr bottom $height} {
            if {[dict exists $spans $bottom]} {
                dict lappend spans $bottom [list [$box xMin] [$box xMax] $name]
            }
        }
    }
    set gaps {}
    dict for {bottom items} $spans {
        set rows {}
        set cells {}
        foreach item $items {
            if {[lindex $item 2] eq "row"} {
                lappend rows $item
            } else {
                lappend cells $item
            }
        }
        set cells [lsort -integer -index 0 $cells]
        foreach row $rows {
            lassign $row row_low row_high
            set x $row_low
            set left ""
            foreach cell $cells {
                lassign $cell low high master
                if {$high <= $row_low || $low >= $row_high} continue
                if {$low > $x} {
                    lappend gaps [list $bottom $x $low $left $master]
                }
                if {$high > $x} {
                    set x $high
                    set left $master
                }
            }
            if {$x < $row_high} {
                lappend gaps [list $bottom $x $row_high $left ""]
            }
        }
    }
    return $gaps
}

# fill each gap with fillers of the implant of the cell to its left, or to
# its right where the left one is no standard cell, as the detailed placer
# does; returns the number of fillers made
proc fill_gaps {gaps prefix} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set count 0
    foreach gap $gaps {
        lassign $gap bottom low high left right
        set flavour L
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $left -> found] || [regexp {_ASAP7_75t_(L|R|SL)$} $right -> found]} {
            set flavour $found
        }
        set row ""
        foreach candidate [$block getRows] {
            set box [$candidate getBBox]
            if {[$box yMin] == $bottom && [$box xMin] <= $low && [$box xMax] >= $high} {
                set row $candidate
            }
        }
        if {$row eq ""} {
            error "no row holds the gap at $low $bottom"
        }
        set site [[$row getSite] getWidth]
        set x $low
        while {$x < $high} {
            set name FILLER_ASAP7_75t_$flavour
            if {$high - $x < 2 * $site} {
                set name FILLERxp5_ASAP7_75t_$flavour
            }
            set master [$db findMaster $name]
            set inst [odb::dbInst_create $block $master $prefix$count]
            if {$inst eq "NULL"} {
                error "filler $prefix$count could not be made"
            }
            $inst setOrient [$row getOrient]
            $inst setLocation $x $bottom
            $inst setPlacementStatus PLACED
            incr count
            set x [expr {$x + [$master getWidth]}]
        }
    }
    return $count
}
