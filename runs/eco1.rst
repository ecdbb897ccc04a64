ECO 1: saturating error counters
================================

ECO 1 makes the eight error counters of the register block stop at
0xFFFFFFFF instead of wrapping (*Asity-NTO interface*, section "Registers").
It is a functional change made on release 1.0's routed database, layout K6,
so that release 1.0's RTL, testbench and scripts stay as they are and ``make``
still rebuilds K6 byte for byte (DEF SHA-1 6dfb043f49bb7c037a5c52745d2625575ebf75a1,
which ``make signoff`` checks before it applies the ECO). The layouts are E1,
the first try, and E2, the one kept.

The change
----------

The RTL patch (``eco/rtl.patch``) touches ``nto_csr`` alone. Each counter's
sum is taken 33 bits wide, and a saturating counter whose sum carries out
takes 0xFFFFFFFF unless a write clears it in that cycle. The read path, which
adds the sampled count and its pending increment on the ``cfg_clk`` side,
saturates the same way when a saturating counter is selected. No register is
added. The testbench patch (``eco/tb.patch``) makes the model follow the
rule, checks the rule at start-up, and adds stimulus that gives
``RX_PDU_ERR`` two events in one cycle (``tb/README.rst``, "Release 1.1").
``make eco-proof`` proves the rule on the patched register block from any
register state and shows it failing on release 1.0's block on exactly the
eight error counters.

The patch
---------

``eco/layout.tcl`` builds the patch from register names on K6's final
database. Each of the 288 D pins of the eight counters and of ``rdata_q``
gets an OR2 (LVT, since it lengthens the counters' own setup paths) with a
saturate term, which is the carry out of the register's sum, the write clear
and the reset, built from the registers' QN outputs:

==========================  =====  ==========================================
cell                        count  use
==========================  =====  ==========================================
OR2x2_ASAP7_75t_L             288  into each D pin
OR4x1_ASAP7_75t_R              87  all-ones trees of the counts and read word
OR2x2_ASAP7_75t_R              16  write clear of each counter, low carries
NOR3x1_ASAP7_75t_R              9  carry out of each sum
AND3x4_ASAP7_75t_R              9  the nine saturate nets, 32 loads each
MAJx2_ASAP7_75t_R               4  carry of the low two bits (2-bit sums)
AND4x1, NAND2x1, INVx1          5  read select, write apply, reset
==========================  =====  ==========================================

The estimate made before the edit was 432 cells, 414 gates and up to two
buffers on each of the nine saturate nets; the configuration's goals allow
twice that added and none removed. No buffer was needed. The cells went into
free sites near their loads with every other cell locked: all 191,243 fill
cells were taken out, the new cells legalized (3 of them moved over 12 rows,
by up to 3.5 um), and the sites refilled (191,244 fill cells). The 1,029 nets
at the new cells lost their wires and were routed again by incremental global
route and detailed route, which ended with no violation after three passes
(34, 9, 0) and took 3 s. The whole script runs in about 2 minutes on four
threads.

E1, the first try, had 414 cells. Its carry for the three 2-bit counters and
the read path took bits 31 to 1 and an increment of at most 2. The
equivalence check found 96 count bits of counters 3 to 5 and all 32
``rdata_q`` bits different from the resynthesized netlist: the check takes
the increment registers over their whole range, and 0xFFFFFFFD plus 3 carries
out in the RTL's 33-bit sum. E2 takes bits 31 to 2 and the majority of bit 1
of each with the carry of bit 0, four more cells. The RTL's sources never
give 3, so E1 would have behaved the same in use, but it was not equal to the
RTL.

Frozen figures
--------------

From the record run's ``frozen`` check against K6's final DEF (ports, pins,
pin order, outline, clock tree and placement kept, 6 of 6 items passed):

=================  ======  ======
figure             E2      goal
=================  ======  ======
cells added        418     <= 864
cells removed      0       0
cells resized      0
cells moved        0       0
nets rerouted      1,045
=================  ======  ======

Compared DEF against DEF, 627 of the release's nets have other wiring: 611
that gained or lost a pin, and 16 neighbours that the detailed router moved
aside. None of them is a clock net.

Timing before and after
-----------------------

Sign-off's slack check at every corner in both modes, K6 from its record run
and E2 from ECO 1's (slack in ps)::

  corner  mode   setup K6   setup E2   hold K6   hold E2
  SS      func       +1.8       +1.8     +30.2     +30.2
  TT      func     +118.2     +118.2     +17.9     +17.9
  FF      func     +183.8     +183.8      +8.3      +8.3
  SS      shift   +4278.8    +4278.8     +30.2     +30.2
  TT      shift   +4409.7    +4409.7     +17.9     +17.9
  FF      shift   +4480.1    +4480.1      +8.3      +8.3

The worst setup path at SS is the reset pins' 940 ps bound in both, and the
worst hold paths are the release's (``u_tx_build/tail_q[278]`` to
``tail_q[312]`` at FF, by ``scripts/signoff_paths.py``). By clock at SS,
``core_clk`` meets by 21.9 ps (K6 21.7), ``net_clk`` by 105.1 ps (the same)
and ``cfg_clk`` by 142.5 ps (K6 172.5): the read data's saturation adds to
the ``cfg_clk`` paths from the read word to ``rdata_q``. The counters' paths
are not the worst: in the script's session on the router's extraction
the worst counter path through a new OR2 met by 18.5 ps at SS, and the read
data's by 125.2 ps.

