Asity-NTO interface
===================

Asity-NTO sits between a 200GbE TCP engine on its west edge and the host
fabric on its east edge. It receives the in-order TCP payload of up to 256
connections, finds the NVMe/TCP PDUs in it, checks their digests, writes
C2HData payload into host memory through an AXI4 write master and hands
completions and R2Ts to the host side. In the other direction it builds
CapsuleCmd and H2CData PDUs from submission entries and data-mover streams.
This page states what is seen at the ports and registers, fully enough to
verify the block from. The floorplan, clocking and budgets are in the
*Asity-NTO plan*.

Conventions
-----------

Every stream port uses valid/ready. A transfer happens on a rising edge of the
port's clock where both are high. Once valid is high it stays high, with its
payload unchanged, until the transfer. Ready may depend on valid.

A beat is 32 bytes. Byte ``i`` of a beat is ``data[8*i+7:8*i]``, and byte 0 is
the first on the wire. Multi-byte PDU fields are little-endian, as in NVMe/TCP.
Bits ``[hi:lo]`` of a 128-bit field number from the field's byte 0.

Digests are CRC32C (polynomial 0x1EDC6F41, reflected, initial value
0xFFFFFFFF, final XOR 0xFFFFFFFF). The digest of the nine ASCII bytes
``123456789`` is 0xE3069283. A digest is stored in the PDU least significant
byte first.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``core_clk``
     - in
     - 1062.5 MHz, from the DPU clock spine. Clocks the receive and transmit
       logic, the host ports and the control registers.
   * - ``core_rst_n``
     - in
     - Reset of the ``core_clk`` domain and of the ``cfg_clk`` divider,
       asserted low, asynchronous assertion.
   * - ``net_clk``
     - in
     - 781.25 MHz from the TCP engine, asynchronous to ``core_clk``.
   * - ``net_rst_n``
     - in
     - Reset of the ``net_clk`` domain, asserted low.
   * - ``cfg_rst_n``
     - in
     - Reset of the register interface, asserted low.
   * - ``cfg_phase``
     - out
     - ``core_clk`` register output, high in each core cycle that ends on a
       rising edge of the internal ``cfg_clk`` (every second core cycle).
       Low while ``core_rst_n`` is asserted.

``cfg_clk`` is ``core_clk`` divided by two inside the block. It stops while the
``core_clk`` domain is in reset. The register interface (``csr_*``) belongs to
``cfg_clk``. The master outside runs on ``core_clk`` and changes its
``csr_*`` outputs and samples the block's only on the core edges that end a
cycle in which ``cfg_phase`` was high.

Each reset is asserted asynchronously at a two-stage synchronizer and released
on the second edge of its own clock after the pin rises. A pulse of one clock
period is enough. What a reset of one domain alone does is given under
`Resets`_.

Receive beats from the TCP engine (``net_clk``)
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``net_rx_valid`` / ``net_rx_ready``
     - 1 / 1
     - handshake
   * - ``net_rx_data``
     - 256
     - payload bytes
   * - ``net_rx_conn``
     - 8
     - connection, 0 to 255
   * - ``net_rx_bytes``
     - 6
     - valid bytes, 1 to 32, always bytes 0 to ``bytes-1``
   * - ``net_rx_last``
     - 1
     - last beat of a TCP segment

The beats of one connection carry its TCP payload in order. A beat with fewer
than 32 bytes may only end a segment (``net_rx_last`` high). Beats of
different connections may interleave at any beat. ``net_rx_bytes``
values of 0 or above 32 are not allowed, and the block's behaviour is then
unspecified.

Transmit beats to the TCP engine (``net_clk``)
----------------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``net_tx_valid`` / ``net_tx_ready``
     - 1 / 1
     - handshake
   * - ``net_tx_data``
     - 256
     - PDU bytes; bytes at and above ``net_tx_bytes`` are zero
   * - ``net_tx_conn``
     - 8
     - connection
   * - ``net_tx_bytes``
     - 6
     - valid bytes, 1 to 32
   * - ``net_tx_last``
     - 1
     - last beat of a PDU

Every PDU starts at byte 0 of a beat, and all its beats but the last carry 32
bytes. The PDUs leave in the order in which the transmit builder chose them
(see `Transmit`_).

