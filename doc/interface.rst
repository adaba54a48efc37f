Hinnoya-SCM interface specification
====================================

The block sits between the link layers of eight SAS phys, grouped as two wide
ports of four phys, and the transport layer of the SSD controller. It answers
inbound OPEN address frames, opens connections for the transport, binds each
connection to one phy and one transport context, and carries frame dwords in
both directions. Every context receives into its own 512 x 32 frame buffer.

This page is the reference for the testbench and the reference model. Every
number that verification needs is given here once.

Parameters
----------

=========  =======  ===========================================================
Name       Value    Meaning
=========  =======  ===========================================================
N_PHY      8        phys, 0 to 3 on wide port 0 and 4 to 7 on wide port 1
N_CTX      8        transport contexts (8 to 10 accepted, see the plan)
N_ID       16       initiator IDs in the ID table
US_CYCLES  80       core_clk cycles in one microsecond (80 MHz)
=========  =======  ===========================================================

Vectors are packed, phy ``p`` or context ``c`` in bits ``[p*W +: W]``.

Ports
-----

Every port is synchronous to ``core_clk`` except the ``csr_`` group, which is
synchronous to ``reg_clk``, and the clocks and resets.

Phy receive (south edge)

===================  ====  ======  ==================================================
Port                 Dir   Width   Meaning
===================  ====  ======  ==================================================
phy_rx_dword         in    32/phy  received dword, byte 0 in bits 31:24
phy_rx_kchar         in    4/phy   control-character flag per byte, bit 3 for byte 0
phy_rx_valid         in    1/phy   a dword is present this cycle
phy_rx_error         in    1/phy   CRC or coding error, set on the EOF or EOAF dword
phy_link_up          in    1/phy   the link is up; low aborts everything on the phy
===================  ====  ======  ==================================================

Phy transmit (south edge)

===================  ====  ======  ==================================================
Port                 Dir   Width   Meaning
===================  ====  ======  ==================================================
phy_tx_dword         out   32/phy  dword to send
phy_tx_kchar         out   4/phy   control-character flags
phy_tx_valid         out   1/phy   a dword is presented
phy_tx_ready         in    1/phy   the link layer takes the dword in this cycle
===================  ====  ======  ==================================================

A transmit dword is presented with ``phy_tx_valid`` high and stays unchanged
until a cycle with ``phy_tx_ready`` high. The link layer inserts idle dwords
and ALIGNs itself while ``phy_tx_valid`` is low. ``phy_tx_valid`` falls two
cycles after ``phy_link_up`` falls. A dword that the link layer takes in those
two cycles is stale and must be dropped.

Transport receive, transmit and connection (north edge)

===================  ====  ======  ==================================================
Port                 Dir   Width   Meaning
===================  ====  ======  ==================================================
tp_rx_data           out   32/ctx  received frame dword
tp_rx_valid          out   1/ctx   a dword is presented
tp_rx_last           out   1/ctx   the dword is the last of its frame
tp_rx_error          out   1/ctx   with tp_rx_last: the frame is bad or was cut off
tp_rx_ready          in    1/ctx   the transport takes the dword in this cycle
tp_tx_data           in    32/ctx  frame dword to transmit
tp_tx_valid          in    1/ctx   a dword is presented
tp_tx_last           in    1/ctx   the dword is the last of its frame
tp_tx_ready          out   1/ctx   the block takes the dword in this cycle
tp_open_req          in    1/ctx   request an outbound connection
tp_open_id           in    4/ctx   initiator ID to connect to, with tp_open_req
tp_close_req         in    1/ctx   request the close of the connection
tp_conn_up           out   1/ctx   the context holds a connection
tp_conn_id           out   4/ctx   initiator ID of the context's data
tp_conn_status       out   3/ctx   context status, see below
===================  ====  ======  ==================================================

Both streams transfer on a cycle where valid and ready are high. A presented
receive dword stays unchanged until it is taken.

Register port (west edge)

