# After global placement

# Stitch the chains first, so that the spare flops stay off them
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/spare_cells.tcl
