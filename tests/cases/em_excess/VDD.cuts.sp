* Netlist for VDD on default

* Resistive network
R0 Node_TopMetal2_40000_1500 Node_TopMetal2_40000_170000 R=2.443250e-01
R1 Node_TopMetal2_40000_170000 Node_TopMetal1_40000_170000 R=3.655556e-01
R2 Node_TopMetal1_40000_170000 Node_TopMetal1_40000_250000 R=8.400000e-01

* Sinks
I0 Node_TopMetal1_40000_250000 0 DC 3.000e-02

* Sources
V0 Node_TopMetal2_40000_1500 0 DC 1.200000

* Footer
.OP
.END
