include = "signoff/rxbf_partition.limits.toml"
design = "designs/rxbf_partition.json"

[files]
synth = "build/synth/rxbf_partition/rxbf_partition.v"
def = "build/layout/rxbf_partition/final.def"
gds = "build/layout/rxbf_partition/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Only in the top's RTL, which the bench runs around the partition
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/rxbf_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxbf_partition_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are put in during layout, and scan_en is low in functional operation"

[[crossing]]
scheme = "static"
from = ["scan_en"]
reason = "scan_en is static in functional operation and changes only while the clock is stopped for test"

# Port budgets: every data port meets a register of the neighbour or of the top, and the two partitions' shares
# of one period add up at the top (derived in the constraints)
[[timing.port]]
name = ["part_index*", "chan_in_*", "sum_in_*", "coef_*", "rst_n", "scan_in*"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["chan_out_*", "sum_out_*", "status_*", "scan_out*"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10
