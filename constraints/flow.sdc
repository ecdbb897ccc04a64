# Asity-NTO constraints for the layout steps (ps, fF)
# One session times both modes: the functional clocks and port budgets of func.sdc, and, once the clock
# trees stand, the scan clock of shift.sdc beside them, so that one repair sees functional setup and
# shift hold at once.

source [file join [file dirname [info script]] func.sdc]

# scan_en free
# The chains' links from QN to SI are then timed on the functional clocks and get hold repair, which the
# shift mode's trees share.
unset_case_analysis [get_ports scan_en]

# Shift beside func, from the clock tree on
# The tree builder can't take two clocks through one mux, so the scan clock joins once the trees stand.
# scan_mode is then free, and scan_clk reaches every register through the three clock muxes as in shift
# mode. The Gray pointers into their synchronizers, the links between the trees and every port are then
# timed for hold on scan_clk, as shift.sdc times them, while the functional clocks keep their own checks.
# The two groups never run together, since scan_mode selects one of them at each mux.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  unset_case_analysis [get_ports {scan_mode scan_clk}]
  unset_case_analysis [get_ports scan_in*]
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_clock_uncertainty -setup 300 [get_clocks scan_clk]
  set_clock_uncertainty -hold 8 [get_clocks scan_clk]

  # In shift the tester drives core_clk with the scan clock too, and it clocks the divider ahead of the
  # muxes. A copy of the scan clock on core_clk stops at the core mux, whose core_clk leg shift mode
  # turns off, so that it reaches the divider alone; through that leg it would give the core tree a
  # second, earlier scan clock arrival that no shift session has.
  create_clock -name scan_core_clk -period 10000 -add [get_ports core_clk]
  set_sense -type clock -stop_propagation -clocks [get_clocks scan_core_clk] \
    [get_pins -of_objects [get_cells u_clocks/u_core_mux/u_cell] -filter "name == A1"]
  set_clock_uncertainty -setup 300 [get_clocks scan_core_clk]
  set_clock_uncertainty -hold 8 [get_clocks scan_core_clk]

  # cfg_clk is defined on the cfg mux's output, which would stop scan_clk there. In shift that mux
  # passes scan_clk, so the scan clock is given to it again behind the mux, with the mux in its path.
  create_generated_clock -name scan_cfg_clk -add -master_clock scan_clk -source [get_ports scan_clk] \
    -combinational $cfg_mux_out
  set_clock_uncertainty -setup 300 [get_clocks scan_cfg_clk]
  set_clock_uncertainty -hold 8 [get_clocks scan_cfg_clk]
  set_clock_groups -logically_exclusive -group {scan_clk scan_cfg_clk scan_core_clk} \
    -group {core_clk cfg_clk net_clk}

  # Every port against scan_clk, as in shift.sdc, beside its functional budget
  set scan_outside [at_mean_arrival scan_clk]
  # The resets keep func's bound and no hold check alone: with a scan clock budget of 4000 ps on them,
  # func's bound from the reset pins would be missed by the budget itself.
  set shift_inputs [get_ports -filter "direction == input" {net_* host_* csr_* scan_in*}]
  set shift_inputs [lsearch -all -inline -not -exact $shift_inputs [get_ports net_rst_n]]
  set_input_delay {*}$scan_outside -max 4000 -add_delay $shift_inputs
  set_input_delay {*}$scan_outside -min 0 -add_delay $shift_inputs
  set_output_delay {*}$scan_outside -max 4000 -add_delay [all_outputs]
  set_output_delay {*}$scan_outside -min 0 -add_delay [all_outputs]
}
