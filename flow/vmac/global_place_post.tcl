# vmac: after global placement

source $::env(BLOCK_DIR)/scan_stitch.tcl

source $::env(BLOCK_DIR)/port_buffers.tcl
place_north_port_buffers
buffer_north_outputs BUFx8_ASAP7_75t_L
