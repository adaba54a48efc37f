Test plan
=========

The top-level testbench (``scm_tb``) drives the block from its ports alone. On
the south edge it plays the link layer and the initiator behind each of the
eight phys: it sends OPEN address frames and SSP frames, answers the block's
own OPENs, gives RRDY credit, acknowledges frames, takes part in the DONE
and CLOSE exchange and answers the block's own BREAKs four cycles after they
are taken. On the north edge it plays the transport, with its own
ready pattern for every context, and on the west edge it is the register
requester. A transaction-level reference model (``scm_ref_model``), written
from the interface specification, predicts every OPEN answer (accept, or
reject with its reason, presented exactly 7 cycles after EOAF), the context
each connection is bound to, every context's status and initiator ID, the
dwords delivered on ``tp_rx`` with their last and error flags, and the
register contents and counters. The scoreboard compares all of them as they
happen, and also checks that presented dwords stay unchanged until taken on
both streams, that the block starts a frame only with an RRDY outstanding,
and that every received frame is answered with the right ACK or NAK.

Every run programs the ID table and the two port addresses through the
register port first. Entries 0 to 11 are valid for both wide ports, entry 12
for port 0 only, entry 13 for port 1 only, entry 14 has an empty port mask
and entry 15 is invalid. Some entries lie below the port 0 address and some
above it, so that crossing OPENs can be settled by address either way.

Runs
----

Each run is one plusargs entry of the bench, and the bench adds
``+period_ns=12.5`` for ``core_clk``. ``reg_clk`` runs at 40 ns unless a run
sets ``+reg_period_ps`` and ``+reg_phase_ps``. A ``+test`` list such as
``+test=key_order,csr_spacing,error_count`` runs its parts in turn. The
key_order, csr_spacing and error_count rows run that way as one entry, with
``reg_clk`` at 39,996 ps (25 MHz plus 100 ppm) and a phase of 7,300 ps,
because sign-off takes at most twelve bench entries. The first nine runs
together take about 5 s of Verilator time on the RTL, the three parts about
5 s, break_wait 3 to 5 s, since 80,000 of its 90,000 cycles are its break
timeout case, and link_edges under 1 s.

===============  ================================================================  ===============
Run              What it checks                                                    Finding
===============  ================================================================  ===============
workload         Eight inbound OPENs with aligned EOAFs, then back-to-back frames  DR-1, DR-3,
                 of 263 dwords on every phy at one dword a cycle, sent only on     DR-8
                 RRDY credit, with the transport always ready. Every dword is
                 compared with the model. It prints the throughput over a window
                 of 2,000 cycles after start-up (at least 2,400 MB/s), the worst
                 OPEN answer latency (at most 9) and the worst buffer latency
                 (at most 4). Its activity is also the power workload.
open_answers     Eight aligned EOAFs, two from one initiator, all accepted in 7    DR-1, DR-2
                 cycles. All eight contexts closed with unread data stay DRAINING
                 under their IDs. Eight OPENs then compete for three free
                 contexts by arbitration key (pathway recovery, wait time,
                 address rank, phy index), and two OPENs with nonzero pathway
                 blocked counts compete for the last free context, where the
                 larger count wins against a larger wait time. Every reject
                 reason, discarded address frames (CRC error, 7 or 9 dwords,
                 wrong frame type), an unknown primitive, idle cycles inside an
                 OPEN, and OPEN_ENABLE cleared. Phy counters and the miss record.
outbound         A context opens on port 0 first and on the lowest free phy.       DR-2
                 Frames both ways, one transmit frame per RRDY. Two contexts
                 open to one initiator in one cycle and the lower context gets
                 the lower phy. Port 1 alone, OPEN_REJECT, an invalid entry, the
                 open timeout and the close timeout. DONE waits for the transmit
                 frame in progress. An inbound OPEN on the only free phy of a
                 port while a context asks for that port is accepted in 7
                 cycles, and the context opens later on the next freed phy with
                 its wait time still counting. Six contexts then wait with their
                 links down while phys 3 and 7 hold half an inbound OPEN, and the
                 links come up around the ``_LO`` write of entry 8, to which two
                 of them open. Every OPEN lands on its phy with the old or the
                 new address of its entry (never a mix of halves, never the old
                 after the new), starts at most 18 cycles later than in a round
                 without a ranking and connects, and the two inbound OPENs that
                 end in the same window are answered in 7 cycles.
