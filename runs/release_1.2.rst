Release 1.2
===========

Release 1.2 of ``asity_nto`` repairs six faults of release 1.1's RTL, folds
ECO 1's saturating error counters into the RTL and the testbench, and lays
the block out again from the RTL: layout L2. This record gives the repairs
with their tests, the layouts L1 and L2, and the sign-off runs on L2.

Repairs and their tests
-----------------------

Each repair has a test of the testbench that fails on release 1.1's RTL
(ECO 1's patch applied to release 1.0's RTL, a frozen copy) and passes on the
repaired RTL. The five tests run in both simulators; each was run with seeds
1 to 8 on release 1.1's RTL, where each failed every time.

.. list-table:: Repairs and their tests
   :header-rows: 1

   * - item
     - fault
     - commit
     - test
     - first error on release 1.1's RTL
   * - 1
     - receive hangs when a held completion is passed by 64 bursts
     - dfa476f
     - ``cpl_hold``
     - 2 completions still held 300 cycles after host_cpl_ready rose, with 100 bursts completed behind them and 0 owed a write response
   * - 2
     - a C2HData with CCCID 512 or more completes CCCID modulo 512
     - 53df94c
     - ``cccid_range``
     - SUCCESS entry for command 274 on conn 69, expected nothing
   * - 3
     - a core reset during the release of the FIFO handshake is not flushed
     - dfa476f
     - ``reset_handshake``
     - RX_BEATS 26 and RX_DROPPED 26 after a core reset of 6 cycles, expected 25 and 25; net_rx_ready high for 8 net_clk cycles
   * - 4
     - a cfg reset can apply a register write in part
     - dfa476f
     - ``make reset-paths``
     - 596 core_clk registers reached by cfg_rst_n through the cfg synchronizer
   * - 5
     - five host outputs not gated by the core reset
     - dfa476f
     - ``reset_ports``
     - host_bready is 1 0.001 ns after core_rst_n fell
   * - 6
     - receive reads 0.98 beat per cycle with connections in turn
     - 80d8e06
     - ``interleave_rate``
     - receive rate of 2 connections in turn, segments of 33 to 1460 bytes 0.9832, below 0.995

Item 4 cannot be shown in zero-delay simulation. The sign-off command's
crossing check stops at the reset synchronizers, so it does not see a
synchronizer's output reaching registers of another domain: with the reset
entry narrowed to the synchronizer flops (``to`` in
``signoff/asity_nto.toml``), its crossings check passed on a placed netlist
of release 1.1's RTL (6 of 6 items, ``--only crossings``). The project's
reset path check (``scripts/check_reset_paths.tcl``) stands in for it. It
follows each reset pin through combinational cells and asynchronous set and
clear arcs to every register, memory pin and port, finds each endpoint's
clock, and allows only what one of its 17 written rules allows. On the
synthesized netlist of release 1.1's RTL it fails with 1,192 endpoints: 596
``core_clk`` registers of the register block (``conn_cmd_*``, the 18
counters' clears, ``query_conn_q``) reached from ``cfg_rst_n`` through
``u_clocks/u_cfg_reset/u_stage2``, and the same 596 from ``core_rst_n``,
which the cfg synchronizer also takes. On the repaired RTL the only
``core_clk`` register that either reaches through the cfg synchronizer is
the first stage of ``u_csr/u_cfg_reset_core``. ``make reset-paths-case``
edits a netlist back to the old connection and must see the fault.

Item 6's repair holds a run's partial last host word in a store of 16
entries and merges it into the connection's next run. With it,
``interleave_rate`` reads 1.0000 in all four of its cases (2 and 16
connections, segments of 33 to 1,460 bytes and of 1,440 bytes), the workload
run's ``rx_beats_per_cycle`` 1.0000 (release 1.1 0.9756 in the four-state
simulator) and the minimum-PDU run's ``cpl_per_cycle`` 0.9662, as before.
Its first form failed static timing by 130.5 ps on the synthesized netlist
(ideal clocks); the eviction decision and the evicted word were then made
registers, after which every path from or to the store had at least +72 ps.

The testbench runs 17 tests in the sign-off command's twelve runs
(``+test=a,b`` runs tests in turn, each from a fresh reset). Its burst-end
check had to allow a burst that ends on a host word inside a receive beat
where the rest of the word is held. A first rule, which took a full receive
FIFO to mean that a run goes on, failed ``random`` seed 7 in the sign-off
command's coverage build (random initial state): a one-cycle gap in the FIFO
reads had ended the run, as the design intends. The rule now judges only
beats with 40 beats of one PDU before them and nothing at the ports that can
have held placement up. That costs the check most of its power against an
early burst close: a copy of the RTL that closes bursts at two words instead
of three fails 1 of the twelve runs, against 6 with the first rule.

Layouts
-------

