Sign-off of run J1
==================

Run J1 (RTL b8bb58f, flow of abc0121, testbench of 668fa16) went to the sign-off command in full,
started at 18:03 with four jobs and ``--record``::

    signoff run signoff/asity_nto.toml -j 4 --record

It ended at 21:19 with ``SIGNOFF FAIL asity_nto (not signed off): 27 passed; failed: gatesim``. The
grid and clock changes of J1 (``grid_and_clock_pins.rst``) took ir and clocks, which failed on I3, to a
pass. gatesim failed on a fault of the testbench, not of the netlist, and passed once that was mended,
in a run of its own. No single run has passed every check yet, so the block is not signed off.

Checks of the full run
----------------------

The lines that the run printed as each check ended (``runs/signoff_j1.txt`` holds them with their
notes). Times are seconds from the start of the run.

===========  ======  =======  ===================================================================
check        result  time     note
===========  ======  =======  ===================================================================
lock         PASS    0
design       PASS    124
size         PASS    152
placement    PASS    246
structure    PASS    246      2 latches, 18 constant outputs, 26 unread inputs, all listed
grid         PASS    416
bench        PASS    481
crossings    PASS    742
equiv        PASS    2242
lvs          PASS    3052     no LVS deck for asap7: metal and vias traced to the cells' pins
coverage     PASS    3241
electrical   PASS    4496
parasitics   PASS    4508
slack        PASS    4523     48 of 48 items, setup +15.6 ps and hold +4.5 ps
corners      PASS    4527
power        PASS    4990     206.7 mW
rtl          PASS    5926
ir           PASS    6057     VDD 1.53%, VSS 1.50% against 2% (I3: 4.14% and 3.93%)
macros       PASS    6457
gatesim      FAIL    7450     12 of 24: every run of the routed netlist from start state seed 2
routing      PASS    10289
drc          PASS    11259    124 of 620 windows; no marker in a rule that stock blocks keep
exceptions   PASS    11586
clocks       PASS    11590    clock-pin slew at TT 32.1 ps against 60 (I3: 85.8 ps)
constrained  PASS    11590
sdc          PASS    11593
mutants      PASS    11640    survivors 9, 19 and 95; 106 of I3 is caught
goals        PASS    0        bench rx and tx beats per cycle 1 and 1, at least 1
record       N/A              17 figures written to runs/signoff.csv
===========  ======  =======  ===================================================================

frozen, rebuilt, antenna, levels and faults had nothing to judge (N/A), as on I3. The record holds
137,991 synthesized cells (as the command counts them), 23,366 um2 of cell area on a 59,201 um2 die,
1.25 m of wire, 206.7 mW, setup +15.6 ps and hold +4.5 ps.

gatesim
-------

Every run of the routed netlist that starts from the random state of seed 2 stopped at the first core
cycle::

    ERROR at 1.060 ns, core cycle 1: csr_bvalid without a completed write address and data

The testbench applies the resets 1 ns into the run, and its register-interface checks, unlike its
other checks, did not wait for the first 12 cycles of reset. In J1's netlist that start state leaves
``csr_bvalid`` and ``cfg_phase`` high before any reset. The netlists of the synthesized design, and
the routed netlist from the other start states, passed. Commit 7ce23a5 makes those checks wait like the
others, and the three checks that run the testbench passed with it on the same layout::

    signoff run signoff/asity_nto.toml -j 2 --only bench,coverage,gatesim --out build/signoff/tbfix

    PASS  bench        17 of 17 items passed, 1402 s
    PASS  coverage     3 of 3 items passed, 1560 s
    PASS  gatesim      24 of 24 items passed, 2167 s

The mutant check of the full run used the testbench of 668fa16, without that change. The change only
holds the register checks off during the first 12 cycles of reset, and the mutant check was not rerun.

Timing in sign-off's sessions
-----------------------------

=============  ===============  ==============
session        worst setup      worst hold
=============  ===============  ==============
func, SS       +15.6 ps         +28.5 ps
func, TT       +144.0 ps        +16.9 ps
func, FF       +213.6 ps        +4.5 ps
shift, SS      +4198 ps         +19.1 ps
shift, TT      +4342 ps         +17.2 ps
shift, FF      +4422 ps         +4.5 ps
=============  ===============  ==============

These are the smallest slacks in each session's ``setup.rpt`` and ``hold.rpt``.

Clocks
------

The clocks check passed its 16 items. Clock-pin slew at TT is 32.1 ps at worst, with no pin over 60 ps
in either mode. The port registers lie within 11.8 ps of their mean for ``core_clk``, 7.4 ps for
``net_clk`` and 0.5 ps for ``cfg_clk`` at SS, and within 126.5 ps for ``scan_clk`` in shift (at most
500).

