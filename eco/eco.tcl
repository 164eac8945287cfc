source flow/setup.tcl
source flow/summary.tcl
set release $::env(RELEASE)
set registers $::env(ECO_REGISTERS)
read_db $release/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

set ::clock_tree_built 1
tee -file $out/eco_sdc.log [list read_sdc $::env(FLOW_SDC)]
stop_on_missing $out/eco_sdc.log
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFFASR*}

# the release's extracted parasitics; one file serves both corners
read_spef -corner ss $release/final_ss.spef
read_spef -corner ff $release/final_ss.spef
write_summary $out/eco_before.rpt
set setup_floor [sta::worst_slack -max -corner ss]
set hold_floor [sta::worst_slack -min -corner ff]

proc report_registers {file title} {
    set report [open $file a]
    puts $report "$title\n"
    close $report
    foreach pin_name $::register_pins {
        set pin [get_pins $pin_name]
        report_checks -corner ss -path_delay max -to $pin -format full_clock_expanded -fields {slew cap fanout} >> $file
        report_checks -corner ff -path_delay min -to $pin -format full_clock_expanded >> $file
    }
}

# worst setup and hold slack at the changed registers' data pins, the lower
# of the two corners each
proc register_slacks {} {
    set setup 1e30
    set hold 1e30
    foreach pin_name $::register_pins {
        set pin [get_pins $pin_name]
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    return [list $setup $hold]
}

# the cones of the patched netlist
set file [open $out/eco_masters.txt w]
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set pins {}
        foreach mterm [$master getMTerms] {
            lappend pins [$mterm getName]:[$mterm getIoType]:[$mterm getSigType]
        }
        puts $file "[$master getName] [$master isSequential] [join $pins]"
    }
}
close $file
exec python3 eco/cone.py $out/synth.v $out/eco_masters.txt {*}$registers > $out/eco_cone.txt

set roots {}
set leaves {}
set cells {}
set file [open $out/eco_cone.txt]
foreach line [split [read $file] "\n"] {
    switch [lindex $line 0] {
        register { lappend roots [lrange $line 1 end] }
        leaf { dict set leaves [lindex $line 1] [lrange $line 2 end] }
        cell { lappend cells [lrange $line 1 end] }
    }
}
close $file
if {![llength $roots] || ![llength $cells]} {
    error "no cone read from $out/eco_cone.txt"
}
puts "cones: [llength $roots] register pins, [llength $cells] cells, [dict size $leaves] leaves"

# registers, leaves and masters in the database
set register_instances {}
set register_pins {}
foreach root $roots {
    lassign $root register pin net
    set inst [$block findInst $register]
    if {$inst eq "NULL"} {
        error "register $register is not in the database"
    }
    if {![[$inst getMaster] isSequential] || [$inst findITerm $pin] eq "NULL"} {
        error "$register is a [[$inst getMaster] getName] in the database, with no data pin $pin"
    }
    if {$register ni $register_instances} {
        lappend register_instances $register
    }
    lappend register_pins $register/$pin
}
report_registers $out/eco_before_registers.rpt "release: paths into the changed registers"
lassign [register_slacks] setup_before hold_before

# a register leaf must drive the same pin (QN or Q) as in the netlist, since
# scan replacement keeps the output polarity
set leaf_nets {}
dict for {net leaf} $leaves {
    if {[lindex $leaf 0] eq "port"} {
        set bterm [$block findBTerm [lindex $leaf 1]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "leaf port [lindex $leaf 1] is missing from the database"
        }
        dict set leaf_nets $net [$bterm getNet]
        continue
    }
    lassign $leaf kind name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "leaf register $name is missing from the database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getIoType] ne "OUTPUT"} {
        error "leaf $name is a [[$inst getMaster] getName] in the database, with no output $pin"
    }
    if {[$iterm getNet] eq "NULL"} {
        set leaf_net [odb::dbNet_create $block eco_[string map {/ _} $name/$pin]]
        $iterm connect $leaf_net
        puts "leaf $name/$pin had no net: [$leaf_net getName] created"
    }
    dict set leaf_nets $net [$iterm getNet]
}
foreach cell $cells {
    lassign $cell name master_name connections
    if {[[ord::get_db] findMaster $master_name] eq "NULL"} {
        error "cone cell $name is a $master_name, which no library of the database holds"
    }
    if {[$block findInst eco_$name] ne "NULL"} {
        error "the database already holds an instance eco_$name"
    }
}

