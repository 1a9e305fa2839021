# The tree is built, so the spare gates move to leaf nets of their clocks
# (flow/prf_top_spare/spare_clocks.tcl), and the spare clock gates and flops
# are kept before the top's repair after the tree (flow/prf_top/cts_repair.tcl).
source $::env(FLOW_DIR_SPARES)/prf_top_spare/spare_clocks.tcl
source $::env(FLOW_DIR_SPARES)/spares_keep.tcl
source $::env(FLOW_DIR_SPARES)/prf_top/cts_repair.tcl
