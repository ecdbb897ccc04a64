Asity-NTO design review
=======================

The plan was reviewed twice before design work, with only the requirements
and the plan to hand. Each review worked concrete cases through the plan step
by step (areas and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards), recomputed its budgets, and kept only the faults that it could show
with a failing case. The first review gave R1 to R14. The second, made on the
plan as fixed after the first, gave S1 to S6. The plan's changes for those
findings were reviewed in the same way before the RTL was written, and gave
C1 to C8. The *Asity-NTO plan* describes
the design with every fix below in it.

A finding is high when it gives wrong data, a hang or a protocol violation
in ordinary traffic, medium when a budget or a sign-off check would fail, and
low when only an estimate was wrong. Names such as ``returns`` are runs of
the top-level testbench (``+test=returns``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 35 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Two-beat segments ``A A B B A`` at full rate. The fifth beat reads A's
       state from the bank before the second A beat has written it back, so
       A's boundaries shift by 64 bytes and its digest misses two beats.
     - high
     - Every state, slot and write-buffer read compares its connection with
       each beat in flight and takes the newest match, resolved a cycle early
       into a one-hot select.
     - ``returns``
   * - R2
     - Back-to-back 24-byte CapsuleResps. The second start in a beat needs a
       PLEN that is decoded two stages later, so each PDU takes three cycles
       and receive falls to a quarter beat per cycle.
     - high
     - A boundary loop of its own, fed by position plus PLEN precomputed at
       every byte position, the previous beat's last 7 bytes included.
     - ``minpdu``, the placed timing report
   * - R3
     - With an MSS of 1448 a segment ends in an 8-byte beat inside a 4 KiB
       C2HData PDU. A fixed 32-byte feedback gives S x^256 + T where
       S x^64 + T is right, so every PDU that crosses a segment end fails its
       data digest.
     - high
     - The feedback matrix is that of the beat's byte count, x^(8n), chosen
       and registered a stage ahead, for about 1,000 flops.
     - ``mss``
   * - R4
     - A's C2HData payload breaks at a segment end, B's segment follows, and
       A resumes. The full 64-bit state word holds neither a host address nor
       a CCCID, so A's bytes cannot be placed.
     - high
     - Inside payload the state word holds the CCCID in place of the
       held-byte count, and the address comes from the context (see S1).
     - ``returns``
   * - R5
     - ``core_rst_n`` pulses while connection 3 is 2,000 bytes into a C2HData
       PDU. Its first beat afterwards reads "in data, 2,000 left" from the
       register file and is placed as payload, a stale valid context lets a
       late C2HData write into freed memory, and after power-up the unknown
       banks make control outputs unknown.
     - high
     - The connection table and the 512 context-valid bits are flops cleared
       by reset, and every macro read is qualified by them.
     - ``reset_core``, ``reset_net``, the four-state reset simulation
   * - R6
     - ``net_rst_n`` pulses while the builder is 40 beats into a 129-beat
       H2CData PDU. The FIFO empties, the builder resumes at beat 40 and a
       stream without a header goes out, while receive keeps parse state for
       bytes that were dropped.
     - high
     - A synchronized net reset reaches the core side, aborts the builder,
       discards the rest of the ``host_txd`` PDU, closes every connection,
       and holds ``host_sqe_ready`` and ``host_txd_ready`` low until the FIFO
       handshake ends.
     - ``reset_net``
   * - R7
     - ``core_rst_n`` is low for two core cycles. The core side leaves reset
       with its read pointer at 0 while its copy of the write pointer still
       shows 45 for about 3 ns, so stale entries are read and the pointer
       difference wraps past the depth.
     - medium
     - A four-phase reset handshake. Each side holds its pointers and ready
       low until it has seen the other side's in-reset flag rise and fall.
     - ``pulses``
   * - R8
     - 12,345 scan flops in 16 chains that differ by one give chains of 772
       and 771, which are neither equal nor all even, and an odd chain of
       QN-only flops inverts.
     - medium
     - 16 chains of one even length. The fewer than 32 registers left over
       stay out and are listed by the shift test.
     - the floorplan and scan check in CI, the scan shift simulation
   * - R9
     - Two 84 um context banks cannot stack in a 140 um core. Side by side
       with both pin edges east, the west bank's pins face the east bank's
       back across a 4 um halo. The 256x256 and both 128x64 banks need 151 um
       stacked.
     - medium
     - Pairs stand back to back with their pins outward, each facing its own
       logic channel. The groups take 43, 50 and 41 um of the width and leave
       90 um of channels.
     - the floorplan and scan check in CI
   * - R10
     - A 182 um trunk from the southwest pin (about 100 ps) and five levels to
       the far registers (250 to 280 ps) give 350 to 380 ps of insertion at SS
       with RVT clock cells, over the 350 ps cap.
     - medium
     - LVT clock buffers, clock wires estimated with the RC of M5 and M6, and
       a budget of 100 ps for the trunk and 250 ps below it.
     - the post-tree clock report
   * - R11
     - FIFO-side registers at 295 ps, the centre at 320 ps and the east port
       registers at 375 ps meet 80 ps of skew, but the port registers sit
       49 ps from the 326 ps mean, outside the 30 ps that sign-off allows.
     - medium
     - Port registers stay within 30 ps of their domain's mean arrival at
       every corner, as a budget of the plan and in the post-tree report.
     - the post-tree clock report, signoff's clocks check
   * - R12
     - A beat can finish two 24-byte CapsuleResps, so a burst of them drains
       at 0.75 beat per cycle through the single completion port.
     - medium
     - None. The requirements name one 128-bit completion port, and the line
       delivers at most 0.735 beat per core cycle, which is 0.98 completions
       per cycle for the smallest PDUs, so the line is never throttled. The
       bound is stated in the specification.
     - ``minpdu``, which prints the completion rate
   * - R13
     - Taking the outside clock at the pin, 350 ps of insertion plus
       clock-to-Q leave a negative margin on the 470 ps east outputs.
     - low
     - None. Port budgets count from the mean clock arrival at the block's
       registers, and the neighbour's clock is taken to arrive as ours does.
       The plan and the integration notes say so.
     - signoff's sdc check
   * - R14
     - The plan gave 350 ps for the digest loop, which holds only in SLVT.
       In RVT the loop takes about 530 ps.
     - low
     - The plan gives 530 ps, 557 ps derated, of the 888 ps window.
     - the placed timing report
   * - S1
     - A's C2HData header completes in cycle 0, B's two-beat segment follows
       and A's payload arrives in cycle 3, before A's new cursor has been
       written to its slot. A's bytes go to the previous PDU's host address.
     - high
     - No cursor exists outside the context. The context keeps the current
       PDU's end offset and a checked bit, a resumed payload reads the
       context again by the CCCID in its state word, and the end-offset
       write is forwarded to any read within its latency.
     - ``returns``
   * - S2
     - A CapsuleResp that follows a C2HData PDU's last bytes is presented
       while the last bursts still wait for their B responses, so the host
       can read the buffer before the data is in memory.
     - high
     - Bursts are numbered, and each completion waits for the B responses
       of every burst that carries payload read before the beat that caused
       it. A write error of the command is reported in its completion
       (status 9 or 10).
     - ``backpressure``
   * - S3
     - An AW opened for four beats of a PDU waits for W data that sits
       behind other connections' beats, which cannot pass it on the single
       write channel, so the channel hangs. A net reset in mid-burst would
       also drop the data and leave WLAST missing.
     - high
     - An AW is issued only for payload already in the write buffer, bursts
       end at a change of connection, and bursts already issued complete on
       a net reset.
     - ``backpressure``, ``reset_net``
   * - S4
     - Connection 5 is closed 1,000 bytes into a C2HData PDU and opened
       again. The open bit is set, but the state bank still says "in data",
       so the first header of the new stream is placed as payload.
     - high
     - A state-valid flop for each connection, cleared by reset, by a net
       reset and by every open, and set at the first write-back. While it is
       clear the initial state is used.
     - ``reset_net``, ``csr``
   * - S5
     - A reset falls between the two beats of an SQE. The second beat is
       then taken as the first half of a new entry, and every later command
       is misaligned by 32 bytes.
     - high
     - The first beats are marked (``host_sqe_first``, ``host_txd_first``),
       and after a reset the builder discards beats until a marked one.
     - ``reset_net``, ``reset_core``
   * - S6
     - After a segment whose length is not a multiple of four, one beat holds
       A's last 2 data bytes, A's DDGST, B's 24-byte header and B's first 2
       data bytes. One digest update per beat gets both A's final value and
       B's running value wrong.
     - high
     - A second data term covers the PDU that starts in the beat and is
       loaded with the seed as the next running value. The ending PDU's
       digest is finished beside the loop.
     - ``mss``
   * - C1
     - The last 8 data bytes of a read and its CapsuleResp share a beat. The
       8 bytes form a new burst whose AW comes after the CQE could leave,
       because the hold rule counted only bursts from earlier beats.
     - high
     - An entry waits for every burst that carries payload ahead of its PDU
       in the receive stream, the same beat included, and queueing a
       completion closes the open burst.
     - ``backpressure``, ``workload``
   * - C2
     - A net reset drops a closed burst that waits in the write buffer while
       a queued completion still waits for it, so receive hangs or reports
       data that was never written.
     - high
     - At a net reset only records that placement has not taken are dropped.
       Every word already in the write buffer is still written.
     - ``reset_net``
   * - C3
     - A C2HData with CCCID 0x205 resumes as CCCID 5 and writes into
       command 5's buffer. Or a bad PDU on another connection clears the
       check bit of command 5's running PDU.
     - high
     - A phase code marks payload of a CCCID of 512 or more on every
       segment. A header writes the context's PDU fields only when the
       context is valid and owned by its connection.
     - ``errors``
   * - C4
     - Zeroing the lanes after a part-filled beat's data gives the data term
       times x^(8(32-d)), so an 8-byte beat's digest is wrong.
     - high
     - The data term takes the bytes in their own positions.
     - ``mss``, ``workload``
   * - C5
     - The 12-cycle latency is missed when a beat ahead needs two placement
       cycles, after a two-cycle gap, or when the segment ends after the
       header.
     - medium
     - The header beat's own payload is issued at once as a short first
       burst, and the bound is stated with its conditions.
     - the latency check of ``workload``
   * - C6
     - A beat read before a re-open writes back after it, so the old parse
       state and its valid flop return.
     - medium
     - An open or close marks the connection's beats in flight, which then
       neither write back nor feed the bypass.
     - ``csr``
   * - C7
     - The elastic buffer under placement must hold every record that the
       delineation pipeline can still emit, about 8 records of 760 bits, far
       more flops than a small buffer.
     - low
     - The buffer keeps only the fields a record uses, and its size is
       counted in the first synthesis.
     - the first synthesis count
   * - C8
     - Back-to-back H2CData PDUs of 8 data bytes without digests give half a
       beat per cycle, because each takes two input beats for one output.
     - low
     - No change. Such PDUs are limited by their input, and the interface
       says so.
     - ``workload``

Clock trunk review
------------------

Run J1 missed the ``core_clk`` insertion at SS (378.8 ps against 350). Its
trunk, from the corner pin to the first branch at the centre, took about
150 ps against the plan's 100, through a port buffer, the scan mux, a root
buffer and a repeater. Before the new trunk was built, its short plan had a
review of its own, independent of its writing, made with the flow scripts,
the plan's clock section and J1's reports to hand. The plan put the scan and ``cfg_clk``
muxes and the divider at the centre of the ``core_clk`` registers, with one
BUFx24 at the pin driving them over a single wide wire, and the tree builder
building only below the muxes. The findings, T1 to T10, and what was done:

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 51

   * - id
     - finding
     - severity
     - action
   * - T1
     - The saving was counted from the new root's output against J1's first
       branch output, which are not the same point of the tree.
     - blocking
     - The clock report now gives insertion by segment, cell by cell from the
       pin, and trials are compared there. The tree builder's root at the
       centre drives three branches itself, so no extra level appears.
   * - T2
     - The spine's wire delay was taken from the platform's resistance and
       could be 1.5 to 2 times higher, as J1's trunk wires suggest.
     - blocking
     - Judged on sign-off's parasitics after routing, not on estimates. The
       routed spine takes 35.8 ps at SS (run K2).
   * - T3
     - A rule of four times the width (0.128 um) is no legal M6 or M7 width,
       and double spacing is below the wide-wire spacing.
     - should fix
     - The spine's rule is 0.16 um wide with 0.08 um spacing.
   * - T4
     - The divider's clock pin at the far end of the spine would see a slow
       edge, against the 60 ps clock-pin limit.
     - should fix
     - The divider has a BUFx4 of its own off the spine.
   * - T5
     - The ``cfg_clk`` tree's balance against the ``core_clk`` leaves is not
       assured once the divider moves; core-to-cfg hold at FF had 17 ps.
     - should fix
     - The ``cfg_clk`` tree is rebuilt and balanced after the move as
       before, and the divider's own loop moves with it (T10). Core-to-cfg
       hold is read in the hold report.
   * - T6
     - Moving cells at the clock tree stage leaves the nets to them
       unrepaired until later steps.
     - should fix
     - Kept at the clock tree stage, so that placement is unchanged. The
       repair after the tree and the ECO see those nets, and sign-off's
       electrical check judges them.
   * - T7
     - The estimate at the clock tree stage cannot judge the spine, since it
       ignores the wide rule.
     - should fix
     - Trials are judged at the clock tree stage for the tree's structure
       only, and on sign-off's parasitics for insertion.
   * - T8
     - If the root at the centre drove a single branch buffer, it could be
       taken out.
     - note
     - It drives three, so it stays.
   * - T9
     - Below the first branch, larger clusters or fewer levels might be
       cheaper.
     - note
     - Tried as run K1 (clusters of up to 64 sinks at a 55 ps slew): the
       tree builder's estimate rose from 364.2 to 375.6 ps to 370.3 to
       385.1 ps, so it was not kept.
   * - T10
     - Found in trial K2 rather than by the review: the divider's loop (its
       inverter, two buffers and an AND gate back to its input) stayed at
       the corner, so the ``cfg_clk`` mux input crossed the core twice and
       ``cfg_clk`` reached 443 ps at SS.
     - should fix
     - The gates on the loop from the divider's output back to its input
       move with it.