# pins and places of every routed net, to find the nets that the ECO changes
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getOrient] [$inst getLocation]"
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}
set pins_before [net_pins]
set cells_before {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        set fill_before([$inst getName]) 1
        continue
    }
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# new cells and nets
set new_insts {}
set new_nets {}
foreach cell $cells {
    lassign $cell name master_name connections
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] eco_$name]
    lappend new_insts $inst
    foreach {pin net} $connections {
        if {[dict exists $leaf_nets $net]} {
            set db_net [dict get $leaf_nets $net]
        } elseif {[dict exists $new_nets $net]} {
            set db_net [dict get $new_nets $net]
        } else {
            if {[$block findNet eco_$net] ne "NULL"} {
                error "the database already holds a net eco_$net"
            }
            set db_net [odb::dbNet_create $block eco_$net]
            dict set new_nets $net $db_net
        }
        [$inst findITerm $pin] connect $db_net
    }
}

# registers onto the new cones; the old cone's nets are swept from there
set dead {}
foreach root $roots {
    lassign $root register pin net
    if {![dict exists $new_nets $net]} {
        error "$register/$pin: its cone net $net is no output of the new cells"
    }
    set iterm [[$block findInst $register] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        lappend dead [[$iterm getNet] getName]
        $iterm disconnect
    }
    $iterm connect [dict get $new_nets $net]
}

# cells that drive nothing, swept back through the old cone until none is
# left; nets are kept by name, since one can be reached twice and is gone
# after the first
proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}
set removed {}
while {[llength $dead]} {
    set net [$block findNet [lindex $dead 0]]
    set dead [lrange $dead 1 end]
    if {$net eq "NULL" || [net_loads $net] > 0} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
        continue
    }
    set outputs {}
    set inputs {}
    set live 0
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            lappend outputs $other
            incr live [net_loads $other]
        } else {
            lappend inputs [$other getName]
        }
    }
    if {$live > 0} continue
    lappend removed [list [$driver getName] [[$driver getMaster] getName] [$driver getLocation]]
    odb::dbInst_destroy $driver
    foreach other $outputs {
        odb::dbNet_destroy $other
    }
    lappend dead {*}$inputs
}
if {![llength $removed]} {
    error "no cell of the old cones was removed"
}
puts "[llength $removed] cells of the old cones removed"

