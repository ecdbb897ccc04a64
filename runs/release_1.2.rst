Release 1.2
===========

Release 1.2 of ``asity_nto`` repairs five faults of release 1.1's RTL, folds
ECO 1's saturating error counters into the RTL and the testbench, mends
receive so that it reads one beat per cycle with connections in turn, and
lays the block out again from the RTL: layout L6. A first mend, a store of 16
held words, broke the size ceiling and the die-area goal and was taken out
again (L2 to L4), and L5 is the layout without it. The mend that stands
holds each connection's partial host word in the stream bytes that
delineation already keeps, within the ceiling and the die-area goal, which
the limits raised to 63,500 um2 for a netlist at the ceiling. This record
gives the repairs with their tests, the receive rate with connections in
turn, the layouts L1 to L6, the sign-off runs on L2 to L6 with the release
run on L6, a trial of the clock paths in SLVT (T1), which L4 to L6 take onto
the main line, and a trial of clock gates (T2).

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
     - 80d8e06, taken out in d34ecce
     - ``interleave_rate``, ``turn_short``, ``turn_wide``, ``turn_cpl``
     - not repaired (below)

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

Receive rate with connections in turn
-------------------------------------

A connection's run that stops inside a C2HData's data leaves a partial last
host word. Release 1.1 writes it at the change of connection, and the
connection's next run writes the rest of the word in a W beat of its own, so
a run of *n* beats of unaligned payload takes *n* + 1 W beats. The W channel
carries one beat a cycle, so receive reads *n* / (*n* + 1) beat per cycle at
best with connections in turn.

Commit 80d8e06 kept such a word in a store of 16 entries and merged it into
the connection's next run, and 1b1fc51 repaired the completion marks behind
it. ``interleave_rate`` (2 and 16 connections) then read 1.0000. The store
took synthesis from 137,939 cells and 27,981 um2 to 170,971 cells and
32,668 um2, over the size ceiling (150,000 cells) and, through the outline
at 53%, the die from 59,243 to 69,131 um2, over the goal of 59,500. It also
covered no more connections than it had entries, and every completion
stopped placement for a cycle per held word, since a completion waits for all
payload ahead of it. Three tests added in 14c2c52 measure the cases that the
store left out, over 20,000 cycles with the net side faster than the core
(*Asity-NTO testbench*, Runs), against a floor of 0.999:

.. list-table:: Receive rate with connections in turn, lowest case of each test (four-state simulator)
   :header-rows: 1

   * - test
     - cases
     - store of 16 (1b1fc51)
     - no store (d34ecce)
     - held words (25225cd)
   * - ``interleave_rate``
     - 2 and 16 connections in turn, segments of 33 to 1,460 and of 1,440 bytes
     - 1.0000
     - 0.9832
     - 1.0000
   * - ``turn_short``
     - 64-byte segments of 8,000-byte PDUs, 64 and 256 connections at random
     - 0.6978 (0.7372 on 64)
     - 0.6749 (0.6831 on 256)
     - 1.0000
   * - ``turn_wide``
     - segments of 33 to 1,460 bytes, 32 and 256 connections in turn
     - 0.9889 (0.9976 on 32)
     - 0.9812 (0.9868 on 256)
     - 1.0000
   * - ``turn_cpl``
     - 16 connections, a CapsuleResp after each PDU, 1,440- and 64-byte segments
     - 0.8232 (0.9799 on 1,440)
     - 0.6877 (0.9916 on 1,440)
     - 1.0000

With 1,440-byte segments and completions the store read 0.980 where release
1.1's placement reads 0.992. The store breaks two limits and is slower than
release 1.1 in one case, so d34ecce takes it out, and placement is release
1.1's again with the other repairs kept. The four tests fail on that RTL and
stay in the testbench as listed misses.

One beat per cycle in every case needs a partial word of up to 31 bytes kept
for each of the 256 connections until its next run, which is 7.9 KB, far
more than flops can hold within the limits. The bytes of that word are the
connection's last stream bytes, and delineation's 256x256 slot RAM already
keeps the last 28 of them for the header scan, with 32 bits to spare. The
mend (038d884, 25225cd, 789ffbc) widens the slot's tail to 31 bytes and has
each record carry the 31 bytes before its beat to placement. Placement holds
a run's partial last word when another connection's record follows, and the
connection's next run takes the word's bytes from its first record and
writes it whole. A word at a PDU's end stays open for the command's next
C2HData when that continues at the same host address in the run. The slot is
written at the last beat of every run of two beats or more, which leaves a
read and a write per run, as its one port allows; runs of one beat write no
more than before. The record's 248 bits ride in the lane-0 header field,
which a continuing lane does not use, and a 120-bit field beside it.