===================  ====  ======  ==================================================
Port                 Dir   Width   Meaning
===================  ====  ======  ==================================================
csr_req              in    1       access request, held until csr_ack
csr_write            in    1       the access is a write
csr_addr             in    10      word address
csr_wdata            in    32      write data
csr_ack              out   1       one-cycle acknowledge, ends the access
csr_error            out   1       with csr_ack: the access failed and had no effect
csr_rdata            out   32      with csr_ack: read data
===================  ====  ======  ==================================================

Clocks, resets and test (west edge)

===================  ====  ======  ==================================================
Port                 Dir   Width   Meaning
===================  ====  ======  ==================================================
core_clk             in    1       80 MHz clock of everything but the register port
core_rst_n           in    1       asynchronous core reset, active low
reg_clk              in    1       25 MHz register port clock, asynchronous
reg_rst_n            in    1       asynchronous register port reset, active low
scan_en              in    1       scan shift enable
scan_mode            in    1       test mode: reset synchronizers bypassed, SRAMs off
scan_in              in    8       scan chain inputs
scan_out             out   8       scan chain outputs
===================  ====  ======  ==================================================

``scan_mode`` and ``scan_en`` must be low in functional operation. The scan
ports are declared in the RTL with ``scan_out`` tied low, and the chains are
stitched in the layout.

Dwords and primitives
---------------------

A dword with ``phy_rx_kchar`` equal to ``4'b1000`` and byte 0 equal to
``8'hBC`` (K28.5) is a primitive. Byte 1 names it and byte 2 carries its
argument. Byte 3 is zero. The link layer removes ALIGN and NOTIFY, so they
never reach the block. Any other dword with a control character is an unknown
primitive. It is ignored and counted as a protocol error.

=========================  =======  =======  =====  ==============================
Primitive                  Byte 1   Byte 2   Sent   Received
=========================  =======  =======  =====  ==============================
SOF                        8'h01    8'h00    yes    yes
EOF                        8'h02    8'h00    yes    yes
SOAF                       8'h03    8'h00    yes    yes
EOAF                       8'h04    8'h00    yes    yes
OPEN_ACCEPT                8'h05    8'h00    yes    yes
OPEN_REJECT                8'h06    reason   yes    yes
RRDY                       8'h07    8'h00    yes    yes
ACK                        8'h08    8'h00    yes    yes
NAK                        8'h09    8'h00    yes    yes
DONE                       8'h0A    8'h00    yes    yes
CLOSE                      8'h0B    8'h00    yes    yes
BREAK                      8'h0C    8'h00    yes    yes
=========================  =======  =======  =====  ==============================

For example, OPEN_REJECT (RETRY) is sent as ``32'hBC_06_04_00`` with
``phy_tx_kchar`` equal to ``4'b1000``. Data dwords are sent and received with
all flags clear.

OPEN_REJECT reasons

=======  ==========================  ============================================
Code     Reason                      Sent when
=======  ==========================  ============================================
8'h01    PROTOCOL NOT SUPPORTED      the PROTOCOL field is not SSP (1)
8'h02    CONNECTION RATE NOT         the CONNECTION RATE is not 1.5 Gb/s (8)
         SUPPORTED                   or 3 Gb/s (9)
8'h03    WRONG DESTINATION           the destination differs from the wide
                                     port's SAS address
8'h05    NOT PERMITTED               the source address is not in the ID table,
                                     or its port mask leaves out this wide port
8'h04    RETRY                       opens are disabled, or no context is free
=======  ==========================  ============================================

The checks are made in the order of the table, and the first that fails gives
the reason. The reasons in received OPEN_REJECTs are reported but not acted
on.

OPEN address frame
------------------

An OPEN arrives as SOAF, seven frame dwords, the CRC dword and EOAF, in ten
dwords with any number of idle cycles between them. The link layer checks the
CRC and marks a bad frame with ``phy_rx_error`` on EOAF. Byte 0 is bits 31:24.

