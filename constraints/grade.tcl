# SPEED GRADE
# The functional clock period of each speed grade, and the slice's port budgets in it, in ps. The grade is read
# from the environment variable GRADE: the project's make exports it, and each grade's sign-off configuration
# sets it. Empty is release 1.0 at 1.0 GHz; an unknown grade stops the read. Each budget is the part of the
# cycle spent outside the slice (doc/budgets.rst); the top's port delays are absolute and the same in every
# grade.
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : ""}]
switch -- $grade {
    "" {
        set grade_period 1000
        array set slice_budget {
            lane_in 450  lane_out 350  cfg_in 350  cfg_out 400  ts_in 300  rst_in 400
            post_out 550  post_ready_in 500  idle_out 300
        }
    }
    1100mhz {
        set grade_period 909
        array set slice_budget {
            lane_in 405  lane_out 345  cfg_in 345  cfg_out 375  ts_in 300  rst_in 380
            post_out 525  post_ready_in 495  idle_out 280
        }
    }
    default {
        error "constraints/grade.tcl: unknown speed grade '$grade'"
    }
}