=====  ========  ==================  =========  =========  ========  ===================
run    RTL       flow's setup WNS    hold WNS   overflow   DRC       die
=====  ========  ==================  =========  =========  ========  ===================
L1     53df94c   +5.6 ps             +0.4 ps    52         0         306.5 x 193.3 um
L2     80d8e06   +14.0 ps            +7.6 ps    172        0         330.9 x 209.0 um
L3     1b1fc51   +13.9 ps            +8.4 ps    42         0         330.8 x 209.0 um
=====  ========  ==================  =========  =========  ========  ===================

L1 is the repaired RTL without the store of held words, laid out while the
store was being retimed; it kept release 1.0's outline. L2 is the layout of
the record run below. L3 is the RTL with the completion-mark repair that
the record run's activity check led to (below). Each ran ``make gds`` from
synthesis with release 1.0's flow unchanged (four threads). The slack is the
flow's own figure after its ECO stage; overflow is the global router's count
at its end.

The record run on L2
--------------------

``make signoff SIGNOFF_JOBS=8`` ran in the working copy at commit 156e7b9,
with no uncommitted change and every stage up to date (the layout is that of
80d8e06; the later commits change the testbench and the pending list). Two
earlier starts were stopped: the first because the testbench changed under
it (the overlap test), the second because the project's reports started on
the first start's parasitics; the sign-off folder and the reports were
emptied before the third. The command started at 07:04 and had not ended
when the machine it ran on was shut down at about 09:40, with the clocks,
sdc, constrained, exceptions, routing, goals and record checks still to come.
Its report was lost with the machine, so the run has no verdict. The
figures below are from its log as it ran, read before the shutdown.

Checks that had ended: lock passed; size open (the cell ceiling, listed in
``signoff/pending``); bench 17 of 17; design, placement, structure, grid,
lvs, macros, electrical, parasitics, corners, drc and rtl (7 of 7) passed;
coverage 3 of 3; crossings 6 of 6; equiv 6 of 6; gatesim 24 of 24; slack 48
of 48; mutants 2 of 2, with survivors 10, 19 and 95. ``power`` and ``ir``
ended in error (below).

Timing at SS in ``func`` (``scripts/signoff_paths.py`` and the command's
reports): ``core_clk`` setup +16.1 ps, ``cfg_clk`` +175.6 ps, ``net_clk``
+72.2 ps, and the reset pins' 940 ps bound +8.9 ps (``net_rst_n`` into its
synchronizer); TT +135.1 ps and FF +197.6 ps on ``core_clk``. Hold +30.5,
+16.6 and +5.4 ps at SS, TT and FF in both modes; the worst hold path at FF
runs from ``u_delineate/r2_plen_large_q[4]`` to ``r2_data_next_q[44]``.

The ``power`` and ``ir`` checks did not measure: their activity run of the
workload on the routed netlist failed the testbench's completion check
("completion status 1 of conn 17 presented with 58663 of the 58679 payload
bytes ahead of it acknowledged"). The same run passed in ``gatesim``, whose
build orders the bench's processes otherwise and so draws other random
traffic. Tracing the activity run showed a design fault: a step queued a
completion in lane 0 while two words were held, and lane 1 of the same step
flushed two bytes of the next PDU as a burst. The held words leave after all
of a step's bursts, but the mark counted only the bursts before the
completion, so it was 71 where 72 was needed, and the completion was
presented in the cycle of the last held word's write response. In the
four-state simulator the RTL fails the workload run with seeds 18, 27, 45, 47
and 96 of 1 to 120. Commit 1b1fc51 repairs it (where any word is held, a
completion counts all of its step's bursts), and ``cpl_held`` (630bec5) fails
in 24 of its 36 rounds on 80d8e06's RTL and passes after the repair.

Project reports on L2, on the command's parasitics: hold report met in every
class, 9,568 hold buffers (784.3 um2, 2.70% of 29,040.4 um2), SLVT 0%,
utilization 55.8%; scan shift passed on 16 chains of 2,226; four-state reset
check passed on the RTL and the synthesized netlist; latency check 11 to 12
core cycles from the FIFO read (13 and 2 C2HData judged in ``workload`` and
``mss``), 14 to 15 from the net handshake; reset path check passed (17
rules). The clock report misses two targets:

=========  ======  =====================  ======  =========  ======  ==========
clock      corner  insertion (ps)         skew    port regs  spread  result
=========  ======  =====================  ======  =========  ======  ==========
core_clk   SS      356.0 to 385.6         29.5    1,905      19.7    over 350
cfg_clk    SS      398.8 to 406.9         8.0     95         0.4     met
net_clk    SS      244.9 to 294.6         49.7    1,236      44.1    over 30
net_clk    TT      185.1 to 226.0         40.9    1,236      36.7    over 30
net_clk    FF      151.1 to 187.2         36.2    1,236      32.5    over 30
=========  ======  =====================  ======  =========  ======  ==========

``core_clk`` runs 133.8 ps from the pin to the first branch and 251.8 ps
below it (K6: 108.5 and 224.8) in a die a tenth wider and taller. The latest
``net_clk`` port register is the read clock of ``u_tx_fifo/g_bank[0]``. No
change to the spine or the trees was tried in this release.

Checks on L3
------------

L3 has not been through sign-off at this commit.
