# Flow constraints

# Read the functional constraints and stop at a query that matches nothing
utl::redirectStringBegin
set failed [catch {read_sdc $::env(SDC)} message]
set sdc_log [utl::redirectStringEnd]
puts -nonewline $sdc_log
if {$failed} {
    error "constraints: $message"
}
if {[regexp -line {^.*(not found|does nothing).*$} $sdc_log line]} {
    error "constraints: a constraint matches nothing ($line)"
}

# Free scan_en so that placement and repair also see the shift paths
if {$scan_free} {
    unset_case_analysis [get_ports scan_en]
}

source $kit/setRC.tcl
