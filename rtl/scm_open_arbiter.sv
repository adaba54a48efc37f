// Open arbiter
//
// The input stage registers each new request with its arbitration key, its ID
// table index and its reject reason, and the compare stage registers which
// request ranks ahead in every pair that competes for the same resources. The
// inbound requests of the eight phys form one group, and the outbound requests
// of the contexts that chose the same wide port form another. An outbound
// request stays in the input stage until the allocator answers it, so every
// waiting context meets the others in every allocation with its current wait
// time.
module scm_open_arbiter
  import scm_pkg::*;
#(
  parameter int N_CTX = 8,
  localparam int N_REQ = N_PHY + N_CTX
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    open_enable,

  input  logic [N_PHY-1:0]        in_req,
  input  logic [N_PHY*16-1:0]     in_req_awt,
  input  logic [N_PHY*8-1:0]      in_req_blocked,
  input  logic [N_PHY*3-1:0]      in_req_reject,
  input  logic [N_PHY-1:0]        lookup_hit,
  input  logic [N_PHY*4-1:0]      lookup_index,
  input  logic [N_PHY*N_ID-1:0]   lookup_first,
  // Only the mask bit of the phy's own wide port is read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [N_PHY*2-1:0]      lookup_mask,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [N_CTX-1:0]        ctx_req,
  input  logic [N_CTX*4-1:0]      ctx_req_id,
  input  logic [N_CTX*16-1:0]     ctx_req_awt,
  input  logic [N_CTX-1:0]        ctx_answered,
  input  logic [N_CTX-1:0]        ctx_withdrawn,

  input  logic [N_ID-1:0]         id_valid,
  input  logic [N_ID*2-1:0]       id_mask,
  // The two port address ranks are not needed, see the outbound keys.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [N_ADDR*5-1:0]     addr_rank,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [N_PHY-1:0]        phy_free,

  output logic [N_REQ-1:0]        arb_valid,
  output logic [N_REQ*3-1:0]      arb_reject,
  output logic [N_REQ*4-1:0]      arb_id,
  output logic [N_CTX-1:0]        arb_port,
  output logic [N_CTX*16-1:0]     arb_awt,
  output logic [N_REQ*N_REQ-1:0]  arb_before
);

  // Key without its index field: recovery, wait time or blocked count, rank.
  localparam int KEY_W = 22;

  // Written as a ripple because it maps to fewer cells than the prefix form
  // that a plain >= infers, and the compare stage has the whole cycle for it.
  function automatic logic at_least(input logic [KEY_W-1:0] a, input logic [KEY_W-1:0] b);
    logic carry;
    carry = 1'b1;
    for (int k = 0; k < KEY_W; k++) begin
      carry = (a[k] & ~b[k]) | (carry & (a[k] | ~b[k]));
    end
    return carry;
  endfunction

  // inbound next values
  logic [N_PHY-1:0][KEY_W-1:0] inbound_key_next;
  logic [N_PHY-1:0][2:0]       inbound_reject_next;

  for (genvar p = 0; p < N_PHY; p++) begin : g_inbound_next
    logic [7:0]  blocked;
    logic        recovery;
    logic [15:0] wait_field;
    logic [N_ID-1:0] first;
    logic [4:0]  rank;
    logic [2:0]  engine_reason;
    logic        permitted;

    assign blocked = in_req_blocked[8*p +: 8];
    assign recovery = |blocked;
    assign wait_field = recovery ? {blocked, 8'h00} : in_req_awt[16*p +: 16];
    assign first = lookup_first[N_ID*p +: N_ID];

    // The rank is selected by the lookup's one-hot entry rather than its
    // encoded index, which saves an encode and a decode on this path.
    always_comb begin
      rank = '0;
      for (int e = 0; e < N_ID; e++) begin
        rank |= {5{first[e]}} & addr_rank[5*e +: 5];
      end
    end
    assign inbound_key_next[p] = {recovery, wait_field, rank};

    assign engine_reason = in_req_reject[3*p +: 3];
    assign permitted = lookup_hit[p] & lookup_mask[2*p + p/4];

    always_comb begin
      if (engine_reason != REJ_NONE) begin
        inbound_reject_next[p] = engine_reason;
      end else if (!permitted) begin
        inbound_reject_next[p] = REJ_NOT_PERMITTED;
      end else if (!open_enable) begin
        inbound_reject_next[p] = REJ_RETRY;
      end else begin
        inbound_reject_next[p] = REJ_NONE;
      end
    end
  end

  // outbound next values
  logic [1:0] port_has_free;

  assign port_has_free[0] = |phy_free[3:0];
  assign port_has_free[1] = |phy_free[7:4];

  logic [N_CTX-1:0]          outbound_port_next;
  logic [N_CTX-1:0]          outbound_denied_next;

  for (genvar c = 0; c < N_CTX; c++) begin : g_outbound_next
    logic [3:0] id;
    logic [1:0] mask;
    logic       entry_valid;

    assign id = ctx_req_id[4*c +: 4];

    always_comb begin
      mask = '0;
      entry_valid = 1'b0;
      for (int e = 0; e < N_ID; e++) begin
        mask |= {2{id == 4'(e)}} & id_mask[2*e +: 2];
        entry_valid |= (id == 4'(e)) & id_valid[e];
      end
    end

    // A port with a free phy comes first, else the lowest the mask allows.
    assign outbound_port_next[c] = mask[1] & (~mask[0] | (~port_has_free[0] & port_has_free[1]));
    assign outbound_denied_next[c] = ~entry_valid | (mask == 2'b00);
  end

  // input stage
  // The keys are needed in the compare stage only and load every cycle. The
  // rest of an inbound request loads with it and holds, since a phy requests
  // at most once in ten cycles. The payload outputs are therefore driven
  // straight from these registers, and only the valid bit is carried through
  // the compare stage.
  logic [N_PHY-1:0]            inbound_valid;
  logic [N_PHY-1:0][KEY_W-1:0] inbound_key;
  logic [N_PHY-1:0][2:0]       inbound_reject;
  logic [N_PHY-1:0][3:0]       inbound_id;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inbound_valid <= '0;
      inbound_key <= '0;
      inbound_reject <= '0;
      inbound_id <= '0;
    end else begin
      inbound_valid <= in_req;
      inbound_key <= inbound_key_next;
      for (int p = 0; p < N_PHY; p++) begin
        if (in_req[p]) begin
          inbound_reject[p] <= inbound_reject_next[p];
          inbound_id[p] <= lookup_index[4*p +: 4];
        end
      end
    end
  end

  logic [N_CTX-1:0]          outbound_valid;
  logic [N_CTX-1:0][15:0]    outbound_wait;
  logic [N_CTX-1:0]          outbound_port;
  logic [N_CTX-1:0]          outbound_denied;
  logic [N_CTX-1:0][3:0]     outbound_id;

  // An outbound request is valid from the context's request until the
  // allocator answers it, and again from a withdrawn grant. Its wait time,
  // port and denial load every cycle, so that a waiting request follows its
  // count, the free phys and its ID entry. The context's ID holds while it is
  // OPENING.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outbound_valid <= '0;
      outbound_wait <= '0;
      outbound_port <= '0;
      outbound_denied <= '0;
      outbound_id <= '0;
    end else begin
      outbound_valid <= ctx_req | ctx_withdrawn | (outbound_valid & ~ctx_answered);
      outbound_wait <= ctx_req_awt;
      outbound_port <= outbound_port_next;
      outbound_denied <= outbound_denied_next;
      for (int c = 0; c < N_CTX; c++) begin
        if (ctx_req[c]) begin
          outbound_id[c] <= ctx_req_id[4*c +: 4];
        end
      end
    end
  end

  // keys of all requesters
  // Outbound requests meet only requests for the same wide port, which share
  // its source address and rank and never recover, so their order rests on
  // the wait time and the index alone.
  logic [N_REQ-1:0][KEY_W-1:0] key;

  for (genvar r = 0; r < N_REQ; r++) begin : g_key
    if (r < N_PHY) begin : g_inbound
      assign key[r] = inbound_key[r];
    end else begin : g_outbound
      assign key[r] = KEY_W'(outbound_wait[r-N_PHY]);
    end
  end

  // compare stage
  // Only pairs inside a group get a comparator. The index field of the key
  // makes every order strict, so with i < j the lower index i wins a tie of
  // the upper fields and before[j][i] is the inverse of before[i][j].
  for (genvar i = 0; i < N_REQ; i++) begin : g_row
    for (genvar j = 0; j < N_REQ; j++) begin : g_column
      if (i < j && (i < N_PHY) == (j < N_PHY)) begin : g_pair
        logic ahead;

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            ahead <= 1'b0;
          end else begin
            ahead <= at_least(key[i], key[j]);
          end
        end

        assign arb_before[i*N_REQ + j] = ahead;
        assign arb_before[j*N_REQ + i] = ~ahead;
      end else if (i == j || (i < N_PHY) != (j < N_PHY)) begin : g_apart
        assign arb_before[i*N_REQ + j] = 1'b0;
      end
    end
  end

  // compared requests
  // An answer reaches the input stage one edge after its allocation, when the
  // answered request has already moved on to this stage. That copy is dropped
  // at the output. A withdrawn grant goes straight to this stage, since its
  // keys have been compared all along.
  logic [N_PHY-1:0] inbound_compared;
  logic [N_CTX-1:0] outbound_compared;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inbound_compared <= '0;
      outbound_compared <= '0;
    end else begin
      inbound_compared <= inbound_valid;
      outbound_compared <= ctx_withdrawn | (outbound_valid & ~ctx_answered);
    end
  end

  assign arb_valid = {outbound_compared & ~ctx_answered, inbound_compared};

  // payload
  for (genvar r = 0; r < N_REQ; r++) begin : g_payload
    if (r < N_PHY) begin : g_inbound
      assign arb_reject[3*r +: 3] = inbound_reject[r];
      assign arb_id[4*r +: 4] = inbound_id[r];
    end else begin : g_outbound
      assign arb_reject[3*r +: 3] = outbound_denied[r-N_PHY] ? REJ_NOT_PERMITTED : REJ_NONE;
      assign arb_id[4*r +: 4] = outbound_id[r-N_PHY];
    end
  end

  assign arb_port = outbound_port;
  assign arb_awt = outbound_wait;

endmodule
