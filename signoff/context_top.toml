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

[[allow]]
what = "latch"
names = ["g_chain*.u_lockup*.u_cell"]
reason = "the scan lockup latches at every early-to-late crossing of the 16 chains (Implementation plan, Scan chains): from the top head segment into partition 0 and from partition k into k + 1, each transparent while the launching group's clock is low"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the registers are word-aligned, so the address's two low bits are not decoded, and the only writable register, CONTROL, has bits 1:0 (interface specification, register map)"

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
