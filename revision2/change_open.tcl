# Revision 2 on the spares of the base, with the request synchronizer
# taking the request low-active

# Masks that the change may remake; every other mask is held
set metal_masks {M1 V1 M2 V2 M3 V3 M4}

# Touched nets keep their wires, and only the new connections are routed
set metal_keep_wires 1

# Cells and nets that must be in the base before anything is changed
set metal_cells {
    spare_bridge_flop_0
    spare_bridge_inv_0
    spare_bridge_inv_1
    spare_bridge_aoi22_0
    spare_bridge_nand2_0
    u_regs._1383_
    u_regs._2501_
    u_regs.u_read_gate._03_
    u_regs.u_req_sync._05_
    {u_regs.overrun_count\[5\]$_SDFFE_PP0P_}
    {u_regs.u_revision.g_bit\[0\].u_high}
    {u_regs.u_revision.g_bit\[0\].u_low}
    {u_regs.u_revision.g_bit\[1\].u_high}
    {u_regs.u_revision.g_bit\[1\].u_low}
}
set metal_nets {
    clknet_leaf_69_clk
    scan_enable_0_216
    net4043
    net1340
    _0695_
    u_regs._0242_
    {u_regs.revision\[0\]}
    {u_regs.revision\[1\]}
}

# The compute clock leaf of the new flop. It is free-running and clocks
# reg_ack and the flop's successor on the chain, beside the cluster.
set clock_leaf clknet_leaf_69_clk

proc metal_change {} {
    # Take the request into its synchronizer low-active. _0695_ is the QN of
    # the bridge's request flop, so its inverse is reg_req, and the first
    # stage's reset gate, a NOR with the compute reset, then holds !reg_req
    # and 0 in reset. The second stage follows the first, so u_regs._0242_,
    # the QN of the second, now reads request_seen, 1 in reset.
    metal_connect spare_bridge_inv_1 A _0695_
    metal_connect spare_bridge_inv_1 Y metal_request_raised
    metal_connect u_regs.u_req_sync._05_ A metal_request_raised

    # Clear the block at a low request sample taken after the reset. net1340
    # is the compute reset, low-active, as the register file's flops take it.
    metal_connect spare_bridge_inv_0 A u_regs._0242_
    metal_connect spare_bridge_inv_0 Y metal_request_idle
    metal_connect spare_bridge_aoi22_0 A1 net1340
    metal_connect spare_bridge_aoi22_0 A2 metal_request_armed
    metal_connect spare_bridge_aoi22_0 B1 net1340
    metal_connect spare_bridge_aoi22_0 B2 metal_request_idle
    metal_connect spare_bridge_aoi22_0 Y metal_request_blocked_next

    # Clock the flop from the free-running leaf, and put it on the chain
    # between hold4596 and overrun_count[5]. Its QN is the inverse of the
    # blocked state, so it reads high once armed.
    metal_connect spare_bridge_flop_0 D metal_request_blocked_next
    metal_connect spare_bridge_flop_0 CLK $::clock_leaf
    metal_connect spare_bridge_flop_0 SE scan_enable_0_216
    metal_connect spare_bridge_flop_0 SI net4043
    metal_connect spare_bridge_flop_0 QN metal_request_armed
    metal_connect {u_regs.overrun_count\[5\]$_SDFFE_PP0P_} SI metal_request_armed

    # Gate the synchronized request ahead of the service logic: its three
    # OR gates take !(request_seen & armed) in place of the base's
    # !request_seen
    metal_connect spare_bridge_nand2_0 A u_regs._0242_
    metal_connect spare_bridge_nand2_0 B metal_request_armed
    metal_connect spare_bridge_nand2_0 Y metal_request_open_n
    metal_connect u_regs._1383_ B metal_request_open_n
    metal_connect u_regs._2501_ B metal_request_open_n
    metal_connect u_regs.u_read_gate._03_ C metal_request_open_n

    # Move revision bit 0 to its tie-low cell and bit 1 to its tie-high cell
    metal_disconnect {u_regs.u_revision.g_bit\[0\].u_high} H
    metal_connect {u_regs.u_revision.g_bit\[0\].u_low} L {u_regs.revision\[0\]}
    metal_disconnect {u_regs.u_revision.g_bit\[1\].u_low} L
    metal_connect {u_regs.u_revision.g_bit\[1\].u_high} H {u_regs.revision\[1\]}
}
