# routed parasitics
# OpenROAD reads the routed DEF and extracts it with the kit's rules. The
# cut layers keep the technology LEF's resistance for each cut.
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set vias {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    lappend vias "[$layer getName] [$layer getResistance]"
  }
}
puts "extraction: via resistance [join $vias {, }] ohms"

define_process_corner -ext_model_index 0 typ
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
