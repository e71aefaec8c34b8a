# After global placement: port cells, capture flops and tie cells to their pins, then the scan chains
source $::env(DBE_FLOW_DIR)/port_cells.tcl
source $::env(DBE_FLOW_DIR)/capture_flops.tcl
source $::env(DBE_FLOW_DIR)/tie_cells.tcl
source $::env(DBE_FLOW_DIR)/scan_stitch.tcl