Host write master (``core_clk``)
--------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``host_awvalid`` / ``host_awready``
     - 1 / 1
     - write address handshake
   * - ``host_awaddr``
     - 64
     - byte address of the burst's first beat, 32-byte aligned
   * - ``host_awlen``
     - 8
     - beats minus one, 0 to 3
   * - ``host_awsize``
     - 3
     - always 5 (32 bytes)
   * - ``host_awburst``
     - 2
     - always 1 (INCR)
   * - ``host_wvalid`` / ``host_wready``
     - 1 / 1
     - write data handshake
   * - ``host_wdata``
     - 256
     - data; the byte for address ``a`` is in lane ``a mod 32``
   * - ``host_wstrb``
     - 32
     - byte strobes; only bytes of placed payload are set
   * - ``host_wlast``
     - 1
     - last beat of a burst
   * - ``host_bvalid`` / ``host_bready``
     - 1 / 1
     - write response handshake
   * - ``host_bresp``
     - 2
     - 0 OKAY; any other value is a write error

The master uses one AXI ID (the fabric sees ID 0), so write responses return in
the order of the bursts. Bursts never cross a 128-byte address boundary, so a
burst has at most four beats. A burst carries payload of one command only. When
a command's next C2HData goes on at the host address where the last one ended,
in the same run of its connection, the host word where they meet carries
payload of both.

Three rules order the channels:

- An AW is presented only for payload that has already been read from the
  receive FIFO. Its W beats are then available: the first W beat of a burst is
  presented no earlier than its AW, and from then on ``host_wvalid`` stays high
  until the beat with ``host_wlast`` has been accepted. A burst therefore never
  waits for data that sits behind another connection's data.
- W beats follow the order of the AWs and are never interleaved between
  bursts.
- ``host_bready`` rises on the third ``core_clk`` edge after ``core_rst_n``
  rises, which is the edge after the reset synchronizer releases, and stays
  high until the next core reset. At most 16 bursts are outstanding (AW
  accepted, B not yet received); the receive side waits for a B before
  issuing a seventeenth.

A connection's run of beats ends where the next beat read from the receive
FIFO belongs to another connection. When a run of two beats or more ends inside
a C2HData's data, its partial last host word can be held: those bytes (1 to 31,
from the start of the word) are not written in the run, and the connection's
next run writes them in the same W beat as its own first bytes of that word. A
held word holds only that PDU's data, from lane 0 of its host word on, and is
never the PDU's first host word, which is written at the end of the run. Held
bytes are written only when the connection's stream goes on with that PDU's
data, so a reset, a closed connection or a dropped PDU leaves them unwritten,
and the PDU is then incomplete. A burst can therefore also end at the last full word before a held
word.

Where two commands' buffers overlap, the payload later in the receive stream
is written last, since bursts leave on one ID in receive order. The exception
is a held word, which is written in its connection's next run: where it meets
later payload of another command on a host address, the order of the two
writes is free.

Payload placement is described under `Placement`_.

Submission entries (``core_clk``)
---------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``host_sqe_valid`` / ``host_sqe_ready``
     - 1 / 1
     - handshake
   * - ``host_sqe_data``
     - 256
     - half of a 64-byte submission queue entry
   * - ``host_sqe_conn``
     - 8
     - connection; read on the first beat
   * - ``host_sqe_first``
     - 1
     - high on the first beat of an entry

An entry is two beats: SQE bytes 0 to 31 with ``host_sqe_first`` high, then
bytes 32 to 63 with it low. A beat with ``host_sqe_first`` low where a first
beat is expected is discarded and counted in ``TX_DISCARDED``. A beat with
``host_sqe_first`` high where a second beat is expected ends the incomplete
entry, which is discarded and counted, and starts a new one.

H2C data from the data mover (``core_clk``)
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``host_txd_valid`` / ``host_txd_ready``
     - 1 / 1
     - handshake
   * - ``host_txd_data``
     - 256
     - descriptor or data
   * - ``host_txd_bytes``
     - 6
     - valid bytes of a data beat, 1 to 32; 32 on every data beat but the last
   * - ``host_txd_first``
     - 1
     - high on the descriptor beat
   * - ``host_txd_last``
     - 1
     - high on the last data beat

