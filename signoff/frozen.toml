# Release 1.6 against the final layout of release 1.5, built from its release commit by make frozen. Only the
# pin order is kept, since the outline and the pad positions follow the new core; no exception is listed,
# because an exception for a pin would excuse its order too.
include = "signoff/haramosh.toml"

[frozen]
start = "build/release-1.5/build/flow/final/haramosh.def"
keep = ["pin_order"]