=======  ========  ===================================================
Dword    Bits      Field
=======  ========  ===================================================
0        31        INITIATOR PORT (ignored)
0        30:28     PROTOCOL, 1 for SSP
0        27:24     ADDRESS FRAME TYPE, 1 for OPEN
0        19:16     CONNECTION RATE
0        15:0      INITIATOR CONNECTION TAG (ignored)
1, 2     31:0      DESTINATION SAS ADDRESS, dword 1 holds bits 63:32
3, 4     31:0      SOURCE SAS ADDRESS, dword 3 holds bits 63:32
5        23:16     PATHWAY BLOCKED COUNT
5        15:0      ARBITRATION WAIT TIME
6        31:0      reserved (ignored)
7        31:0      CRC (ignored, checked by the link layer)
=======  ========  ===================================================

An address frame is discarded without a response, and counted as a protocol
error, when EOAF carries ``phy_rx_error``, when the frame does not hold exactly
eight dwords, or when its ADDRESS FRAME TYPE is not OPEN. A primitive between
SOAF and EOAF also discards the frame and is then handled as usual.

An OPEN that the block sends has INITIATOR PORT 0, PROTOCOL 1, ADDRESS FRAME
TYPE 1, CONNECTION RATE 9, INITIATOR CONNECTION TAG ``16'hFFFF``, the ID
table's address as destination, the wide port's address as source, PATHWAY
BLOCKED COUNT 0, the context's wait time, and zero in dwords 6 and 7 (the link
layer fills the CRC).

Connections on a phy
--------------------

