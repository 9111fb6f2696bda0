# HAND-OFF READ-BACK
# The views are written by laypnr's timer, so the read-back compares them with the netlists in laypnr too.
# Its delay calculation models multiple-input switching (a cell with two inputs on one net, as OA331x1 with
# A1 and B1 on one net in the grade's slice, gets a shorter early delay), which openroad's does not, and it
# times the clock path of a port delay's reference pin on the side that the check captures with, where openroad
# takes the other. openroad reads the netlists again in functional mode, for an open timer's slack.
READBACK_TIMER      := $(LAYOUT)
READBACK_OPEN_TIMER := openroad

# Messages that laypnr gives in the read-back and the step allows, each with its reason:
#   STA-3793  the top's netlist ties each slice's cfg_slice pins, and laypnr warns that a view cannot show
#             multiple-input switching inside it through tied pins; constants never switch.
#   STA-9716  the top's view has no timing group on post_addr[5:0], which the top's netlist ties low.
READBACK_LAYOUT_ALLOW := STA-3793 STA-9716