Two faults of the first version were found by the testbench's random runs
before any layout. With seed 3 a run after two runs of one beat read a slot
that those runs had left behind, and three bytes of its held word came back
wrong, so each tail now counts the bytes that reached it through the bypass
and a word is held only when they cover it (25225cd). With seed 59 a PDU
whose data starts at lane 0 of the next record's beat had its first word
held, which the data allows but the interface had ruled out, so the
interface and the model now allow it (789ffbc). A per-connection flag of
lost tails, tried first, cost 1,314 cells and left synthesis 27 under the
ceiling, and was dropped.

Two rules of the interface change with the mend. A completion no longer
waits for bytes that other connections hold, only for the bursts closed
before it, and where a held word meets later payload of another command on
a host address the order of the two writes is free. A burst can also carry
payload of two PDUs of one command where the word between them is shared.
The testbench's model follows the new rules (5c682b5, 3abda01, 9a5cca2),
and its checks were tried on copies of the RTL before the mend: with bursts
closed at every 64-byte boundary all twelve sets fail at the burst-end
check, with a run's partial last word left out all twelve fail on missing
bytes or the completion byte count, and with completions presented without
waiting for write responses ten fail. On the mended RTL the 64-byte copy
again fails all twelve sets at the burst-end check.

A third fault came out of a test written for the one path that no run
reached: a PDU that continues its command in the next record, with the word
between them kept open, and then fails its context check. Its CTX_ERR entry
was marked before the kept word's lone write, so it could leave before the
previous PDU's last bytes had their write response. ``next_fail`` fails in
all 16 of its rounds on 789ffbc, and d4a5e62 repairs the mark.

Synthesis of the mended RTL (d4a5e62) gives 149,773 cells, 31,782 registers
and 29,562.7 um2 (137,939, 29,299 and 27,981 before). In the four-state
simulator all twelve sets and ``random`` with seeds 1 to 60 pass (1 to 100
on 789ffbc), and the workload reads 1.0000 beat per cycle where it read
0.9756. The sign-off command's bench, coverage and mutant groups pass on
commit 572051b (survivors 10, 19 and 95, as on L4 and L5).

With the store, the testbench's burst-end check had let a burst end on a
host word inside a receive beat where the run might stop, which cost most of
its power: a copy of the RTL that closed bursts at two words instead of three
failed 1 of the twelve sets. Without held words that allowance is gone
(14c2c52), and a copy whose bursts close at every 64-byte boundary fails all
twelve sets at the burst-end check.

Layouts
-------

=====  ========  ==================  =========  =========  ========  ===================
run    RTL       flow's setup WNS    hold WNS   overflow   DRC       die
=====  ========  ==================  =========  =========  ========  ===================
L1     53df94c   +5.6 ps             +0.4 ps    52         0         306.5 x 193.3 um
L2     80d8e06   +14.0 ps            +7.6 ps    172        0         330.9 x 209.0 um
L3     1b1fc51   +13.9 ps            +8.4 ps    42         0         330.8 x 209.0 um
L4     1b1fc51   -0.5 ps             +7.8 ps    97         0         330.8 x 209.0 um
L5     d34ecce   +8.1 ps             +5.6 ps    79         0         306.5 x 193.3 um
L6     d4a5e62   +3.0 ps             +7.6 ps    73         0         315.1 x 198.7 um
=====  ========  ==================  =========  =========  ========  ===================

L1 is the repaired RTL without the store of held words, laid out while the
store was being retimed; it kept release 1.0's outline. L2 is the layout of
the record run below. L3 is the RTL with the completion-mark repair that
the record run's activity check led to (below). L1 to L3 each ran ``make
gds`` from synthesis with release 1.0's flow unchanged (four threads). L4
is L3's RTL with the flow of dcf19d2, which moves every clock-path cell to
SLVT (as trial T1, below); it ran from the floorplan on, with four threads,
and repeats T1's figures. L5 is the RTL without the store (d34ecce) with
L4's flow, from synthesis on, with four threads; its outline is release
1.0's again. L6 is the mended RTL (d4a5e62) with the same flow, from
synthesis on, with four threads, in about 15 minutes; its core of 310.824 x
194.400 um follows from the netlist at 53%, and its die of 62,625 um2 is
within the goal of 63,500. The same flow on the RTL of 25225cd, before the
completion-mark repair of d4a5e62, had ended at +20.3 ps setup, +9.2 ps hold
and an overflow of 34; synthesis of d4a5e62 gives 1,114 more cells (149,773)
for a change of a few gates, and its timing closes with less to spare. The slack is the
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