A phy is idle while its link is up and no connection or address frame is in
progress. From idle, a connection starts inbound (an OPEN arrives) or outbound
(a context's request is granted this phy).

Inbound OPEN
  The OPEN is checked as listed above. Requests from all phys that end in one
  cycle are granted free contexts in the order of the arbitration key (below),
  and each is answered with OPEN_ACCEPT or OPEN_REJECT. The answer is first
  presented on ``phy_tx`` exactly 7 cycles after the cycle in which EOAF is on
  ``phy_rx``. The specification's limit is 9. The context's ``tp_conn_up``
  rises when it is bound, 6 cycles after EOAF, and then ``tp_conn_id`` shows
  the initiator ID and its status is CONNECTED.

Outbound OPEN
  A context in IDLE takes ``tp_open_req`` with ``tp_open_id``. The request
  names an ID table entry that is valid. It waits for a free phy on a wide port
  that the entry's port mask allows, port 0 first, and then the engine sends
  the OPEN. OPEN_ACCEPT makes the connection. OPEN_REJECT ends the attempt with
  status REJECTED. No response within the open timeout sends BREAK and ends
  with status BROKEN. A request for an invalid entry or one with an empty port
  mask ends at once with status REJECTED, and so does a waiting request whose
  entry becomes so. The wait time and the destination address are taken when
  the phy is granted.

Crossing OPENs
  When an OPEN arrives after the engine has sent its own SOAF and before a
  response, the two are compared by the SAS rule: the larger ARBITRATION WAIT
  TIME wins, and with equal wait times the larger source SAS address wins. The
  engine compares the received source address with its wide port's own
  address, whether or not the sender is in the ID table. If the received OPEN
  wins, the engine withdraws its own: the phy and the binding are freed, the
  context's request returns to arbitration with its wait time still counting,
  and the received OPEN is answered as any inbound OPEN (it may be rejected).
  If our OPEN wins, the received OPEN is ignored and the engine keeps waiting.
  An OPEN that arrives after the grant but before the engine has sent its SOAF
  also withdraws the grant in the same way. Our SOAF counts as sent once it is
  presented on ``phy_tx``. If the received OPEN wins while our SOAF is still
  held there, the SOAF goes out followed by the answer, a cut address frame
  that the partner discards.

Data transfer
  Received frames (SOF, dwords, EOF) are written to the bound context's buffer
  and answered with ACK, or NAK when EOF carries ``phy_rx_error``. The
  transport's frames are sent as SOF, dwords, EOF, one frame for each RRDY
  received. RRDY, ACK and NAK may be sent and received inside frames. A frame
  that starts with no RRDY outstanding is a protocol error and breaks the
  connection.

Close
  ``tp_close_req`` in CONNECTED makes the engine send DONE once the transmit
  frame in progress has ended. The transport raises it only after its last
  frame has been taken on ``tp_tx``, since dwords still queued when the
  connection ends are dropped. A received DONE is recorded. When DONE has gone
  both ways, the engine sends CLOSE, and the connection ends when CLOSE has
  been received. A CLOSE received before DONE has gone both ways is a protocol
  error. No RRDY is sent after our CLOSE.

BREAK
  The engine sends BREAK itself on a protocol error or an open or close
  timeout, which ends the connection or the OPEN with status BROKEN. Each
  engine whose link is up also sends one BREAK after a core reset, since the
  partner may still hold a connection that the reset ended. After its own
  BREAK the engine waits for the partner's BREAK, from the cycle its BREAK is
  queued for ``phy_tx`` (also while ``phy_tx_ready`` holds it) until that
  BREAK arrives or the break timeout ends the wait. Meanwhile the phy is not
  available for a connection, PHY_STAT reads 8 and every other received dword
  is dropped, so a late OPEN_ACCEPT to an OPEN that timed out is ignored. The
  answering BREAK is not answered.

  A BREAK received at any other time while the phy is not idle (in an inbound
  address frame, between EOAF and our answer, opening, connected or closing)
  ends the connection or the OPEN at once with status BROKEN. It is answered
  with one BREAK, and the phy then becomes idle without a wait. A BREAK that arrives
  between EOAF and our answer replaces the answer: no OPEN_ACCEPT or
  OPEN_REJECT is sent, and a context bound for that OPEN is released with
  status BROKEN (it may show CONNECTED for two cycles before BROKEN). A BREAK at an idle phy is ignored. This includes the cycles
  after the CLOSE that ends a connection, which counts as closed and not
  broken. An answer that comes after our break timeout therefore meets an idle
  phy, and two engines never trade BREAKs.

  Link loss (``phy_link_up`` low) ends everything on the phy without a BREAK,
  including the wait. A receive frame that is cut off is delivered with
  ``tp_rx_last`` and ``tp_rx_error`` set on its last dword. It may lose up to
  the last four dwords received before the cut. Frames that ended earlier are
  delivered whole.

Timeouts count whole microseconds. The open timeout runs from EOAF of our OPEN
to its response, and the close timeout from our DONE to the received CLOSE. A
timeout of N fires between N and N+1 us after it starts, on the block's
microsecond tick, so 0 fires at the next tick. A new value takes effect at the
next start. The break timeout is fixed at 1000 us and runs from the cycle our BREAK is
queued, so the wait ends between 1000 and 1001 us later.

Arbitration key
---------------

Each request carries a 27-bit key, and the larger key ranks first.

=========  =====  ============================================================
Bits       Width  Field
=========  =====  ============================================================
26         1      recovery: the OPEN's PATHWAY BLOCKED COUNT is not zero
25:10      16     ARBITRATION WAIT TIME, or with recovery the blocked count in
                  bits 25:18 and zero below
9:5        5      rank of the source address among the 18 addresses (16 table
                  entries and the two port addresses), 0 for the smallest
4:0        5      31 less the requester index (phy p is p, context c is
                  8 + c), so a lower index ranks first
=========  =====  ============================================================

So recovering requests rank ahead of the others, by pathway blocked count,
then address rank, then index. The block's own OPENs carry a blocked count of
zero. The wait time of an outbound request counts microseconds from the cycle
its context took ``tp_open_req``, and stops at ``16'h7FFF``.

Inbound requests compete only with inbound requests, for free contexts.
Outbound requests compete only with outbound requests for the same wide port,
for its free phys. In each group the request at position k of the order gets
the k-th free resource, lowest index first. An inbound request with no
resource left is rejected with RETRY. An outbound request with no phy left is
tried again in every later cycle with its current wait time. A request that
is rejected takes no position in the order. An inbound request whose ID table
entry changes its address between the lookup and the allocation is rejected
with RETRY, so a context is never bound under an ID that names another
initiator. Two OPENs from one initiator, or two contexts opening to one
initiator, are ordered by their key, and by requester index where the rest of
the key is equal.

The rank of an address is the number of the 18 addresses that are smaller,
with equal addresses ordered by their position (table entries 0 to 15, then
port 0, then port 1). A miss has rank 0 and is rejected anyway. Where two
valid table entries hold the same address, the lookup finds the lower entry,
and the connection is bound under its ID.

Contexts
--------

================  =====  ======================================================
Status            Code   Meaning
================  =====  ======================================================
IDLE              0      free for a new connection
OPENING           1      an outbound request waits for a phy or a response
CONNECTED         2      a connection is up (``tp_conn_up`` is high)
CLOSING           3      DONE or CLOSE is being exchanged (``tp_conn_up`` high)
DRAINING          4      the link has closed but frames remain unread
REJECTED          5      idle, the last outbound OPEN was rejected
BROKEN            6      idle, the last connection ended by BREAK, link loss
                         or timeout
================  =====  ======================================================

A context is free for an inbound OPEN only in IDLE, REJECTED or BROKEN with an
empty buffer. A context keeps ``tp_conn_id`` and stays DRAINING after its link
has closed until the last buffered dword has been taken on ``tp_rx``, so every
frame is delivered under its own initiator's ID.

``tp_open_req`` and ``tp_close_req`` are sampled at every rising edge of
``core_clk``. A high ``tp_open_req`` starts an outbound open only in IDLE,
REJECTED or BROKEN, and is ignored otherwise. The sampled request is taken one
edge later, unless an inbound OPEN binds the context at that edge or the one
before: the inbound connection then wins and the request is not taken. The
context stops being free for inbound OPENs from the edge that samples the
request. The transport should drop ``tp_open_req`` once the status leaves the
idle codes. A high ``tp_close_req`` is taken in CONNECTED.

Frame buffer and credit
~~~~~~~~~~~~~~~~~~~~~~~

Each context stores the dwords between SOF and EOF (the 24-byte header, the
payload and the CRC dword) in its 512-word buffer. The largest SSP frame is
263 dwords.

The buffer is cut-through, but the newest written dword of a frame is held
until the next dword of that frame or its end arrives, so ``tp_rx_last`` and
``tp_rx_error`` always travel with a real dword. A frame cut off by BREAK, link
loss or a core reset releases its held dword with both flags set. A frame of
more than 263 dwords is cut at 263 and delivered with the error flag.

An RRDY is sent when the free space, less the rest of the frame in flight
(counted as 263 less the dwords received so far) and less 263 for every RRDY
outstanding, still holds 263 dwords, and the frame-end queue (four entries)
has room. An entry of that queue is freed when its frame's last dword is read
from the buffer, up to four dwords before that dword is presented on
``tp_rx``. Two largest frames need 526 words, so with the transport stalled the
buffer holds one largest frame or has one RRDY outstanding, never both. With
the transport draining, the next RRDY goes out once 14 dwords of the current
frame have been taken on ``tp_rx``. The first RRDY is sent when the connection
is made. A frame uses its RRDY at its first dword. An empty frame (SOF directly
followed by EOF) uses its RRDY and delivers nothing.

Latencies
~~~~~~~~~

A receive dword on ``phy_rx`` in cycle 0 is written to its buffer at the edge
that ends cycle 3 (buffer latency 4 cycles, the specification's limit). It is
held in cycle 4 until the next dword of the frame is written, its read address
goes to the SRAM in cycle 5, the read data is registered in cycle 6 and the
stream register in cycle 7, so with the transport ready it is presented on
``tp_rx`` in cycle 8. The read side, hold included, is therefore 4 cycles. The
testbench measures the buffer latency as the ``tp_rx`` latency of dwords whose
successor arrived in the next cycle, less 4.

Transmit dwords go from ``tp_tx`` through the context's input register, the
transmit crossbar and the engine's transmit queue to ``phy_tx``. This latency
has no target.

Register map
------------

Word addresses. Reads of reserved addresses return zero. Bits outside the
listed fields read 0 and ignore writes. Writes to read-only or
reserved addresses, and any access while the core is in reset, complete with
``csr_error`` and have no effect.

=============  ============  ====  ==========================================
Address        Name          Acc.  Contents
=============  ============  ====  ==========================================
10'h000        BLOCK_ID      RO    ``32'h5C4D_0000`` plus N_CTX
10'h001        CONTROL       RW    bit 0 OPEN_ENABLE (reset 1); with 0 every
                                   inbound OPEN that passes the other checks
                                   is rejected with RETRY
10'h002        OPEN_TMO      RW    open timeout in us, bits 15:0 (reset 1000)
10'h003        CLOSE_TMO     RW    close timeout in us, bits 15:0 (reset 1000)
10'h004        RANK_STATUS   RO    bit 0 a staged address is being ranked
10'h005        MISS_PHY      RO    bits 3:0 phy of the last table miss
                                   (below), bit 31 a miss has been seen
10'h006        MISS_HI       RO    source address bits 63:32 of that miss
10'h007        MISS_LO       RO    source address bits 31:0 of that miss
10'h008        PORT0_HI      RW    port 0 SAS address bits 63:32
10'h009        PORT0_LO      RW    port 0 SAS address bits 31:0
10'h00A        PORT1_HI      RW    port 1 SAS address bits 63:32
10'h00B        PORT1_LO      RW    port 1 SAS address bits 31:0
10'h040+4i     ID_HI[i]      RW    entry i address bits 63:32
10'h041+4i     ID_LO[i]      RW    entry i address bits 31:0
10'h042+4i     ID_CTRL[i]    RW    bit 0 valid, bits 2:1 port mask (bit 1
                                   wide port 0, bit 2 wide port 1), reset 0
10'h043+4i     ID_RANK[i]    RO    bits 4:0 rank of entry i
10'h080+4p     PHY_STAT[p]   RO    bits 3:0 engine state (0 down, 1 idle,
                                   2 answering, 3 address fetch, 4 sending
                                   OPEN, 5 waiting for the answer, 6
                                   connected, 7 closing, 8 releasing or
                                   waiting for the answer to our BREAK),
                                   bit 8 bound, bits 15:12 bound context
