# ECO round on the routed database, with extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc extract_for_timing {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc slack_ps {kind} {
  expr {[sta::worst_slack_cmd $kind] * 1e12}
}

proc report_slack {when} {
  puts [format "ECO %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $when \
    [slack_ps max] [expr {[sta::total_negative_slack_cmd max] * 1e12}] [slack_ps min]]
}

# Parasitics before the round: sign-off's own, where a sign-off run has written them for this database,
# since the router's extraction reads hold up to 40 ps better than sign-off's.
set signoff_spefs [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
set routed [file mtime $::env(RESULTS_DIR)/5_3_fillcell.odb]
if {$signoff_spefs ne "" && [file exists $signoff_spefs/SS.spef] && [file exists $signoff_spefs/FF.spef]
    && [file mtime $signoff_spefs/SS.spef] > $routed && [file mtime $signoff_spefs/FF.spef] > $routed} {
  foreach {corner name} {slow SS fast FF} {
    read_spef -corner $corner $signoff_spefs/$name.spef
  }
  puts "ECO: parasitics from $signoff_spefs"
} else {
  extract_for_timing $::env(RESULTS_DIR)/5_4_eco_before.spef
}
report_slack before

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Port buffers
# Every input port drives one buffer alone. The flow's port buffering leaves out inputs under case
# analysis, such as scan_clk in func, and setup repair may take a port buffer out again, so the routed
# database is searched and a buffer goes in where one is missing.
proc unbuffered_inputs {block} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set loads [$net getITerms]
    if {![llength $loads]} continue
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    lappend found [list [$bterm getName] $net]
  }
  return $found
}
set missing [unbuffered_inputs $block]
puts "ECO: [llength $missing] inputs without a port buffer"

# Repair only where the routed design misses, and route again what the port buffers or the repair changed
if {[slack_ps max] >= 0 && [slack_ps min] >= 0 && ![llength $missing]} {
  puts "ECO: nothing to repair"
} else {

  # Only the ends that miss get hold cells here. The flow's margin was for the estimates, and the
  # parasitics are now the extracted ones. Repair keeps the new port buffers.
  set ::env(HOLD_SLACK_MARGIN) 0
  set ::env(SKIP_BUFFER_REMOVAL) 1
  remove_fillers
  global_route -start_incremental
  foreach item $missing {
    lassign $item port net
    regsub -all {[^A-Za-z0-9_]} $port _ name
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R \
      -buffer_name port_buffer_$name -net_name port_net_$name
    puts "ECO: port buffer on $port"
  }
  if {[slack_ps max] < 0 || [slack_ps min] < 0} {
    repair_timing_helper
  }

  # Hold repair can put its cell on a port's net ahead of the port buffer, and that port then gets a
  # buffer of its own again.
  foreach item [unbuffered_inputs $block] {
    lassign $item port net
    regsub -all {[^A-Za-z0-9_]} $port _ name
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R \
      -buffer_name port_buffer_repaired_$name -net_name port_net_repaired_$name
    puts "ECO: port buffer on $port again after the repair"
  }
  detailed_placement

  # Wires of every net at a new, resized or moved cell go, so that the router lays them again
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "ECO: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  extract_for_timing $::env(RESULTS_DIR)/5_4_eco_after.spef
  report_slack after
}
if {[llength [unbuffered_inputs $block]]} {
  error "ECO: inputs without a port buffer remain: [lmap item [unbuffered_inputs $block] {lindex $item 0}]"
}

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
