set corners {slow fast}
source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/report.tcl
read_db $build_dir/5_3_eco.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# fill and decap in every free site
filler_placement $fill_cells
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

extract_corners $build_dir/6_final.spef
report_stage_timing final "mode func, extracted parasitics, propagated clocks"
report_design_area

# gds
# klayout finds the lef files relative to the def, so its technology file is written beside it
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $build_dir/klayout.lyt \
  --lef-files $tech_lef {*}$cell_lefs {*}$macro_lefs --reference-dir $build_dir
# the fake srams have no layout, so they stay empty cells
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$top_module -rd in_def=$build_dir/6_final.def \
  -rd in_files=[join $gds_files] -rd seal_file= -rd out_file=$build_dir/6_final.gds \
  -rd tech_file=$build_dir/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
