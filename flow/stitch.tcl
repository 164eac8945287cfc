set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# chains by clock, numbered as the scan ports
set chains_of {clk {0 1 2 3 4 5 6} hclk {7}}

set synchronizer_flops [plain_flops $out/sync_flops.txt]
set flops_of {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {![dict exists $chains_of $clock]} {
        error "[$inst getName] is clocked from '$clock', which has no chain"
    }
    dict lappend flops_of $clock $inst
}

# order: strips west to east, a serpentine south to north in each
proc serpentine {flops} {
    set band 5.0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $dbu / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

set report [open $out/scan_chains.rpt w]
dict for {clock numbers} $chains_of {
    if {![dict exists $flops_of $clock]} {
        error "no scan flops on $clock"
    }
    set by_x {}
    foreach inst [dict get $flops_of $clock] {
        lappend by_x [list [lindex [$inst getLocation] 0] $inst]
    }
    set flops {}
    foreach entry [lsort -integer -index 0 $by_x] {
        lappend flops [lindex $entry 1]
    }
    set count [llength $numbers]
    set total [llength $flops]
    for {set index 0} {$index < $count} {incr index} {
        set number [lindex $numbers $index]
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        set chain [serpentine [lrange $flops $first $last]]

        # a chain never ends on a synchronizer flop
        set end [expr {[llength $chain] - 1}]
        while {$end > 0 && [[lindex $chain $end] getName] in $synchronizer_flops} {
            incr end -1
        }
        if {$end < [llength $chain] - 1} {
            set chain [concat [lrange $chain 0 [expr {$end - 1}]] [lrange $chain [expr {$end + 1}] end] [list [lindex $chain $end]]]
        }

        set scan_in [find_port $block scan_in $number]
        set scan_out [find_port $block scan_out $number]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            error "no ports for chain $number"
        }
        set from [$scan_in getNet]
        if {$from eq "NULL"} {
            set from [odb::dbNet_create $block [$scan_in getName]]
            $scan_in connect $from
        }
        foreach inst $chain {
            [$inst findITerm SI] connect $from
            set from [[$inst findITerm QN] getNet]
            if {$from eq "NULL"} {
                set from [odb::dbNet_create $block "[$inst getName]_scan"]
                [$inst findITerm QN] connect $from
            }
        }

        # the RTL ties scan_out low; its tie and buffer give way to the chain's last flop
        set out_net [$scan_out getNet]
        foreach iterm [$out_net getITerms] {
            set driver [$iterm getInst]
            $iterm disconnect
            set used 0
            foreach other [$driver getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    set used 1
                }
            }
            if {!$used} {
                foreach other [$driver getITerms] {
                    $other disconnect
                }
                odb::dbInst_destroy $driver
            }
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "scan_out_buffer_$number"]
        [$buffer findITerm A] connect $from
        [$buffer findITerm Y] connect $out_net
        lassign [[lindex $chain end] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED

        puts $report "chain $number clock $clock length [llength $chain]"
        puts $report "  [$scan_in getName]"
        foreach inst $chain {
            puts $report "  [$inst getName]"
        }
        puts $report "  [$scan_out getName]"
    }
}
close $report
global_connect

# tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loaded 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
            set loaded 1
        }
    }
    if {!$loaded} {
        odb::dbInst_destroy $inst
    }
}