The record run on L3
--------------------

``make signoff SIGNOFF_JOBS=8`` ran in the working copy at commit 28887ca
(the RTL of 1b1fc51 and the testbench of 630bec5; 28887ca changes documents
only), with every stage up to date, from 13:10 to 15:32. The command ended
with::

  SIGNOFF OPEN asity_nto (not signed off): 26 passed; open: size, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The two open items are the two rows of ``signoff/pending``: 170,958 cells
in synthesis (169,784 with buffers and ties aside, the size check's count)
against the size ceiling of 150,000, and a die of 69,131 um2
against the goal of 59,500. Every other check passed: bench 17 of 17,
gatesim 24 of 24, power 4 of 4 (222.6 mW), ir 2 of 2 (1.88% drop), slack
48 of 48, equiv 6 of 6, crossings 6 of 6, lvs, drc, routing, clocks, sdc,
exceptions, constrained, coverage, mutants (survivors 10, 19 and 95, as on
L2) and rtl. The run wrote its figures to ``runs/signoff.csv``; the lines
of its log and the worst paths are in ``runs/signoff_l3.txt``.

Timing at SS in ``func``: ``core_clk`` +16.8 ps, ``cfg_clk`` +183.2 ps,
``net_clk`` +164.4 ps, the reset pins' 940 ps bound +13.5 ps (``net_rst_n``
into its synchronizer); worst setup at TT +127.9 ps and at FF +192.6 ps.
Hold at FF +8.5 ps in both modes (``core_clk``, from
``u_tx_build/issue_vector_q[174]`` to ``[111]``), +16.9 ps at TT and +28.8
ps at SS.

Project reports on the run's parasitics: the hold report is met in every
class (``runs/hold_summary.rpt``, run L3), with 8,278 hold buffers, 692.3
um2 or 2.40% of the standard-cell area, and SLVT 0%; scan shift passed on 16
chains; the four-state reset check, the latency check (11 to 12 core cycles
from the FIFO read, 13 and 2 C2HData judged in ``workload`` and ``mss``) and
the reset path check passed. The clock report misses two targets, so
``make signoff`` exited non-zero:

=========  ======  =====================  ======  =========  ======  ==========
clock      corner  insertion (ps)         skew    port regs  spread  result
=========  ======  =====================  ======  =========  ======  ==========
core_clk   SS      335.3 to 358.4         23.1    1,905      13.5    over 350
cfg_clk    SS      349.4 to 358.1         8.7     95         1.1     met
net_clk    SS      239.6 to 277.0         37.4    1,236      32.3    over 30
core_clk   TT      258.2 to 280.1         21.9    1,905      13.4    met
net_clk    TT      180.1 to 211.1         31.0    1,236      27.2    met
core_clk   FF      211.4 to 235.6         24.1    1,905      13.3    met
net_clk    FF      146.0 to 173.7         27.6    1,236      24.2    met
=========  ======  =====================  ======  =========  ======  ==========

The latest ``core_clk`` sink is the read clock of
``u_rx_fifo/g_bank[2]``, 114.2 ps from the pin to the first branch and 244.2
ps below it; the latest ``net_clk`` port register is the read clock of
``u_tx_fifo/g_bank[0]``, behind its own macro clock buffer.

No ``--release`` run was made: the command's release bars allow nothing
open, and the size ceiling and the die goal are open.

Trial T1: the clock paths in SLVT
---------------------------------

