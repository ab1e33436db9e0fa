# The views take the parasitics that the sign-off's flat timing reads, from the same extractor and
# rules. The router's own extraction gives the nets about 19% more capacitance, which moved the
# views' port slacks by up to 25 ps at SS setup and 7 ps at FF hold.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# cut resistance of the kit's RC file (kohm a cut), which the extractor takes from the technology in ohms
set rc [open $::env(RC_FILE)]
foreach line [split [read $rc] \n] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer resistance]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000}]
    }
}
close $rc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
