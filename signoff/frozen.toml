# Release 1.1 against the final layout of release 1.0, built from its release commit by make frozen
include = "signoff/haramosh.toml"

[frozen]
start = "build/release-1.0/build/flow/final/haramosh.def"
keep = ["pins", "pin_order", "outline"]
