# TopMetal2 space beside wide lines
# The kit's recommended rule TM2.bR (its layout rules, section TopMetal2): where at least one of two TopMetal2 lines is
# wider than 5.0 um and they run side by side for more than 50.0 um, they keep 5.0 um apart. Inductor regions
# are left out, as the rule says. Sign-off's run of the kit's deck passes layouts of this chip that break the
# rule, so the sign-off configuration runs this script as one of the project's own decks. Its cases are in
# tests/cases/tm2_wide_space (make check-wide-space-case).
#
# Inputs, as the sign-off command and the case target give them: $input (GDS), $top_cell, $report (lyrdb).

source($input, $top_cell)
report("TopMetal2 space beside wide lines", $report)
deep

WIDE_UM = 5.0     # a line wider than this
SPACE_UM = 5.0    # keeps at least this space to its neighbour
RUN_UM = 50.0     # where the two run side by side for more than this

top_metal2 = input(134, 0)
inductor = input(27, 0)

metal = top_metal2.not(inductor)
# Shrinking by half the width and growing back keeps only the parts of a line wider than WIDE_UM; a line of
# exactly WIDE_UM vanishes.
wide = metal.sized(-(WIDE_UM / 2).um).sized((WIDE_UM / 2).um)
# Facing edges of metal and of its wide part closer than SPACE_UM, counted where their projections overlap by
# more than RUN_UM (one database unit more than RUN_UM, since the limits hold their lower end). Transparent:
# where both lines are wide, each line's edge lies on its own wide part's edge, which would otherwise shield it.
close = metal.separation(wide, SPACE_UM.um, projection, transparent, projection_limits((RUN_UM + 0.001).um, nil))
# Two wide lines give the pair twice, once from each side: the gap between them is one marker.
gaps = close.polygons.merged
gaps.output("TM2.bR", "TopMetal2 space beside a line wider than #{WIDE_UM} um over a parallel run of more " \
            "than #{RUN_UM} um is at least #{SPACE_UM} um")
