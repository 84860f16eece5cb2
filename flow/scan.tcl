# Tomura-QM scan queries

# Follow a net back through buffers, inverters and clock gates to its driving port or cell pin
proc source_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list none ""]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
            set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
            set net [[$inst findITerm $input] getNet]
            continue
        }
        return [list pin $driver]
    }
    return [list none ""]
}

# Name the clock port that reaches a register
proc clock_of {inst} {
    lassign [source_of [[$inst findITerm CLK] getNet]] kind name
    return [expr {$kind eq "port" ? $name : ""}]
}

# A synchronizer's first stage reads another clock's register, or an asynchronous port, with no logic between,
# and feeds the D pin of one register of its own clock and nothing else. Held data registers of a crossing feed logic.
proc is_first_stage {inst} {
    set loads {}
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL" || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
        return 0
    }
    set next [[lindex $loads 0] getInst]
    if {[[$next getMaster] findMTerm CLK] eq "NULL" || [clock_of $next] ne [clock_of $inst]} {
        return 0
    }
    lassign [source_of [[$inst findITerm D] getNet]] kind found
    if {$kind eq "port"} {
        return [expr {$found in {rst_n ring_rst_n}}]
    }
    if {$kind ne "pin"} {
        return 0
    }
    set driver [$found getInst]
    if {[[$driver getMaster] findMTerm CLK] eq "NULL"} {
        return 0
    }

    # A reset synchronizer's cleared pair changes as its pin falls, at any time in the cycle
    if {[string match DFFASRHQN* [[$driver getMaster] getName]]} {
        return 1
    }
    return [expr {[clock_of $driver] ne [clock_of $inst]}]
}
