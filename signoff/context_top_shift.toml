# The top's second configuration: power and IR drop of the shift workload (test_mode and scan_en high, the
# chains shifting at the scan clock), which the specification signs off beside the functional workload.
include = "signoff/context_top.toml"
name = "context_top-shift"

[power]
# The shift mode signs clk off at the scan clock's 40 ns, so the workload runs the bench at that period.
mode = "shift"
workload = "+test=shift +period_ns=40"
