include = "signoff/context_partition.limits.toml"
design = "designs/context_partition.json"

[files]
synth = "build/context_partition/results/1_synth.v"
odb = "build/context_partition/results/6_final.odb"
gds = "build/context_partition/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/context_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/context_partition/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/context_partition/capture.sdc"]

[[timing.port]]
name = "eng_*"
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement onto the scan ports that the RTL declares"