Each H2CData PDU is sent as a descriptor beat followed by ``DATAL`` bytes of
data in one or more data beats. The descriptor's fields are:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[7:0]``
     - connection
   * - ``[23:8]``
     - CCCID
   * - ``[39:24]``
     - TTAG
   * - ``[71:40]``
     - DATAO
   * - ``[103:72]``
     - DATAL, 1 to 1,048,000
   * - ``[104]``
     - LAST_PDU flag
   * - ``[255:105]``
     - zero

A beat with ``host_txd_first`` low where a descriptor is expected is discarded
and counted in ``TX_DISCARDED``. A descriptor beat never has
``host_txd_last`` high. If the data beats end (``host_txd_last``) before or
after ``DATAL`` bytes, the PDU is still ended at ``host_txd_last`` with the
bytes received and its digest, and ``TX_FRAMING_ERR`` counts it. Its PLEN is
then wrong, which is the host's fault. A descriptor arriving in place of a data
beat is handled like an early end followed by a new PDU, and the PDU it ends
counts in ``TX_FRAMING_ERR`` even when exactly DATAL bytes had arrived.

Completions and R2Ts (``core_clk``)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``host_cpl_valid`` / ``host_cpl_ready``
     - 1 / 1
     - handshake
   * - ``host_cpl_data``
     - 128
     - CQE or report, see the status table
   * - ``host_cpl_conn``
     - 8
     - connection
   * - ``host_cpl_status``
     - 4
     - kind of entry
   * - ``host_r2t_valid`` / ``host_r2t_ready``
     - 1 / 1
     - handshake
   * - ``host_r2t_data``
     - 128
     - R2T PDU bytes 8 to 23: CCCID ``[15:0]``, TTAG ``[31:16]``, R2TO
       ``[63:32]``, R2TL ``[95:64]``, reserved ``[127:96]``
   * - ``host_r2t_conn``
     - 8
     - connection

.. list-table:: Completion status
   :header-rows: 1

   * - status
     - name
     - cause
     - ``host_cpl_data``
   * - 0
     - CQE
     - CapsuleResp
     - the CQE, PDU bytes 8 to 23
   * - 1
     - SUCCESS
     - last C2HData of a command with the SUCCESS flag
     - a CQE with CID ``[111:96]`` = CCCID and every other bit zero
   * - 2
     - ICRESP
     - ICResp received
     - PDU bytes 0 to 15
   * - 3
     - TERMREQ
     - C2HTermReq received
     - PDU bytes 0 to 15
   * - 4
     - UNKNOWN
     - PDU of another type
     - PDU bytes 0 to 15
   * - 5
     - HDGST_ERR
     - header digest mismatch; the connection is closed
     - PDU bytes 0 to 15
   * - 6
     - DDGST_ERR
     - C2HData data digest mismatch
     - ``[8:0]`` CCCID modulo 512, every other bit zero
   * - 7
     - CTX_ERR
     - C2HData with no usable context; payload dropped
     - PDU bytes 8 to 23
   * - 8
     - FORMAT_ERR
     - malformed header; the connection is closed
     - PDU bytes 0 to 15
   * - 9
     - CQE_WRITE_ERR
     - as CQE, but a write of this command got an error response
     - the CQE
   * - 10
     - SUCCESS_WRITE_ERR
     - as SUCCESS, but a write of this command got an error response
     - as SUCCESS

Where an entry carries PDU bytes 0 to 15, bytes at and above PLEN read as zero
(from byte 8 on when PLEN is below 8).

Entries leave in the order in which the beats that decide them were read from
the receive FIFO, across all connections. A header's entry is decided when its
last header or header digest byte is read (see `PDU delineation`_), and a
SUCCESS or DDGST_ERR entry when its PDU's last byte is read. Entries decided in
one beat leave in PDU order. R2Ts follow the same rule, and the two ports are
independent of each other.

