# The kit's DRC deck with its extra rules, on the final GDS. They run on one core and take over an hour at
# this size, so this configuration is run once per release with --only drc, beside the main sign-off.
include = "signoff/haramosh.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/haramosh.v"
def = "build/flow/final/haramosh.def"
gds = "build/flow/final/haramosh.gds"

[decks]
extra_rules = true
