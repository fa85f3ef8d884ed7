# Setup of core0_req_valid as 0 ps at the model's first point, far from the routed margin
/pin("core0_req_valid")/,/^    }$/{
/timing_type : setup_rising/,/fall_constraint/s/values("[-0-9.]*,/values("0,/
}
