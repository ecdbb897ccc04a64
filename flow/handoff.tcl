# Hand-off views of the final database at one corner

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set corner [dict get {slow SS typical TT fast FF} $::env(CORNERS)]
set dir $::env(HANDOFF_DIR)
set spef $dir/$::env(DESIGN_NAME)_$corner.spef

# Parasitics
# Sign-off's own extraction where it has run on this layout, so that the views time the wires that
# sign-off timed. Else the routing is extracted here, with the platform's cut resistances, which the
# technology LEF leaves out (the rules give them in kilohms).
if {$::env(HANDOFF_SPEF) ne ""} {
  file copy -force $::env(HANDOFF_SPEF) $spef
  puts "Hand-off parasitics: $::env(HANDOFF_SPEF)"
} else {
  set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
  foreach line [split [read $rc] \n] {
    if {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut resistance]} {
      [[ord::get_db_tech] findLayer $cut] setResistance [expr {$resistance * 1000}]
    }
  }
  close $rc
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  puts "Hand-off parasitics: extracted from the routing"
}
read_spef $spef

# Constraints
# Read after the parasitics, as sign-off reads them, since the port delays count from clock arrivals.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Timing model and abstract
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $dir/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $dir/$::env(DESIGN_NAME).lef
}
