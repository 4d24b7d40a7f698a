source $::env(FLOW_LIB)/setup.tcl

# FENCES
adopt_fence_members