The project's hold report on sign-off's parasitics of E2 meets in every
class. Every figure equals K6's (``runs/hold_summary.rpt``) but the
``core-to-cfg`` class, whose worst paths end at ``rdata_q`` through the new
gates: +62.2, +38.1 and +25.5 ps at SS, TT and FF against +33.0, +20.0 and
+12.0. Hold buffers are 5,666 cells and 470.7 um2 as before, now 2.02% of
23,257.4 um2 of standard cells (K6 2.03% of 23,217.8).

Clock trees
-----------

The project's clock report on sign-off's parasitics of E2 gives, at SS,
``core_clk`` 314.6 to 333.3 ps (skew 18.8, port spread 10.4), ``cfg_clk``
387.3 to 394.4 ps (7.1, 1.2) and ``net_clk`` 248.8 to 276.9 ps (28.1, 22.9),
and meets at every corner. Both layouts were also timed by the same script
with the routing extracted in its own session (``make clock-report`` on each
DEF). Insertion, skew and port spread then differ by at most 0.2 ps at any
corner, 0.1 ps for ``core_clk`` and ``net_clk``::

  K6  SS cfg_clk       97     387.2     394.3       7.1         95       1.2  met
  E2  SS cfg_clk       97     387.3     394.4       7.1         95       1.2  met
  K6  TT core_clk   27945     242.6     259.2      16.6       1905      10.8  met
  E2  TT core_clk   27945     242.7     259.2      16.5       1905      10.8  met

No clock net has other wiring in E2's DEF, and the tree's cells, places and
sinks are K6's (the ``frozen`` check).

Other reports
-------------

On E2, beside the record run: the scan shift simulation passes on all 16
chains of 1,826, the four-state reset check finds no unknown control output
on the patched RTL or its synthesized netlist (14,574 samples each), and the
latency check judges 15 C2HData at 11 to 12 core cycles. ``make handoff``
wrote the views of E2 and both hand-off SDCs passed their checks.

Equivalence
-----------

``files.synth`` of ECO 1's configuration is the patched RTL synthesized by
the release's script (138,370 cells). Against it, the first try E1 failed
``equiv`` on the 128 registers of its wrong carry, and showed the checker
working on the patch. On E2 the record run's ``equiv`` ends with an error
after 3,775 s: 274 of 29,299 registers are undecided, and no register
differs::

  ERROR equiv        5 of 6 items passed, 3775 s
          error registers: 274 of 29299 registers' next states are undecided:
          u_delineate.g_header[0].g_digest.u_hdr_digest.difference_q[10], ...

