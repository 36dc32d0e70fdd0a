# Extraction of a routed layout in the open tools, for the routed hold repair, the routed reports and the
# hand-off parasitics
# The router's extraction gives a net a median 12 % more capacitance than the open extractor that
# sign-off uses, with the same rules, and none of its settings reproduced it (recovery-12); with the
# open extractor's parasitics the flow's timer agreed with sign-off within 1.05 ps at every hold
# endpoint. This script reads the layout as DEF with the technology's, the cells' and the blocks'
# LEF, gives each cut layer the platform's via resistance and writes the extraction as SPEF.

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(OPEN_EXTRACT_DEF)

# The platform's via resistances, in kilo-ohms in its wire values file, onto the cut layers in ohms
set values [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $values] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> name kilo_ohms]} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
      error "open_extract: no cut layer $name"
    }
    $layer setResistance [expr {$kilo_ohms * 1000.0}]
    incr cuts
  }
}
close $values
if {$cuts == 0} {
  error "open_extract: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OPEN_EXTRACT_SPEF)
puts "open extraction: $cuts cut layers, [llength [[ord::get_db_block] getNets]] nets"
