# Release 1.2 against the final layout of release 1.1, built from its release commit by make frozen
include = "signoff/haramosh.toml"

[frozen]
start = "build/release-1.1/build/flow/final/haramosh.def"
keep = ["pins", "pin_order", "outline"]