All 274 are CRC digest registers that the ECO does not touch: 122
``u_delineate.u_data_digest.terms_a_q``, 30 ``value_a_q``, 9
``start_b_q``, 17 ``difference_q`` of the two header digests, and 32 each of
``u_tx_build.u_digest`` ``data_digest``, ``header_digest`` and ``state_q``.
Synthesis is flat, so the patched RTL's run builds those XOR trees otherwise
than release 1.0's run did, and the check's SAT sweep ends at its conflict
limit (50,000) with them open. The same digest logic is what the ``rtl``
check rests on random cycles in both releases. The 288 registers of the
patch are among those proved. This is a fault of the command on this design,
and it stands in ``signoff/pending`` as a "tool:" row.

In its place stand:

- the command's ``rtl`` check, which passes on E2: the routed netlist
  against the patched RTL, all but 342 of 90,850 compare points proved, and
  those 342, the digest registers as in release 1.0, on 64 random runs of
  20,000 cycles;
- the property proof of the counter rule on the patched register block
  (``make eco-proof``), which fails on release 1.0's block.

The team's own equivalence checker, run on E2's routed netlist against the
patched RTL with release 1.0's synthesis stages as hints (``make
eco-equiv``), ended INCONCLUSIVE after 3,148 s of its 3,600 s budget, so it
does not stand in.

Review coverage
---------------

The sign-off command draws its DRC windows and its mutants with a seed. The
record run used the default, whose DRC ran on 124 of 620 windows and passed,
and whose mutants are release 1.0's draw (survivors 9, 19 and 95). Two other
seeds were run on E2 with ``--only``:

- drc, seed 2 (``--only drc --seed 2``, two jobs, 5,274 s): passed, 0
  violations on another 124 of the 620 windows, with 99,272 markers in 15
  rules that stock blocks break too (the default draw's run: 97,975 in 17);
- drc, seed 3 (six jobs, 1,867 s): passed, 0 violations, with 100,091
  markers in 17 stock rules;

- mutants, seed 2 (``--only mutants --seed 2``, four jobs, 2,403 s): passed,
  with survivors 4, 15, 18, 30 and 106 of the draw;
- mutants, seed 3 (the same, 1,949 s): failed the all-modules bar with 25 of
  30 caught (26 needed), with survivors 0, 3, 11, 16 and 23 over all modules
  and 91, 101, 102, 106 and 108 in control logic.

Both ran with the testbench patch of the record run. None of their mutants
lies in the lines that ECO 1 changes. The testbench patch then gained
stimulus that catches seed 2's survivor 18 and seed 3's 11, 16, 23 and 106,
each shown on a copy of the RTL with the mutant applied by hand. Seed 3's
check, run again on the final testbench (six jobs, 1,492 s), then passed:
28 of 30 caught over all modules and 16 of 20 in control logic. Seed 2's 4, 15, 30 and 106 and
seed 3's 0, 3 and 108 are argued to change no output, and seed 3's 91, 101
and 102 have no test (``tb/README.rst``, "Mutant draws of other seeds"). The
mutant check with seed 2 was not run again on the final testbench.

Which of the 620 windows each draw took was not mapped onto the die, so
whether a drawn window covers the new cells is not known.

Power and drop
--------------

From the record run: 207.8 mW at TT on the workload (K6 207.8; the macros'
share of 129.6 mW is an estimate, since they have typical views only), and
static drop of 1.53% on VDD and 1.50% on VSS, as on K6. The standard-cell
area grows by 39.6 um2 to 23,257.4 um2, and the wire length by 2,170 um to
1,235,250 um.

Run times
---------

- ``make eco-synth``: 54 s (four threads).
- ``eco/layout.tcl`` to the final database, then the DEF, netlist and GDS:
  2 min 9 s in the working copy, 3 min 4 s for all of ``make eco`` in the
  clean clone.
- The sign-off command's checks on E2 in ``--only`` runs, four jobs:
  ``frozen`` 458 to 648 s, ``equiv`` and ``rtl`` 2,295 and 2,192 s,
  ``slack`` 2,038 s.
- The full record run: 10,466 s at eight jobs (``runs/release_1.1.rst``).

Not run
-------

- A release run (``--release``) on E2, since ``equiv`` is open.
- The mutant check with seed 2 on the final testbench.
