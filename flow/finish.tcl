# Final views

source $::env(FLOW_DIR)/load.tcl
read_kit slow
read_db $::env(STAGE_INPUT)

# write the final DEF and the netlist without the fill cells
set out $::env(STAGE_DIR)/$::env(DESIGN)
write_def $out.def
write_verilog -remove_cells [get_lib_cells [lmap cell $::env(ROUTE_FILL_CELLS) {string cat */ $cell}]] $out.v
puts "finish: wrote $out.def and $out.v"
