Asity-NTO integration notes
===========================

Asity-NTO is delivered as one flat hard block, ``asity_nto``, and release 1.3.1
delivers it as layout L9. The DPU places two instances, one for each 200GbE
port, each with its port's TCP engine against its west edge and the host
fabric on its east side. The block's behaviour at its ports is specified in
the *Asity-NTO interface*, and its floorplan, clocking and budgets in the
*Asity-NTO plan*. These notes give what the chip must provide around each
instance. Both instances use the same views, and each has its own clock,
reset, scan and supply pins.

Figures that come from a layout name the run. The record of L9 is in
*Release 1.3.1*, that of L7 in *Release 1.3*, and those of L1 to L6 in
*Release 1.2*. L9 is laid out from the release's RTL in an outline sized for
its netlist, with every cell on a clock path in SLVT; every figure below is
L9's, from its sign-off run and the project's reports on that run's
parasitics. L7, the layout of release 1.3, is named where a change is given
against it. Run K6, the layout of
release 1.0 (*Release 1.0*), and E2, K6 with ECO 1 and the layout of
release 1.1 (*Release 1.1*, *ECO 1*), are named only where a figure is
theirs.

Pins and outline
----------------

The die is 313.794 x 198.180 um with a core of 309.474 x 193.860 um (L9),
and the exact pin positions are in the LEF. Pins are at least two routing
tracks (96 nm) apart. L9's LEF places them as follows:

=========  =====  =====  ===============================================  ==================
edge       layer  pins   content                                          neighbour
=========  =====  =====  ===============================================  ==================
west       M4     548    ``net_rx_*``, ``net_tx_*``, ``net_rst_n``, and   TCP engine
                         ``net_clk`` 20 um above the southwest corner
east       M4     1,187  ``host_*``                                       host fabric
north      M5     143    ``csr_*``, ``cfg_phase``, ``cfg_rst_n``,         register master,
                         ``scan_*``, with ``scan_clk`` 20 um from the     test controller
                         northwest corner
south      M5     2      ``core_clk`` and ``core_rst_n``, 10 um from the  DPU clock spine
                         southwest corner
=========  =====  =====  ===============================================  ==================

The block routes signals on M2 to M7 and has supply straps on M8 and M9, so
the chip routes nothing over it.

Clocks
------

=============  ==========  ================================================
pin            frequency   source
=============  ==========  ================================================
``core_clk``   1062.5 MHz  DPU clock spine, south edge at the southwest
                           corner
``net_clk``    781.25 MHz  the TCP engine, west edge, asynchronous to
                           ``core_clk``
``scan_clk``   100 MHz     test controller, north edge, shift mode only
=============  ==========  ================================================

``cfg_clk`` (531.25 MHz) is ``core_clk`` divided by two inside the block and
has no pin. Its phase leaves on ``cfg_phase`` (see `Register interface`_).

The spine must deliver ``core_clk`` to the southwest pin. Inside, one
BUFx24 beside the pin drives a single wide wire to the centre of the
``core_clk`` registers, where the scan clock mux, the divider and the
``cfg_clk`` mux sit and the block's own tree starts. That tree reaches the
registers, and its insertion delay is what the chip balances the block's
neighbours against. Port budgets count from the
mean clock arrival at the block's registers, and the neighbour's clock is
taken to arrive at its own port registers at that same time. The chip's tree
must therefore clock the host fabric's port registers at the mean arrival of
``core_clk`` inside the block, and the TCP engine's port registers at the
mean arrival of ``net_clk``, not at the block's clock pins. Mean arrivals
from the pin to the registers (run L9, project clock report on sign-off's
parasitics, without derates):

=============  ============  ============  ============  =====================
clock          SS (ps)       TT (ps)       FF (ps)       every sink at SS (ps)
=============  ============  ============  ============  =====================
``core_clk``   286.4         229.8         200.6         278.7 to 297.9
``cfg_clk``    310.4         241.5         204.3         304.3 to 311.1
``net_clk``    215.3         167.6         142.2         208.2 to 225.2
=============  ============  ============  ============  =====================