# each new cell starts at the centroid of the fixed pins on its nets, then
# moves to the mean of its neighbours
foreach inst $new_insts {
    set is_new($inst) 1
}
proc pin_center {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set fixed {}
set neighbours {}
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set centers {}
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {[info exists is_new($other_inst)]} {
                dict lappend neighbours $inst $other_inst
            } else {
                lappend centers [pin_center $other]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend centers [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
        foreach center $centers {
            dict lappend fixed $inst $center
            set sum_x [expr {$sum_x + [lindex $center 0]}]
            set sum_y [expr {$sum_y + [lindex $center 1]}]
            incr count
        }
    }
}
if {$count == 0} {
    error "the new cells connect to no placed pin"
}
set position {}
foreach inst $new_insts {
    dict set position $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
for {set pass 0} {$pass < 50} {incr pass} {
    foreach inst $new_insts {
        set points {}
        if {[dict exists $fixed $inst]} {
            lappend points {*}[dict get $fixed $inst]
        }
        if {[dict exists $neighbours $inst]} {
            foreach other [dict get $neighbours $inst] {
                lappend points [dict get $position $other]
            }
        }
        set x 0.0
        set y 0.0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set position $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}

# only the fill around the targets is taken out, in windows that widen
# until the new cells fit
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bin [expr {5 * $dbu}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} continue
    set box [$inst getBBox]
    for {set column [expr {[$box xMin] / $bin}]} {$column <= [$box xMax] / $bin} {incr column} {
        lappend fill_bins([$box yMin],$column) $inst
    }
}
set row_bottoms {}
foreach row [$block getRows] {
    lappend row_bottoms [[$row getBBox] yMin]
}
set row_bottoms [lsort -integer -unique $row_bottoms]
set fill_removed 0

proc remove_fill {windows} {
    global fill_bins fill_gone row_bottoms row_height bin
    set removed 0
    foreach window $windows {
        lassign $window x_low y_low x_high y_high
        foreach bottom $row_bottoms {
            if {$bottom + $row_height <= $y_low || $bottom >= $y_high} continue
            for {set column [expr {int($x_low) / $bin}]} {$column <= int($x_high) / $bin} {incr column} {
                if {![info exists fill_bins($bottom,$column)]} continue
                set kept {}
                foreach inst $fill_bins($bottom,$column) {
                    if {[info exists fill_gone($inst)]} continue
                    set box [$inst getBBox]
                    if {[$box xMax] <= $x_low || [$box xMin] >= $x_high} {
                        lappend kept $inst
                        continue
                    }
                    set fill_gone($inst) 1
                    odb::dbInst_destroy $inst
                    incr removed
                }
                set fill_bins($bottom,$column) $kept
            }
        }
    }
    return $removed
}

# the new cells go to the free stretches nearest their targets, after the
# fill in windows around the targets is taken out; the windows widen until
# every cell has a place
source eco/fill.tcl
proc legalize {insts targets} {
    global dbu row_height
    set margin [expr {$dbu / 2}]
    while {$margin <= 16 * $dbu} {
        set windows {}
        foreach inst $insts {
            lassign [dict get $targets $inst] x y
            set width [[$inst getMaster] getWidth]
            lappend windows [list [expr {$x - $width - $margin}] [expr {$y - $row_height - $margin}] \
                [expr {$x + $width + $margin}] [expr {$y + $row_height + $margin}]]
        }
        set count [remove_fill $windows]
        incr ::fill_removed $count
        puts "fill window [expr {double($margin) / $dbu}] um: $count fill cells removed"
        foreach inst $insts {
            $inst setPlacementStatus NONE
        }
        set largest [place_in_gaps $insts $targets]
        if {$largest >= 0} {
            puts [format "%d cells placed, at most %.2f um from their targets" [llength $insts] [expr {$largest / $dbu}]]
            return
        }
        puts "a cell found no free stretch: the window widens"
        set margin [expr {$margin * 2}]
    }
    error "the new cells found no legal place"
}

# the wires of every net whose pins changed go, so the router takes them
# afresh; nets with pins and no wire are counted with them
proc destroy_changed_wires {} {
    set changed {}
    dict for {name terms} [net_pins] {
        if {[dict exists $::pins_before $name] && [dict get $::pins_before $name] eq $terms} continue
        set is_changed($name) 1
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {[$net getWire] eq "NULL"} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend changed $name
            }
        } elseif {[info exists is_changed($name)]} {
            odb::dbWire_destroy [$net getWire]
            lappend changed $name
        }
    }
    return $changed
}

legalize $new_insts $position
check_placement -verbose

# every cell and filler is where the counts say, as a guard on the edits
set expected [expr {[dict size $cells_before] + [array size fill_before] - [llength $removed] - $fill_removed + [llength $new_insts]}]
set found [llength [$block getInsts]]
if {$found != $expected} {
    error "the database holds $found instances after placement, the edits give $expected"
}
write_db $out/eco_placed.odb
set changed_nets [destroy_changed_wires]
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt

# the new cones on global-route estimates: the floor is the release's own
# worst slack, so the ECO takes none of its margin
estimate_parasitics -global_routing
lassign [register_slacks] setup_estimate hold_estimate
puts [format "changed registers on estimates: setup %.1f ps at SS (floor %.1f), hold %.1f ps at FF (floor %.1f)" \
    $setup_estimate $setup_floor $hold_estimate $hold_floor]
