# ECO 1 on release 1.0's final database: the eight error counters saturate

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

proc slack_ps {kind} {
  expr {[sta::worst_slack_cmd $kind] * 1e12}
}

proc report_slack {when} {
  puts [format "ECO %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $when \
    [slack_ps max] [expr {[sta::total_negative_slack_cmd max] * 1e12}] [slack_ps min]]
}

# Fill gives way to the new cells, and the router keeps every wire but those of the nets touched
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fillers }
}
remove_fillers
puts "ECO: $fillers fill cells removed"
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Cells before the edit
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Registers by their RTL names, without the netlist's escapes and synthesis suffix
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  dict set registers $name $inst
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "ECO: no register $name"
  }
  dict get $::registers $name
}

# QN of a register. Synthesis keeps each register in its own polarity, so this is the complement of its
# RTL value, except for the reset synchronizers' kit cells, whose QN is the synchronized reset.
proc inverted {name} {
  set net [[[register $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "ECO: $name has no QN net"
  }
  return $net
}

# New cells and nets
set added {}
set count 0

proc location_of {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $::added [$inst getName]] && ![dict get $::added [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    error "ECO: net [$net getName] has no placed pin"
  }
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

# A gate driving a new net, placed at the mean of its input nets' pins or where it is told
proc gate {master inputs {location {}}} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "ECO: no cell $master"
  }
  incr ::count
  set name [format eco1_gate_%03d $::count]
  set inst [odb::dbInst_create $::block $cell $name]
  dict set ::added $name 0
  set xs {}
  set ys {}
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO: $master has no pin $pin"
    }
    $iterm connect $net
    lassign [location_of $net] x y
    lappend xs $x
    lappend ys $y
  }
  set output [odb::dbNet_create $::block [format eco1_net_%03d $::count]]
  [$inst findITerm Y] connect $output
  if {![llength $location]} {
    set location [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  dict set ::added $name 1
  return $output
}

# OR of a list of nets, by OR4 and OR3 gates, two levels for up to 16 nets and three beyond
proc or_tree {nets} {
  while {[llength $nets] > 4} {
    set level {}
    for {set i 0} {$i < [llength $nets]} {incr i 4} {
      set group [lrange $nets $i [expr {$i + 3}]]
      switch [llength $group] {
        1 { lappend level [lindex $group 0] }
        2 { lappend level [gate OR2x2_ASAP7_75t_R [list A [lindex $group 0] B [lindex $group 1]]] }
        3 { lappend level [gate OR3x1_ASAP7_75t_R [list A [lindex $group 0] B [lindex $group 1] C [lindex $group 2]]] }
        4 { lappend level [gate OR4x1_ASAP7_75t_R [list A [lindex $group 0] B [lindex $group 1] C [lindex $group 2] D [lindex $group 3]]] }
      }
    }
    set nets $level
  }
  return $nets
}

# Forces every bit of a register to 1 where saturate is high: an OR2 into each D pin. It is an LVT cell,
# since it lengthens the counters' own setup paths.
set forced {}
proc force_ones {register_names saturate} {
  foreach name $register_names {
    set d [[register $name] findITerm D]
    set next [$d getNet]
    $d disconnect
    set gated [gate OR2x2_ASAP7_75t_L [list A $next B $saturate] [[$d getInst] getLocation]]
    $d connect $gated
    lappend ::forced [$d getInst]
  }
}

# Write clear of the register block: the write is applied in this core cycle (cfg_edge, both halves
# of the write held, cfg_rst_n released)
set core_ok [inverted u_clocks/u_core_reset/u_stage2]
set cfg_ok [inverted u_clocks/u_cfg_reset/u_stage2]
set cfg_in_reset [gate INVx1_ASAP7_75t_R [list A $cfg_ok]]
set apply_low [gate OR4x1_ASAP7_75t_R [list A [inverted u_clocks/cfg_edge_q] B [inverted u_csr/aw_full_q] \
  C [inverted u_csr/w_full_q] D $cfg_in_reset]]

# The saturating counters, by index, with the registers of their events
set events {
  3  {u_place/cnt_rx_hdgst_err[0] u_place/cnt_rx_hdgst_err[1]}
  4  {u_place/cnt_rx_ddgst_err[0] u_place/cnt_rx_ddgst_err[1]}
  5  {u_place/cnt_rx_pdu_err[0] u_place/cnt_rx_pdu_err[1]}
  6  {u_delineate/cnt_rx_dropped}
  8  {u_place/u_axi/error_set_valid}
  15 {u_tx_build/cnt_tx_discarded}
  16 {u_tx_build/cnt_tx_sqe_err}
  17 {u_tx_build/cnt_tx_framing_err}
}

# Carry out of a 32-bit value plus a 2-bit one: bits 31 to 2 all ones and a carry out of the low two
# bits, the majority of bit 1 of each and the carry of bit 0. The increment registers are taken over
# their whole range, 3 included, as the RTL's 33-bit sum takes them. Each input is a QN, and the
# majority of complements is the complement of the majority.
proc carry_out {bits increment} {
  set zeros [or_tree [lmap name [lrange $bits 2 end] {inverted $name}]]
  set no_low_carry [gate OR2x2_ASAP7_75t_R [list A [inverted [lindex $bits 0]] B [inverted [lindex $increment 0]]]]
  set no_carry [gate MAJx2_ASAP7_75t_R [list A [inverted [lindex $bits 1]] B [inverted [lindex $increment 1]] \
    C $no_low_carry]]
  gate NOR3x1_ASAP7_75t_R [list A [lindex $zeros 0] B [lindex $zeros 1] C $no_carry]
}

# A counter saturates where its sum carries out, and no write clears it in that cycle
dict for {index sources} $events {
  set bits {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend bits "u_csr/count_q\[[expr {32 * $index + $bit}]\]"
  }
  set not_cleared [gate OR2x2_ASAP7_75t_R [list A $apply_low B [inverted "u_csr/write_select_q\[[expr {2 + $index}]\]"]]]
  if {[llength $sources] == 1} {
    set zeros [or_tree [lmap name $bits {inverted $name}]]
    set carry [gate NOR3x1_ASAP7_75t_R [list A [lindex $zeros 0] B [lindex $zeros 1] C [inverted [lindex $sources 0]]]]
    set saturate [gate AND3x4_ASAP7_75t_R [list A $carry B $not_cleared C $core_ok]]
  } else {
    set saturate [gate AND3x4_ASAP7_75t_R [list A [carry_out $bits $sources] B $not_cleared C $core_ok]]
  }
  force_ones $bits $saturate
  puts "ECO: counter $index saturates, [llength $bits] bits"
}

# A read of a saturating counter: the read word and its pending increment carry out, and a
# saturating counter is selected, in the cfg_clk cycle that loads the read data
set words {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend words "u_csr/read_word_q\[$bit\]"
}
set selects [lmap index [dict keys $events] {inverted "u_csr/read_select_q\[[expr {4 + $index}]\]"}]
set none_low [gate AND4x1_ASAP7_75t_R [list A [lindex $selects 0] B [lindex $selects 1] C [lindex $selects 2] D [lindex $selects 3]]]
set none_high [gate AND4x1_ASAP7_75t_R [list A [lindex $selects 4] B [lindex $selects 5] C [lindex $selects 6] D [lindex $selects 7]]]
set selected [gate NAND2x1_ASAP7_75t_R [list A $none_low B $none_high]]
set loading [gate INVx1_ASAP7_75t_R [list A [inverted u_csr/ar_full_q]]]
set carry [gate AND3x4_ASAP7_75t_R [list A [carry_out $words {u_csr/read_increment_q[0] u_csr/read_increment_q[1]}] \
  B $selected C $loading]]
set data {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend data "u_csr/rdata_q\[$bit\]"
}
force_ones $data $carry
puts "ECO: read data saturates, [llength $data] bits"
puts "ECO: [dict size $added] cells added, [llength $forced] D pins rewired"

# Legalize the new cells into free sites near their loads, with every other cell locked
set statuses {}
foreach inst [$block getInsts] {
  if {[dict exists $added [$inst getName]]} continue
  dict set statuses $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $added $name]} continue
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    puts "ECO: moved or changed $name"
    incr moved
  }
}
if {$moved} {
  error "ECO: $moved cells of the release moved or changed"
}
check_placement

# Route the nets at the new cells again
set touched {}
foreach name [dict keys $added] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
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
estimate_parasitics -global_routing
report_slack "at global route"
report_checks -path_delay max -through [get_pins eco1_gate_*/Y] -format full_clock_expanded -digits 1
report_checks -path_delay min -through [get_pins eco1_gate_*/Y] -format full_clock_expanded -digits 1

# Detailed route of the touched nets, then fill in the sites left free
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  error "ECO: nets left unrouted"
}

# Timing on the router's extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco.spef
}
report_slack "after routing"
foreach kind {max min} {
  report_checks -path_delay $kind -through [get_pins eco1_gate_*/Y] -format full_clock_expanded -digits 1
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
