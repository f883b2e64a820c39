# Proustite-RXBF top level at 150 MHz: the product's grade and the sign-off of record
include = ["signoff/rxbf_top.limits.toml", "signoff/rxbf_top_common.toml"]
design = "designs/rxbf_top.json"

# The hardened partition, with its views from the final layout
[[macro]]
name = "rxbf_partition"
lef = "build/layout/rxbf_partition/rxbf_partition.lef"
gds = "build/layout/rxbf_partition/final.gds"
lib = { slow = "build/layout/rxbf_partition/rxbf_partition_slow.lib", typical = "build/layout/rxbf_partition/rxbf_partition_typ.lib", fast = "build/layout/rxbf_partition/rxbf_partition_fast.lib" }
# The partition's verdict and power are its own 150 MHz run's, named here because the sign-off otherwise takes
# whichever partition run it finds under build/signoff (the 165 MHz one was taken once)
report = "build/signoff/rxbf_partition/report.json"

[[mode]]
name = "func"
sdc = ["constraints/rxbf_top_func.sdc"]
vars = { RXBF_GRADE = "150" }

[[mode]]
name = "shift"
sdc = ["constraints/rxbf_top_shift.sdc"]
