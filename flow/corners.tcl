# Liberty views of the slow and fast corners

set kit $::env(FLOW_HOME)/platforms/asap7

# Load both corners, cells first for their units
# The SRAMs have a typical view only, which serves both. A block is read by
# its own view of each corner.
define_corners slow fast
foreach {role corner} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
        foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $role $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$issue.lib.gz
        }
        read_liberty -corner $role $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach macro $macros {
        read_liberty -corner $role $kit/lib/NLDM/$macro.lib
    }
    foreach view $block_views {
        read_liberty -corner $role ${view}_$role.lib
    }
}

set_dont_use $dont_use