report_registers $out/eco_estimate_registers.rpt "global-route estimates: paths into the changed registers"

# repair on the new cells alone, everything else held
set repaired 0
if {$setup_estimate < $setup_floor || $hold_estimate < $hold_floor} {
    set_dont_touch [get_cells *]
    set_dont_touch [get_nets *]
    foreach inst $new_insts {
        unset_dont_touch [get_cells [$inst getName]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [string match eco_* [$net getName]]} {
                unset_dont_touch [get_nets [$net getName]]
            }
        }
    }
    set masters {}
    foreach inst $new_insts {
        dict set masters $inst [[$inst getMaster] getName]
    }
    global_route -start_incremental
    if {$setup_estimate < $setup_floor} {
        repair_timing -setup -setup_margin $setup_floor
    }
    if {$hold_estimate < $hold_floor} {
        repair_timing -hold -hold_margin $hold_floor
    }
    set moving {}
    set targets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isFiller]} continue
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        if {[dict exists $masters $inst] && [dict get $masters $inst] eq [[$inst getMaster] getName]} continue
        if {[dict exists $cells_before $name]} {
            error "repair changed $name, a cell of the release"
        }
        lappend moving $inst
        set box [$inst getBBox]
        dict set targets $inst [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        if {![dict exists $masters $inst]} {
            lappend new_insts $inst
        }
    }
    set repaired [llength $moving]
    puts "repair changed $repaired new cells"
    if {$repaired} {
        legalize $moving $targets
    }
    set changed_nets [lsort -unique [concat $changed_nets [destroy_changed_wires]]]
    global_route -end_incremental -congestion_report_file $out/eco_congestion_repair.rpt
    estimate_parasitics -global_routing
    lassign [register_slacks] setup_estimate hold_estimate
    puts [format "after repair on estimates: setup %.1f ps at SS, hold %.1f ps at FF" $setup_estimate $hold_estimate]
    if {$setup_estimate < $setup_floor || $hold_estimate < $hold_floor} {
        error "repair of the new cells leaves the changed registers below the release's worst slack"
    }
    unset_dont_touch [get_cells *]
    unset_dont_touch [get_nets *]
}

