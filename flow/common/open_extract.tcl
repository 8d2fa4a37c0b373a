# ------------------------------------------------------------------------------
# open_extract.tcl
# Extraction of a routed DEF by OpenROAD's extractor
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)
source flow/common/via_resistance.tcl

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
