Asity-NTO plan
==============

Asity-NTO takes the data path of an NVMe/TCP initiator off the host for one
200GbE port, and the DPU carries two instances, one for each port. On
receive it takes the in-order TCP payload of up to 256 connections from the
TCP engine, finds the PDU boundaries, checks header digests, carries data
digests across segments and writes C2HData payload straight into host memory
through an AXI4 write master. On transmit it builds CapsuleCmd and H2CData
PDUs from the host's submission entries and the data mover's streams. It is
one flat level, ``asity_nto``, in ASAP7, clocked at 1062.5 MHz, with about
50,000 cells and 13 SRAM macros.

The TCP engine sits on the west edge and runs on ``net_clk``. Its beats cross
into ``core_clk`` through a two-clock FIFO, and all protocol work is done on
``core_clk``. The host fabric sits on the east edge, so receive data flows
west to east and transmit data east to west. Each direction moves one 32-byte
beat per core cycle (272 Gb/s), which leaves headroom over the 200 Gb/s line.

This plan is the specification for everything behind the ports: units,
pipelines, memories, floorplan, clocking, scan and budgets. What is seen at
the ports and registers is specified in the *Asity-NTO interface*, and the
findings of the plan's reviews are listed in the *Asity-NTO design review*.

Sizing
------

The number of header extractors per beat, ``HDR_EXTRACTORS``, moves the cell
count more than anything else. Two are planned and 1 to 3 are allowed. A
32-byte beat completes at most two headers, because the smallest receive PDU
is 24 bytes, so a third extractor could never be used and 3 builds as 2. With
one extractor the design replays a beat that holds two PDU starts, which
costs it about five cycles.

The first synthesis gave 148,653 cells, about three times the estimate of
50,000, and the registers were where it went. At RTL freeze one extractor
gives 134,216 cells, two 137,169 and three 136,964 (the synthesis record in
``runs/``). One extractor lands nearest the estimate, by 2%, but its replay
would throttle the line with minimum-size PDUs, so ``HDR_EXTRACTORS`` is 2. The
planned size is therefore the frozen synthesis, about 138,000 cells (138,004
after the reset fix at commit b8bb58f), and the specification's 50,000 stays
its estimate. Holding partial host words between the runs of 256 connections
(see `Write path and completions`_) brought synthesis to 149,773 cells in
release 1.2, within the size ceiling of 150,000.

The cell area estimate behind the first floorplan was 8,600 um2, from about
14,000 scan flops (SDFHx1, 0.36 um2 each) and 36,000 other cells of about
0.1 um2. Synthesis at RTL freeze gives 19,820 um2 of cells and 29,299
registers, and the outline below follows that figure.

Units
-----

===================  =========  =============================================
unit                 clock      job
===================  =========  =============================================
``nto_clocks``       all        ``cfg_clk`` divider, shift-mode clock muxes,
                                reset synchronizers, ``cfg_phase``
``nto_rx_fifo``      net, core  ingress FIFO of 64 beats (4 x 64x64), sideband
                                in flops, reset handshake
``nto_delineate``    core       connection table, parse state (2 x 128x64)
                                with in-flight bypass, partial-header slots
                                (256x256), boundary loop, header extractors,
                                parsed stream to placement
``nto_hdr_digest``   core       CRC32C check of one 24-byte header, one for
                                each extractor
``nto_data_digest``  core       running CRC32C data digest, kept in the state
                                words
``nto_place``        core       context checks, realignment to host addresses,
                                write buffer, AXI4 write master, completion and
                                R2T queues
``nto_ctx_table``    core       512 command contexts (2 x 256x128), their valid
                                and write-error flops, bank arbitration
``nto_tx_build``     core       CapsuleCmd and H2CData builder with digests,
                                context writes
``nto_tx_fifo``      core, net  egress FIFO of 64 beats (4 x 64x64), sideband
                                in flops, reset handshake
``nto_csr``          cfg, core  AXI4-Lite slave on ``cfg_clk``, registers and
                                counters on ``core_clk``
===================  =========  =============================================

The CRC32C matrices are constant functions in the package ``nto_crc_pkg``.
SRAMs, clock muxes and synchronizers are used only through wrapper modules
(``nto_regfile_64x64``, ``nto_regfile_128x64``, ``nto_ram_256x256``,
``nto_ram_256x128``, ``nto_clock_mux``, ``nto_sync``, ``nto_reset_sync``), so
the kit's cells appear in one place each. The design has no clock gates. Every
register with an enable takes it through a multiplexer in front of its D input
and is clocked on every edge, and synthesis may not use the kit's ICG cells,
which are on the don't-use list. Clock gating is left to a later release.

Receive pipeline
----------------

Connections and parse state
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Everything that a reset must clear lives in flops. For each of the 256
connections the connection table holds an open bit, the two digest enables
and a state-valid bit. The state-valid bit is cleared by reset, by a net
reset and by every open of the connection, and it is set at the connection's
first state write-back. While it is clear the initial parse state (a header
starting at the next byte) is used and the state banks are ignored. The open
bit alone is not enough, because a re-opened connection would otherwise pick
up the parse state it had before it was closed.

