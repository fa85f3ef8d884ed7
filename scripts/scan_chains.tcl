# Scan chains of a layout

set level $::env(LEVEL)
set out $::env(OUT)
source flow/settings/$level.tcl
source flow/lef.tcl
read_def $::env(DEF)
set_thread_count $::env(THREADS)
file mkdir $out

set block [ord::get_db_block]

# Find the chain elements that a net reaches through buffers and inverters
# Each element is {kind iterm-or-port parity}, where kind is flop, slice or port.
# Any other input that the net reaches goes to ::stray.
proc chain_loads {net} {
    set ::stray {}
    set found {}
    set queue [list $net 0]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net parity]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set instance [$iterm getInst]
            set master [[$instance getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $instance $parity]
            } elseif {$pin eq "A1" && [string match *_scan_mux [$instance getName]]} {
                set flop [$::block findInst [string range [$instance getName] 0 end-9]]
                lappend found [list flop $flop $parity]
            } elseif {[[$instance getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                lappend found [list slice $iterm $parity]
            } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
                set output [[$instance findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output $parity
                }
            } elseif {[regexp {^(CK)?INV} $master] && $pin eq "A"} {
                set output [[$instance findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output [expr {1 - $parity}]
                }
            } else {
                lappend ::stray "[$instance getName]/$pin"
            }
        }
    }
    return $found
}

# Count the chains from the scan_in ports
set chains 0
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        set chains [expr {max($chains, $index + 1)}]
    }
}
puts "scan: $level has $chains chains"

# Follow each chain from its scan_in port to its scan_out port
set rows {}
set on_chain {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set cells 0
    set parity 0
    set slice -1
    set slice_chain -1
    while {1} {
        set loads [chain_loads $net]
        # Check that a scan input reaches its chain alone
        # The functional constraints give the scan ports nine cycles, which
        # holds only while no functional register depends on them.
        if {$cells == 0 && $slice < 0 && [llength $::stray]} {
            error "scan: scan_in\[$chain\] also reaches [join [lrange $::stray 0 4] {, }], outside its chain"
        }
        if {[llength $loads] != 1} {
            error "scan: chain $chain splits or breaks after $cells cells at net [$net getName] ([llength $loads] next elements)"
        }
        lassign [lindex $loads 0] kind item step
        set parity [expr {$parity ^ $step}]
        if {$kind eq "port"} {
            if {$item ne "scan_out\[$chain\]"} {
                error "scan: chain $chain ends at $item"
            }
            break
        }
        if {$kind eq "slice"} {
            set instance [$item getInst]
            regexp {\[(\d+)\]$} [[$item getMTerm] getName] -> slice_chain
            if {$slice >= 0 || ![regexp {g_slice\\?\[(\d+)\\?\]} [$instance getName] -> slice]} {
                error "scan: chain $chain passes [$instance getName]/[[$item getMTerm] getName] after slice $slice"
            }
            set net [[$instance findITerm "scan_out\[$slice_chain\]"] getNet]
        } else {
            if {[dict exists $on_chain [$item getName]]} {
                error "scan: chain $chain reaches [$item getName] a second time"
            }
            dict set on_chain [$item getName] $chain
            incr cells
            set parity [expr {1 - $parity}]
            set net [[$item findITerm QN] getNet]
        }
        if {$net eq "NULL"} {
            error "scan: chain $chain stops after $cells cells"
        }
    }
    lappend rows [list $chain $cells $parity $slice $slice_chain]
    puts "scan: chain $chain, $cells cells, [expr {$parity ? "inverted" : "not inverted"}][expr {$slice >= 0 ? ", through slice $slice chain $slice_chain" : ""}]"
}
# Write the table of chains: chain, cells, inversion, slice and slice chain
set table [open $out/chains.txt w]
puts $table [join $rows \n]
close $table

# Check the order of the top's chains, 2s and 2s+1 through slice s
if {$level eq "anchoveta_dir"} {
    foreach row $rows {
        lassign $row chain cells parity slice slice_chain
        set wanted [expr {$chain < 16 ? [list [expr {$chain / 2}] [expr {$chain % 2}]] : {-1 -1}}]
        if {[list $slice $slice_chain] ne $wanted} {
            error "scan: chain $chain passes slice $slice chain $slice_chain, the plan wants [lindex $wanted 0] chain [lindex $wanted 1]"
        }
    }
    puts "scan: chains 0 to 15 pass their slices in order, 16 to 19 stay in the top"
}
puts "scan: [dict size $on_chain] scan cells on the chains"

# Write the netlist for simulation, without physical cells
set physical {}
foreach master [lsort -unique [lmap instance [$block getInsts] {[$instance getMaster] getName}]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $out/netlist.v

# Map LVT and SLVT cells onto RVT names, because the kit's behavioural models
# cover RVT only. The functions are the same.
set file [open $out/netlist.v]
set text [read $file]
close $file
set file [open $out/netlist.v w]
puts -nonewline $file [regsub -all {_ASAP7_75t_S?L\M} $text _ASAP7_75t_R]
close $file

# Write the port list of the slice for its stand-in at the top
if {$level eq "anchoveta_dir"} {
    set master [[ord::get_db] findMaster dir_slice]
    set directions {}
    set bits {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$mterm getName]
        set bit -1
        regexp {^(\w+)\[(\d+)\]$} $name -> name bit
        dict set directions $name [expr {[$mterm getIoType] eq "OUTPUT" ? "output" : "input"}]
        dict lappend bits $name $bit
    }
    set lines {}
    dict for {name direction} $directions {
        set indices [lsort -integer [dict get $bits $name]]
        set range [expr {[lindex $indices 0] >= 0 ? "\[[lindex $indices end]:[lindex $indices 0]\] " : ""}]
        lappend lines "  $direction logic $range$name"
    }
    set header [open $out/dir_slice_ports.svh w]
    puts $header [join $lines ",\n"]
    close $header
}
puts "scan: wrote $out/chains.txt and $out/netlist.v"
