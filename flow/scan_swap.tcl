# Scan flop swap

set level $::env(LEVEL)
set build $::env(BUILD)
source flow/settings/$level.tcl
read_db $build/2_macros.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Take a flop's connections over to a new master under the same name
proc replace_master {block instance master} {
    set name [$instance getName]
    set pins {}
    foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $instance
    set replacement [odb::dbInst_create $block $master $name]
    foreach {pin net} $pins {
        [$replacement findITerm $pin] connect $net
    }
    return $replacement
}

# Swap plain flops for scan flops, and put a mux before each reset flop
# No scan flop has an asynchronous reset, so a reset flop keeps its cell behind
# an AO22 scan mux, which repair must not fold into the logic before it.
# Synchronizers stay plain and off the chains.
set kept_plain {}
set swapped 0
set muxed 0
set excluded 0
set plain 0
foreach instance [$block getInsts] {
    set name [$instance getName]
    set master [[$instance getMaster] getName]
    set is_flop [regexp {^(DFFHQN|DFFASRHQN)x(\d)_ASAP7_75t_(\w+)$} $master -> kind size vt]
    if {!$is_flop} {
        if {[regexp {^DFF|^DHL|^DLL} $master]} {
            incr plain
        }
        continue
    }
    set skip 0
    foreach pattern $synchronizers {
        if {[string match $pattern.* $name]} {
            set skip 1
            dict incr kept_plain $pattern
        }
    }
    if {$skip} {
        incr excluded
        continue
    }
    if {$kind eq "DFFHQN"} {
        set flop [replace_master $block $instance [$db findMaster SDFHx${size}_ASAP7_75t_$vt]]
        [$flop findITerm SE] connect $scan_enable
        incr swapped
    } else {
        if {!$muxed} {
            set scan_enable_low [odb::dbNet_create $block scan_en_low]
            set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] scan_en_inverter]
            [$inverter findITerm A] connect $scan_enable
            [$inverter findITerm Y] connect $scan_enable_low
        }
        set data [[$instance findITerm D] getNet]
        set mux_out [odb::dbNet_create $block ${name}_scan_d]
        set mux [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_R] ${name}_scan_mux]
        [$instance findITerm D] connect $mux_out
        [$mux findITerm Y] connect $mux_out
        [$mux findITerm A2] connect $scan_enable
        [$mux findITerm B1] connect $data
        [$mux findITerm B2] connect $scan_enable_low
        $mux setDoNotTouch 1
        incr muxed
    }
}
puts "scan: $swapped flops swapped, $muxed reset flops muxed, $excluded synchronizer flops and $plain other registers left plain"

# Stop if a synchronizer pattern found nothing
foreach pattern $synchronizers {
    if {![dict exists $kept_plain $pattern]} {
        error "scan: no synchronizer matches $pattern"
    }
    puts "scan: [dict get $kept_plain $pattern] flops of $pattern left plain"
}

write_db $build/3_scan.odb
write_def $build/3_scan.def