An entry is presented on ``host_cpl`` only after the B responses have been
received for every burst that carries payload ahead of the PDU that caused the
entry in the receive stream, payload earlier in the same beat included. Bytes
that are held for another connection's next run at that point of the stream
(as described for the host write master) are not waited for. They can belong
to the entry's own command only when a CapsuleResp on another connection
completes a command whose C2HData is still in progress, a case in which the
written payload is free anyway (see `Placement`_). A completion therefore never
reaches the host before the data it covers is written, and a write error of the
command is reported in its own completion (status 9 or 10). R2Ts are not held
back by writes. While an entry waits to leave, placement closes at most 48
more bursts and then waits for it, so back-pressure on ``host_cpl`` stops
receive after that much payload.

Register interface (``cfg_clk``)
--------------------------------

The register interface is an AXI4-Lite slave with 12-bit byte addresses and
32-bit data (``csr_aw*``, ``csr_w*``, ``csr_b*``, ``csr_ar*``, ``csr_r*``).
AW and W may arrive in either order or together, and B follows both. One write
and one read are handled at a time, independently of each other. Write strobes
are ignored: every write acts on the whole register. An address that is not in
the map reads zero and responds SLVERR (2) to reads and writes, and a write to
it has no effect. Read-only registers ignore writes and respond OKAY, except
the counters, which a write clears.

All registers but the AXI4-Lite handshake belong to the ``core_clk`` domain and
``core_rst_n``. A write takes effect before its B response is presented, and a
read returns the register's value in the core cycle at whose end
``csr_rvalid`` rises. A read that overlaps a write of the same register
returns the value before or after the write.

Every counter but ``RX_BUSY`` and ``TX_ROOM`` takes an event in the core cycle
after it, so a read counts the events up to two core cycles before
``csr_rvalid`` rises. For example, with a ``host_cpl`` transfer in every cycle,
a ``CPL_COUNT`` read whose AR handshake falls in cycle *h* has ``csr_rvalid``
rise at the end of cycle *h* + 2 and counts the transfers up to cycle *h*.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x000
     - ``ID``
     - RO
     - 0x4E544F01
   * - 0x004
     - ``CONFIG``
     - RO
     - ``[1:0]`` header extractors per beat
   * - 0x008
     - ``STATUS``
     - RO
     - ``[0]`` the net side is in reset or its FIFO handshake has not
       finished; ``[1]`` receive FIFO empty; ``[2]`` transmit FIFO empty;
       ``[3]`` write master idle: no payload in the write buffer and no
       burst without its B response
   * - 0x010
     - ``CONN_CMD``
     - WO, reads 0
     - ``[7:0]`` connection, ``[8]`` 1 opens and 0 closes, ``[9]`` header
       digest enable, ``[10]`` data digest enable
   * - 0x014
     - ``CONN_QUERY``
     - RW
     - write ``[7:0]`` selects a connection; a read returns ``[7:0]`` the
       selected connection, ``[8]`` open, ``[9]`` header digest enable,
       ``[10]`` data digest enable
   * - 0x100
     - ``RX_BEATS``
     - counter
     - beats read from the receive FIFO by the core side
   * - 0x104
     - ``RX_BUSY``
     - counter
     - core cycles in which the receive FIFO holds at least one beat
   * - 0x108
     - ``RX_PDUS``
     - counter
     - PDU headers accepted (digest and format checks passed)
   * - 0x10C
     - ``RX_HDGST_ERR``
     - counter
     - header digest mismatches
   * - 0x110
     - ``RX_DDGST_ERR``
     - counter
     - data digest mismatches
   * - 0x114
     - ``RX_PDU_ERR``
     - counter
     - FORMAT_ERR and CTX_ERR reports
   * - 0x118
     - ``RX_DROPPED``
     - counter
     - beats dropped because their connection was closed
   * - 0x11C
     - ``AXI_BURSTS``
     - counter
     - AW transfers
   * - 0x120
     - ``AXI_WRITE_ERR``
     - counter
     - B responses other than OKAY
   * - 0x124
     - ``CPL_COUNT``
     - counter
     - ``host_cpl`` transfers
   * - 0x128
     - ``R2T_COUNT``
     - counter
     - ``host_r2t`` transfers
   * - 0x12C
     - ``TX_BEATS``
     - counter
     - beats written into the transmit FIFO by the core side
   * - 0x130
     - ``TX_ROOM``
     - counter
     - core cycles in which the transmit FIFO has room for a beat
   * - 0x134
     - ``TX_CAPSULES``
     - counter
     - CapsuleCmd PDUs built
   * - 0x138
     - ``TX_H2CDATA``
     - counter
     - H2CData PDUs built
   * - 0x13C
     - ``TX_DISCARDED``
     - counter
     - ``host_sqe`` and ``host_txd`` beats discarded
   * - 0x140
     - ``TX_SQE_ERR``
     - counter
     - entries whose CID is 512 or more or whose length exceeds 0xFFFFFF
   * - 0x144
     - ``TX_FRAMING_ERR``
     - counter
     - H2CData PDUs whose data did not match DATAL or did not end with
       ``host_txd_last``