10'h081+4p     PHY_OPENS[p]  RO    inbound OPENs answered, 16 bits, wraps
10'h082+4p     PHY_REJ[p]    RO    OPEN_REJECTs sent, 16 bits, wraps
10'h083+4p     PHY_ERR[p]    RO    errors and received BREAKs (below), 16
                                   bits, wraps
10'h0C0+c      CTX_STAT[c]   RO    bits 2:0 status, bits 7:4 initiator ID,
                                   bits 17:8 buffered dwords
=============  ============  ====  ==========================================

A table miss is the last address frame whose source address matched no valid
entry at its lookup (after dword 4), also one that is then discarded. PHY_STAT
state 2 (answering) ends when the answer is presented on ``phy_tx``, so an
OPEN_ACCEPT held there by ``phy_tx_ready`` low reads 6. PHY_ERR counts protocol
errors (unknown primitives, discarded address frames, a frame with no RRDY
outstanding or inside a frame, a CLOSE before DONE has gone both ways), open
and close timeouts, and received BREAKs, one count each, also when several
fall in one cycle. Our answers to a BREAK and our BREAKs after a protocol
error or a core reset are not counted.

Addresses and their ranks change together. A write to a ``_HI`` address
stages bits 63:32, and the write to the matching ``_LO`` address stages bits
31:0 and starts ranking the staged address against the other 17 in the
background. Ranking ends 20 ``core_clk`` cycles after the ``_LO`` write reaches
the core, and the address and all 18 ranks then change at one edge, and
RANK_STATUS falls. Until then lookups and the arbitration use the old address
and ranks, so no inbound OPEN waits for a ranking. The ranking shares the
table's read port with register reads of an address and with the engines'
reads of a destination address for an outbound OPEN. It has the port first,
so an outbound OPEN whose destination is read during a ranking can start up
to 18 cycles later, with its wait time counting. A register access that
reaches the core during a ranking is held until the ranking ends, so address
writes never fail because of a ranking and RANK_STATUS reads 0 at the port at
any clock frequency. There is one staging register for bits 63:32, so a
``_LO`` write uses the ``_HI`` value written last, whichever address it went
to. Reads return the address in use. Port and ID addresses reset to zero,
and their ranks to their position order.