crossing         Crossing OPENs won by the block on address, lost on wait time     DR-5
                 and lost on address. An inbound SOAF four cycles and one cycle
                 before the block's own SOAF. Crossing OPENs from an initiator
                 outside the ID table, with an address above the port address
                 (its OPEN wins and is rejected) and below it (ours wins).
                 Every engine loses at least one crossing on address with equal
                 wait times.
credit           The transport stalled across two largest frames: one RRDY only,   DR-3, DR-4,
                 263 dwords buffered, no loss, and the second RRDY not before 14   DR-10
                 dwords have been read. Idle cycles before EOF and inside a
                 frame, a CRC error on EOF (NAK and the error flag), a frame of
                 300 dwords cut at 263, frames of one and two dwords. Eight
                 contexts stalled independently, one held off entirely while the
                 others finish, with transmit frames and link stalls on
                 ``phy_tx_ready`` at the same time.
abort            BREAK and link loss in mid-frame (the last dword delivered with   DR-4
                 last and error set, BROKEN, no BREAK after link loss). A frame
                 with no RRDY outstanding breaks the connection. A context closed
                 with unread frames keeps its ID, stays DRAINING, answers RETRY
                 to a new initiator until its last dword is taken and is then
                 given to it. An OPEN in the cycle after the block's CLOSE. The
                 initiator's DONE first, and BREAK during the close.
core_reset       A core reset in mid-traffic and in mid-frame while a register     DR-4, DR-11
                 write is crossing: outputs low, no dword taken during the reset,
                 buffered frames lost, accesses during the reset fail with
                 ``csr_error`` and have no effect. The first access after the
                 release completes normally, registers read their reset values,
                 and the block carries traffic again. Every engine sends one
                 BREAK after the release and presents nothing before the third
                 ``core_clk`` edge, since the release passes two synchronizer
                 flops.
reg_reset        A register port reset in mid-traffic while a write is crossing:   DR-11
                 ``csr_ack`` stays low, the first access in the first cycle after
                 the release completes normally, and the traffic on every phy is
                 delivered undisturbed.
id_rewrite       Both halves of an ID table address written while OPENs end every  DR-6
                 two cycles across the phys, all answered in 7 cycles. An
                 address rewritten while OPENs from its old and its new value
                 arrive: each answer follows either the old or the new table,
                 never the old after the new, and the ranks read back as the
                 model computes them. Entry 11 then takes the address of entry
                 4, and OPENs from it on all eight phys are bound under ID 4,
                 since the lower entry wins the lookup.
key_order        Only phys 0 and 4 are up, every entry is valid for one port
                 only, and an inbound connection holds that port's phy. Five
                 contexts ask for the port 90 to 350 cycles apart, or two in
                 one cycle, in twelve orders (eight on port 0, four on port 1).
                 Once the inbound connection closes, every freed phy goes to
                 the oldest request, equal ages by context index, and each
                 connection is closed as soon as it is up. The wait times of
                 all OPENs must fit one tick phase and one offset from the
                 grant to the SOAF.
csr_spacing      Register accesses back to back, each raised one ``reg_clk``
                 cycle after the last ``csr_ack`` fell: 30 address pairs with a
                 RANK_STATUS read after every fifth, then 1,250 ``_LO`` writes
                 whose request edge steps through every phase of ``core_clk``
                 in 10 ps (set by stretching one low phase of ``reg_clk``),
                 each followed by a RANK_STATUS read, another ``_LO`` write or
                 an address read. No access fails, RANK_STATUS reads 0, and
                 every address and rank reads back as written.
