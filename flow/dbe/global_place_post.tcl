# After global placement: port cells and capture flops to their pins, then the scan chains
source $::env(DBE_FLOW_DIR)/port_cells.tcl
source $::env(DBE_FLOW_DIR)/capture_flops.tcl
source $::env(DBE_FLOW_DIR)/scan_stitch.tcl