T1 laid out the same RTL with one change to the flow: the POST_CTS hook
moves every buffer, inverter and clock mux on a clock path (2,491 cells,
from the clock pins and the divider's output to the sinks) to its SLVT
twin, SLVT is read by the flow but barred from every other use, and
synthesis keeps LVT and RVT. It ran from the floorplan on, with four
threads. The flow's ECO stage ended at -0.5 ps of setup (TNS -0.5 ps) and
+7.8 ps of hold, against +13.9 and +8.4 ps for L3, and global routing at 97
overflows against 42.

The project's clock report on T1's own extraction (not sign-off's
parasitics) read ``core_clk`` at 299.8 to 322.1 ps at SS (the pin to the
first branch 113.4 ps, below it 208.7 ps), ``cfg_clk`` at 336.7 to 340.8 ps
and the ``net_clk`` port registers within 28.8 ps, so every clock target
met on that extraction. The sign-off command's ``parasitics``, ``slack``,
``electrical`` and ``corners`` checks passed on T1 (``--only``, a run of its
own): ``core_clk`` setup at SS +2.5 ps, the reset pins' bound +49.4 ps, hold
at FF +7.9 ps. Its ``clocks`` check was stopped unfinished to free the
machine, and no other check ran on T1, so T1's insertion on sign-off's
parasitics is not known. A full sign-off run takes about two and a half
hours on this machine. Its flow change is on the main line since commit
dcf19d2, and layouts L4 and L5 are built with it (below).

The record run on L4
--------------------

L4 is the layout of release 1.2. ``make signoff SIGNOFF_JOBS=8`` ran in the
working copy at commit dcf19d2 (the RTL of 1b1fc51, the testbench of
630bec5, the flow with the clock paths in SLVT), with every stage up to
date, from 17:35 to 19:58. The command ended with::

  SIGNOFF OPEN asity_nto (not signed off): 26 passed; open: size, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The two open items are the rows of ``signoff/pending``, as on L3: 169,784
cells with buffers and ties aside (170,958 in all) against the size ceiling
of 150,000, and a die of 69,131 um2 against the goal of 59,500. Every other
check passed: bench 17 of 17, gatesim 24 of 24, power 4 of 4 (224.0 mW at
TT, of which 129.6 mW in the macros and 1.8 mW leakage), ir 2 of 2 (1.52%
on VSS, 1.51% on VDD), slack 48 of 48, equiv 6 of 6, crossings 6 of 6, lvs,
drc, routing, clocks, sdc, exceptions, constrained, coverage, mutants (28
of 30 and 19 of 20 caught; survivors 10, 19 and 95, as on L3) and rtl. The
run wrote its figures to ``runs/signoff.csv`` (commit f95e3a7); the lines
of its log, the worst paths and the project's summary lines are in
``runs/signoff_l4.txt``.

Timing at SS in ``func``: ``core_clk`` +2.5 ps (from ``host_awready`` to
``u_place/u_axi/awvalid_q``), ``cfg_clk`` +211.7 ps, ``net_clk`` +151.7 ps,
the reset pins' 940 ps bound +49.4 ps; worst setup at TT +128.9 ps and at
FF +194.8 ps. Hold at FF +7.9 ps in both modes (``core_clk``, from
``u_delineate/r3_parse_q[38]`` to ``r3_parse_copy_q[43]``), +16.0 ps at TT
and +27.3 ps at SS. The ``core_clk`` setup slack is 14.3 ps below L3's;
its worst path starts at an input port, whose delay the constraints count
from the mean clock arrival at the registers.

Project reports on the run's parasitics: the hold report is met in every
class (``runs/hold_summary.rpt``, run L4), with 7,199 hold buffers, 588.6
um2 or 2.05% of the standard-cell area, SLVT 3.31% of cells (6,498, of
which the clock-path swap made 2,491) and 55.4% utilization; scan shift
passed on 16 chains of 2,226; the four-state reset check, the latency check
(11 to 12 core cycles from the FIFO read, 13 and 2 C2HData judged in
``workload`` and ``mss``) and the reset path check passed. The clock report
meets every target, and ``make signoff`` exited 0:

=========  ======  =====================  ======  =========  ======  ==========
clock      corner  insertion (ps)         skew    port regs  spread  result
=========  ======  =====================  ======  =========  ======  ==========
core_clk   SS      299.8 to 322.1         22.3    1,905      9.8     met
cfg_clk    SS      336.7 to 340.8         4.1     95         0.7     met
net_clk    SS      205.7 to 239.7         34.0    1,236      28.8    met
core_clk   TT      241.5 to 263.4         21.8    1,905      10.6    met
net_clk    TT      159.4 to 189.4         30.0    1,236      25.5    met
core_clk   FF      210.1 to 232.5         22.3    1,905      11.0    met
net_clk    FF      134.3 to 162.4         28.0    1,236      23.8    met
=========  ======  =====================  ======  =========  ======  ==========

``core_clk`` runs 113.4 ps from the pin to the first branch and 208.7 ps
below it at SS (L3: 114.2 and 244.2). The latest ``net_clk`` port register
is still the read clock of ``u_tx_fifo/g_bank[0]``, behind its own macro
clock buffer, 1.2 ps inside the spread target. The figures equal T1's on
its own extraction.

The 6,498 SLVT cells are more than the clock paths: the floorplan stage's
repair (the stock flow's, with threshold swaps) sizes and swaps cells
before the flow's list of barred cells is applied, and with the SLVT
library loaded it swapped data-path cells to SLVT too (3,909 SLVT cells in
the floorplan's DEF). That stage also brings in cells of the ``xp`` sizes,
which the list bars as well. The comments of the flow that said SLVT was
barred from repair were wrong and are corrected. After that correction the
layout was built again from the floorplan (``make gds``, four threads): its
final DEF equals the signed-off one byte for byte, and its GDS differs only
in the time stamps of its structures (2,466 bytes, all inside BGNLIB and
BGNSTR records). The placement check read SLVT cells without their
library, so it failed on the placed L4 with 1,789 unconstrained endpoints;
it now reads every library that the layout uses, and passes (``func``
worst slack +28.8 ps, TNS 0).

No ``--release`` run was made: the command's release bars allow nothing
open, and the size ceiling and the die goal are open.

The record run on L5
--------------------

L5 is the layout of release 1.2. ``make signoff SIGNOFF_JOBS=8`` ran in the
working copy at commit 5169e4c (the RTL of d34ecce, the testbench of
14c2c52, the flow of dcf19d2), with every stage up to date, from 22:43 to
00:03 (1 h 20 min, against 2 h 23 min for the run on L4). The command ended with::

  SIGNOFF OPEN asity_nto (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

The four open items are the rows of ``signoff/pending``, and all come from
the third bench set, whose four receive-rate tests fail (10 errors, each a
rate below its floor; ``minpdu`` in the same set passes). That set fails on
the RTL (bench 16 of 17) and on both netlists from all four starts (gatesim
22 of 24), and the coverage and mutant groups stop at it with an error, so
neither coverage nor mutants is measured on this RTL. Every other check
passed: size (137,140 cells with buffers and ties aside, ceiling 150,000),
goals (die 59,243 um2 against 59,500, one beat per cycle on the workload),
power 4 of 4 (210.1 mW at TT), ir 2 of 2 (1.53% on VDD, 1.50% on VSS), slack
48 of 48, equiv 6 of 6, crossings 6 of 6, lvs, drc, routing, clocks, sdc,
exceptions, constrained and rtl. The run wrote its figures to
``runs/signoff.csv`` (commit fa6945e); the lines of its log, the worst
paths and the project's summary lines are in ``runs/signoff_l5.txt``. The
figures that the third set printed (``cpl_per_cycle``,
``interleave_rx_beats_per_cycle``) are not in the record, since the command
takes no figure from a failing run.

To see what the coverage and mutant groups would find on this RTL, the same
command ran them (``--only lock,design,bench,coverage,mutants``, eight jobs)
on a scratch copy of commit 012734a whose third bench set holds ``minpdu``
alone, so that every run passes. Lines 99.80% (2,002 of 2,006) and branches
99.51% (813 of 817) are covered, and 28 of 30 mutants and 19 of 20 in
control logic are caught, with survivors 10, 19 and 95, as on L4. The copy
is not the release, its pending rows then fail as having nothing under them,
and it counts for no sign-off item.

Timing at SS in ``func``: ``core_clk`` +20.6 ps (from ``host_cpl_ready`` to
``u_place/u_cpl/status_q[0]``), ``cfg_clk`` +183.4 ps, ``net_clk`` +156.3
ps, the reset pins' 940 ps bound +49.7 ps; worst setup at TT +144.0 ps and
at FF +202.5 ps. Hold at FF +6.0 ps in ``func`` (into the write enable of a
connection-state bank) and +3.7 ps in ``shift`` (``scan_in[5]`` to its first
flop), +16.6 and +14.1 ps at TT, +28.0 ps at SS.

Project reports on the run's parasitics: the hold report is met in every
class (``runs/hold_summary.rpt``, run L5), with 8,280 hold buffers, 696.0
um2 or 2.97% of the standard-cell area, SLVT 1.81% of cells (2,874, of
which the clock-path swap made 683) and 55.5% utilization; scan shift
passed on 16 chains of 1,826; the four-state reset check, the latency check
(11 to 12 core cycles from the FIFO read, 13 and 2 C2HData judged in
``workload`` and ``mss``) and the reset path check passed. The clock report
meets every target:

=========  ======  =====================  ======  =========  ======  ==========
clock      corner  insertion (ps)         skew    port regs  spread  result
=========  ======  =====================  ======  =========  ======  ==========
core_clk   SS      290.5 to 313.8         23.3    1,905      14.2    met
cfg_clk    SS      309.0 to 316.4         7.4     95         1.2     met
net_clk    SS      199.6 to 232.1         32.5    1,236      27.6    met
core_clk   TT      229.8 to 252.3         22.5    1,905      10.4    met
net_clk    TT      154.5 to 183.4         28.8    1,236      24.7    met
core_clk   FF      198.4 to 220.8         22.4    1,905      8.6     met
net_clk    FF      129.5 to 157.1         27.6    1,236      23.3    met
=========  ======  =====================  ======  =========  ======  ==========

``core_clk`` runs 103.6 ps from the pin to the first branch and 210.2 ps
below it at SS (L4: 113.4 and 208.7).

The placement check failed on L5's placement: the repair had sized chain
15's lockup latch from DLLx1 to DLLx2, and the check took only the
configured size as a lockup latch, so it lost the chain there ("chain 15 has
0 ways on after 602 flops"). The routed chains are whole, as the scan shift
simulation shows. Commit 43b781d lets the check take any size of the latch;
it then passes on L5 (``func`` worst slack +43.0 ps, TNS 0) and still fails
with the latch swapped for a positive latch.

No ``--release`` run was made: the command's release bars allow nothing
open, and four checks are open.

The record run on L6
--------------------

L6 is the layout of release 1.2. ``make signoff SIGNOFF_JOBS=8`` ran in the
working copy at commit 572051b (the RTL of d4a5e62, the testbench of
572051b, the flow of dcf19d2), with no uncommitted change and every stage
up to date, from 03:02 to 04:38 (1 h 36 min). A first start at 02:44 on
the RTL of 789ffbc was stopped after a few minutes, when the test written
for the kept word's lone write found the fault that d4a5e62 repairs. The command ended
with::

  SIGNOFF PASS asity_nto: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff/pending`` is empty. The bench passes 17 of 17 on the RTL and
gatesim 24 of 24 on both netlists, with every receive rate at 1; coverage
passes 3 of 3, and mutants 2 of 2 with survivors 10, 19 and 95, as on L4 and
L5. Size reads 148,772 cells with buffers and ties aside (149,760 in all),
against the ceiling of 150,000, and goals pass (die 62,625 um2 against
63,500, one beat per cycle on the workload). Power is 217.3 mW at TT, and IR
drop 1.53% on VDD and 1.62% on VSS. The run wrote its figures to
``runs/signoff.csv`` (commit a5eb7e8); the lines of its log, the worst paths
and the project's summary lines are in ``runs/signoff_l6.txt``.

Timing at SS in ``func``: ``core_clk`` +8.3 ps (from ``host_bvalid`` to
``u_place/u_axi/b_index_q[3]``), ``cfg_clk`` +190.8 ps, ``net_clk`` +116.4
ps, the reset pins' 940 ps bound +41.8 ps; worst setup at TT +140.5 ps and
at FF +199.1 ps. Hold at FF +7.1 ps in both modes (from ``u_place/s1_q``
to ``u_place/cache_last_q``), +14.0 ps at TT and +26.1 ps at SS.

Project reports on the run's parasitics: the hold report is met in every
class (``runs/hold_summary.rpt``, run L6), with 8,198 hold buffers, 684.1
um2 or 2.71% of the standard-cell area, SLVT 1.78% of cells (3,048) and
55.4% utilization; scan shift passed on 16 chains of 1,980, with 102
registers outside them (the synchronizers, the divider and 23 sideband
registers of the receive FIFO); the four-state reset check, the latency
check (11 to 12 core cycles from the FIFO read, 13 and 2 C2HData judged in
``workload`` and ``mss``) and the reset path check (17 rules) passed. The
clock report meets every target:

=========  ======  =====================  ======  =========  ======  ==========
clock      corner  insertion (ps)         skew    port regs  spread  result
=========  ======  =====================  ======  =========  ======  ==========
core_clk   SS      279.5 to 299.8         20.3    1,905      12.9    met
cfg_clk    SS      305.2 to 313.1         8.0     95         0.8     met
net_clk    SS      208.1 to 241.0         32.9    1,236      27.9    met
core_clk   TT      223.2 to 241.5         18.3    1,905      10.1    met
net_clk    TT      162.0 to 191.1         29.1    1,236      24.8    met
core_clk   FF      194.2 to 211.3         17.1    1,905      8.6     met
net_clk    FF      136.8 to 164.1         27.3    1,236      23.1    met
=========  ======  =====================  ======  =========  ======  ==========

``core_clk`` runs 101.4 ps from the pin to the first branch and 198.4 ps
below it at SS (L5: 103.6 and 210.2). ``make liberty-compare`` on the run's
parasitics is in the README (Liberty against the block).

A clean-clone run of ``.ci/run`` with an empty HOME on 572051b, while the
record run's constraint audits were still running, gave "8 passed, 0
failed" in 12 min 23 s.

The release run on L6
---------------------

``make release SIGNOFF_JOBS=8`` ran the sign-off command with its release
bars in the working copy at commit a5eb7e8, the record's commit, with no
uncommitted change and every stage up to date, from 04:39 to 06:15 (1 h
36 min). It ended with::

  SIGNOFF PASS asity_nto: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check passed 23 of 23 against ``runs/signoff.csv``, and its
report lists no check as not run. Commit a5eb7e8 is release 1.2, tag
``v1.2``. The lines of its log are at the end of ``runs/signoff_l6.txt``.

Trial T2: clock gates from synthesis
------------------------------------

T2 asks whether the size ceiling can be met without taking anything out of
the RTL. The synthesized netlist of 1b1fc51 has 35,701 registers, and about
16,000 of them take their data through an AO32 cell that holds the old
value when the register's enable is low; 23,000 of their outputs drive an
inverter, since the kit's scan flops have only an inverted output. T2
synthesized the same RTL with the same script, except that the ICGx1 clock
gate was freed and synthesis was told to turn enables into clock gates
(``set_clock_gating -cells ICGx1_ASAP7_75t_R``), and ran the netlist through
the flow of dcf19d2 up to the clock tree stage, in a build folder of its own.
A second synthesis with ``-goal area`` and no gates was made beside it.

=====================  ========  ==========  ==========  ======================
netlist                cells     registers   area um2    synthesis's worst slack
=====================  ========  ==========  ==========  ======================
L3 and L4 (no gates)   170,971   35,701      32,667.6    -299.4 ps
``-goal area``         172,128   35,701      32,634.8    -334.0 ps
clock gates (T2)       140,979   35,701      30,285.2    -723.1 ps
=====================  ========  ==========  ==========  ======================

Cell counts here are synthesis's own; sign-off's size check read 170,958
for the netlist of the first row. With gates, synthesis put in 3,463
ICGx1 cells for 20,542 register bits, which takes the count below the
ceiling of 150,000. The clock tree stage then showed what the gates cost the
layout as it stands: the flow builds trees only on the nets that it lists,
so the gated clocks got none: the ``core_clk`` tree's sinks ranged over
297.4 to 365.2 ps by the tree builder's estimate, with a clock slew of
524.5 ps at a register (L4's run: 237.3 to 247.3 ps and 38.4 ps), its timer
put the ``core_clk`` registers 385.6 ps apart (L4's run: 264.1 ps), and the
repair after the tree inserted 17,469 hold buffers (L4's run: 6,138). The
flow's own slack after that repair, +3.2 ps setup and +2.9 ps hold, times
the gated registers behind clock nets without a tree, so it says little. The gates' scan enables were left tied low
(the scan stitching does not join them yet), and the SLVT swap stops at a
gate. T2 was stopped after the clock tree stage. Gates need a flow that
gives each gated clock its own tree balanced against the free ones, joins
every gate's scan enable to ``scan_en``, and times shift through the gates;
none of that is in the flow, and T2 is not on the main line.