Register access
~~~~~~~~~~~~~~~

The requester raises ``csr_req`` with ``csr_write``, ``csr_addr`` and
``csr_wdata`` stable and holds them until ``csr_ack`` is high for one cycle.
It must then hold ``csr_req`` low for at least one cycle. ``csr_ack`` is high
in the fourth or fifth ``reg_clk`` cycle after the one in which ``csr_req``
rises, since the request and the acknowledge each cross two synchronizers. A
synchronizer that resolves late can add one cycle in silicon.

An access that reaches the core during a ranking waits for it to end. At the
shortest legal spacing, the next access reaches the core more than 3
``core_clk`` plus 5 ``reg_clk`` periods after a ``_LO`` write (the acknowledge,
its synchronizer, the reply and idle cycles and the next request's
synchronizer). While the ``reg_clk`` period is at least 3 ``core_clk`` periods
(37.5 ns at 80 MHz) that is 19 ``core_clk`` cycles or more, so the access waits
at most one ``core_clk`` cycle and ``csr_ack`` still comes in the fifth cycle
at the latest. From 3.2 periods (40 ns) on it never waits. Oscillator
tolerances of a few hundred ppm on either clock lie well inside this range.

Resets
------

Each reset is asserted asynchronously, must be held for at least four cycles
of both clocks, and is released through a synchronizer in its own domain.

