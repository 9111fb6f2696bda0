# SETUP REPAIR
# Placement repairs setup once ahead of legalization, so that the placed timing shows what the logic needs
# rather than unsized long wires.
repair_timing_helper -setup -skip_last_gasp
source flow/common/port_buffers.tcl
restore_port_buffers
