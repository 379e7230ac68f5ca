# TRIAL CHANGES
# STATUS bit 27 (aligned) is read one cycle late, through a spare register. eco_flop takes the free spare register
# nearest to the pins, or that of -cluster, whose data input the 1.5 wiring does not cover. Its data input leaves
# the cluster's tie for the nearest net that -source names and that has room for a load, and the pins join the
# net at its output, which still drives the next scan input of its chain. -register names the RTL register that
# the taken register stands for, so that the equivalence checker pairs the two.
#
# Instance names are written as in the netlist, without escapes, and * matches any run of characters.
# -count is the number of pins the patterns must find together.

# LAYERS
# The new wiring stays on Metal1 to Metal3 and their vias, as in release 1.3.
set eco_top_layer Metal3

# ALIGNED, ONE CYCLE LATE
# In the 1.6 netlist the synchroniser's output u_core.u_add_if.u_aligned_sync.q has one load besides the next
# scan input: pin A of the nand2 _55678_ of the STATUS read decode (_064139_ B in 1.5). The change takes the
# nearest free spare register, so that it follows the spare grid of any outline (in the 1.5 layout that of
# cluster 65, 40 um from the pin).
# The RTL patch leaves the taken register in place in u_spares, where nothing reads it, because the equivalence
# checker found no answer in 600 s when the patch also took it out.
eco_flop aligned_delay -fix trial -source u_core.u_add_if.u_aligned_sync.q -register u_core.u_regs.aligned_q \
    -count 1 -pins {_55678_ A}