For example, if the spine's edge reaches the ``core_clk`` pin at time t at
SS, the host fabric's port registers should see it at t + 286 ps. The
``core_clk`` port registers lie within 11.5 ps of their mean at SS (10.8 ps
at TT, 10.3 ps at FF), and the ``cfg_clk`` ones within 0.9 ps. The
``net_clk`` port registers lie within 13.3 ps at SS (10.4 ps at TT,
8.8 ps at FF), inside the 30 ps that the *Asity-NTO plan* allows; the
farthest is the write clock of a receive FIFO macro
(``u_rx_fifo/g_bank[3]``). The block's own timing includes that spread.
Under the ``func`` constraints, port budgets included, L9's worst slack at
SS is +34.3 ps for setup and +25.9 ps for hold (the header of the hand-off
SDC).
The Liberty views carry the insertion delay in their arcs, so
chip-level timing with them shows how far the chip's trees are from this
assumption.

Port timing
-----------

=========================  ==========  =========  ===============================
ports                      clock       budget     meaning
=========================  ==========  =========  ===============================
``net_*`` (west)           net_clk     512 ps     outside share of each path, in
                                                  and out
``host_*`` (east)          core_clk    470 ps     the same
``cfg_phase`` (north)      core_clk    470 ps     outside share, output
``csr_*`` (north)          cfg_clk     1,035 ps   outside share, in and out
every port in shift        scan_clk    4 ns       outside share, in and out
=========================  ==========  =========  ===============================

Minimum input and output delays are 0 ps. The block meets hold at its inputs
when they change right at the mean clock arrival, and its outputs do not
change before it. The budgets assume that each input is driven by a
BUFx4_ASAP7_75t_R and that each output drives 10 fF.

The hand-off SDCs give these budgets as plain numbers against the clock edge
at the pin. The clock arrival of L9 at SS, at the register nearest each
clock's mean, is added to each input delay and taken off each output delay.
The ``cfg_clk`` delays count from that clock's own insertion at its divider
mux, as STA counts a generated clock's delays. The first lines of each SDC
name the layout and the arrivals used.

Register interface
------------------

The register slave runs on the internal ``cfg_clk``, and the AXI4-Lite
master outside runs on ``core_clk``. ``cfg_phase`` is a ``core_clk``
register output that is high in each core cycle that ends on a rising edge
of ``cfg_clk``, and low while ``core_rst_n`` is asserted. The master changes
its ``csr_*`` outputs, and samples the block's, only on the core edges that
end a cycle in which ``cfg_phase`` was high. For example, if ``cfg_phase`` is
high in core cycle 10, the master drives a new ``csr_awvalid`` from the edge
that ends cycle 10, and the block samples it on the edge that ends cycle 12.
Each transfer thus has two core periods, of which the outside may use the
1,035 ps budget above. ``cfg_phase`` itself has the 470 ps budget of a
``core_clk`` output, so the master must register it on the next core edge.

Resets and the net clock
------------------------

``net_clk`` and ``core_clk`` are asynchronous. They meet only in the two
FIFOs, through Gray-coded pointers and two-stage synchronized flags, so the
chip needs no phase or frequency relation between them, and no timing
between the TCP engine and the host fabric passes through the block.

Each of ``core_rst_n``, ``net_rst_n`` and ``cfg_rst_n`` may be asserted
asynchronously, and a pulse of one period of its clock is enough. Each is
released on the second edge of its own clock after the pin rises. What a
reset of one domain alone does (the *Asity-NTO interface*, Resets, gives it
in full):

==============  ==============================================================
reset alone     effect
==============  ==============================================================
``core_rst_n``  The core side drops every beat in flight, closes every
                connection and loses queued completions and R2Ts. The
                registers clear, ``cfg_clk`` stops and ``cfg_phase`` is low.
                Both FIFOs empty, and the net side holds ``net_rx_ready`` and
                ``net_tx_valid`` low until they have. The AXI4 master drops
                any burst in progress. ``host_awvalid``, ``host_wvalid``,
                ``host_bready``, ``host_cpl_valid`` and ``host_r2t_valid``
                fall as soon as the pin is asserted.
