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
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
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

# each cell to the free stretch of a row nearest its target (the cell's
# centre), on the site grid, in the order given; the detailed placer is not
# used, since instances created after it ran in the ECO's session were lost
# from the database. A cell keeps one site clear of every placed cell that
# is not fill, so that no cell of the release abuts a new one: the router
# chooses pin access for each run of abutting cells, and this keeps the
# runs of the release's cells as they were routed.
# Returns the largest move in database units, or -1 when a cell found no
# stretch within the rows searched
proc place_in_gaps {insts targets {rows_searched 8}} {
    set block [ord::get_db_block]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set free {}
    foreach gap [row_gaps] {
        lassign $gap bottom low high left right
        set left_held [expr {$left ne "" && ![string match FILLER* $left]}]
        set right_held [expr {$right ne "" && ![string match FILLER* $right]}]
        dict lappend free $bottom [list $low $high $left_held $right_held]
    }
    set row_of {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend row_of [$box yMin] $row
    }
    set largest 0
    foreach inst $insts {
        lassign [dict get $targets $inst] target_x target_y
        set width [[$inst getMaster] getWidth]
        set best ""
        dict for {bottom stretches} $free {
            set dy [expr {abs($bottom + $height / 2.0 - $target_y)}]
            if {$dy > $rows_searched * $height} continue
            foreach stretch $stretches {
                lassign $stretch low high left_held right_held
                set row ""
                foreach candidate [dict get $row_of $bottom] {
                    set box [$candidate getBBox]
                    if {[$box xMin] <= $low && [$box xMax] >= $high} {
                        set row $candidate
                    }
                }
                if {$row eq ""} continue
                set site [[$row getSite] getWidth]
                set first [expr {$left_held ? $low + $site : $low}]
                set last [expr {$right_held ? $high - $site : $high}]
                if {$last - $first < $width} continue
                set origin [[$row getBBox] xMin]
                set x [expr {$target_x - $width / 2.0}]
                set x [expr {max($first, min($last - $width, $x))}]
                set x [expr {$origin + int(round(($x - $origin) / $site)) * $site}]
                if {$x < $first} {
                    incr x $site
                }
                if {$x + $width > $last} {
                    incr x -$site
                }
                if {$x < $first} continue
                set cost [expr {abs($x + $width / 2.0 - $target_x) + $dy}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $bottom $stretch $x $row]
                }
            }
        }
        if {$best eq ""} {
            return -1
        }
        lassign $best cost bottom chosen x row
        lassign $chosen low high left_held right_held
        $inst setOrient [$row getOrient]
        $inst setLocation $x $bottom
        $inst setPlacementStatus PLACED
        set largest [expr {max($largest, $cost)}]
        # the new cell may abut the next new cell
        set stretches {}
        foreach stretch [dict get $free $bottom] {
            if {$stretch ne $chosen} {
                lappend stretches $stretch
                continue
            }
            if {$x > $low} {
                lappend stretches [list $low $x $left_held 0]
            }
            if {$x + $width < $high} {
                lappend stretches [list [expr {$x + $width}] $high 0 $right_held]
            }
        }
        dict set free $bottom $stretches
    }
    return $largest
}