The parse state of a connection is a 64-bit word in the two 128x64 register
files, banked by ``conn[0]``:

=========  =====  ==========================================================
field      bits   content
=========  =====  ==========================================================
digest     32     running data digest of the current PDU
remaining  20     bytes left in the current PDU (PLEN is below 2^20)
phase      3      where in the PDU the next byte falls
held/CID   9      header bytes held in the slot, or in C2HData payload the
                  command's CCCID[8:0]
=========  =====  ==========================================================

A C2HData whose CCCID is 512 or more has its own phase codes for data, pad
and digest, so the range flag lasts to the PDU's end and ``ev_seg_range_err``
comes with an end-only record too.

Each connection also owns a 32-byte slot in the 256x256 RAM, which holds the
connection's last 31 stream bytes. They serve the bytes of a header (with its
digest, 28 bytes at most) that a segment end has split, and the payload of a
host word that a run left partial. A run writes its slot at its last beat
when it has two beats or more or ends inside a header, so a run of one beat
costs no more slot time than a read. Runs follow the read order, so a cycle
without a read between two beats of a connection does not end its run. On a change of connection the new
connection's slot is read and the old one's write is parked in a write
buffer, which drains in the next cycle that needs no read. Each record carries
the 31 bytes before its beat to placement, with a count of those that are
known good: the bytes of beats that reached it through the in-flight bypass.
A slot that a run of one beat left behind counts none.

In-flight bypass
~~~~~~~~~~~~~~~~

The state of a connection can be in any stage between its bank read and its
write-back. Every state, slot and write-buffer read therefore compares its
connection with each beat in flight and takes the newest match. The compare
is resolved a cycle early into a one-hot select, so the digest loop sees a
single 2:1 select. Back-to-back beats of one connection touch no memory at
all. For example, with two-beat segments ``A A B B A`` at full rate, the fifth
beat finds the second ``A`` beat in flight and takes its state, not the older
word in the bank.

Schedule
~~~~~~~~

The head beat's sideband (connection, byte count, last) sits in flops in the
receive FIFO, so the state read for the head beat's connection starts in the
same cycle as its data read. Cycle 0 below is the core cycle in which the
beat that completes a C2HData header is read from the receive FIFO.

=====  ===========  ========================================================
cycle  unit         work
=====  ===========  ========================================================
0      delineation  FIFO read, with state and slot reads when the connection
                    differs from the last beat's
1      delineation  beat, state word and slot registered, newest in-flight
                    copy selected
2      delineation  beat joined with held header bytes, position plus PLEN
                    computed at every byte position
3      delineation  boundary loop (up to two starts, next remaining length)
4      delineation  header extraction and the first half of the header CRC
5      delineation  common header decode, format checks, second half of the
                    header CRC
6      delineation  digest compare and C2HData fields, parsed record
                    registered
7      placement    record taken (the elastic buffer is bypassed when empty),
                    end offset DATAO + DATAL formed, context read by CCCID
8      placement    context word registered
9      placement    context checks, low half of the host address, payload
                    realigned into the write buffer
10     placement    high half of the host address, AW formed from the
                    buffered word into the port register
11     port         ``host_awvalid`` high
=====  ===========  ========================================================

That leaves one cycle of the latency bound (see `Throughput and latency`_)
for a header beat whose payload bytes do not finish the first word, when the
connection's next beat follows at once.

Boundary loop
~~~~~~~~~~~~~

The boundary loop is the second of the block's two one-cycle loops. A stage
ahead of it, every byte position of the joined beat gets its position plus
the PLEN that a PDU starting there would have. That includes the last 7
bytes of the previous beat, because PLEN can straddle beats. Inside the loop
the first start comes from the remaining length, the second from the
precomputed sum when it falls inside the beat, and the next remaining length
goes to the next beat. Without the loop a start would wait for header
decode, and back-to-back 24-byte PDUs would run at a quarter beat per cycle.

Parsed stream
~~~~~~~~~~~~~

Delineation passes one record per core cycle at most to placement, in FIFO
order. A record describes one beat of one connection in two PDU lanes. Lane
0 is the PDU in progress at the start of the beat, or else the first header
completed in it, and lane 1 is the next PDU whose header completes in the
beat. Within a lane the order is header, payload segment, end.

====================  =====  ================================================
signal                width  meaning
====================  =====  ================================================
``ev_valid``          1      a record in this cycle
``ev_conn``           8      connection of the beat
``ev_data``           256    the beat's bytes as received
``ev_hdr_valid``      1      the lane carries a completed header
``ev_hdr``            192    header bytes 0 to 23, zero past PLEN
``ev_hdr_status``     2      0 accepted, 1 HDGST_ERR, 2 FORMAT_ERR
``ev_seg_valid``      1      the lane carries C2HData payload bytes
``ev_seg_first``      5      byte index of the first payload byte
``ev_seg_count``      6      payload bytes, 1 to 32
``ev_seg_cccid``      9      CCCID[8:0] of the PDU
``ev_seg_range_err``  1      the PDU's CCCID is 512 or more
``ev_seg_left``       20     data bytes not yet placed before this segment
``ev_seg_last``       1      the segment holds the PDU's last data byte
``ev_end_valid``      1      a C2HData PDU completes (data and DDGST read)
``ev_end_ddgst_ok``   1      its data digest matched, or is disabled
``ev_end_cccid``      9      its CCCID[8:0]
====================  =====  ================================================