``net_rst_n``   Both FIFOs empty, every connection is closed and the transmit
                builder is aborted. Bursts already in the write buffer still
                complete with their data, and queued completions and R2Ts
                are still presented. ``host_sqe_ready`` and
                ``host_txd_ready`` stay low until the FIFOs have emptied.
``cfg_rst_n``   Only the AXI4-Lite slave resets, and an access in progress
                gets no response. A write that the reset catches takes
                effect whole or not at all. Registers and traffic are
                otherwise unaffected.
==============  ==============================================================

The host fabric's AXI4 port that the block's write master talks to must be
reset with ``core_rst_n``, because a core reset drops any burst in progress
and AXI expects both ends of an interface to leave reset together. The
AXI4-Lite master must be reset whenever ``cfg_rst_n`` or ``core_rst_n`` is
asserted, because an access in progress then gets no response.

Scan
----

==================  =====  =========  =======================================
port                width  direction  use
==================  =====  =========  =======================================
``scan_clk``        1      in         shift clock, 100 MHz
``scan_mode``       1      in         high selects ``scan_clk`` at every
                                      clock root of the block
``scan_en``         1      in         high shifts, and enables every clock
                                      gate
``scan_in``         16     in         chain inputs
``scan_out``        16     out        chain outputs, ANDed with
                                      ``scan_mode``
==================  =====  =========  =======================================

The block has two modes. In ``func`` both ``scan_mode`` and ``scan_en`` are
tied low, ``scan_clk`` is held low, and ``scan_out`` is constant low. In
``shift`` both are high, every scan register runs on ``scan_clk``, and
``scan_in[i]`` feeds chain ``i``, which ends on ``scan_out[i]``. The 16
chains are 1,982 registers each (L9, scan shift simulation). Every chain
inverts its data an even number of times, so a pattern shifted in comes out
unchanged after as many ``scan_clk`` cycles as the chain length.

The ``cfg_clk`` divider register sits on ``core_clk`` ahead of the clock
muxes, so in shift the tester must drive ``core_clk`` with the scan clock or
hold it still. Shift timing assumes the same clock on both pins. Only shift
is timed, and the block has no timed capture mode. In L9, 107 registers are
not in any chain (the synchronizers, the divider and 28 sideband
registers of the receive FIFO), and the shift test lists them.

Power
-----

The supply pins, ``VDD`` and ``VSS``, are the block's M9 straps: 29 of each
in L9, 1.6 um wide, alternating at a pitch of 10.8 um and running north to
south over the whole core. The chip's grid must join every strap along its length.

