// Configuration and status registers of the connection manager, with the ID table.
// A write to the _LO half of an address starts a background ranking that compares the
// staged address with the other 17 on one comparator, one per cycle, and then switches the
// address and all 18 ranks in at one edge. A bus access that arrives during a ranking is held
// until the ranking ends. The 18 addresses have a single 64-bit read port, shared by the scan,
// by register reads of the address halves and by the engines' outbound address reads, which
// wait while the scan holds the port.
module scm_csr
  import scm_pkg::*;
#(
  parameter int N_CTX = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // register bus
  input  logic                  bus_req,
  input  logic                  bus_write,
  input  logic [9:0]            bus_addr,
  input  logic [31:0]           bus_wdata,
  output logic                  bus_ack,
  output logic                  bus_error,
  output logic [31:0]           bus_rdata,

  // configuration
  output logic                  open_enable,
  output logic [15:0]           open_timeout_us,
  output logic [15:0]           close_timeout_us,
  output logic                  us_tick,
  output logic [127:0]          port_addr,
  output logic [63:0]           id_load_address,
  output logic [N_ID-1:0]       id_valid,
  output logic [N_ID*2-1:0]     id_mask,
  output logic [N_ADDR*5-1:0]   addr_rank,
  output logic [N_ID-1:0]       id_switch,

  // status
  input  logic [N_PHY*4-1:0]    eng_state,
  input  logic [N_PHY-1:0]      eng_ev_open,
  input  logic [N_PHY-1:0]      eng_ev_reject,
  input  logic [N_PHY*3-1:0]    eng_ev_error_count,
  input  logic [N_PHY-1:0]      phy_bound,
  input  logic [N_PHY*4-1:0]    phy_bound_ctx,
  input  logic [3*N_CTX-1:0]    ctx_status,
  input  logic [4*N_CTX-1:0]    ctx_id,
  input  logic [N_CTX*10-1:0]   ctx_level,
  input  logic                  miss_valid,
  input  logic [3:0]            miss_phy,
  input  logic [63:0]           miss_addr,

  // outbound address reads
  input  logic [N_PHY-1:0]      addr_read_req,
  input  logic [N_PHY*4-1:0]    addr_read_index,
  output logic [N_PHY-1:0]      addr_read_ack,
  output logic [63:0]           addr_read_data
);

  localparam logic [31:0] BLOCK_ID = 32'h5C4D_0000 + 32'(N_CTX);
  localparam logic [15:0] TIMEOUT_RESET = 16'd1000;
  localparam int PORT0 = N_ID;
  localparam int PORT1 = N_ID + 1;

  // microsecond tick
  logic [6:0] prescale_q;
  logic       us_tick_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale_q <= 7'd0;
      us_tick_q <= 1'b0;
    end else begin
      if (prescale_q == 7'd0) begin
        prescale_q <= 7'(US_CYCLES - 1);
      end else begin
        prescale_q <= prescale_q - 7'd1;
      end
      us_tick_q <= (prescale_q == 7'd0);
    end
  end

  assign us_tick = us_tick_q;

  // address decode
  logic       base_hit;
  logic       id_hit;
  logic       phy_hit;
  logic       ctx_hit;
  logic [1:0] field;
  logic [3:0] id_index;
  logic [2:0] phy_index;
  logic [3:0] ctx_index;

  assign base_hit = (bus_addr[9:4] == 6'h00);
  assign id_hit = (bus_addr[9:6] == 4'h1);
  assign phy_hit = (bus_addr[9:5] == 5'h04);
  assign ctx_hit = (bus_addr[9:4] == 6'h0C);
  assign field = bus_addr[1:0];
  assign id_index = bus_addr[5:2];
  assign phy_index = bus_addr[4:2];
  assign ctx_index = bus_addr[3:0];

  // accesses during a ranking
  // Every access is held, not only address writes, so that reads of the addresses, ranks and
  // RANK_STATUS never see a ranking in progress. The bridge keeps the address and data on the
  // bus until the acknowledge.
  logic rank_busy_q;
  logic access_held_q;
  logic bus_access;

  assign bus_access = (bus_req | access_held_q) & ~rank_busy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_held_q <= 1'b0;
    end else begin
      access_held_q <= (bus_req | access_held_q) & rank_busy_q;
    end
  end

  // write checks
  logic control_word;
  logic port_half;
  logic id_half;
  logic address_half;
  logic writable;
  logic address_read;
  logic write_accept;
  logic write_control;
  logic write_open_timeout;
  logic write_close_timeout;
  logic write_id_ctrl;
  logic stage_high;
  logic rank_start;

  assign control_word = base_hit & (bus_addr[3:2] == 2'b00) & (field != 2'd0);
  assign port_half = base_hit & (bus_addr[3:2] == 2'b10);
  assign id_half = id_hit & ~field[1];
  assign address_half = port_half | id_half;
  assign writable = control_word | address_half | (id_hit & (field == 2'd2));
  assign address_read = bus_access & ~bus_write & address_half;
  assign write_accept = bus_access & bus_write & writable;
  assign write_control = write_accept & base_hit & (bus_addr[3:0] == 4'h1);
  assign write_open_timeout = write_accept & base_hit & (bus_addr[3:0] == 4'h2);
  assign write_close_timeout = write_accept & base_hit & (bus_addr[3:0] == 4'h3);
  assign write_id_ctrl = write_accept & id_hit & (field == 2'd2);
  assign stage_high = write_accept & address_half & ~bus_addr[0];
  assign rank_start = write_accept & address_half & bus_addr[0];

  // control registers
  logic        open_enable_q;
  logic [15:0] open_timeout_q;
  logic [15:0] close_timeout_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_enable_q <= 1'b1;
      open_timeout_q <= TIMEOUT_RESET;
      close_timeout_q <= TIMEOUT_RESET;
    end else begin
      if (write_control) begin
        open_enable_q <= bus_wdata[0];
      end
      if (write_open_timeout) begin
        open_timeout_q <= bus_wdata[15:0];
      end
      if (write_close_timeout) begin
        close_timeout_q <= bus_wdata[15:0];
      end
    end
  end

  assign open_enable = open_enable_q;
  assign open_timeout_us = open_timeout_q;
  assign close_timeout_us = close_timeout_q;

  // table miss capture
  logic        miss_seen_q;
  logic [3:0]  miss_phy_q;
  logic [63:0] miss_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_seen_q <= 1'b0;
      miss_phy_q <= 4'd0;
      miss_addr_q <= 64'd0;
    end else if (miss_valid) begin
      miss_seen_q <= 1'b1;
      miss_phy_q <= miss_phy;
      miss_addr_q <= miss_addr;
    end
  end

  // staged address
  logic [31:0]       staged_high_q;
  logic [31:0]       staged_low_q;
  logic [63:0]       new_address;
  logic [N_ADDR-1:0] start_target;

  for (genvar i = 0; i < N_ID; i++) begin : g_start_target
    assign start_target[i] = id_half & (id_index == 4'(i));
  end

  assign start_target[PORT0] = port_half & ~bus_addr[1];
  assign start_target[PORT1] = port_half & bus_addr[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_high_q <= 32'd0;
      staged_low_q <= 32'd0;
    end else begin
      if (stage_high) begin
        staged_high_q <= bus_wdata;
      end
      if (rank_start) begin
        staged_low_q <= bus_wdata;
      end
    end
  end

  assign new_address = {staged_high_q, staged_low_q};

  // addresses in use
  logic [63:0]       address [N_ADDR];
  logic [N_ADDR-1:0] target_q;
  logic              rank_switch;

  for (genvar i = 0; i < N_ID; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] address_q;

    scm_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (rank_switch & target_q[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        address_q <= 64'd0;
      end else begin
        address_q <= new_address;
      end
    end

    assign address[i] = address_q;
  end

  logic [63:0] port0_address_q;
  logic [63:0] port1_address_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port0_address_q <= 64'd0;
      port1_address_q <= 64'd0;
    end else begin
      if (rank_switch & target_q[PORT0]) begin
        port0_address_q <= new_address;
      end
      if (rank_switch & target_q[PORT1]) begin
        port1_address_q <= new_address;
      end
    end
  end

  assign id_switch = {N_ID{rank_switch}} & target_q[N_ID-1:0];
  assign id_load_address = new_address;

  assign address[PORT0] = port0_address_q;
  assign address[PORT1] = port1_address_q;

  // ID table control bits
  logic [N_ID-1:0]   id_valid_q;
  logic [1:0]        id_mask_q [N_ID];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      id_valid_q <= '0;
      for (int i = 0; i < N_ID; i++) begin
        id_mask_q[i] <= 2'd0;
      end
    end else begin
      for (int i = 0; i < N_ID; i++) begin
        if (write_id_ctrl & (id_index == 4'(i))) begin
          id_valid_q[i] <= bus_wdata[0];
          id_mask_q[i] <= bus_wdata[2:1];
        end
      end
    end
  end

  // shared read port
  // The scan takes the port whenever it needs it, so that a ranking still ends 20 cycles
  // after its _LO write. A register read never meets the scan, since it is held during a
  // ranking, and comes before the outbound reads, lowest phy first. A read is chosen one
  // cycle ahead, which keeps the port's select registered.
  logic [N_ADDR-1:0] scan_select_q;
  logic [N_ADDR-1:0] read_select_q;
  logic [63:0]       table_word;

  always_comb begin
    table_word = 64'd0;
    for (int j = 0; j < N_ADDR; j++) begin
      table_word = table_word | ({64{scan_select_q[j] | read_select_q[j]}} & address[j]);
    end
  end

  // read choice
  logic              scan_claim;
  logic              register_read_q;
  logic              outbound_turn;
  logic [N_PHY-1:0]  read_phy_q;
  logic [N_PHY-1:0]  read_request;
  logic [N_PHY-1:0]  read_serve;
  logic [3:0]        read_index;
  logic [N_ADDR-1:0] read_select;

  assign scan_claim = rank_start | |scan_select_q[N_ADDR-2:0];
  assign outbound_turn = ~scan_claim & ~address_read;

  // A phy that is chosen or acknowledged still holds its request and is skipped.
  assign read_request = addr_read_req & ~read_phy_q & ~addr_read_ack;
  assign read_serve[0] = outbound_turn & read_request[0];

  for (genvar p = 1; p < N_PHY; p++) begin : g_read_serve
    assign read_serve[p] = outbound_turn & read_request[p] & ~|read_request[p-1:0];
  end

  always_comb begin
    read_index = 4'd0;
    for (int p = 0; p < N_PHY; p++) begin
      read_index = read_index | ({4{read_serve[p]}} & addr_read_index[4*p +: 4]);
    end
  end

  always_comb begin
    read_select = {N_ADDR{address_read}} & start_target;
    for (int e = 0; e < N_ID; e++) begin
      read_select[e] = read_select[e] | ((|read_serve) & (read_index == 4'(e)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select_q <= '0;
      register_read_q <= 1'b0;
      read_phy_q <= '0;
      addr_read_ack <= '0;
    end else begin
      read_select_q <= read_select;
      register_read_q <= address_read;
      read_phy_q <= read_serve;
      addr_read_ack <= read_phy_q;
    end
  end

  always_ff @(posedge clk) begin
    if (|read_phy_q) begin
      addr_read_data <= table_word;
    end
  end

  // ranking scan
  // Entry j counts below the staged address when (address j, j) < (staged, target).
  // Appending the inverted ahead flag to the compare orders equal addresses by position.
  logic              scan_done_q;
  logic              ahead_q;
  logic [N_ADDR-1:0] below_q;
  logic [4:0]        new_rank_q;
  logic              scanning;
  logic              at_target;
  logic              below;

  assign scanning = rank_busy_q & ~scan_done_q;
  assign at_target = |(scan_select_q & target_q);
  assign below = {table_word, ~ahead_q} < {new_address, 1'b1};
  assign rank_switch = scan_done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rank_busy_q <= 1'b0;
      scan_select_q <= '0;
      scan_done_q <= 1'b0;
      target_q <= '0;
      ahead_q <= 1'b0;
      new_rank_q <= 5'd0;
      below_q <= '0;
    end else begin
      if (rank_start) begin
        rank_busy_q <= 1'b1;
        target_q <= start_target;
        ahead_q <= 1'b1;
        new_rank_q <= 5'd0;
      end else begin
        if (rank_switch) begin
          rank_busy_q <= 1'b0;
        end
        if (at_target) begin
          ahead_q <= 1'b0;
        end
        if (scanning & below & ~at_target) begin
          new_rank_q <= new_rank_q + 5'd1;
        end
      end
      scan_select_q <= {scan_select_q[N_ADDR-2:0], rank_start};
      scan_done_q <= scan_select_q[N_ADDR-1];
      below_q <= {below, below_q[N_ADDR-1:1]};
    end
  end

  // rank update
  // The other ranks follow from the old ones. An entry that ranked above the target's old
  // address moves down by one, and an entry that ranks above the new address moves up by one.
  logic [4:0] rank_q [N_ADDR];
  logic [4:0] target_rank;
  logic [4:0] next_rank [N_ADDR];

  always_comb begin
    target_rank = 5'd0;
    for (int k = 0; k < N_ADDR; k++) begin
      target_rank = target_rank | ({5{target_q[k]}} & rank_q[k]);
    end
  end

  always_comb begin
    for (int k = 0; k < N_ADDR; k++) begin
      if (target_q[k]) begin
        next_rank[k] = new_rank_q;
      end else if ((rank_q[k] > target_rank) == below_q[k]) begin
        next_rank[k] = below_q[k] ? rank_q[k] - 5'd1 : rank_q[k] + 5'd1;
      end else begin
        next_rank[k] = rank_q[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < N_ADDR; k++) begin
        rank_q[k] <= 5'(k);
      end
    end else if (rank_switch) begin
      for (int k = 0; k < N_ADDR; k++) begin
        rank_q[k] <= next_rank[k];
      end
    end
  end

  // configuration outputs
  for (genvar i = 0; i < N_ID; i++) begin : g_id_out
    assign id_mask[2*i +: 2] = id_mask_q[i];
  end

  for (genvar k = 0; k < N_ADDR; k++) begin : g_rank_out
    assign addr_rank[5*k +: 5] = rank_q[k];
  end

  assign port_addr = {address[PORT1], address[PORT0]};
  assign id_valid = id_valid_q;

  // per-phy event counters
  logic [15:0] opens_count [N_PHY];
  logic [15:0] rejects_count [N_PHY];
  logic [15:0] errors_count [N_PHY];

  for (genvar p = 0; p < N_PHY; p++) begin : g_counter_bank
    logic        bank_clk;
    logic [15:0] opens_q;
    logic [15:0] rejects_q;
    logic [15:0] errors_q;

    scm_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (eng_ev_open[p] | eng_ev_reject[p] | (|eng_ev_error_count[3*p +: 3])),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        opens_q <= 16'd0;
        rejects_q <= 16'd0;
        errors_q <= 16'd0;
      end else begin
        opens_q <= opens_q + {15'd0, eng_ev_open[p]};
        rejects_q <= rejects_q + {15'd0, eng_ev_reject[p]};
        errors_q <= errors_q + {13'd0, eng_ev_error_count[3*p +: 3]};
      end
    end

    assign opens_count[p] = opens_q;
    assign rejects_count[p] = rejects_q;
    assign errors_count[p] = errors_q;
  end

  // read mux
  logic [31:0] base_word;
  logic [31:0] id_word;
  logic [31:0] phy_word;
  logic [31:0] ctx_word;
  logic [31:0] read_word;

  always_comb begin
    case (bus_addr[3:0])
      4'h0: base_word = BLOCK_ID;
      4'h1: base_word = {31'd0, open_enable_q};
      4'h2: base_word = {16'd0, open_timeout_q};
      4'h3: base_word = {16'd0, close_timeout_q};
      4'h4: base_word = {31'd0, rank_busy_q};
      4'h5: base_word = {miss_seen_q, 27'd0, miss_phy_q};
      4'h6: base_word = miss_addr_q[63:32];
      4'h7: base_word = miss_addr_q[31:0];
      default: base_word = 32'd0;
    endcase
  end

  // Address halves come from the read port.
  always_comb begin
    case (field)
      2'd2: id_word = {29'd0, id_mask_q[id_index], id_valid_q[id_index]};
      2'd3: id_word = {27'd0, rank_q[{1'b0, id_index}]};
      default: id_word = 32'd0;
    endcase
  end

  // status samples
  // Engine and context status comes from across the die, so it is sampled
  // here first and a read returns it one cycle old.
  logic [N_PHY*4-1:0]  eng_state_q;
  logic [N_PHY-1:0]    phy_bound_q;
  logic [N_PHY*4-1:0]  phy_bound_ctx_q;
  logic [3*N_CTX-1:0]  ctx_status_q;
  logic [4*N_CTX-1:0]  ctx_id_q;
  logic [N_CTX*10-1:0] ctx_level_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eng_state_q <= '0;
      phy_bound_q <= '0;
      phy_bound_ctx_q <= '0;
      ctx_status_q <= '0;
      ctx_id_q <= '0;
      ctx_level_q <= '0;
    end else begin
      eng_state_q <= eng_state;
      phy_bound_q <= phy_bound;
      phy_bound_ctx_q <= phy_bound_ctx;
      ctx_status_q <= ctx_status;
      ctx_id_q <= ctx_id;
      ctx_level_q <= ctx_level;
    end
  end

  logic [3:0]  phy_context;
  logic [3:0]  phy_engine_state;
  logic [15:0] phy_status;

  assign phy_context = phy_bound_ctx_q[4*phy_index +: 4];
  assign phy_engine_state = eng_state_q[4*phy_index +: 4];
  assign phy_status = {phy_context, 3'd0, phy_bound_q[phy_index], 4'd0, phy_engine_state};

  always_comb begin
    case (field)
      2'd0: phy_word = {16'd0, phy_status};
      2'd1: phy_word = {16'd0, opens_count[phy_index]};
      2'd2: phy_word = {16'd0, rejects_count[phy_index]};
      default: phy_word = {16'd0, errors_count[phy_index]};
    endcase
  end

  always_comb begin
    ctx_word = 32'd0;
    for (int c = 0; c < N_CTX; c++) begin
      if (ctx_index == 4'(c)) begin
        ctx_word = {14'd0, ctx_level_q[10*c +: 10], ctx_id_q[4*c +: 4], 1'b0, ctx_status_q[3*c +: 3]};
      end
    end
  end

  always_comb begin
    read_word = 32'd0;
    if (base_hit) begin
      read_word = base_word;
    end else if (id_hit) begin
      read_word = id_word;
    end else if (phy_hit) begin
      read_word = phy_word;
    end else if (ctx_hit) begin
      read_word = ctx_word;
    end
  end

  // bus answer
  logic        bus_ack_q;
  logic        bus_error_q;
  logic [31:0] bus_rdata_q;
  logic [31:0] table_half;

  assign table_half = bus_addr[0] ? table_word[31:0] : table_word[63:32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_ack_q <= 1'b0;
      bus_error_q <= 1'b0;
      bus_rdata_q <= 32'd0;
    end else begin
      bus_ack_q <= (bus_access & ~address_read) | register_read_q;
      bus_error_q <= bus_access & bus_write & ~writable;
      bus_rdata_q <= register_read_q ? table_half : read_word;
    end
  end

  assign bus_ack = bus_ack_q;
  assign bus_error = bus_error_q;
  assign bus_rdata = bus_rdata_q;

endmodule
