Macro grid and macro clock buffers (run J1)
===========================================

Sign-off of run I3 failed two checks, both at the macros. Static IR drop read 4.14% on VDD and 3.93% on
VSS against 2%, worst at the receive FIFO macros in the west column, and 200 clock pins read a slew
over 60 ps at the typical corner. Run J1 (RTL b8bb58f, flow of abc0121, testbench of 668fa16) changes
the grid over the macros, the two top straps and the way macro clock pins join the tree, and nothing
else.

IR drop
-------

Each macro's supply pins are M4 strips across its width, every 1.5 um on the 64x64 register files. The
core grid's M5 straps are 5.4 um apart, so a strip was crossed by one or two straps, and the whole
macro current (9.1 mW on each FIFO macro in sign-off's power) entered through those few vias and along
the thin strips. The two FIFO columns also sit at the die's west edge, where the M7, M8 and M9 straps
carry the current of eight such macros out of a 40 um wide strip of the core.

We judged grid changes with a solve of our own on the placed layout (``analyze_power_grid`` on the
rebuilt grid, macro powers as sign-off gave them on I3, the rest of the power spread over the cells by
area, sources along the M9 straps). That solve reads I3's grid worse than sign-off did, 5.29% against
4.14%, so only its ratios were used.

=====================================================  ===========  ===========
grid                                                   VDD drop     VSS drop
=====================================================  ===========  ===========
I3: core M5 straps over the macros                     5.29%        5.07%
macro grid, M5 at 1.08 um                              2.63%        3.12%
and M8, M9 at 10.8 um in place of 21.6                 1.78%        1.93%
macro grid at 0.54 um, M8, M9 at 10.8 um (J1)          1.50%        1.57%
and M7 at 5.4 um in place of 10.8                      1.30%        1.28%
=====================================================  ===========  ===========

J1 takes the fourth row. The macro grid (``flow/pdn.tcl``) puts M5 straps 0.54 um apart over each
macro, joined to its M4 pins and to the core grid's M6 straps, and the core grid's own M5 straps stop
at the macro halo. M8 and M9 carry no signals, so halving their pitch costs no routing. The last row
was not taken because it doubles the supply share of M7, a signal layer.

Clock-pin slew
--------------

A scratch timing session of I3 at the typical corner, with sign-off's parasitics, listed the clock pins
over 60 ps. All 200 were on four leaf nets, the four that also carried macro clock pins:

=========================  ===========  ==============  ==========
leaf net                   pins over    worst (ps)      macro pins
=========================  ===========  ==============  ==========
clknet_leaf_115            47           85.8            2
clknet_leaf_183            51           77.5            2
clknet_leaf_239            50           74.4            2
clknet_leaf_77             52           71.4            2
=========================  ===========  ==============  ==========

A macro clock pin loads 25 fF, as much as about 50 register clock pins, and the flow hung every macro
pin within 20 um of a register onto that register's leaf after the tree was built. In J1 every macro
clock pin gets a BUFx12 of its own beside it, fed from the net that feeds the nearest register's leaf
buffer (``flow/cts_post.tcl``), 23 buffers in all.

Flow results
------------

=================================  ============  ============
figure                             I3            J1
=================================  ============  ============
placed slack at SS                 +45.2 ps      +47.5 ps
router violations                  0             0
setup at the ECO's extraction      +12.0 ps      +9.5 ps
hold at the ECO's extraction       +2.7 ps       +3.3 ps
=================================  ============  ============

The placed slack is the CI placement check's: I3's on commit 3b510cc, and J1's on commit 8f31e3c,
whose flow up to placement is J1's.

In sign-off (``signoff_j1.rst``) the ir check reads 1.53% on VDD and 1.50% on VSS, still worst at the
FIFO macros in the west columns, and the clocks check reads a clock-pin slew of 32.1 ps at TT with no
pin over 60 ps. Setup at SS fell from +19.3 to +15.6 ps and hold at FF from +5.4 to +4.5 ps. The
project's clock report reads ``core_clk`` skew at SS of 29.1 ps, against 53.5 ps on I3, because the
macro clock pins are no longer the latest sinks. The solve of our own had predicted about 1.2% from its
1.50% and I3's ratio, so the ratio held only roughly.