All fields but ``ev_valid``, ``ev_conn`` and ``ev_data`` exist once for each
lane. A header record is emitted for every PDU type once its first 24 bytes
(or the whole of a shorter PDU) and its header digest have been read. Payload
byte ``j`` of a segment goes to host address *context address + end offset -
ev_seg_left + j*. Placement raises ``place_ready`` while its elastic buffer can
take every record that delineation may still emit from beats already read,
and delineation reads the FIFO only while it is high, so no record is ever
dropped.

Data digest loop
----------------

The data digest of a connection is updated once per beat, and its 32-bit
feedback with the select of the connection's saved value is the block's
tightest loop. Everything else is moved a stage ahead. The data term (the
beat's data bytes through the CRC32C matrix, with every byte outside the
PDU's data masked) is computed there. A beat inside a PDU can hold fewer than
32 data bytes, since a segment ends at every MSS, so the feedback matrix is
that of the beat's own byte count ``n``, the x^(8n) matrix, and it is chosen
and registered a stage ahead too. For example, with an MSS of 1448 bytes a
segment ends with an 8-byte beat, whose right update is S x^64 + T, not
S x^256 + T. Only the AND-XOR of the running value with that matrix, the XOR
with the data term, and a 2:1 select between the value just computed and the
forwarded or bank value stay in the loop. At SS in RVT that is about 530 ps
(clock-to-Q, the select, a fanout buffer, an AND and five XOR levels, setup).
The registered matrix costs about 1,000 flops.

One beat can hold data of two PDUs. After a segment whose length is not a
multiple of four, bytes 0 and 1 of a beat can end PDU A's data, bytes 2 to 5
hold its DDGST, bytes 6 to 29 hold PDU B's C2HData header and bytes 30 and 31
are B's first data bytes. A second data term covers B's bytes. The loop then
loads B's value, the seed advanced over B's bytes XORed with the second data
term, in place of its feedback. A's final value (its running value advanced
over its last bytes, XORed with the first term) is finished beside the loop
and compared with the DDGST. When the DDGST bytes arrive in a later beat, the
finished value waits in the state word until they are read.

Command contexts
----------------

The host driver allocates command identifiers from one pool of 512 for all
connections, so CCCID[8:0] indexes the context table and CCCID[0] selects one
of the two single-port 256x128 banks. A context word is 128 bits:

=================  =====  ====================================================
field              bits   content
=================  =====  ====================================================
host address       64     host buffer of the command
length             24     buffer length in bytes
owner              8      connection that sent the command
end offset         24     DATAO + DATAL of the current C2HData PDU
checked            1      the current PDU passed its context checks
LAST_PDU, SUCCESS  2      flags of the current PDU
spare              5
=================  =====  ====================================================

The 512 valid bits and 512 write-error flags are flops, so a reset clears
them at once. The transmit builder writes the address, length and owner for
every submission entry and sets the valid bit. The header of a C2HData PDU
reads its context, checks it (CCCID below 512, valid, owned by the PDU's
connection, DATAO + DATAL not above the length) and two cycles later writes
the end offset, the checked bit and the flags. A PDU that fails the checks is
reported as CTX_ERR, and its payload is dropped.

No placement cursor exists outside the context. When a connection's payload
resumes after other connections' beats, its record carries the CCCID from the
state word, and placement reads the context again and drops the segment when
the context is invalid, owned by another connection, or not checked. The
end-offset write is forwarded to any read of the same CCCID within the write's
latency. A header in cycle 0, another connection's two-beat segment and the
payload in cycle 3 are therefore placed at the address from the new header.

Receive takes priority over transmit on both banks. A transmit context write
waits while receive uses its bank, and ``host_sqe_ready`` stays low while it
waits. Consecutive C2HData headers whose CCCIDs share a bank can stall the
receive pipeline by a cycle each (see `Throughput and latency`_).

Write path and completions
--------------------------

