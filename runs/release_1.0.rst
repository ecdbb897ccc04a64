Release 1.0
===========

Release 1.0 of ``asity_nto`` is commit f20c6cb (tag ``v1.0``), layout K6:
RTL b8bb58f with the testbench and flow of commit f64a939, which f20c6cb
leaves unchanged. Two full runs of the sign-off command judged it. The first
was ``make signoff`` in a fresh clone at f64a939, which rebuilt every stage to
the GDS, ran the command in full with six jobs and ``--record``, and beside
it, once the command's parasitics were written, built the hand-off views and
ran the project's reports on those parasitics. Its figures were committed as
``runs/signoff.csv`` (da8f7c3). The second was the release run, ``make
release`` (the command with ``--release``) on the same build at f20c6cb,
which compares its figures with that record. The command takes
``--record`` and ``--release`` only in runs of their own. Tag ``v1.0`` was
first set on f64a939, whose committed record was still J1's, and was moved to
f20c6cb once the release run had passed there. A third full run, ``make
signoff`` in a fresh clone at d202355 (the same design and flow, with later
documents and the Liberty comparison), repeated the record run with the
mended scan shift script and passed with every project report
(`make signoff repeated`_).

The clone was made at commit b21f8c8 and built to the GDS (layout K5). The
project's hold report on K5 showed the net reset delay on the wrong pins, so
the run was stopped, the clone was brought to commit 527ff68, and ``make``
rebuilt it from the clock tree on, since the stages are redone when their
inputs' content changes. That build's ECO stage stopped on its own
port-buffer check, and at commit f64a939 ``make signoff`` rebuilt it from the
ECO on and ran everything below. Synthesis, floorplan and placement are
those of b21f8c8, whose inputs to those stages are the same as f64a939's.

Verdict
-------

The release run ended, after 7,957 s (06:43 to 08:56, six jobs), with::

  SIGNOFF PASS asity_nto: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed with nothing on ``signoff/pending``. Its record check
found all 17 figures equal to ``runs/signoff.csv`` (for example
``hold_slack_ns`` 0.008313, recorded as 0.008313, and ``power_mw`` 207.77,
recorded as 207.77), and ``report.json`` lists no check as not run. Its notes
are word for word those of the record run below.

The record run before it ended, after about 8,600 s (03:47 to 06:11), with::

  SIGNOFF PASS asity_nto: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote its 17 figures to ``runs/signoff.csv``. ``make signoff`` itself
ended with an error, because the project's scan shift simulation failed in
it (below); the other reports and the hand-off views passed.

Release run
-----------

The command's lines as each check ended (seconds from its start at 06:43)::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 86 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        17 of 17 items passed, 185 s
  PASS  design       14 of 14 items passed, 189 s
  PASS  placement    4 of 4 items passed, 203 s
  PASS  structure    7 of 7 items passed, 207 s
  PASS  grid         7 of 7 items passed, 306 s
  PASS  coverage     3 of 3 items passed, 308 s
  PASS  crossings    6 of 6 items passed, 508 s
  PASS  equiv        6 of 6 items passed, 1326 s
  PASS  lvs          7 of 7 items passed, 1985 s
  PASS  electrical   13 of 13 items passed, 2528 s
  PASS  parasitics   3 of 3 items passed, 2539 s
  PASS  slack        48 of 48 items passed, 2550 s
  PASS  corners      11 of 11 items passed, 2553 s
  PASS  power        4 of 4 items passed, 3566 s
  PASS  macros       19 of 19 items passed, 3635 s
  PASS  rtl          7 of 7 items passed, 3998 s
  PASS  gatesim      24 of 24 items passed, 4003 s
  PASS  ir           2 of 2 items passed, 4785 s
  PASS  routing      6 of 6 items passed, 4881 s
  PASS  drc          3 of 3 items passed, 5755 s
  PASS  mutants      2 of 2 items passed, 5962 s
  PASS  exceptions   3 of 3 items passed, 7952 s
  PASS  clocks       16 of 16 items passed, 7955 s
  PASS  constrained  19 of 19 items passed, 7955 s
  PASS  sdc          24 of 24 items passed, 7957 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS asity_nto: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Before the run, ``make gds`` at f20c6cb found every stage of the clone's
build up to date, since no input of the flow differs from f64a939. A second
fresh clone of f20c6cb rebuilt the flow from synthesis to the GDS in 22
minutes (06:49 to 07:11, four threads), and its ``6_final.def`` and
``6_final.odb`` equal K6's byte for byte (SHA-1 6dfb043f... and fee3c725...);
only the GDS differs, in its time stamps.