The project's reports on J1
---------------------------

All of them read sign-off's parasitics of this run.

- Clock report (``make clock-report``): ``core_clk`` insertion 349.7 to 378.8 ps at SS against 350,
  which stays open in ``signoff/pending``; skew 29.1, 8.1 and 28.0 ps (core, cfg, net) and
  port-register spread 12.3, 0.7 and 23.1 ps meet at SS, and everything meets at TT and FF. The latest
  sinks are now registers; on I3 they were the macro clock pins hung on register leaves, and skew was
  53.5 ps.
- Hold report (``make hold-report``): every class met in both modes at SS, TT and FF, worst +4.5 ps at
  FF (shift links); 8,268 hold buffers, 701.0 um2, 3.00% of the standard-cell area of 23,366 um2
  (157,998 cells); no SLVT cell; 55.4% utilization.
- Scan shift simulation (``make scan-sim``): every one of the 16 chains of 1,826 flops returned its
  pattern in the routed netlist, once the script followed the ECO stage's new port buffer on
  ``scan_mode`` (commit ef3a81b); before that it stopped at the port on every chain. Its bad-input case
  (``make scan-sim-case``) is still refused.
- Four-state reset check (``make reset-xcheck``): no control output unknown after reset, on the RTL and
  on the synthesized netlist.

The ``core_clk`` insertion
--------------------------

A timing session at SS on sign-off's parasitics traced one of the latest registers. From the
southwest pin the clock passes the pin's BUFx24 port buffer (26 ps), the scan mux (27 ps), the BUFx24
root (28 ps), five BUFx16f trunk levels of 41 to 48 ps each and a BUFx12 leaf (45 ps). The port buffer
stays, because every switching input needs one.

The tree builder's log on J1 also says that it built one tree up to 130 ps later than it could, to
spare hold cells on paths into a later tree. Trial J2 (the flow of 8f31e3c with that balancing turned
off, stopped at the ECO stage and not kept) showed that this delay falls on the first ``cfg_clk``
tree, which the flow builds again behind the divider in any case. ``core_clk`` came out the same,
363.1 to 374.5 ps at the builder's own estimate against 364.2 to 375.6 ps on J1
(``tools/excerpts/tree_wait.txt``). So the tree's depth itself is what is late. Runs K1 to K4
(``clock_spine.rst``) take it on.

By segment, on the path to ``u_place/s2_count_pdu_err_q[1]``, from the same session with the
constraints' derates (nominal insertion 378.8 ps, derated 397.8 ps)::

  core_clk (in)                        6.3
  clkbuf_0_core_clk      BUFx24       33.8   port buffer
  u_clocks/u_core_mux    AO22x2       64.3   scan mux
  clkbuf_0__030446_      BUFx24       96.1   root, at the corner
  clkbuf_2_0_0__030446_  BUFx16f     146.2   repeater, fanout 1
  clkbuf_3_0_0__030446_  BUFx16f     190.2   first branch, fanout 3 (input at 155.5)
  clkbuf_4_2_0__030446_  BUFx16f     240.8   fanout 2
  clkbuf_5_5_0__030446_  BUFx16f     288.2   fanout 8
  clkbuf_6_31__f__030446_ BUFx16f    342.3   fanout 14
  clkbuf_leaf_411__030446_ BUFx12    393.9   leaf, 45 registers
  register clock pin                 397.8

From the pin to the first branch that is 155.5 ps with derates (about 148 ps nominal, against the
plan's 100 ps for the trunk) and 242 ps below it (about 231 ps nominal, against 250 ps).

Worst paths
-----------

``scripts/signoff_paths.py`` on this run's reports (slack in ns, clock arrivals at the registers'
clock pins)::

  func setup at SS: slack +0.0156, host_cpl_ready (input, core_clk) to u_place/u_cpl/data_q[108]
    launch: reference pin u_place/u_axi/u_words/entries_q[284]/CLK at 0.3848
    capture: u_place/u_cpl/data_q[108]/CLK at 1.2721 (edge 0.9412)
  func hold at FF: slack +0.0045, u_place/s2_hdr_status_q[7] to u_place/u_cpl/u_queue/entries_q[224]
    launch: 0.2066, capture: 0.2527
  shift setup at SS: slack +4.1976, scan_lockup_15_0 (latch, falling edge at 5.0) to
    u_tx_fifo/out_side_q[14], launch 5.4756, capture 10.2895
  shift hold at FF: slack +0.0045, the same pair as func hold, launch 0.2428, capture 0.2933