Payload goes from the parsed stream into a write buffer of 32-byte words
aligned to host addresses, with byte strobes. Placement issues an AW only for
words that are already in the buffer, so every burst's data has been read
from the receive FIFO and no burst waits for data behind another connection.
A burst ends at a change of connection, at the end of the PDU's data, at four
beats and at a 128-byte address boundary. Where a connection's run stops in the
middle of its PDU with a partial last word and another connection's record
follows (in S1, or in S0 when S1 is empty), placement holds that word instead
of writing it: its bytes are the
last stream bytes of the connection, which the record of the connection's
next beat brings back, and the next run writes the word whole. A 256-bit flag
per connection says which run ended on a held word. A word is held only when
it starts at lane 0, is not the PDU's first word and the record's good bytes
cover it. Otherwise it is written at the end of the run, and the PDU's first
word is never held, so that the first burst follows the end of the run.
Delineation marks the segment that holds a PDU's first data byte for this.
Likewise a partial word at the end of a PDU's data
stays open when the command's next C2HData continues at that host address in
the same run, so a run of n beats of payload needs n W beats. A held word
that leaves its run with no full word of its own ends the open burst on the
last word queued. The first burst of a PDU is issued
as soon as its first word is complete or its run in the beat ends, instead of
waiting for four beats, so that the latency bound holds.

The master uses one AXI ID, so B responses return in burst order. Bursts are
numbered in the order of their payload, and at most 16 are outstanding. Each
completion entry records the number of the last burst that carries payload
read from the receive FIFO before the beat that caused the entry, and is
presented only when the B responses up to that burst have arrived. Burst
numbers and marks are 7 bits wide, so placement waits while the oldest
entry that has not left lies 48 bursts behind the bursts closed. Payload
still in the write buffer therefore holds back a later completion, and a
completion never reaches the host before the data it covers. The burst queue keeps each burst's CCCID. A B
response other than OKAY sets that command's write-error flag, and the
command's completion then carries status 9 or 10. The flag clears when the
transmit side writes the command's context again. R2Ts are not held
for writes.

The completion queue holds 4 entries and the R2T queue 2, behind the burst
numbering that holds each completion for its writes. The receive pipeline stalls when it,
the R2T queue or the write buffer is full. A beat that ends one C2HData's data
and starts the next one's needs two cycles of placement. A small elastic
buffer between delineation and placement absorbs the extra cycle, so
delineation keeps reading one beat per cycle.

Transmit
--------

A 64-byte SQE arrives as two beats with its connection. The builder writes
the command's context, then emits the CapsuleCmd PDU (common header, SQE,
optional header digest). For H2C data the data mover sends a descriptor beat
(connection, CCCID, TTAG, DATAO, DATAL) and then the data. The builder emits
the H2CData header and its digest, shifts the data behind them, and appends
the data digest, which runs over the data as it passes and is finished a beat
behind the input. The builder alternates between the two sources by whole PDU
and writes one beat per cycle into the transmit FIFO whenever the FIFO has
room and a source has work, with no bubble between beats, PDUs or digests.

The first beats of an entry and of a descriptor are marked (``host_sqe_first``
and ``host_txd_first``). After a reset or a net reset the builder discards
beats until a marked one, so a reset between the two beats of an SQE cannot
misalign later commands.

Resets
------

Each reset asserts asynchronously at a two-stage synchronizer and is released
synchronously. The logic behind it uses synchronous resets, so every
functional register can become a scan flop (ASAP7 has no scan flop with an
asynchronous reset). Datapath registers carry no reset.

No port accepts a transfer while the logic behind it is in reset. Every ready
and valid output, and ``host_bready``, is ANDed at the port with its domain's
synchronized reset (for the core domain a copy of its own, ``core_port_rst_n``),
so it falls as soon as the reset asserts.
The ``cfg_clk`` reset is also asserted while ``core_rst_n`` is, because the
divider stops then.

A reset of one domain alone does this:

- ``core_rst_n`` drops the beats in flight on the core side, closes every
  connection, invalidates every context, clears the control registers and
  counters, and loses the queued completions and R2Ts. The AXI4 master
  drops any burst in progress, which is why the fabric's port is reset with
  it. Both FIFOs empty through their handshake, and the net side holds
  ``net_rx_ready`` and ``net_tx_valid`` low until it ends.
- ``net_rst_n`` empties both FIFOs through their handshake. A synchronized
  copy (``net_down``) reaches the core side, which closes every connection,
  invalidates every context, drops beats not yet placed, aborts the builder
  and holds ``host_sqe_ready`` and ``host_txd_ready`` low until the handshake
  ends. Bursts whose AW was presented complete with their data, so the fabric
  always sees WLAST, and queued completions and R2Ts are still presented.
- ``cfg_rst_n`` resets only the AXI4-Lite slave, and an access in progress
  gets no response. The registers belong to ``core_rst_n``, so traffic goes
  on. The core side sees the cfg reset only through a ``core_clk``
  synchronizer of its own, so a write that the reset catches is applied whole
  or not at all.

A two-clock FIFO empties with a four-phase handshake. Each side passes its
in-reset flag to the other through a synchronizer, and holds its pointers and
its ready low until it has seen the other side's flag rise and fall. A reset
pulse of one cycle on either side therefore cannot release that side against
the other side's old pointer. A core reset that comes while the core end
releases is held until the net end's acknowledgement has fallen, and then
starts a flush of its own.

Throughput and latency
----------------------

