# The partition's second configuration: power and IR drop of the shift workload (test_mode and scan_en high, the
# chains shifting at the scan clock), which the specification signs off beside the functional workload.
include = "signoff/context_partition.toml"
name = "context_partition-shift"

[power]
mode = "shift"
workload = "+test=shift"
