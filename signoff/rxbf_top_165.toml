# Proustite-RXBF top level at 165 MHz: the same layout judged with clk at 6.060 ns and axi_aclk at 12.120 ns, against the
# specification's limits, whose periods are each clock's longest. The modes keep their names so that the limits' clock
# and port entries bind; the functional constraints take the grade's period, and scan shift is the same at both grades.
# The bench runs at 6.060 ns from the design description that make grade-designs writes (scripts/grade_design.py).
include = ["signoff/rxbf_top.limits.toml", "signoff/rxbf_top_common.toml"]
name = "rxbf_top-165"
design = "build/grade/rxbf_top_165.json"

# The hardened partition, with its views from the final layout
[[macro]]
name = "rxbf_partition"
lef = "build/layout/rxbf_partition/rxbf_partition.lef"
gds = "build/layout/rxbf_partition/final.gds"
lib = { slow = "build/layout/rxbf_partition/rxbf_partition_slow.lib", typical = "build/layout/rxbf_partition/rxbf_partition_typ.lib", fast = "build/layout/rxbf_partition/rxbf_partition_fast.lib" }
# The partition's verdict is its own 165 MHz run's
report = "build/signoff/rxbf_partition-165/report.json"

[[mode]]
name = "func"
sdc = ["constraints/rxbf_top_func.sdc"]
vars = { RXBF_GRADE = "165" }

[[mode]]
name = "shift"
sdc = ["constraints/rxbf_top_shift.sdc"]
