# Proustite-RXBF partition at 165 MHz: the same layout judged with clk at 6.060 ns, against the
# specification's limits, whose periods are each clock's longest. The modes keep their names so that the limits' clock
# and port entries bind; the constraints take the grade's period, in scan shift
# for the partition's port budgets, which follow the functional period.
# The bench runs at 6.060 ns from the design description that make grade-designs writes (scripts/grade_design.py).
include = ["signoff/rxbf_partition.limits.toml", "signoff/rxbf_partition_common.toml"]
name = "rxbf_partition-165"
design = "build/grade/rxbf_partition_165.json"

[[mode]]
name = "func"
sdc = ["constraints/rxbf_partition_func.sdc"]
vars = { RXBF_GRADE = "165" }

[[mode]]
name = "shift"
sdc = ["constraints/rxbf_partition_shift.sdc"]
vars = { RXBF_GRADE = "165" }
