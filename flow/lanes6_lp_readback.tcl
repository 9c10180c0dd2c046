# Settings of a trial of release 2.1 with the table read-back kept by the
# lanes and held in service (lp/trials/readback.patch), and a fabric tree
# that balances its gated branch against the free one

source [file join [file dirname [info script]] lanes6_lp.tcl]

# The bridge's read gate in four sizes beside the hand tree's cells, and a
# spread of at most 2 ps: release 2.1's gate, an ICGx1 with BUFx8 leaves,
# came 15 ps after the free branch, however the other cells were sized
set clock_hand_gate_cells {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L}
set clock_trees_by_hand {hclk ahb_hclk
    {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
    {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
    {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}}
set clock_hand_spread 2.0

# After routing, the fabric root keeps its size beside the gate
set clock_root_keep_beside_gate 1
