# CLOCK LAYERS
# The clock nets between buffers (the trunk, the branches and the upper levels of the spine's tree) run on M6
# and M7. The trunk and the branches get double spacing. They keep the least width, since the kit's width
# table on M6 and M7 allows no width between 0.032 and 0.16 um.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
create_ndr -name htree -spacing *2
foreach net {clk_trunk_net_0 clk_trunk_net_1 clk_branch_sw clk_branch_nw clk_branch_se clk_branch_ne} {
    assign_ndr -ndr htree -net $net
}

