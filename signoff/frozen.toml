# Release 1.4 against the final layout of release 1.2 (the pins and outline of 1.3), built from its release
# commit by make frozen
include = "signoff/haramosh.toml"

[frozen]
start = "build/release-1.2/build/flow/final/haramosh.def"
keep = ["pins", "pin_order", "outline"]
