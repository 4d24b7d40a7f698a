# The top's second configuration: power and IR drop of the shift workload (test_mode and scan_en high, the
# chains shifting at the scan clock), which the specification signs off beside the functional workload.
include = "signoff/context_top.toml"
name = "context_top-shift"

[power]
# The shift mode signs clk off at the scan clock's 40 ns, so the workload runs the bench at that period.
mode = "shift"
workload = "+test=shift +period_ns=40"
# Each partition counts at the power of its own shift run (signoff/context_partition_shift.toml). Left to the
# default, sign-off takes the partition's functional run, 90.13 mW against 26.70 on the shift workload (runs r27).
macro_mw.context_partition = 26.70