# detailed route in a scratch session from the DEF, in which every routed
# net but the changed ones keeps its wiring as FIXED and has no guide, so
# the router judges every rule against it and does not take it; the new
# wiring is then copied back net by net. (Held as special nets, as before,
# the held wiring was not judged for corner spacing, and sign-off's routing
# check found 92 such pairs on M2 and M3; the router on the whole routed
# database stayed at 207 violations.)
set tech [[ord::get_db] getTech]
# a held wire can block the pins of a new cell beside it: the held nets
# named in the router's remaining violations are released and the route
# runs again
set route_seconds 0
set released {}
# the first rounds stop early, since every round starts the router afresh;
# the last runs to the router's own end
set iterations 5
set violations -1
for {set round 1} {$round <= 6} {incr round} {
    set file [open $out/eco_changed_nets.txt w]
    puts $file [join $changed_nets "\n"]
    close $file
    write_def $out/eco_route.def
    write_guides $out/eco_route.guide
    exec python3 eco/hold.py hold $out/eco_route.def $out/eco_route.guide $out/eco_changed_nets.txt \
        $out/eco_route_held.def $out/eco_route_held.guide
    file delete $out/eco_drc.rpt
    set start [clock seconds]
    set failed [catch {exec env ROUTE_ITERATIONS=$iterations openroad -no_init -exit -threads $::env(THREADS) eco/route.tcl \
        > $out/eco_route_$round.log 2>@1}]
    set route_seconds [expr {$route_seconds + [clock seconds] - $start}]
    # the router stops on a pin without access point (DRT-1231): that pin's
    # net is released and the route runs again
    if {$failed} {
        set file [open $out/eco_route_$round.log]
        set text [read $file]
        close $file
        if {![regexp -line {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $text -> inst_name pin_name]} {
            error "the router stopped in round $round (see $out/eco_route_$round.log)"
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL" || [[$inst findITerm $pin_name] getNet] eq "NULL"} {
            error "the router names pin $inst_name/$pin_name, which is on no net of the database"
        }
        set net [[$inst findITerm $pin_name] getNet]
        if {[$net getName] in $changed_nets || [$net getWire] eq "NULL"} {
            error "pin $inst_name/$pin_name has no access point although its net [$net getName] is routed afresh"
        }
        odb::dbWire_destroy [$net getWire]
        lappend released [$net getName]
        lappend changed_nets [$net getName]
        puts "route round $round stopped: pin $inst_name/$pin_name has no access point, its held net [$net getName] is released"
        continue
    }
    if {![file exists $out/eco_drc.rpt]} {
        error "the router wrote no violation report"
    }
    file copy -force $out/eco_drc.rpt $out/eco_drc_$round.rpt
    set file [open $out/eco_drc.rpt]
    set text [read $file]
    close $file
    set violations [regexp -all -line {^\s*violation type:} $text]
    puts "route round $round: $violations violations, [expr {[clock seconds] - $start}] s"
    if {$violations == 0} break
    foreach name $changed_nets {
        set is_changed($name) 1
    }
    set blocking {}
    foreach {-> names} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
        foreach name [regexp -all -inline {\S+} $names] {
            regsub {^net:} $name {} name
            set net [$block findNet $name]
            if {$net eq "NULL" || [info exists is_changed($name)] || $name in $blocking} continue
            if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
            lappend blocking $name
        }
    }
    if {![llength $blocking]} {
        if {$iterations ne ""} {
            set iterations ""
            puts "violations among the changed nets alone: the route runs again to the router's own end"
            continue
        }
        error "the router leaves $violations violations among the changed nets (see $out/eco_drc.rpt)"
    }
    foreach name $blocking {
        odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    lappend released {*}$blocking
    lappend changed_nets {*}$blocking
    puts "[llength $blocking] held nets released: $blocking"
}
if {$violations != 0} {
    error "the router leaves violations or did not finish in six rounds (see $out/eco_drc.rpt and $out/eco_route_*.log)"
}
exec python3 eco/hold.py wiring $out/eco_route_routed.def $out/eco_changed_nets.txt > $out/eco_wiring.txt

# the routed text of one net, from ROUTED to the semicolon, as its new wire
proc encode_wiring {net text} {
    global block tech
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $text]]
    set index 0
    while {$index < [llength $tokens]} {
        set token [lindex $tokens $index]
        incr index
        switch -- $token {
            ROUTED - NEW {
                set layer [$tech findLayer [lindex $tokens $index]]
                if {$layer eq "NULL"} {
                    error "[$net getName]: unknown layer [lindex $tokens $index]"
                }
                incr index
                set rule NULL
                if {[lindex $tokens $index] eq "TAPER"} {
                    incr index
                } elseif {[$net getNonDefaultRule] ne "NULL"} {
                    set rule [[$net getNonDefaultRule] getLayerRule $layer]
                }
                if {$rule ne "NULL"} {
                    $encoder newPath $layer ROUTED $rule
                } else {
                    $encoder newPath $layer ROUTED
                }
            }
            ( {
                set end [lsearch -start $index -exact $tokens )]
                lassign [lrange $tokens $index [expr {$end - 1}]] first second extension
                set index [expr {$end + 1}]
                if {$first ne "*"} {
                    set x $first
                }
                if {$second ne "*"} {
                    set y $second
                }
                if {$extension ne ""} {
                    $encoder addPoint $x $y $extension
                } else {
                    $encoder addPoint $x $y
                }
            }
            RECT {
                set end [lsearch -start $index -exact $tokens )]
                $encoder addRect {*}[lrange $tokens [expr {$index + 1}] [expr {$end - 1}]]
                set index [expr {$end + 1}]
            }
            ";" {}
            default {
                set via [$tech findVia $token]
                if {$via ne "NULL"} {
                    $encoder addTechVia $via
                } elseif {[set via [$block findVia $token]] ne "NULL"} {
                    $encoder addVia $via
                } else {
                    error "[$net getName]: unknown via or keyword $token in its wiring"
                }
            }
        }
    }
    $encoder end
}
set file [open $out/eco_wiring.txt]
set wired 0
foreach line [split [read $file] "\n"] {
    if {$line eq ""} continue
    lassign [split $line "\t"] name routing
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "the router wired $name, which is not in the database"
    }
    if {$routing eq ""} continue
    encode_wiring $net $routing
    incr wired
}
close $file
if {![design_is_routed]} {
    error "nets are left unrouted"
}
puts "detailed route: $route_seconds s for [llength $changed_nets] changed nets, $wired wired"

