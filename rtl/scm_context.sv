// Frame dwords from the receive crossbar are written to the buffer SRAM at once, but the
// newest dword of a frame is held back until the next dword or the frame end arrives, so
// tp_rx_last and tp_rx_error always ride on a real dword. Released dwords are read through
// a short prefetch queue into the registered tp_rx stream, and an RRDY is asked for only
// while the buffer can still take the rest of the frame in flight and one more largest
// frame. The connection state follows the transport's open and close requests and the
// allocator's bind, grant, up and release pulses.
module scm_context
  import scm_pkg::*;
#(
  // verilator lint_off UNUSEDPARAM
  parameter int CTX_INDEX = 0
  // verilator lint_on UNUSEDPARAM
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              scan_mode,
  input  logic              us_tick,

  // transport receive
  output logic [31:0]       tp_rx_data,
  output logic              tp_rx_valid,
  output logic              tp_rx_last,
  output logic              tp_rx_error,
  input  logic              tp_rx_ready,

  // transport transmit
  input  logic [31:0]       tp_tx_data,
  input  logic              tp_tx_valid,
  input  logic              tp_tx_last,
  output logic              tp_tx_ready,

  // transport connection
  input  logic              tp_open_req,
  input  logic [3:0]        tp_open_id,
  input  logic              tp_close_req,
  output logic              tp_conn_up,
  output logic [3:0]        tp_conn_id,
  output logic [2:0]        tp_conn_status,

  // crossbar lanes
  input  logic [LANE_W-1:0] rx_lane,
  output logic [LANE_W-1:0] tx_lane,

  // allocator
  output logic              req,
  output logic [3:0]        req_id,
  output logic [15:0]       req_awt,
  output logic              free,
  output logic              rrdy_req,
  output logic              close_req,
  input  logic              bind_pulse,
  input  logic [3:0]        bind_id,
  // A grant needs no action, since the context waits for up or release after it.
  // verilator lint_off UNUSEDSIGNAL
  input  logic              grant,
  // verilator lint_on UNUSEDSIGNAL
  input  logic              up,
  input  logic              release_pulse,
  input  logic [1:0]        release_kind,
  input  logic              tx_pop,
  output logic [9:0]        level
);

  localparam int BUFFER_WORDS = 512;
  localparam int END_DEPTH = 4;
  localparam int PREFETCH_DEPTH = 3;

  // Four dwords cover the three read stages and the stream register, which is what one
  // dword a cycle needs. When the stream stalls, the three in flight land in the prefetch queue.
  localparam logic [2:0] PIPE_LIMIT = 3'(PREFETCH_DEPTH + 1);

  // A second credit would need 526 words, so at most one RRDY is outstanding and the
  // rule reduces to buffered dwords plus the rest of the frame in flight within 249.
  localparam logic [9:0] CREDIT_LIMIT = 10'(BUFFER_WORDS - MAX_FRAME);

  typedef enum logic [2:0] {
    IDLE      = ST_IDLE,
    OPENING   = ST_OPENING,
    CONNECTED = ST_CONNECTED,
    CLOSING   = ST_CLOSING,
    DRAINING  = ST_DRAINING,
    REJECTED  = ST_REJECTED,
    BROKEN    = ST_BROKEN
  } state_t;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    next_slot = (slot == 2'(PREFETCH_DEPTH - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  // receive lane decode
  logic        lane_valid;
  logic        lane_first;
  logic        lane_end;
  logic        lane_error;
  logic        lane_abort;
  logic [31:0] lane_data;
  logic        data_write;
  logic        frame_stop;
  logic        frame_start;

  assign lane_valid = rx_lane[LANE_W-1];
  assign lane_first = rx_lane[32 + LANE_FIRST];
  assign lane_end = rx_lane[32 + LANE_END];
  assign lane_error = rx_lane[32 + LANE_ERROR];
  assign lane_abort = rx_lane[32 + LANE_ABORT];
  assign lane_data = rx_lane[31:0];

  assign data_write = lane_valid & ~lane_end & ~lane_abort;
  assign frame_stop = lane_valid & (lane_end | lane_abort);

  // write side
  logic [8:0] write_pointer;
  logic [8:0] release_pointer;
  logic       frame_open;
  logic [8:0] remaining;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (data_write) begin
      write_pointer <= write_pointer + 9'd1;
    end
  end

  // Any lane word that follows the held dword releases it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_pointer <= '0;
    end else if (frame_open & lane_valid) begin
      release_pointer <= write_pointer;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
    end else if (data_write) begin
      frame_open <= 1'b1;
    end else if (frame_stop) begin
      frame_open <= 1'b0;
    end
  end

  // dwords still to come in the frame in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (data_write & lane_first) begin
      remaining <= 9'(MAX_FRAME - 1);
    end else if (data_write) begin
      remaining <= remaining - 9'd1;
    end else if (frame_stop) begin
      remaining <= '0;
    end
  end

  // frame-end queue
  logic [END_DEPTH-1:0][8:0] end_address;
  logic [END_DEPTH-1:0]      end_error;
  logic [1:0]                end_write;
  logic [1:0]                end_read;
  logic [2:0]                end_count;
  logic                      end_push;
  logic                      end_pop;
  logic                      end_room;

  always_ff @(posedge clk) begin
    if (end_push) begin
      end_address[end_write] <= write_pointer - 9'd1;
      end_error[end_write] <= lane_error | lane_abort;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_write <= '0;
    end else if (end_push) begin
      end_write <= end_write + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_read <= '0;
    end else if (end_pop) begin
      end_read <= end_read + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_count <= '0;
    end else if (end_push & ~end_pop) begin
      end_count <= end_count + 3'd1;
    end else if (end_pop & ~end_push) begin
      end_count <= end_count - 3'd1;
    end
  end

  // room for the frame in flight and the frame of one more credit
  assign end_room = ({1'b0, end_count} + {3'd0, frame_open}) < 4'(END_DEPTH);

  // read issue
  logic [8:0] read_address;
  logic [8:0] next_read;
  logic       caught_up;
  logic       available;
  logic       issue;
  logic       end_match;
  logic       stop_bypass;
  logic       issue_last;
  logic       issue_error;
  logic [2:0] pipe_count;
  logic       take;

  assign take = tp_rx_valid & tp_rx_ready;
  assign next_read = read_address + 9'd1;
  assign caught_up = next_read == release_pointer;

  // The dword released by this cycle's lane word can be read at once, which gives the
  // cycle 8 delivery. If that word ends the frame, the flags come straight from the lane.
  assign available = ~caught_up | (frame_open & lane_valid);
  assign issue = available & ((pipe_count != PIPE_LIMIT) | take);
  assign end_match = (end_count != 3'd0) & (next_read == end_address[end_read]);
  assign stop_bypass = caught_up & frame_open & frame_stop;
  assign issue_last = end_match | stop_bypass;
  assign issue_error = (end_match & end_error[end_read]) | (stop_bypass & (lane_error | lane_abort));
  assign end_pop = issue & end_match;

  // The entry is skipped when the frame's last dword is read out in the same cycle.
  assign end_push = frame_open & frame_stop & ~(caught_up & issue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= '1;
    end else if (issue) begin
      read_address <= next_read;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_count <= '0;
    end else if (issue & ~take) begin
      pipe_count <= pipe_count + 3'd1;
    end else if (take & ~issue) begin
      pipe_count <= pipe_count - 3'd1;
    end
  end

  // read stages: address to the macro, macro output, read register
  logic address_valid;
  logic macro_valid;
  logic data_valid;
  logic address_last;
  logic address_error;
  logic macro_last;
  logic macro_error;
  logic data_last;
  logic data_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      macro_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      address_valid <= issue;
      macro_valid <= address_valid;
      data_valid <= macro_valid;
    end
  end

  always_ff @(posedge clk) begin
    address_last <= issue_last;
    address_error <= issue_error;
    macro_last <= address_last;
    macro_error <= address_error;
    data_last <= macro_last;
    data_error <= macro_error;
  end

  // datapath clock
  logic datapath_clk;
  logic datapath_enable;
  logic prefetch_empty;
  logic prefetch_pop;

  assign datapath_enable = macro_valid | data_valid | prefetch_pop;

  scm_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // frame buffer
  logic [31:0] buffer_data;

  scm_sram_512x32 u_buffer (
    .clk           (clk),
    .read_clk      (datapath_clk),
    .scan_mode     (scan_mode),
    .write_enable  (data_write),
    .write_address (write_pointer),
    .write_data    (lane_data),
    .read_enable   (address_valid),
    .read_address  (read_address),
    .read_data     (buffer_data)
  );

  // prefetch queue, entries hold {last, error, data}
  logic [PREFETCH_DEPTH-1:0][33:0] prefetch;
  logic [1:0]                      prefetch_write;
  logic [1:0]                      prefetch_read;
  logic [1:0]                      prefetch_count;
  logic                            prefetch_push;
  logic                            stream_load;

  assign stream_load = ~tp_rx_valid | tp_rx_ready;
  assign prefetch_empty = prefetch_count == 2'd0;
  assign prefetch_pop = stream_load & ~prefetch_empty;
  assign prefetch_push = data_valid & ~(stream_load & prefetch_empty);

  always_ff @(posedge datapath_clk) begin
    if (prefetch_push) begin
      prefetch[prefetch_write] <= {data_last, data_error, buffer_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_write <= '0;
    end else if (prefetch_push) begin
      prefetch_write <= next_slot(prefetch_write);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_read <= '0;
    end else if (prefetch_pop) begin
      prefetch_read <= next_slot(prefetch_read);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_count <= '0;
    end else if (prefetch_push & ~prefetch_pop) begin
      prefetch_count <= prefetch_count + 2'd1;
    end else if (prefetch_pop & ~prefetch_push) begin
      prefetch_count <= prefetch_count - 2'd1;
    end
  end

  // stream register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tp_rx_valid <= 1'b0;
    end else if (stream_load) begin
      tp_rx_valid <= ~prefetch_empty | data_valid;
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      tp_rx_last <= 1'b0;
      tp_rx_error <= 1'b0;
    end else if (stream_load) begin
      tp_rx_last <= prefetch_empty ? data_last : prefetch[prefetch_read][33];
      tp_rx_error <= prefetch_empty ? data_error : prefetch[prefetch_read][32];
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (stream_load) begin
      tp_rx_data <= prefetch_empty ? buffer_data : prefetch[prefetch_read][31:0];
    end
  end

  // buffered dwords, counted until the transport takes them
  // A take is counted one cycle late, so that tp_rx_ready, which arrives late
  // from the north edge, meets only a flop here. The count then errs high by
  // one for a cycle, which can only delay a credit.
  logic take_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_q <= 1'b0;
    end else begin
      take_q <= take;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
    end else if (data_write & ~take_q) begin
      level <= level + 10'd1;
    end else if (take_q & ~data_write) begin
      level <= level - 10'd1;
    end
  end

  // connection state
  state_t state;
  state_t state_next;
  state_t release_state;
  logic   connection_up;
  logic   idle_status;
  logic   idle_next;
  logic   up_next;
  logic   buffer_empty;
  logic   bind_taken;
  logic   open_take;
  logic   open_taken;
  logic   drain_broken;

  assign buffer_empty = level == 10'd0;
  assign connection_up = (state == CONNECTED) | (state == CLOSING);
  assign idle_status = (state == IDLE) | (state == REJECTED) | (state == BROKEN);
  assign idle_next = (state_next == IDLE) | (state_next == REJECTED) | (state_next == BROKEN);
  assign up_next = (state_next == CONNECTED) | (state_next == CLOSING);
  assign bind_taken = bind_pulse & idle_status;

  // An open request is taken into a one-cycle flag first. A bind allocated at the same
  // edge shows up only in the next cycle, and it must still win over the request.
  assign open_take = idle_status & tp_open_req & ~open_taken & ~bind_pulse;

  always_comb begin
    case (release_kind)
      END_CLOSED: release_state = buffer_empty ? IDLE : DRAINING;
      END_BROKEN: release_state = buffer_empty ? BROKEN : DRAINING;
      END_REJECTED: release_state = REJECTED;
      default: release_state = OPENING;
    endcase
  end

  always_comb begin
    state_next = state;
    case (state)
      IDLE, REJECTED, BROKEN: begin
        if (bind_pulse) begin
          state_next = CONNECTED;
        end else if (open_taken) begin
          state_next = OPENING;
        end
      end
      OPENING: begin
        if (release_pulse) begin
          state_next = release_state;
        end else if (up) begin
          state_next = CONNECTED;
        end
      end
      CONNECTED: begin
        if (release_pulse) begin
          state_next = release_state;
        end else if (tp_close_req) begin
          state_next = CLOSING;
        end
      end
      CLOSING: begin
        if (release_pulse) begin
          state_next = release_state;
        end
      end
      DRAINING: begin
        if (buffer_empty) begin
          state_next = drain_broken ? BROKEN : IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_taken <= 1'b0;
    end else begin
      open_taken <= open_take;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_broken <= 1'b0;
    end else if (release_pulse) begin
      drain_broken <= release_kind == END_BROKEN;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free <= 1'b1;
    end else begin
      free <= idle_next & ~open_take;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else begin
      req <= open_taken & ~bind_pulse;
    end
  end

  // initiator ID, kept through DRAINING
  logic [3:0] conn_id;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      conn_id <= '0;
    end else if (bind_taken) begin
      conn_id <= bind_id;
    end else if (open_take) begin
      conn_id <= tp_open_id;
    end
  end

  // arbitration wait time in microseconds, saturating
  logic [14:0] wait_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_time <= '0;
    end else if (open_take) begin
      wait_time <= '0;
    end else if (us_tick & ~&wait_time) begin
      wait_time <= wait_time + 15'd1;
    end
  end

  assign req_id = conn_id;
  assign req_awt = {1'b0, wait_time};
  assign tp_conn_id = conn_id;
  assign tp_conn_status = state;
  assign tp_conn_up = connection_up;
  assign close_req = state == CLOSING;

  // RRDY credit
  logic [9:0] committed;
  logic       credit_ok;
  logic       credit_outstanding;

  // An END or ABORT with no dword open closes an empty frame, which used its credit too.
  assign frame_start = (data_write & lane_first) | (frame_stop & ~frame_open);
  assign committed = level + {1'b0, remaining};
  assign credit_ok = connection_up & ~release_pulse & ~credit_outstanding & end_room & (committed <= CREDIT_LIMIT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_outstanding <= 1'b0;
    end else if (!connection_up) begin
      credit_outstanding <= 1'b0;
    end else if (credit_ok) begin
      credit_outstanding <= 1'b1;
    end else if (frame_start) begin
      credit_outstanding <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rrdy_req <= 1'b0;
    end else begin
      rrdy_req <= credit_ok;
    end
  end

  // transmit lane and credit against the engine's transmit queue
  logic       tx_take;
  logic       tx_valid;
  logic       tx_last;
  logic [31:0] tx_data;
  logic [3:0] tx_credit;
  logic [3:0] tx_credit_next;

  assign tx_take = tp_tx_valid & tp_tx_ready;

  always_comb begin
    tx_credit_next = tx_credit;
    if (!connection_up) begin
      tx_credit_next = 4'(TX_QUEUE_DEPTH);
    end else if (tx_take & ~tx_pop) begin
      tx_credit_next = tx_credit - 4'd1;
    end else if (tx_pop & ~tx_take) begin
      tx_credit_next = tx_credit + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_credit <= 4'(TX_QUEUE_DEPTH);
      tp_tx_ready <= 1'b0;
      tx_valid <= 1'b0;
    end else begin
      tx_credit <= tx_credit_next;
      tp_tx_ready <= up_next & (tx_credit_next != 4'd0);
      tx_valid <= tx_take;
    end
  end

  always_ff @(posedge clk) begin
    tx_last <= tp_tx_last;
    tx_data <= tp_tx_data;
  end

  assign tx_lane = {tx_valid, 3'b000, tx_last, tx_data};

endmodule