Record run
----------

The command's lines as each check ended (seconds from its start at 03:47)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 105 s
  PASS  bench        17 of 17 items passed, 144 s
          note: no run toggles the clock scan_clk
  PASS  design       14 of 14 items passed, 198 s
  PASS  placement    4 of 4 items passed, 205 s
  PASS  structure    7 of 7 items passed, 207 s
          note: latches that are listed: 2
          note: constant outputs that are listed: 18
          note: unread inputs that are listed: 26
  PASS  grid         7 of 7 items passed, 279 s
  PASS  coverage     3 of 3 items passed, 331 s
          note: 10 points in constant functions, or in code that constants switch off, are not counted
  PASS  crossings    6 of 6 items passed, 531 s
          note: crossings inside fakeregfile_64x64, which takes unrelated clocks, are not seen
          note: mode shift only shifts scan chains, and was not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  equiv        6 of 6 items passed, 1291 s
          note: compared only with scan_en = 0, scan_mode = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
  PASS  lvs          7 of 7 items passed, 2176 s
          note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x128, fakeregfile_128x64, fakeregfile_64x64
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  electrical   13 of 13 items passed, 2988 s
          note: neither Liberty nor the SDC limits fanout
  PASS  parasitics   3 of 3 items passed, 2993 s
  PASS  slack        48 of 48 items passed, 3009 s
          note: paths that touch fakeram7_256x256, fakeram_256x128, fakeregfile_128x64 and 1 more are estimates: the timing views are typical only
  PASS  corners      11 of 11 items passed, 3013 s
          note: one set of RC rules serves the slow and the fast corner
  PASS  rtl          7 of 7 items passed, 3054 s
          note: compared only with scan_en = 0, scan_mode = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
          note: not a full proof: 342 of 90850 compare points rest on 20000 random cycles (u_delineate.g_header[0].g_digest.u_hdr_digest.difference_q[0], u_delineate.g_header[0].g_digest.u_hdr_digest.difference_q[10], u_delineate.g_header[0].g_digest.u_hdr_digest.difference_q[11] and 339 more)
  PASS  power        4 of 4 items passed, 3780 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: the power of fakeram_256x128, fakeregfile_128x64, fakeram7_256x256, fakeregfile_64x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  PASS  macros       19 of 19 items passed, 4266 s
  PASS  ir           2 of 2 items passed, 4316 s
          note: static, with ideal supplies: VDD over its 28 pin shapes on M9; VSS over its 28 pin shapes on M9
  PASS  gatesim      24 of 24 items passed, 4343 s
  PASS  routing      6 of 6 items passed, 5361 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  drc          3 of 3 items passed, 5682 s
          note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x128, fakeregfile_128x64, fakeregfile_64x64
          note: the deck ran on 124 of the die's 620 windows; --seed draws others
          note: 97946 markers lie in 17 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 5914 s
          note: all: set aside by rule, without proof, and redrawn: 24. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
          note: survivor 9 (all): rtl/nto_rx_fifo.sv:171: bit 6 of a constant inverted in 'if (!core_run_next) begin', in the logic of u_rx_fifo.rd_gray_q (Yosys's $mux, pin A, bit 6 of 7)
          note: survivor 19 (all): rtl/nto_reset_sync.sv:13: u_clocks.u_core_port_reset.arst_n stuck at 1 at pin RESETN of u_clocks.u_core_port_reset.u_stage1
          note: survivor 95 (control): rtl/nto_place.sv:931: 'slot_close[pick[k]]' stuck at 1 in 'slot_close[pick[k]] || pick_low[k] == 2'd3', in the logic of u_place.pick_last
  PASS  exceptions   3 of 3 items passed, 8589 s
  PASS  clocks       16 of 16 items passed, 8592 s
  PASS  constrained  19 of 19 items passed, 8592 s
  PASS  sdc          24 of 24 items passed, 8595 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  figures: bench_tx_beats_per_cycle=1 bench_rx_beats_per_cycle=1 bench_cycles=15138 bench_cpl_per_cycle=0.9646 synth_cells=1.3799e+05 die_area_um2=59201 core_area_um2=57062 cell_area_um2=23218 wire_length_um=1.2331e+06 power_mw=207.77 period_ns=0.94118 setup_slack_ns=0.001787 hold_slack_ns=0.008313 timed_endpoints=1.2148e+05 exceptions=12 excepted_endpoints=144 max_delays_ns=0.94
  SIGNOFF PASS asity_nto: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

The run wrote these figures to ``runs/signoff.csv`` (J1's for comparison):

================================  ==============  ==============
figure                            J1              K6
================================  ==============  ==============
completions per cycle (minpdu)    0.9646          0.9646
workload cycles                   15138           15138
receive beats per cycle           1               1
transmit beats per cycle          1               1
standard-cell area (um2)          23366.1         23217.8
core area (um2)                   57061.7         57061.7
die area (um2)                    59201.2         59201.2
endpoints under exceptions        144             144
exceptions                        12              12
worst hold slack (ns)             0.004527        0.008313
largest max delay (ns)            0.94            0.94
period (ns)                       0.941176        0.941176
power at TT (mW)                  206.726         207.769
worst setup slack (ns)            0.015631        0.001787
synthesized cells                 137991          137991
timed endpoints                   121476          121476
wire length (um)                  1.24603e+06     1.23308e+06
================================  ==============  ==============

The worst setup slack is that of the reset pins' 940 ps bound; the worst
``core_clk`` setup slack at SS is +21.7 ps (J1 +15.6 ps).


Worst paths
-----------

``scripts/signoff_paths.py`` on this run's reports (slack in ns, clock
arrivals at the registers' clock pins)::

  func setup at SS: +0.0018, net_rst_n (input, net_clk) to
    u_clocks/u_net_reset/u_stage2, the reset pins' 940 ps bound (set_max_delay)
  func setup at SS, core_clk group: +0.0217
  func hold at FF: +0.0083, u_tx_build/tail_q[278] to u_tx_build/tail_q[312],
    launch 0.1834, capture 0.2180
  shift setup at SS: +4.2788, scan_lockup_15_0 (latch, falling edge at 5.0)
    to u_tx_fifo/out_side_q[14], launch 5.4296, capture 10.3246
  shift hold at FF: +0.0083, the same pair as func hold, launch 0.2074,
    capture 0.2448

Insertion by segment
--------------------

From the project's clock report at SS on sign-off's parasitics, the path to
the latest ``core_clk`` sink (a macro clock pin), in ps without derates::

  core_clk_spine_buf          BUFx24_ASAP7_75t_L   in    6.1  out   34.9
  u_clocks/u_core_mux/u_cell  AO22x2_ASAP7_75t_L   in   67.6  out  108.1
  clkbuf_0__030446_           BUFx24_ASAP7_75t_L   in  108.5  out  141.4
  clkbuf_2_0_0__030446_       BUFx16f_ASAP7_75t_L  in  153.2  out  184.9
  clkbuf_3_1_0__030446_       BUFx16f_ASAP7_75t_L  in  191.0  out  224.6
  clkbuf_6_9__f__030446_      BUFx16f_ASAP7_75t_L  in  232.7  out  272.2
  macro_clock_buf_12          BUFx12_ASAP7_75t_L   in  284.1  out  330.6

That is 108.5 ps from the pin to the first branch (the plan allows 100) and
224.8 ps below it (250 allowed), 333.3 ps in all against 350.

Project reports
---------------

===========================  =====================================================
report                       result on K6
===========================  =====================================================
clock report                 every target met at SS, TT and FF: ``core_clk``
                             314.6 to 333.3 ps at SS, ``cfg_clk`` 387.2 to
                             394.3 ps, skew 18.8, 7.1, 28.1 ps, port spread 10.4,
                             1.2, 22.9 ps
hold report                  2.03% hold buffers (5,666 cells, 470.7 of 23,217.8
                             um2), SLVT 0%, every class met at every corner and
                             mode (``runs/hold_buffers.rpt``,
                             ``runs/hold_summary.rpt``)
scan shift simulation        16 chains of 1,826 shift through, after the fix of
                             e5cfb50 (below)
four-state reset check       no control output unknown, RTL and netlist
latency check                11 to 12 cycles from the FIFO read, ``workload`` and
                             ``mss`` pass
hand-off SDCs                both reproduce their sources' slacks within 1 ps
                             (func setup 1.787 ps, hold 30.192 ps at SS)
===========================  =====================================================

The scan shift simulation failed within ``make signoff`` on this commit: the
repair on K6 fed the ``scan_out`` gates of chains 12 to 14 from behind the
core clock mux's select inverter, which gives scan_mode back in its own
polarity, and the script followed buffers only. Commit e5cfb50 has it follow
inverter pairs too. Run on K6's DEF, all 16 chains then trace and shift, and
the bad-input case (two flops swapped in the chain order) is still refused.

make signoff repeated
---------------------

``make signoff SIGNOFF_JOBS=6`` in a fresh clone of d202355, whose flow
inputs are those of f64a939, rebuilt every stage from synthesis to the GDS
(09:41 to 10:05, four threads) and ran the sign-off command with
``--record`` from 10:36 to 12:55 (8,305 s), with the hand-off views and the
project's reports beside it. An earlier start of the command at 10:05 was
stopped after about 30 minutes, because the clone's folder held no copy of
the locked limits and the lock check read "nothing was compared"; the
second start had them and the lock check passed. ``make signoff`` ended
without an error, and the command with::

  SIGNOFF PASS asity_nto: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures it wrote to ``runs/signoff.csv`` equal the committed record byte
for byte. Its check lines (seconds from its start)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 81 s
  PASS  structure    7 of 7 items passed, 153 s
  PASS  placement    4 of 4 items passed, 167 s
  PASS  grid         7 of 7 items passed, 213 s
  PASS  bench        17 of 17 items passed, 214 s
  PASS  design       14 of 14 items passed, 216 s
  PASS  coverage     3 of 3 items passed, 317 s
  PASS  crossings    6 of 6 items passed, 424 s
  PASS  lvs          7 of 7 items passed, 1182 s
  PASS  equiv        6 of 6 items passed, 1237 s
  PASS  electrical   13 of 13 items passed, 2015 s
  PASS  parasitics   3 of 3 items passed, 2022 s
  PASS  slack        48 of 48 items passed, 2033 s
  PASS  corners      11 of 11 items passed, 2034 s
  PASS  macros       19 of 19 items passed, 2330 s
  PASS  power        4 of 4 items passed, 3432 s
  PASS  rtl          7 of 7 items passed, 3438 s
  PASS  gatesim      24 of 24 items passed, 3607 s
  PASS  ir           2 of 2 items passed, 3969 s
  PASS  routing      6 of 6 items passed, 4948 s
  PASS  drc          3 of 3 items passed, 5659 s
  PASS  mutants      2 of 2 items passed, 5904 s
  PASS  exceptions   3 of 3 items passed, 8268 s
  PASS  constrained  19 of 19 items passed, 8270 s
  PASS  clocks       16 of 16 items passed, 8270 s
  PASS  sdc          24 of 24 items passed, 8273 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared

Its notes are those of the record run. The project's reports beside it all
passed, and their figures equal the ones above and in the README: the clock
report (``core_clk`` 314.6 to 333.3 ps at SS, skew 18.8, 7.1 and 28.1 ps,
port spread 10.4, 1.2 and 22.9 ps), the hold report (2.03%, 5,666 cells,
470.7 um2, SLVT 0%; both reports equal ``runs/hold_buffers.rpt`` and
``runs/hold_summary.rpt`` but for the run name in their first line), the
scan shift simulation (16 chains of 1,826, each 1,843 bits checked, 0
wrong), the four-state reset check (14,574 samples, RTL and netlist), the
latency check (11 to 12 cycles) and both hand-off SDC checks. ``make
liberty-compare`` on that build afterwards (9 min 42 s) wrote the table of
the README's *Liberty against the block* figure for figure.

Run times
---------

=============================================  ===================
step                                           time
=============================================  ===================
synthesis to placement (fresh clone)           02:34 to 02:38
clock tree to GDS, after the two fixes         03:21 to 03:47
record run, six jobs                           03:47 to 06:11 (about 8,600 s)
project reports and hand-off, beside it        03:55 to about 04:55
release run, six jobs (next day)               06:43 to 08:56 (7,957 s)
fresh clone of f20c6cb, synthesis to GDS       06:49 to 07:11
fresh clone of d202355, synthesis to GDS       09:41 to 10:05 (third day)
repeat of make signoff, six jobs               10:36 to 12:55 (8,305 s)
project reports and hand-off, beside it        10:39 to 11:29
=============================================  ===================

Not run, or not met
-------------------

- The record run's ``make signoff`` ended with an error, because the scan
  shift script followed scan_mode through buffers only; the repeat at
  d202355 with the mended script passed (`make signoff repeated`_).
- The mutant check passes with survivors 9, 19 and 95. Mutant 95 acts only
  on a word that the design already closes, and mutants 9 and 19 are shown to
  change no port in the twelve runs only (``tb/README.rst``).
- The sign-off command's own notes: drc ran on 124 of the die's 620 windows,
  and 97,946 markers in 17 rules that stock blocks break too are not judged;
  the rtl check rests 342 of 90,850 compare points on 20,000 random cycles;
  the macros have typical views only, so their paths, power and IR drop are
  estimates.
- The Liberty views' setup and hold arcs carry the block's derates and no
  clock uncertainty (README, Liberty against the block, on K6), which the
  chip must allow for. Two ports differ from the block's own timing by up
  to 7.8 ps for a reason not found.
