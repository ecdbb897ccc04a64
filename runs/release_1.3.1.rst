Release 1.3.1
=============

Release 1.3.1 of ``asity_nto`` mends the third cause of host words written
twice that release 1.3 left open, a run whose end placement saw with no
record behind it, and lays the block out again: layout L9. The first layout
of this RTL, L8, missed the plan's 30 ps limit on ``net_clk`` port
registers, and a change to the clock tree script mends that. The receive
rates of two commands a connection are still short of one beat per cycle.
This record gives the mend, the rates, the two layouts and the sign-off runs.

The mend
--------

Placement holds a run's partial last word only when the next record is of
another connection, since that record looks up the held flag before the
connection's next run comes. It took the next record from S1 alone. When S1
was empty, because S0 was waiting for a context bank, the run's word was
written at the end of the run and again by the connection's next run,
although delineation had kept the tail for it. Since commit bc1b54c
placement takes the record in S0 when S1 is empty. S1 fills only when S2
moves on, so that record still finds the flag.

A scratch copy of placement counted the partial words that a run's end
writes, over the first 150,000 cycles of each test (the copy and its prints
are not kept):

.. list-table:: Partial words written at a run's end
   :header-rows: 1

   * - where the run ends
     - ``turn_commands``, b001d75
     - ``turn_commands``, bc1b54c
     - ``turn_pair``, b001d75
     - ``turn_pair``, bc1b54c
   * - inside a PDU's first word
     - 303
     - 303
     - 3,378
     - 2,764
   * - at a PDU's end, not kept for the command's next C2HData
     - 210
     - 210
     - 10,422
     - 8,417
   * - inside a PDU's data, no record of another connection behind it
     - 5
     - 5
     - 601
     - 18

Commit b001d75 holds the RTL of release 1.3 (eb94007). Fewer words written
twice leave the W channel room for more beats, so ``turn_pair`` reads more
beats in the same cycles and meets more PDU ends, which the first two rows
count too. Of the 18 that remain, 13 carry no kept tail (delineation saw the
connection's next beat behind them), and behind the other 5 is no record yet
or one of the same connection.

All twelve sets of the sign-off command's testbench and random seeds 1 to 60
pass on bc1b54c in Verilator. Each test's receive latency figures there equal
release 1.3's, and only the count of C2HData that met contention in
``random +seed=7`` changed (152 against 158), since the bench's random draws
follow the build.

Receive rates that are still short
----------------------------------

.. list-table:: Lowest and highest of seven windows of 20,000 cycles, floor 0.9995
   :header-rows: 1

   * - test
     - simulator
     - release 1.3 (eb94007)
     - bc1b54c
   * - ``turn_commands``
     - Verilator
     - 0.9989 to 0.9996
     - 0.9989 to 0.9996
   * - ``turn_commands``
     - four-state
     - 0.9989 to 0.9997
     - 0.9989 to 0.9997
   * - ``turn_pair``
     - Verilator
     - 0.9835 to 0.9898
     - 0.9866 to 0.9912
   * - ``turn_pair``
     - four-state
     - 0.9753 to 0.9915
     - 0.9804 to 0.9927

The Verilator figures of both RTLs come from builds of the testbench of
b001d75, and release 1.3's record gives 0.9827 to 0.9929 for ``turn_pair``
on eb94007 from an earlier build, whose random draws differ. The four-state figures of eb94007 are release 1.3's,
and those of bc1b54c come from ``make rate-runs``.

The scratch copy also ran ``turn_pair``'s traffic on one connection, where
it reads 0.9999. In 120,000 cycles that traffic took 115,036 W beats on one
connection and 119,097 on two (bc1b54c). Of the difference, about 2,200
words come from runs that end inside a PDU's first word, which is written
at the end of the run for the latency bound, and about 2,300 from PDU ends
that one connection keeps open for the command's next C2HData in the same
run, while two connections in turn meet the next C2HData only in the
connection's next run. Neither can be mended within the limits (*Release
1.3*, Receive rates that are still short). Holding the first word until the
connection's next run would put the first burst three or more cycles after
the end of the run, over the latency bound that the first burst already
meets with no cycle to spare, and keeping a PDU's last word across the
header needs up to 31 bytes a connection beyond the stream tail.
``turn_commands`` writes 518 partial words at the ends of runs in 150,000
cycles, and its loss is in short stretches where the word queue is full: 98 cycles of
placement waiting on it, while the W channel carries 0.96 beat per cycle on
the average.

Layout L8
---------

L8 is the RTL of bc1b54c with the flow of release 1.3 (commit dcf19d2).
Synthesis gave 147,817 cells (31,819 registers, 29,332 um2). After the flow's
ECO stage its own figures were +14.1 ps setup and +8.6 ps hold. Its record
run was stopped after the project's clock report read:

