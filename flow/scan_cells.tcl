# scan twin of a plain flop: DFFHQNxN becomes SDFHxN, both with QN only
proc scan_master_of {master} {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
        return ""
    }
    set scan_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "no scan twin for [$master getName]"
    }
    return $scan_master
}

# flops that synthesis listed by source file, named as the
# database names them (brackets escaped)
proc plain_flops {file} {
    set handle [open $file]
    set names {}
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^[^/]+/(.+)$} [string trim $line] -> name]} {
            lappend names [string map {[ \\[ ] \\]} $name]
        }
    }
    close $handle
    if {![llength $names]} {
        error "$file lists no flop"
    }
    return $names
}

# clock port behind a flop, through clock gates and buffers
proc clock_source {iterm} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# bit NUMBER of a port bus: a bus port's bits are named plainly, a port
# split into scalars has its brackets escaped
proc find_port {block name number} {
    foreach candidate [list "$name\[$number\]" "$name\\\[$number\\\]"] {
        set bterm [$block findBTerm $candidate]
        if {$bterm ne "NULL"} {
            return $bterm
        }
    }
    return "NULL"
}