Counters are 32 bits wide. A write to a counter clears it. When a write
clears a counter in the core cycle in which the counter takes an event, the
counter holds the count of that cycle's events (the event is not lost). A read
returns the value before that cycle's events. ``RX_PDUS``, ``RX_DDGST_ERR``
and ``RX_PDU_ERR`` can count two events in one cycle.

The eight error counters saturate. They are ``RX_HDGST_ERR``,
``RX_DDGST_ERR``, ``RX_PDU_ERR``, ``RX_DROPPED``, ``AXI_WRITE_ERR``,
``TX_DISCARDED``, ``TX_SQE_ERR`` and ``TX_FRAMING_ERR``. Such a counter stops
at 0xFFFFFFFF and stays there until a write clears it, so a seldom-read error
count never reads as a small one. Two events in one cycle take it from
0xFFFFFFFE to 0xFFFFFFFF. A write that clears a saturated counter still counts
that cycle's events, and a read returns at most 0xFFFFFFFF. The other ten
counters wrap modulo 2^32, because rates are taken as differences between
reads.

Receive
-------

Connections
~~~~~~~~~~~

A connection is open or closed, and it has a header digest enable and a data
digest enable. All 256 are closed after ``core_rst_n`` or ``net_rst_n``. A
``CONN_CMD`` write opens or closes one.

Each open sets the connection's digest enables. A close, a header error and
``net_rst_n`` keep them, and ``core_rst_n`` clears them. ``CONN_QUERY[10:9]``
and the transmit builder read them whether the connection is open or not. An
open that takes effect while ``STATUS[0]`` is set still sets the enables, and
whether it opens the connection is free, so software opens connections once
``STATUS[0]`` is clear.

Opening a connection starts its parse state afresh: the first byte of the
first beat of that connection read from the receive FIFO after the command
takes effect is the first byte of a PDU header, whatever the connection held
before. Opening an open connection restarts it in the same way. Beats of a
connection read in the cycle of the command or earlier are parsed by the old
state; this is the outcome when a ``CONN_CMD`` meets a beat of its connection,
and the software must therefore open a connection before the TCP engine passes
its first payload byte.

Beats of a closed connection are dropped and counted in ``RX_DROPPED``.
Closing a connection ends any PDU in progress on it without a report.

PDU delineation
~~~~~~~~~~~~~~~

The block parses each open connection's byte stream as a sequence of PDUs.
Every PDU starts with an 8-byte common header:

.. list-table::
   :header-rows: 1

   * - bytes
     - field
   * - 0
     - PDU-Type
   * - 1
     - FLAGS: ``[0]`` HDGSTF, ``[1]`` DDGSTF, ``[2]`` LAST_PDU, ``[3]`` SUCCESS
   * - 2
     - HLEN
   * - 3
     - PDO
   * - 4 to 7
     - PLEN, the length of the whole PDU

PLEN gives the start of the next PDU. The block recognizes these types:

.. list-table::
   :header-rows: 1

   * - type
     - name
     - handling
   * - 0x01
     - ICResp
     - reported (status 2) and skipped by PLEN; no digest check
   * - 0x03
     - C2HTermReq
     - reported (status 3) and skipped by PLEN; no digest check
   * - 0x05
     - CapsuleResp
     - completion (status 0 or 9)
   * - 0x07
     - C2HData
     - payload placed, see `Placement`_
   * - 0x09
     - R2T
     - forwarded on ``host_r2t``
   * - others
     - unknown
     - reported (status 4) and skipped by PLEN

