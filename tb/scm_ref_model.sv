// Transaction-level reference model of the connection manager
package scm_ref_model;

  localparam int PHYS = 8;
  localparam int CONTEXTS = 8;
  localparam int IDS = 16;
  localparam int ADDRESSES = 18;
  localparam int LARGEST_FRAME = 263;
  localparam int BUFFER_WORDS = 512;
  localparam int CYCLES_PER_US = 80;
  localparam int ANSWER_CYCLES = 7;

  // primitives
  localparam bit [7:0] K28_5 = 8'hBC;
  localparam bit [7:0] P_SOF = 8'h01;
  localparam bit [7:0] P_EOF = 8'h02;
  localparam bit [7:0] P_SOAF = 8'h03;
  localparam bit [7:0] P_EOAF = 8'h04;
  localparam bit [7:0] P_OPEN_ACCEPT = 8'h05;
  localparam bit [7:0] P_OPEN_REJECT = 8'h06;
  localparam bit [7:0] P_RRDY = 8'h07;
  localparam bit [7:0] P_ACK = 8'h08;
  localparam bit [7:0] P_NAK = 8'h09;
  localparam bit [7:0] P_DONE = 8'h0A;
  localparam bit [7:0] P_CLOSE = 8'h0B;
  localparam bit [7:0] P_BREAK = 8'h0C;

  // reject reasons
  localparam int ACCEPTED = 0;
  localparam int R_PROTOCOL = 1;
  localparam int R_RATE = 2;
  localparam int R_DESTINATION = 3;
  localparam int R_RETRY = 4;
  localparam int R_NOT_PERMITTED = 5;

  // context status codes
  localparam bit [2:0] S_IDLE = 3'd0;
  localparam bit [2:0] S_OPENING = 3'd1;
  localparam bit [2:0] S_CONNECTED = 3'd2;
  localparam bit [2:0] S_CLOSING = 3'd3;
  localparam bit [2:0] S_DRAINING = 3'd4;
  localparam bit [2:0] S_REJECTED = 3'd5;
  localparam bit [2:0] S_BROKEN = 3'd6;

  // register map
  localparam bit [9:0] A_BLOCK_ID = 10'h000;
  localparam bit [9:0] A_CONTROL = 10'h001;
  localparam bit [9:0] A_OPEN_TMO = 10'h002;
  localparam bit [9:0] A_CLOSE_TMO = 10'h003;
  localparam bit [9:0] A_RANK_STATUS = 10'h004;
  localparam bit [9:0] A_MISS_PHY = 10'h005;
  localparam bit [9:0] A_MISS_HI = 10'h006;
  localparam bit [9:0] A_MISS_LO = 10'h007;
  localparam bit [9:0] A_PORT0_HI = 10'h008;
  localparam bit [9:0] A_ID_BASE = 10'h040;
  localparam bit [9:0] A_PHY_BASE = 10'h080;
  localparam bit [9:0] A_CTX_BASE = 10'h0C0;

  function automatic bit [31:0] primitive_word(bit [7:0] code, bit [7:0] argument = 8'h00);
    return {K28_5, code, argument, 8'h00};
  endfunction

  typedef struct packed {
    bit [2:0]  protocol;
    bit [3:0]  frame_type;
    bit [3:0]  rate;
    bit [15:0] tag;
    bit [63:0] destination;
    bit [63:0] source;
    bit [7:0]  blocked;
    bit [15:0] wait_time;
  } open_frame_t;

  typedef bit [31:0] frame_words_t [8];

  function automatic frame_words_t open_words(open_frame_t open);
    frame_words_t words;
    words[0] = {1'b0, open.protocol, open.frame_type, 4'h0, open.rate, open.tag};
    words[1] = open.destination[63:32];
    words[2] = open.destination[31:0];
    words[3] = open.source[63:32];
    words[4] = open.source[31:0];
    words[5] = {8'h00, open.blocked, open.wait_time};
    words[6] = 32'h0;
    words[7] = 32'h0;
    return words;
  endfunction

  function automatic open_frame_t open_fields(frame_words_t words);
    open_frame_t open;
    open.protocol = words[0][30:28];
    open.frame_type = words[0][27:24];
    open.rate = words[0][19:16];
    open.tag = words[0][15:0];
    open.destination = {words[1], words[2]};
    open.source = {words[3], words[4]};
    open.blocked = words[5][23:16];
    open.wait_time = words[5][15:0];
    return open;
  endfunction

  // one dword written to a context's buffer, as the transport will see it
  typedef struct {
    bit [31:0] data;
    bit        last;
    bit        error;
    bit        settled;
    int        sent_cycle;
    bit        successor_next;
    bit        no_backlog;
    int        id;
  } rx_entry_t;

  typedef struct {
    int reason;
    int assigned;
  } answer_t;

  class scm_model;

    // configuration in use
    bit        open_enable;
    bit [15:0] open_timeout;
    bit [15:0] close_timeout;
    bit [63:0] address [ADDRESSES];
    bit [31:0] staged_high;
    bit        ranking;
    int        ranking_position;
    bit [63:0] ranking_address;
    bit        id_valid [IDS];
    bit [1:0]  id_mask [IDS];

    // miss record
    bit        miss_seen;
    bit        miss_uncertain;
    int        miss_phy;
    bit [63:0] miss_address;

    // phy counters
    int phy_opens [PHYS];
    int phy_rejects [PHYS];
    int phy_errors [PHYS];
    bit errors_uncertain [PHYS];

    // entry found by each phy's lookup, -1 for a miss and -2 before the source is in
    int  phy_lookup [PHYS];

    // phy bindings
    int  phy_context [PHYS];
    bit  phy_in_frame [PHYS];
    int  phy_frame_length [PHYS];

    // contexts
    bit [2:0] status [CONTEXTS];
    bit [2:0] end_status [CONTEXTS];
    int       id [CONTEXTS];
    int       context_phy [CONTEXTS];
    int       open_id [CONTEXTS];
    int       open_cycle [CONTEXTS];
    rx_entry_t expected [CONTEXTS][$];
    int       freed_cycle [CONTEXTS];
    bit [2:0] prior_status [CONTEXTS];
    int       now;

    function new();
      reset_core();
    endfunction

    function void reset_core();
      open_enable = 1'b1;
      open_timeout = 16'd1000;
      close_timeout = 16'd1000;
      ranking = 1'b0;
      ranking_position = 0;
      ranking_address = '0;
      foreach (address[k])
        address[k] = '0;
      staged_high = '0;
      foreach (id_valid[i]) begin
        id_valid[i] = 1'b0;
        id_mask[i] = 2'b00;
      end
      miss_seen = 1'b0;
      miss_uncertain = 1'b0;
      miss_phy = 0;
      miss_address = '0;
      for (int p = 0; p < PHYS; p++) begin
        phy_opens[p] = 0;
        phy_rejects[p] = 0;
        phy_errors[p] = 0;
        errors_uncertain[p] = 1'b0;
        phy_context[p] = -1;
        phy_lookup[p] = -2;
        phy_in_frame[p] = 1'b0;
        phy_frame_length[p] = 0;
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        status[c] = S_IDLE;
        end_status[c] = S_IDLE;
        id[c] = 0;
        context_phy[c] = -1;
        open_id[c] = 0;
        open_cycle[c] = 0;
        freed_cycle[c] = -1000;
        expected[c].delete();
      end
    endfunction

    // addresses and ranks

    function int rank_of(int position);
      int rank = 0;
      for (int k = 0; k < ADDRESSES; k++)
        if (address[k] < address[position] || (address[k] == address[position] && k < position))
          rank++;
      return rank;
    endfunction

    function int lookup(bit [63:0] source);
      for (int i = 0; i < IDS; i++)
        if (id_valid[i] && address[i] == source)
          return i;
      return -1;
    endfunction

    // The block looks the source up once its second half is in, and allocates at EOAF.
    function void source_seen(int p, bit [63:0] source);
      phy_lookup[p] = lookup(source);
    endfunction

    function void forget_lookup(int p);
      phy_lookup[p] = -2;
    endfunction

    function int lookup_of(int p, bit [63:0] source);
      return phy_lookup[p] == -2 ? lookup(source) : phy_lookup[p];
    endfunction

    function void ranking_done();
      if (ranking)
        address[ranking_position] = ranking_address;
      ranking = 1'b0;
    endfunction

    // registers

    function int address_position(bit [9:0] addr, output bit low);
      low = addr[0];
      if (addr >= 10'h008 && addr <= 10'h00B) begin
        low = addr[0];
        return 16 + (addr[1] ? 1 : 0);
      end
      if (addr >= A_ID_BASE && addr < A_ID_BASE + 4 * IDS && addr[1] == 1'b0)
        return (addr - A_ID_BASE) / 4;
      return -1;
    endfunction

    // returns whether the write must fail
    function bit write_register(bit [9:0] addr, bit [31:0] data);
      bit low;
      int position;
      position = address_position(addr, low);
      if (position >= 0) begin
        if (ranking)
          return 1'b1;

        // one staging register for the high halves of all 18 addresses
        if (low) begin
          ranking = 1'b1;
          ranking_position = position;
          ranking_address = {staged_high, data};
        end else begin
          staged_high = data;
        end
        return 1'b0;
      end
      if (addr == A_CONTROL) begin
        open_enable = data[0];
        return 1'b0;
      end
      if (addr == A_OPEN_TMO) begin
        open_timeout = data[15:0];
        return 1'b0;
      end
      if (addr == A_CLOSE_TMO) begin
        close_timeout = data[15:0];
        return 1'b0;
      end
      if (addr >= A_ID_BASE && addr < A_ID_BASE + 4 * IDS && addr[1:0] == 2'd2) begin
        id_valid[(addr - A_ID_BASE) / 4] = data[0];
        id_mask[(addr - A_ID_BASE) / 4] = data[2:1];
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // expected read data and the bits that are compared
    function void read_register(bit [9:0] addr, output bit [31:0] value, output bit [31:0] mask);
      int index;
      value = '0;
      mask = '1;
      if (addr == A_BLOCK_ID) begin
        value = 32'h5C4D_0000 + CONTEXTS;
      end else if (addr == A_CONTROL) begin
        value = {31'b0, open_enable};
        mask = 32'h1;
      end else if (addr == A_OPEN_TMO) begin
        value = {16'b0, open_timeout};
        mask = 32'hFFFF;
      end else if (addr == A_CLOSE_TMO) begin
        value = {16'b0, close_timeout};
        mask = 32'hFFFF;
      end else if (addr == A_RANK_STATUS) begin
        value = {31'b0, ranking};
        mask = ranking ? 32'h0 : 32'h1;
      end else if (miss_uncertain && (addr == A_MISS_PHY || addr == A_MISS_HI || addr == A_MISS_LO)) begin
        mask = '0;
      end else if (addr == A_MISS_PHY) begin
        value = {miss_seen, 27'b0, 4'(miss_phy)};
        mask = miss_seen ? 32'h8000_000F : 32'h8000_0000;
      end else if (addr == A_MISS_HI) begin
        value = miss_address[63:32];
        mask = miss_seen ? '1 : '0;
      end else if (addr == A_MISS_LO) begin
        value = miss_address[31:0];
        mask = miss_seen ? '1 : '0;
      end else if (addr >= 10'h008 && addr <= 10'h00B) begin
        index = 16 + (addr[1] ? 1 : 0);
        value = addr[0] ? address[index][31:0] : address[index][63:32];
      end else if (addr >= A_ID_BASE && addr < A_ID_BASE + 4 * IDS) begin
        index = (addr - A_ID_BASE) / 4;
        case (addr[1:0])
          2'd0: value = address[index][63:32];
          2'd1: value = address[index][31:0];
          2'd2: begin
            value = {29'b0, id_mask[index], id_valid[index]};
            mask = 32'h7;
          end
          default: begin
            value = 32'(rank_of(index));
            mask = ranking ? 32'h0 : 32'h1F;
          end
        endcase
      end else if (addr >= A_PHY_BASE && addr < A_PHY_BASE + 4 * PHYS) begin
        index = (addr - A_PHY_BASE) / 4;
        case (addr[1:0])
          2'd0: begin
            value = {16'b0, 4'(phy_context[index]), 3'b0, phy_context[index] >= 0, 8'b0};
            mask = phy_context[index] >= 0 ? 32'hF100 : 32'h0100;
          end
          2'd1: begin
            value = 32'(phy_opens[index] & 16'hFFFF);
            mask = 32'hFFFF;
          end
          2'd2: begin
            value = 32'(phy_rejects[index] & 16'hFFFF);
            mask = 32'hFFFF;
          end
          default: begin
            value = 32'(phy_errors[index] & 16'hFFFF);
            mask = errors_uncertain[index] ? 32'h0 : 32'hFFFF;
          end
        endcase
      end else if (addr >= A_CTX_BASE && addr < A_CTX_BASE + CONTEXTS) begin
        index = addr - A_CTX_BASE;
        value = {14'b0, 10'(expected[index].size()), 4'(id[index]), 1'b0, status[index]};
        mask = shows_id(index) ? 32'h3_FFF7 : 32'h3_FF07;
      end
    endfunction

    function bit read_only(bit [9:0] addr);
      bit low;
      if (address_position(addr, low) >= 0)
        return 1'b0;
      if (addr == A_CONTROL || addr == A_OPEN_TMO || addr == A_CLOSE_TMO)
        return 1'b0;
      if (addr >= A_ID_BASE && addr < A_ID_BASE + 4 * IDS && addr[1:0] == 2'd2)
        return 1'b0;
      return 1'b1;
    endfunction

    // contexts

    function bit shows_id(int c);
      return status[c] == S_CONNECTED || status[c] == S_CLOSING || status[c] == S_DRAINING;
    endfunction

    function bit is_idle_code(bit [2:0] code);
      return code == S_IDLE || code == S_REJECTED || code == S_BROKEN;
    endfunction

    // a context freed this recently may not look free to the block yet
    function bit settling();
      for (int c = 0; c < CONTEXTS; c++)
        if (now - freed_cycle[c] < 16)
          return 1'b1;
      return 1'b0;
    endfunction

    function bit context_free(int c);
      return is_idle_code(status[c]) && expected[c].size() == 0;
    endfunction

    // an inbound OPEN's own checks, before the context is looked for
    function int frame_reason(int p, open_frame_t open);
      if (open.protocol != 3'd1)
        return R_PROTOCOL;
      if (open.rate != 4'd8 && open.rate != 4'd9)
        return R_RATE;
      if (open.destination != address[16 + p / 4])
        return R_DESTINATION;
      return ACCEPTED;
    endfunction

    function bit permitted(int p, int entry);
      return entry >= 0 && id_mask[entry][p / 4];
    endfunction

    function bit [26:0] inbound_key(int p, open_frame_t open, int entry);
      bit [15:0] field;
      field = open.blocked != 0 ? {open.blocked, 8'h00} : open.wait_time;
      return {open.blocked != 0, field, 5'(entry >= 0 ? rank_of(entry) : 0), 5'(31 - p)};
    endfunction

    // OPENs whose EOAF was on phy_rx in one cycle, answered together
    function void resolve_inbound(bit present [PHYS], open_frame_t opens [PHYS], output answer_t answers [PHYS]);
      int order [$];
      int free_contexts [$];
      int next_free;
      int misses;
      int entry [PHYS];
      for (int p = 0; p < PHYS; p++) begin
        answers[p].reason = -1;
        answers[p].assigned = -1;
        entry[p] = -1;
        if (present[p]) begin
          entry[p] = lookup_of(p, opens[p].source);
          answers[p].reason = frame_reason(p, opens[p]);
          if (answers[p].reason == ACCEPTED && !permitted(p, entry[p]))
            answers[p].reason = R_NOT_PERMITTED;
          else if (answers[p].reason == ACCEPTED && !open_enable)
            answers[p].reason = R_RETRY;

          // the entry took another address after the lookup
          else if (answers[p].reason == ACCEPTED && address[entry[p]] != opens[p].source)
            answers[p].reason = R_RETRY;
          if (answers[p].reason == ACCEPTED)
            order.push_back(p);
          phy_lookup[p] = -2;
        end
      end

      // key order, larger first
      for (int i = 1; i < order.size(); i++)
        for (int j = i; j > 0 && inbound_key(order[j], opens[order[j]], entry[order[j]])
                                 > inbound_key(order[j - 1], opens[order[j - 1]], entry[order[j - 1]]); j--) begin
          int swap = order[j];
          order[j] = order[j - 1];
          order[j - 1] = swap;
        end
      for (int c = 0; c < CONTEXTS; c++)
        if (context_free(c))
          free_contexts.push_back(c);
      next_free = 0;
      foreach (order[k]) begin
        if (next_free < free_contexts.size()) begin
          answers[order[k]].assigned = free_contexts[next_free];
          next_free++;
        end else begin
          answers[order[k]].reason = R_RETRY;
        end
      end

      misses = 0;
      for (int p = 0; p < PHYS; p++)
        if (present[p] && entry[p] < 0)
          misses++;
      for (int p = 0; p < PHYS; p++) begin
        if (!present[p])
          continue;
        phy_opens[p]++;
        if (answers[p].reason != ACCEPTED)
          phy_rejects[p]++;
        note_lookup(p, opens[p], entry[p]);
        if (answers[p].reason == ACCEPTED)
          bind_phy(p, answers[p].assigned, entry[p]);
      end
      if (misses > 1)
        miss_uncertain = 1'b1;
    endfunction

    // A miss is recorded for certain only when the OPEN passed its own checks.
    function void note_lookup(int p, open_frame_t open, int entry);
      if (entry >= 0)
        return;
      if (frame_reason(p, open) == ACCEPTED) begin
        miss_seen = 1'b1;
        miss_uncertain = 1'b0;
        miss_phy = p;
        miss_address = open.source;
      end else begin
        miss_uncertain = 1'b1;
      end
    endfunction

    function void bind_phy(int p, int c, int initiator);
      prior_status[c] = status[c];
      phy_context[p] = c;
      context_phy[c] = p;
      status[c] = S_CONNECTED;
      id[c] = initiator;
      phy_in_frame[p] = 1'b0;
    endfunction

    // the block did not accept as predicted, so the binding is taken back
    function void undo_bind(int p);
      int c = phy_context[p];
      if (c < 0)
        return;
      status[c] = prior_status[c];
      context_phy[c] = -1;
      phy_context[p] = -1;
    endfunction

    // A lone OPEN, with the table in use or with the address being ranked, and no effect on the
    // model. An OPEN that hits the entry being ranked can also meet the switch after its lookup.
    function void predict_single(int p, open_frame_t open, bit use_new, output int reason, output int assigned,
                                 output bit stale);
      bit [63:0] saved;
      int entry;
      saved = address[ranking_position];
      stale = ranking && !use_new && lookup(open.source) == ranking_position;
      if (use_new && ranking)
        address[ranking_position] = ranking_address;
      entry = lookup(open.source);
      assigned = -1;
      reason = frame_reason(p, open);
      if (reason == ACCEPTED && !permitted(p, entry))
        reason = R_NOT_PERMITTED;
      else if (reason == ACCEPTED && !open_enable)
        reason = R_RETRY;
      if (reason == ACCEPTED) begin
        for (int c = CONTEXTS - 1; c >= 0; c--)
          if (context_free(c))
            assigned = c;
        if (assigned < 0)
          reason = R_RETRY;
      end
      address[ranking_position] = saved;
    endfunction

    // the effect of an answer chosen by predict_single
    function void apply_answer(int p, open_frame_t open, bit use_new, int reason, int assigned);
      bit [63:0] saved;
      int entry;
      saved = address[ranking_position];
      if (use_new && ranking)
        address[ranking_position] = ranking_address;
      entry = lookup(open.source);
      phy_opens[p]++;
      if (reason != ACCEPTED)
        phy_rejects[p]++;
      note_lookup(p, open, entry);
      if (reason == ACCEPTED)
        bind_phy(p, assigned, entry);
      address[ranking_position] = saved;
    endfunction

    // a BREAK took the place of the answer, so the block counts nothing
    function void answer_replaced(int p, bit rejected);
      phy_opens[p]--;
      if (rejected)
        phy_rejects[p]--;
    endfunction

    // outbound opens

    function void open_taken(int c, int initiator, int cycle);
      open_id[c] = initiator;
      open_cycle[c] = cycle;
      if (!id_valid[initiator] || id_mask[initiator] == 2'b00)
        status[c] = S_REJECTED;
      else
        status[c] = S_OPENING;
    endfunction

    function bit [26:0] outbound_key(int c, int port, int cycle);
      int wait_time = (cycle - open_cycle[c]) / CYCLES_PER_US;
      if (wait_time > 16'h7FFF)
        wait_time = 16'h7FFF;
      return {1'b0, 16'(wait_time), 5'(rank_of(16 + port)), 5'(31 - (8 + c))};
    endfunction

    // While an entry is ranked, a destination read can be served on either side of the switch.
    function bit destination_in_use(int entry, bit [63:0] destination);
      if (address[entry] == destination)
        return 1'b1;
      return ranking && ranking_position == entry && ranking_address == destination;
    endfunction

    // the context whose request a new outbound OPEN on phy p serves
    function int outbound_owner(int p, bit [63:0] destination, int cycle);
      int best = -1;
      for (int c = 0; c < CONTEXTS; c++) begin
        if (status[c] != S_OPENING || context_phy[c] >= 0)
          continue;
        if (!destination_in_use(open_id[c], destination) || !id_mask[open_id[c]][p / 4])
          continue;
        if (best < 0 || outbound_key(c, p / 4, cycle) > outbound_key(best, p / 4, cycle))
          best = c;
      end
      return best;
    endfunction

    function void outbound_granted(int p, int c);
      phy_context[p] = c;
      context_phy[c] = p;
    endfunction

    function void outbound_withdrawn(int p);
      int c = phy_context[p];
      if (c >= 0)
        context_phy[c] = -1;
      phy_context[p] = -1;
    endfunction

    function void outbound_accepted(int p);
      int c = phy_context[p];
      if (c < 0)
        return;
      status[c] = S_CONNECTED;
      id[c] = open_id[c];
      phy_in_frame[p] = 1'b0;
    endfunction

    function void outbound_rejected(int p);
      int c = phy_context[p];
      if (c < 0)
        return;
      status[c] = S_REJECTED;
      context_phy[c] = -1;
      phy_context[p] = -1;
    endfunction

    // receive frames

    function void frame_start(int p);
      phy_in_frame[p] = 1'b1;
      phy_frame_length[p] = 0;
    endfunction

    function void frame_dword(int p, bit [31:0] data, int cycle);
      int c = phy_context[p];
      rx_entry_t entry;
      if (c < 0 || !phy_in_frame[p])
        return;

      // a frame longer than the largest is cut at its last legal dword
      if (phy_frame_length[p] >= LARGEST_FRAME) begin
        if (phy_frame_length[p] == LARGEST_FRAME) begin
          expected[c][$].settled = 1'b1;
          expected[c][$].last = 1'b1;
          expected[c][$].error = 1'b1;
        end
        phy_frame_length[p]++;
        return;
      end
      if (phy_frame_length[p] > 0) begin
        expected[c][$].settled = 1'b1;
        expected[c][$].successor_next = expected[c][$].sent_cycle == cycle - 1;
      end
      entry.data = data;
      entry.last = 1'b0;
      entry.error = 1'b0;
      entry.settled = 1'b0;
      entry.sent_cycle = cycle;
      entry.successor_next = 1'b0;
      entry.no_backlog = expected[c].size() == 0 || expected[c][0].sent_cycle >= cycle - 8;
      entry.id = id[c];
      expected[c].push_back(entry);
      phy_frame_length[p]++;
    endfunction

    function void frame_end(int p, bit error);
      int c = phy_context[p];
      if (c < 0 || !phy_in_frame[p])
        return;
      phy_in_frame[p] = 1'b0;
      if (phy_frame_length[p] == 0)
        return;
      if (phy_frame_length[p] > LARGEST_FRAME)
        return;
      expected[c][$].settled = 1'b1;
      expected[c][$].last = 1'b1;
      expected[c][$].error = error;
    endfunction

    // BREAK, link loss or a timeout ends the connection on phy p
    function void connection_broken(int p);
      int c = phy_context[p];
      if (c < 0)
        return;
      if (phy_in_frame[p] && phy_frame_length[p] > 0 && phy_frame_length[p] <= LARGEST_FRAME) begin
        expected[c][$].settled = 1'b1;
        expected[c][$].last = 1'b1;
        expected[c][$].error = 1'b1;
      end
      finish(p, S_BROKEN);
    endfunction

    function void connection_closed(int p);
      if (phy_context[p] >= 0)
        finish(p, S_IDLE);
    endfunction

    function void finish(int p, bit [2:0] code);
      int c = phy_context[p];
      phy_in_frame[p] = 1'b0;
      phy_context[p] = -1;
      context_phy[c] = -1;
      end_status[c] = code;
      status[c] = expected[c].size() != 0 ? S_DRAINING : code;
      if (status[c] != S_DRAINING)
        freed_cycle[c] = now;
    endfunction

    // a dword taken on tp_rx; returns an empty string when it is the expected one
    function string take(int c, bit [31:0] data, bit last, bit error, int conn_id, int cycle, output int latency, output bit timed, output int sent);
      rx_entry_t entry;
      latency = 0;
      timed = 1'b0;
      sent = 0;
      if (expected[c].size() == 0)
        return $sformatf("unexpected dword %h last %0d error %0d", data, last, error);
      entry = expected[c][0];
      if (!entry.settled)
        return $sformatf("dword %h delivered before the next dword or the end of its frame reached the block", data);
      void'(expected[c].pop_front());
      latency = cycle - entry.sent_cycle;
      timed = entry.successor_next && entry.no_backlog;
      sent = entry.sent_cycle;
      if (status[c] == S_DRAINING && expected[c].size() == 0) begin
        status[c] = end_status[c];
        freed_cycle[c] = now;
      end
      if (data != entry.data || last != entry.last || error != entry.error)
        return $sformatf("dword %h last %0d error %0d, expected %h last %0d error %0d",
                         data, last, error, entry.data, entry.last, entry.error);
      if (conn_id != entry.id)
        return $sformatf("dword %h delivered under ID %0d, expected %0d", data, conn_id, entry.id);
      return "";
    endfunction

    function int pending_dwords(int c);
      return expected[c].size();
    endfunction

  endclass

endpackage
