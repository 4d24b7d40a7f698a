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

# CROSSINGS
# Read from the routed top's first crossings run (runs r16), which listed every crossing of the top in its draft.
[[crossing]]
scheme = "synchroniser"
from = ["u_activity_counters.u_clear.acknowledge", "u_activity_counters.u_snapshot.acknowledge", "u_apb_registers.counter_enable", "u_apb_registers.u_clear.request", "u_apb_registers.u_counter_copy.request", "u_apb_registers.u_status_copy.request", "u_mbist.u_start.acknowledge", "u_status_apb.acknowledge", "u_status_tap.acknowledge", "u_tap.u_start.request", "u_tap.u_status_copy.request"]
reason = "request and acknowledge levels of the four-phase handshakes between clk, pclk and tck, and the counter enable, a level that the clk side synchronises (interface specification, Registers (APB) and Resets)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.first_stage"]
reason = "the core reset passes a two-stage synchronizer on clk (interface specification, Resets)"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.u_sync.first_stage"]
reason = "the APB reset passes a two-stage synchronizer on pclk (interface specification, Resets)"

[[crossing]]
scheme = "qualified"
from = ["u_status_tap.snapshot"]
to = ["u_tap.u_status_copy.copy"]
reason = "the MBIST status snapshot on clk is held while the handshake's request stands, and the tck copy loads on the synchronised acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_status_apb.snapshot"]
to = ["u_apb_registers.u_status_copy.copy"]
reason = "the MBIST status snapshot on clk is held while the handshake's request stands, and the pclk copy loads on the synchronised acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_activity_counters.u_snapshot.snapshot"]
to = ["u_apb_registers.u_counter_copy.copy"]
reason = "the five counters are taken at one clk edge into a snapshot that is held while the handshake's request stands, and the pclk copy loads on the synchronised acknowledge (interface specification, Registers (APB))"

[[crossing]]
scheme = "other"
from = ["u_apb_registers.apb_prdata", "u_apb_registers.u_counter_copy.copy", "u_apb_registers.apb_pready"]
to = ["g_chain[*].u_lockup_head.u_cell", "scan_out"]
reason = "scan chain paths only: the head segments' last pclk flops feed the chains' head lockup latches and the tail segments' last flops the scan_out ports; the latches feed only partition 0's scan inputs, which functional mode does not select (Implementation plan, Scan chains)"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 asynchronous TAP reset of the TAP controller and its registers and of the tck side of the MBIST handshakes (interface specification, Resets); the handshakes recover by themselves after either side's reset"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_n", "presetn"]
reason = "in test mode the core and APB resets come from the pins and bypass their synchronizers (interface specification, Resets), so a tester holds them static through capture; functional mode keeps the synchronizers listed above"

# The kit's main DRC rules run, and its extra rules do not, as a release run leaves them out for a design of over
# 10,000 cells ('signoff help decks'). With them, the r18 top's DRC had not ended after 2 hours 30 minutes.
[decks]
extra_rules = false

[power]
# Power and IR drop are read over the workload's window, between the FIGURE lines that the run prints: the
# saturated stride of all four engines in the sustained run, the three scan loads in the shift run.
from_ns = "window_start_ns"
to_ns = "window_end_ns"
