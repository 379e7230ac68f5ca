include = "signoff/haramosh.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/haramosh.v"
def = "build/flow/final/haramosh.def"
gds = "build/flow/final/haramosh.gds"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the scan-out muxes on add_data exist in the RTL with tied inputs"

# MEMORIES
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# PAD VIEWS
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# OUTPUT PADS
# The board load of 10 pF lies beyond the output pads' Liberty capacitance limit (about 2 pF), though their tables reach it.
[[timing.macro_pin]]
name = ["u_pad_add_data0.u_io/pad", "u_pad_add_data1.u_io/pad", "u_pad_add_data2.u_io/pad", "u_pad_add_data3.u_io/pad",
        "u_pad_add_data4.u_io/pad", "u_pad_add_data5.u_io/pad", "u_pad_add_data6.u_io/pad", "u_pad_add_data7.u_io/pad",
        "u_pad_add_par.u_io/pad", "u_pad_add_pl.u_io/pad", "u_pad_add_v1.u_io/pad", "u_pad_spi_miso.u_io/pad",
        "u_pad_irq_n.u_io/pad"]
reason = "the 10 pF board load of the specification exceeds the pad's Liberty limit of about 2 pF; the pad's tables cover it"
