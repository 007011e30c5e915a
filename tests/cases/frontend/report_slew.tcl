# write_report on two pins within the spread limit, with one trunk input at
# the slew given by DOME_TEST_SLEW; prints what it returns
source [lindex $argv 0]/frontend/timing.tcl
set measured [dict create func [dict create slow [dict create \
    u_a/ck {clock clk latency 400.0 slew 30.0} u_b/ck {clock clk latency 401.0 slew 31.0}]]]
set results [dict create func [dict create slow [dict create slews \
    [list u_a/ck 30.0 u_b/ck 31.0 dome_buf_0/A $::env(DOME_TEST_SLEW)]]]]
set options [dict create spread 4 slew 60]
set solution [dict create target {} summary {} miss {}]
puts [dome_cts::write_report [lindex $argv 1] $measured $results $options 1 "spread met" $solution]
