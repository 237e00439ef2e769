read_db $::env(FLOW_DB)
set views $::env(VIEWS_DIR)
set design [[ord::get_db_block] getName]

# NETLISTS
# Bond pads, corners, pad fillers and fill cells carry no logic.
set no_logic {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_*}
write_verilog -remove_cells $no_logic $views/$design.v
write_verilog -include_pwr_gnd -remove_cells $no_logic $views/${design}_pg.v

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $views/$design.lef
