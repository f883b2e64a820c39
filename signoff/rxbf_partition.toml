# Proustite-RXBF partition at 150 MHz: the product's grade and the sign-off of record
include = ["signoff/rxbf_partition.limits.toml", "signoff/rxbf_partition_common.toml"]
design = "designs/rxbf_partition.json"

[[mode]]
name = "func"
sdc = ["constraints/rxbf_partition_func.sdc"]
vars = { RXBF_GRADE = "150" }

[[mode]]
name = "shift"
sdc = ["constraints/rxbf_partition_shift.sdc"]
vars = { RXBF_GRADE = "150" }