A CapsuleResp, C2HData or R2T has a 24-byte header (HLEN 24). When the
connection's header digest is enabled a 4-byte header digest (HDGST) follows
it, computed over the 24 header bytes. A C2HData's data starts at byte PDO and
is DATAL bytes long; bytes between the header (and its digest) and PDO are
padding. When the connection's data digest is enabled a 4-byte data digest
(DDGST) follows the data, computed over the DATAL data bytes. C2HData header
fields: CCCID bytes 8 to 9, DATAO bytes 12 to 15, DATAL bytes 16 to 19.

A header is malformed, and reported as FORMAT_ERR (status 8) with the
connection closed, when any of these holds:

- PLEN is below 8 or above 1,048,575;
- a CapsuleResp, C2HData, R2T or C2HTermReq has HLEN other than 24, or an
  ICResp has HLEN or PLEN other than 128;
- a CapsuleResp, C2HData or R2T has HDGSTF unlike the connection's header
  digest enable, or a C2HData has DDGSTF unlike its data digest enable;
- a CapsuleResp or R2T has PLEN other than 24 plus the header digest;
- a C2HData has DATAL of zero, PDO below 24 plus the header digest, or PLEN
  other than PDO plus DATAL plus the data digest;
- a C2HTermReq has PLEN above 152.

The header digest is checked before any of these rules, and a mismatch is
reported as HDGST_ERR (status 5) with the connection closed, because PLEN can
no longer be trusted. In both cases the rest of the connection's beats are
dropped until software opens it again.

A header is judged once its header digest has been read where one follows,
else once its first 24 bytes have been read, and a PDU with PLEN below 24 and
no header digest at its end, or at its eighth byte when PLEN is below 8. An
error closes the connection at that byte, so the connection's later beats
count in ``RX_DROPPED``.

Each accepted header counts in ``RX_PDUS``.

Placement
~~~~~~~~~

A command context holds the host buffer of a command: its host address, its
length, the owning connection and a valid bit. The transmit builder writes it
for each submission entry (see `Transmit`_). 512 contexts exist, indexed by
CID 0 to 511.

A C2HData PDU on connection ``c`` can be placed when its CCCID is below 512,
the context of that CCCID is valid and owned by ``c``, and DATAO + DATAL is
not above the context's length. Only such a PDU, or one that fails the length
alone, records itself in its context; a PDU that fails on range, validity or
owner leaves the context untouched, so it can never disturb another
connection's command. Its data byte ``i`` (0 to DATAL-1) is then
written to host address ``context address + DATAO + i``, and no other byte is
written. Otherwise the PDU is reported as CTX_ERR (status 7) when its header
has been checked, its payload is dropped, its data digest is still checked,
and the connection stays open.

Payload placement is not held back by the data digest: the data is written
as it arrives and a mismatch is reported afterwards as DDGST_ERR (status 6),
once the digest bytes have been read.

A C2HData with both LAST_PDU and SUCCESS completes its command. Its context
becomes invalid when the SUCCESS entry is queued, and after its last data
byte's burst has its B response the entry (status 1, or 10 after a write error
of the command) is presented. When its data digest fails, only the DDGST_ERR
entry is presented and the context stays valid. A PDU reported as CTX_ERR
gives no SUCCESS entry and never invalidates its context.

A CapsuleResp completes the command named by its CID (CQE bytes 12 to 13,
PDU bytes 20 to 21). If that CID is below 512 its context becomes invalid when
the completion is queued, in receive order, so a second CapsuleResp or a
C2HData for that CID behind it finds no valid context. This holds for a
CapsuleResp on any connection, also while the command's C2HData is still in
progress, and which of that command's later payload bytes are then written is
free. A command's write error flag is set by a B response other than OKAY for
one of its bursts, reported in its completion, and cleared when the transmit
side writes the command's context again.

Transmit
--------

The builder takes whole PDUs from its two sources, submission entries and
H2C data, alternating between them when both have work. A PDU, once started,
is finished before the other source is served. A submission entry counts as
work only once both of its beats have arrived, so an entry whose second beat
is late does not hold up H2C data.

For each submission entry it builds a CapsuleCmd:

.. list-table::
   :header-rows: 1

   * - bytes
     - content
   * - 0 to 7
     - type 0x04, FLAGS HDGSTF if the connection's header digest is enabled,
       HLEN 72, PDO 0, PLEN 72 or 76
   * - 8 to 71
     - the SQE
   * - 72 to 75
     - HDGST over bytes 0 to 71, if enabled