At the workload of the testbench, the block draws 218.3 mW at TT (run L9,
sign-off's power, with the macros at their stated power), about 312 mA at
0.7 V, and each instance draws its own. With ideal supplies at its M9 pins,
its own static drop is 1.48% on VDD and 1.93% on VSS (10.4 and 13.5 mV, run
L9), against the 2% that the *Asity-NTO plan*
allows it. The drop of the chip's grid up to those pins adds to the
block's, so the chip's share of the chip-level limit must leave room for
the block's 2%.

Hand-off views
--------------

``make handoff`` builds the views from the routed database of release 1.3.1,
layout L9, into ``build/handoff``. Each timing view is written in a session
of its own corner, on sign-off's parasitics of the same layout. The views of
K6, E2, L6 and L7 are built at tags ``v1.0``, ``v1.1``, ``v1.2`` and
``v1.3``.

=============  ==============================================================
view           content
=============  ==============================================================
GDS            the layout of the block with the cell layouts merged, and the
               macros as empty cells of their names
LEF            outline, pins, routing obstructions and the M9 supply pins
Liberty        timing of the block at SS, TT and FF in ``func``, each corner
               written on its own
netlist        the routed Verilog netlist
SPEF           the block's parasitics at SS, TT and FF, which are alike,
               since ASAP7 has one set of RC rules
SDC            constraints of the ``func`` and ``shift`` modes, with plain
               port delays of the layout at SS
hold reports   hold buffers against cell area, and hold slack by corner, mode
               and class
=============  ==============================================================

The views leave out:

- Scan timing. The Liberty models are of ``func`` only, so ``scan_clk`` has
  no arcs, and shift is timed with the SDC of that mode.
- ``cfg_clk`` as a clock. The ``csr_*`` arcs are related to ``core_clk``,
  and the every-other-edge rule of `Register interface`_ is not in them.
- OCV on the outputs and uncertainty on the inputs. The models' setup and
  hold arcs carry the block's OCV derates but no clock uncertainty, and the
  clock-to-output arcs carry no derates (README, Liberty against the block,
  run L9). The chip must not derate the block's checks again, must cover
  the clock-to-output arcs with its own cell derates, and must apply clock
  uncertainty at the block's pins of at least the block's own (28.24 ps
  setup on ``core_clk``, 56.47 ps on ``cfg_clk``, 38.4 ps on ``net_clk``,
  8 ps hold on each).
- Power. The Liberty models hold no power, and there is no current map for
  a chip-level drop analysis.
- Antenna figures. The LEF has none, so the chip's antenna repair does not
  see the gates behind the block's inputs. A check on the merged GDS does.
- Macro layouts. The kit's ``fakeram`` and ``fakeregfile`` macros come with
  no layout, so the 13 macros stand in the GDS as empty cells of their names,
  which the chip's merge must fill.
- Exact macro timing. The 13 SRAM macros have typical views only, so every
  figure that passes through them is an estimate at SS and FF.
- The TT and FF port delays. The SDCs hold the arrivals of SS.

Release 1.3.1
-------------

Release 1.3.1 is layout L9, laid out afresh from RTL with one more repair of
receive and a change to the clock tree. The chip sees these changes against
release 1.3:

- The die is 313.794 x 198.180 um, against 314.820 x 198.720 um for L7.
  Every pin keeps its edge, layer and direction, and the clock pins and
  ``core_rst_n`` stay where the table above gives them, but the pin placer
  has placed the others again, so L9's LEF replaces L7's pin for pin.
- The clock trees are new. The mean ``core_clk`` arrival is 8.8, 5.6 and
  3.7 ps earlier than L7's at SS, TT and FF, ``cfg_clk``'s 27.2, 21.9 and
  19.5 ps earlier, and ``net_clk``'s 1.7, 0.7 and 0.2 ps later, so the chip
  must clock the neighbours' port registers to the new arrivals (see
  `Clocks`_). Six FIFO banks take their clock from one level higher in the
  ``net_clk`` tree than before, so that they stay within the 30 ps of the
  port registers' mean.
- A run that ends inside a C2HData's data holds its partial last host word
  also where the block found the next beat of another connection behind a
  pause of its own, so fewer host words are written twice. The held-word
  rules of the interface are unchanged.

The Liberty models have the same 1,880 ports as release 1.3's, and every
value in them is L9's, so the chip must time the block again with the new
views.

Release 1.3
-----------

Release 1.3 is layout L7, laid out afresh from RTL with two repairs of
receive. The chip sees these changes against release 1.2:

- The die is 314.820 x 198.720 um, against 315.144 x 198.720 um for L6.
  Every pin keeps its edge, layer and direction, and the clock pins and
  ``core_rst_n`` stay where the table above gives them, but the pin placer
  has placed the others again, so L7's LEF replaces L6's pin for pin.
- The clock trees are new. The mean ``core_clk`` arrival is 8.2, 4.0 and
  1.5 ps later than L6's at SS, TT and FF, ``cfg_clk``'s 25.2, 20.1 and
  17.6 ps later, and ``net_clk``'s 0.5, 0.5 and 1.0 ps later, so the chip
  must clock the neighbours' port registers to the new arrivals (see
  `Clocks`_).
- A PDU whose connection's run ends inside its first host word has that
  word written at the end of the run, so its first burst comes within the
  latency bound, and the connection's next run writes the rest of the word
  in a W beat of its own (*Asity-NTO interface*, Host write master).
