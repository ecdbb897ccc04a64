Asity-NTO integration notes
===========================

Asity-NTO is delivered as one flat hard block, ``asity_nto``. The DPU places
two instances, one for each 200GbE port, each with its port's TCP engine
against its west edge and the host fabric on its east side. The block's
behaviour at its ports is specified in the *Asity-NTO interface*, and its
floorplan, clocking and budgets in the *Asity-NTO plan*. These notes give
what the chip must provide around each instance. Both instances use the same
views, and each has its own clock, reset, scan and supply pins.

Figures that come from a layout name the run. Run K6 is the layout of
release 1.0 (its record is *Release 1.0*), and E2 is K6 with ECO 1, the
layout of release 1.1 (*Release 1.1*, *ECO 1*). Figures still from run J1
(its record is *Sign-off of run J1*) say so. Where a figure of K6 is given
below, E2's is the same unless *Release 1.1* below says otherwise.

Pins and outline
----------------

The outline is 306.2 x 193.3 um (runs J1 and K6), and the exact pin positions are in
the LEF. Pins are at least two routing tracks (96 nm) apart:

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
from the pin to the registers (run K6, project clock report on sign-off's
parasitics, without derates):

=============  ============  ============  ============  =====================
clock          SS (ps)       TT (ps)       FF (ps)       spread at SS (ps)
=============  ============  ============  ============  =====================
``core_clk``   322.9         248.4         206.4         314.6 to 333.3
``cfg_clk``    393.0         292.4         235.9         387.2 to 394.3
``net_clk``    254.1         192.0         157.0         248.8 to 276.9
=============  ============  ============  ============  =====================

For example, if the spine's edge reaches the ``core_clk`` pin at time t at
SS, the host fabric's port registers should see it at t + 323 ps. The port
registers of each domain lie within 30 ps of their mean at every corner (run
K6). The Liberty views carry the insertion delay in their arcs, so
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
at the pin. The clock arrival of run K6 at SS, at the register nearest each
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
                any burst in progress.
``net_rst_n``   Both FIFOs empty, every connection is closed and the transmit
                builder is aborted. Bursts already in the write buffer still
                complete with their data, and queued completions and R2Ts
                are still presented. ``host_sqe_ready`` and
                ``host_txd_ready`` stay low until the FIFOs have emptied.
``cfg_rst_n``   Only the AXI4-Lite slave resets, and an access in progress
                gets no response. Registers and traffic are unaffected.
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
chains are 1,826 registers each (runs J1 and K6). Every stage inverts, but an even
chain returns its input's polarity, so a pattern shifted in comes out
unchanged after as many ``scan_clk`` cycles as the chain length.

The ``cfg_clk`` divider register sits on ``core_clk`` ahead of the clock
muxes, so in shift the tester must drive ``core_clk`` with the scan clock or
hold it still. Shift timing assumes the same clock on both pins. Only shift
is timed, and the block has no timed capture mode. The synchronizers, the
divider and a few leftover registers are not in any chain, and the shift
test lists them.

Power
-----

The supply pins, ``VDD`` and ``VSS``, are the block's M9 straps: 28 of each,
1.6 um wide, alternating at a pitch of 10.8 um and running north to south
over the whole core. The chip's grid must join every strap along its length.

At the workload of the testbench, the block draws 207.8 mW at TT (run K6,
sign-off's power, with the macros at their stated power), about 297 mA at
0.7 V, and each instance draws its own. With ideal supplies at its M9 pins,
its own static drop is 1.53% on VDD and 1.50% on VSS (10.7 and 10.5 mV,
run K6), against the 2% that the *Asity-NTO plan* allows it. The drop of the
chip's grid up to those pins adds to the block's, so the chip's share of the
chip-level limit must leave room for the block's 2%.

Hand-off views
--------------

``make handoff`` builds the views from the routed database of release 1.1,
layout E2, into ``build/handoff`` (``make handoff-1.0`` builds K6's). Each
timing view is written in a session of its own corner, on sign-off's
parasitics of the same layout.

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
  run K6). The chip must not derate the block's checks again, must cover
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

Release 1.1
-----------

Release 1.1 is ECO 1 on release 1.0's layout K6. Its one change is in the
register block: the eight error counters (``RX_HDGST_ERR``, ``RX_DDGST_ERR``,
``RX_PDU_ERR``, ``RX_DROPPED``, ``AXI_WRITE_ERR``, ``TX_DISCARDED``,
``TX_SQE_ERR`` and ``TX_FRAMING_ERR``) stop at 0xFFFFFFFF instead of
wrapping, by the rule in the *Asity-NTO interface*, section "Registers".
Software that takes differences of these counters between reads must treat
0xFFFFFFFF as "at least this many" and clear the counter to restart it. The
other ten counters wrap as before.

Nothing changes at the block's boundary. The outline, the pins and their
order, the supply pins, the clock trees and every cell of release 1.0 stay
where they were, and 418 gates are added in free sites. The LEF's 1,882 pins
are equal to release 1.0's in shape, layer and direction, and the Liberty
models have the same ports and arcs. Their values move where the patch
loads a net that also drives a port: the ``csr_*`` ready and valid outputs
come up to 6.6 ps later at SS (4.2 ps at TT, 3.0 ps at FF), ``cfg_phase``
3.8 ps, some ``csr_rdata`` bits up to 3.4 ps, and the model's ``core_clk``
minimum period 8.0 ps, from the counters' longer setup paths. These figures
come from both releases' views written the same way (``make views-compare``,
each corner with the routing extracted in its own session). The block
still meets every port budget at every corner in both modes (sign-off's
slack check on E2), and the chip must time the new models as it timed
release 1.0's.

Sign-off state
--------------

The views of release 1.1 are those of layout E2. Release 1.1 is not signed
off: the sign-off command's ``equiv`` check leaves 274 CRC digest registers,
which ECO 1 does not touch, undecided between the release netlist and the
resynthesized one, and that item stays open. Every other check passed on E2.
The README, *Release 1.1* and *ECO 1* give the verdict and the open items.
Release 1.0 (K6) is signed off, as *Release 1.0* records.
