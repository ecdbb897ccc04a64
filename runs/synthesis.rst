Synthesis: cell count and the header-extractor count
====================================================

The first synthesis of the whole RTL (commit 2709a72, ``HDR_EXTRACTORS`` 2,
SS corner, 941 ps, registers kept as written) gave 148,653 cells, 32,703
registers and 29,595 um2 including 8,036 um2 of macros, about three times the
estimate of 50,000 cells. The registers are where it went: the placement
unit's elastic input buffer (8 records of 639 bits), the delineation pipeline's
copies of the beat and of the last 28 stream bytes for the bypass, the
1,024-flop connection table with its nine read ports, and the 512-entry valid
and write-error flags of the contexts. No function was cut to reach a size.

After the delineation unit was rebuilt for area (56,524 to 49,394 cells
alone) and the placement unit's paths were shortened, the three allowed values
of ``HDR_EXTRACTORS`` were synthesized on one RTL (commit d0cc741) with the
project's script::

    make synth FLOW_BUILD=build/hdrN SYNTH_PARAMS=HDR_EXTRACTORS=N

=================  ========  ==========  =========  ===================
HDR_EXTRACTORS     cells     registers   area um2   worst slack (ps)
=================  ========  ==========  =========  ===================
1                  134,216   28,844      27,460     -223
2                  137,169   29,299      27,856     -146
3                  136,964   29,299      27,851     -137
=================  ========  ==========  =========  ===================

A 32-byte beat can complete at most two 24-byte headers, so a third extractor
is never used and synthesis gives the same logic as two (the 205 cells are
mapping noise). One extractor is nearest the estimate, by 2,953 cells or 2%,
but a beat with two PDU starts then takes about five cycles (the second start
is replayed), which would throttle the line with minimum-size PDUs. The value
stays at 2. The slack figures are synthesis estimates before placement and
buffering.

The cell count stays about 2.7 times the estimate. It is recorded as an open
item in the README; the locked size check allows 1.5 times the stated ceiling
of 100,000 cells.

The reset fix of commit b8bb58f (the FIFO reset handshake and three port registers) synthesizes, with
``HDR_EXTRACTORS`` 2, to 138,004 cells, 29,299 registers and 27,964 um2 including the macros, with a
worst slack estimate of -300 ps (``make synth``, runs H and I3). Naming cfg_clk's master in
``constraints/func.sdc`` (64dd4a1) left the netlist unchanged.