write_db $out/eco_routed.odb

# every net whose wiring is not the release's, whether the ECO changed its
# pins or the router moved its wires
write_def $out/eco_routed.def
exec python3 eco/rerouted.py $release/final.def $out/eco_routed.def > $out/eco_rerouted.txt
file delete $out/eco_routed.def
set file [open $out/eco_rerouted.txt]
set rerouted [llength [regexp -all -inline -line {^\S+$} [read $file]]]
close $file
set moved_wires [expr {$rerouted - [llength $changed_nets]}]
puts "nets rerouted $rerouted: [llength $changed_nets] whose pins the ECO changed, $moved_wires more that the router moved"

# the release's rows were full, so every gap is the ECO's and is filled
# here; the placer's filler_placement does not see the fill in the rows
# and fills them all again
puts "[fill_gaps [row_gaps] eco_FILLER_] fillers placed in the gaps"
if {[llength [row_gaps]]} {
    error "rows have gaps left after the fill"
}
check_placement
global_connect
check_supplies
write_db $out/eco.odb

# cones and changes for the run record
set fill_added 0
set moved 0
set resized 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller]} {
        if {![info exists fill_before($name)]} {
            incr fill_added
        }
        continue
    }
    if {![dict exists $cells_before $name]} continue
    incr kept
    lassign [dict get $cells_before $name] master location
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {$location ne [$inst getLocation]} {
        incr moved
    }
}
set report [open $out/eco_cones.rpt w]
puts $report "registers: $register_instances"
puts $report "\nold cones, removed ([llength $removed] cells)"
foreach cell [lsort -index 0 $removed] {
    lassign $cell name master location
    puts $report [format "%-60s %-28s %8.3f %8.3f" $name $master {*}[lmap value $location {expr {double($value) / $dbu}}]]
}
puts $report "\nnew cones, added ([llength $new_insts] cells)"
foreach inst [lsort $new_insts] {
    puts $report [format "%-60s %-28s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] {*}[lmap value [$inst getLocation] {expr {double($value) / $dbu}}]]
}
close $report

# extracted parasitics of the changed layout
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/eco.spef
read_spef -corner ss $out/eco.spef
read_spef -corner ff $out/eco.spef
write_summary $out/eco_after.rpt
report_registers $out/eco_after_registers.rpt "extracted: paths into the changed registers"
lassign [register_slacks] setup_after hold_after
set report [open $out/eco_changes.rpt w]
puts $report [format "changed registers setup at SS %.1f ps before, %.1f ps estimated, %.1f ps extracted" $setup_before $setup_estimate $setup_after]
puts $report [format "changed registers hold at FF %.1f ps before, %.1f ps estimated, %.1f ps extracted" $hold_before $hold_estimate $hold_after]
puts $report [format "design setup floor at SS %.1f ps, hold floor at FF %.1f ps" $setup_floor $hold_floor]
puts $report "cells added [llength $new_insts]"
puts $report "cells removed [llength $removed]"
puts $report "cells resized $resized"
puts $report "cells moved $moved"
puts $report "new cells resized or added by repair $repaired"
puts $report "fill cells removed $fill_removed, added $fill_added"
puts $report "nets rerouted $rerouted, of them with pins changed or released [llength $changed_nets]"
puts $report "held nets released [llength $released]"
puts $report "detailed route seconds $route_seconds"
close $report
puts [exec cat $out/eco_changes.rpt]
if {$setup_after < $setup_floor || $hold_after < $hold_floor} {
    error "the changed registers end below the release's worst slack on extracted parasitics"
}
