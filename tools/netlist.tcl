read_db $::env(LAYOUT_DIR)/$::env(LAYOUT_STAGE).odb
write_verilog -remove_cells {TAPCELL_*} $::env(LAYOUT_DIR)/$::env(LAYOUT_STAGE).v
