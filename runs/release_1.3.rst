Release 1.3
===========

Release 1.3 of ``asity_nto`` makes two repairs of release 1.2's receive side,
each with a test of the testbench, and lays the block out again from the RTL:
layout L7. A third shortfall, host words written twice where a connection's
run ends between two PDUs of one command, is not mended, and the two tests
that show it fail. This record gives the repairs with their tests, the rates
that are still short and why, layout L7, and its sign-off runs.

Repairs and their tests
-----------------------

Both repairs are in commit eb94007. Each test fails on release 1.2's RTL
(commit d4a5e62) in Verilator and in the four-state simulator.

.. list-table:: Repairs and their tests
   :header-rows: 1

   * - fault
     - test
     - release 1.2 (d4a5e62)
     - release 1.3 (eb94007)
   * - A cycle without a read between two beats of a run (placement waiting
       on the W channel) made delineation skip the run's tail, so the run's
       partial last word was written, and written again by the next run
     - ``turn_commands`` (64 connections, two commands each, 8,000-byte
       C2HData in 64-byte segments)
     - 0.9978 to 0.9990
     - 0.9988 to 0.9995, still below 0.9995 (below)
   * - A PDU whose header came in the record before its data had its first
       host word held, so the first burst waited for the connection's next
       run
     - ``first_burst`` (28 PDUs whose run ends inside the first word)
     - first AW 415 to 418 core cycles after the net handshake
     - 15 to 16 cycles (limit 20), 12 from the FIFO read (limit 12)

Delineation wrote a run's tail at the run's last beat only when the beat
ahead of it was exactly one stage ahead. It now compares with the last beat
that left stage 4, however long ago, since the interface counts runs in the
order the beats are read. A resumed pass after a replay is not taken as a
run's end, as before, because its first pass is. Placement took a word as a
PDU's first only when the PDU's header came in the same record. Delineation
now marks the segment that holds a PDU's first data byte, and placement
never holds that word, so it is written at the end of its run, as the
latency bound needs.

To see where W beats go, a scratch copy of placement printed every partial
word that a run's end writes. In ``turn_commands`` (seven windows and their
set-up), the words written at a run's end inside a PDU's data with no saved
bytes fell from 93 on d4a5e62 to none, and in ``turn_pair`` from 431 to
none. The copy and its prints are not kept.

Receive rates that are still short
----------------------------------

``turn_commands`` and ``turn_pair`` (two connections, two commands each,
200- to 400-byte C2HData in 64-byte segments) fail their floor of 0.9995 on
eb94007:

.. list-table:: Lowest and highest of seven windows of 20,000 cycles
   :header-rows: 1

   * - test
     - simulator
     - d4a5e62
     - eb94007
   * - ``turn_commands``
     - Verilator
     - 0.9978 to 0.9990
     - 0.9988 to 0.9995
   * - ``turn_commands``
     - four-state
     - 0.9977 to 0.9993
     - 0.9989 to 0.9997
   * - ``turn_pair``
     - Verilator
     - 0.9800 to 0.9916
     - 0.9827 to 0.9929
   * - ``turn_pair``
     - four-state
     - 0.9699 to 0.9897
     - 0.9753 to 0.9915

The same traffic on one connection reads 1.0000 in scratch copies of the
testbench, so the W channel has room for the payload, and the loss is in
host words that are written twice where a run ends. The scratch copy of
placement counted these partial words written at a run's end on eb94007:

.. list-table:: Partial words written at a run's end, whole run of each test
   :header-rows: 1

   * - where the run ends
     - ``turn_commands``
     - ``turn_pair``
   * - inside a PDU's first word
     - 303
     - 3,339
   * - at a PDU's end, another connection next
     - 0
     - 6,581
   * - inside a PDU's data, no record behind it yet
     - 6
     - 566

A PDU's first word is written at the end of its run for the latency bound,
and the connection's next run writes the rest of it. Where the run ends at a
PDU's end and the command's next C2HData goes on inside that word, the next
run writes the word again, which the interface now lists among the cases that
read less (*Asity-NTO interface*, Throughput and latency). Keeping that word
needs the PDU's last bytes at the connection's next run, but the slot's 31
stream bytes then end with the digest and the header between the two PDUs.
Up to 31 more bytes for each of 256 connections, 7.9 KB, would not fit: the
size ceiling of 150,000 leaves about 2,000 cells, and release 1.2's store of 16 words
took 33,000. A placement that finds no record of the connection behind a
word also ends its run there (the third row), which a wait of a cycle would
cover at the cost of latency.

