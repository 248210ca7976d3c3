# Extraction of a routed level in OpenROAD from the stage's DEF, for the route stage of a level whose
# settings ask for it (flow/lib/route.tcl). It reads the LEFs, the DEF, the kit's extraction rules and
# the SPEF path from the environment, and extracts at the rules' first corner, with each cut layer's
# resistance as the technology LEF gives it.

foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract: [llength [[ord::get_db_block] getNets]] nets into $::env(EXTRACT_SPEF)"
