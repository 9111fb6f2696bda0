# TIMING SETUP
# An unconstrained endpoint, an unclocked register or a missing port delay stops the flow.
with_output_to_variable report { check_setup -verbose }
puts $report
if {[string trim $report] ne ""} {
    utl::error FLW 920 "check_setup found gaps in the constraints"
}