The two tests stay in the testbench and run outside the sign-off command's
twelve sets, in ``make rate-runs``, which CI runs and reports as open while
``signoff/pending`` lists it.

Layout L7
---------

L7 is the RTL of eb94007 with release 1.2's flow (commit dcf19d2), in an
outline sized for its netlist. Synthesis gives 149,026 cells (31,819
registers, 29,525 um2), 734 fewer than release 1.2's RTL. The core is
310.5 x 194.4 um and the die 314.820 x 198.720 um (62,561 um2, goal
63,500). The placement repair leaves +50.7 ps of setup slack before the
tree, and after the flow's ECO stage its own figures are +28.3 ps setup and
+4.2 ps hold, with 156 global-route edges over their adjusted capacity and
no DRC count at the end of routing.

Sign-off runs
-------------

The record run is ``make signoff SIGNOFF_JOBS=8`` in a working copy of
commit 766099e with every stage up to date (excerpt in ``signoff_l7.txt``).
It ended ``SIGNOFF PASS asity_nto: 27 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults, record`` and wrote 21 figures into
``signoff.csv``. The lock was not applicable because that copy had no lock
beside it; ``signoff run signoff/asity_nto.toml --only lock`` in the same
copy with the lock beside it then passed 3 of 3. The project's reports on
the run's parasitics all pass.

.. list-table:: L6 (release 1.2) against L7 (release 1.3), sign-off and the project's reports
   :header-rows: 1

   * - figure
     - L6
     - L7
   * - setup slack at SS, func (worst path)
     - +8.3 ps
     - +38.5 ps
   * - hold slack at FF, func and shift
     - +7.1 and +7.1 ps
     - +4.0 and +5.0 ps
   * - IR drop, VDD and VSS
     - 1.53% and 1.62%
     - 1.71% and 1.41%
   * - power at TT
     - 217.3 mW
     - 219.0 mW
   * - die area
     - 62,625 um2
     - 62,561 um2
   * - cells in synthesis, in all
     - 149,760
     - 149,026
   * - hold buffers
     - 2.71% (8,198 cells)
     - 2.23% (6,917 cells)
   * - SLVT cells
     - 1.78% (3,048)
     - 2.59% (4,431)
   * - ``core_clk`` insertion at SS
     - 279.5 to 299.8 ps
     - 288.1 to 309.6 ps
   * - ``net_clk`` port registers around their mean at SS
     - 27.9 ps
     - 13.7 ps
   * - scan chains
     - 16 of 1,980
     - 16 of 1,982
   * - receive latency from the FIFO read
     - 11 to 12 (15 C2HData)
     - 11 to 12 (43 C2HData, ``first_burst`` added)
   * - mutant survivors
     - 10, 19, 95
     - 10, 19, 95

The worst setup path at SS runs inside delineation, from ``lane_self_q[0]``
to ``replay_count_q[1]``. The worst hold path at FF in func is from
``net_rx_data[222]`` to a receive FIFO macro's write data, and in shift
between two header registers of delineation through a scan input.

The release run is ``make release SIGNOFF_JOBS=8`` on commit d2fe189 (tag
``v1.3``) from an empty build. It rebuilt L7 from synthesis and ended
``SIGNOFF PASS asity_nto: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``, with the lock check passing 3 of 3 and the record
check 23 of 23 against ``signoff.csv``, whose figures it repeated (log lines
in ``signoff_l7.txt``). A clean-clone CI run on that commit gave 8 passed,
0 failed, with ``rate-runs`` open.

What failed or went unchecked
-----------------------------

- The placement check read two of L7's scan chains as broken: the placement
  repair drives two scan inputs through a CKINVDCx20 and through eight
  levels of buffers and inverters, which its walk did not follow. Commit
  766099e takes CKINVDC cells as inverters and follows 16 levels, and every
  chain then has 1,982 flops. The scan shift simulation on the routed
  netlist is the functional check.
- The counts of partial words come from scratch prints, not from a kept
  check.
