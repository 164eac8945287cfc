read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set top_signal_level $::env(CHECK_TOP_SIGNAL_LEVEL)
set supply_layer $::env(CHECK_SUPPLY_LAYER)

proc measure {key value} {
    puts "measure $key $value"
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
measure die_width_um [expr {[$die dx] / $dbu}]
measure die_height_um [expr {[$die dy] / $dbu}]
measure core_area_um2 [expr {[$core dx] / $dbu * [$core dy] / $dbu}]

# cells by kind and threshold voltage
set counts [dict create cells 0 slvt 0 lvt 0 rvt 0 taps 0 macros 0 skipped 0]
set areas [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    if {[$master isBlock]} {
        dict incr counts macros
        dict set areas macros [expr {[dict get $areas macros] + $area}]
    } elseif {[string match TAPCELL* $name] || [$master getType] eq "CORE_WELLTAP"} {
        dict incr counts taps
        dict set areas taps [expr {[dict get $areas taps] + $area}]
    } elseif {[string match FILLER* $name] || [string match DECAP* $name] || [$master getType] eq "CORE_SPACER"} {
        dict incr counts skipped
    } else {
        dict incr counts cells
        dict set areas cells [expr {[dict get $areas cells] + $area}]
        switch -glob $name {
            *_SL {dict incr counts slvt}
            *_L {dict incr counts lvt}
            *_R {dict incr counts rvt}
        }
    }
}
dict for {key value} $counts {
    measure ${key}_count $value
}
dict for {key value} $areas {
    measure ${key}_area_um2 $value
}

proc level {layer} {
    if {$layer eq "NULL"} {
        return 0
    }
    return [$layer getRoutingLevel]
}

proc via_level {via} {
    set highest 0
    foreach box [$via getBoxes] {
        set highest [expr {max($highest, [level [$box getTechLayer]])}]
    }
    return $highest
}

# signal and clock routing, regular and special wires; one wire decoder
# serves every net (a decoder made and deleted for each net corrupted the
# heap on a routed database)
set routed 0
set over 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set highest 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        incr routed
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
                set highest [expr {max($highest, [via_level [$decoder getTechVia]])}]
            } elseif {$opcode == $odb::dbWireDecoder_VIA} {
                set highest [expr {max($highest, [via_level [$decoder getVia]])}]
            } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]} {
                set highest [expr {max($highest, [level [$decoder getLayer]])}]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set highest [expr {max($highest, [via_level $via])}]
            } else {
                set highest [expr {max($highest, [level [$box getTechLayer]])}]
            }
        }
    }
    if {$highest > $top_signal_level} {
        incr over
        if {$over <= 20} {
            puts "example wire of [$net getName] ([$net getSigType]) reaches routing level $highest"
        }
    }
}
measure signal_nets_routed $routed
measure signal_nets_above_top $over

# pins: signal pins up to the top signal layer, supply pins on the supply layer only
set signal_pins_over 0
set supply_boxes 0
set supply_boxes_elsewhere 0
set supply_terms 0
set supply_terms_without 0
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    set before $supply_boxes
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$supply} {
                if {[$layer getName] eq $supply_layer} {
                    incr supply_boxes
                } else {
                    incr supply_boxes_elsewhere
                    puts "example supply pin [$bterm getName] on [$layer getName]"
                }
            } elseif {[level $layer] > $top_signal_level} {
                incr signal_pins_over
                puts "example signal pin [$bterm getName] on [$layer getName]"
            }
        }
    }
    if {$supply} {
        incr supply_terms
        if {$supply_boxes == $before} {
            incr supply_terms_without
            puts "example supply pin [$bterm getName] has no shape on $supply_layer"
        }
    }
}
measure supply_pins $supply_terms
measure supply_pins_without_layer $supply_terms_without
measure signal_pins_above_top $signal_pins_over
measure supply_pin_boxes_on_layer $supply_boxes
measure supply_pin_boxes_elsewhere $supply_boxes_elsewhere
puts "measure done 1"