Throughput is counted on the core side of the FIFOs: receive beats read per
cycle while the receive FIFO holds a beat (``RX_BEATS`` over ``RX_BUSY``), and
transmit beats written per cycle while the transmit FIFO has room
(``TX_BEATS`` over ``TX_ROOM``). Both are one beat per cycle in normal
traffic. At line rate the net side delivers 200 Gb/s / 256 bits = 781.25
million beats per second, which is 0.735 beat per core cycle. Receive reads
one beat per cycle also with runs of two beats or more of many connections in
turn, because partial host words are held between runs. It reads less in five
cases:

- A run of one beat writes its partial host word rather than hold it, so
  one-beat segments of unaligned payload on alternating connections need two
  W beats a beat and can fall to half rate.
- A beat that ends two CapsuleResps needs two cycles of the completion port.
  Back-to-back 24-byte CapsuleResps give 4/3 completions per beat, so a burst
  of them drains at 0.75 beat per cycle. At line rate they arrive at
  0.735 x 32 / 24 = 0.98 completions per cycle, so the line is never throttled.
- With one header extractor, a beat holding two PDU starts is replayed, which
  costs about five cycles, so back-to-back 24-byte PDUs drain at 0.43 beat per
  cycle (3 beats in 7 cycles).
- Each C2HData header reads its bank and writes it two cycles later, so a
  second header on the same bank within that time waits a cycle. A PDU of
  *b* beats then takes at most *b* + 1 cycles, which keeps up with the line
  while *b* / (*b* + 1) is at least 0.735, that is, for PDUs of 2.8 beats
  (89 bytes, about 64 data bytes) or more.
- A run that ends inside a PDU's first host word writes that word, and the
  connection's next run writes it again. So does a run that ends between two
  PDUs of one command that meet in a host word, because the slot's 31 stream
  bytes then end with the digest and header between the two PDUs rather than
  with the first PDU's data, and a store of such words for 256 connections
  would not fit the size ceiling. With two commands a connection and short
  PDUs on few connections the W channel is then full, and 64-byte segments of
  200- to 400-byte C2HData on two connections read 0.98 beat per cycle.

The receive latency, from the FIFO read of the beat that completes a C2HData
header to ``host_awvalid`` for its first burst, is at most 12 core cycles
while the host ports do not back-pressure and fewer than 16 bursts are
outstanding (see the schedule above). Seen from the net side, a beat written
into an empty FIFO is visible at the core side within 5 core cycles (one net
cycle for the write, two synchronizer stages and the head register), and is
read in the next, so the net-side bound is 5 + 1 + 12 = 18 cycles, within the
specification's 20.

Memories
--------

=============  ==================  =====  ==============  ==============  ===========
role           macro               count  size (um)       clocks          power (mW)
=============  ==================  =====  ==============  ==============  ===========
receive FIFO   fakeregfile_64x64   4      8.36 x 28       net write,      4 each
                                                          core read
transmit FIFO  fakeregfile_64x64   4      8.36 x 28       core write,     4 each
                                                          net read
parse state    fakeregfile_128x64  2      8.36 x 33.6     core            4 each
slots          fakeram7_256x256    1      33.25 x 84      core            12
contexts       fakeram_256x128     2      16.72 x 84      core            8 each
=============  ==================  =====  ==============  ==============  ===========

A FIFO beat is four 64-bit words, one in each register file of its FIFO.
Every macro has its signal pins on one edge, on M4, and its supply pins as
M4 stripes across its width, which the grid's M5 straps reach. Write masks
are tied high. Read data is valid in the cycle after the read only, so every
reader registers it, and a read and a write of one address in one cycle are
forwarded in logic rather than left to the macro.

The kit's Verilog models of the register files have the wrong ports, so the
project writes its own models of all four macros from the LEF and Liberty
pins. All four have only a typical Liberty view. Their timing is derated by
10% early and late at every corner (clock to read data 218 ps typical and
240 ps late, setup and hold 50 ps typical and 55 ps derated), and every figure
that rests on these views is an estimate.

Clocks and timing
-----------------

=============  ==========  ============  =================  =========  =========
clock          frequency   period (ps)   source             setup      hold
                                                            unc. (ps)  unc. (ps)
=============  ==========  ============  =================  =========  =========
``core_clk``   1062.5 MHz  941.18        pin at the         28.24      8
                                         southwest corner
``cfg_clk``    531.25 MHz  1882.35       divide-by-2 of     56.47      8
                                         ``core_clk``
``net_clk``    781.25 MHz  1280          pin on the west    38.40      8
                                         edge
``scan_clk``   100 MHz     10,000        pin on the north   300        8
                                         edge, shift only
=============  ==========  ============  =================  =========  =========

The divider register sits at the ``core_clk`` root. The generated clock is
defined on the output of the shift-mode clock mux that follows it
(``u_clocks/u_cfg_mux/u_cell``), because the tree builder cannot start a
generated clock at a register output. ``cfg_clk`` is synchronous to ``core_clk`` and
timed both ways, so every core-to-cfg and cfg-to-core path gets one core
period. The register block starts and ends every such path on a register.
``nto_clocks`` drives ``cfg_phase``, a ``core_clk`` register that is high in
the core cycle ending on a rising ``cfg_clk`` edge, and a twin register for
the register block, so the port register serves the port alone.

