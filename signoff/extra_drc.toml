# The kit's DRC deck with its extra rules, on the final GDS. They run on one core and take over an hour at
# this size, so this configuration is run once per release with --only drc, beside the main sign-off.
include = "signoff/haramosh.limits.toml"
design = "design.json"

# -D layout=build/eco/final runs it on the 1.3 layout.
[vars]
layout = "build/flow/final"

[files]
synth = "build/flow/synth/haramosh.v"
def = "$layout/haramosh.def"
gds = "$layout/haramosh.gds"

# MACROS
# The layout is read with the same macros as in the main configuration.
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# PADS
[[macro]]
name = "sg13g2_io"
[macro.lib]
slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"

[[macro]]
name = "bondpad_70x70"
lib = { slow = "views/bondpad_70x70.lib", typical = "views/bondpad_70x70.lib", fast = "views/bondpad_70x70.lib" }
model = ["views/bondpad_70x70.v"]

[decks]
extra_rules = true
