// Top-level testbench of the connection manager
module scm_tb;
  import scm_ref_model::*;

  localparam int FRAME_WORDS = LARGEST_FRAME;

  // clocks and resets

  real period_ns = 12.5;
  real drive_offset_ns = 1.25;
  real sample_offset_ns = 11.25;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #(period_ns / 2.0) core_clk = ~core_clk;

  // reg_clk, 40 ns unless +reg_period_ps and +reg_phase_ps say otherwise
  real reg_period_ns = 40.0;
  real reg_phase_ns = 0.0;
  real reg_delay_ns = 0.0;
  realtime reg_rise_ns = 0.0;

  initial begin
    int period_ps, phase_ps;
    if ($value$plusargs("reg_period_ps=%d", period_ps))
      reg_period_ns = period_ps / 1000.0;
    if ($value$plusargs("reg_phase_ps=%d", phase_ps))
      reg_phase_ns = phase_ps / 1000.0;
    #(reg_phase_ns);
    forever begin

      // A phase step stretches one low phase, which the register port sees as one slow cycle.
      #(reg_period_ns / 2.0 + reg_delay_ns);
      reg_delay_ns = 0.0;
      reg_clk = 1'b1;
      reg_rise_ns = $realtime;
      #(reg_period_ns / 2.0);
      reg_clk = 1'b0;
    end
  end

  // design ports

  logic [255:0] phy_rx_dword;
  logic [31:0]  phy_rx_kchar;
  logic [7:0]   phy_rx_valid;
  logic [7:0]   phy_rx_error;
  logic [7:0]   phy_link_up;
  logic [255:0] phy_tx_dword;
  logic [31:0]  phy_tx_kchar;
  logic [7:0]   phy_tx_valid;
  logic [7:0]   phy_tx_ready;
  logic [255:0] tp_rx_data;
  logic [7:0]   tp_rx_valid;
  logic [7:0]   tp_rx_last;
  logic [7:0]   tp_rx_error;
  logic [7:0]   tp_rx_ready;
  logic [255:0] tp_tx_data;
  logic [7:0]   tp_tx_valid;
  logic [7:0]   tp_tx_last;
  logic [7:0]   tp_tx_ready;
  logic [7:0]   tp_open_req;
  logic [31:0]  tp_open_id;
  logic [7:0]   tp_close_req;
  logic [7:0]   tp_conn_up;
  logic [31:0]  tp_conn_id;
  logic [23:0]  tp_conn_status;
  logic         csr_req;
  logic         csr_write;
  logic [9:0]   csr_addr;
  logic [31:0]  csr_wdata;
  logic         csr_ack;
  logic         csr_error;
  logic [31:0]  csr_rdata;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  scm_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .phy_rx_dword   (phy_rx_dword),
    .phy_rx_kchar   (phy_rx_kchar),
    .phy_rx_valid   (phy_rx_valid),
    .phy_rx_error   (phy_rx_error),
    .phy_link_up    (phy_link_up),
    .phy_tx_dword   (phy_tx_dword),
    .phy_tx_kchar   (phy_tx_kchar),
    .phy_tx_valid   (phy_tx_valid),
    .phy_tx_ready   (phy_tx_ready),
    .tp_rx_data     (tp_rx_data),
    .tp_rx_valid    (tp_rx_valid),
    .tp_rx_last     (tp_rx_last),
    .tp_rx_error    (tp_rx_error),
    .tp_rx_ready    (tp_rx_ready),
    .tp_tx_data     (tp_tx_data),
    .tp_tx_valid    (tp_tx_valid),
    .tp_tx_last     (tp_tx_last),
    .tp_tx_ready    (tp_tx_ready),
    .tp_open_req    (tp_open_req),
    .tp_open_id     (tp_open_id),
    .tp_close_req   (tp_close_req),
    .tp_conn_up     (tp_conn_up),
    .tp_conn_id     (tp_conn_id),
    .tp_conn_status (tp_conn_status),
    .csr_req        (csr_req),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (csr_ack),
    .csr_error      (csr_error),
    .csr_rdata      (csr_rdata),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // bench state

  scm_model model;
  string test_name;
  int cycle;
  int cycle_limit;
  int error_count;
  bit checks_on;
  bit trace;
  bit core_in_reset;
  bit reg_in_reset;
  int reset_release_cycle;
  int release_silent_until;

  typedef struct {
    bit [31:0] dword;
    bit [3:0]  kchar;
    bit        valid;
    bit        error;
    bit        credit;
  } link_item_t;

  // what the bench sends on each phy
  link_item_t urgent_queue [PHYS][$];
  link_item_t frame_queue [PHYS][$];
  bit  link_on [PHYS];
  int  tx_ready_mode [PHYS];
  int  frame_number [PHYS];

  // peer link state on each phy
  int  credit [PHYS];
  int  rrdy_total [PHYS];
  int  dut_frames_allowed [PHYS];
  bit  peer_connected [PHYS];
  int  peer_rrdy_initial [PHYS];
  bit  peer_auto_rrdy [PHYS];
  bit  peer_auto_close [PHYS];
  bit  [7:0] ack_due [PHYS][$];
  bit  done_sent [PHYS];
  bit  done_seen [PHYS];
  bit  close_sent [PHYS];
  bit  close_seen [PHYS];
  bit  peer_done_first [PHYS];
  int  break_due [PHYS];
  bit  break_is_answer [PHYS];
  bit  breaking [PHYS];
  bit  break_allowed [PHYS];
  int  breaks_seen [PHYS];
  int  break_cycle [PHYS];
  int  closes_completed [PHYS];
  int  break_reply_delay [PHYS];
  int  break_reply_at [PHYS];

  // address frames the bench sends
  bit  sending_af [PHYS];
  bit  af_spoiled [PHYS];
  int  af_count [PHYS];
  bit [31:0] af_words [PHYS][8];
  int  soaf_sent_cycle [PHYS];
  int  eoaf_sent_cycle [PHYS];

  // answers the block owes
  bit  answer_pending [PHYS];
  bit  answer_dual [PHYS];
  bit  answer_stale [PHYS];
  bit [31:0] answer_alt [PHYS];
  open_frame_t answer_open [PHYS];
  int  answer_context [PHYS];
  int  answer_alt_context [PHYS];
  bit  table_uncertain;
  bit  new_table_seen;
  int  reset_grace_until;
  int  answer_due [PHYS];
  bit [31:0] answer_word [PHYS];
  bit  answer_seen [PHYS];
  int  quiet_until [PHYS];
  int  only_break_until [PHYS];
  int  silent_until [PHYS];
  int  answers_checked [PHYS];
  int  worst_open_latency;

  // address frames the block sends
  bit  dut_af_active [PHYS];
  int  dut_af_count [PHYS];
  bit [31:0] dut_af_words [PHYS][8];
  int  dut_soaf_cycle [PHYS];
  int  dut_eoaf_cycle [PHYS];
  bit  dut_open_out [PHYS];
  bit [15:0] dut_open_wait [PHYS];
  int  dut_opens_seen [PHYS];
  int  answer_mode [PHYS];
  int  answer_reason [PHYS];
  int  answer_delay [PHYS];
  int  answer_at [PHYS];
  bit [31:0] answer_to_send [PHYS];
  int  expect_phy_of [CONTEXTS];

  // crossing OPENs
  bit  cross_armed [PHYS];
  open_frame_t cross_open [PHYS];
  bit  cross_same_wait [PHYS];
  int  cross_wait_extra [PHYS];
  bit  crossing [PHYS];

  // frames the block sends
  bit  dut_frame_active [PHYS];
  bit [31:0] dut_frame_words [PHYS][$];
  int  dut_frames_seen [PHYS];

  // transport side
  int  rx_ready_mode [CONTEXTS];
  int  ready_since [CONTEXTS];
  int  rx_taken [CONTEXTS];
  bit [31:0] tx_queue_data [CONTEXTS][$];
  bit  tx_queue_last [CONTEXTS][$];
  bit [31:0] tx_expected [CONTEXTS][$];
  int  tx_expected_length [CONTEXTS][$];
  int  tx_frame_number [CONTEXTS];
  bit  open_pulse [CONTEXTS];
  int  open_pulse_id [CONTEXTS];
  int  open_taken_cycle [CONTEXTS];
  bit  close_pulse [CONTEXTS];

  // previous cycle, for the stability checks
  bit  tx_held [PHYS];
  int  presented_at [PHYS];
  bit [35:0] tx_held_word [PHYS];
  bit  rx_held [CONTEXTS];
  bit [33:0] rx_held_word [CONTEXTS];

  // workload figures
  bit  window_open;
  int  window_start;
  int  window_end;
  longint window_dwords;
  int  worst_buffer_latency;
  int  timed_dwords;

  // csr requester
  int  ranking_ack_cycle;

  // first OPEN to the new address of an entry being ranked
  int  new_destination_soaf;

  localparam int ANSWER_ACCEPT = 0;
  localparam int ANSWER_REJECT = 1;
  localparam int ANSWER_NONE = 2;

  // messages

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 40)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic void note(string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  // addresses of the table used by every run

  function automatic bit [63:0] initiator_address(int i);
    int order [16] = '{9, 3, 14, 0, 7, 12, 5, 1, 15, 10, 2, 8, 13, 4, 11, 6};
    return {32'h5000_0C50 + 32'(2 * order[i]), 32'h0001_0000 + 32'(order[i] * 16)};
  endfunction

  function automatic bit [63:0] port_address(int port);
    return port == 0 ? 64'h5000_0C5A_0000_1000 : 64'h5000_0C5B_0000_2000;
  endfunction

  function automatic bit [2:0] id_control(int i);
    case (i)
      12: return 3'b011;
      13: return 3'b101;
      14: return 3'b001;
      15: return 3'b110;
      default: return 3'b111;
    endcase
  endfunction

  // Some data dwords carry primitive codes with no control flag, and must pass as data.
  function automatic bit [31:0] rx_word(int p, int number, int index);
    if (index % 7 == 3)
      return {K28_5, 8'(1 + (number + index) % 12), 8'(p), 8'h00};
    return {4'(p), 12'(number), 16'(index)} ^ 32'h0F0F_0000;
  endfunction

  function automatic bit [31:0] tx_word(int c, int number, int index);
    if (index % 5 == 2)
      return {K28_5, 8'(1 + (number + index) % 12), 8'(c), 8'h00};
    return {4'hC, 4'(c), 8'(number), 16'(index)};
  endfunction

  function automatic bit is_primitive(bit [31:0] dword, bit [3:0] kchar);
    return kchar == 4'b1000 && dword[31:24] == K28_5;
  endfunction

  function automatic string primitive_name(bit [31:0] dword);
    case (dword[23:16])
      P_SOF: return "SOF";
      P_EOF: return "EOF";
      P_SOAF: return "SOAF";
      P_EOAF: return "EOAF";
      P_OPEN_ACCEPT: return "OPEN_ACCEPT";
      P_OPEN_REJECT: return $sformatf("OPEN_REJECT(%0d)", dword[15:8]);
      P_RRDY: return "RRDY";
      P_ACK: return "ACK";
      P_NAK: return "NAK";
      P_DONE: return "DONE";
      P_CLOSE: return "CLOSE";
      P_BREAK: return "BREAK";
      default: return $sformatf("primitive %h", dword);
    endcase
  endfunction

  function automatic string word_name(bit [31:0] dword, bit [3:0] kchar);
    if (is_primitive(dword, kchar))
      return primitive_name(dword);
    return $sformatf("dword %h kchar %b", dword, kchar);
  endfunction

  function automatic bit [31:0] answer_of(int reason);
    return reason == ACCEPTED ? primitive_word(P_OPEN_ACCEPT) : primitive_word(P_OPEN_REJECT, 8'(reason));
  endfunction

  // building what the bench sends

  function automatic link_item_t data_item(bit [31:0] dword);
    link_item_t item;
    item.dword = dword;
    item.kchar = 4'b0000;
    item.valid = 1'b1;
    item.error = 1'b0;
    item.credit = 1'b0;
    return item;
  endfunction

  function automatic link_item_t primitive_item(bit [7:0] code, bit [7:0] argument = 8'h00, bit error = 1'b0);
    link_item_t item;
    item = data_item(primitive_word(code, argument));
    item.kchar = 4'b1000;
    item.error = error;
    item.credit = code == P_SOF;
    return item;
  endfunction

  function automatic link_item_t idle_item();
    link_item_t item;
    item = data_item(32'h0);
    item.valid = 1'b0;
    return item;
  endfunction

  function automatic open_frame_t open_from(int p, bit [63:0] source, int wait_time = 0, int blocked = 0);
    open_frame_t open;
    open.protocol = 3'd1;
    open.frame_type = 4'd1;
    open.rate = 4'd9;
    open.tag = 16'h1234;
    open.destination = model.address[16 + p / 4];
    open.source = source;
    open.blocked = 8'(blocked);
    open.wait_time = 16'(wait_time);
    return open;
  endfunction

  // an address frame; words beyond 8 or short frames come from length
  function automatic void send_open(int p, open_frame_t open, int length = 8, bit bad = 1'b0, int gap = 0);
    frame_words_t words;
    words = open_words(open);
    frame_queue[p].push_back(primitive_item(P_SOAF));
    for (int k = 0; k < length; k++) begin
      frame_queue[p].push_back(data_item(k < 8 ? words[k] : 32'hDEAD_0000 + k));
      for (int g = 0; g < gap; g++)
        frame_queue[p].push_back(idle_item());
    end
    frame_queue[p].push_back(primitive_item(P_EOAF, 8'h00, bad));
  endfunction

  // an address frame in two parts, so that its lookup and its EOAF can lie far apart
  function automatic void send_open_head(int p, open_frame_t open);
    frame_words_t words;
    words = open_words(open);
    frame_queue[p].push_back(primitive_item(P_SOAF));
    for (int k = 0; k < 5; k++)
      frame_queue[p].push_back(data_item(words[k]));
  endfunction

  function automatic void send_open_tail(int p, open_frame_t open);
    frame_words_t words;
    words = open_words(open);
    for (int k = 5; k < 8; k++)
      frame_queue[p].push_back(data_item(words[k]));
    frame_queue[p].push_back(primitive_item(P_EOAF));
  endfunction

  function automatic void send_frame(int p, int length, bit bad = 1'b0, int gap_before_end = 0, int gap_every = 0);
    frame_queue[p].push_back(primitive_item(P_SOF));
    for (int k = 0; k < length; k++) begin
      frame_queue[p].push_back(data_item(rx_word(p, frame_number[p], k)));
      if (gap_every > 0 && k % gap_every == gap_every - 1 && k != length - 1)
        frame_queue[p].push_back(idle_item());
    end
    for (int g = 0; g < gap_before_end; g++)
      frame_queue[p].push_back(idle_item());
    frame_queue[p].push_back(primitive_item(P_EOF, 8'h00, bad));
    frame_number[p]++;
  endfunction

  function automatic void send_primitive(int p, bit [7:0] code, bit [7:0] argument = 8'h00);
    urgent_queue[p].push_back(primitive_item(code, argument));
  endfunction

  function automatic void transmit_frame(int c, int length);
    for (int k = 0; k < length; k++) begin
      tx_queue_data[c].push_back(tx_word(c, tx_frame_number[c], k));
      tx_queue_last[c].push_back(k == length - 1);
      tx_expected[c].push_back(tx_word(c, tx_frame_number[c], k));
    end
    tx_expected_length[c].push_back(length);
    tx_frame_number[c]++;
  endfunction

  function automatic void peer_reset(int p);
    credit[p] = 0;
    dut_frames_allowed[p] = 0;
    peer_connected[p] = 1'b0;
    ack_due[p].delete();
    done_sent[p] = 1'b0;
    done_seen[p] = 1'b0;
    close_sent[p] = 1'b0;
    close_seen[p] = 1'b0;
    peer_done_first[p] = 1'b0;
    dut_frame_active[p] = 1'b0;
    dut_frame_words[p].delete();
    dut_open_out[p] = 1'b0;
    crossing[p] = 1'b0;
  endfunction

  function automatic void bench_reset();
    for (int p = 0; p < PHYS; p++) begin
      urgent_queue[p].delete();
      frame_queue[p].delete();
      peer_reset(p);
      rrdy_total[p] = 0;
      break_due[p] = -1;
      break_reply_at[p] = -1;
      break_is_answer[p] = 1'b0;
      breaking[p] = 1'b0;
      break_allowed[p] = 1'b0;
      sending_af[p] = 1'b0;
      af_spoiled[p] = 1'b0;
      af_count[p] = 0;
      answer_pending[p] = 1'b0;
      answer_dual[p] = 1'b0;
      answer_seen[p] = 1'b0;
      answer_stale[p] = 1'b0;
      quiet_until[p] = -1;
      only_break_until[p] = -1;
      silent_until[p] = -1;
      dut_af_active[p] = 1'b0;
      dut_af_count[p] = 0;
      answer_at[p] = -1;
      cross_armed[p] = 1'b0;
      tx_held[p] = 1'b0;
      presented_at[p] = 0;
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      tx_queue_data[c].delete();
      tx_queue_last[c].delete();
      tx_expected[c].delete();
      tx_expected_length[c].delete();
      open_pulse[c] = 1'b0;
      close_pulse[c] = 1'b0;
      rx_held[c] = 1'b0;
      expect_phy_of[c] = -1;
    end
  endfunction

  // the connection on phy p has ended for the peer
  function automatic void connection_over(int p);
    frame_queue[p].delete();
    urgent_queue[p].delete();
    peer_reset(p);
  endfunction

  // ---------------------------------------------------------------------------
  // one dword the bench puts on phy_rx
  // ---------------------------------------------------------------------------

  function automatic void bench_sent(int p, link_item_t item, inout bit eoaf, inout open_frame_t open);
    bit [7:0] code;
    if (!is_primitive(item.dword, item.kchar)) begin
      if (item.kchar != 4'b0000) begin
        model.phy_errors[p]++;
        return;
      end
      if (sending_af[p]) begin
        if (af_count[p] < 8)
          af_words[p][af_count[p]] = item.dword;
        if (af_count[p] == 4)
          model.source_seen(p, {af_words[p][3], item.dword});
        af_count[p]++;
      end else begin
        model.frame_dword(p, item.dword, cycle);
      end
      return;
    end

    code = item.dword[23:16];
    if (sending_af[p] && code != P_EOAF && code != P_SOAF)
      af_spoiled[p] = 1'b1;

    // a second SOAF discards the frame it cuts off
    if (sending_af[p] && code == P_SOAF)
      model.phy_errors[p]++;
    case (code)
      P_SOAF: begin
        sending_af[p] = 1'b1;
        af_spoiled[p] = 1'b0;
        af_count[p] = 0;
        soaf_sent_cycle[p] = cycle;
        model.forget_lookup(p);
      end
      P_EOAF: begin
        frame_words_t words;
        open_frame_t frame;
        sending_af[p] = 1'b0;
        eoaf_sent_cycle[p] = cycle;
        for (int k = 0; k < 8; k++)
          words[k] = af_words[p][k];
        frame = open_fields(words);
        if (core_in_reset || cycle < reset_release_cycle + 4) begin
          quiet_until[p] = cycle + 16;
        end else if (item.error || af_spoiled[p] || af_count[p] != 8 || frame.frame_type != 4'd1) begin
          model.phy_errors[p]++;
          quiet_until[p] = cycle + 16;
        end else if (dut_open_out[p]) begin
          crossing_decided(p, frame, eoaf, open);
        end else if (table_uncertain) begin
          int reason, alt_reason;
          bit stale, unused;
          model.forget_lookup(p);
          model.predict_single(p, frame, 1'b0, reason, answer_context[p], stale);
          model.predict_single(p, frame, 1'b1, alt_reason, answer_alt_context[p], unused);
          answer_stale[p] = stale && reason == ACCEPTED;
          answer_pending[p] = 1'b1;
          answer_seen[p] = 1'b0;
          answer_dual[p] = 1'b1;
          answer_due[p] = cycle + ANSWER_CYCLES;
          answer_word[p] = answer_of(reason);
          answer_alt[p] = answer_of(alt_reason);
          answer_open[p] = frame;
        end else begin
          eoaf = 1'b1;
          open = frame;
        end
      end
      P_SOF: model.frame_start(p);
      P_EOF: begin
        model.frame_end(p, item.error);
        if (model.phy_context[p] >= 0)
          ack_due[p].push_back(item.error ? P_NAK : P_ACK);
      end
      P_BREAK: begin
        model.phy_errors[p]++;

        // a BREAK inside an address frame also discards the frame
        if (sending_af[p]) begin
          model.phy_errors[p]++;
          model.forget_lookup(p);
          sending_af[p] = 1'b0;
        end

        // A BREAK that reaches the engine before the answer is loaded takes its place.
        if (answer_pending[p] && !answer_dual[p] && cycle < answer_due[p] - 1) begin
          model.answer_replaced(p, answer_word[p] != primitive_word(P_OPEN_ACCEPT));
          answer_pending[p] = 1'b0;
          only_break_until[p] = answer_due[p] + 16;
        end
        model.connection_broken(p);
        connection_over(p);
        if (break_is_answer[p]) begin
          break_is_answer[p] = 1'b0;
        end else begin
          break_due[p] = cycle + 64;
          breaking[p] = 1'b1;
        end
      end

      // an answer to an OPEN that has timed out is ignored
      P_OPEN_ACCEPT: if (dut_open_out[p]) begin
        model.outbound_accepted(p);
        dut_open_out[p] = 1'b0;
        peer_connected[p] = 1'b1;
        for (int k = 0; k < peer_rrdy_initial[p]; k++)
          send_primitive(p, P_RRDY);
      end
      P_OPEN_REJECT: if (dut_open_out[p]) begin
        model.outbound_rejected(p);
        dut_open_out[p] = 1'b0;
      end
      P_RRDY: dut_frames_allowed[p]++;
      P_DONE: begin
        done_sent[p] = 1'b1;
        if (!done_seen[p])
          peer_done_first[p] = 1'b1;
        if (done_seen[p] && peer_auto_close[p] && !close_sent[p])
          send_primitive(p, P_CLOSE);
      end
      P_CLOSE: begin
        close_sent[p] = 1'b1;
        if (close_seen[p])
          closed(p);
      end
      P_ACK, P_NAK: ;

      // any other code is an unknown primitive
      default: model.phy_errors[p]++;
    endcase
  endfunction

  function automatic void closed(int p);
    model.connection_closed(p);
    closes_completed[p]++;
    connection_over(p);
  endfunction

  // an OPEN that crosses the block's own OPEN on phy p, by the SAS rule
  function automatic void crossing_decided(int p, open_frame_t frame, inout bit eoaf, inout open_frame_t open);
    bit theirs;
    theirs = frame.wait_time > dut_open_wait[p]
             || (frame.wait_time == dut_open_wait[p] && frame.source > model.address[16 + p / 4]);
    crossing[p] = 1'b0;
    if (theirs)
      note($sformatf("phy %0d: crossing OPENs, the inbound one wins", p));
    else
      note($sformatf("phy %0d: crossing OPENs, ours wins", p));
    if (theirs) begin
      model.outbound_withdrawn(p);
      dut_open_out[p] = 1'b0;
      answer_at[p] = -1;
      eoaf = 1'b1;
      open = frame;
    end else begin
      quiet_until[p] = cycle + 20;
      if (answer_mode[p] == ANSWER_ACCEPT)
        schedule_answer(p, primitive_word(P_OPEN_ACCEPT), 1);
    end
  endfunction

  function automatic void schedule_answer(int p, bit [31:0] word, int delay);
    answer_to_send[p] = word;
    answer_at[p] = cycle + delay;
  endfunction

  // The partner answers the block's own BREAK, which ends the block's wait. A negative
  // delay leaves the answer to the run.
  function automatic void reply_to_break(int p);
    if (break_reply_delay[p] >= 0)
      break_reply_at[p] = cycle + break_reply_delay[p];
  endfunction

  // ---------------------------------------------------------------------------
  // drive phase, early in each cycle
  // ---------------------------------------------------------------------------

  task automatic drive_cycle();
    bit eoaf [PHYS];
    open_frame_t opens [PHYS];
    answer_t answers [PHYS];
    bit any_eoaf;
    any_eoaf = 1'b0;
    model.now = cycle;

    for (int p = 0; p < PHYS; p++) begin
      link_item_t item;
      bit have;
      have = 1'b0;
      eoaf[p] = 1'b0;
      opens[p] = '0;

      if (answer_at[p] >= 0 && cycle >= answer_at[p]) begin
        link_item_t answer;
        answer = primitive_item(answer_to_send[p][23:16], answer_to_send[p][15:8]);
        urgent_queue[p].push_back(answer);
        answer_at[p] = -1;
      end
      if (break_reply_at[p] >= 0 && cycle >= break_reply_at[p]) begin
        break_is_answer[p] = 1'b1;
        urgent_queue[p].push_back(primitive_item(P_BREAK));
        break_reply_at[p] = -1;
      end

      if (link_on[p]) begin
        if (urgent_queue[p].size() != 0) begin
          item = urgent_queue[p].pop_front();
          have = 1'b1;
        end else if (frame_queue[p].size() != 0) begin
          if (!frame_queue[p][0].valid) begin
            void'(frame_queue[p].pop_front());
          end else if (!frame_queue[p][0].credit || credit[p] > 0) begin
            item = frame_queue[p].pop_front();
            if (item.credit)
              credit[p]--;
            have = 1'b1;
          end
        end
      end

      // Idle cycles carry junk, often a whole primitive, which the block must ignore.
      if (!have) begin
        item = $urandom % 2 ? primitive_item(8'(1 + $urandom % 12)) : data_item($urandom);
        if ($urandom % 2)
          item.kchar = 4'($urandom);
        item.error = 1'($urandom);
      end
      phy_link_up[p] = link_on[p];
      phy_rx_valid[p] = have;
      phy_rx_dword[32 * p +: 32] = item.dword;
      phy_rx_kchar[4 * p +: 4] = item.kchar;
      phy_rx_error[p] = item.error;
      if (have && trace)
        note($sformatf("phy %0d in: %s%s", p, word_name(item.dword, item.kchar), item.error ? " error" : ""));
      if (have)
        bench_sent(p, item, eoaf[p], opens[p]);
      any_eoaf |= eoaf[p];

      case (tx_ready_mode[p])
        0: phy_tx_ready[p] = 1'b1;
        1: phy_tx_ready[p] = ($urandom % 4) != 0;
        default: phy_tx_ready[p] = 1'b0;
      endcase
    end

    if (any_eoaf) begin
      if (model.settling())
        note("an OPEN ends within 16 cycles of a context being freed, so its answer rests on the release time");
      model.resolve_inbound(eoaf, opens, answers);
      for (int p = 0; p < PHYS; p++) begin
        if (!eoaf[p])
          continue;
        answer_pending[p] = 1'b1;
        answer_seen[p] = 1'b0;
        answer_dual[p] = 1'b0;
        answer_due[p] = cycle + ANSWER_CYCLES;
        answer_word[p] = answer_of(answers[p].reason);
      end
    end

    for (int c = 0; c < CONTEXTS; c++) begin
      case (rx_ready_mode[c])
        0: tp_rx_ready[c] = 1'b0;
        1: tp_rx_ready[c] = 1'b1;
        2: tp_rx_ready[c] = ($urandom % 2) != 0;
        default: tp_rx_ready[c] = ($urandom % 5) == 0;
      endcase
      if (!tp_rx_ready[c])
        ready_since[c] = 32'h7FFF_FFFF;
      else if (ready_since[c] > cycle)
        ready_since[c] = cycle;
      tp_tx_valid[c] = tx_queue_data[c].size() != 0;
      tp_tx_data[32 * c +: 32] = tx_queue_data[c].size() != 0 ? tx_queue_data[c][0] : $urandom;
      tp_tx_last[c] = tx_queue_last[c].size() != 0 ? tx_queue_last[c][0] : 1'($urandom);
      tp_open_req[c] = open_pulse[c];
      tp_open_id[4 * c +: 4] = open_pulse[c] ? 4'(open_pulse_id[c]) : 4'($urandom);
      if (open_pulse[c]) begin
        if (model.is_idle_code(model.status[c])) begin
          model.open_taken(c, open_pulse_id[c], cycle);
          open_taken_cycle[c] = cycle;
        end
        open_pulse[c] = 1'b0;
      end
      tp_close_req[c] = close_pulse[c];
      close_pulse[c] = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // sample phase, late in each cycle
  // ---------------------------------------------------------------------------

  task automatic sample_cycle();
    for (int p = 0; p < PHYS; p++)
      sample_phy(p);
    for (int c = 0; c < CONTEXTS; c++)
      sample_context(c);
    if (core_in_reset && cycle > reset_release_cycle) begin
      if (phy_tx_valid !== 8'h00)
        fail($sformatf("phy_tx_valid %b during the core reset", phy_tx_valid));
      if (tp_rx_valid !== 8'h00)
        fail($sformatf("tp_rx_valid %b during the core reset", tp_rx_valid));
      if (tp_tx_ready !== 8'h00)
        fail($sformatf("tp_tx_ready %b during the core reset", tp_tx_ready));
      if (tp_conn_up !== 8'h00)
        fail($sformatf("tp_conn_up %b during the core reset", tp_conn_up));
    end

    // The release passes both flops of the reset synchronizer, so the core leaves reset after
    // the second core_clk edge and can present nothing before the third.
    if (!core_in_reset && cycle <= release_silent_until && phy_tx_valid !== 8'h00)
      fail($sformatf("phy_tx_valid %b %0d cycles after the core reset release", phy_tx_valid, cycle - reset_release_cycle));
    if (window_open && cycle >= window_start && cycle < window_end)
      for (int c = 0; c < CONTEXTS; c++)
        window_dwords += tp_rx_valid[c] && tp_rx_ready[c];
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
      finish_run();
    end
  endtask

  task automatic sample_phy(int p);
    bit valid, taken;
    bit [31:0] dword;
    bit [3:0] kchar;
    valid = phy_tx_valid[p];
    dword = phy_tx_dword[32 * p +: 32];
    kchar = phy_tx_kchar[4 * p +: 4];
    taken = valid && phy_tx_ready[p];
    if (!checks_on || core_in_reset) begin
      tx_held[p] = 1'b0;

      // the BREAK that every engine sends after the power-up reset is answered too
      if (!core_in_reset && taken && is_primitive(dword, kchar) && dword[23:16] == P_BREAK)
        reply_to_break(p);
      return;
    end
    if ($isunknown(valid)) begin
      fail($sformatf("phy_tx_valid[%0d] is unknown", p));
      return;
    end

    // a presented dword stays until taken, unless the link goes down
    if (tx_held[p] && link_on[p] && (!valid || {kchar, dword} != tx_held_word[p]))
      fail($sformatf("phy %0d: %s was withdrawn or changed before phy_tx_ready", p, word_name(tx_held_word[p][31:0], tx_held_word[p][35:32])));
    if (valid && cycle <= silent_until[p])
      fail($sformatf("phy %0d: %s where the block must stay silent", p, word_name(dword, kchar)));
    else if (valid && cycle <= only_break_until[p] && !(is_primitive(dword, kchar) && dword[23:16] == P_BREAK))
      fail($sformatf("phy %0d: %s where only BREAK may be sent", p, word_name(dword, kchar)));
    if (valid && !tx_held[p])
      presented_at[p] = cycle;
    tx_held[p] = valid && !taken && link_on[p];
    tx_held_word[p] = {kchar, dword};

    // the OPEN answer is first presented exactly 7 cycles after EOAF
    if (answer_pending[p] && valid && (!dut_af_active[p] || dword[23:16] == P_OPEN_ACCEPT || dword[23:16] == P_OPEN_REJECT)) begin
      int latency = cycle - eoaf_sent_cycle[p];
      answer_pending[p] = 1'b0;
      if (latency > worst_open_latency)
        worst_open_latency = latency;
      if (answer_dual[p])
        dual_answer(p, dword);
      else if (cycle != answer_due[p] || dword != answer_word[p] || kchar != 4'b1000) begin
        fail($sformatf("phy %0d: %s presented %0d cycles after EOAF, expected %s after %0d",
                       p, word_name(dword, kchar), latency, primitive_name(answer_word[p]), ANSWER_CYCLES));
        if (dword != answer_word[p] && answer_word[p] == primitive_word(P_OPEN_ACCEPT))
          model.undo_bind(p);
      end else
        answers_checked[p]++;
      if (answer_dual[p] && cycle != answer_due[p])
        fail($sformatf("phy %0d: %s presented %0d cycles after EOAF, expected %0d", p, word_name(dword, kchar), latency, ANSWER_CYCLES));
      answer_seen[p] = 1'b1;
    end else if (answer_pending[p] && cycle > answer_due[p] + 24) begin
      fail($sformatf("phy %0d: no answer to the OPEN whose EOAF was in cycle %0d (expected %s)",
                     p, eoaf_sent_cycle[p], primitive_name(answer_word[p])));
      answer_pending[p] = 1'b0;
      if (answer_word[p] == primitive_word(P_OPEN_ACCEPT))
        model.undo_bind(p);
    end
    if (valid && cycle <= quiet_until[p] && is_primitive(dword, kchar)
        && (dword[23:16] == P_OPEN_ACCEPT || dword[23:16] == P_OPEN_REJECT))
      fail($sformatf("phy %0d: %s answers an OPEN that needs no answer", p, primitive_name(dword)));
    if (break_due[p] >= 0 && cycle > break_due[p]) begin
      fail($sformatf("phy %0d: the BREAK sent in cycle %0d was not answered", p, break_due[p] - 64));
      break_due[p] = -1;
    end

    if (taken && trace)
      note($sformatf("phy %0d out: %s", p, word_name(dword, kchar)));
    if (taken)
      dut_sent(p, dword, kchar);
  endtask

  // an OPEN that ended while an address was being ranked: either table is right, but never the old after the new
  task automatic dual_answer(int p, bit [31:0] dword);
    bit use_new;
    int reason;
    if (dword == answer_word[p] && !(new_table_seen && answer_word[p] != answer_alt[p])) begin
      use_new = 1'b0;
    end else if (dword == answer_alt[p]) begin
      use_new = 1'b1;
      if (answer_word[p] != answer_alt[p])
        new_table_seen = 1'b1;
    end else if (answer_stale[p] && dword == answer_of(R_RETRY)) begin
      use_new = 1'b0;
    end else begin
      fail($sformatf("phy %0d: %s while an address was ranked, expected %s from the old table or %s from the new",
                     p, primitive_name(dword), primitive_name(answer_word[p]), primitive_name(answer_alt[p])));
      return;
    end
    reason = dword[23:16] == P_OPEN_ACCEPT ? ACCEPTED : int'(dword[15:8]);
    model.apply_answer(p, answer_open[p], use_new, reason, use_new ? answer_alt_context[p] : answer_context[p]);
    answers_checked[p]++;
  endtask

  // one dword the block sends on phy p
  task automatic dut_sent(int p, bit [31:0] dword, bit [3:0] kchar);
    bit [7:0] code;

    // after link loss nothing is sent, and after our BREAK only its answer counts
    if (!link_on[p] || breaking[p]) begin
      if (is_primitive(dword, kchar) && dword[23:16] == P_BREAK) begin
        if (!link_on[p])
          fail($sformatf("phy %0d: BREAK after link loss", p));
        breaks_seen[p]++;
        break_cycle[p] = cycle;
        break_due[p] = -1;
        breaking[p] = 1'b0;
      end
      return;
    end
    if (kchar == 4'b0000) begin
      if (dut_af_active[p]) begin
        if (dut_af_count[p] < 8)
          dut_af_words[p][dut_af_count[p]] = dword;
        dut_af_count[p]++;
        if (dut_af_count[p] == 6)
          dut_open_wait[p] = dword[15:0];
        if (dut_af_count[p] == 6 && cross_armed[p]) begin
          open_frame_t open;
          open = cross_open[p];
          open.wait_time = cross_same_wait[p] ? dword[15:0] : 16'(int'(dword[15:0]) + cross_wait_extra[p]);
          send_open(p, open);
          cross_armed[p] = 1'b0;
          crossing[p] = 1'b1;
        end
      end else if (dut_frame_active[p]) begin
        dut_frame_words[p].push_back(dword);
      end else begin
        fail($sformatf("phy %0d: data dword %h outside a frame", p, dword));
      end
      return;
    end
    if (!is_primitive(dword, kchar) || dword[7:0] != 8'h00) begin
      fail($sformatf("phy %0d: malformed dword %h kchar %b", p, dword, kchar));
      return;
    end
    code = dword[23:16];
    if (code != P_OPEN_REJECT && dword[15:8] != 8'h00)
      fail($sformatf("phy %0d: %s carries argument %h", p, primitive_name(dword), dword[15:8]));
    if (dut_af_active[p] && code != P_EOAF) begin
      fail($sformatf("phy %0d: %s inside the block's own address frame", p, primitive_name(dword)));
      dut_af_active[p] = 1'b0;
    end

    case (code)
      P_OPEN_ACCEPT, P_OPEN_REJECT: begin
        if (!answer_seen[p])
          fail($sformatf("phy %0d: unexpected %s", p, primitive_name(dword)));
        answer_seen[p] = 1'b0;
        if (code == P_OPEN_ACCEPT) begin
          peer_reset(p);
          peer_connected[p] = 1'b1;
          for (int k = 0; k < peer_rrdy_initial[p]; k++)
            send_primitive(p, P_RRDY);
        end
      end
      P_SOAF: begin
        dut_af_active[p] = 1'b1;
        dut_af_count[p] = 0;
        dut_soaf_cycle[p] = presented_at[p];
        dut_open_wait[p] = 16'h0;
        if (sending_af[p] && presented_at[p] > soaf_sent_cycle[p] + 6)
          fail($sformatf("phy %0d: the block started its OPEN %0d cycles after an inbound SOAF", p, presented_at[p] - soaf_sent_cycle[p]));
      end
      P_EOAF: begin
        if (!dut_af_active[p])
          fail($sformatf("phy %0d: EOAF without SOAF", p));
        else
          dut_open(p);
        dut_af_active[p] = 1'b0;
      end
      P_RRDY: begin
        if (!peer_connected[p])
          fail($sformatf("phy %0d: RRDY outside a connection", p));
        credit[p]++;
        rrdy_total[p]++;
      end
      P_ACK, P_NAK: begin
        if (ack_due[p].size() == 0)
          fail($sformatf("phy %0d: %s with no frame to answer", p, primitive_name(dword)));
        else if (ack_due[p].pop_front() != code)
          fail($sformatf("phy %0d: %s for a frame whose EOF %s an error", p, primitive_name(dword),
                         code == P_ACK ? "carried" : "did not carry"));
      end
      P_SOF: begin
        if (dut_frame_active[p])
          fail($sformatf("phy %0d: SOF inside a frame", p));
        if (dut_frames_allowed[p] <= 0)
          fail($sformatf("phy %0d: the block started a frame without an RRDY", p));
        dut_frames_allowed[p]--;
        dut_frame_active[p] = 1'b1;
        dut_frame_words[p].delete();
      end
      P_EOF: begin
        if (!dut_frame_active[p])
          fail($sformatf("phy %0d: EOF without SOF", p));
        else
          dut_frame_done(p);
        dut_frame_active[p] = 1'b0;
      end
      P_DONE: begin
        if (dut_frame_active[p])
          fail($sformatf("phy %0d: DONE inside a transmit frame", p));
        done_seen[p] = 1'b1;
        if (model.phy_context[p] >= 0 && model.status[model.phy_context[p]] == S_CONNECTED)
          model.status[model.phy_context[p]] = S_CLOSING;
        if (peer_auto_close[p]) begin
          if (!done_sent[p])
            send_primitive(p, P_DONE);
          else if (!close_sent[p])
            send_primitive(p, P_CLOSE);
        end
      end
      P_CLOSE: begin
        if (!(done_seen[p] && done_sent[p]))
          fail($sformatf("phy %0d: CLOSE before DONE went both ways", p));
        close_seen[p] = 1'b1;
        if (close_sent[p])
          closed(p);
      end
      P_BREAK: begin
        breaks_seen[p]++;
        break_cycle[p] = cycle;
        if (break_due[p] >= 0) begin
          break_due[p] = -1;
        end else if (break_allowed[p]) begin
          break_allowed[p] = 1'b0;

          // the protocol error or timeout behind our BREAK counts in PHY_ERR
          model.phy_errors[p]++;
          model.connection_broken(p);
          connection_over(p);
          reply_to_break(p);
        end else if (cycle < reset_grace_until) begin
          connection_over(p);
          reply_to_break(p);
        end else begin
          fail($sformatf("phy %0d: unexpected BREAK", p));
          model.connection_broken(p);
          connection_over(p);
        end
      end
      default: fail($sformatf("phy %0d: unknown %s", p, primitive_name(dword)));
    endcase
  endtask

  // the block's own OPEN address frame, complete
  task automatic dut_open(int p);
    frame_words_t words;
    open_frame_t open;
    int c, wait_time;
    for (int k = 0; k < 8; k++)
      words[k] = dut_af_words[p][k];
    open = open_fields(words);
    dut_eoaf_cycle[p] = cycle;
    dut_opens_seen[p]++;
    if (dut_af_count[p] != 8)
      fail($sformatf("phy %0d: the block's OPEN holds %0d dwords", p, dut_af_count[p]));
    if (words[0] != {1'b0, 3'd1, 4'd1, 4'd0, 4'd9, 16'hFFFF} || words[5][31:16] != 16'h0000 || words[6] != 0 || words[7] != 0)
      fail($sformatf("phy %0d: the block's OPEN has dwords %h %h %h %h", p, words[0], words[5], words[6], words[7]));
    if (open.source != model.address[16 + p / 4])
      fail($sformatf("phy %0d: the block's OPEN has source %h, expected %h", p, open.source, model.address[16 + p / 4]));

    if (model.phy_context[p] >= 0) begin
      note($sformatf("phy %0d: the block's OPEN lost to the inbound OPEN", p));
      return;
    end

    // destination read while its entry is ranked
    if (model.ranking && model.ranking_position < IDS) begin
      bit [63:0] old_address, new_address;
      old_address = model.address[model.ranking_position];
      new_address = model.ranking_address;
      if (old_address[63:32] != new_address[63:32] && old_address[31:0] != new_address[31:0]
          && (open.destination == {old_address[63:32], new_address[31:0]} || open.destination == {new_address[63:32], old_address[31:0]}))
        fail($sformatf("phy %0d: the block's OPEN has destination %h, a mix of the old address %h and the new %h of entry %0d",
                       p, open.destination, old_address, new_address, model.ranking_position));
      else if (open.destination == old_address && old_address != new_address && new_destination_soaf >= 0
               && dut_soaf_cycle[p] > new_destination_soaf)
        fail($sformatf("phy %0d: OPEN to the old address %h of entry %0d started in cycle %0d, after one to the new address in cycle %0d",
                       p, old_address, model.ranking_position, dut_soaf_cycle[p], new_destination_soaf));
      else if (open.destination == new_address && old_address != new_address && new_destination_soaf < 0)
        new_destination_soaf = dut_soaf_cycle[p];
      if (open.destination == old_address || open.destination == new_address)
        note($sformatf("phy %0d: OPEN to entry %0d during its ranking, to the %s address", p, model.ranking_position,
                       open.destination == new_address ? "new" : "old"));
    end
    c = model.outbound_owner(p, open.destination, cycle);
    if (c < 0) begin
      fail($sformatf("phy %0d: OPEN to %h from the block with no context asking for it", p, open.destination));
      return;
    end
    if (expect_phy_of[c] >= 0 && expect_phy_of[c] != p)
      fail($sformatf("context %0d opened on phy %0d, expected phy %0d", c, p, expect_phy_of[c]));
    expect_phy_of[c] = -1;
    wait_time = (dut_soaf_cycle[p] - open_taken_cycle[c]) / CYCLES_PER_US;
    if (open.wait_time + 1 < wait_time || open.wait_time > wait_time + 1)
      fail($sformatf("phy %0d: context %0d's OPEN has wait time %0d us after %0d cycles", p, c, open.wait_time,
                     dut_soaf_cycle[p] - open_taken_cycle[c]));
    model.outbound_granted(p, c);
    begin
      bit crossed = crossing[p];
      peer_reset(p);
      crossing[p] = crossed;
    end
    dut_open_out[p] = 1'b1;
    dut_open_wait[p] = open.wait_time;
    if (crossing[p])
      return;
    case (answer_mode[p])
      ANSWER_ACCEPT: schedule_answer(p, primitive_word(P_OPEN_ACCEPT), answer_delay[p]);
      ANSWER_REJECT: schedule_answer(p, primitive_word(P_OPEN_REJECT, 8'(answer_reason[p])), answer_delay[p]);
      default: break_allowed[p] = 1'b1;
    endcase
  endtask

  // a frame the block sent, against the transport's frame of the bound context
  task automatic dut_frame_done(int p);
    int c, length;
    c = model.phy_context[p];
    dut_frames_seen[p]++;
    send_primitive(p, P_ACK);
    if (peer_auto_rrdy[p])
      send_primitive(p, P_RRDY);
    if (c < 0) begin
      fail($sformatf("phy %0d: frame from the block with no context bound", p));
      return;
    end
    if (tx_expected_length[c].size() == 0) begin
      fail($sformatf("phy %0d: frame of %0d dwords that context %0d never sent", p, dut_frame_words[p].size(), c));
      return;
    end
    length = tx_expected_length[c].pop_front();
    if (dut_frame_words[p].size() != length)
      fail($sformatf("phy %0d: frame of %0d dwords from context %0d, expected %0d", p, dut_frame_words[p].size(), c, length));
    for (int k = 0; k < length; k++) begin
      bit [31:0] want;
      want = tx_expected[c].pop_front();
      if (k < dut_frame_words[p].size() && dut_frame_words[p][k] != want) begin
        fail($sformatf("phy %0d: dword %0d of context %0d's frame is %h, expected %h", p, k, c, dut_frame_words[p][k], want));
        break;
      end
    end
  endtask

  task automatic sample_context(int c);
    bit valid, taken;
    bit [31:0] data;
    string why;
    int latency;
    bit timed;
    int sent;
    if (!checks_on || core_in_reset) begin
      rx_held[c] = 1'b0;
      return;
    end
    valid = tp_rx_valid[c];
    data = tp_rx_data[32 * c +: 32];
    taken = valid && tp_rx_ready[c];
    if ($isunknown(valid) || $isunknown(tp_conn_up[c]) || $isunknown(tp_conn_status[3 * c +: 3]) || $isunknown(tp_tx_ready[c]))
      fail($sformatf("context %0d: unknown valid, ready, status or tp_conn_up", c));
    if (tp_conn_status[3 * c +: 3] > S_BROKEN)
      fail($sformatf("context %0d: status code %0d", c, tp_conn_status[3 * c +: 3]));
    if (rx_held[c] && (!valid || {tp_rx_last[c], tp_rx_error[c], data} != rx_held_word[c]))
      fail($sformatf("context %0d: receive dword %h changed or withdrawn before it was taken", c, rx_held_word[c][31:0]));
    rx_held[c] = valid && !taken;
    rx_held_word[c] = {tp_rx_last[c], tp_rx_error[c], data};

    if (taken) begin
      rx_taken[c]++;
      why = model.take(c, data, tp_rx_last[c], tp_rx_error[c], tp_conn_id[4 * c +: 4], cycle, latency, timed, sent);

      // with the transport ready all along, a dword followed at once by the next takes at most 8 cycles
      if (why != "")
        fail($sformatf("context %0d: %s", c, why));
      else if (timed && ready_since[c] <= sent) begin
        if (latency - 4 > 4)
          fail($sformatf("context %0d: dword %h sent in cycle %0d reached tp_rx after %0d cycles, so its buffer latency is %0d",
                         c, data, sent, latency, latency - 4));
        if (window_open) begin
          timed_dwords++;
          if (latency - 4 > worst_buffer_latency)
            worst_buffer_latency = latency - 4;
        end
      end
    end

    if (trace && taken)
      note($sformatf("context %0d rx: %h last %b error %b id %0d", c, data, tp_rx_last[c], tp_rx_error[c], tp_conn_id[4 * c +: 4]));
    if (trace && tx_queue_data[c].size() != 0)
      note($sformatf("context %0d tx: %h last %b ready %b", c, tx_queue_data[c][0], tx_queue_last[c][0], tp_tx_ready[c]));
    if (tx_queue_data[c].size() != 0 && tp_tx_valid[c] && tp_tx_ready[c]) begin
      void'(tx_queue_data[c].pop_front());
      void'(tx_queue_last[c].pop_front());
    end
  endtask

  // ---------------------------------------------------------------------------
  // cycle loop
  // ---------------------------------------------------------------------------

  initial begin
    cycle = 0;
    forever begin
      @(posedge core_clk);
      #(drive_offset_ns);
      drive_cycle();
      #(sample_offset_ns - drive_offset_ns);
      sample_cycle();
      cycle++;
    end
  end

  // register port monitor
  bit csr_ack_before;
  initial begin
    csr_ack_before = 1'b0;
    forever begin
      @(posedge reg_clk);
      #(reg_period_ns * 0.9);
      if (checks_on) begin
        if (!reg_rst_n && csr_ack !== 1'b0)
          fail("csr_ack during the register port reset");
        if (reg_rst_n && csr_ack === 1'b1 && csr_ack_before)
          fail("csr_ack high for two cycles");
        if (reg_rst_n && csr_ack === 1'b1 && !csr_req)
          fail("csr_ack without csr_req");
      end
      csr_ack_before = csr_ack === 1'b1;
    end
  end

  task automatic tick(int count = 1);
    repeat (count) @(posedge core_clk);
  endtask

  `define WAIT_FOR(condition, limit, what) \
    begin \
      int waited = 0; \
      while (!(condition)) begin \
        tick(); \
        waited++; \
        if (waited > (limit)) begin \
          fail($sformatf("timed out waiting for %s", what)); \
          break; \
        end \
      end \
    end

  // ---------------------------------------------------------------------------
  // register port
  // ---------------------------------------------------------------------------

  // One process drives every access, so the access sequence is built once and not at each call.
  bit        job_busy = 1'b0;
  bit        job_write;
  bit [9:0]  job_addr;
  bit [31:0] job_data;
  bit [31:0] job_rdata;
  bit        job_error;
  bit        job_done;

  initial forever begin
    int waited;
    wait (job_busy);
    job_rdata = '0;
    job_error = 1'b0;
    job_done = 1'b0;
    waited = 0;
    @(posedge reg_clk);
    #(reg_period_ns * 0.1);
    csr_req = 1'b1;
    csr_write = job_write;
    csr_addr = job_addr;
    csr_wdata = job_data;
    #(reg_period_ns * 0.8);
    forever begin
      if (!reg_rst_n) begin
        csr_req = 1'b0;
        break;
      end
      if (csr_ack === 1'b1) begin
        job_rdata = csr_rdata;
        job_error = csr_error;
        job_done = 1'b1;
        break;
      end
      waited++;
      if (waited > 64) begin
        fail($sformatf("no csr_ack for the access to %h", job_addr));
        break;
      end
      #(reg_period_ns);
    end
    if (reg_rst_n) begin
      #(reg_period_ns * 0.2);
      csr_req = 1'b0;
      csr_write = 1'b0;
      csr_addr = $urandom;
      csr_wdata = $urandom;
    end
    job_busy = 1'b0;
  end

  function automatic void csr_begin(bit write, bit [9:0] addr, bit [31:0] data);
    job_write = write;
    job_addr = addr;
    job_data = data;
    job_busy = 1'b1;
  endfunction

  task automatic csr_end(output bit [31:0] rdata, output bit error, output bit done);
    wait (!job_busy);
    rdata = job_rdata;
    error = job_error;
    done = job_done;
  endtask

  task automatic csr_access(input bit write, input bit [9:0] addr, input bit [31:0] data,
                            output bit [31:0] rdata, output bit error, output bit done);
    csr_begin(write, addr, data);
    csr_end(rdata, error, done);
  endtask

  // the block has finished ranking within 32 cycles of the write
  task automatic settle_ranking();
    if (!model.ranking)
      return;
    tick();
    while (cycle < ranking_ack_cycle + 34)
      tick();
    model.ranking_done();
  endtask

  bit write_error_expected;

  task automatic csr_write_begin(bit [9:0] addr, bit [31:0] data);
    settle_ranking();
    new_destination_soaf = -1;
    write_error_expected = core_in_reset ? 1'b1 : model.write_register(addr, data);
    csr_begin(1'b1, addr, data);
  endtask

  task automatic csr_write_end();
    bit [31:0] rdata;
    bit error, done;
    bit low;
    csr_end(rdata, error, done);
    if (done && error !== write_error_expected)
      fail($sformatf("write of %h to %h: csr_error %b, expected %b", job_data, job_addr, error, write_error_expected));
    if (model.address_position(job_addr, low) >= 0 && low && !write_error_expected)
      ranking_ack_cycle = cycle;
  endtask

  task automatic csr_write_checked(bit [9:0] addr, bit [31:0] data);
    csr_write_begin(addr, data);
    csr_write_end();
  endtask

  task automatic csr_read_checked(bit [9:0] addr, output bit [31:0] rdata);
    bit [31:0] value, mask;
    bit error, done;
    settle_ranking();
    model.read_register(addr, value, mask);
    csr_access(1'b0, addr, 32'h0, rdata, error, done);
    if (!done)
      return;
    if (error)
      fail($sformatf("read of %h: csr_error", addr));
    else if ((rdata & mask) !== (value & mask))
      fail($sformatf("read of %h gave %h, expected %h under mask %h", addr, rdata, value, mask));
  endtask

  task automatic csr_check(bit [9:0] addr);
    bit [31:0] rdata;
    csr_read_checked(addr, rdata);
  endtask

  task automatic wait_ranking();
    bit [31:0] rdata;
    bit error, done;
    int reads = 0;
    do begin
      csr_access(1'b0, A_RANK_STATUS, 32'h0, rdata, error, done);
      reads++;
    end while (rdata[0] && reads < 8);
    if (rdata[0])
      fail("RANK_STATUS stays set");
    model.ranking_done();
    tick();
  endtask

  task automatic write_address(int position, bit [63:0] value);
    bit [9:0] base;
    base = position < 16 ? A_ID_BASE + 10'(4 * position) : A_PORT0_HI + 10'(2 * (position - 16));
    csr_write_checked(base, value[63:32]);
    csr_write_checked(base + 1, value[31:0]);
  endtask

  // the ID table and port addresses of every run
  task automatic program_table();
    for (int i = 0; i < IDS; i++) begin
      write_address(i, initiator_address(i));
      csr_write_checked(A_ID_BASE + 10'(4 * i + 2), {29'b0, id_control(i)});
    end
    write_address(16, port_address(0));
    csr_check(A_BLOCK_ID);
    write_address(17, port_address(1));
    wait_ranking();
    tick();
  endtask

  // ---------------------------------------------------------------------------
  // helpers of the directed cases
  // ---------------------------------------------------------------------------

  function automatic int context_of(int p);
    return model.phy_context[p];
  endfunction

  task automatic check_contexts(string where);
    for (int c = 0; c < CONTEXTS; c++) begin
      bit [2:0] status, expected;
      bit up;
      status = tp_conn_status[3 * c +: 3];
      expected = model.status[c];
      up = expected == S_CONNECTED || expected == S_CLOSING;
      if (status !== expected)
        fail($sformatf("%s: context %0d status %0d, expected %0d", where, c, status, expected));
      if (tp_conn_up[c] !== up)
        fail($sformatf("%s: context %0d tp_conn_up %b, expected %b", where, c, tp_conn_up[c], up));
      if (!up && tp_tx_ready[c] !== 1'b0)
        fail($sformatf("%s: context %0d takes transmit dwords without a connection", where, c));
      if (model.shows_id(c) && tp_conn_id[4 * c +: 4] !== 4'(model.id[c]))
        fail($sformatf("%s: context %0d tp_conn_id %0d, expected %0d", where, c, tp_conn_id[4 * c +: 4], model.id[c]));
    end
  endtask

  // inbound OPENs on a set of phys, all in step so that their EOAFs align
  task automatic open_inbound(bit [7:0] phys, int initiator [PHYS], int wait_time [PHYS], int blocked [PHYS]);
    for (int p = 0; p < PHYS; p++)
      if (phys[p])
        send_open(p, open_from(p, initiator_address(initiator[p]), wait_time[p], blocked[p]));
    `WAIT_FOR(answers_done(phys), 80, "OPEN answers")
  endtask

  function automatic bit answers_done(bit [7:0] phys);
    for (int p = 0; p < PHYS; p++)
      if (phys[p] && (frame_queue[p].size() != 0 || answer_pending[p] || answer_seen[p]))
        return 1'b0;
    return 1'b1;
  endfunction

  // one OPEN on phy p from table entry initiator; returns the context bound
  task automatic connect(int p, int initiator, output int c);
    send_open(p, open_from(p, initiator_address(initiator)));
    `WAIT_FOR(frame_queue[p].size() == 0 && !answer_pending[p] && !answer_seen[p], 60, $sformatf("the answer on phy %0d", p))
    c = context_of(p);
    if (c >= 0)
      `WAIT_FOR(credit[p] > 0, 60, $sformatf("the first RRDY on phy %0d", p))
  endtask

  task automatic connect_all(bit [7:0] phys, int first_initiator);
    int initiator [PHYS], wait_time [PHYS], blocked [PHYS];
    for (int p = 0; p < PHYS; p++) begin
      initiator[p] = (first_initiator + p) % 12;
      wait_time[p] = 0;
      blocked[p] = 0;
    end
    open_inbound(phys, initiator, wait_time, blocked);
    for (int p = 0; p < PHYS; p++)
      if (phys[p] && context_of(p) >= 0)
        `WAIT_FOR(credit[p] > 0, 60, $sformatf("the first RRDY on phy %0d", p))
  endtask

  // transport asks to close the connection of context c
  task automatic close_context(int c);
    int p;
    p = model.context_phy[c];
    if (p < 0) begin
      fail($sformatf("context %0d has no connection to close", c));
      return;
    end
    close_pulse[c] = 1'b1;
    `WAIT_FOR(model.phy_context[p] != c, 400, $sformatf("the close of context %0d on phy %0d", c, p))
  endtask

  function automatic bit dones_seen();
    for (int p = 0; p < PHYS; p++)
      if (model.phy_context[p] >= 0 && !done_seen[p])
        return 1'b0;
    return 1'b1;
  endfunction

  // peer sends BREAK on phy p
  task automatic break_phy(int p);
    send_primitive(p, P_BREAK);
    `WAIT_FOR(break_due[p] < 0 && urgent_queue[p].size() == 0, 100, $sformatf("the BREAK answer on phy %0d", p))
  endtask

  task automatic wait_delivered(int limit = 3000);
    `WAIT_FOR(all_delivered(), limit, "every frame on tp_rx")
    if (!all_delivered())
      for (int k = 0; k < CONTEXTS; k++)
        note($sformatf("phy %0d: %0d items to send, credit %0d; context %0d: %0d dwords due, %0d to transmit, status %0d",
                       k, frame_queue[k].size() + urgent_queue[k].size(), credit[k], k, model.pending_dwords(k),
                       tx_queue_data[k].size(), tp_conn_status[3 * k +: 3]));
  endtask

  function automatic bit all_delivered();
    for (int p = 0; p < PHYS; p++)
      if (frame_queue[p].size() != 0 || urgent_queue[p].size() != 0)
        return 1'b0;
    for (int c = 0; c < CONTEXTS; c++)
      if (model.pending_dwords(c) != 0 || tx_queue_data[c].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_quiet(int count = 40);
    wait_delivered();
    tick(count);
    for (int p = 0; p < PHYS; p++)
      if (ack_due[p].size() != 0) begin
        fail($sformatf("phy %0d: %0d frames were never answered with ACK or NAK", p, ack_due[p].size()));
        ack_due[p].delete();
      end
  endtask

  task automatic request_open(int c, int initiator);
    open_pulse[c] = 1'b1;
    open_pulse_id[c] = initiator;
    tick();
  endtask

  // ---------------------------------------------------------------------------
  // resets
  // ---------------------------------------------------------------------------

  // The block may send BREAK on phys whose connection the core reset ended, so a BREAK is let pass
  // for a short while after the release.
  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    reset_release_cycle = cycle;
    model.reset_core();
    bench_reset();
  endtask

  task automatic core_reset_release();
    core_rst_n = 1'b1;
    reset_release_cycle = cycle;
    reset_grace_until = cycle + 40;
    release_silent_until = cycle + 2;
    core_in_reset = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // runs
  // ---------------------------------------------------------------------------

  // ---------------------------------------------------------------------------
  // shared steps of the runs
  // ---------------------------------------------------------------------------

  // close every connection from the transport side, all at once
  task automatic close_all();
    for (int c = 0; c < CONTEXTS; c++)
      if (model.context_phy[c] >= 0 && model.status[c] == S_CONNECTED)
        close_pulse[c] = 1'b1;
    `WAIT_FOR(no_connections(), 600, "every connection to close")
  endtask

  function automatic bit no_connections();
    for (int p = 0; p < PHYS; p++)
      if (model.phy_context[p] >= 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // engine state in PHY_STAT where the bench knows it, at rest
  task automatic check_phy_state(int p);
    bit [31:0] rdata;
    int expected;
    expected = -1;
    if (!link_on[p])
      expected = 0;
    else if (model.phy_context[p] < 0 && !sending_af[p] && frame_queue[p].size() == 0)
      expected = 1;
    else if (model.phy_context[p] >= 0 && model.status[model.phy_context[p]] == S_CONNECTED && peer_connected[p])
      expected = 6;
    csr_read_checked(A_PHY_BASE + 10'(4 * p), rdata);
    if (expected >= 0 && rdata[3:0] != 4'(expected))
      fail($sformatf("PHY_STAT[%0d] shows engine state %0d, expected %0d", p, rdata[3:0], expected));
  endtask

  // every phy counter, miss record and context register against the model
  task automatic check_registers();
    csr_check(A_MISS_PHY);
    csr_check(A_MISS_HI);
    csr_check(A_MISS_LO);
    for (int p = 0; p < PHYS; p++) begin
      check_phy_state(p);
      csr_check(A_PHY_BASE + 10'(4 * p + 1));
      csr_check(A_PHY_BASE + 10'(4 * p + 2));
    end
    for (int c = 0; c < CONTEXTS; c++)
      csr_check(A_CTX_BASE + 10'(c));
    tick();
  endtask

  // read-only and reserved addresses
  task automatic check_register_errors();
    bit [9:0] read_only [$] = '{A_BLOCK_ID, A_RANK_STATUS, A_MISS_PHY, A_MISS_LO, A_ID_BASE + 10'd3,
                                A_ID_BASE + 10'd63, A_PHY_BASE, A_PHY_BASE + 10'd31, A_CTX_BASE, A_CTX_BASE + 10'd7};
    bit [9:0] reserved [$] = '{10'h00C, 10'h03F, A_PHY_BASE + 10'd32, A_CTX_BASE + 10'(CONTEXTS), 10'h100, 10'h3FF};
    foreach (read_only[k]) begin
      csr_write_checked(read_only[k], 32'hFFFF_FFFF);
      csr_check(read_only[k]);
    end
    foreach (reserved[k]) begin
      csr_write_checked(reserved[k], 32'hFFFF_FFFF);
      csr_check(reserved[k]);
    end
    csr_write_checked(A_CONTROL, 32'hFFFF_FFFE);
    csr_check(A_CONTROL);
    csr_write_checked(A_CONTROL, 32'h0000_0001);
    csr_check(A_CONTROL);
    tick();
  endtask

  task automatic check_phy_errors();
    for (int p = 0; p < PHYS; p++)
      csr_check(A_PHY_BASE + 10'(4 * p + 3));
    tick();
  endtask

  // keep full-size frames queued on every connected phy
  function automatic void feed_frames(bit [7:0] phys, int length);
    for (int p = 0; p < PHYS; p++)
      if (phys[p] && model.phy_context[p] >= 0 && frame_queue[p].size() < 2 * (length + 2))
        send_frame(p, length);
  endfunction

  // an OPEN that is rejected for the given reason, or accepted at 1.5 Gb/s for kind 7
  function automatic open_frame_t rejected_open(int p, int kind);
    open_frame_t open;
    open = open_from(p, initiator_address(p));
    case (kind)
      0: open.protocol = 3'(2 + $urandom % 6);
      1: open.rate = 4'($urandom % 8);
      2: open.destination = open.destination ^ (64'h1 << ($urandom % 64));
      3: open.source = port_address(p / 4) ^ (64'h1 << (40 + $urandom % 20));
      4: open.source = initiator_address(p < 4 ? 13 : 12);
      5: open.source = initiator_address(14);
      6: open.source = initiator_address(15);
      default: open.rate = 4'd8;
    endcase
    return open;
  endfunction

  // address frames that are discarded, or that must pass although they look odd
  function automatic void send_odd_frame(int p, int kind);
    open_frame_t open;
    frame_words_t words;
    link_item_t odd;
    open = open_from(p, initiator_address(p));
    case (kind)
      0: send_open(p, open, 8, 1'b1);
      1: send_open(p, open, 7);
      2: send_open(p, open, 9);
      3: begin
        open.frame_type = 4'(2 + $urandom % 14);
        send_open(p, open);
      end
      4: begin
        frame_queue[p].push_back(primitive_item(P_SOAF));
        frame_queue[p].push_back(data_item(32'h1100_0000));
        frame_queue[p].push_back(data_item(32'h2200_0000));
        send_open(p, open);
      end
      5: begin
        odd = data_item({K28_5, P_RRDY, 16'h0});
        odd.kchar = 4'(1 << ($urandom % 3));
        frame_queue[p].push_back(odd);
      end
      6: begin
        words = open_words(open);
        frame_queue[p].push_back(primitive_item(P_SOAF));
        for (int k = 0; k < 6; k++)
          frame_queue[p].push_back(data_item(words[k]));
        frame_queue[p].push_back(data_item(primitive_word(P_EOAF)));
        frame_queue[p].push_back(data_item(primitive_word(P_EOF)));
        frame_queue[p].push_back(primitive_item(P_EOAF));
      end
      default: send_open(p, open, 8, 1'b0, 2);
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // workload: eight connections at full rate
  // ---------------------------------------------------------------------------

  task automatic run_workload();
    real throughput;
    bit started;
    cycle_limit = 16000;
    program_table();
    connect_all(8'hFF, 0);
    check_contexts("eight inbound connections");
    started = 1'b0;
    while (1) begin
      feed_frames(8'hFF, FRAME_WORDS);
      if (!window_open) begin
        started = 1'b1;
        for (int c = 0; c < CONTEXTS; c++)
          if (rx_taken[c] < 300)
            started = 1'b0;
        if (started) begin
          window_open = 1'b1;
          window_start = cycle;
          window_end = cycle + 2000;
        end
      end else if (cycle > window_end) begin
        break;
      end
      tick();
    end
    wait_quiet();
    close_all();
    tick(10);
    check_contexts("after the workload");
    check_registers();

    throughput = real'(window_dwords) * 4.0 * 1000.0 / (real'(window_end - window_start) * period_ns);
    $display("FIGURE throughput_mbyte_s %0.1f", throughput);
    $display("FIGURE open_latency_cycles %0d", worst_open_latency);
    $display("FIGURE buffer_latency_cycles %0d", worst_buffer_latency);
    if (throughput < 2400.0)
      fail($sformatf("throughput %0.1f MB/s is below 2400", throughput));
    if (timed_dwords == 0)
      fail("no dword with a successor in the next cycle was timed");
  endtask

  // ---------------------------------------------------------------------------
  // inbound OPEN answers
  // ---------------------------------------------------------------------------

  task automatic run_open_answers();
    int initiator [PHYS], wait_time [PHYS], blocked [PHYS];
    int released [$];
    int c;
    cycle_limit = 30000;
    program_table();
    for (int p = 0; p < PHYS; p++)
      tx_ready_mode[p] = 1;

    // eight EOAFs in one cycle, two of them from one initiator
    initiator = '{0, 0, 1, 2, 3, 4, 5, 6};
    wait_time = '{2, 2, 0, 7, 1, 0, 3, 0};
    blocked = '{0, 0, 0, 0, 0, 0, 0, 0};
    open_inbound(8'hFF, initiator, wait_time, blocked);
    check_contexts("eight aligned OPENs");
    for (int p = 0; p < PHYS; p++)
      send_frame(p, 6 + p);
    wait_quiet();

    // every context keeps unread data and closes, so it stays DRAINING
    for (int k = 0; k < CONTEXTS; k++)
      rx_ready_mode[k] = 0;
    for (int p = 0; p < PHYS; p++)
      send_frame(p, 20);
    `WAIT_FOR(frames_sent(8'hFF), 200, "the frames to go out")
    tick(20);
    close_all();
    tick(10);
    check_contexts("eight contexts draining");
    check_registers();

    // three contexts drain, then eight OPENs compete for them
    released = '{1, 4, 6};
    foreach (released[k])
      rx_ready_mode[released[k]] = 1;
    `WAIT_FOR(model.pending_dwords(1) + model.pending_dwords(4) + model.pending_dwords(6) == 0, 200, "three contexts to drain")
    tick(10);
    check_contexts("three contexts drained");
    initiator = '{5, 5, 2, 9, 3, 10, 0, 11};
    wait_time = '{4, 4, 9, 0, 0, 4, 2, 4};
    blocked = '{0, 0, 0, 0, 1, 0, 0, 0};
    open_inbound(8'hFF, initiator, wait_time, blocked);
    check_contexts("eight OPENs for three contexts");
    for (int p = 0; p < PHYS; p++)
      if (model.phy_context[p] >= 0)
        send_frame(p, 9);
    `WAIT_FOR(frames_sent(8'hFF), 200, "the frames to go out")
    tick(20);

    // the last free context goes to the larger pathway blocked count
    rx_ready_mode[0] = 1;
    `WAIT_FOR(model.pending_dwords(0) == 0, 200, "context 0 to drain")
    tick(10);
    begin
      int free_phys [$];
      for (int p = 0; p < PHYS; p++)
        if (model.phy_context[p] < 0)
          free_phys.push_back(p);
      initiator = '{7, 7, 7, 7, 7, 7, 7, 7};
      wait_time = '{0, 0, 0, 0, 0, 0, 0, 0};
      blocked = '{0, 0, 0, 0, 0, 0, 0, 0};
      initiator[free_phys[0]] = 8;
      wait_time[free_phys[0]] = 50;
      blocked[free_phys[0]] = 2;
      initiator[free_phys[1]] = 9;
      wait_time[free_phys[1]] = 10;
      blocked[free_phys[1]] = 5;
      open_inbound(8'(1 << free_phys[0] | 1 << free_phys[1]), initiator, wait_time, blocked);
      if (model.phy_context[free_phys[1]] != 0)
        fail("the model did not give the last context to the larger blocked count");
    end
    check_contexts("blocked counts");

    // free everything
    for (int k = 0; k < CONTEXTS; k++)
      rx_ready_mode[k] = 1;
    wait_quiet();
    close_all();
    tick(10);
    check_contexts("all closed");
    check_registers();

    // every reject reason on every phy
    for (int round = 0; round < PHYS; round++) begin
      for (int p = 0; p < PHYS; p++)
        send_open(p, rejected_open(p, (p + round) % 8));
      `WAIT_FOR(answers_done(8'hFF), 80, "the answers")
      tick(10);
      check_contexts("reject reasons");
      close_all();
      tick(20);
    end
    send_open(3, open_from(3, 64'h5000_0C5A_0000_0FFF));
    `WAIT_FOR(answers_done(8'h08), 60, "the answer on phy 3")
    check_registers();

    // discarded address frames, look-alike dwords and gaps, every kind on every phy
    for (int round = 0; round < PHYS; round++) begin
      for (int p = 0; p < PHYS; p++)
        send_odd_frame(p, (p + round) % 8);
      `WAIT_FOR(answers_done(8'hFF), 120, "the answers")
      tick(20);
      check_contexts("discarded frames");
      close_all();
      tick(20);
    end
    check_registers();
    check_phy_errors();
    check_register_errors();

    // opens disabled: RETRY even for a miss
    close_all();
    csr_write_checked(A_CONTROL, 32'h0);
    csr_check(A_CONTROL);
    tick();
    send_open(0, open_from(0, initiator_address(0)));
    send_open(1, open_from(1, 64'h0123_4567_89AB_CDEF));
    `WAIT_FOR(answers_done(8'h03), 80, "the answers")
    csr_write_checked(A_CONTROL, 32'h1);
    tick();
    connect(0, 0, c);
    check_contexts("opens enabled again");
    close_all();
    tick(10);
    for (int p = 0; p < PHYS; p++) begin
      csr_check(A_PHY_BASE + 10'(4 * p + 1));
      csr_check(A_PHY_BASE + 10'(4 * p + 2));
    end

    // every table entry from every phy, with all entries valid for both ports
    for (int i = 0; i < IDS; i++)
      csr_write_checked(A_ID_BASE + 10'(4 * i + 2), 32'h7);
    for (int round = 0; round < IDS; round++) begin
      for (int p = 0; p < PHYS; p++) begin
        initiator[p] = (round + 2 * p) % IDS;
        wait_time[p] = 0;
        blocked[p] = 0;
      end
      open_inbound(8'hFF, initiator, wait_time, blocked);
      check_contexts($sformatf("round %0d of every entry", round));
      end_connections(round);
    end
    for (int i = 0; i < IDS; i++)
      csr_write_checked(A_ID_BASE + 10'(4 * i + 2), {29'b0, id_control(i)});
    check_registers();
    check_phy_errors();
  endtask

  function automatic bit frames_sent(bit [7:0] phys);
    for (int p = 0; p < PHYS; p++)
      if (phys[p] && (frame_queue[p].size() != 0 || urgent_queue[p].size() != 0))
        return 1'b0;
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // arbitration keys and every phy with every context
  // ---------------------------------------------------------------------------

  // end every connection by a close, a BREAK or a link loss, by phy and round
  task automatic end_connections(int round);
    for (int p = 0; p < PHYS; p++) begin
      int c = model.phy_context[p];
      if (c < 0)
        continue;
      case ((p + round) % 3)
        0: close_pulse[c] = 1'b1;
        1: send_primitive(p, P_BREAK);
        default: begin
          link_on[p] = 1'b0;
          model.connection_broken(p);
          connection_over(p);
        end
      endcase
    end
    `WAIT_FOR(no_connections() && frames_sent(8'hFF) && no_break_due(), 400, "every connection to end")
    tick(12);
    for (int p = 0; p < PHYS; p++)
      link_on[p] = 1'b1;
    wait_delivered();
    tick(20);
  endtask

  function automatic bit no_break_due();
    for (int p = 0; p < PHYS; p++)
      if (break_due[p] >= 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic run_arbitration();
    int initiator [PHYS], wait_time [PHYS], blocked [PHYS];
    int held [$];
    cycle_limit = cycle + 60000;
    program_table();
    for (int p = 0; p < PHYS; p++)
      tx_ready_mode[p] = 1;

    for (int round = 0; round < 14; round++) begin
      int recovering = round % 4;

      // in the later rounds some contexts hold unread data, so fewer are free
      held.delete();
      if (round >= 8) begin
        bit [7:0] phys = 8'($urandom) | 8'h01;
        connect_all(phys, round);
        for (int p = 0; p < PHYS; p++)
          if (model.phy_context[p] >= 0 && $urandom % 2) begin
            rx_ready_mode[model.phy_context[p]] = 0;
            held.push_back(model.phy_context[p]);
            send_frame(p, 5);
          end
        `WAIT_FOR(frames_sent(8'hFF), 200, "the frames to go out")
        tick(20);
        close_all();
        tick(20);
      end

      // rounds 0 to 7 put phy p at place (p + round) % 8 of the key order, the later ones draw keys with ties
      for (int p = 0; p < PHYS; p++) begin
        int place = (p + round) % 8;
        initiator[p] = $urandom % 12;
        if (round < 8) begin
          blocked[p] = place < recovering ? 200 - 37 * place : 0;
          wait_time[p] = place < recovering ? $urandom % 65536 : 60000 - 7000 * place + $urandom % 5000;
        end else begin
          blocked[p] = $urandom % 4 == 0 ? 1 + $urandom % 3 : 0;
          wait_time[p] = $urandom % 2 ? 5 : $urandom % 65536;
          if (p % 2 == 1 && $urandom % 2)
            initiator[p] = initiator[p - 1];
        end
      end
      open_inbound(8'hFF, initiator, wait_time, blocked);
      check_contexts($sformatf("round %0d of competing OPENs", round));

      // data both ways through every pairing
      for (int p = 0; p < PHYS; p++)
        if (model.phy_context[p] >= 0) begin
          send_frame(p, 3 + round);
          transmit_frame(model.phy_context[p], 2 + p);
        end
      foreach (held[k])
        rx_ready_mode[held[k]] = 1;
      wait_quiet();
      end_connections(round);
      check_contexts($sformatf("round %0d ended", round));
      if (round % 4 == 3)
        check_registers();
    end
  endtask

  // ---------------------------------------------------------------------------
  // outbound opens, transmit frames, close and timeouts
  // ---------------------------------------------------------------------------

  task automatic wait_status(int c, bit [2:0] code, int limit, string what);
    `WAIT_FOR(tp_conn_status[3 * c +: 3] === code, limit, what)
  endtask

  // The peer answers our timed-out OPEN late and then our BREAK, and the block must stay silent.
  task automatic late_answer(int p, bit accept = 1'b1);
    break_reply_at[p] = -1;
    if (accept)
      send_primitive(p, P_OPEN_ACCEPT);
    break_is_answer[p] = 1'b1;
    send_primitive(p, P_BREAK);
    silent_until[p] = cycle + 40;
    `WAIT_FOR(cycle > silent_until[p], 60, "the quiet after the late answer")
  endtask

  task automatic run_outbound();
    int c;
    int opens_on_3;
    cycle_limit = 30000;
    program_table();

    // port 0 first, lowest phy
    expect_phy_of[0] = 0;
    request_open(0, 1);
    wait_status(0, S_CONNECTED, 200, "context 0 to connect");
    `WAIT_FOR(credit[0] > 0, 60, "the first RRDY on phy 0")
    check_contexts("outbound connection");

    // frames both ways, one transmit frame per RRDY
    transmit_frame(0, 10);
    transmit_frame(0, FRAME_WORDS);
    transmit_frame(0, 1);
    send_frame(0, 100);
    send_frame(0, FRAME_WORDS);
    send_frame(0, 3);
    wait_quiet();
    if (dut_frames_seen[0] != 3)
      fail($sformatf("phy 0 carried %0d transmit frames, expected 3", dut_frames_seen[0]));

    // two contexts to one initiator in one cycle
    expect_phy_of[2] = 1;
    expect_phy_of[3] = 2;
    open_pulse[2] = 1'b1;
    open_pulse_id[2] = 4;
    open_pulse[3] = 1'b1;
    open_pulse_id[3] = 4;
    tick();
    wait_status(2, S_CONNECTED, 200, "context 2 to connect");
    wait_status(3, S_CONNECTED, 200, "context 3 to connect");
    transmit_frame(2, 5);
    transmit_frame(3, 7);
    send_frame(1, 11);
    send_frame(2, 13);
    wait_quiet();
    check_contexts("two contexts to one initiator");

    // an entry for port 1 alone
    expect_phy_of[4] = 4;
    request_open(4, 13);
    wait_status(4, S_CONNECTED, 200, "context 4 to connect");

    // a rejected OPEN
    answer_mode[3] = ANSWER_REJECT;
    answer_reason[3] = R_RETRY;
    expect_phy_of[5] = 3;
    request_open(5, 2);
    wait_status(5, S_REJECTED, 200, "context 5 to be rejected");
    tick(4);
    check_contexts("rejected OPEN");

    // an invalid entry ends at once, without an OPEN
    request_open(6, 15);
    tick(40);
    check_contexts("invalid entry");
    check_registers();

    // open timeout
    csr_write_checked(A_OPEN_TMO, 32'd2);
    answer_mode[3] = ANSWER_NONE;
    expect_phy_of[5] = 3;
    request_open(5, 3);
    `WAIT_FOR(breaks_seen[3] != 0, 600, "the open timeout on phy 3")
    if (breaks_seen[3] != 0 && (break_cycle[3] - dut_eoaf_cycle[3] < 2 * CYCLES_PER_US - CYCLES_PER_US
                                || break_cycle[3] - dut_eoaf_cycle[3] > 3 * CYCLES_PER_US + 20))
      fail($sformatf("open timeout of 2 us ended after %0d cycles", break_cycle[3] - dut_eoaf_cycle[3]));
    late_answer(3);
    check_contexts("OPEN_ACCEPT after the open timeout");

    // again with our BREAK held by phy_tx_ready when the OPEN_ACCEPT arrives
    begin
      int opens = dut_opens_seen[3];
      int breaks = breaks_seen[3];
      request_open(5, 3);
      `WAIT_FOR(dut_opens_seen[3] > opens, 100, "the second OPEN on phy 3")
      tx_ready_mode[3] = 2;
      `WAIT_FOR(phy_tx_valid[3] === 1'b1 && phy_tx_dword[96 +: 32] == primitive_word(P_BREAK), 600,
                "the second open timeout on phy 3")
      dut_open_out[3] = 1'b0;
      send_primitive(3, P_OPEN_ACCEPT);
      tick(6);
      tx_ready_mode[3] = 0;
      `WAIT_FOR(breaks_seen[3] > breaks, 20, "the held BREAK on phy 3")
      late_answer(3, 1'b0);
    end
    answer_mode[3] = ANSWER_ACCEPT;
    check_contexts("OPEN_ACCEPT while our BREAK was held");
    csr_write_checked(A_OPEN_TMO, 32'd1000);

    // DONE waits for the transmit frame in progress, the close asked once the transport is done
    tx_ready_mode[0] = 1;
    transmit_frame(0, FRAME_WORDS);
    `WAIT_FOR(tx_queue_data[0].size() == 0, 1000, "context 0's frame to be taken")
    if (!dut_frame_active[0])
      fail("the frame of context 0 ended before the close could be asked");
    close_pulse[0] = 1'b1;
    `WAIT_FOR(model.phy_context[0] < 0, 600, "context 0 to close")
    tx_ready_mode[0] = 0;
    tick(10);
    check_contexts("close after a frame");

    // inbound OPEN on the only free phy of port 0 while a context asks for port 0
    connect(0, 6, c);
    opens_on_3 = dut_opens_seen[3];
    send_open(3, open_from(3, initiator_address(7)));
    tick(2);
    request_open(7, 12);
    `WAIT_FOR(answers_done(8'h08), 60, "the answer on phy 3")
    tick(20);
    check_contexts("inbound on the last free phy");
    if (dut_opens_seen[3] != opens_on_3)
      fail("the waiting context sent an OPEN on a busy phy");
    tick(300);
    expect_phy_of[7] = 1;
    close_context(2);
    wait_status(7, S_CONNECTED, 300, "context 7 to connect on the freed phy");
    check_contexts("waiting context connected");

    // close timeout
    csr_write_checked(A_CLOSE_TMO, 32'd2);
    peer_auto_close[1] = 1'b0;
    break_allowed[1] = 1'b1;
    close_pulse[7] = 1'b1;
    `WAIT_FOR(done_seen[1], 100, "DONE on phy 1")
    begin
      int done_cycle = cycle;
      `WAIT_FOR(breaks_seen[1] != 0, 600, "the close timeout on phy 1")
      if (cycle - done_cycle < CYCLES_PER_US || cycle - done_cycle > 3 * CYCLES_PER_US + 20)
        fail($sformatf("close timeout of 2 us ended after %0d cycles", cycle - done_cycle));
    end
    peer_auto_close[1] = 1'b1;
    tick(10);
    check_contexts("close timeout");

    close_all();
    tick(10);
    check_contexts("all closed");

    // every context asks while every link is down, and each wait time counts
    for (int pass = 0; pass < 2; pass++) begin
      for (int p = 0; p < PHYS; p++)
        link_on[p] = 1'b0;
      tick(12);
      for (int k = 0; k < CONTEXTS; k++) begin
        open_pulse[k] = 1'b1;
        if (pass == 0) begin
          open_pulse_id[k] = k;
          expect_phy_of[k] = k;
        end else begin
          open_pulse_id[k] = k < 4 ? 13 : 12;
          expect_phy_of[k] = (k + 4) % 8;
        end
      end
      tick(1);

      // in the second pass every transport presents a frame before its connection is up
      if (pass == 1)
        for (int k = 0; k < CONTEXTS; k++)
          transmit_frame(k, 4 + k);
      for (int p = 0; p < PHYS; p++)
        check_phy_state(p);
      while (cycle < open_taken_cycle[0] + (3 + pass) * CYCLES_PER_US)
        tick();
      check_contexts("eight contexts waiting for a phy");
      for (int p = 0; p < PHYS; p++)
        link_on[p] = 1'b1;
      for (int k = 0; k < CONTEXTS; k++)
        wait_status(k, S_CONNECTED, 300, $sformatf("context %0d to connect", k));
      for (int k = 0; k < CONTEXTS; k++) begin
        transmit_frame(k, 3 + k);
        send_frame(k, 5 + k);
      end
      wait_quiet();

      // a second frame once the transmit queue has run empty
      for (int k = 0; k < CONTEXTS; k++)
        transmit_frame(k, 9 - k);
      wait_quiet();
      check_contexts("eight outbound connections");
      close_all();
      tick(20);
    end
    check_registers();
  endtask

  // ---------------------------------------------------------------------------
  // outbound OPENs behind an address ranking
  // ---------------------------------------------------------------------------

  // Phys 3 and 7 hold half an inbound OPEN while the other links are down, so the six
  // waiting contexts land on phys 0 to 2 and 4 to 6. Contexts 1 and 5 open to entry 8,
  // the entry being rewritten.
  int ranked_phy [6] = '{0, 1, 2, 4, 5, 6};
  int ranked_entry [6] = '{3, 8, 7, 10, 2, 8};

  // One round. The links come up lead cycles after csr_req of the _LO write rises, or
  // -lead cycles before the write is begun, and start gives each phy's SOAF cycle counted
  // from that link-up.
  task automatic ranked_round(bit rewrite, bit [63:0] value, int lead, output int start [PHYS]);
    open_frame_t held [PHYS];
    int link_cycle;

    // half an inbound OPEN on phys 3 and 7
    for (int p = 0; p < PHYS; p++)
      link_on[p] = p % 4 == 3;
    tick(12);
    held[3] = open_from(3, initiator_address(6));
    held[7] = open_from(7, initiator_address(11));
    send_open_head(3, held[3]);
    send_open_head(7, held[7]);
    `WAIT_FOR(frames_sent(8'h88), 40, "the first halves of the held OPENs")

    // six contexts wait for a phy
    for (int k = 0; k < 6; k++) begin
      open_pulse[k] = 1'b1;
      open_pulse_id[k] = ranked_entry[k];
      expect_phy_of[k] = ranked_phy[k];
    end
    tick();
    if (rewrite)
      csr_write_checked(A_ID_BASE + 10'(4 * 8), value[63:32]);
    while (cycle < open_taken_cycle[0] + 2 * CYCLES_PER_US + 40)
      tick();

    // links up around the _LO write, held OPENs ending in the same window
    if (rewrite && lead >= 0) begin
      csr_write_begin(A_ID_BASE + 10'(4 * 8 + 1), value[31:0]);
      `WAIT_FOR(csr_req === 1'b1, 20, "csr_req of the _LO write")
      tick(lead);
    end
    link_cycle = cycle;
    for (int p = 0; p < PHYS; p++)
      link_on[p] = 1'b1;
    if (rewrite && lead < 0) begin
      tick(-lead);
      csr_write_begin(A_ID_BASE + 10'(4 * 8 + 1), value[31:0]);
    end
    while (cycle < link_cycle + 8)
      tick();
    send_open_tail(3, held[3]);
    send_open_tail(7, held[7]);
    for (int k = 0; k < 6; k++)
      wait_status(k, S_CONNECTED, 300, $sformatf("context %0d to connect", k));
    `WAIT_FOR(answers_done(8'h88), 40, "the answers to the held OPENs")
    if (rewrite)
      csr_write_end();
    for (int p = 0; p < PHYS; p++)
      start[p] = dut_soaf_cycle[p] - link_cycle;
    check_contexts("outbound OPENs during a ranking");

    // a frame each way on every connection
    for (int k = 0; k < 6; k++) begin
      transmit_frame(k, 3 + k);
      send_frame(ranked_phy[k], 4 + k);
    end
    send_frame(3, 6);
    send_frame(7, 7);
    wait_quiet();
    close_all();
    tick(20);
    check_contexts("closed after the ranking");
  endtask

  task automatic run_ranked_opens();
    int base [PHYS], start [PHYS];
    int leads [3] = '{-1, 2, -4};
    int waited;
    bit [63:0] original;
    original = model.address[8];
    waited = 0;
    ranked_round(1'b0, 64'h0, 0, base);
    for (int round = 0; round < 3; round++) begin
      ranked_round(1'b1, round != 1 ? 64'h5000_0C6F_0001_8000 : original, leads[round], start);
      for (int k = 0; k < 6; k++) begin
        int p = ranked_phy[k];
        note($sformatf("phy %0d: SOAF %0d cycles after the links came up, %0d without a ranking", p, start[p], base[p]));
        if (start[p] > base[p] + 18)
          fail($sformatf("phy %0d: OPEN started %0d cycles after the links came up during a ranking, %0d without one",
                         p, start[p], base[p]));
        if (start[p] > base[p])
          waited++;
      end
    end
    if (waited == 0)
      fail("no outbound OPEN waited for a ranking");
    settle_ranking();
    csr_check(A_ID_BASE + 10'(4 * 8));
    csr_check(A_ID_BASE + 10'(4 * 8 + 1));
    write_address(8, original);
    settle_ranking();
    csr_check(A_ID_BASE + 10'(4 * 8 + 1));
    check_registers();
  endtask

  // ---------------------------------------------------------------------------
  // crossing OPENs
  // ---------------------------------------------------------------------------

  // arm phy p to answer the block's OPEN with its own
  function automatic void arm_crossing(int p, bit [63:0] source, bit same_wait, int extra);
    cross_armed[p] = 1'b1;
    cross_open[p] = open_from(p, source);
    cross_same_wait[p] = same_wait;
    cross_wait_extra[p] = extra;
  endfunction

  // only phy p is up, so every outbound OPEN goes there
  task automatic isolate(int p);
    for (int q = 0; q < PHYS; q++)
      link_on[q] = q == p;
    tick(12);
  endtask

  // wait for context c to connect, closing an inbound connection on the phy first if one won it
  task automatic connect_after_crossing(int p, int c);
    `WAIT_FOR(model.status[c] == S_CONNECTED || (model.phy_context[p] >= 0 && model.phy_context[p] != c && credit[p] > 0),
              300, $sformatf("context %0d or the inbound OPEN to connect on phy %0d", c, p))
    if (model.phy_context[p] >= 0 && model.phy_context[p] != c) begin
      send_frame(p, 6);
      wait_quiet();
      close_context(model.phy_context[p]);
    end
    `WAIT_FOR(model.status[c] == S_CONNECTED, 300, $sformatf("context %0d to connect on phy %0d", c, p))
    wait_status(c, S_CONNECTED, 100, $sformatf("context %0d to show CONNECTED", c));
    transmit_frame(c, 4);
    wait_quiet();
    check_contexts("after the crossing");
    close_all();
    tick(20);
  endtask

  task automatic run_crossing();
    int latency;
    cycle_limit = 60000;
    program_table();

    // time from the request to the block's SOAF
    expect_phy_of[0] = 0;
    request_open(0, 3);
    wait_status(0, S_CONNECTED, 200, "context 0 to connect");
    latency = dut_soaf_cycle[0] - open_taken_cycle[0];
    note($sformatf("request to SOAF: %0d cycles", latency));
    close_all();
    tick(20);
    if (initiator_address(3) >= port_address(0) || initiator_address(3) >= port_address(1))
      fail("entry 3 must lie below both port addresses");
    if (initiator_address(0) <= port_address(0) || initiator_address(0) <= port_address(1))
      fail("entry 0 must lie above both port addresses");

    // Six kinds of crossing, each on several phys and from several contexts. The second pass
    // shifts the kinds by one, so that every engine also loses on address at equal wait times.
    for (int turn = 0; turn < 4 * PHYS; turn++) begin
      int p = turn % PHYS;
      int c = (turn * 3) % CONTEXTS;
      int kind = (turn + turn / (2 * PHYS)) % 6;
      isolate(p);
      expect_phy_of[c] = p;
      case (kind)
        0: arm_crossing(p, initiator_address(3), 1'b1, 0);
        1: arm_crossing(p, initiator_address(3), 1'b0, 1 + $urandom % 300);
        2: arm_crossing(p, initiator_address(0), 1'b1, 0);
        3: ;
        4: arm_crossing(p, port_address(p / 4) + 1, 1'b1, 0);
        default: begin
          model.miss_uncertain = 1'b1;
          arm_crossing(p, port_address(p / 4) - 1, 1'b1, 0);
        end
      endcase
      request_open(c, kind == 2 ? 0 : 3);
      if (kind == 3) begin
        int lead = 1 + 3 * (turn % 2);
        while (cycle < open_taken_cycle[c] + latency - lead)
          tick();
        send_open(p, open_from(p, initiator_address(5), 100));
      end
      connect_after_crossing(p, c);
      if (kind == 4) begin
        csr_check(A_MISS_PHY);
        csr_check(A_MISS_HI);
        csr_check(A_MISS_LO);
      end
    end
    for (int q = 0; q < PHYS; q++)
      link_on[q] = 1'b1;
    tick(20);
    check_contexts("all closed");
    check_registers();
  endtask

  // ---------------------------------------------------------------------------
  // receive credit, stalls and frame ends
  // ---------------------------------------------------------------------------

  task automatic run_credit();
    int c0, c;
    int taken_before;
    cycle_limit = 40000;
    program_table();

    // two largest frames against a stalled transport
    for (int k = 0; k < CONTEXTS; k++)
      rx_ready_mode[k] = 0;
    connect(0, 0, c0);
    send_frame(0, FRAME_WORDS);
    send_frame(0, FRAME_WORDS);
    `WAIT_FOR(frame_queue[0].size() <= FRAME_WORDS + 2, 400, "the first frame to go out")
    tick(400);
    if (rrdy_total[0] != 1)
      fail($sformatf("%0d RRDYs with the transport stalled, expected 1", rrdy_total[0]));
    if (frame_queue[0].size() != FRAME_WORDS + 2)
      fail("the second frame started without credit");
    csr_check(A_CTX_BASE + 10'(c0));
    rx_ready_mode[c0] = 1;
    taken_before = rx_taken[c0];
    `WAIT_FOR(rrdy_total[0] == 2, 400, "the second RRDY")
    if (rx_taken[c0] - taken_before < 14)
      fail($sformatf("the second RRDY came after %0d dwords were read, expected 14", rx_taken[c0] - taken_before));
    wait_quiet();

    // frame ends: idle cycles before EOF, CRC error, oversize, one and two dwords, gaps
    send_frame(0, 30, 1'b0, 5);
    send_frame(0, 40, 1'b1);
    send_frame(0, 300);
    send_frame(0, 1);
    send_frame(0, 2, 1'b1, 3);
    send_frame(0, 50, 1'b0, 0, 7);
    send_frame(0, FRAME_WORDS, 1'b0, 2);
    wait_quiet();

    // contexts stalled independently, with traffic both ways
    connect_all(8'hFE, 1);
    c = model.phy_context[0];
    for (int p = 0; p < PHYS; p++) begin
      int k = model.phy_context[p];
      rx_ready_mode[k] = (p == 0) ? 0 : 1 + p % 3;
      send_frame(p, FRAME_WORDS);
      send_frame(p, 100);
      send_frame(p, 17);
    end
    tx_ready_mode[5] = 1;
    tx_ready_mode[6] = 1;
    transmit_frame(model.phy_context[2], FRAME_WORDS);
    transmit_frame(model.phy_context[4], 60);
    transmit_frame(model.phy_context[5], 33);
    taken_before = rx_taken[c];
    `WAIT_FOR(stalled_alone(c), 3000, "the other contexts to finish while one is stalled")
    if (rx_taken[c] != taken_before)
      fail("the stalled context delivered dwords");
    rx_ready_mode[c] = 1;
    wait_quiet();
    tx_ready_mode[5] = 0;
    tx_ready_mode[6] = 0;
    for (int k = 0; k < CONTEXTS; k++)
      rx_ready_mode[k] = 1;
    close_all();
    tick(10);
    check_contexts("all closed");
    check_registers();

    // RRDY credit left unused by one connection does not carry into the next
    for (int p = 0; p < PHYS; p++)
      peer_rrdy_initial[p] = 2;
    connect_all(8'hFF, 5);
    for (int p = 0; p < PHYS; p++)
      transmit_frame(model.phy_context[p], 3 + p);
    wait_quiet();
    close_all();
    tick(20);
    for (int p = 0; p < PHYS; p++)
      peer_rrdy_initial[p] = 0;
    connect_all(8'hFF, 6);
    for (int p = 0; p < PHYS; p++)
      transmit_frame(model.phy_context[p], 5);
    tick(40);
    for (int p = 0; p < PHYS; p++) begin
      peer_rrdy_initial[p] = 1;
      send_primitive(p, P_RRDY);
    end
    wait_quiet();
    close_all();
    tick(10);
    check_contexts("all closed");
  endtask

  function automatic bit stalled_alone(int stalled);
    for (int k = 0; k < CONTEXTS; k++)
      if (k != stalled && model.pending_dwords(k) != 0)
        return 1'b0;
    for (int p = 1; p < PHYS; p++)
      if (frame_queue[p].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // BREAK, link loss, draining and close races
  // ---------------------------------------------------------------------------

  task automatic run_abort();
    int c0, c1, c2, c3, c;
    int breaks;
    cycle_limit = 40000;
    program_table();
    csr_write_checked(A_OPEN_TMO, 32'd2);
    csr_write_checked(A_CLOSE_TMO, 32'd2);
    connect(0, 0, c0);
    connect(1, 1, c1);
    connect(2, 2, c2);
    connect(3, 3, c3);

    // BREAK in mid-frame
    frame_queue[0].push_back(primitive_item(P_SOF));
    for (int k = 0; k < 50; k++)
      frame_queue[0].push_back(data_item(rx_word(0, 99, k)));
    frame_queue[0].push_back(primitive_item(P_BREAK));
    `WAIT_FOR(frame_queue[0].size() == 0 && break_due[0] < 0, 200, "the BREAK answer on phy 0")
    wait_delivered();
    tick(10);
    check_contexts("BREAK in mid-frame");

    // link loss in mid-frame
    frame_queue[1].push_back(primitive_item(P_SOF));
    for (int k = 0; k < 60; k++)
      frame_queue[1].push_back(data_item(rx_word(1, 99, k)));
    `WAIT_FOR(frame_queue[1].size() == 0, 200, "the frame on phy 1")
    tick(8);
    breaks = breaks_seen[1];
    link_on[1] = 1'b0;
    model.connection_broken(1);
    connection_over(1);
    tick(40);
    if (breaks_seen[1] != breaks)
      fail("BREAK sent after link loss");
    wait_delivered();
    tick(10);
    check_contexts("link loss in mid-frame");
    link_on[1] = 1'b1;
    tick(10);
    connect(1, 4, c);
    send_frame(1, 20);
    wait_quiet();

    // a frame with no RRDY outstanding breaks the connection
    rx_ready_mode[c2] = 0;
    send_frame(2, FRAME_WORDS);
    `WAIT_FOR(frame_queue[2].size() == 0, 400, "the frame on phy 2")
    tick(100);
    begin
      link_item_t start;
      start = primitive_item(P_SOF);
      start.credit = 1'b0;
      break_allowed[2] = 1'b1;
      frame_queue[2].push_back(start);
    end
    `WAIT_FOR(breaks_seen[2] != 0, 200, "the BREAK for a frame without credit")
    tick(10);
    check_contexts("frame without credit, data left");
    rx_ready_mode[c2] = 1;
    wait_delivered();
    tick(10);
    check_contexts("frame without credit, drained");

    // a context closed with unread frames stays DRAINING under its own ID
    rx_ready_mode[c3] = 0;
    send_frame(3, 20);
    send_frame(3, 30);
    `WAIT_FOR(frame_queue[3].size() == 0, 200, "the frames on phy 3")
    tick(20);
    close_context(c3);
    tick(10);
    check_contexts("closed with unread frames");
    csr_check(A_CTX_BASE + 10'(c3));
    connect(0, 5, c);
    connect(2, 6, c);
    connect(4, 7, c);
    connect(5, 8, c);
    connect(6, 9, c);
    connect(7, 10, c);
    check_contexts("seven connections and one draining context");
    send_open(3, open_from(3, initiator_address(11)));
    `WAIT_FOR(answers_done(8'h08), 60, "RETRY while draining")
    rx_ready_mode[c3] = 1;
    `WAIT_FOR(model.pending_dwords(c3) < 10, 100, "part of the drain")
    rx_ready_mode[c3] = 0;
    tick(10);
    check_contexts("partly drained");
    send_open(3, open_from(3, initiator_address(11)));
    `WAIT_FOR(answers_done(8'h08), 60, "RETRY while draining")
    rx_ready_mode[c3] = 1;
    wait_delivered();
    tick(10);
    check_contexts("drained");
    connect(3, 11, c);
    if (c != c3)
      fail($sformatf("the drained context %0d was not the one given, %0d was", c3, c));
    check_contexts("drained context reused");
    send_frame(3, 8);
    wait_quiet();

    // the initiator's DONE first
    send_primitive(4, P_DONE);
    tick(20);
    close_context(model.phy_context[4]);
    tick(10);
    check_contexts("closed after the initiator's DONE");
    tick(20);

    // an OPEN in the cycle after the block's CLOSE
    c = model.phy_context[6];
    rx_ready_mode[c] = 0;
    send_frame(6, 5);
    `WAIT_FOR(frame_queue[6].size() == 0, 100, "the frame on phy 6")
    tick(10);
    peer_auto_close[6] = 1'b0;
    close_pulse[c] = 1'b1;
    `WAIT_FOR(done_seen[6], 100, "DONE on phy 6")
    send_primitive(6, P_DONE);
    send_primitive(6, P_CLOSE);
    `WAIT_FOR(close_seen[6] || model.phy_context[6] < 0, 100, "CLOSE on phy 6")
    send_open(6, open_from(6, initiator_address(0)));
    `WAIT_FOR(answers_done(8'h40), 60, "the answer on phy 6")
    peer_auto_close[6] = 1'b1;
    tick(10);
    check_contexts("OPEN after the CLOSE");
    rx_ready_mode[c] = 1;
    wait_delivered();

    // BREAK during the close
    peer_auto_close[5] = 1'b0;
    c = model.phy_context[5];
    close_pulse[c] = 1'b1;
    `WAIT_FOR(done_seen[5], 100, "DONE on phy 5")
    send_primitive(5, P_DONE);
    tick(2);
    break_phy(5);
    peer_auto_close[5] = 1'b1;
    tick(10);
    check_contexts("BREAK during the close");
    close_all();
    tick(20);

    // the initiator's DONE comes late, after frames full of look-alike primitives
    connect_all(8'hFF, 3);
    for (int p = 0; p < PHYS; p++) begin
      send_frame(p, 20 + p);
      peer_auto_close[p] = 1'b0;
    end
    wait_quiet();
    for (int p = 0; p < PHYS; p++)
      if (model.phy_context[p] >= 0)
        close_pulse[model.phy_context[p]] = 1'b1;
    `WAIT_FOR(dones_seen(), 100, "DONE on every phy")
    tick(30);
    check_contexts("the initiator's DONE outstanding");
    for (int p = 0; p < PHYS; p++) begin
      peer_auto_close[p] = 1'b1;
      if (model.phy_context[p] >= 0)
        send_primitive(p, P_DONE);
    end
    `WAIT_FOR(no_connections(), 100, "the late closes")
    tick(20);

    // a BREAK between EOAF and the answer replaces it, for OPENs to be accepted and rejected
    for (int trial = 0; trial < 10; trial++) begin
      int p = (3 * trial) % PHYS;
      int lead = 1 + trial % 5;
      send_open(p, open_from(p, initiator_address(trial < 5 ? 9 : 14)));
      `WAIT_FOR(frame_queue[p].size() == 0, 40, "the OPEN to go out")
      while (cycle < eoaf_sent_cycle[p] + lead)
        tick();
      send_primitive(p, P_BREAK);
      tick(2);
      `WAIT_FOR(break_due[p] < 0 && cycle > only_break_until[p], 100, $sformatf("the BREAK answer on phy %0d", p))
      check_contexts($sformatf("BREAK %0d cycles after EOAF", lead));
    end
    check_registers();

    for (int p = 0; p < PHYS; p++)
      tx_ready_mode[p] = 1;
    close_all();
    tick(10);
    check_contexts("all closed");
    check_registers();
  endtask

  // ---------------------------------------------------------------------------
  // resets
  // ---------------------------------------------------------------------------

  // connections on every phy with frames both ways and some stalls
  task automatic start_traffic();
    connect_all(8'hFF, 2);
    for (int p = 0; p < PHYS; p++) begin
      rx_ready_mode[model.phy_context[p]] = 1 + p % 3;
      send_frame(p, FRAME_WORDS);
      send_frame(p, 90);
      send_frame(p, FRAME_WORDS);
    end
    for (int c = 0; c < CONTEXTS; c += 2)
      transmit_frame(c, 120);
  endtask

  task automatic check_reset_values();
    csr_check(A_BLOCK_ID);
    csr_check(A_CONTROL);
    csr_check(A_OPEN_TMO);
    csr_check(A_CLOSE_TMO);
    csr_check(A_RANK_STATUS);
    csr_check(A_PORT0_HI + 1);
    for (int i = 0; i < IDS; i++) begin
      csr_check(A_ID_BASE + 10'(4 * i + 1));
      csr_check(A_ID_BASE + 10'(4 * i + 2));
      csr_check(A_ID_BASE + 10'(4 * i + 3));
    end
    check_registers();
  endtask

  task automatic run_core_reset();
    bit [31:0] rdata;
    bit error, done;
    int breaks_before [PHYS];
    cycle_limit = 40000;
    program_table();

    // a reject and a protocol error on every phy, for the reset to clear
    for (int p = 0; p < PHYS; p++) begin
      send_open(p, open_from(p, initiator_address(14)));
      send_odd_frame(p, 5);
    end
    `WAIT_FOR(answers_done(8'hFF) && frames_sent(8'hFF), 80, "the rejects")
    tick(10);
    check_registers();
    check_phy_errors();
    start_traffic();
    tick(300);

    // core reset while a register write is crossing
    csr_begin(1'b1, A_CONTROL, 32'h0);
    @(posedge csr_req);
    #(6);
    core_reset_assert();
    csr_end(rdata, error, done);
    if (!done || !error)
      fail($sformatf("write in progress at the core reset: done %b csr_error %b, expected an error", done, error));

    // traffic and a register access while the core is in reset
    send_open(0, open_from(0, initiator_address(0)));
    send_frame(1, 12);
    credit[1] = 1;
    transmit_frame(2, 5);
    csr_access(1'b1, A_OPEN_TMO, 32'd7, rdata, error, done);
    if (!done || !error)
      fail($sformatf("write during the core reset: done %b csr_error %b, expected an error", done, error));
    csr_access(1'b0, A_BLOCK_ID, 32'h0, rdata, error, done);
    if (!done || !error)
      fail($sformatf("read during the core reset: done %b csr_error %b, expected an error", done, error));
    `WAIT_FOR(frames_sent(8'hFF), 100, "the dwords sent in reset")
    tx_queue_data[2].delete();
    tx_queue_last[2].delete();
    tx_expected[2].delete();
    tx_expected_length[2].delete();
    tick(4);
    @(posedge core_clk);
    #(drive_offset_ns);
    breaks_before = breaks_seen;
    core_reset_release();

    // the first access after the release completes normally
    csr_access(1'b1, A_CLOSE_TMO, 32'd55, rdata, error, done);
    if (!done || error)
      fail($sformatf("first write after the core reset: done %b csr_error %b", done, error));
    else
      void'(model.write_register(A_CLOSE_TMO, 32'd55));
    tick();

    // one BREAK from every engine whose link is up
    for (int p = 0; p < PHYS; p++)
      if (breaks_seen[p] != breaks_before[p] + 1)
        fail($sformatf("phy %0d: %0d BREAKs after the core reset, expected one", p, breaks_seen[p] - breaks_before[p]));
    check_contexts("after the core reset");
    check_reset_values();
    check_phy_errors();

    // the block works again
    program_table();
    start_traffic();
    wait_delivered(8000);
    wait_quiet();
    for (int k = 0; k < CONTEXTS; k++)
      rx_ready_mode[k] = 1;
    close_all();
    tick(10);
    check_contexts("all closed");
    check_registers();
  endtask

  task automatic run_reg_reset();
    bit [31:0] rdata;
    bit error, done;
    cycle_limit = 40000;
    program_table();
    start_traffic();
    tick(300);

    // register port reset while a write is crossing
    csr_begin(1'b1, A_OPEN_TMO, 32'd1234);
    @(posedge csr_req);
    #(50);
    reg_rst_n = 1'b0;
    reg_in_reset = 1'b1;
    csr_end(rdata, error, done);
    #(200);
    @(posedge reg_clk);
    #(10);
    reg_rst_n = 1'b1;
    reg_in_reset = 1'b0;

    // first access in the first cycle after the release
    csr_access(1'b0, A_BLOCK_ID, 32'h0, rdata, error, done);
    if (!done || error || rdata !== 32'h5C4D_0000 + CONTEXTS)
      fail($sformatf("first read after the register port reset: done %b csr_error %b data %h", done, error, rdata));
    tick();
    csr_access(1'b0, A_OPEN_TMO, 32'h0, rdata, error, done);
    if (rdata[15:0] == 16'd1234)
      void'(model.write_register(A_OPEN_TMO, 32'd1234));
    else if (rdata[15:0] != 16'd1000)
      fail($sformatf("OPEN_TMO reads %0d after a write cut by the register port reset", rdata[15:0]));
    csr_write_checked(A_CLOSE_TMO, 32'd77);
    csr_check(A_CLOSE_TMO);

    // traffic was not disturbed
    wait_delivered(8000);
    wait_quiet();
    for (int p = 0; p < PHYS; p++)
      if (breaks_seen[p] != 0)
        fail($sformatf("phy %0d: BREAK during the register port reset", p));
    check_contexts("after the register port reset");
    for (int k = 0; k < CONTEXTS; k++)
      rx_ready_mode[k] = 1;
    close_all();
    tick(10);
    check_contexts("all closed");
    check_registers();
  endtask

  // ---------------------------------------------------------------------------
  // address writes while OPENs arrive
  // ---------------------------------------------------------------------------

  // OPENs on the given phys, one every period cycles each, from the given sources
  bit [63:0] rolling_source [PHYS];
  bit [7:0] rolling_phys;
  int rolling_period;

  task automatic rolling_step(int offset [PHYS]);
    for (int p = 0; p < PHYS; p++) begin
      if (!rolling_phys[p])
        continue;
      if (peer_connected[p] && credit[p] > 0 && urgent_queue[p].size() == 0 && break_due[p] < 0)
        send_primitive(p, P_BREAK);
      if ((cycle - offset[p]) % rolling_period == 0) begin
        if (frame_queue[p].size() != 0 || answer_pending[p] || answer_seen[p] || peer_connected[p] || break_due[p] >= 0)
          fail($sformatf("phy %0d: not ready for the next OPEN", p));
        else
          send_open(p, open_from(p, rolling_source[p]));
      end
    end
  endtask

  task automatic roll(int count, int offset [PHYS]);
    repeat (count) begin
      rolling_step(offset);
      tick();
    end
  endtask

  task automatic roll_during_write(bit [9:0] addr, bit [31:0] data, int offset [PHYS]);
    csr_write_begin(addr, data);
    while (job_busy) begin
      rolling_step(offset);
      tick();
    end
    csr_write_end();
    roll(40, offset);
  endtask

  // stop the rolling OPENs and break what is still connected
  task automatic stop_rolling(int offset [PHYS]);
    rolling_phys = 8'h00;
    `WAIT_FOR(answers_done(8'hFF), 60, "the last answers")
    tick(12);
    for (int p = 0; p < PHYS; p++)
      if (peer_connected[p])
        send_primitive(p, P_BREAK);
    `WAIT_FOR(no_connections() && frames_sent(8'hFF), 100, "the last connections to break")
    tick(40);
  endtask

  task automatic run_id_rewrite();
    int offset [PHYS];
    bit [63:0] fresh;
    cycle_limit = 40000;
    program_table();

    // rejected OPENs every two cycles across the phys while both halves are written
    rolling_phys = 8'hFF;
    rolling_period = 17;
    for (int p = 0; p < PHYS; p++) begin
      offset[p] = 2 * p;
      rolling_source[p] = initiator_address(14);
    end
    fresh = 64'h5000_0C5A_8000_0000;
    table_uncertain = 1'b1;
    roll(34, offset);
    roll_during_write(A_ID_BASE + 10'(4 * 5), fresh[63:32], offset);
    roll_during_write(A_ID_BASE + 10'(4 * 5 + 1), fresh[31:0], offset);
    roll(40, offset);
    stop_rolling(offset);
    table_uncertain = 1'b0;
    settle_ranking();
    wait_ranking();

    // accepted OPENs from another initiator, each broken again once connected
    rolling_phys = 8'hF0;
    rolling_period = 96;
    for (int p = 0; p < PHYS; p++) begin
      offset[p] = 24 * (p % 4);
      rolling_source[p] = initiator_address(6);
    end
    table_uncertain = 1'b1;
    roll(96, offset);
    roll_during_write(A_ID_BASE + 10'(4 * 7), 32'h5000_0C5A, offset);
    roll_during_write(A_ID_BASE + 10'(4 * 7 + 1), 32'h0000_2001, offset);
    roll(96, offset);
    stop_rolling(offset);
    table_uncertain = 1'b0;
    settle_ranking();
    wait_ranking();

    // the rewritten entry: its old address misses, its new one connects
    rolling_phys = 8'h11;
    rolling_period = 64;
    offset = '{0, 0, 0, 0, 32, 0, 0, 0};
    rolling_source[0] = initiator_address(5);
    rolling_source[4] = fresh;
    table_uncertain = 1'b1;
    roll(64, offset);
    roll_during_write(A_ID_BASE + 10'(4 * 5), initiator_address(5) >> 32, offset);
    roll_during_write(A_ID_BASE + 10'(4 * 5 + 1), 32'(initiator_address(5)), offset);
    roll(128, offset);
    stop_rolling(offset);
    table_uncertain = 1'b0;
    settle_ranking();
    wait_ranking();
    if (!new_table_seen)
      fail("no OPEN saw the new address");
    for (int i = 0; i < IDS; i++) begin
      csr_check(A_ID_BASE + 10'(4 * i));
      csr_check(A_ID_BASE + 10'(4 * i + 1));
      csr_check(A_ID_BASE + 10'(4 * i + 3));
    end
    csr_check(A_PORT0_HI);
    csr_check(A_PORT0_HI + 1);

    // after the switch the answers are exact again
    rolling_phys = 8'h11;
    roll(192, offset);
    stop_rolling(offset);
    check_contexts("after the rewrite");

    // Sources looked up before an address switch and allocated after it. Only the OPENs
    // that hit the switched entry get RETRY.
    begin
      bit [63:0] moved;
      bit [7:0] phys;
      open_frame_t split [PHYS];
      moved = model.address[2];
      fresh = 64'h5000_0C5B_0000_1FFF;
      phys = 8'b0110_0101;
      split[0] = open_from(0, moved);
      split[5] = open_from(5, moved);
      split[2] = open_from(2, fresh);
      split[6] = open_from(6, model.address[4]);
      for (int p = 0; p < PHYS; p++)
        if (phys[p])
          send_open_head(p, split[p]);
      `WAIT_FOR(frames_sent(phys), 40, "the first halves of the OPENs")
      tick(8);
      write_address(2, fresh);
      settle_ranking();
      for (int p = 0; p < PHYS; p++)
        if (phys[p])
          send_open_tail(p, split[p]);
      `WAIT_FOR(answers_done(phys), 80, "the answers after the switch")
      tick(12);
      check_contexts("lookups before the switch");
      stop_rolling(offset);
    end

    // Entry 11 takes the address of entry 4. The lower entry wins the lookup, so OPENs from
    // that address on every phy are bound under ID 4.
    begin
      bit [63:0] shared;
      shared = model.address[4];
      write_address(11, shared);
      settle_ranking();
      csr_check(A_ID_BASE + 10'(4 * 4 + 3));
      csr_check(A_ID_BASE + 10'(4 * 11 + 3));
      for (int p = 0; p < PHYS; p++)
        send_open(p, open_from(p, shared));
      `WAIT_FOR(answers_done(8'hFF), 80, "the answers to the shared address")
      if (tp_conn_up !== 8'hFF)
        fail($sformatf("tp_conn_up %b after eight OPENs from the shared address", tp_conn_up));
      for (int c = 0; c < CONTEXTS; c++)
        if (tp_conn_up[c] === 1'b1 && tp_conn_id[4 * c +: 4] !== 4'd4)
          fail($sformatf("context %0d shows ID %0d for the shared address, expected 4", c, tp_conn_id[4 * c +: 4]));
      check_contexts("a shared address");
      for (int p = 0; p < PHYS; p++)
        if (context_of(p) >= 0)
          send_frame(p, 6);
      wait_quiet();
      close_all();
      tick(20);
      write_address(11, initiator_address(11));
      wait_ranking();
      check_contexts("the shared address closed");
    end
    check_registers();
  endtask

  task automatic finish_run();
    for (int p = 0; p < PHYS; p++)
      if (answer_pending[p])
        fail($sformatf("phy %0d: an OPEN answer was still due", p));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  initial begin
    model = new();
    error_count = 0;
    checks_on = 1'b0;
    core_in_reset = 1'b1;
    reg_in_reset = 1'b1;
    reset_release_cycle = 0;
    cycle_limit = 60000;
    worst_open_latency = 0;
    worst_buffer_latency = 0;
    timed_dwords = 0;
    window_open = 1'b0;
    window_dwords = 0;
    ranking_ack_cycle = 0;
    new_destination_soaf = -1;
    table_uncertain = 1'b0;
    new_table_seen = 1'b0;
    reset_grace_until = 0;
    release_silent_until = -1;
    for (int p = 0; p < PHYS; p++) begin
      link_on[p] = 1'b1;
      tx_ready_mode[p] = 0;
      frame_number[p] = 0;
      peer_rrdy_initial[p] = 1;
      peer_auto_rrdy[p] = 1'b1;
      peer_auto_close[p] = 1'b1;
      answer_mode[p] = ANSWER_ACCEPT;
      answer_reason[p] = R_RETRY;
      answer_delay[p] = 4;
      answers_checked[p] = 0;
      dut_opens_seen[p] = 0;
      dut_frames_seen[p] = 0;
      breaks_seen[p] = 0;
      break_cycle[p] = 0;
      closes_completed[p] = 0;
      break_reply_delay[p] = 4;
      cross_same_wait[p] = 1'b1;
      cross_wait_extra[p] = 0;
      crossing[p] = 1'b0;
      eoaf_sent_cycle[p] = 0;
      soaf_sent_cycle[p] = 0;
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      rx_ready_mode[c] = 1;
      ready_since[c] = 32'h7FFF_FFFF;
      rx_taken[c] = 0;
      tx_frame_number[c] = 0;
      open_taken_cycle[c] = 0;
    end
    bench_reset();

    phy_rx_dword = '0;
    phy_rx_kchar = '0;
    phy_rx_valid = '0;
    phy_rx_error = '0;
    phy_link_up = '0;
    phy_tx_ready = '0;
    tp_rx_ready = '0;
    tp_tx_data = '0;
    tp_tx_valid = '0;
    tp_tx_last = '0;
    tp_open_req = '0;
    tp_open_id = '0;
    tp_close_req = '0;
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    // +test=a,b runs a and then b, where a ends in next_part
    for (int k = test_name.len() - 1; k > 0; k--)
      if (test_name[k] == ",") begin
        later_parts.push_front(test_name.substr(k + 1, test_name.len() - 1));
        test_name = test_name.substr(0, k - 1);
      end

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.5;
    drive_offset_ns = period_ns * 0.1;
    sample_offset_ns = period_ns * 0.9;

    // both resets for longer than four cycles of either clock
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(200);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    core_in_reset = 1'b0;
    reg_in_reset = 1'b0;
    tick(4);
    reset_release_cycle = cycle;
    checks_on = 1'b1;
    tick(4);

    case (test_name)
      "workload": run_index = 1;
      "open_answers": run_index = 2;
      "outbound": run_index = 3;
      "crossing": run_index = 4;
      "credit": run_index = 5;
      "abort": run_index = 6;
      "core_reset": run_index = 7;
      "reg_reset": run_index = 8;
      "id_rewrite": run_index = 9;
      "key_order": run_index = 20;
      "csr_spacing": run_index = 21;
      "error_count": run_index = 22;
      "break_wait": run_index = 10;
      "link_edges": run_index = 11;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  // Each run is a process of its own, which keeps every compiled routine small.
  int run_index = 0;

  initial begin
    wait (run_index == 1);
    run_workload();
    finish_run();
  end

  initial begin
    wait (run_index == 2);
    run_open_answers();
    run_arbitration();
    finish_run();
  end

  initial begin
    wait (run_index == 3);
    run_outbound();
    run_ranked_opens();
    finish_run();
  end

  initial begin
    wait (run_index == 4);
    run_crossing();
    finish_run();
  end

  initial begin
    wait (run_index == 5);
    run_credit();
    finish_run();
  end

  initial begin
    wait (run_index == 6);
    run_abort();
    finish_run();
  end

  initial begin
    wait (run_index == 7);
    run_core_reset();
    finish_run();
  end

  initial begin
    wait (run_index == 8);
    run_reg_reset();
    finish_run();
  end

  initial begin
    wait (run_index == 9);
    run_id_rewrite();
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // waiting outbound requests, register spacing and PHY_ERR counts
  // ---------------------------------------------------------------------------

  string later_parts [$];

  // the next part of a +test list, or the end of the simulation
  task automatic next_part();
    string name;
    if (later_parts.size() == 0) begin
      finish_run();
    end else begin
      name = later_parts.pop_front();
      case (name)
        "key_order": run_index = 20;
        "csr_spacing": run_index = 21;
        "error_count": run_index = 22;
        default: begin
          fail($sformatf("unknown test %s", name));
          finish_run();
        end
      endcase
    end
  endtask

  // Tick phases (0 to 79) and offsets from the grant to the SOAF (0 to 47 cycles) that
  // every outbound wait time checked so far fits.
  bit wait_fits [80][48];

  function automatic void reset_wait_fits();
    foreach (wait_fits[x, d])
      wait_fits[x][d] = 1'b1;
  endfunction

  // The wait time counts the ticks after the request cycle up to the grant, d cycles before the SOAF.
  function automatic bit wait_time_fits(int request, int soaf, int wait_time);
    bit any = 1'b0;
    foreach (wait_fits[x, d])
      if (wait_fits[x][d]) begin
        int ticks = (soaf - d - x + 800000) / CYCLES_PER_US - (request - x + 800000) / CYCLES_PER_US;
        if (ticks == wait_time)
          any = 1'b1;
        else
          wait_fits[x][d] = 1'b0;
      end
    return any;
  endfunction

  function automatic string list_text(int values [$]);
    string text = "";
    foreach (values[k])
      text = {text, k == 0 ? "" : " ", $sformatf("%0d", values[k])};
    return text;
  endfunction

  // Contexts ask for the port in the given order, each gaps[k] cycles before the next, while
  // an inbound connection holds the port's only phy. Once it closes, each freed phy must go
  // to the oldest request, equal ages by context index, and each connection is closed as
  // soon as it is up.
  task automatic key_order_round(int port, int contexts [$], int gaps [$]);
    int p, held;
    int expected [$], served [$], requested [$];
    p = 4 * port;
    connect(p, 11, held);
    foreach (contexts[k]) begin
      open_pulse[contexts[k]] = 1'b1;
      open_pulse_id[contexts[k]] = contexts[k];
      expect_phy_of[contexts[k]] = p;
      tick(gaps[k]);
    end
    close_context(held);

    // serve
    repeat (contexts.size()) begin
      int c;
      `WAIT_FOR(model.phy_context[p] >= 0, 200, $sformatf("the next outbound OPEN on phy %0d", p))
      c = model.phy_context[p];
      if (c < 0)
        break;
      served.push_back(c);
      if (!wait_time_fits(open_taken_cycle[c], dut_soaf_cycle[p], dut_open_wait[p]))
        fail($sformatf("phy %0d: context %0d's OPEN has wait time %0d with its request in cycle %0d and its SOAF in cycle %0d, which fits no tick phase and grant offset of the OPENs before it",
                       p, c, dut_open_wait[p], open_taken_cycle[c], dut_soaf_cycle[p]));
      wait_status(c, S_CONNECTED, 100, $sformatf("context %0d to connect", c));
      close_context(c);
    end

    // oldest request first
    expected = contexts;
    expected.sort() with (open_taken_cycle[item] * CONTEXTS + item);
    foreach (expected[k])
      requested.push_back(open_taken_cycle[expected[k]]);
    if (served != expected)
      fail($sformatf("port %0d: contexts served in the order %s, expected %s (requests in cycles %s)",
                     port, list_text(served), list_text(expected), list_text(requested)));
    tick(20);
    check_contexts("waiting requests served");
  endtask

  task automatic run_key_order();
    int orders [12][$] = '{'{2, 7, 1, 3, 5}, '{5, 3, 1, 7, 2}, '{1, 2, 3, 5, 7}, '{7, 5, 3, 2, 1},
                          '{3, 1, 7, 5, 2}, '{6, 4, 2, 7, 1}, '{2, 5, 7, 1, 3}, '{1, 7, 2, 5, 3},
                          '{4, 6, 1, 3, 7}, '{5, 1, 3, 2, 6}, '{7, 2, 1, 4, 3}, '{3, 6, 5, 1, 2}};
    int gaps [12][$] = '{'{223, 221, 186, 222, 312}, '{150, 260, 200, 170, 300}, '{90, 310, 140, 250, 220},
                        '{240, 95, 275, 130, 260}, '{180, 180, 180, 180, 240}, '{0, 205, 160, 290, 280},
                        '{301, 117, 233, 188, 350}, '{130, 240, 100, 260, 200}, '{0, 250, 0, 190, 300},
                        '{270, 150, 210, 95, 330}, '{160, 280, 120, 230, 250}, '{210, 135, 300, 170, 280}};
    cycle_limit = cycle + 60000;
    program_table();
    reset_wait_fits();
    for (int port = 0; port < 2; port++) begin

      // phys 0 and 4 up, every entry valid for one port only
      for (int p = 0; p < PHYS; p++)
        link_on[p] = p % 4 == 0;
      tick(12);
      for (int i = 0; i < IDS; i++)
        csr_write_checked(A_ID_BASE + 10'(4 * i + 2), port == 0 ? 32'b011 : 32'b101);
      for (int round = 0; round < (port == 0 ? 8 : 4); round++)
        key_order_round(port, orders[round + 8 * port], gaps[round + 8 * port]);
    end
    for (int i = 0; i < IDS; i++)
      csr_write_checked(A_ID_BASE + 10'(4 * i + 2), {29'b0, id_control(i)});
    for (int p = 0; p < PHYS; p++)
      link_on[p] = 1'b1;
    tick(20);
    check_contexts("after the waiting requests");
    check_registers();
  endtask

  // Register accesses back to back: each is raised one reg_clk cycle after the last csr_ack
  // fell. The model treats every ranking as over when the next access starts.
  task automatic spaced_write(bit [9:0] addr, bit [31:0] data);
    model.ranking_done();
    csr_write_checked(addr, data);
  endtask

  task automatic spaced_read(bit [9:0] addr);
    model.ranking_done();
    csr_check(addr);
  endtask

  task automatic spaced_rank_status();
    bit [31:0] rdata;
    bit error, done;
    model.ranking_done();
    csr_access(1'b0, A_RANK_STATUS, 32'h0, rdata, error, done);
    if (done && (error || rdata[0] !== 1'b0))
      fail($sformatf("RANK_STATUS read back to back: csr_error %b, data %h", error, rdata));
  endtask

  function automatic bit [63:0] spaced_address(int k);
    return {32'h5000_0C60 + 32'((k * 37) % 97), 32'h0003_0000 + 32'((k * 40503) % 65521)};
  endfunction

  // Stretch the coming low phase of reg_clk so that the edge which takes the next access
  // lies phase_ns after a core_clk edge. Called just after an access has ended, before the
  // next falling edge of reg_clk.
  task automatic reg_phase_for_next(real phase_ns);
    real start, step;
    start = reg_rise_ns + 2.0 * reg_period_ns - period_ns / 2.0;
    step = phase_ns - (start - period_ns * $floor(start / period_ns));
    reg_delay_ns = step < 0.0 ? step + period_ns : step;
  endtask

  task automatic run_csr_spacing();
    int steps;
    cycle_limit = cycle + 80000;
    program_table();

    // address pairs with a RANK_STATUS read after every fifth
    for (int k = 0; k < 30; k++) begin
      int position = (5 * k + 3) % ADDRESSES;
      bit [63:0] value = spaced_address(k);
      bit [9:0] base = position < IDS ? A_ID_BASE + 10'(4 * position) : A_PORT0_HI + 10'(2 * (position - IDS));
      spaced_write(base, value[63:32]);
      spaced_write(base + 1, value[31:0]);
      if (k % 5 == 4)
        spaced_rank_status();
    end

    // An _LO write at every phase against core_clk in 10 ps steps, each followed back to
    // back by a RANK_STATUS read, another _LO write or an address read.
    steps = int'(period_ns * 100.0);
    for (int k = 0; k < steps; k++) begin
      int entry = (7 * k) % IDS;
      bit [63:0] value = spaced_address(k + 40);
      reg_phase_for_next(0.01 * k);
      spaced_write(A_ID_BASE + 10'(4 * entry + 1), value[31:0]);
      case (k % 5)
        0, 2: spaced_rank_status();
        1, 3: spaced_write(A_ID_BASE + 10'(4 * ((entry + 5) % IDS) + 1), value[31:0] ^ 32'h0000_5A5A);
        default: spaced_read(A_ID_BASE + 10'(4 * entry + (k / 5) % 2));
      endcase
    end

    // every address and rank read back
    model.ranking_done();
    for (int i = 0; i < IDS; i++) begin
      csr_check(A_ID_BASE + 10'(4 * i));
      csr_check(A_ID_BASE + 10'(4 * i + 1));
      csr_check(A_ID_BASE + 10'(4 * i + 3));
    end
    for (int k = 0; k < 4; k++)
      csr_check(A_PORT0_HI + 10'(k));
    program_table();
    check_registers();
  endtask

  // PHY_ERR[p] has risen by exactly expected since earlier
  task automatic check_error_rise(int p, int earlier, int expected, string what);
    bit [31:0] rdata;
    bit error, done;
    csr_access(1'b0, A_PHY_BASE + 10'(4 * p + 3), 32'h0, rdata, error, done);
    if (done && 16'(rdata[15:0] - 16'(earlier)) != 16'(expected)) begin
      fail($sformatf("phy %0d: PHY_ERR rose by %0d, expected %0d (%s)", p, 16'(rdata[15:0] - 16'(earlier)), expected, what));

      // Take the block's count into the model, so that one miss is reported once.
      model.phy_errors[p] += int'(16'(rdata[15:0] - 16'(earlier))) - expected;
    end
  endtask

  function automatic link_item_t unknown_primitive();
    return primitive_item(8'h0D);
  endfunction

  // An unknown primitive on phy_rx lead cycles before the cycle in which the engine presents
  // its timeout BREAK, none for a lead of 0. The BREAK lands delay cycles after the start
  // when the start keeps its phase to the microsecond tick, so the first case measures it.
  task automatic timeout_case(bit open_timeout, int lead, inout int anchor, inout int delay);
    int c, start, breaks;
    bit [31:0] earlier;
    string what;
    what = open_timeout ? "open timeout" : "close timeout";
    if (lead > 0)
      what = $sformatf("%s, unknown primitive %0d cycles before its BREAK", what, lead);
    if (!open_timeout) begin
      connect(3, 2, c);
      peer_auto_close[3] = 1'b0;
      break_allowed[3] = 1'b1;
    end else begin
      c = 1;
      answer_mode[3] = ANSWER_NONE;
      expect_phy_of[c] = 3;
    end
    tick(10);
    csr_read_checked(A_PHY_BASE + 10'(4 * 3 + 3), earlier);
    breaks = breaks_seen[3];

    // start on the phase of the first case
    if (anchor < 0)
      anchor = cycle;
    while ((cycle - anchor) % CYCLES_PER_US != 0)
      tick();
    start = cycle;
    if (open_timeout) begin
      open_pulse[c] = 1'b1;
      open_pulse_id[c] = 5;
    end else begin
      close_pulse[c] = 1'b1;
    end
    if (lead > 0 && delay > 0) begin
      while (cycle < start + delay - lead)
        tick();
      if (urgent_queue[3].size() != 0)
        fail("phy 3: the unknown primitive would queue behind other primitives");
      urgent_queue[3].push_back(unknown_primitive());
    end
    `WAIT_FOR(breaks_seen[3] > breaks, 600, $sformatf("the %s on phy 3", what))
    if (delay < 0)
      delay = break_cycle[3] - start;
    else if (break_cycle[3] != start + delay)
      note($sformatf("phy 3: BREAK %0d cycles after the start, expected %0d", break_cycle[3] - start, delay));

    // the partner's automatic answer
    `WAIT_FOR(break_reply_at[3] < 0 && urgent_queue[3].size() == 0, 20, "the answering BREAK on phy 3")
    tick(20);
    peer_auto_close[3] = 1'b1;
    answer_mode[3] = ANSWER_ACCEPT;
    check_error_rise(3, earlier[15:0], lead > 0 ? 3 : 2, what);
    check_contexts(what);
  endtask

  // A BREAK after length dwords of an inbound address frame discards the frame and is
  // answered once.
  task automatic broken_frame_case(int p, int length);
    bit [31:0] earlier;
    frame_words_t words;
    csr_read_checked(A_PHY_BASE + 10'(4 * p + 3), earlier);
    words = open_words(open_from(p, initiator_address(4)));
    frame_queue[p].push_back(primitive_item(P_SOAF));
    for (int k = 0; k < length; k++)
      frame_queue[p].push_back(data_item(words[k]));
    frame_queue[p].push_back(primitive_item(P_BREAK));
    `WAIT_FOR(frames_sent(8'(1 << p)), 40, $sformatf("the cut address frame on phy %0d", p))
    tick(40);
    check_error_rise(p, earlier[15:0], 2, $sformatf("BREAK after %0d dwords of an address frame", length));
    check_contexts("address frame cut by BREAK");
  endtask

  task automatic run_error_count();
    int leads [7] = '{4, 3, 5, 6, 7, 8, 9};
    int anchor, delay;
    cycle_limit = cycle + 40000;
    program_table();
    isolate(3);

    // close timeouts, the connection closed by the transport alone
    csr_write_checked(A_CLOSE_TMO, 32'd1);
    anchor = -1;
    delay = -1;
    timeout_case(1'b0, 0, anchor, delay);
    foreach (leads[k])
      timeout_case(1'b0, leads[k], anchor, delay);
    csr_write_checked(A_CLOSE_TMO, 32'd1000);

    // open timeouts, an outbound OPEN that nobody answers
    csr_write_checked(A_OPEN_TMO, 32'd1);
    anchor = -1;
    delay = -1;
    timeout_case(1'b1, 0, anchor, delay);
    foreach (leads[k])
      timeout_case(1'b1, leads[k], anchor, delay);
    csr_write_checked(A_OPEN_TMO, 32'd1000);

    // BREAK inside an inbound address frame on every phy
    for (int p = 0; p < PHYS; p++)
      link_on[p] = 1'b1;
    tick(20);
    for (int length = 0; length <= 8; length++)
      for (int p = 0; p < PHYS; p++)
        broken_frame_case(p, length);
    check_contexts("after the error counts");
    check_registers();
    check_phy_errors();
  endtask

  initial begin
    wait (run_index == 20);
    run_key_order();
    next_part();
  end

  initial begin
    wait (run_index == 21);
    run_csr_spacing();
    next_part();
  end

  initial begin
    wait (run_index == 22);
    run_error_count();
    next_part();
  end

  // ---------------------------------------------------------------------------
  // BREAK wait, RRDY after CLOSE and the first cycle of link up
  // ---------------------------------------------------------------------------

  localparam int BREAK_TIMEOUT_CYCLES = 1000 * CYCLES_PER_US;

  // what the block presents on phy_tx, seen in the middle of each cycle
  bit  edge_watch = 1'b0;
  bit  was_valid [PHYS];
  bit  was_taken [PHYS];
  int  breaks_presented [PHYS];
  int  soaf_presented_at [PHYS];

  // the wait that follows our own BREAK
  bit  wait_armed [PHYS];
  bit  wait_spoiled [PHYS];
  int  wait_start [PHYS];
  int  wait_answered [PHYS];
  int  answer_quiet_until [PHYS];

  // from our CLOSE to the next connection
  bit  close_watch [PHYS];
  int  close_presented_at [PHYS];

  initial begin
    for (int p = 0; p < PHYS; p++) begin
      was_valid[p] = 1'b0;
      was_taken[p] = 1'b0;
      breaks_presented[p] = 0;
      soaf_presented_at[p] = -1;
      wait_armed[p] = 1'b0;
      wait_spoiled[p] = 1'b0;
      wait_start[p] = -1;
      wait_answered[p] = -1;
      answer_quiet_until[p] = -1;
      close_watch[p] = 1'b0;
      close_presented_at[p] = -1;
    end
    forever begin
      @(posedge core_clk);
      #(period_ns / 2.0);
      if (edge_watch)
        for (int p = 0; p < PHYS; p++)
          watch_phy(p);
    end
  end

  // A dword presented in cycle n was chosen before the dword on phy_rx in cycle n reached
  // the block, so presentations are judged up to and including the cycle of the answer.
  function automatic void watch_phy(int p);
    bit valid, fresh, is_break, rx_break;
    bit [31:0] dword, rx_dword;
    bit [3:0] kchar;
    string name;
    valid = phy_tx_valid[p] === 1'b1;
    dword = phy_tx_dword[32 * p +: 32];
    kchar = phy_tx_kchar[4 * p +: 4];
    rx_dword = phy_rx_dword[32 * p +: 32];
    fresh = valid && !(was_valid[p] && !was_taken[p]);
    was_valid[p] = valid;
    was_taken[p] = valid && phy_tx_ready[p];
    is_break = is_primitive(dword, kchar) && dword[23:16] == P_BREAK;
    rx_break = phy_link_up[p] && phy_rx_valid[p] && is_primitive(rx_dword, phy_rx_kchar[4 * p +: 4])
               && rx_dword[23:16] == P_BREAK;
    name = word_name(dword, kchar);

    // only the first dword sent in a wait is reported
    if (fresh && wait_start[p] >= 0) begin
      if (is_break)
        name = "a second BREAK";
      if (!wait_spoiled[p])
        fail($sformatf("phy %0d: %s presented in cycle %0d, during the wait that our BREAK of cycle %0d began",
                       p, name, cycle, wait_start[p]));
      wait_spoiled[p] = 1'b1;
    end else if (fresh && is_break) begin
      if (wait_armed[p]) begin
        wait_armed[p] = 1'b0;
        wait_spoiled[p] = 1'b0;
        wait_start[p] = cycle;
        wait_answered[p] = -1;
      end else if (cycle <= answer_quiet_until[p]) begin
        fail($sformatf("phy %0d: BREAK presented in cycle %0d answers the partner's BREAK of cycle %0d, which answered ours",
                       p, cycle, wait_answered[p]));
      end
    end
    if (fresh && is_break)
      breaks_presented[p]++;
    if (fresh && is_primitive(dword, kchar) && dword[23:16] == P_SOAF)
      soaf_presented_at[p] = cycle;
    if (fresh && close_presented_at[p] >= 0)
      fail($sformatf("phy %0d: %s presented in cycle %0d, %0d cycles after our CLOSE", p, name, cycle,
                     cycle - close_presented_at[p]));
    if (fresh && close_watch[p] && is_primitive(dword, kchar) && dword[23:16] == P_CLOSE)
      close_presented_at[p] = cycle;

    // the wait ends on the partner's BREAK, the break timeout or link loss
    if (wait_start[p] >= 0 && rx_break) begin
      wait_answered[p] = cycle;
      answer_quiet_until[p] = cycle + 64;
      wait_start[p] = -1;
    end else if (wait_start[p] >= 0 && (cycle >= wait_start[p] + BREAK_TIMEOUT_CYCLES || !phy_link_up[p])) begin
      wait_start[p] = -1;
    end
  endfunction

  function automatic int free_context();
    for (int c = 0; c < CONTEXTS; c++)
      if (model.context_free(c) && model.context_phy[c] < 0)
        return c;
    return -1;
  endfunction

  // a context that asks for a port 0 entry while phy 0, the only phy up, is busy
  task automatic waiting_context(int entry, output int c);
    c = free_context();
    request_open(c, entry);
    tick(2);
    if (model.status[c] != S_OPENING || tp_conn_status[3 * c +: 3] !== S_OPENING)
      fail($sformatf("context %0d is not waiting for a phy", c));
  endtask

  task automatic read_engine_state(int p, int expected, string what);
    bit [31:0] rdata;
    bit error, done;
    csr_access(1'b0, A_PHY_BASE + 10'(4 * p), 32'h0, rdata, error, done);
    if (!done || error)
      fail($sformatf("read of PHY_STAT[%0d] %s failed", p, what));
    else if (rdata[3:0] != 4'(expected))
      fail($sformatf("PHY_STAT[%0d] shows engine state %0d %s, expected %0d", p, rdata[3:0], what, expected));
  endtask

  // After a failure the waiting context can be broken before its OPEN reaches the bench.
  // Its status is then taken from the block, so that later cases are judged on their own.
  function automatic void settle_waiter(int c);
    if (model.status[c] == S_OPENING && model.context_phy[c] < 0 && model.is_idle_code(tp_conn_status[3 * c +: 3]))
      model.status[c] = tp_conn_status[3 * c +: 3];
  endfunction

  // Context first holds an inbound connection on phy 0 and waiter asks for the phy.
  // The partner never sends DONE, so first's close times out with our BREAK, which
  // phy_tx_ready holds when hold is set.
  task automatic close_timeout_break(int answer_delay, bit hold, output int first, output int waiter,
                                     output int breaks_before);
    connect(0, 1, first);
    waiting_context(2, waiter);
    breaks_before = breaks_presented[0];
    peer_auto_close[0] = 1'b0;
    break_allowed[0] = 1'b1;
    break_reply_delay[0] = answer_delay;
    wait_armed[0] = 1'b1;
    close_pulse[first] = 1'b1;
    `WAIT_FOR(done_seen[0], 100, "DONE on phy 0")
    if (hold)
      tx_ready_mode[0] = 2;
    `WAIT_FOR(wait_start[0] >= 0, 4 * CYCLES_PER_US, "the BREAK of the close timeout on phy 0")
    peer_auto_close[0] = 1'b1;
  endtask

  // after the answer the waiting context gets the phy, and nothing answers the answer
  task automatic finish_wait(int waiter, int breaks_before, string what);
    `WAIT_FOR(wait_start[0] < 0, 400, $sformatf("the answer to our BREAK after %s", what))
    wait_status(waiter, S_CONNECTED, 300, $sformatf("context %0d to connect after %s", waiter, what));
    tick(64);
    if (breaks_presented[0] != breaks_before + 1)
      fail($sformatf("phy 0: %0d BREAKs presented after %s, expected one", breaks_presented[0] - breaks_before, what));
    check_contexts(what);
    csr_check(A_PHY_BASE + 10'd3);
    settle_waiter(waiter);
    if (model.context_phy[waiter] >= 0)
      close_context(waiter);
    tick(20);
    break_reply_delay[0] = 4;
    tx_ready_mode[0] = 0;
  endtask

  task automatic close_timeout_round(int answer_delay, int hold);
    int first, waiter, breaks_before;
    string what;
    what = hold > 0 ? $sformatf("a close timeout held %0d cycles, answered %0d cycles after it was taken", hold, answer_delay)
                    : $sformatf("a close timeout answered after %0d cycles", answer_delay);
    close_timeout_break(answer_delay, hold > 0, first, waiter, breaks_before);
    if (hold > 0) begin
      tick(hold);
      tx_ready_mode[0] = 0;
    end
    finish_wait(waiter, breaks_before, what);
  endtask

  // the partner's BREAK while ours is still held on phy_tx
  task automatic answer_while_held();
    int first, waiter, breaks_before;
    close_timeout_break(-1, 1'b1, first, waiter, breaks_before);
    tick(3);
    break_is_answer[0] = 1'b1;
    send_primitive(0, P_BREAK);
    tick(8);
    tx_ready_mode[0] = 0;
    finish_wait(waiter, breaks_before, "an answer while our BREAK was held");
  endtask

  // Opener's OPEN gets no answer. The partner answers late with OPEN_ACCEPT and then BREAK.
  task automatic open_timeout_round(int answer_delay);
    int opener, waiter, opens, breaks_before;
    answer_mode[0] = ANSWER_NONE;
    opener = free_context();
    opens = dut_opens_seen[0];
    request_open(opener, 8);
    `WAIT_FOR(dut_opens_seen[0] > opens, 200, "the OPEN on phy 0")
    answer_mode[0] = ANSWER_ACCEPT;
    waiting_context(9, waiter);
    breaks_before = breaks_presented[0];
    break_reply_delay[0] = answer_delay;
    wait_armed[0] = 1'b1;
    `WAIT_FOR(wait_start[0] >= 0, 3 * CYCLES_PER_US, "the BREAK of the open timeout on phy 0")
    tick(1);
    send_primitive(0, P_OPEN_ACCEPT);
    finish_wait(waiter, breaks_before, "an open timeout with a late OPEN_ACCEPT");
  endtask

  // a frame that starts with no RRDY outstanding
  task automatic protocol_error_round(int answer_delay);
    int first, waiter, breaks_before;
    link_item_t start;
    connect(0, 10, first);
    rx_ready_mode[first] = 0;
    send_frame(0, FRAME_WORDS);
    `WAIT_FOR(frame_queue[0].size() == 0, 400, "the frame on phy 0")
    tick(40);
    waiting_context(11, waiter);
    breaks_before = breaks_presented[0];
    break_allowed[0] = 1'b1;
    break_reply_delay[0] = answer_delay;
    wait_armed[0] = 1'b1;
    start = primitive_item(P_SOF);
    start.credit = 1'b0;
    frame_queue[0].push_back(start);
    `WAIT_FOR(wait_start[0] >= 0, 100, "the BREAK for a frame without credit")
    finish_wait(waiter, breaks_before, "a frame without credit");
    rx_ready_mode[first] = 1;
    wait_delivered();
    tick(10);
  endtask

  // PHY_STAT is read while nothing answers our BREAK
  task automatic releasing_state();
    int first, waiter, breaks_before;
    close_timeout_break(-1, 1'b0, first, waiter, breaks_before);
    read_engine_state(0, 8, "while our BREAK waits for its answer");
    break_is_answer[0] = 1'b1;
    send_primitive(0, P_BREAK);
    finish_wait(waiter, breaks_before, "a wait read through PHY_STAT");
    check_phy_state(0);
  endtask

  // link loss ends the wait, and our BREAK is not sent again
  task automatic link_loss_in_wait();
    int first, waiter, breaks_before, link_cycle;
    close_timeout_break(-1, 1'b0, first, waiter, breaks_before);
    tick(30);
    link_on[0] = 1'b0;
    model.connection_broken(0);
    connection_over(0);
    tick(12);
    link_cycle = cycle;
    link_on[0] = 1'b1;
    wait_status(waiter, S_CONNECTED, 200, "the waiting context to connect after link loss");
    if (soaf_presented_at[0] < link_cycle)
      fail($sformatf("phy 0: no SOAF after the link came back up in cycle %0d", link_cycle));
    tick(64);
    if (breaks_presented[0] != breaks_before + 1)
      fail($sformatf("phy 0: %0d BREAKs presented around link loss in the wait, expected one", breaks_presented[0] - breaks_before));
    check_contexts("link loss in the wait");
    csr_check(A_PHY_BASE + 10'd3);
    settle_waiter(waiter);
    if (model.context_phy[waiter] >= 0)
      close_context(waiter);
    tick(20);
    break_reply_delay[0] = 4;
  endtask

  // Nothing answers our BREAK, so the wait ends on the break timeout.
  task automatic break_timeout_round();
    int first, waiter, breaks_before, start;
    close_timeout_break(-1, 1'b0, first, waiter, breaks_before);
    start = wait_start[0];
    while (cycle < start + BREAK_TIMEOUT_CYCLES / 2)
      tick();
    read_engine_state(0, 8, "half way through the break timeout");
    `WAIT_FOR(model.status[waiter] == S_CONNECTED, BREAK_TIMEOUT_CYCLES, "the waiting context to connect after the break timeout")
    note($sformatf("phy 0: SOAF %0d cycles after our BREAK with no answer", soaf_presented_at[0] - start));
    if (soaf_presented_at[0] <= start + BREAK_TIMEOUT_CYCLES || soaf_presented_at[0] > start + BREAK_TIMEOUT_CYCLES + 2 * CYCLES_PER_US)
      fail($sformatf("phy 0: SOAF %0d cycles after our unanswered BREAK, expected the break timeout of 1000 to 1001 us first",
                     soaf_presented_at[0] - start));
    wait_status(waiter, S_CONNECTED, 100, "the waiting context to show CONNECTED");
    if (breaks_presented[0] != breaks_before + 1)
      fail($sformatf("phy 0: %0d BREAKs presented around the break timeout, expected one", breaks_presented[0] - breaks_before));
    check_contexts("the break timeout");
    csr_check(A_PHY_BASE + 10'd3);
    settle_waiter(waiter);
    if (model.context_phy[waiter] >= 0)
      close_context(waiter);
    tick(20);
    break_reply_delay[0] = 4;
  endtask

  // The partner's BREAK in a connection or an OPEN is answered once, and the engine does not wait.
  task automatic partner_break_round(bit opening);
    int first, waiter, breaks_before;
    string what;
    what = opening ? "the partner's BREAK to our OPEN" : "the partner's BREAK in a connection";
    if (opening) begin
      int opens = dut_opens_seen[0];
      answer_mode[0] = ANSWER_NONE;
      first = free_context();
      request_open(first, 3);
      `WAIT_FOR(dut_opens_seen[0] > opens, 200, "the OPEN on phy 0")
      answer_mode[0] = ANSWER_ACCEPT;
      break_allowed[0] = 1'b0;
    end else begin
      connect(0, 3, first);
    end
    waiting_context(4, waiter);
    breaks_before = breaks_presented[0];
    break_phy(0);
    wait_status(waiter, S_CONNECTED, 200, $sformatf("context %0d to connect after %s", waiter, what));
    tick(64);
    if (breaks_presented[0] != breaks_before + 1)
      fail($sformatf("phy 0: %0d BREAKs presented after %s, expected one", breaks_presented[0] - breaks_before, what));
    check_contexts(what);
    csr_check(A_PHY_BASE + 10'd3);
    settle_waiter(waiter);
    if (model.context_phy[waiter] >= 0)
      close_context(waiter);
    tick(20);
  endtask

  // a BREAK at an idle phy
  task automatic idle_break();
    int c, breaks_before;
    breaks_before = breaks_presented[0];
    break_is_answer[0] = 1'b1;
    send_primitive(0, P_BREAK);
    tick(64);
    if (breaks_presented[0] != breaks_before)
      fail("phy 0: a BREAK at the idle phy was answered");
    csr_check(A_PHY_BASE + 10'd3);
    connect(0, 5, c);
    check_contexts("a BREAK at the idle phy");
    close_context(c);
    tick(20);
  endtask

  // A BREAK inside an inbound address frame discards the frame and is answered once. The
  // discarded frame may be counted with the BREAK, so PHY_ERR is taken as read.
  task automatic break_in_address_frame();
    bit [31:0] rdata;
    bit error, done;
    int breaks_before;
    send_open_head(0, open_from(0, initiator_address(6)));
    `WAIT_FOR(frames_sent(8'h01), 40, "the first half of the OPEN")
    tick(2);
    breaks_before = breaks_presented[0];
    send_primitive(0, P_BREAK);
    tick(80);
    breaking[0] = 1'b0;
    sending_af[0] = 1'b0;
    model.forget_lookup(0);
    if (breaks_presented[0] != breaks_before + 1)
      fail($sformatf("phy 0: %0d BREAKs answer a BREAK inside an address frame, expected one", breaks_presented[0] - breaks_before));
    csr_access(1'b0, A_PHY_BASE + 10'd3, 32'h0, rdata, error, done);
    if (rdata[15:0] != 16'(model.phy_errors[0]) && rdata[15:0] != 16'(model.phy_errors[0] + 1))
      fail($sformatf("PHY_ERR[0] reads %0d after a BREAK inside an address frame, expected %0d or %0d",
                     rdata[15:0], model.phy_errors[0], model.phy_errors[0] + 1));
    model.phy_errors[0] = rdata[15:0];
    check_contexts("a BREAK inside an address frame");
    tick(20);
  endtask

  // BREAK or link loss lead cycles after the CLOSE that completes the exchange
  task automatic after_close_exchange(int lead, bit link_loss, bit partner_first);
    int c, closes, breaks_before;
    string what;
    string cause, last;
    cause = "a BREAK";
    last = "partner's";
    if (link_loss)
      cause = "link loss";
    if (partner_first)
      last = "block's";
    what = $sformatf("%s %0d cycles after the %s CLOSE", cause, lead, last);
    connect(0, 7, c);
    peer_auto_close[0] = 1'b0;
    closes = closes_completed[0];
    close_pulse[c] = 1'b1;
    `WAIT_FOR(done_seen[0], 100, "DONE on phy 0")
    send_primitive(0, P_DONE);
    if (partner_first) begin
      send_primitive(0, P_CLOSE);
    end else begin
      `WAIT_FOR(close_seen[0], 100, "our CLOSE on phy 0")
      send_primitive(0, P_CLOSE);
    end
    `WAIT_FOR(closes_completed[0] > closes, 100, "the CLOSE exchange on phy 0")
    tick(lead - 1);
    breaks_before = breaks_presented[0];
    if (link_loss) begin
      link_on[0] = 1'b0;
      tick(10);
      link_on[0] = 1'b1;
    end else begin
      break_is_answer[0] = 1'b1;
      send_primitive(0, P_BREAK);
    end
    tick(64);
    peer_auto_close[0] = 1'b1;
    if (breaks_presented[0] != breaks_before)
      fail($sformatf("phy 0: BREAK presented after %s", what));
    check_contexts(what);
    csr_check(A_PHY_BASE + 10'd3);
  endtask

  task automatic run_break_wait();
    int answer_delays [4] = '{1, 5, 20, 100};
    cycle_limit = cycle + 2 * BREAK_TIMEOUT_CYCLES;
    program_table();
    edge_watch = 1'b1;

    // phy 0 alone, every entry for port 0 only
    isolate(0);
    for (int i = 0; i < IDS; i++)
      csr_write_checked(A_ID_BASE + 10'(4 * i + 2), 32'h3);
    csr_write_checked(A_OPEN_TMO, 32'd1);
    csr_write_checked(A_CLOSE_TMO, 32'd1);
    check_phy_errors();

    // our BREAK and its answer
    foreach (answer_delays[k])
      close_timeout_round(answer_delays[k], 0);
    close_timeout_round(1, 12);
    answer_while_held();
    open_timeout_round(20);
    protocol_error_round(5);
    releasing_state();
    link_loss_in_wait();

    // the partner's BREAK
    partner_break_round(1'b0);
    partner_break_round(1'b1);
    idle_break();
    break_in_address_frame();
    for (int lead = 1; lead <= 3; lead++)
      after_close_exchange(lead, 1'b0, 1'b0);
    after_close_exchange(1, 1'b0, 1'b1);
    after_close_exchange(1, 1'b1, 1'b0);
    after_close_exchange(2, 1'b1, 1'b0);

    break_timeout_round();
    check_registers();
    check_phy_errors();
  endtask

  // The partner's frames drain at half rate across our DONE and CLOSE.
  task automatic close_with_frames(int round);
    int c, next, rrdys, taken_before;
    int partner_delay [3] = '{1, 3, 8};
    connect(0, round, c);
    peer_auto_close[0] = 1'b0;
    rx_ready_mode[c] = 2;
    close_pulse[c] = 1'b1;
    `WAIT_FOR(done_seen[0], 100, "DONE on phy 0")
    send_frame(0, 230 + round);
    send_frame(0, 228 - round);
    frame_queue[0].push_back(primitive_item(P_DONE));
    close_watch[0] = 1'b1;
    `WAIT_FOR(close_seen[0], 3000, "our CLOSE on phy 0")
    tick(partner_delay[round] - 1);
    send_primitive(0, P_CLOSE);
    `WAIT_FOR(model.phy_context[0] < 0, 100, "the end of the connection on phy 0")
    peer_auto_close[0] = 1'b1;
    wait_delivered();
    tick(40);
    check_contexts($sformatf("round %0d of the close with frames in flight", round));

    // the next connection has one RRDY while its transport is stalled
    for (int k = 0; k < CONTEXTS; k++)
      rx_ready_mode[k] = 0;
    close_watch[0] = 1'b0;
    close_presented_at[0] = -1;
    rrdys = rrdy_total[0];
    connect(0, round + 5, next);
    tick(200);
    if (rrdy_total[0] - rrdys != 1)
      fail($sformatf("phy 0: %0d RRDYs at the start of the next connection, expected 1", rrdy_total[0] - rrdys));
    send_frame(0, FRAME_WORDS);
    `WAIT_FOR(frame_queue[0].size() == 0, 400, "the largest frame on phy 0")
    tick(100);
    if (rrdy_total[0] - rrdys != 1)
      fail($sformatf("phy 0: %0d RRDYs with the transport stalled on a largest frame, expected 1", rrdy_total[0] - rrdys));
    rx_ready_mode[next] = 1;
    taken_before = rx_taken[next];
    `WAIT_FOR(rrdy_total[0] - rrdys == 2, 400, "the second RRDY of the next connection")
    if (rx_taken[next] - taken_before < 14)
      fail($sformatf("phy 0: the second RRDY came after %0d dwords were read, expected 14", rx_taken[next] - taken_before));
    for (int k = 0; k < CONTEXTS; k++)
      rx_ready_mode[k] = 1;
    wait_quiet();
    close_context(next);
    tick(20);
  endtask

  // the link comes up in cycle L with SOAF on phy_rx in cycle L + offset
  task automatic open_at_link_up(int p, int down, int offset);
    bit [31:0] rdata;
    int c;
    link_on[p] = 1'b0;
    tick(down);
    for (int k = 0; k < offset; k++)
      frame_queue[p].push_back(idle_item());
    send_open(p, open_from(p, initiator_address(p + offset)));
    link_on[p] = 1'b1;
    `WAIT_FOR(answers_done(8'(1 << p)), 80, $sformatf("the answer on phy %0d", p))

    // after a missed OPEN the count is taken as read, so that later rounds are judged on their own
    csr_read_checked(A_PHY_BASE + 10'(4 * p + 1), rdata);
    model.phy_opens[p] = rdata[15:0];
    c = context_of(p);
    if (c >= 0) begin
      send_frame(p, 4 + offset);
      wait_quiet();
      close_context(c);
    end
    tick(20);
    check_contexts($sformatf("SOAF %0d cycles after link up on phy %0d", offset, p));
  endtask

  task automatic run_link_edges();
    int downs [2] = '{10, 200};
    int offsets [4] = '{0, 1, 2, 5};
    cycle_limit = 30000;
    program_table();
    edge_watch = 1'b1;
    for (int round = 0; round < 3; round++)
      close_with_frames(round);
    foreach (offsets[k])
      for (int p = 0; p < PHYS; p++)
        open_at_link_up(p, downs[(p + k) % 2], offsets[k]);
    check_registers();
  endtask

  initial begin
    wait (run_index == 10);
    run_break_wait();
    finish_run();
  end

  initial begin
    wait (run_index == 11);
    run_link_edges();
    finish_run();
  end

endmodule