``net_clk`` crosses to ``core_clk`` only through the FIFOs' Gray-coded
pointers and two-stage synchronized flags. Each crossing has
``set_max_delay -ignore_clock_latency`` of 940 ps and no hold check.

Setup at SS is checked with 5% OCV on cells and nets, early and late. With
common-path pessimism removed, the clock penalty is 10% of the clock path
that launch and capture do not share, at most the 250 ps below the trunk
(see `Clock tree`_), so 25 ps. The window left for a path, measured in
derated delay from clock to setup, is:

==========================  ==================================  ==========
path                        arithmetic (ps)                     window (ps)
==========================  ==================================  ==========
within ``core_clk``         941.18 - 28.24 - 25                 888
core and ``cfg_clk``        941.18 - 56.47 - 25                 860
within ``cfg_clk``          1882.35 - 56.47 - 25                1801
within ``net_clk``          1280 - 38.40 - 10 (100 ps tree)     1232
==========================  ==================================  ==========

The digest loop needs 530 x 1.05 = 557 ps of that 888, which leaves 331 ps.
The boundary loop is reported from the placed timing and must fit the same
window.

Port budgets count from the mean clock arrival at the block's registers, so
the insertion delay does not enter them. A port register may sit 30 ps from
the mean, and the rest of the period is left for the path between the pin
and the register:

===============================  =============================  ==========
ports                            arithmetic (ps)                inside (ps)
===============================  =============================  ==========
east ``host_*``, ``cfg_phase``   941.18 - 470 - 28.24 - 30      413
west ``net_*``                   1280 - 512 - 38.40 - 30        700
north ``csr_*``                  1882.35 - 1035 - 56.47 - 30    761
every port in shift              10,000 - 4,000 - 300           5,700
===============================  =============================  ==========

Every port is taken to be driven by BUFx4_ASAP7_75t_R and loaded with 10 fF,
and minimum delays are 0 ps. ``scan_out`` is ANDed with ``scan_mode``, so it is
constant in ``func`` and needs no budget there.

Floorplan
---------

Outline
~~~~~~~

The macros cover 8 x 8.36 x 28 + 2 x 8.36 x 33.6 + 33.25 x 84 + 2 x 16.72 x 84
= 1,873 + 562 + 2,793 + 2,809 = 8,036 um2. With the cell estimate of 8,600 um2
at 53% utilization the core needs (8,600 + 8,036) / 0.53 = 31,389 um2, and a
1.6:1 rectangle of that area is sqrt(31,389 x 1.6) = 224 um wide by 140 um
tall. That was the plan before the first synthesis. The goal on die area is
63,500 um2: the outline of a netlist at the size ceiling of 150,000 cells, as a
1.6:1 core at 53% starting utilization, with 0.5% for row and site rounding.
The floorplan script sizes each layout's core from its own netlist the same
way.

Macro groups
~~~~~~~~~~~~

No macro can be rotated, and each has its pins on one edge, so pairs stand
back to back with their pins outward. Every pin edge then faces a logic
channel of its own, never a halo, another macro's back or the die edge.
Every macro has a halo of 2 um. From west to east:

===========  ==================================================  ========
group        macros and orientation                              x (um)
===========  ==================================================  ========
FIFOs        8 x 64x64 in two columns of four, one column a      43
             FIFO, 4 x 28 + 3 x 4 + 2 x 2 = 128 um tall, pin
             edges facing a shared 18 um channel that holds
             both clock domains of each FIFO
             (2 x 8.36 + 4 x 2 + 18)
delineation  the two 128x64 banks stacked (71 um tall) with      50
             pins west toward the FIFOs' core side, and behind
             them the 256x256 (84 um tall) with pins east
             toward the header logic (8.36 + 33.25 + 4 x 2)
contexts     two 256x128 back to back (84 um tall), the west     41
             bank's pins toward the header logic and the east
             bank's toward placement (2 x 16.72 + 4 x 2)
===========  ==================================================  ========

The groups take 134 um of the 224 um width and leave 90 um for three logic
channels:

==========================  ======  ===============================================
channel                     x (um)  logic
==========================  ======  ===============================================
FIFOs to delineation        30      FIFO read-data registers, connection table,
                                    state bypass, digest loop, boundary loop
delineation to contexts     35      join, header extractors, header digests and
                                    decode, transmit builder
contexts to east edge       25      placement, write buffer, AXI4 master,
                                    completion and R2T queues, host port registers
==========================  ======  ===============================================

The register interface and the ``cfg_clk`` logic lie along the north edge,
above the delineation and context groups, which leave 52 um of height free.
Wires from the west ports and the FIFOs' read data cross the FIFO columns on
M6, the only horizontal signal layer above the macros' M4 blockage.

Pins
~~~~