error_count      Only phy 3 is up. A close timeout (CLOSE_TMO 1, no DONE from
                 the partner) and an open timeout (OPEN_TMO 1, no answer), each
                 followed by the partner's BREAK, raise PHY_ERR by exactly 2,
                 and by 3 with an unknown primitive (``32'hBC0D0000``) 3 to 9
                 cycles before the engine's BREAK. Then, with every link up, a
                 BREAK after 0 to 8 dwords of an inbound address frame, each
                 length on each of the eight phys, is answered once and raises
                 PHY_ERR by 2. After 8 dwords the BREAK stands where EOAF
                 belongs, and the frame must still be discarded.
break_wait       Phy 0 alone, every entry for port 0 only. Our BREAK from a close
                 timeout answered 1, 5, 20 and 100 cycles after it, held by
                 ``phy_tx_ready`` and answered right after it is taken, and
                 answered while held. An open timeout with a late OPEN_ACCEPT
                 and a frame with no RRDY outstanding as the source. Until the
                 answer the block presents nothing else, and a context waiting
                 for the phy opens only afterwards. The answer is not answered,
                 and PHY_STAT reads 8 during the wait. Link loss ends the wait,
                 and so does the break timeout (SOAF more than 80,000 and at
                 most 80,160 cycles after our BREAK). The partner's BREAK in a
                 connection, to our OPEN and inside an inbound address frame is
                 answered once, and the phy is free at once. A BREAK at an idle
                 phy is ignored. A BREAK or link loss 1 to 3 cycles after the
                 CLOSE exchange leaves the context IDLE. PHY_ERR after every
                 case.
link_edges       The partner's frames of about 230 dwords drain at half rate
                 across our DONE and CLOSE, and the partner's CLOSE follows ours
                 after 1, 3 or 8 cycles. Nothing is presented from our CLOSE to
                 the next connection, which sends one RRDY with its transport
                 stalled and the next after 14 dwords are read. Then every phy
                 takes its link down for 10 or 200 cycles, four times, with SOAF
                 0, 1, 2 or 5 cycles after the link comes up (0 is the first
                 cycle of ``phy_link_up``). Each OPEN is answered in 7 cycles
                 and counted in PHY_OPENS.
===============  ================================================================  ===============

The findings about the floorplan and synthesis (DR-7, DR-8 apart from the
throughput, and DR-9) are covered by layout runs, not by the testbench.

Limits of the bench
-------------------

Where the specification leaves a time open, the bench does not depend on it.
It leaves 16 cycles between the end of a connection and an OPEN that competes
for its context, and it judges the OPEN answers during an address ranking
against both tables. A status is compared at rest, so the cycle in which
CLOSING, DRAINING or BROKEN is first shown is not checked, and the status
while a received DONE waits for the transport is not checked either. The
model counts received BREAKs, unknown primitives, discarded address frames and
the protocol error or timeout behind the block's own BREAK, but no other
protocol errors, so PHY_ERR is compared only where those do not occur.
break_wait accepts either count for a BREAK that cuts an inbound address
frame, which error_count checks exactly.

The tick that counts microseconds cannot be seen at the ports. error_count
therefore measures in its first case of each kind when the engine's timeout
BREAK appears, and starts the later cases on the same phase of the tick.

Two mutants are equivalent at the ports and survive whenever the sign-off
mutant run picks them. No port test can tell them from the design, so they are
listed here rather than given a test.

The first is the condition of the arbiter's outbound ID register inverted for
context 4 (``u_arbiter.outbound_id``). That register is read only when an
engine takes an outbound grant, three cycles after the context's request pulse.
The context's ID cannot change from the pulse to the grant, and pulses are at
least four cycles apart, so the mutated and the correct register hold the same
value in every cycle in which it is read. A copy of the bench that compared the
two registers in every run, with three seeds, found them different in up to
14,000 cycles and never in the 179 cycles of a grant.

The second is the clock-gate enable of a phy's counter bank in the register
block stuck at 1 (``u_bank_gate`` in ``g_counter_bank``). Every counter of the
bank adds its own event count on each edge, and all of those counts are 0
whenever the correct enable is low, so PHY_OPENS, PHY_REJ and PHY_ERR hold the
same values either way. Only the clock power of the bank differs.
