Release 1.1
===========

Release 1.1 of ``asity_nto`` is ECO 1 on release 1.0: layout E2, which is
K6 with the 418 gates of the saturating error counters (``runs/eco1.rst``).
It is tagged ``v1.1``, and its RTL patch, layout script and sign-off
configuration are those of commit 2fa6822, where the record run was made.
It is not signed off. One
check of its sign-off configuration, ``equiv``, stays open as a fault of
the sign-off command, and the release run was therefore not made.

The record run
--------------

``make signoff SIGNOFF_JOBS=8`` ran in a fresh clone. The clone was made at
commit c1f6288 and built K6 to the GDS there, whose DEF had SHA-1
6dfb043f49bb7c037a5c52745d2625575ebf75a1, release 1.0's. It was then brought
to commit 2fa6822, and ``make eco`` applied the ECO. ``make signoff`` checked
K6's DEF again, found ECO 1's layout and netlist up to date, and ran the
sign-off command on ``signoff/asity_nto_eco1.toml`` in full with eight jobs
and ``--record``, and beside it the project's reports and the hand-off views
on the command's parasitics. The commits between c1f6288 and 2fa6822 change
ECO 1's layout script, the view comparison and documents, none of which K6's
stages read. The ECO's DEF in the clone equalled the one built in the working
copy byte for byte (SHA-1 ea18f263...).

Verdict
-------

The command ran from 18:31 to 21:26 (10,466 s, eight jobs) and ended with::

  SIGNOFF FAIL asity_nto_eco1: 28 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults, record

and wrote its 17 figures to ``runs/signoff.csv`` under ``asity_nto_eco1``.
``signoff/pending`` was still empty at that commit; with the "tool:" row on
``equiv`` that followed, the same result reads as open, not failed. ``make
signoff`` ended with an error, since the command failed; every project report
beside it passed. A release run (``make release``) was not made, because the
release bars allow no open item.

The command's lines as each check ended (seconds from its start), with the
notes left out but for the failing one::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  size         2 of 2 items passed, 149 s
  PASS  bench        17 of 17 items passed, 172 s
  PASS  placement    4 of 4 items passed, 226 s
  PASS  structure    7 of 7 items passed, 232 s
  PASS  design       14 of 14 items passed, 251 s
  PASS  grid         7 of 7 items passed, 274 s
  PASS  coverage     3 of 3 items passed, 369 s
  PASS  crossings    6 of 6 items passed, 571 s
  PASS  frozen       6 of 6 items passed, 1288 s
  PASS  lvs          7 of 7 items passed, 1934 s
  PASS  electrical   13 of 13 items passed, 2836 s
  PASS  parasitics   3 of 3 items passed, 2849 s
  PASS  slack        48 of 48 items passed, 2865 s
  PASS  corners      11 of 11 items passed, 2867 s
  PASS  macros       19 of 19 items passed, 3768 s
  ERROR equiv        5 of 6 items passed, 3775 s
          error registers: 274 of 29299 registers' next states are undecided: ...
  PASS  gatesim      24 of 24 items passed, 3880 s
  PASS  power        4 of 4 items passed, 4766 s
  PASS  rtl          7 of 7 items passed, 5014 s
          note: not a full proof: 342 of 90850 compare points rest on 20000 random cycles
  PASS  drc          3 of 3 items passed, 5418 s
          note: the deck ran on 124 of the die's 620 windows; --seed draws others
  PASS  ir           2 of 2 items passed, 5590 s
  PASS  mutants      2 of 2 items passed, 5810 s
  PASS  routing      6 of 6 items passed, 5947 s
  PASS  exceptions   3 of 3 items passed, 10462 s
  PASS  constrained  19 of 19 items passed, 10463 s
  PASS  clocks       16 of 16 items passed, 10464 s
  PASS  sdc          24 of 24 items passed, 10466 s
  PASS  goals        6 of 6 items passed, 0 s

The other notes are those of release 1.0's record run, the mutants' survivors
9, 19 and 95 among them. ``runs/eco1.rst`` gives the ``equiv`` finding and
what stands in for it.

Figures
-------

The 17 figures of the record (K6 from release 1.0's record run):

================================  ==============  ==============
figure                            K6              E2
================================  ==============  ==============
completions per cycle (minpdu)    0.9646          0.9646
workload cycles                   15138           15138
receive beats per cycle           1               1
transmit beats per cycle          1               1
standard-cell area (um2)          23217.8         23257.4
core area (um2)                   57061.7         57061.7
die area (um2)                    59201.2         59201.2
endpoints under exceptions        144             144
exceptions                        12              12
worst hold slack (ns)             0.008313        0.008313
largest max delay (ns)            0.94            0.94
period (ns)                       0.941176        0.941176
power at TT (mW)                  207.769         207.771
worst setup slack (ns)            0.001787        0.001787
synthesized cells                 137991          138357
timed endpoints                   121476          121476
wire length (um)                  1.23308e+06     1.23525e+06
================================  ==============  ==============

Static IR drop is 1.53% on VDD and 1.50% on VSS, as on K6. The synthesized
cells are those of the patched RTL's synthesis as the command counts them.

Function checks on the final testbench
--------------------------------------

The testbench patch gained stimulus after the record run (commits 85d37f3
and ec7c8c1). ``signoff run signoff/asity_nto_eco1.toml -j 8 --only
lock,design,bench,coverage,gatesim,mutants`` on the final patch passed every
one of them: bench 17 of 17, coverage 3 of 3, gatesim 24 of 24 and mutants 2
of 2 (1,554 s), with the figures unchanged and the same survivors 9, 19 and
95. The layout checks do not read the testbench.

The testbench patch of that run is commit 2fa6822's. Two later changes add
stimulus (``tb/README.rst``, "Mutant draws of other seeds"), and the
function checks were run again on them (below).

Project reports
---------------

Beside the command, on its parasitics of E2, every report passed:

- clock report: every target at every corner, ``core_clk`` 314.6 to
  333.3 ps at SS against 350;
- hold report: every class met, hold buffers 2.02% of standard-cell area;
- scan shift simulation: 16 chains of 1,826, 1,843 bits each, 0 wrong;
- four-state reset check on the patched RTL and its netlist;
- latency check, 11 to 12 core cycles;
- hand-off views, with both SDC checks (``func``: worst setup 1.787 ps and
  hold 30.192 ps, equal to their source within 1 ps; ``shift``: 4278.762
  and 30.192 ps).

Run times
---------

=====================================  ==========================  ==============
step                                   where                       wall time
=====================================  ==========================  ==============
K6 from synthesis to the GDS           ``make gds``, four threads  about 23 min
ECO 1 (sources, synthesis, layout)     ``make eco``, four threads  3 min 4 s
sign-off command, ``--record``         eight jobs                  10,466 s
function checks on the final patch     eight jobs                  1,554 s
=====================================  ==========================  ==============

The sign-off run shared the machine with the CI run, the equivalence
checker's run and the other seeds' runs, which slowed its single-threaded
exception, constraint and SDC checks: they ended at 10,462 s against 8,589 s
in release 1.0's record run.

Not run or not met
------------------

- ``equiv`` on ECO 1's configuration: undecided on 274 digest registers, a
  "tool:" row in ``signoff/pending`` (``runs/eco1.rst``, "Equivalence").
- The release run (``--release``), since an item is open.
- The mutant check with seed 2 on the final testbench. Seed 3's passed there
  (28 of 30 and 16 of 20). The survivors of both seeds that have no test or
  only an argument are listed in ``tb/README.rst``.
