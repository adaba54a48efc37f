Design review
=============

The plan was reviewed twice before the RTL was written, by reading the
requirements and the plan and working concrete cases through them. The first
review produced DR-1 to DR-11. The second produced DR-12 to DR-17, after the
first fixes were in. DR-18 comes from the global routes of the first
floorplan, and DR-19 to DR-23 from a review of the column floorplan that
replaced it, made in the same way. Each row gives the failing case as found, its severity,
the fix that went into the specification, and the test or run that covers it.
The tests are the runs of the top-level testbench (see the test plan).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Eight OPENs end in the same cycle. One shared ID lookup serves four or
       five of them in time, and phys 5 to 7 answer 9 to 12 cycles after EOAF.
     - serious
     - One lookup port for each wide port. The source address is complete four
       cycles before EOAF, so four phys are served in time. The link layer
       passes the CRC dword through.
     - run ``test=open_answers`` (eight aligned EOAFs, each answered in 7
       cycles); the workload; the pipeline model
   * - DR-2
     - Two OPENs from one initiator in one cycle have equal wait time and
       rank, so a strict compare grants both one context and a loose one holds
       both back.
     - serious
     - The requester index is the last field of the key, so the order is
       strict.
     - runs ``test=open_answers`` (two OPENs from one initiator) and
       ``test=outbound`` (two contexts to one initiator); the pipeline model
   * - DR-3
     - With the transport stalled, credit one frame ahead lets a second
       263-dword frame start while the first is stored, and 526 words
       overrun the 512-word buffer.
     - serious
     - An RRDY goes out only while the free space less the rest of the frame
       in flight and 263 per outstanding RRDY still holds 263, and the
       frame-end queue has room.
     - run ``test=credit`` (no loss, RRDY count); the workload's throughput
   * - DR-4
     - The last dword of a frame leaves before its EOF arrives, so no dword is
       left to carry the last and error flags, and cut-off frames have no
       end at all.
     - serious
     - The newest dword of a frame is held until the next one or the end is
       written. A cut-off frame releases it with last and error set.
     - runs ``test=credit`` (idle before EOF, CRC error), ``test=abort``
       (BREAK, link loss) and ``test=core_reset``
   * - DR-5
     - Our OPEN and the initiator's cross on one link. Ours is only a busy
       bit at the allocator, so theirs is held or rejected and both sides
       wait for the open timeout.
     - serious
     - Each engine keeps its own OPEN's key and settles a crossing by the SAS
       rule. The loser's grant is withdrawn and the context's request returns
       with its wait time counting. An inbound SOAF before our SOAF withdraws
       our grant.
     - run ``test=crossing``; the link model
   * - DR-6
     - Comparing wait time and 64-bit addresses between every pair of
       requesters takes about as many cells as the whole block.
     - serious
     - A 27-bit key of recovery flag, wait time, address rank and requester
       index. Ranks are computed in the background when an address changes.
     - cell counts by unit at the first synthesis (runs/synth_cells.rst); run
       ``test=id_rewrite``
   * - DR-7
     - Each macro row is crossed by about 630 wires, and 60 um channels leave
       about 560 usable tracks.
     - serious
     - Channels of about 110 um and 40 um edge margins, with a track budget
       per channel and layer in the floorplan and a channel report at every
       global route.
     - the global routes in runs/ (groute_1 to groute_9); the rows kept
       overflowing and were replaced by columns (DR-18)
   * - DR-8
     - Fewer than eight contexts cannot carry 2,400 MB/s, and ten contexts do
       not fit two rows of five macros at 45%.
     - moderate
     - N_CTX stays between 8 and 10 and is set from the first synthesis.
     - the first synthesis's count by unit and the chosen N_CTX
       (runs/synth_cells.rst)
   * - DR-9
     - A 257 um north strip leaves context 7's read pins under the keep-out.
     - moderate
     - A north strip of about 300 um. With the columns, the east column ends
       44.8 um below the keep-out and its top gap carries those pins.
     - the floorplan check; the layout picture; groute_10
   * - DR-10
     - Single-bit transport handshakes cannot stall one context or say which
       context asks.
     - moderate
     - Every transport control signal has one bit per context.
     - run ``test=credit`` (contexts stalled independently)
   * - DR-11
     - A core reset during a register read could change the returned data
       while the acknowledge crosses.
     - note
     - An access during a core reset completes with ``csr_error`` and no
       effect, and the core side's read-data register has no reset.
     - runs ``test=core_reset`` and ``test=reg_reset``
   * - DR-12
     - A context closes with 100 unread dwords and is bound to another
       initiator, so the old dwords leave under the new ``tp_conn_id``.
     - serious
     - A context stays DRAINING, with its ID, until the last buffered dword
       has been taken. Only then is it free.
     - run ``test=abort`` (closed with unread frames, RETRY to a new
       initiator until drained)
   * - DR-13
     - An inbound OPEN on the only free phy of a port loses that phy to an
       outbound request, which the engine then withdraws, so neither gets it.
     - serious
     - Inbound requests compete only for contexts and outbound requests only
       for phys. A phy is unavailable to outbound requests from an inbound
       SOAF until its answer is sent.
     - run ``test=outbound`` (inbound OPEN on the only free phy of a port
       while a context asks for it)
   * - DR-14
     - A crossing OPEN from an initiator that is not in the ID table has no
       rank, so both sides decide that they won, or we answer an OPEN that
       the partner has dropped.
     - serious
     - Each engine compares the received source address with its port's own
       address as dwords 3 and 4 arrive, and settles crossings by wait time
       and that result. A miss is rejected only if it wins.
     - run ``test=crossing`` (unlisted initiator above and below our address);
       the link model
   * - DR-15
     - The scan crossing from ``core_clk`` to ``reg_clk`` holds only 50 ps of
       hold margin, and the two clock ports may be skewed by far more outside
       the block.
     - serious
     - The ``core_clk`` segment of that chain ends in a falling-edge flop,
       which gives about half a scan period of margin.
     - the scan shift simulation with ``reg_clk`` a quarter period late, and
       ``make scan-retime-case``, in which chain 7 fails without that flop
   * - DR-16
     - Recomputing ranks after an address write makes opens wait well past
       the 9-cycle limit.
     - serious
     - The new address is staged and ranked in the background, and address
       and ranks switch at one edge. Inbound opens never wait. An outbound
       open's destination read can wait up to 18 cycles behind the ranking,
       which has the table's read port first; outbound opens have no latency
       limit.
     - run ``test=id_rewrite``; the pipeline model
   * - DR-17
     - The key has no pathway blocked count, so recovering OPENs are ordered
       by wait time.
     - moderate
     - A recovery flag (nonzero blocked count) leads the key, and recovering
       requests are ordered by blocked count, then rank, then index.
     - run ``test=open_answers`` (larger blocked count wins against a larger
       wait time)
   * - DR-18
     - Two rows of four macros leave 445 um of each row for the wires between
       the south band and the north. The lower row's channels fill over their
       whole height and the global route spills over 7,563 grid edges across
       the macros, 47,726 overflows at 20 iterations (groute_9c).
     - serious
     - Two columns of four along the west and east edges, with the logic in
       the 1,725 um middle, so that no wire crosses a macro.
     - groute_10 (8,389 overflows at a density of 0.50 and 15 at 0.40, none
       over a macro)
   * - DR-19
     - The east gaps are drawn at 42.6, 38.9, 45.8, 38.9 and 44.8 um, not
       equal, and each inner gap carries 81 wires, not 75: a 38.9 um gap has
       91 met1 and 46 met3 tracks after the derates, so 35 wires run on met1
       through rows that hold cells.
     - moderate
     - The plan states the drawn gaps and counts. Equal inner gaps of 45.8 um
       (top edges 462.3 um apart) would give each 108 and 54 tracks; not
       drawn, because the global route leaves no overflow in any gap.
     - groute_10 and its gap report; the detailed route's DRC count
   * - DR-20
     - The plan derived the outline from 0.5 mm2 of logic (6.2 mm2), while
       the first synthesis gives 0.753 mm2 (6.72 mm2). At the plan's outline
       the east gaps would be 24.6 um. The east column needs a core at least
       2,090 um high, so 11% less logic at 45% would break it.
     - moderate
     - The plan gives the measured outline and the minimum height. The
       outline is fixed at RTL freeze, and a later cut in the logic lowers
       the utilization.
     - the floorplan report; the floorplan check
   * - DR-21
     - ``core_clk`` enters on the west edge at y = 161 um, about 4.8 mm of
       wire from context 7's ``clk1``, and the port budgets give the whole
       external delay's remainder to one register and its wire.
     - minor
     - None in the floorplan: the SDC counts the port budgets from the mean
       clock arrival at the registers, so the insertion delay is outside
       them. Moving the pin to the south edge would shorten the trunk to
       about 1.1 mm.
     - the clock-tree reports (cts_5); port budgets in sign-off's timing check
   * - DR-22
     - Ten contexts were compared against the eight-context outline. At 45%
       ten give 2,070 um below the keep-out against 2,083 um for five macros
       without gaps, nine leave the west column 67 um short, and seven carry
       2,223 MB/s.
     - minor
     - The plan says that the sizing rule leaves exactly eight contexts, and
       what ten would need (a core 2,555 um high, about 37% utilization).
     - the plan's sizing section
   * - DR-23
     - The plan said that a macro edge part way into a grid cell voided the
       router's table (GRT-0113), yet every top and bottom edge is drawn part
       way into one. The track budget quoted 8,389 overflows, the run at a
       density that the flow does not use.
     - minor
     - The plan states the condition as found (a vertical edge off the grid,
       next to an obstruction at zero tracks) and quotes the run at 0.40.
     - groute_10
