// We register the phy receive stream, decode its primitives and parse OPEN address frames,
// and an inbound OPEN raises a request to the arbiter whose answer goes out exactly seven
// cycles after EOAF. A granted context's OPEN is sent from here, crossing OPENs are settled
// by the SAS rule, and the connection runs frames both ways with RRDY credit, ACK and NAK,
// DONE and CLOSE, BREAK, timeouts and link loss. Received frame dwords leave on the receive
// lane, and transmit dwords arrive on the transmit lane into a queue of eight.
module scm_conn_engine
  import scm_pkg::*;
#(
  // Kept for the instance list of the top level, the engines are identical.
  /* verilator lint_off UNUSEDPARAM */
  parameter int PHY_INDEX = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // phy receive
  input  logic [31:0]       phy_rx_dword,
  input  logic [3:0]        phy_rx_kchar,
  input  logic              phy_rx_valid,
  input  logic              phy_rx_error,
  input  logic              phy_link_up,

  // phy transmit
  output logic [31:0]       phy_tx_dword,
  output logic [3:0]        phy_tx_kchar,
  output logic              phy_tx_valid,
  input  logic              phy_tx_ready,

  // configuration
  input  logic [63:0]       port_addr,
  input  logic [15:0]       open_timeout_us,
  input  logic [15:0]       close_timeout_us,
  input  logic              us_tick,

  // ID table lookup and address read
  output logic              lookup_req,
  output logic [63:0]       lookup_addr,
  input  logic              lookup_ack,
  output logic              addr_read_req,
  output logic [3:0]        addr_read_index,
  input  logic              addr_read_ack,
  input  logic [63:0]       addr_read_data,

  // inbound request and its answer
  output logic              in_req,
  output logic [15:0]       in_req_awt,
  output logic [7:0]        in_req_blocked,
  output logic [2:0]        in_req_reject,
  input  logic              in_grant,
  input  logic              in_reject,
  input  logic [2:0]        in_reject_reason,

  // outbound grant
  input  logic              out_grant,
  input  logic [3:0]        out_grant_id,
  input  logic [15:0]       out_grant_awt,

  // binding
  output logic              avail,
  output logic              connected,
  output logic              release_pulse,
  output logic [1:0]        release_kind,
  input  logic              rrdy_req,
  input  logic              close_req,
  output logic              tx_pop,

  // lanes
  output logic [LANE_W-1:0] rx_lane,
  input  logic [LANE_W-1:0] tx_lane,

  // status and counter events
  output logic [3:0]        state,
  output logic              ev_open,
  output logic              ev_reject,
  output logic [2:0]        ev_error_count
);

  localparam logic [31:0] OPEN_DWORD0 = 32'h1109_FFFF;
  localparam logic [8:0] FRAME_LIMIT = 9'(MAX_FRAME);
  localparam int QUEUE_AW = $clog2(TX_QUEUE_DEPTH);
  localparam logic [9:0] BREAK_TIMEOUT_US = 10'd1000;

  typedef enum logic [3:0] {
    S_DOWN       = 4'd0,
    S_IDLE       = 4'd1,
    S_ANSWER     = 4'd2,
    S_FETCH      = 4'd3,
    S_SEND_OPEN  = 4'd4,
    S_OPEN_WAIT  = 4'd5,
    S_CONNECTED  = 4'd6,
    S_CLOSING    = 4'd7,
    S_RELEASE    = 4'd8,
    S_BREAK_WAIT = 4'd9
  } engine_state_t;

  typedef enum logic [1:0] {
    TXF_IDLE = 2'd0,
    TXF_DATA = 2'd1,
    TXF_EOF  = 2'd2
  } tx_frame_t;

  typedef enum logic [3:0] {
    SEL_NONE   = 4'd0,
    SEL_BREAK  = 4'd1,
    SEL_ANSWER = 4'd2,
    SEL_ACK    = 4'd3,
    SEL_RRDY   = 4'd4,
    SEL_CLOSE  = 4'd5,
    SEL_DONE   = 4'd6,
    SEL_OPEN   = 4'd7,
    SEL_SOF    = 4'd8,
    SEL_DATA   = 4'd9,
    SEL_EOF    = 4'd10
  } tx_source_t;

  engine_state_t state_q;
  engine_state_t state_d;

  // input register
  logic        rx_valid_q;
  logic [31:0] rx_dword_q;
  logic [3:0]  rx_kchar_q;
  logic        rx_error_q;
  logic        link_up_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid_q <= 1'b0;
    end else begin
      rx_valid_q <= phy_rx_valid;
    end
  end

  // The link status keeps sampling during reset, so the first cycle after reset sees it.
  always_ff @(posedge clk) begin
    rx_dword_q <= phy_rx_dword;
    rx_kchar_q <= phy_rx_kchar;
    rx_error_q <= phy_rx_error;
    link_up_q <= phy_link_up;
  end

  // primitive decode
  logic       rx_live;
  logic       rx_control;
  logic       rx_k28;
  logic [7:0] rx_code;
  logic       rx_known;
  logic       rx_data;
  logic       rx_prim;
  logic       rx_unknown;
  logic       rx_sof;
  logic       rx_eof;
  logic       rx_soaf;
  logic       rx_eoaf;
  logic       rx_accept;
  logic       rx_reject;
  logic       rx_rrdy;
  logic       rx_done;
  logic       rx_close;
  logic       rx_break;

  assign rx_live = rx_valid_q & link_up_q;
  assign rx_control = |rx_kchar_q;
  assign rx_k28 = (rx_kchar_q == KCHAR_PRIM) & (rx_dword_q[31:24] == K28_5);
  assign rx_code = rx_dword_q[23:16];
  assign rx_known = rx_k28 & (rx_code >= PRIM_SOF) & (rx_code <= PRIM_BREAK);
  assign rx_data = rx_live & ~rx_control;
  assign rx_prim = rx_live & rx_known;
  assign rx_unknown = rx_live & rx_control & ~rx_known;
  assign rx_sof = rx_prim & (rx_code == PRIM_SOF);
  assign rx_eof = rx_prim & (rx_code == PRIM_EOF);
  assign rx_soaf = rx_prim & (rx_code == PRIM_SOAF);
  assign rx_eoaf = rx_prim & (rx_code == PRIM_EOAF);
  assign rx_accept = rx_prim & (rx_code == PRIM_OPEN_ACCEPT);
  assign rx_reject = rx_prim & (rx_code == PRIM_OPEN_REJECT);
  assign rx_rrdy = rx_prim & (rx_code == PRIM_RRDY);
  assign rx_done = rx_prim & (rx_code == PRIM_DONE);
  assign rx_close = rx_prim & (rx_code == PRIM_CLOSE);
  assign rx_break = rx_prim & (rx_code == PRIM_BREAK);

  // phase of the engine
  logic conn;
  logic bound;
  logic done_received;
  logic close_sent;
  logic close_received;
  logic break_own;
  logic break_wait;

  assign conn = (state_q == S_CONNECTED) | (state_q == S_CLOSING);
  assign bound = conn | (state_q == S_ANSWER) | (state_q == S_FETCH) | (state_q == S_SEND_OPEN) | (state_q == S_OPEN_WAIT);

  // address frame parser
  logic       parse_enable;
  logic       af_active;
  logic       af_active_d;
  logic [3:0] af_count;
  logic       af_start;
  logic       af_data;
  logic       af_good;
  logic       af_discard;
  logic       parser_clk;

  logic [31:0] port_half;
  logic        half_equal;
  logic        half_greater;

  logic        type_ok_q;
  logic [2:0]  reason_q;
  logic        high_equal_q;
  logic        source_high_greater_q;
  logic        source_greater_q;
  logic [15:0] awt_q;
  logic [7:0]  blocked_q;
  logic        awt_greater_q;
  logic        awt_equal_q;
  logic [15:0] our_awt;

  // The peer may open again right after its CLOSE or BREAK, before we are back in idle.
  // S_DOWN with the link up is the first cycle of link up, and an OPEN may start in it.
  assign parse_enable = ((state_q == S_DOWN) & link_up_q) | (state_q == S_IDLE) | (state_q == S_FETCH) | (state_q == S_SEND_OPEN) | (state_q == S_OPEN_WAIT) | (state_q == S_RELEASE) | ((state_q == S_CLOSING) & close_received);
  assign af_start = rx_soaf & parse_enable;
  assign af_data = af_active & rx_data;
  assign af_good = af_active & rx_eoaf & ~rx_error_q & (af_count == 4'd8) & type_ok_q;
  assign af_discard = af_active & rx_prim & ~af_good;

  // Any primitive ends a frame, and a second SOAF starts a new one.
  always_comb begin
    af_active_d = af_active;
    if (!link_up_q | break_own | break_wait) begin
      af_active_d = 1'b0;
    end else if (af_start) begin
      af_active_d = 1'b1;
    end else if (rx_prim) begin
      af_active_d = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      af_active <= 1'b0;
      af_count <= 4'd0;
    end else begin
      af_active <= af_active_d;
      if (af_start) begin
        af_count <= 4'd0;
      end else if (af_data & (af_count != 4'd9)) begin
        af_count <= af_count + 4'd1;
      end
    end
  end

  scm_clock_gate u_parser_gate (
    .clk         (clk),
    .enable      (af_active),
    .test_enable (scan_en),
    .gated_clk   (parser_clk)
  );

  // Dwords 1 to 4 alternate between the high and the low half of the port address, so
  // one comparator serves the destination check and the crossing compare.
  assign port_half = af_count[0] ? port_addr[63:32] : port_addr[31:0];
  assign half_equal = rx_dword_q == port_half;
  assign half_greater = rx_dword_q > port_half;

  // frame fields
  always_ff @(posedge parser_clk) begin
    if (af_data & (af_count == 4'd0)) begin
      type_ok_q <= rx_dword_q[27:24] == 4'd1;
    end
    if (af_data & af_count[0]) begin
      high_equal_q <= half_equal;
    end
    if (af_data & (af_count == 4'd3)) begin
      source_high_greater_q <= half_greater;
    end
    if (af_data & (af_count == 4'd4)) begin
      source_greater_q <= source_high_greater_q | (high_equal_q & half_greater);
    end
    if (af_data & (af_count == 4'd5)) begin
      awt_greater_q <= rx_dword_q[15:0] > our_awt;
      awt_equal_q <= rx_dword_q[15:0] == our_awt;
    end
  end

  // request fields, reset because they reach the arbiter every cycle
  always_ff @(posedge parser_clk or negedge rst_n) begin
    if (!rst_n) begin
      reason_q <= REJ_NONE;
      blocked_q <= 8'h00;
      awt_q <= 16'h0000;
    end else begin
      if (af_data & (af_count == 4'd0)) begin
        if (rx_dword_q[30:28] != 3'd1) begin
          reason_q <= REJ_PROTOCOL;
        end else if (rx_dword_q[19:17] != 3'b100) begin
          reason_q <= REJ_RATE;
        end else begin
          reason_q <= REJ_NONE;
        end
      end
      if (af_data & (af_count == 4'd2) & (reason_q == REJ_NONE) & ~(high_equal_q & half_equal)) begin
        reason_q <= REJ_DESTINATION;
      end
      if (af_data & (af_count == 4'd5)) begin
        blocked_q <= rx_dword_q[23:16];
        awt_q <= rx_dword_q[15:0];
      end
    end
  end

  assign in_req_awt = awt_q;
  assign in_req_blocked = blocked_q;
  assign in_req_reject = reason_q;

  // outbound grant and withdrawal
  logic [3:0] frame_index;
  logic       grant_take;
  logic       withdraw_soaf;
  logic       crossing;
  logic       theirs_wins;
  logic       withdraw_cross;
  logic       in_req_d;

  assign grant_take = out_grant & (state_q == S_IDLE) & link_up_q & ~af_active & ~rx_soaf;
  assign withdraw_soaf = rx_soaf & ((state_q == S_FETCH) | ((state_q == S_SEND_OPEN) & (frame_index == 4'd0)));
  assign crossing = ((state_q == S_SEND_OPEN) & (frame_index != 4'd0)) | (state_q == S_OPEN_WAIT);
  assign theirs_wins = awt_greater_q | (awt_equal_q & source_greater_q);
  assign withdraw_cross = af_good & crossing & theirs_wins;
  assign in_req_d = af_good & ((state_q == S_IDLE) | (crossing & theirs_wins));

  always_ff @(posedge clk) begin
    if (grant_take) begin
      our_awt <= out_grant_awt;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_read_index <= 4'd0;
    end else if (grant_take) begin
      addr_read_index <= out_grant_id;
    end
  end

  // source address and destination register
  logic capture_high;
  logic capture_low;
  logic lookup_busy;
  logic dest_valid;
  logic need_dest;
  logic read_load;

  assign capture_high = af_data & (af_count == 4'd3);
  assign capture_low = af_data & (af_count == 4'd4);
  assign lookup_busy = lookup_req | (af_active & (af_count == 4'd4));
  assign need_dest = ~dest_valid & ((state_q == S_FETCH) | ((state_q == S_SEND_OPEN) & (frame_index < 4'd4)));
  assign read_load = need_dest & addr_read_req & addr_read_ack & ~lookup_busy & ~capture_high;

  // An inbound source address overwrites our destination during a crossing, so a
  // destination not yet sent is read again once the lookup is done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_addr <= 64'd0;
    end else begin
      if (capture_high) begin
        lookup_addr[63:32] <= rx_dword_q;
      end
      if (capture_low) begin
        lookup_addr[31:0] <= rx_dword_q;
      end
      if (read_load) begin
        lookup_addr <= addr_read_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_req <= 1'b0;
      addr_read_req <= 1'b0;
      dest_valid <= 1'b0;
    end else begin
      lookup_req <= capture_low | (lookup_req & ~lookup_ack);
      if (addr_read_req) begin
        addr_read_req <= need_dest & ~addr_read_ack & ~withdraw_soaf;
      end else begin
        addr_read_req <= need_dest & ~lookup_busy & ~withdraw_soaf;
      end
      if (grant_take | capture_high) begin
        dest_valid <= 1'b0;
      end else if (read_load) begin
        dest_valid <= 1'b1;
      end
    end
  end

  // microsecond timer for the open and close timeouts
  logic [15:0] timer;
  logic        timer_expire;
  logic        open_timeout;
  logic        close_timeout;
  logic        eoaf_sent;
  logic        done_sent;

  assign timer_expire = (timer == 16'd0) & us_tick;
  assign open_timeout = (state_q == S_OPEN_WAIT) & timer_expire;
  assign close_timeout = (state_q == S_CLOSING) & ~close_received & timer_expire;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer <= 16'd0;
    end else if (eoaf_sent) begin
      timer <= open_timeout_us;
    end else if (done_sent) begin
      timer <= close_timeout_us;
    end else if (us_tick & (timer != 16'd0)) begin
      timer <= timer - 16'd1;
    end
  end

  // wait for the answer to our own BREAK
  logic [9:0] break_timer;
  logic       break_end;

  assign break_end = break_wait & (rx_break | (us_tick & (break_timer == 10'd0)));

  // The wait starts when our BREAK is queued, so a BREAK received while ours is still held
  // by phy_tx_ready is taken as the answer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      break_wait <= 1'b1;
      break_timer <= BREAK_TIMEOUT_US;
    end else begin
      if (!link_up_q) begin
        break_wait <= 1'b0;
      end else if (break_own) begin
        break_wait <= 1'b1;
      end else if (break_end) begin
        break_wait <= 1'b0;
      end
      if (break_own) begin
        break_timer <= BREAK_TIMEOUT_US;
      end else if (break_wait & us_tick & (break_timer != 10'd0)) begin
        break_timer <= break_timer - 10'd1;
      end
    end
  end

  // receive frames
  logic       rx_in_frame;
  logic       rx_first_next;
  logic       rx_over;
  logic [8:0] rx_count;
  logic [1:0] credit_given;
  logic       frame_sof;
  logic       sof_error;
  logic       close_error;
  logic       protocol_error;
  logic       frame_dword;
  logic       frame_forward;
  logic       frame_eof;
  logic       abort_word;
  logic       close_complete;
  logic       conn_end;

  assign frame_sof = conn & rx_sof;
  assign sof_error = frame_sof & (rx_in_frame | (credit_given == 2'd0));
  assign close_error = conn & rx_close & ~((state_q == S_CLOSING) & done_received);
  assign protocol_error = sof_error | close_error;
  assign frame_dword = conn & rx_data & rx_in_frame;
  assign frame_forward = frame_dword & (rx_count != FRAME_LIMIT);
  assign frame_eof = conn & rx_eof & rx_in_frame;
  assign abort_word = conn_end & rx_in_frame;
  assign close_complete = (state_q == S_CLOSING) & close_sent & (close_received | rx_close);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_in_frame <= 1'b0;
      rx_first_next <= 1'b0;
      rx_over <= 1'b0;
      rx_count <= 9'd0;
    end else begin
      if (~conn | conn_end) begin
        rx_in_frame <= 1'b0;
      end else if (frame_sof) begin
        rx_in_frame <= 1'b1;
      end else if (frame_eof) begin
        rx_in_frame <= 1'b0;
      end
      if (frame_sof) begin
        rx_first_next <= 1'b1;
        rx_over <= 1'b0;
        rx_count <= 9'd0;
      end else if (frame_forward) begin
        rx_first_next <= 1'b0;
        rx_count <= rx_count + 9'd1;
      end else if (frame_dword) begin
        rx_over <= 1'b1;
      end
    end
  end

  // receive lane
  // An empty frame still sends its end word, so the context counts the RRDY it used.
  logic       lane_valid;
  logic [3:0] lane_control;
  logic [31:0] lane_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_control <= 4'd0;
    end else begin
      lane_valid <= abort_word | (~conn_end & (frame_forward | frame_eof));
      lane_control[LANE_FIRST] <= ~conn_end & frame_forward & rx_first_next;
      lane_control[LANE_END] <= ~conn_end & frame_eof;
      lane_control[LANE_ERROR] <= ~conn_end & frame_eof & (rx_error_q | rx_over);
      lane_control[LANE_ABORT] <= abort_word;
    end
  end

  always_ff @(posedge clk) begin
    lane_data <= rx_dword_q;
  end

  assign rx_lane = {lane_valid, lane_control, lane_data};

  // ACK and NAK owed, oldest in bit 0
  logic [1:0] ack_count;
  logic [2:0] nak_bits;
  logic       ack_push;
  logic       ack_sent;
  logic [1:0] ack_count_popped;
  logic [2:0] nak_bits_popped;

  assign ack_push = frame_eof & ~conn_end;
  assign ack_count_popped = ack_count - {1'b0, ack_sent};
  assign nak_bits_popped = ack_sent ? {1'b0, nak_bits[2:1]} : nak_bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_count <= 2'd0;
      nak_bits <= 3'd0;
    end else if (!conn) begin
      ack_count <= 2'd0;
    end else begin
      nak_bits <= nak_bits_popped;
      if (ack_push & (ack_count_popped != 2'd3)) begin
        nak_bits[ack_count_popped] <= rx_error_q;
        ack_count <= ack_count_popped + 2'd1;
      end else begin
        ack_count <= ack_count_popped;
      end
    end
  end

  // RRDY owed to the peer and credit in both directions
  logic [1:0] rrdy_count;
  logic [3:0] credit_received;
  logic       rrdy_sent;
  logic       sof_sent;
  logic       rrdy_open;

  // An RRDY still owed once our CLOSE has gone is dropped, and the count clears on release.
  // The gate comes from flops alone to keep it off the phy_tx_ready path.
  assign rrdy_open = conn & ~close_sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rrdy_count <= 2'd0;
      credit_given <= 2'd0;
      credit_received <= 4'd0;
    end else if (!bound) begin
      rrdy_count <= 2'd0;
      credit_given <= 2'd0;
      credit_received <= 4'd0;
    end else begin
      if (rrdy_req & ~rrdy_sent & (rrdy_count != 2'd3)) begin
        rrdy_count <= rrdy_count + 2'd1;
      end else if (~rrdy_req & rrdy_sent) begin
        rrdy_count <= rrdy_count - 2'd1;
      end
      if (rrdy_sent & ~(frame_sof & ~sof_error) & (credit_given != 2'd3)) begin
        credit_given <= credit_given + 2'd1;
      end else if (~rrdy_sent & frame_sof & ~sof_error) begin
        credit_given <= credit_given - 2'd1;
      end
      if (conn & rx_rrdy & ~sof_sent & (credit_received != 4'd15)) begin
        credit_received <= credit_received + 4'd1;
      end else if (~(conn & rx_rrdy) & sof_sent) begin
        credit_received <= credit_received - 4'd1;
      end
    end
  end

  // close handshake
  logic close_req_q;
  logic close_sent_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_req_q <= 1'b0;
      done_received <= 1'b0;
      close_sent <= 1'b0;
      close_received <= 1'b0;
    end else begin
      close_req_q <= close_req;
      if (!conn) begin
        done_received <= 1'b0;
        close_sent <= 1'b0;
        close_received <= 1'b0;
      end else begin
        if (rx_done) begin
          done_received <= 1'b1;
        end
        if (close_sent_now) begin
          close_sent <= 1'b1;
        end
        if (rx_close & ~close_error) begin
          close_received <= 1'b1;
        end
      end
    end
  end

  // transmit queue
  logic [31:0]         queue_data [TX_QUEUE_DEPTH];
  logic                queue_last [TX_QUEUE_DEPTH];
  logic [QUEUE_AW-1:0] write_pointer;
  logic [QUEUE_AW-1:0] read_pointer;
  logic [QUEUE_AW:0]   queue_count;
  logic                queue_empty;
  logic                queue_push;
  logic                data_sent;
  logic [31:0]         head_data;
  logic                head_last;

  assign queue_empty = queue_count == '0;
  assign queue_push = tx_lane[LANE_W-1] & bound;
  assign head_data = queue_data[read_pointer];
  assign head_last = queue_last[read_pointer];

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_data[write_pointer] <= tx_lane[31:0];
      queue_last[write_pointer] <= tx_lane[32 + TXL_LAST];
    end
  end

  // A context restarts with a full credit at every binding, so the queue is emptied
  // between connections without pops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else if (!bound) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (data_sent) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (queue_push & ~data_sent) begin
        queue_count <= queue_count + 1'b1;
      end else if (~queue_push & data_sent) begin
        queue_count <= queue_count - 1'b1;
      end
    end
  end

  // transmit framing
  tx_frame_t tx_frame;
  logic      eof_sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_frame <= TXF_IDLE;
    end else if (!conn) begin
      tx_frame <= TXF_IDLE;
    end else if (sof_sent) begin
      tx_frame <= TXF_DATA;
    end else if (data_sent & head_last) begin
      tx_frame <= TXF_EOF;
    end else if (eof_sent) begin
      tx_frame <= TXF_IDLE;
    end
  end

  // answer of an inbound OPEN
  logic       ans_pending;
  logic       ans_reject;
  logic [2:0] ans_reason;
  logic       ans_cancel;
  logic       ans_cancel_now;
  logic       ans_arrive;
  logic       answer_sent;

  assign ans_arrive = (state_q == S_ANSWER) & (in_grant | in_reject);
  assign ans_cancel_now = ans_cancel | ~link_up_q | rx_break;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ans_pending <= 1'b0;
      ans_reject <= 1'b0;
      ans_reason <= REJ_NONE;
      ans_cancel <= 1'b0;
    end else begin
      ans_pending <= (state_d == S_ANSWER) & (ans_pending | (ans_arrive & ~ans_cancel_now));
      ans_cancel <= (state_d == S_ANSWER) & ans_cancel_now;
      if (ans_arrive) begin
        ans_reject <= in_reject;
        ans_reason <= in_reject ? in_reject_reason : REJ_NONE;
      end
    end
  end

  // transmit priority
  logic       break_pending;
  logic       want_ack;
  logic       want_close;
  logic       want_done;
  logic       want_open;
  logic       want_sof;
  logic       want_data;
  logic       want_eof;
  tx_source_t tx_source;

  assign want_ack = conn & (ack_count != 2'd0);
  assign want_close = (state_q == S_CLOSING) & done_received & ~close_sent;
  assign want_done = (state_q == S_CONNECTED) & close_req & close_req_q & (tx_frame == TXF_IDLE) & (queue_empty | (credit_received == 4'd0));
  assign want_open = (state_q == S_SEND_OPEN) & ~rx_soaf & (dest_valid | ((frame_index != 4'd2) & (frame_index != 4'd3)));
  assign want_sof = (state_q == S_CONNECTED) & (tx_frame == TXF_IDLE) & ~queue_empty & (credit_received != 4'd0);
  assign want_data = conn & (tx_frame == TXF_DATA) & ~queue_empty;
  assign want_eof = conn & (tx_frame == TXF_EOF);

  always_comb begin
    if (break_pending) begin
      tx_source = SEL_BREAK;
    end else if (ans_pending & ~rx_break) begin
      tx_source = SEL_ANSWER;
    end else if (want_ack) begin
      tx_source = SEL_ACK;
    end else if (rrdy_open & (rrdy_count != 2'd0)) begin
      tx_source = SEL_RRDY;
    end else if (want_close) begin
      tx_source = SEL_CLOSE;
    end else if (want_done) begin
      tx_source = SEL_DONE;
    end else if (want_open) begin
      tx_source = SEL_OPEN;
    end else if (want_sof) begin
      tx_source = SEL_SOF;
    end else if (want_data) begin
      tx_source = SEL_DATA;
    end else if (want_eof) begin
      tx_source = SEL_EOF;
    end else begin
      tx_source = SEL_NONE;
    end
  end

  // outbound address frame dwords
  logic [31:0] open_word;

  always_comb begin
    case (frame_index)
      4'd1: open_word = OPEN_DWORD0;
      4'd2: open_word = lookup_addr[63:32];
      4'd3: open_word = lookup_addr[31:0];
      4'd4: open_word = port_addr[63:32];
      4'd5: open_word = port_addr[31:0];
      4'd6: open_word = {16'h0000, our_awt};
      default: open_word = 32'h0000_0000;
    endcase
  end

  // next transmit dword
  logic        next_primitive;
  logic [7:0]  next_code;
  logic [7:0]  next_argument;
  logic [31:0] next_data;

  always_comb begin
    next_primitive = 1'b1;
    next_code = PRIM_BREAK;
    next_argument = 8'h00;
    next_data = head_data;
    case (tx_source)
      SEL_ANSWER: begin
        next_code = ans_reject ? PRIM_OPEN_REJECT : PRIM_OPEN_ACCEPT;
        next_argument = {5'd0, ans_reason};
      end
      SEL_ACK: begin
        next_code = nak_bits[0] ? PRIM_NAK : PRIM_ACK;
      end
      SEL_RRDY: begin
        next_code = PRIM_RRDY;
      end
      SEL_CLOSE: begin
        next_code = PRIM_CLOSE;
      end
      SEL_DONE: begin
        next_code = PRIM_DONE;
      end
      SEL_OPEN: begin
        next_code = (frame_index == 4'd0) ? PRIM_SOAF : PRIM_EOAF;
        next_primitive = (frame_index == 4'd0) | (frame_index == 4'd9);
        next_data = open_word;
      end
      SEL_SOF: begin
        next_code = PRIM_SOF;
      end
      SEL_DATA: begin
        next_primitive = 1'b0;
      end
      SEL_EOF: begin
        next_code = PRIM_EOF;
      end
      default: begin
        next_code = PRIM_BREAK;
      end
    endcase
  end

  // phy transmit register
  logic tx_load;
  logic tx_send;

  assign tx_load = link_up_q & (~phy_tx_valid | phy_tx_ready);
  assign tx_send = tx_load & (tx_source != SEL_NONE);

  // Link loss drops the presented dword, the link layer takes nothing while it is down.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phy_tx_valid <= 1'b0;
      phy_tx_dword <= 32'h0000_0000;
      phy_tx_kchar <= 4'b0000;
    end else begin
      if (!link_up_q) begin
        phy_tx_valid <= 1'b0;
      end else if (tx_load) begin
        phy_tx_valid <= tx_source != SEL_NONE;
      end
      if (tx_send) begin
        phy_tx_dword <= next_primitive ? {K28_5, next_code, next_argument, 8'h00} : next_data;
        phy_tx_kchar <= next_primitive ? KCHAR_PRIM : 4'b0000;
      end
    end
  end

  logic break_sent;
  logic open_sent;

  assign break_sent = tx_send & (tx_source == SEL_BREAK);
  assign answer_sent = tx_send & (tx_source == SEL_ANSWER);
  assign ack_sent = tx_send & (tx_source == SEL_ACK);
  assign rrdy_sent = tx_send & (tx_source == SEL_RRDY);
  assign close_sent_now = tx_send & (tx_source == SEL_CLOSE);
  assign done_sent = tx_send & (tx_source == SEL_DONE);
  assign open_sent = tx_send & (tx_source == SEL_OPEN);
  assign eoaf_sent = open_sent & (frame_index == 4'd9);
  assign sof_sent = tx_send & (tx_source == SEL_SOF);
  assign data_sent = tx_send & (tx_source == SEL_DATA);
  assign eof_sent = tx_send & (tx_source == SEL_EOF);

  // connection state machine
  logic       release_now;
  logic [1:0] release_kind_d;
  logic       break_set;
  logic       connected_d;
  logic [1:0] end_kind;
  logic [1:0] end_kind_d;
  logic       release_step;

  always_comb begin
    state_d = state_q;
    release_now = 1'b0;
    release_kind_d = END_BROKEN;
    break_set = 1'b0;
    break_own = 1'b0;
    connected_d = 1'b0;
    conn_end = 1'b0;
    end_kind_d = END_BROKEN;
    unique case (state_q)
      S_DOWN: begin
        if (link_up_q) begin
          state_d = S_IDLE;
        end
      end
      S_IDLE: begin
        break_set = rx_break & af_active;
        if (!link_up_q) begin
          state_d = S_DOWN;
        end else if (in_req_d) begin
          state_d = S_ANSWER;
        end else if (grant_take) begin
          state_d = S_FETCH;
        end
      end
      S_ANSWER: begin
        break_set = rx_break;
        if ((ans_arrive | ans_pending) & ans_cancel_now) begin
          release_now = ans_arrive ? in_grant : ~ans_reject;
          state_d = S_DOWN;
          if (link_up_q) begin
            state_d = S_IDLE;
          end
        end else if (answer_sent) begin
          state_d = S_CONNECTED;
          if (ans_reject) begin
            state_d = S_IDLE;
          end
        end
      end
      S_FETCH, S_SEND_OPEN, S_OPEN_WAIT: begin
        if (!link_up_q) begin
          release_now = 1'b1;
          state_d = S_DOWN;
        end else if (rx_break) begin
          release_now = 1'b1;
          break_set = 1'b1;
          state_d = S_IDLE;
        end else if (withdraw_cross) begin
          release_now = 1'b1;
          release_kind_d = END_WITHDRAWN;
          state_d = S_ANSWER;
        end else if (withdraw_soaf) begin
          release_now = 1'b1;
          release_kind_d = END_WITHDRAWN;
          state_d = S_IDLE;
        end else if (open_timeout) begin
          release_now = 1'b1;
          break_set = 1'b1;
          break_own = 1'b1;
          state_d = S_BREAK_WAIT;
        end else if ((state_q == S_OPEN_WAIT) & rx_reject) begin
          release_now = 1'b1;
          release_kind_d = END_REJECTED;
          state_d = S_IDLE;
        end else if ((state_q == S_OPEN_WAIT) & rx_accept) begin
          connected_d = 1'b1;
          state_d = S_CONNECTED;
        end else if ((state_q == S_FETCH) & dest_valid) begin
          state_d = S_SEND_OPEN;
        end else if (eoaf_sent) begin
          state_d = S_OPEN_WAIT;
        end
      end
      S_CONNECTED, S_CLOSING: begin
        if (close_complete) begin
          conn_end = 1'b1;
          end_kind_d = END_CLOSED;
          state_d = S_RELEASE;
        end else if (!link_up_q | rx_break | protocol_error | close_timeout) begin
          conn_end = 1'b1;
          break_set = link_up_q;
          break_own = link_up_q & ~rx_break;
          state_d = S_RELEASE;
        end else if (done_sent) begin
          state_d = S_CLOSING;
        end
      end
      S_RELEASE: begin
        release_kind_d = end_kind;
        break_set = rx_break & af_active;
        if (release_step & link_up_q) begin
          release_now = 1'b1;
          state_d = (break_wait & ~break_end) ? S_BREAK_WAIT : S_IDLE;
        end else if (release_step) begin
          release_now = 1'b1;
          state_d = S_DOWN;
        end
      end
      S_BREAK_WAIT: begin
        if (!link_up_q) begin
          state_d = S_DOWN;
        end else if (break_end) begin
          state_d = S_IDLE;
        end
      end
      default: begin
        state_d = S_DOWN;
      end
    endcase
    if (out_grant & ~grant_take) begin
      release_now = 1'b1;
      release_kind_d = END_WITHDRAWN;
    end
  end

  // A core reset may have cut a connection that the peer still holds, so the engine
  // leaves reset with a BREAK pending and waits for its answer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= S_BREAK_WAIT;
      break_pending <= 1'b1;
      frame_index <= 4'd0;
      end_kind <= END_BROKEN;
      release_step <= 1'b0;
    end else begin
      state_q <= state_d;
      if (!link_up_q) begin
        break_pending <= 1'b0;
      end else if (break_set) begin
        break_pending <= 1'b1;
      end else if (break_sent) begin
        break_pending <= 1'b0;
      end
      if ((state_d != S_FETCH) & (state_d != S_SEND_OPEN)) begin
        frame_index <= 4'd0;
      end else if (open_sent) begin
        frame_index <= frame_index + 4'd1;
      end
      if (conn_end) begin
        end_kind <= end_kind_d;
      end
      release_step <= (state_q == S_RELEASE) & ~release_step;
    end
  end

  // outputs to the allocator and the registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_req <= 1'b0;
      avail <= 1'b0;
      connected <= 1'b0;
      release_pulse <= 1'b0;
      release_kind <= END_CLOSED;
      tx_pop <= 1'b0;
      ev_open <= 1'b0;
      ev_reject <= 1'b0;
      ev_error_count <= 3'd0;
    end else begin
      in_req <= in_req_d;
      avail <= (state_d == S_IDLE) & ~af_active_d;
      connected <= connected_d;
      release_pulse <= release_now;
      release_kind <= release_kind_d;
      tx_pop <= data_sent;
      ev_open <= answer_sent;
      ev_reject <= answer_sent & ans_reject;
      // Events of one cycle are added, not merged. A primitive that cuts an address frame
      // is the discarded frame and then itself, and an unknown primitive can meet a timeout.
      ev_error_count <= {2'd0, rx_unknown} + {2'd0, af_discard} + {2'd0, protocol_error}
                        + {2'd0, rx_break} + {2'd0, open_timeout} + {2'd0, close_timeout};
    end
  end

  // The wait reads as releasing in PHY_STAT.
  assign state = (state_q == S_BREAK_WAIT) ? S_RELEASE : state_q;

endmodule