and writes the command's context: CID from SQE bytes 2 to 3, host address
from SQE bytes 24 to 31, length from SQE bytes 32 to 35, owner the entry's
connection, valid. An entry whose CID is 512 or more, or whose length is above
0xFFFFFF, writes no context, counts in ``TX_SQE_ERR`` and is still sent.

For each H2C data descriptor it builds an H2CData PDU: type 0x06; FLAGS with
HDGSTF and DDGSTF from the connection's enables and LAST_PDU from the
descriptor; HLEN 24; PDO 24 or 28; PLEN = PDO + DATAL + 4 if the data digest
is enabled; CCCID bytes 8 to 9, TTAG 10 to 11, DATAO 12 to 15, DATAL 16 to 19,
bytes 20 to 23 zero; then HDGST, the data, and DDGST, each as enabled.

The digest enables come from the connection table and are read when the PDU
starts. The transmit side does not check whether a connection is open.

Context writes have lower priority than receive's context reads and
write-backs. A context write that meets a receive read of the same context in
the same cycle waits, so the read sees the old context. The wait has no bound
of its own, because receive comes first in every cycle: the write waits for as
long as receive uses its bank in consecutive cycles. ``host_sqe_ready`` stays
low while the context write of the previous entry waits. A C2HData header read
around the context write of an SQE that reuses its CID sees the old or the new
context, never a mix.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``scan_clk``
     - 1
     - shift clock, 100 MHz, used only in scan shift
   * - ``scan_mode``
     - 1
     - high in scan shift: every register then runs on ``scan_clk``
   * - ``scan_en``
     - 1
     - high while shifting
   * - ``scan_in``
     - 16
     - chain inputs
   * - ``scan_out``
     - 16
     - chain outputs, low while ``scan_mode`` is low

In functional operation ``scan_mode`` and ``scan_en`` are held low and
``scan_clk`` may stop. Each of the 16 chains has one even length, so a chain
returns its input's polarity. The chains are stitched in the layout.

Resets
------

While a domain is in reset, each port that accepts transfers into logic of
that domain holds its ready low, and each output valid of that domain is low.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``core_rst_n``
     - Every beat in flight on the core side is dropped, every connection is
       closed and every context invalidated, and queued completions and R2Ts
       are lost. The control registers and counters clear. Both FIFOs empty
       through their handshake, and the net side holds ``net_rx_ready`` low
       and ``net_tx_valid`` low until it ends. The AXI4 master drops any burst
       in progress, so the host fabric's port must be reset with
       ``core_rst_n``, as AXI requires of both ends of an interface.
   * - ``net_rst_n``
     - Both FIFOs empty through their handshake. On the core side every
       connection is closed and every context invalidated, beats not yet
       placed are dropped, and the transmit builder is aborted. Payload that
       has already reached the write buffer is still written, so every burst
       completes with its data, and completions and R2Ts already queued are
       still presented. ``host_sqe_ready`` and
       ``host_txd_ready`` stay low until the handshake ends. Afterwards the
       builder discards ``host_sqe`` beats until one with ``host_sqe_first``
       and ``host_txd`` beats until one with ``host_txd_first``, and counts
       them in ``TX_DISCARDED``. Commands whose completions never came are
       aborted; software may reuse such a command's CID and host buffer only
       once ``STATUS[3]`` (write master idle) is set, because bursts already
       in the write buffer still write into it.
   * - ``cfg_rst_n``
     - Only the AXI4-Lite slave resets. An access in progress gets no
       response, and a write that the reset catches takes effect whole or
       not at all. Registers, counters and traffic are unaffected.

A domain learns of the other domain's reset through synchronizers. After
``core_rst_n`` falls, ``net_rx_ready`` and ``net_tx_valid`` fall within 8
``net_clk`` cycles, and beats that the net side accepts meanwhile are emptied
with the FIFO. After ``net_rst_n`` falls, ``host_sqe_ready`` and
``host_txd_ready`` fall within 8 ``core_clk`` cycles.

After ``core_rst_n`` the transmit builder likewise discards ``host_sqe`` and
``host_txd`` beats until a first beat. A port accepts a transfer in the first
cycle its ready is high after a reset, and that transfer is handled normally.

