# The DEF of a final database, with its routing obstructions: the flow's own 6_final.def is written after the flow
# deletes them, so the keep-out box's Metal1 to Metal4 blockages would be missing from it.
# Environment: STAGE_ODB, DEF_OUT.
read_db $::env(STAGE_ODB)
write_def $::env(DEF_OUT)
if {![file exists $::env(DEF_OUT)] || [file size $::env(DEF_OUT)] == 0} {
  error "write_def: nothing written to $::env(DEF_OUT)"
}
