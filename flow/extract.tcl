# Parasitics of a routed layout

# read the kit and the layout
foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
read_liberty [lindex $::env(KIT_LIBS) 0]
read_def $::env(EXTRACT_DEF)

# Take the via resistance from the platform's figures, because the rules file gives none.
source $::env(PLATFORM_DIR)/setRC.tcl

# extract and write
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: $::env(EXTRACT_SPEF) written"
