# release 2.0 is laid out afresh within release 1.1's outline and pins; this configuration holds its routed layout
# to release 1.1's final layout, which make check-base-pins builds from that release's commit
include = "signoff/pqd.toml"

[frozen]
start = "build/pqd/release-1.1/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 keeps release 1.1's outline, pin sides, pin order and pin positions"