Pins sit at two M4 tracks (96 nm) on the east and west edges and at two M5
tracks (96 nm) on the north edge:

=========  =====  ==========================  ===========  =========
edge       pins   content                     needs (um)   edge (um)
=========  =====  ==========================  ===========  =========
east       1,187  ``host_*``                  114.0        140
west       548    ``net_*``, ``net_clk``,     52.6         140
                  ``net_rst_n``
north      143    ``csr_*``, ``cfg_phase``,   13.7         224
                  ``cfg_rst_n``, ``scan_*``
southwest  2      ``core_clk``,
                  ``core_rst_n``
=========  =====  ==========================  ===========  =========

Clock tree
----------

The spine reaches the block only at the southwest corner, while the contexts
and the host-side logic sit at the east end. The ``core_clk`` tree therefore
starts with a trunk from the pin to the centre of the ``core_clk`` registers,
about 155 + 92 um away. One BUFx24 beside the pin drives that distance as a
single wire on M6 and M7, 0.16 um wide with 0.08 um spacing, and the scan
clock mux, the divider and the ``cfg_clk`` mux sit at its far end. Over 250 um
that wire costs about 35 ps at SS, while a repeater costs about 30 ps of its
own, so the trunk has no repeater. The tree builder starts at the centre and
balances everything below the trunk. The tree is built in LVT, and every
cell on a clock path then takes its SLVT twin, which leaves the latest
``core_clk`` sink about 35 ps inside the cap at SS; the clock wires are estimated with the RC of M5 and M6, which the platform
otherwise overestimates. The macros' clock pins are taken off before the tree
is built and hung on the register tree afterwards, so that they are clocked
with the flops that launch into them. Each pin gets a buffer of its own, fed
from the net that feeds the leaf buffer of its nearest register. A FIFO bank
far from the registers of its clock would then sit at the end of a long net
with a slow edge, so a pin that comes more than 15 ps after its clock's
register mean takes its buffer's clock from one level up.

========================  ================================================
item                      budget at SS
========================  ================================================
trunk                     100 ps
below the trunk           250 ps
``core_clk`` insertion    350 ps at most, from the corner pin
``cfg_clk`` insertion     420 ps at most, from the same pin through the
                          divider
skew within a domain      80 ps
port registers            within 30 ps of their domain's mean arrival,
                          at every corner
========================  ================================================

The ``cfg_clk`` tree is built short, so that its leaves arrive with the
``core_clk`` leaves despite the divider register and the mux ahead of it.
That keeps the divider's delay out of core-to-cfg hold at FF. The ``net_clk``
tree stays in the west. Insertion delay and skew are reported for every
domain at every corner after the tree.

Power grid and IR drop
----------------------

The grid has M1 and M2 rails, M5 and M6 straps over the logic and over the
macros' M4 supply pins, and M7, M8 and M9 straps. The block's supply pins
are its M9 straps.

Static drop must stay within 2% on each rail, which at the typical supply of
0.7 V is 14 mV. The macros add their stated power to the simulated power of
the cells:

=================================  =========  ==========  ===========
source                             count      power (mW)  current (mA)
=================================  =========  ==========  ===========
fakeram7_256x256                   1          12          17
fakeram_256x128                    2          16          23
fakeregfile_64x64 and 128x64       10         40          57
cells (estimate, until the         about      40          57
workload gives the activity)       50,000
total                                         108         154
=================================  =========  ==========  ===========

The 14 mV are shared out as 3 mV in M9 to M7, 4 mV in the M6 and M5 straps
and 7 mV in the vias and rails down to the cells and macro pins. The FIFO
columns are the densest load, 23 mA each in 128 um of height, so the M5
straps are not thinned over them. This drop is the block's own.
The drop of the level above comes on top of it (see the *Asity-NTO
integration notes*, Power).

Scan
----

Every functional register except the synchronizers and the divider becomes an
SDFH scan flop after the floorplan. The chains are stitched by location after
global placement into 16 chains of one even length. For ``N`` scan flops that
length is 2 x floor(N / 32), and the fewer than 32 registers left over stay
out of the chains with the synchronizers. The shift test lists them. For
example, 12,345 flops give chains of 770 and 25 registers out.

ASAP7's scan flops have only a QN output, so each stage inverts, and a chain
of even length returns its input's polarity. In ``shift`` the short
``net_clk`` tree and the long ``core_clk`` tree run from one clock, so within
a chain the order runs from the latest-arriving tree to the earliest and a
lockup latch (DLLx1) sits at every change of tree. No chain ends on a
synchronizer. There are no clock gates, so every register in a chain shifts
on every ``scan_clk`` edge.

Hold and threshold voltage
--------------------------

Hold is checked at SS, TT and FF in both modes. The hold buffers may take 10%
of the standard-cell area, 860 um2 on the cell estimate. The planned shares
are estimates until the routed database gives the figures:

