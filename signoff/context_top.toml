include = "signoff/context_top.limits.toml"
design = "designs/context_top.json"
patience = 3

# The partition's timing views: those written from its routed database by default; CI's early run, which has no
# routed partition, passes -D partition_views=build/context_partition/abstract (the views the top's flow reads).
[vars]
partition_views = "build/context_partition/abstract_routed"
# The layout that sign-off reads. The ECO stage passes -D layout=5_3_names to take the routed database's
# parasitics from sign-off's own extraction (--only parasitics) before it repairs.
layout = "6_final"

[files]
synth = "build/context_top/results/1_2_yosys.v"
odb = "build/context_top/results/$layout.odb"
gds = "build/context_top/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/context_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/context_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/context_top/capture.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "context_partition"
lef = "build/context_partition/abstract/context_partition.lef"
gds = "build/context_partition/results/6_final.gds"
lib = { slow = "$partition_views/context_partition_slow.lib", typical = "$partition_views/context_partition_typ.lib", fast = "$partition_views/context_partition_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's head and tail segments are stitched after global placement between the scan ports and the lockup latches"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift", "capture"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "eng*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_*"
modes = ["capture"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "rst_n"
modes = ["capture"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "presetn"
modes = ["capture"]
input_ns = [0.0, 10.0]
