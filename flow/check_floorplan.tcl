source flow/scan_cells.tcl
source flow/density.tcl

set out $::env(OUT)
set failures {}
set lines {}

proc judge {ok text} {
    global failures lines
    if {$ok} {
        lappend lines "pass  $text"
    } else {
        lappend lines "FAIL  $text"
        lappend failures $text
    }
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# each checkpoint in a database of its own
proc open_block {file} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    return [[$db getChip] getBlock]
}

proc area_of {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# the flow's settings
judge [expr {$::env(UTILIZATION) == 54}] "utilization setting $::env(UTILIZATION)% is the specification's 54%"
judge [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}] "top signal layer setting $::env(MAX_ROUTING_LAYER) is M7"
judge [expr {$::env(MIN_ROUTING_LAYER) in {M1 M2}}] "bottom signal layer setting $::env(MIN_ROUTING_LAYER) is M1 or M2"

# floorplan with scan flops, before any repair
set block [open_block $out/scan.odb]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
judge [expr {abs($width - 2 * $height) <= 0.002}] [format "die %.3f x %.3f um is 2:1" $width $height]

set area 0.0
foreach inst [$block getInsts] {
    set area [expr {$area + [area_of [$inst getMaster]]}]
}
set utilization [expr {100 * $area / ([microns [$core dx]] * [microns [$core dy]])}]
judge [expr {abs($utilization - 54.0) <= 0.5}] [format "utilization at the floorplan %.2f%% is 54 +- 0.5%%" $utilization]

# global placement
set highest 0.0
foreach entry [cell_density 20.0 [open_block $out/global_place.odb]] {
    set highest [expr {max($highest, [lindex $entry 2])}]
}
judge [expr {$highest <= 0.65}] [format "highest cell density in 20 um bins after global placement %.1f%% is at most 65%%" [expr {100 * $highest}]]

# placed design
read_db $out/place.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

set halo [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
set depth [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
judge [expr {[llength $macros] == 6}] "[llength $macros] macros, six planned"

proc overlaps {a b} {
    return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc covered {box} {
    set covered 0.0
    foreach row [[ord::get_db_block] getRows] {
        set row_box [$row getBBox]
        set dx [expr {min([lindex $box 2], [$row_box xMax]) - max([lindex $box 0], [$row_box xMin])}]
        set dy [expr {min([lindex $box 3], [$row_box yMax]) - max([lindex $box 1], [$row_box yMin])}]
        if {$dx > 0 && $dy > 0} {
            set covered [expr {$covered + double($dx) * $dy}]
        }
    }
    return [expr {$covered / (double([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1]))}]
}

foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    judge [expr {[$inst getOrient] in {R0 MY}}] "$name orientation [$inst getOrient] is R0 or MY"
    judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name placement is fixed"

    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    judge $inside "$name lies inside the core"
    set gaps [list [expr {[$box xMin] - [$core xMin]}] [expr {[$box yMin] - [$core yMin]}] [expr {[$core xMax] - [$box xMax]}] [expr {[$core yMax] - [$box yMax]}]]
    set edge_ok 0
    foreach gap $gaps {
        if {[microns $gap] <= 0.05 || abs([microns $gap] - 2.0) <= 0.05} {
            set edge_ok 1
        }
    }
    judge $edge_ok "$name is flush with the core edge or 2 um clear"

    # pin edge from the signal pins' extent
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin_box [$iterm getBBox]
        if {![llength $pins]} {
            set pins [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
        } else {
            set pins [list [expr {min([lindex $pins 0], [$pin_box xMin])}] [expr {min([lindex $pins 1], [$pin_box yMin])}] \
                [expr {max([lindex $pins 2], [$pin_box xMax])}] [expr {max([lindex $pins 3], [$pin_box yMax])}]]
        }
    }
    # the strip 10 um deep beyond the halo, along the pins, must be rows
    if {[lindex $pins 0] == [$box xMin]} {
        set side west
        set strip [list [expr {[$box xMin] - $halo - $depth}] [lindex $pins 1] [expr {[$box xMin] - $halo}] [lindex $pins 3]]
    } elseif {[lindex $pins 2] == [$box xMax]} {
        set side east
        set strip [list [expr {[$box xMax] + $halo}] [lindex $pins 1] [expr {[$box xMax] + $halo + $depth}] [lindex $pins 3]]
    } else {
        judge 0 "$name has its signal pins on its west or east edge"
        continue
    }
    set inside [expr {[lindex $strip 0] >= [$core xMin] && [lindex $strip 2] <= [$core xMax]}]
    set rows [expr {$inside ? [covered $strip] : 0.0}]
    judge [expr {$rows >= 0.9}] [format "%s pins face %s onto 10 um of free rows (%.0f%% rows)" $name $side [expr {100 * $rows}]]
}

# keep-outs: no standard cell within 2 um of a macro
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach macro $macros {
        set macro_box [$macro getBBox]
        set keep_out [list [expr {[$macro_box xMin] - $halo}] [expr {[$macro_box yMin] - $halo}] [expr {[$macro_box xMax] + $halo}] [expr {[$macro_box yMax] + $halo}]]
        if {[overlaps $bounds $keep_out]} {
            incr intruders
        }
    }
}
judge [expr {$intruders == 0}] "$intruders standard cells inside the 2 um macro keep-outs"

# pins: side and layer by interface
proc side_of {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    return inside
}
set wrong {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                if {[[$shape getTechLayer] getName] ne "M9"} {
                    lappend wrong "$name on [[$shape getTechLayer] getName]"
                }
            }
        }
        continue
    }
    incr signal_pins
    switch -glob $name {
        in_* { set sides west; set layers {M4 M6} }
        out_* { set sides east; set layers {M4 M6} }
        ahb_* - hclk { set sides north; set layers {M5 M7} }
        default { set sides south; set layers {M5 M7} }
    }
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {[side_of $bterm] ni $sides || $layer ni $layers} {
        lappend wrong "$name [side_of $bterm] $layer"
    }
}
judge [expr {![llength $wrong]}] "$signal_pins signal pins on their planned edges and layers, supply pins on M9 ([llength $wrong] wrong: [lrange $wrong 0 5])"