- A connection's run of beats ends in the order in which the block reads
  them, also where a cycle without a read falls inside the run, so such a
  cycle no longer costs a second write of the run's partial last word.

The Liberty models have the same ports as release 1.2's, and every value in
them is L7's, so the chip must time the block again with the new views.

Release 1.2
-----------

Release 1.2 is layout L6, laid out afresh from repaired RTL that includes
ECO 1's saturating counters and holds partial host words between the runs
of connections in turn. The chip sees these changes against release 1.1:

- The die is 315.144 x 198.720 um, against 306.2 x 193.3 um for K6 and E2.
  Every pin keeps its edge, layer and direction, and the clock pins and
  ``core_rst_n`` stay where the table above gives them, but the pin placer
  has placed the others again, so L6's LEF replaces K6's and E2's pin for
  pin.
- The clock trees are new, and every cell on a clock path is SLVT. In L6
  the mean ``core_clk`` arrival is 35.9, 17.0 and 3.6 ps earlier than K6's
  and E2's at SS, TT and FF, ``cfg_clk``'s 80.6, 49.1 and 29.7 ps earlier,
  and ``net_clk``'s 41.0, 25.6 and 16.0 ps earlier, so the chip must clock
  the neighbours' port registers to the new arrivals (see `Clocks`_).
- ``host_awvalid``, ``host_wvalid``, ``host_bready``, ``host_cpl_valid`` and
  ``host_r2t_valid`` are ANDed with the port reset, so they fall as soon as
  ``core_rst_n`` is asserted.
- A write that ``cfg_rst_n`` catches takes effect whole or not at all.
- While an entry waits at ``host_cpl``, placement closes at most 48 more
  bursts and then stops receive until the entry leaves, so back-pressure on
  ``host_cpl`` stops receive after that much payload.
- A core reset that comes while the FIFO handshake is releasing is flushed
  like any other.
- A run that stops inside a C2HData's data, with another connection's beats
  behind it, holds its partial last host word until the connection's next
  run, which writes the word whole. A completion therefore no longer waits
  for bytes that other connections hold, and where a held word meets later
  payload of another command on a host address the order of the two writes
  is free. A burst can carry payload of two PDUs of one command. Held bytes
  are written only when the connection's stream goes on, so a PDU cut off by
  a reset or a closed connection can lack up to 31 bytes at its end (*Asity-NTO
  interface*, Host write master).
- The eight error counters (``RX_HDGST_ERR``, ``RX_DDGST_ERR``,
  ``RX_PDU_ERR``, ``RX_DROPPED``, ``AXI_WRITE_ERR``, ``TX_DISCARDED``,
  ``TX_SQE_ERR`` and ``TX_FRAMING_ERR``) stop at 0xFFFFFFFF, as ECO 1 made
  them in release 1.1, and the other ten wrap. Software that takes
  differences of these counters between reads must treat 0xFFFFFFFF as "at
  least this many" and clear the counter to restart it.

The Liberty models have the same 1,880 ports as release 1.1's, and every
value in them is L6's, so the chip must time the block again with the new
views.

Sign-off state
--------------

The views of release 1.3.1 are those of layout L9, which is signed off: its
release run with the sign-off command's release bars, on commit a5f435b
(tag ``v1.3.1``), ended SIGNOFF PASS with 29 checks passed (*Release
1.3.1*), and the project's reports, the clock report included, all pass on
it. Release 1.3 (L7) is signed off:
its release run on commit d2fe189 (tag ``v1.3``) ended SIGNOFF PASS with 29
checks passed (*Release 1.3*). Release 1.2 (L6) is signed off: its release run
on commit a5eb7e8 (tag ``v1.2``) ended SIGNOFF PASS with 29 checks passed
(*Release 1.2*). Release 1.0 (K6) is signed off, as *Release 1.0* records.
Release 1.1 (E2) is not, since the sign-off command's ``equiv`` check left
274 CRC digest registers undecided (*Release 1.1*, *ECO 1*).
