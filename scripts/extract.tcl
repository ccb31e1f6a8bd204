# Parasitics of a routed layout

set input  $::env(EXTRACT_INPUT)
set output $::env(EXTRACT_OUTPUT)
set rules  $::env(KIT_DIR)/rcx_patterns.rules
foreach path [list $input $rules] {
    if {![file exists $path]} {
        puts "extract: FAIL, missing $path"
        exit 2
    }
}
read_db $input

# extract every net exactly with the kit's single set of rules; a layout with shorts or opens is refused unless
# EXTRACT_ALLOW_FAULTS is 1, which gives figures for a layout still under repair
set options {-exact}
if {[info exists ::env(EXTRACT_ALLOW_FAULTS)] && $::env(EXTRACT_ALLOW_FAULTS) eq "1"} {
    lappend options -allow_connection_faults
    puts "extract: layout faults allowed, the figures are for a layout under repair"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules {*}$options
write_spef $output
puts "extract: wrote $output from $input"
