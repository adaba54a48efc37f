// Binding allocator
//
// Each wide port has a lookup unit that matches the source addresses of
// inbound OPENs against its own copy of the ID table, one phy a cycle. In the
// allocation stage the request at position k of its group's order takes the
// k-th free context (inbound) or the k-th free phy of its port (outbound), so
// every request that finds a resource is granted in the same cycle. The
// binding table then routes the crossbars and the per-connection handshakes
// between phys and contexts.
module scm_bind_alloc
  import scm_pkg::*;
#(
  parameter int N_CTX = 8,
  localparam int N_REQ = N_PHY + N_CTX
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // ID table
  input  logic [63:0]               id_load_address,
  input  logic [N_ID-1:0]           id_valid,
  input  logic [N_ID*2-1:0]         id_mask,
  input  logic [N_ID-1:0]           id_switch,

  // lookup ports
  input  logic [N_PHY-1:0]          lookup_req,
  input  logic [N_PHY*64-1:0]       lookup_addr,
  output logic [N_PHY-1:0]          lookup_ack,
  output logic [N_PHY-1:0]          lookup_hit,
  output logic [N_PHY*4-1:0]        lookup_index,
  output logic [N_PHY*N_ID-1:0]     lookup_first,
  output logic [N_PHY*2-1:0]        lookup_mask,
  output logic                      miss_valid,
  output logic [3:0]                miss_phy,
  output logic [63:0]               miss_addr,

  // arbiter
  input  logic [N_REQ-1:0]          arb_valid,
  input  logic [N_REQ*3-1:0]        arb_reject,
  input  logic [N_REQ*4-1:0]        arb_id,
  input  logic [N_CTX-1:0]          arb_port,
  input  logic [N_CTX*16-1:0]       arb_awt,
  // Only the pairs inside a group carry an order.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [N_REQ*N_REQ-1:0]    arb_before,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [N_PHY-1:0]          phy_free,
  output logic [N_CTX-1:0]          ctx_answered,
  output logic [N_CTX-1:0]          ctx_withdrawn,

  // engines
  output logic [N_PHY-1:0]          in_grant,
  output logic [N_PHY-1:0]          in_reject,
  output logic [N_PHY*3-1:0]        in_reject_reason,
  output logic [N_PHY-1:0]          out_grant,
  output logic [N_PHY*4-1:0]        out_grant_id,
  output logic [N_PHY*16-1:0]       out_grant_awt,
  input  logic [N_PHY-1:0]          eng_avail,
  input  logic [N_PHY-1:0]          eng_connected,
  input  logic [N_PHY-1:0]          eng_release,
  input  logic [N_PHY*2-1:0]        eng_release_kind,
  output logic [N_PHY-1:0]          eng_rrdy_req,
  output logic [N_PHY-1:0]          eng_close_req,
  input  logic [N_PHY-1:0]          eng_tx_pop,

  // contexts
  input  logic [N_CTX-1:0]          ctx_free,
  input  logic [N_CTX-1:0]          ctx_rrdy_req,
  input  logic [N_CTX-1:0]          ctx_close_req,
  output logic [N_CTX-1:0]          ctx_bind,
  output logic [N_CTX*4-1:0]        ctx_bind_id,
  output logic [N_CTX-1:0]          ctx_grant,
  output logic [N_CTX-1:0]          ctx_up,
  output logic [N_CTX-1:0]          ctx_release,
  output logic [N_CTX*2-1:0]        ctx_release_kind,
  output logic [N_CTX-1:0]          ctx_tx_pop,

  // crossbar selects
  output logic [N_CTX-1:0]          rx_sel_load,
  output logic [N_CTX*N_PHY-1:0]    rx_sel_value,
  output logic [N_PHY-1:0]          tx_sel_load,
  output logic [N_PHY*N_CTX-1:0]    tx_sel_value,

  // status
  output logic [N_PHY-1:0]          phy_bound,
  output logic [N_PHY*4-1:0]        phy_bound_ctx
);

  function automatic logic [3:0] count_ones(input logic [15:0] bits);
    logic [3:0] count;
    count = '0;
    for (int b = 0; b < 16; b++) begin
      count = count + 4'(bits[b]);
    end
    return count;
  endfunction

  // table copies
  // Each lookup unit keeps its own copy of the table's addresses, loaded from the
  // register block's staged address at the same edge as the register block's own
  // entries. The 1,024-bit table then stays beside the unit that compares it, and
  // only the staged address and the switch strobes cross the die.
  logic [1:0][N_ID-1:0][63:0] table_copy;

  for (genvar w = 0; w < 2; w++) begin : g_copy
    for (genvar e = 0; e < N_ID; e++) begin : g_entry
      logic        entry_clk;
      logic [63:0] address_q;

      scm_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (id_switch[e]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          address_q <= 64'd0;
        end else begin
          address_q <= id_load_address;
        end
      end

      assign table_copy[w][e] = address_q;
    end
  end

  // lookup units
  // Each unit registers the raw match vector of the phy it serves. The entry
  // index, port mask and hit are decoded from it in the next cycle, where the
  // arbiter reads them, which keeps the priority encoder off the compare path.
  logic [N_PHY-1:0][N_ID-1:0] lookup_match;
  logic [1:0][63:0]           lookup_word;
  logic [1:0][63:0]           served_word;
  logic [1:0][1:0]            served_phy;
  logic [1:0]                 served;

  for (genvar w = 0; w < 2; w++) begin : g_lookup
    logic [3:0]      request;
    logic [3:0]      serve;
    logic [N_ID-1:0] match;

    // lowest pending phy
    assign request = lookup_req[4*w +: 4];
    assign serve[0] = request[0];

    for (genvar q = 1; q < 4; q++) begin : g_serve
      assign serve[q] = request[q] & ~|request[q-1:0];
    end

    // The address mux is a chain on the raw requests, lowest phy last, to
    // keep the priority logic off the compare path.
    always_comb begin
      lookup_word[w] = lookup_addr[64*(4*w + 3) +: 64];
      for (int q = 2; q >= 0; q--) begin
        if (request[q]) begin
          lookup_word[w] = lookup_addr[64*(4*w + q) +: 64];
        end
      end
    end

    // table match
    for (genvar e = 0; e < N_ID; e++) begin : g_match
      assign match[e] = id_valid[e] & (lookup_word[w] == table_copy[w][e]);
    end

    assign lookup_ack[4*w +: 4] = serve;

    // result registers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int q = 0; q < 4; q++) begin
          lookup_match[4*w + q] <= '0;
        end
        served[w] <= 1'b0;
        served_phy[w] <= '0;
      end else begin
        for (int q = 0; q < 4; q++) begin
          if (serve[q]) begin
            lookup_match[4*w + q] <= match;
          end
        end
        served[w] <= |request;
        served_phy[w] <= {serve[3] | serve[2], serve[3] | serve[1]};
      end
    end

    always_ff @(posedge clk) begin
      if (|request) begin
        served_word[w] <= lookup_word[w];
      end
    end
  end

  // lookup results
  // A duplicated table address resolves to its lowest entry.
  for (genvar p = 0; p < N_PHY; p++) begin : g_result
    logic [N_ID-1:0] first;

    for (genvar e = 0; e < N_ID; e++) begin : g_first
      if (e == 0) begin : g_lowest
        assign first[e] = lookup_match[p][e];
      end else begin : g_higher
        assign first[e] = lookup_match[p][e] & ~|lookup_match[p][e-1:0];
      end
    end

    always_comb begin
      lookup_index[4*p +: 4] = '0;
      lookup_mask[2*p +: 2] = '0;
      for (int e = 0; e < N_ID; e++) begin
        lookup_index[4*p +: 4] |= {4{first[e]}} & 4'(e);
        lookup_mask[2*p +: 2] |= {2{first[e]}} & id_mask[2*e +: 2];
      end
    end

    assign lookup_first[N_ID*p +: N_ID] = first;
    assign lookup_hit[p] = |lookup_match[p];
  end

  // miss capture
  // A miss is known one cycle after its lookup. Both ports can miss in one
  // cycle, and then port 0 is reported.
  logic [1:0] miss_port;

  for (genvar w = 0; w < 2; w++) begin : g_miss
    assign miss_port[w] = served[w] & ~lookup_hit[4*w + served_phy[w]];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
      miss_phy <= '0;
      miss_addr <= '0;
    end else begin
      miss_valid <= |miss_port;
      if (miss_port[0]) begin
        miss_phy <= {2'b00, served_phy[0]};
        miss_addr <= served_word[0];
      end else if (miss_port[1]) begin
        miss_phy <= {2'b01, served_phy[1]};
        miss_addr <= served_word[1];
      end
    end
  end

  // busy and binding tables
  logic [N_PHY-1:0]            phy_busy;
  logic [N_CTX-1:0]            ctx_busy;
  logic [N_PHY*N_CTX-1:0]      bound;

  logic [N_CTX-1:0][N_PHY-1:0] bound_phy;

  for (genvar c = 0; c < N_CTX; c++) begin : g_bound_phy
    for (genvar p = 0; p < N_PHY; p++) begin : g_phy
      assign bound_phy[c][p] = bound[p*N_CTX + c];
    end
  end

  assign phy_free = eng_avail & ~phy_busy;

  // inbound allocation
  logic [N_PHY-1:0] inbound_live;
  logic [N_CTX-1:0] context_open;

  assign context_open = ctx_free & ~ctx_busy;

  // stale lookups
  // An ID table entry whose address switches between a phy's lookup and its
  // allocation would bind the context under an ID that now names another
  // initiator, so that OPEN is answered with RETRY instead. A switch at the
  // edge that registers a new lookup marks it stale whatever its entry, which
  // keeps the table compare off this path. That race is one cycle wide, and
  // the OPEN still gets its answer in time.
  logic [N_PHY-1:0] lookup_stale;

  for (genvar p = 0; p < N_PHY; p++) begin : g_stale
    logic switched;

    assign switched = |(lookup_match[p] & id_switch);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lookup_stale[p] <= 1'b0;
      end else if (lookup_ack[p]) begin
        lookup_stale[p] <= |id_switch;
      end else begin
        lookup_stale[p] <= lookup_stale[p] | switched;
      end
    end
  end

  for (genvar p = 0; p < N_PHY; p++) begin : g_inbound_live
    assign inbound_live[p] = arb_valid[p] & (arb_reject[3*p +: 3] == REJ_NONE) & ~lookup_stale[p];
  end

  logic [N_CTX-1:0][3:0]       context_position;
  logic [N_PHY-1:0][3:0]       inbound_ahead;
  logic [N_PHY-1:0][N_CTX-1:0] inbound_match;

  for (genvar c = 0; c < N_CTX; c++) begin : g_context_position
    assign context_position[c] = count_ones(16'(context_open & N_CTX'((1 << c) - 1)));
  end

  for (genvar i = 0; i < N_PHY; i++) begin : g_inbound
    logic [N_PHY-1:0] rivals;

    for (genvar j = 0; j < N_PHY; j++) begin : g_rival
      if (j != i) begin : g_phy
        assign rivals[j] = inbound_live[j] & arb_before[j*N_REQ + i];
      end else begin : g_none
        assign rivals[j] = 1'b0;
      end
    end

    assign inbound_ahead[i] = count_ones(16'(rivals));

    for (genvar c = 0; c < N_CTX; c++) begin : g_match
      assign inbound_match[i][c] = inbound_live[i] & context_open[c] & (context_position[c] == inbound_ahead[i]);
    end
  end

  // outbound allocation
  logic [N_CTX-1:0] outbound_live;
  logic [N_CTX-1:0] outbound_denied;
  logic [N_PHY-1:0] phy_position_low;
  logic [N_PHY-1:0] phy_position_high;

  for (genvar c = 0; c < N_CTX; c++) begin : g_outbound_live
    assign outbound_live[c] = arb_valid[N_PHY + c] & (arb_reject[3*(N_PHY + c) +: 3] == REJ_NONE);
    assign outbound_denied[c] = arb_valid[N_PHY + c] & (arb_reject[3*(N_PHY + c) +: 3] != REJ_NONE);
  end

  // free phys below each phy of its port, 0 to 3
  for (genvar w = 0; w < 2; w++) begin : g_phy_position
    logic [2:0] vacant;

    assign vacant = phy_free[4*w +: 3];
    assign phy_position_low[4*w] = 1'b0;
    assign phy_position_high[4*w] = 1'b0;
    assign phy_position_low[4*w + 1] = vacant[0];
    assign phy_position_high[4*w + 1] = 1'b0;
    assign phy_position_low[4*w + 2] = vacant[0] ^ vacant[1];
    assign phy_position_high[4*w + 2] = vacant[0] & vacant[1];
    assign phy_position_low[4*w + 3] = vacant[0] ^ vacant[1] ^ vacant[2];
    assign phy_position_high[4*w + 3] = (vacant[0] & vacant[1]) | (vacant[2] & (vacant[0] | vacant[1]));
  end

  logic [N_CTX-1:0][N_PHY-1:0] outbound_match;

  for (genvar c = 0; c < N_CTX; c++) begin : g_outbound
    logic [N_CTX-1:0] rivals;
    logic [3:0]       ahead;

    for (genvar d = 0; d < N_CTX; d++) begin : g_rival
      if (d != c) begin : g_context
        assign rivals[d] = outbound_live[d] & (arb_port[d] == arb_port[c]) & arb_before[(N_PHY + d)*N_REQ + N_PHY + c];
      end else begin : g_self
        assign rivals[d] = 1'b0;
      end
    end

    assign ahead = count_ones(16'(rivals));

    for (genvar p = 0; p < N_PHY; p++) begin : g_match
      logic on_port;

      assign on_port = arb_port[c] == 1'(p / 4);
      assign outbound_match[c][p] = outbound_live[c] & on_port & phy_free[p] & (ahead == {2'b00, phy_position_high[p], phy_position_low[p]});
    end
  end

  // grants
  logic [N_PHY-1:0][N_CTX-1:0] grant;
  logic [N_PHY-1:0]            inbound_granted;
  logic [N_PHY-1:0]            outbound_phy;
  logic [N_CTX-1:0]            inbound_context;
  logic [N_CTX-1:0]            outbound_granted;

  for (genvar p = 0; p < N_PHY; p++) begin : g_grant
    for (genvar c = 0; c < N_CTX; c++) begin : g_context
      assign grant[p][c] = inbound_match[p][c] | outbound_match[c][p];
    end
  end

  always_comb begin
    inbound_context = '0;
    outbound_phy = '0;
    for (int p = 0; p < N_PHY; p++) begin
      inbound_granted[p] = |inbound_match[p];
      inbound_context |= inbound_match[p];
    end
    for (int c = 0; c < N_CTX; c++) begin
      outbound_granted[c] = |outbound_match[c];
      outbound_phy |= outbound_match[c];
    end
  end

  // releases
  logic [N_CTX-1:0]      released;
  logic [N_CTX-1:0][1:0] released_kind;

  always_comb begin
    released = '0;
    released_kind = '0;
    for (int p = 0; p < N_PHY; p++) begin
      released |= {N_CTX{eng_release[p]}} & bound[p*N_CTX +: N_CTX];
      for (int c = 0; c < N_CTX; c++) begin
        if (eng_release[p] && bound[p*N_CTX + c]) begin
          released_kind[c] |= eng_release_kind[2*p +: 2];
        end
      end
    end
  end

  // A withdrawn grant puts the request back in the arbiter at the edge that
  // frees its binding, so that it meets the next allocation.
  for (genvar c = 0; c < N_CTX; c++) begin : g_withdrawn
    assign ctx_withdrawn[c] = released[c] & (released_kind[c] == END_WITHDRAWN);
  end

  // table update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phy_busy <= '0;
      ctx_busy <= '0;
      bound <= '0;
    end else begin
      phy_busy <= (phy_busy & ~eng_release) | inbound_granted | outbound_phy;
      ctx_busy <= (ctx_busy & ~released) | inbound_context | outbound_granted;
      for (int p = 0; p < N_PHY; p++) begin
        bound[p*N_CTX +: N_CTX] <= (bound[p*N_CTX +: N_CTX] & {N_CTX{~eng_release[p]}}) | grant[p];
      end
    end
  end

  // crossbar selects
  // The selects follow the tables one cycle later, so that the allocation
  // logic ends at a register here and not at the far select copies. No lane
  // word moves until well after a grant (the answer leaves in cycle 7), and an
  // engine releases two cycles after its last lane word, so the extra cycle is
  // never seen. A release loads an empty select.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_sel_load <= '0;
      tx_sel_load <= '0;
      rx_sel_value <= '0;
      tx_sel_value <= '0;
    end else begin
      rx_sel_load <= inbound_context | outbound_granted | released;
      tx_sel_load <= inbound_granted | outbound_phy | eng_release;
      for (int c = 0; c < N_CTX; c++) begin
        for (int p = 0; p < N_PHY; p++) begin
          rx_sel_value[c*N_PHY + p] <= grant[p][c];
        end
      end
      tx_sel_value <= grant;
    end
  end

  // engine and context pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_grant <= '0;
      in_reject <= '0;
      in_reject_reason <= '0;
      out_grant <= '0;
      ctx_bind <= '0;
      ctx_grant <= '0;
      ctx_answered <= '0;
      ctx_release <= '0;
      ctx_release_kind <= '0;
    end else begin
      in_grant <= inbound_granted;
      in_reject <= arb_valid[N_PHY-1:0] & ~inbound_granted;
      for (int p = 0; p < N_PHY; p++) begin
        if (arb_valid[p] & ~inbound_granted[p]) begin
          in_reject_reason[3*p +: 3] <= (arb_reject[3*p +: 3] == REJ_NONE) ? REJ_RETRY : arb_reject[3*p +: 3];
        end else begin
          in_reject_reason[3*p +: 3] <= REJ_NONE;
        end
      end
      out_grant <= outbound_phy;
      ctx_bind <= inbound_context;
      ctx_grant <= outbound_granted;
      ctx_answered <= outbound_granted | outbound_denied;
      ctx_release <= released | outbound_denied;
      for (int c = 0; c < N_CTX; c++) begin
        ctx_release_kind[2*c +: 2] <= outbound_denied[c] ? END_REJECTED : released_kind[c];
      end
    end
  end

  // The ID and wait time that go with a bind or grant pulse are read through
  // the new binding from the arbiter's request registers. The ID holds until
  // the requester's next request, and the wait time is the context's count
  // in the allocation cycle.
  always_comb begin
    ctx_bind_id = '0;
    out_grant_id = '0;
    out_grant_awt = '0;
    for (int p = 0; p < N_PHY; p++) begin
      for (int c = 0; c < N_CTX; c++) begin
        if (bound[p*N_CTX + c]) begin
          ctx_bind_id[4*c +: 4] |= arb_id[4*p +: 4];
          out_grant_id[4*p +: 4] |= arb_id[4*(N_PHY + c) +: 4];
          out_grant_awt[16*p +: 16] |= arb_awt[16*c +: 16];
        end
      end
    end
  end

  // forwarding through the binding
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eng_rrdy_req <= '0;
      eng_close_req <= '0;
      ctx_tx_pop <= '0;
      ctx_up <= '0;
    end else begin
      for (int p = 0; p < N_PHY; p++) begin
        eng_rrdy_req[p] <= |(bound[p*N_CTX +: N_CTX] & ctx_rrdy_req);
        eng_close_req[p] <= |(bound[p*N_CTX +: N_CTX] & ctx_close_req);
      end
      for (int c = 0; c < N_CTX; c++) begin
        ctx_tx_pop[c] <= |(bound_phy[c] & eng_tx_pop);
        ctx_up[c] <= |(bound_phy[c] & eng_connected);
      end
    end
  end

  // status
  assign phy_bound = phy_busy;

  always_comb begin
    phy_bound_ctx = '0;
    for (int p = 0; p < N_PHY; p++) begin
      for (int c = 0; c < N_CTX; c++) begin
        if (bound[p*N_CTX + c]) begin
          phy_bound_ctx[4*p +: 4] |= 4'(c);
        end
      end
    end
  end

endmodule
