# A placed design that breaks the plan: one context bank turned, a host pin on the west edge,
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    break
  }
}
place_pin -pin_name host_awvalid -layer M4 -location {0 40} -force_to_die_boundary

# and one link of scan chain 3 through a lone inverter, which inverts the chain there
set net [[$block findBTerm "scan_in\[3\]"] getNet]
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    set load $iterm
    break
  }
}
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] case_inverter]
$inverter setLocation {*}[[$load getInst] getLocation]
$inverter setPlacementStatus PLACED
set inverted [odb::dbNet_create $block case_inverted]
$load disconnect
$load connect $inverted
[$inverter findITerm A] connect $net
[$inverter findITerm Y] connect $inverted
