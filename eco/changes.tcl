# CHANGES OF RELEASE 1.3
# Each change takes the pins it names off their nets and drives them from a new net, whose driver is the
# free spare cell of the given master nearest to the pins, or the nearest in -cluster. A spare is free while
# its output is open. Its inputs either stay on their tie cell (-input tie) or leave it, each for the nearest
# net that its pattern names and that still has room for one more load under -max_loads. eco_move takes the
# pins to an existing net instead of a spare.
#
# Instance names are written as in the netlist, without escapes, and * matches any run of characters.
# -count is the number of pins the patterns must find together.
#
# Only the new nets are routed whole. A net that loses pins keeps its 1.2 wiring less the branches that served
# only those pins, and a net that gains a pin keeps all of it and gets a new branch on Metal1 to Metal3.

# LAYERS
# The new wiring stays on Metal1 to Metal3 and their vias. Metal5 and the top metals carry the supplies and the
# wires over the SRAMs and never change. Metal4 and Via3 are to be touched only where the router cannot finish
# below them, a layer at a time, with the reason given here. A dead branch that comes down from Metal4 is cut
# at Metal3, and its upper part stays on the net as a stub.
set eco_top_layer Metal3

# C-3 LOS SYNCHRONISER CLEARED BY NO RESET
# The inverter's input stays tied low, so its output holds RESET_B of both stages high.
eco_change los_sync0 -fix C-3 -spare sg13g2_inv_2 -input tie -count 2 \
    -pins {{u_core.g_port[0].u_rx.u_los_sync.*} RESET_B}
eco_change los_sync1 -fix C-3 -spare sg13g2_inv_2 -input tie -count 2 \
    -pins {{u_core.g_port[1].u_rx.u_los_sync.*} RESET_B}
eco_change los_sync2 -fix C-3 -spare sg13g2_inv_2 -input tie -count 2 \
    -pins {{u_core.g_port[2].u_rx.u_los_sync.*} RESET_B}

# C-4 BUS OUTPUTS CLEARED BY THE CORE RESET
# The eleven output registers stand in a column at the east pads, about 1,200 um tall. The reset trees give no
# cell more than eight loads, so the column is split at its gap between add_v1 and add_pl, and each half gets
# a buffer on a core reset tree net with room. The buffer's root must be the core reset synchroniser.
# The leaf aclk_rst_tree_1_0 drives add_data[0] to add_data[2] and nothing else, so its input moves instead of
# its three loads, and its net keeps its wiring.
eco_change add_out_south -fix C-4 -spare sg13g2_buf_2 -count 3 -max_loads 8 \
    -input {A core_rst_tree_*} -root {u_core.u_clk_rst.u_core_rst.*} \
    -pins {
        aclk_rst_tree_1_0 A
        {u_core.u_add_if.add_data[3]$_DFF_PN0_} RESET_B
        {u_core.u_add_if.add_v1$_DFF_PN0_} RESET_B
    }
eco_change add_out_north -fix C-4 -spare sg13g2_buf_2 -count 6 -max_loads 8 \
    -input {A core_rst_tree_*} -root {u_core.u_clk_rst.u_core_rst.*} \
    -pins {
        {u_core.u_add_if.add_pl$_DFF_PN0_} RESET_B
        {u_core.u_add_if.add_par$_DFF_PN1_} RESET_B
        {u_core.u_add_if.add_data[4]$_DFF_PN0_} RESET_B
        {u_core.u_add_if.add_data[5]$_DFF_PN0_} RESET_B
        {u_core.u_add_if.add_data[6]$_DFF_PN0_} RESET_B
        {u_core.u_add_if.add_data[7]$_DFF_PN0_} RESET_B
    }

# C-5 COUNT BANK SWAP ON AN EMPTY QUEUE
# Roles traced in the 1.2 netlist:
#   _002848_   or3 _035588_ of queue_count[0..2], so queue_count != 0
#   slip_full  Q of u_core.u_cnt_ctrl.slip_full
#   _007180_   and2 _039904_ of swap_pending and _004188_ (nor3 of state[1], state[0] and hold), so swap
#   _002917_   inverter _035657_ of the a221oi _035652_ that picks queue[0][8] or slip_bank, so start_bank
#   net3477    inverter rebuffer3477 of u_core.u_cnt_ctrl.active_bank, so the complement of active_bank
# Clusters 67 and 68 lie within reach of the swap loads; 68 is the nearer, and both new cells go there so
# that the net between them stays short.
eco_change c5_empty -fix C-5 -spare sg13g2_nor2_1 -count 0 -cluster 68 \
    -input {A _002848_ B u_core.u_cnt_ctrl.slip_full} -pins {}
eco_change c5_swap -fix C-5 -spare sg13g2_and2_1 -count 4 -cluster 68 \
    -input {A _007180_ B eco_c5_empty} \
    -pins {
        _039912_ A1
        _039919_ A1
        _064913_ B
        _065789_ A1
    }

# Every count goes to the active bank. The input of the start_bank inverter moves to net3477, the output of the
# inverter rebuffer3477 on active_bank, so that _002917_ carries active_bank to the three rebuffered copies of
# start_bank and keeps its wiring, which reaches Metal5. The a221oi _035652_ is left without a load.
eco_move c5_start_bank -fix C-5 -net net3477 -count 1 -pins {_035657_ A}

# The pending swap is held by a second copy of the swap condition, the nand2b _066633_ of swap_pending and
# _004188_, which synthesis built apart from _007180_. Its A_N input moves to eco_c5_swap, so that the pending
# swap is cleared by the gated swap alone. The equivalence check of the first 1.3 layout found it: without the
# move, swap_pending cleared while counts were queued and the swap was lost.
eco_move c5_pending -fix C-5 -net eco_c5_swap -count 1 -pins {_066633_ A_N}