Throughput and latency
----------------------

Receive reads one beat per core cycle from the receive FIFO while the FIFO
holds a beat and no host port back-pressures, when the beats come in runs of
two beats or more, also with the runs of many connections in turn at
unaligned host addresses. These cases read fewer:

- runs of one beat on alternating connections can fall to half rate, since a
  run of one beat writes its partial host word rather than hold it;
- completions leave at one per cycle, so a beat that ends two CapsuleResps
  needs two cycles of the completion port, and a burst of minimum-size
  CapsuleResps drains at 0.75 beat per cycle;
- a C2HData header writes its context bank (CCCID[0]) two cycles after it
  reads it, so a second C2HData header on that bank within the two cycles
  waits, also when consecutive headers alternate between banks. A C2HData
  PDU of *b* beats takes at most *b* + 1 cycles, and one-beat C2HData PDUs on
  alternating banks are read at 0.67 beat per cycle;
- with one header extractor, a beat holding two PDU starts is replayed, which
  costs about five cycles, so 24-byte CapsuleResps are read at 0.43 beat per
  cycle (3 beats in 7 cycles);
- a host word is written twice where a run ends inside a PDU's first host
  word, and where a command's next C2HData goes on inside the host word where
  its last one ended but the run ends between the two PDUs. With two commands
  on each connection this fills the W channel, so 64-byte segments read 0.99
  beat per cycle with 200- to 400-byte C2HData on two connections, and 0.999
  with 8,000-byte C2HData on 64 connections.

.. list-table:: Receive rate with connections in turn (``RX_BEATS`` over ``RX_BUSY`` in 20,000 cycles, or 1,000 for 2 and 16 connections)
   :header-rows: 1

   * - traffic, at unaligned host addresses
     - connections
     - beats per cycle
   * - 64-byte segments (runs of two beats) of 8,000-byte C2HData, connections at random
     - 64, 256
     - 1.00
   * - segments of 33 to 1,460 bytes of 1,000- to 8,000-byte C2HData, in turn
     - 2, 16, 32, 256
     - 1.00
   * - 1,440-byte segments of C2HData, in turn
     - 2, 16
     - 1.00
   * - 1,000- to 2,000-byte C2HData each followed by a CapsuleResp, in 1,440-byte and in 64-byte segments
     - 16
     - 1.00
   * - 64-byte segments of 8,000-byte C2HData for two commands a connection, connections at random
     - 64
     - 0.9989
   * - 64-byte segments of 200- to 400-byte C2HData for two commands a connection, in turn
     - 2
     - 0.9866

The rates come from the testbench's ``interleave_rate``, ``turn_short``,
``turn_wide``, ``turn_cpl``, ``turn_commands`` and ``turn_pair`` runs
(*Asity-NTO testbench*, Runs), the last two as the lowest of seven windows in
the Verilator build of commit bc1b54c.

At line rate the TCP engine delivers at most 0.735 beat per core cycle. A burst
of minimum-size CapsuleResps keeps up with it. Runs of one beat on alternating
connections, C2HData PDUs of fewer than 2.8 beats (89 bytes) on one bank and
one-beat C2HData PDUs on alternating banks can throttle the line. One
extractor would throttle it with minimum-size PDUs, which is why
``HDR_EXTRACTORS`` (``CONFIG[1:0]``) is 2.

Transmit writes one beat per core cycle into the transmit FIFO while it has
room and its sources present work, except where a PDU has fewer output beats
than input beats: an H2CData PDU takes its descriptor and its data beats from
the input, so one whose header and data fit in fewer output beats (for example
DATAL of 8 with no digests) is limited by its input to that ratio.

From the core-side FIFO read of the beat that completes a C2HData header to
``host_awvalid`` for the PDU's first burst takes at most 12 core cycles, when
the host ports do not back-pressure, fewer than 16 bursts are outstanding, no
earlier beat is still held in placement, and the PDU's first payload byte is
in that beat or in a beat of its connection read in the next cycle. When the
connection's run of beats ends first, the first burst follows the end of the
run.
From the net-side handshake of that beat into an empty receive FIFO it takes at
most 20 core cycles.