=================  ========================================================  =====
class              reasoning                                                 um2
=================  ========================================================  =====
macro inputs       1,326 signal inputs (masks and clocks excluded) need      300
                   55 ps of hold and 8 ps of uncertainty, against a scan
                   flop's clock-to-QN of about 37 ps at FF with the early
                   derate and up to 20 ps of clock skew. That is about
                   45 ps each, an HB4 and an HB1 (0.16 um2), or 212 um2
                   before margin.
shift              Chain links go from QN to SI with no logic between.       250
                   Stitching by location keeps neighbours on shared
                   leaves, and about a quarter of some 14,000 links need
                   one HB2 (0.073 um2).
within a domain    Short paths across leaf skew. The ``cfg_clk`` leaves      150
and core-to-cfg    arrive with the ``core_clk`` leaves.
total              160 um2 stay spare.                                       700
=================  ========================================================  =====

The hold summary splits paths into within-domain, core-to-cfg, SRAM-pin and
shift classes, per corner and mode, with worst slack and buffer area for
each.

Synthesis maps logic in RVT and LVT. SLVT is there for the clock paths:
once the trees are built, every buffer, inverter and clock mux from the
clock pins and the divider to the sinks takes its SLVT twin, which
shortens the ``core_clk`` insertion at SS. The timing repair of the
floorplan stage swaps thresholds with every library loaded, and it and the
later repairs also take SLVT for data-path cells where that gains slack.
With the digest loop at 557 of 888 ps in RVT, no planned data path needs
SLVT, and the clock-path cells are under 2% of cells; the share of SLVT
stays well within the specification's 35%.

Modes, corners and budgets
--------------------------

====================  ======================================================
item                  value
====================  ======================================================
level                 ``asity_nto``, flat, ``HDR_EXTRACTORS`` set after the
                      first synthesis
modes                 ``func`` (``scan_mode`` and ``scan_en`` low) and
                      ``shift`` (both high, every register on ``scan_clk``)
corners               SS 0.63 V 100 C for setup and hold, TT 0.7 V 25 C and
                      FF 0.77 V 0 C for hold, 5% OCV on cells and nets, 10%
                      on the macros
placed slack at SS    within 5% of the ``core_clk`` period (-47 ps) before
                      the tree, with scan in
one-cycle loops       data digest and PDU boundary only
clock tree            as in `Clock tree`_
hold buffers          at most 10% of standard-cell area, from the routed
                      database
SLVT cells            at most 35% of cells
utilization           53% at the floorplan, core 1.6:1 east-west
routing               signals on M2 to M7, M8 and M9 for supply only
static IR drop        2% on each rail
receive latency       at most 12 core cycles, FIFO read that completes a
                      C2HData header to the first ``host_awvalid``
throughput            one beat per core cycle in each direction, on the core
                      side of the FIFOs
====================  ======================================================

Verification
------------

A transaction-level reference model and a self-checking top-level testbench
are written from the *Asity-NTO interface* alone. The testbench has twelve
runs, one of which is the sustained workload that measures throughput and
gives the activity for power. The *Asity-NTO design review* names the run or
check that covers each finding.
Small Murphi models check the write-ordering rules (AW only for buffered
payload, completions held for earlier B responses, net reset finishing issued
bursts) and the state pipeline with its in-flight bypass and state-valid
bits. ``make model`` runs them outside CI. Beside the sign-off command, the
project's own scripts run a scan shift through every chain and a four-state
simulation in which no control output is unknown after reset.

Protocol models
---------------

Two Murphi models, described in the *Protocol models* notes beside them,
were checked before the receive RTL was written, at the smallest size where
requests collide: two connections, two commands, PDUs of one to three beats,
two-beat bursts and two bursts before a B response. The completion model took
3.4 million states and the pipeline model 4.9 million, each in well under a
minute on four threads. Each rule has a variant with the rule switched off,
and each such variant fails with its counterexample.

What the models settled, and this plan adopts:

- A completion waits for every burst that exists when it is queued,
  including one whose AW the fabric has not yet taken.
- A context becomes invalid when its completion is queued, in receive order,
  so a duplicate CapsuleResp cannot complete a command twice.
- A command's write-error flag is cleared when transmit writes its context
  again, not when a completion leaves, so an error on an aborted command's
  burst never reaches the command that reuses its identifier.
- After a net reset, commands whose completions never came are aborted, and
  software reuses their identifiers and buffers only once the write master
  is idle (``STATUS[3]``), because words already in the write buffer are still
  written.
- The state bank returns the old word when one address is read and written in
  the same cycle. The bypass compare therefore covers every stage from the
  read to the write-back, and a match in the write-back stage is served from a
  one-cycle copy of the written word.
- Closing or opening a connection drops its beats in flight, which then
  neither write back nor feed the bypass.
- A burst whose PDU stops mid-data waits for the next beat, since no idle
  flush is planned. A completion queued behind it closes it.

The models leave out addresses, the bounds check, reports of other PDU types,
digest errors, the core reset, the single-port partial-header slot with its
write buffer, the second PDU start in a beat and the CRC arithmetic. Those are
covered by the testbench runs named in the *Asity-NTO design review*.