# routing layers stored with the design
set top_layer [$block getMaxRoutingLayer]
set tech [[ord::get_db] getTech]
judge [expr {[[$tech findRoutingLayer $top_layer] getName] eq "M7"}] "top routing layer of the database is [[$tech findRoutingLayer $top_layer] getName]"

# scan: every flop a scan flop but the reset synchronizer, chains whole
set plain [plain_flops $out/plain_flops.txt]
set plain_found 0
set stray {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        dict set scan_flops [$inst getName] $inst
    } elseif {[string match DFF* $master]} {
        if {[$inst getName] in $plain} {
            incr plain_found
        } else {
            lappend stray [$inst getName]
        }
    }
}
judge [expr {$plain_found == [llength $plain] && ![llength $stray]}] \
    "[dict size $scan_flops] scan flops; plain flops only the [llength $plain] of the reset synchronizer ([llength $stray] others)"

# loads of a net through buffers and inverters
proc reached {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $iterm
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

set chained {}
set broken {}
for {set number 0} {$number < 8} {incr number} {
    set scan_in [find_port $block scan_in $number]
    set scan_out [find_port $block scan_out $number]
    set scan_out [expr {$scan_out eq "NULL" ? "" : [$scan_out getName]}]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        lappend broken "chain $number has no scan_in"
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set clocks {}
    while {1} {
        set next {}
        foreach item [reached $net] {
            if {[string match *BTerm* $item] || [catch {$item getInst}]} {
                if {[$item getName] eq $scan_out} {
                    lappend next end
                }
            } else {
                lappend next $item
            }
        }
        if {[llength $next] != 1} {
            lappend broken "chain $number splits or stops after $length flops"
            break
        }
        if {$next eq "end"} break
        set flop [[lindex $next 0] getInst]
        if {[dict exists $chained [$flop getName]]} {
            lappend broken "chain $number meets [$flop getName] again"
            break
        }
        dict set chained [$flop getName] $number
        dict set clocks [clock_source [$flop findITerm CLK]] 1
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    if {[dict size $clocks] > 1} {
        lappend broken "chain $number mixes clocks [dict keys $clocks]"
    }
    lappend lines "      chain $number: $length flops on [dict keys $clocks]"
}
judge [expr {![llength $broken] && [dict size $chained] == [dict size $scan_flops]}] \
    "chains hold [dict size $chained] of [dict size $scan_flops] scan flops, each from scan_in to scan_out on one clock ([join $broken {; }])"

set report [open $out/check_floorplan.rpt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
if {[llength $failures]} {
    error "[llength $failures] floorplan and scan checks failed"
}
