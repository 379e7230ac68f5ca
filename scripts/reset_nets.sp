* Clear of sg13g2_sdfrbpq_1 by a dip on RESET_B, fast corner
.lib cornerMOSlv.lib mos_ff
.include sg13g2_stdcell.spice
.temp -40
.param vdd=1.32 depth=0.5 width=200p

VDD vdd 0 {vdd}
VSS vss 0 0
VD d 0 {vdd}
VSCE sce 0 0
VSCD scd 0 0

* ONE RISING EDGE LOADS Q = 1
VCLK clk 0 PWL(0 0 1n 0 1.05n {vdd} 2n {vdd} 2.05n 0)

* TRIANGULAR DIP FROM 4 NS
VRST rst 0 PWL(0 {vdd} 4n {vdd} {4n+width/2} {vdd*(1-depth)} {4n+width} {vdd})

X1 q clk d rst scd sce vdd vss sg13g2_sdfrbpq_1
CQ q 0 5f

.control
foreach w 200p 500p 1n 10n
  foreach dep 0.4 0.45 0.5 0.55 0.6 0.65 0.7 0.75 0.8 0.9 1.0
    alterparam width = $w
    alterparam depth = $dep
    reset
    tran 5p 16n
    meas tran q_end find v(q) at=15.9n
    echo "dip width $w depth $dep q_end $&q_end"
  end
end
.endc
.end