Core reset alone (``core_rst_n``)
  Every engine, context, the arbiter, the allocator and the registers return to
  their reset values. ``phy_tx_valid``, ``tp_rx_valid``, ``tp_tx_ready`` and
  ``tp_conn_up`` are low while the core is in reset, and the block takes no
  dword from ``phy_rx`` or ``tp_tx``. Buffered frames are lost. A register
  access that starts during the core reset completes with ``csr_error`` and has
  no effect, except that one raised less than three ``reg_clk`` cycles before
  the release may complete normally after it. An access that the core reset
  meets after the core side has acted ends with or without ``csr_error``, and
  the reset clears what it wrote. The core side's read-data register has no
  reset, so the returned data stays stable while an acknowledge crosses. The
  first register access after the release completes normally.

Register port reset alone (``reg_rst_n``)
  The register port's ``reg_clk`` side returns to idle and ``csr_ack`` is low
  during the reset. A write that had already crossed to the core may still
  take effect. Traffic on the phys and contexts is not disturbed. The first
  access after the release waits until the core side has seen the old request
  drop, and then completes normally.

Test mode
  With ``scan_mode`` high both reset synchronizers pass their reset input
  directly, and every SRAM is deselected.

Where requests meet
-------------------

==================================================  ==========================================
Case                                                Outcome
==================================================  ==========================================
Several inbound OPENs end in one cycle              ordered by key, free contexts given in
                                                    that order, the rest rejected with RETRY
Two OPENs from one initiator in one cycle           both served, in key order
Two contexts open to one initiator in one cycle     lower context index gets the first phy
Outbound requests to one wide port, too few phys    the first in key order get the phys, the
                                                    others compete again in the next cycle
Inbound OPEN and a context's tp_open_req at one     the inbound bind wins, the request is
edge                                                not taken
Crossing OPENs on one phy                           the SAS rule above, from real addresses
Inbound SOAF before our granted SOAF                our grant is withdrawn, the inbound OPEN
                                                    is answered
Register write to an address and an OPEN from it    the OPEN uses the old address and ranks
                                                    until the new ones switch in
Two staged address writes                           a second write that reaches the core
                                                    during the first one's ranking waits
                                                    until that ranking ends
RRDY, ACK or NAK and a frame on one transmit link   primitives go first, the frame pauses
BREAK and a close in progress                       BREAK wins, status BROKEN, unless CLOSE
                                                    has gone both ways
Our BREAK and the partner's BREAK cross             the partner's BREAK is the answer
Link loss and anything                              link loss wins, status BROKEN, unless
                                                    CLOSE has gone both ways
==================================================  ==========================================
