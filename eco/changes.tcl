# CHANGES OF RELEASE 1.3
# Each change takes the pins it names off their nets and drives them from a new net, whose driver is the
# free spare cell of the given master nearest to the pins. A spare is free while its output is open. Its
# inputs either stay on their tie cell (-input tie) or leave it for the nearest net, among those that
# -source names, that still has room for one more load under -max_loads.
#
# Instance names are written as in the netlist, without escapes, and * matches any run of characters.
# -count is the number of instances the patterns must find together.
#
# Every net that loses or gains a pin is rerouted whole: the nets that the pins leave, the new net, the source
# net and the tie net of a freed input.

# LAYERS
# The new wiring stays on Metal1 to Metal3 and their vias. Metal5 and the top metals carry the supplies and the
# wires over the SRAMs. Metal4 is to be added only where the router cannot finish below it.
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
eco_change add_out_south -fix C-4 -spare sg13g2_buf_2 -count 5 -max_loads 8 \
    -input {A core_rst_tree_*} -root {u_core.u_clk_rst.u_core_rst.*} \
    -pins {
        {u_core.u_add_if.add_data[0]$_DFF_PN0_} RESET_B
        {u_core.u_add_if.add_data[1]$_DFF_PN0_} RESET_B
        {u_core.u_add_if.add_data[2]$_DFF_PN0_} RESET_B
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
