Sign-off of run I3
==================

Run I3 (RTL b8bb58f, flow of 64dd4a1) went to the sign-off command in full, started at 13:35 with four
jobs and ``--record``::

    signoff run signoff/asity_nto.toml -j 4 --record

It ended at 16:28. The pending list it read still held the rows of B2 for shift hold, shift output hold and the port buffers,
so its slack and electrical checks failed only on those rows ("nothing fails under the pending row:
remove the row"). The rows were removed, and slack and electrical ran again on the same layout in a run of
their own (``--only slack,electrical --record``).

Checks of the full run
----------------------

The lines that the full run printed as each check ended (``runs/signoff_i3.txt`` holds them with
their notes). Times are seconds from the start of the run.

===========  ==============  =======  ===================================================================
check        result          time     note
===========  ==============  =======  ===================================================================
lock         PASS            0
size         PASS            70
design       PASS            132
placement    PASS            166
structure    PASS            168      2 latches, 18 constant outputs, 26 unread inputs, all listed
coverage     PASS            213
grid         PASS            228
crossings    PASS            440
bench        PASS            1889
lvs          PASS            2359     no LVS deck for asap7: metal and vias traced to the cells' pins
equiv        PASS            3385
electrical   FAIL, then      3391     failed only on the stale port-buffer row; PASS (13 of 13) in the
             PASS                     second run
parasitics   PASS            3402
slack        FAIL, then      3415     failed only on the two stale shift rows; PASS (48 of 48) in the
             PASS                     second run, setup +19.3 ps and hold +5.4 ps
corners      PASS            3415
power        PASS            4271
macros       PASS            5277
ir           FAIL            5601     VDD 4.14%, VSS 3.93% against 2%; see below
rtl          PASS            6220
gatesim      PASS            7461     the bench on the synthesized and the routed netlist
routing      PASS            7725
drc          PASS            9511     124 of 620 windows; no marker in a rule that stock blocks keep
mutants      PASS            10079    four survivors, listed in the testbench's known misses
exceptions   PASS            10135
clocks       FAIL            10137    clock-pin slew at TT 85.8 ps against 60 on 200 of 29,301 pins, in
                                      func and shift; port registers, insertion and skew items passed
constrained  PASS            10138
sdc          PASS            10140
goals        PASS            0        bench rx and tx beats per cycle 1 and 1, at least 1
record       N/A                      17 figures written to runs/signoff.csv
===========  ==============  =======  ===================================================================

frozen, rebuilt, antenna, levels and faults had nothing to judge (N/A): nothing is frozen, no view is
listed as rebuilt, the kit has no antenna rules, no macro is a hardened block, and no fault run is listed.
The run ended at 16:28 with ``SIGNOFF FAIL asity_nto (not signed off): 24 passed; failed: ir, slack,
clocks, electrical``; slack and electrical failed there only on the stale rows, and passed in their own
run. Its record holds 17 figures, among them 137,991 synthesized cells (as the command counts them),
23,527 um2 of cell area on a 59,201 um2 die, 1.24 m of wire, 206.2 mW, setup +19.3 ps and hold +5.4 ps.

Timing in sign-off's sessions
-----------------------------

=============  ===============  ==============
session        worst setup      worst hold
=============  ===============  ==============
func, SS       +19.3 ps         +24.9 ps
func, TT       +142.6 ps        +14.9 ps
func, FF       +209.0 ps        +5.4 ps
shift, SS      +4156 ps         +24.9 ps
shift, TT      +4312 ps         +14.9 ps
shift, FF      +4396 ps         +5.4 ps
=============  ===============  ==============

These are the smallest slacks in each session's ``setup.rpt`` and ``hold.rpt``; the worst hold is the
same path in both modes, a scan link. B2 missed shift hold by 134 ps at SS; I3 meets it, and shift
output hold and the port buffers, open on B2, pass.

IR drop
-------

The ir check reads 4.14% on VDD and 3.93% on VSS against 2%, both at the receive FIFO macro
``u_rx_fifo/g_bank[2]`` in the west column (8.4, 112.6 um); the transmit FIFO column beside it reads
about 3.2%, and the standard-cell rows far less. The workload power that the check draws is 0.206 W.
Each macro's power enters the grid only where the 0.12 um M5 straps at 5.4 um pitch cross its M4 pins.
The grid is not changed yet; it stays open in ``signoff/pending``.

DRC
---

The drc check passed (3 of 3 items) after 9,511 s. The deck ran on 124 of the die's 620 windows of
10 um, as the check draws them; 81,721 markers lie in 16 rules that stock blocks break too (the grid's via
arrays, ``V*.M*.AUX.2``, the cells' ``LIG``, ``GATE`` and ``M1`` rules, and ``M4`` and ``M5`` spacing),
which the check does not judge, and no marker lies in any other rule. The other 496 windows were not
checked in this run.

Clock-pin slew
--------------

The clocks check reads a clock-pin slew of 85.8 ps at TT against 60 ps on 200 of 29,301 pins, in both
modes. The worst pin, ``u_tx_fifo/u_sent_sync/stage1_q[0]/CLK``, is one of 47 registers on the
``core_clk`` leaf ``clknet_leaf_115``, a BUFx12 that also drives two ``fakeregfile_64x64`` clock pins
(read from I3's final DEF). After the tree is built, the flow hangs each macro clock pin within 20 um of a
register on that register's leaf, and the macros' pin capacitance slows those leaves. Giving such pins
leaf buffers of their own, as the flow already does beyond 20 um, has not been tried.

The project's reports on I3
---------------------------

All of them read sign-off's parasitics of this run.

- Clock report (``make clock-report``): ``core_clk`` insertion 353.9 to 407.4 ps at SS against 350,
  and its port registers 31.3 ps from their mean at SS against 30; skew 53.5, 8.1 and 33.6 ps; everything
  meets at TT and FF. With the project's own extraction the tree of run H read 220.7 to 262.2 ps at SS,
  so the two extractions differ on clock wires by about a half.
- Hold report (``make hold-report``): every class met in both modes at SS, TT and FF, worst +5.4 ps at
  FF (shift links); 10,015 hold buffers, 854.5 um2, 3.63% of the standard-cell area of 23,527 um2
  (159,461 cells); no SLVT cell; 55.7% utilization.
- Scan shift simulation (``make scan-sim``): every one of the 16 chains of 1,826 flops returned its
  pattern in the routed netlist.
- Four-state reset check (``make reset-xcheck``): no control output unknown after reset, on the RTL and
  on the synthesized netlist.

Excerpts of the sign-off report are in ``runs/signoff_i3.txt``, and the figures in ``runs/signoff.csv``, which the
full run wrote at its end.
