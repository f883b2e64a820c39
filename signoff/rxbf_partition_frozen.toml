# Chip view against release 1.4: the final layout keeps the ports, pin shapes, pin order and outline of release 1.4,
# rebuilt from its commit by make release-1.4
include = ["signoff/rxbf_partition.toml"]
name = "rxbf_partition-frozen"

[frozen]
start = "build/release-1.4/build/layout/rxbf_partition/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
