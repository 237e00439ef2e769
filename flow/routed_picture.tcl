set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef
read_lef $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $::env(FLOW_PICTURE_DEF)

# Signal routing on Metal3 to Metal5 over the macros and pads. Cells, the lowest layers, blockages and
# the supply grid would only grey the picture, and a small file keeps it in the repository.
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/Metal1" visible false
gui::set_display_controls "Layers/Metal2" visible false
gui::set_display_controls "Layers/TopMetal*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Misc/Regions" visible false
gui::set_display_controls "Blockages/*" visible false
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width 900 \
    $::env(FLOW_PICTURE)
