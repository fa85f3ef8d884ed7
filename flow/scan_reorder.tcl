# Scan chains by clock leaf

# Find the scan pin of a flop on a chain, or the scan leg of its mux
proc scan_pin_of {instance} {
    set master [[$instance getMaster] getName]
    if {[string match SDFH* $master]} {
        return [$instance findITerm SI]
    }
    if {[string match DFFASRHQN* $master]} {
        set mux [[ord::get_db_block] findInst "[$instance getName]_scan_mux"]
        if {$mux ne "NULL"} {
            return [$mux findITerm A1]
        }
    }
    return ""
}

# Find the driver of a net, or the port that drives it
proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Trace a net back through buffers and inverters to a flop's QN or a port
proc scan_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "" || [string match *dbBTerm* $driver]} {
            return $driver
        }
        set instance [$driver getInst]
        if {[[$driver getMTerm] getName] eq "QN" || ![regexp {^(BUF|INV|HB|CKINV)} [[$instance getMaster] getName]]} {
            return $driver
        }
        set net [[$instance findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Name the clock net one buffer or gate above a leaf
proc clock_parent {leaf} {
    set driver [net_driver $leaf]
    if {$driver eq "" || [string match *dbBTerm* $driver]} {
        return [$leaf getName]
    }
    foreach pin {A CLK} {
        set iterm [[$driver getInst] findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [[$iterm getNet] getName]
        }
    }
    return [$leaf getName]
}

# Remove a net that nothing reads, with the buffers that drove it alone
proc drop_unread {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach cell $drivers {
        if {![regexp {^(BUF|INV|HB|CKINV)} [[$cell getMaster] getName]]} {
            return
        }
        set input [[$cell findITerm A] getNet]
        if {$input ne "NULL"} {
            lappend inputs $input
        }
    }
    foreach cell $drivers {
        odb::dbInst_destroy $cell
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        drop_unread $input
    }
}

# Reorder one chain by leaf, keeping its flops and its ends
# A shift step between flops on two leaves sees the derated clock path below
# their common buffer, and about a third of such steps missed hold at the fast
# corner. Flops come by leaf, leaves by their parent buffer, each in the order
# in which the chain first reached it, so the first flop stays first.
proc reorder_chain {chain} {
    set block [ord::get_db_block]
    set successor {}
    set head ""
    foreach instance [$block getInsts] {
        set pin [scan_pin_of $instance]
        if {$pin eq "" || [$pin getNet] eq "NULL"} {
            continue
        }
        set source [scan_source [$pin getNet]]
        if {$source eq ""} {
            continue
        }
        if {[string match *dbBTerm* $source]} {
            if {[$source getName] eq "scan_in\[$chain\]"} {
                set head $instance
            }
            continue
        }
        dict set successor [[$source getInst] getName] $instance
    }
    if {$head eq ""} {
        error "scan: chain $chain has no first flop"
    }

    # Read the old order
    set order {}
    set instance $head
    while {1} {
        lappend order $instance
        set name [$instance getName]
        if {![dict exists $successor $name]} {
            break
        }
        set instance [dict get $successor $name]
        if {[llength $order] > [llength [$block getInsts]]} {
            error "scan: chain $chain loops"
        }
    }

    # Find the load that scan_out hangs on: the port's own buffer, or the port
    # Repeaters between the last flop and that buffer can drive functional
    # loads too, so only the buffer moves to the new last flop.
    set tail_port [$block findBTerm "scan_out\[$chain\]"]
    set tail_load $tail_port
    set driver [net_driver [$tail_port getNet]]
    if {$driver eq "" || [string match *dbBTerm* $driver]} {
        error "scan: scan_out\[$chain\] has no driver"
    }
    if {[$driver getInst] ne [lindex $order end]} {
        set buffer [$driver getInst]
        if {![regexp {^BUF} [[$buffer getMaster] getName]] || [llength [[$tail_port getNet] getITerms]] != 1} {
            error "scan: scan_out\[$chain\] is driven by [$buffer getName], not by a buffer of its own"
        }
        set tail_load [$buffer findITerm A]
    }
    set source [scan_source [$tail_load getNet]]
    if {$source eq "" || [string match *dbBTerm* $source] || [$source getInst] ne [lindex $order end]} {
        error "scan: scan_out\[$chain\] does not follow the last flop of the chain"
    }

    # Sort by leaf, and the leaves by the buffer that drives them
    set leaves {}
    set branches {}
    foreach instance $order {
        set leaf [[$instance findITerm CLK] getNet]
        if {![dict exists $leaves [$leaf getName]]} {
            dict lappend branches [clock_parent $leaf] [$leaf getName]
        }
        dict lappend leaves [$leaf getName] $instance
    }
    set new_order {}
    dict for {branch names} $branches {
        foreach name $names {
            lappend new_order {*}[dict get $leaves $name]
        }
    }

    # Count the steps between leaves, before and after
    set steps_before 0
    set steps_after 0
    foreach old [lrange $order 0 end-1] next [lrange $order 1 end] new [lrange $new_order 0 end-1] \
        new_next [lrange $new_order 1 end] {
        incr steps_before [expr {[[$old findITerm CLK] getNet] ne [[$next findITerm CLK] getNet]}]
        incr steps_after [expr {[[$new findITerm CLK] getNet] ne [[$new_next findITerm CLK] getNet]}]
    }

    # Stitch the chain again
    set old_nets {}
    foreach instance [lrange $order 1 end] {
        set pin [scan_pin_of $instance]
        lappend old_nets [$pin getNet]
        $pin disconnect
    }
    set old_tail [$tail_load getNet]
    $tail_load disconnect
    set previous [lindex $new_order 0]
    foreach instance [lrange $new_order 1 end] {
        [scan_pin_of $instance] connect [[$previous findITerm QN] getNet]
        set previous $instance
    }
    $tail_load connect [[$previous findITerm QN] getNet]
    foreach net [concat $old_nets [list $old_tail]] {
        drop_unread $net
    }
    puts "scan: chain $chain, [llength $order] flops on [dict size $leaves] leaves,\
        $steps_before steps between leaves before and $steps_after after"
}