::

  net_clk     1271     205.3     239.9      34.5       1236      30.8  MISS port spread over 30
  net_clk: earliest u_rx_fifo/side_q[40][2]$_DFFE_PP_/CLK, latest u_tx_fifo/g_bank[0].u_ram/u_macro/rclk, mean 209.1, farthest port register u_tx_fifo/g_bank[0].u_ram/u_macro/rclk

Every sign-off group that had ended by then had passed, timing in both
modes at every corner included. The ``net_clk`` registers sit at the
north-west, and their leaf buffers lie 128 to 144 um from the south edge,
while the receive and transmit FIFO banks run down the west edge to 37 um.
Each macro clock pin gets a buffer of its own beside it, fed from the net
that feeds the leaf buffer of the register nearest to it, and for the two
southern banks that net ran 84 um south to reach it. Its edge there was 66 ps
(against 38 ps at its driver), and the pins of banks 0 and 1 came 27.5 to
30.8 ps after the registers' mean. Larger buffers at the pin made it worse,
since they load the same long net (a scratch session on L8: 32.3 ps with
BUFx16f or BUFx24 at the farthest pin, 32.6 ps with BUFx24 driving the net).

Commit f677c65 lets the clock tree script time the tree once it is built:
a macro clock buffer whose pin comes more than 15 ps after the mean of its
clock's registers takes its clock from the net one level up. On this RTL it
moved six buffers (receive banks 0 to 2 and transmit banks 0 to 2, 19.6 to
25.1 ps late in the placement estimate), and the flow's repair after the
tree then sees the new arrivals.

Layout L9
---------

L9 is the RTL of bc1b54c with the flow of f677c65, and the layout of this
release. The core is 309.474 x 193.860 um and the die 313.794 x 198.180 um
(62,188 um2, goal 63,500). After the flow's ECO stage its own figures are
+25.7 ps setup and +7.3 ps hold, with 45 global-route edges over their
adjusted capacity and no DRC count at the end of routing.

Sign-off runs
-------------

The record run is ``make signoff SIGNOFF_JOBS=8`` at commit f677c65 with a
clean working copy and every stage built there (excerpt in
``signoff_l9.txt``). It ended ``SIGNOFF PASS asity_nto: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``, with the
lock check passing 3 of 3, and wrote 21 figures into ``signoff.csv``. The
project's reports on the run's parasitics all pass.

.. list-table:: L7 (release 1.3) against L9 (release 1.3.1), sign-off and the project's reports
   :header-rows: 1

   * - figure
     - L7
     - L9
   * - setup slack at SS, func (worst path)
     - +38.5 ps
     - +34.3 ps
   * - hold slack at FF, func and shift
     - +4.0 and +5.0 ps
     - +6.6 and +7.1 ps
   * - IR drop, VDD and VSS
     - 1.71% and 1.41%
     - 1.48% and 1.93%
   * - power at TT
     - 219.0 mW
     - 218.3 mW
   * - die area
     - 62,561 um2
     - 62,188 um2
   * - cells in synthesis, in all
     - 149,026
     - 147,804
   * - hold buffers
     - 2.23% (6,917 cells)
     - 1.56% (4,773 cells)
   * - SLVT cells
     - 2.59% (4,431)
     - 3.59% (5,990)
   * - ``core_clk`` insertion at SS
     - 288.1 to 309.6 ps
     - 278.7 to 297.9 ps
   * - ``net_clk`` port registers around their mean at SS
     - 13.7 ps
     - 13.3 ps
   * - scan chains
     - 16 of 1,982
     - 16 of 1,982
   * - receive latency from the FIFO read
     - 11 to 12 (43 C2HData)
     - 11 to 12 (43 C2HData)
   * - mutant survivors
     - 10, 19, 95
     - 10, 19, 95

The worst setup path at SS runs from the transmit builder's capsule count
strobe to a counter register of the register block, and the worst hold
path at FF in func from ``net_tx_ready`` to the transmit FIFO's Gray
pointer, in shift between two delineation registers through a scan input.
The drop on VSS, 1.93% against the limit of 2%, is worst at the port buffer
of ``net_rx_data[190]`` at the west edge (2.5, 35.1 um), which the ECO
stage added after its hold repair.

The release run is ``make release SIGNOFF_JOBS=8`` on commit a5f435b (tag
``v1.3.1``) with every stage up to date. It ended ``SIGNOFF PASS asity_nto:
29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with
the lock check passing 3 of 3 and the record check 23 of 23 against
``signoff.csv`` (log lines in ``signoff_l9.txt``). A clean-clone CI run on
that commit gave 8 passed, 0 failed, with ``rate-runs`` open.

What failed or went unchecked
-----------------------------

- L8's record run was stopped, so only the groups that had ended were judged
  on it. The exceptions, constrained, clocks, sdc, goals and record groups
  were not.
- The counts of partial words come from scratch prints, not from a kept
  check, and the mend has no test of its own: ``turn_pair``'s figure shows
  it, and that test still fails.
- ``turn_commands`` and ``turn_pair`` still fail (above).
