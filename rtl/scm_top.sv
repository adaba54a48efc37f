// SAS wide-port connection manager, top level
module scm_top #(
  parameter int N_CTX = 8
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 reg_clk,
  input  logic                 reg_rst_n,

  // phy receive
  input  logic [255:0]         phy_rx_dword,
  input  logic [31:0]          phy_rx_kchar,
  input  logic [7:0]           phy_rx_valid,
  input  logic [7:0]           phy_rx_error,
  input  logic [7:0]           phy_link_up,

  // phy transmit
  output logic [255:0]         phy_tx_dword,
  output logic [31:0]          phy_tx_kchar,
  output logic [7:0]           phy_tx_valid,
  input  logic [7:0]           phy_tx_ready,

  // transport receive
  output logic [32*N_CTX-1:0]  tp_rx_data,
  output logic [N_CTX-1:0]     tp_rx_valid,
  output logic [N_CTX-1:0]     tp_rx_last,
  output logic [N_CTX-1:0]     tp_rx_error,
  input  logic [N_CTX-1:0]     tp_rx_ready,

  // transport transmit
  input  logic [32*N_CTX-1:0]  tp_tx_data,
  input  logic [N_CTX-1:0]     tp_tx_valid,
  input  logic [N_CTX-1:0]     tp_tx_last,
  output logic [N_CTX-1:0]     tp_tx_ready,

  // transport connection
  input  logic [N_CTX-1:0]     tp_open_req,
  input  logic [4*N_CTX-1:0]   tp_open_id,
  input  logic [N_CTX-1:0]     tp_close_req,
  output logic [N_CTX-1:0]     tp_conn_up,
  output logic [4*N_CTX-1:0]   tp_conn_id,
  output logic [3*N_CTX-1:0]   tp_conn_status,

  // register port
  input  logic                 csr_req,
  input  logic                 csr_write,
  input  logic [9:0]           csr_addr,
  input  logic [31:0]          csr_wdata,
  output logic                 csr_ack,
  output logic                 csr_error,
  output logic [31:0]          csr_rdata,

  // test
  input  logic                 scan_en,
  input  logic                 scan_mode,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out
);

  import scm_pkg::*;

  localparam int N_REQ = N_PHY + N_CTX;

  // Chains are stitched in the layout; until then the outputs are tied low.
  assign scan_out = 8'h00;

  // resets
  logic core_rst_sync_n;
  logic reg_rst_sync_n;

  scm_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_sync_n)
  );

  scm_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (reg_rst_sync_n)
  );

  // register bus in the core domain
  logic        bus_req;
  logic        bus_write;
  logic [9:0]  bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic        bus_error;
  logic [31:0] bus_rdata;

  scm_csr_bridge u_csr_bridge (
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_sync_n),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_sync_n),
    .csr_req     (csr_req),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack),
    .csr_error   (csr_error),
    .csr_rdata   (csr_rdata),
    .bus_req     (bus_req),
    .bus_write   (bus_write),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .bus_ack     (bus_ack),
    .bus_error   (bus_error),
    .bus_rdata   (bus_rdata)
  );

  // configuration and status
  logic                  open_enable;
  logic [15:0]           open_timeout_us;
  logic [15:0]           close_timeout_us;
  logic                  us_tick;
  logic [127:0]          port_addr;
  logic [63:0]           id_load_address;
  logic [N_ID-1:0]       id_valid;
  logic [N_ID*2-1:0]     id_mask;
  logic [N_ADDR*5-1:0]   addr_rank;
  logic [N_ID-1:0]       id_switch;

  logic [N_PHY*4-1:0]    eng_state;
  logic [N_PHY-1:0]      eng_ev_open;
  logic [N_PHY-1:0]      eng_ev_reject;
  logic [N_PHY*3-1:0]    eng_ev_error_count;
  logic [N_PHY-1:0]      phy_bound;
  logic [N_PHY*4-1:0]    phy_bound_ctx;
  logic [N_CTX*10-1:0]   ctx_level;
  logic                  miss_valid;
  logic [3:0]            miss_phy;
  logic [63:0]           miss_addr;

  // outbound address reads
  logic [N_PHY-1:0]      addr_read_req;
  logic [N_PHY*4-1:0]    addr_read_index;
  logic [N_PHY-1:0]      addr_read_ack;
  logic [63:0]           addr_read_data;

  scm_csr #(
    .N_CTX (N_CTX)
  ) u_csr (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .bus_req          (bus_req),
    .bus_write        (bus_write),
    .bus_addr         (bus_addr),
    .bus_wdata        (bus_wdata),
    .bus_ack          (bus_ack),
    .bus_error        (bus_error),
    .bus_rdata        (bus_rdata),
    .open_enable      (open_enable),
    .open_timeout_us  (open_timeout_us),
    .close_timeout_us (close_timeout_us),
    .us_tick          (us_tick),
    .port_addr        (port_addr),
    .id_load_address  (id_load_address),
    .id_valid         (id_valid),
    .id_mask          (id_mask),
    .addr_rank        (addr_rank),
    .id_switch        (id_switch),
    .eng_state        (eng_state),
    .eng_ev_open      (eng_ev_open),
    .eng_ev_reject    (eng_ev_reject),
    .eng_ev_error_count (eng_ev_error_count),
    .phy_bound        (phy_bound),
    .phy_bound_ctx    (phy_bound_ctx),
    .ctx_status       (tp_conn_status),
    .ctx_id           (tp_conn_id),
    .ctx_level        (ctx_level),
    .miss_valid       (miss_valid),
    .miss_phy         (miss_phy),
    .miss_addr        (miss_addr),
    .addr_read_req    (addr_read_req),
    .addr_read_index  (addr_read_index),
    .addr_read_ack    (addr_read_ack),
    .addr_read_data   (addr_read_data)
  );

  // engine side of the allocator
  logic [N_PHY-1:0]      lookup_req;
  logic [N_PHY*64-1:0]   lookup_addr;
  logic [N_PHY-1:0]      lookup_ack;

  logic [N_PHY-1:0]      in_req;
  logic [N_PHY*16-1:0]   in_req_awt;
  logic [N_PHY*8-1:0]    in_req_blocked;
  logic [N_PHY*3-1:0]    in_req_reject;
  logic [N_PHY-1:0]      in_grant;
  logic [N_PHY-1:0]      in_reject;
  logic [N_PHY*3-1:0]    in_reject_reason;

  logic [N_PHY-1:0]      out_grant;
  logic [N_PHY*4-1:0]    out_grant_id;
  logic [N_PHY*16-1:0]   out_grant_awt;

  logic [N_PHY-1:0]      eng_avail;
  logic [N_PHY-1:0]      eng_connected;
  logic [N_PHY-1:0]      eng_release;
  logic [N_PHY*2-1:0]    eng_release_kind;

  logic [N_PHY-1:0]      eng_rrdy_req;
  logic [N_PHY-1:0]      eng_close_req;
  logic [N_PHY-1:0]      eng_tx_pop;

  // context side of the allocator
  logic [N_CTX-1:0]      ctx_req;
  logic [N_CTX*4-1:0]    ctx_req_id;
  logic [N_CTX*16-1:0]   ctx_req_awt;
  logic [N_CTX-1:0]      ctx_free;
  logic [N_CTX-1:0]      ctx_rrdy_req;
  logic [N_CTX-1:0]      ctx_close_req;

  logic [N_CTX-1:0]      ctx_bind;
  logic [N_CTX*4-1:0]    ctx_bind_id;
  logic [N_CTX-1:0]      ctx_grant;
  logic [N_CTX-1:0]      ctx_up;
  logic [N_CTX-1:0]      ctx_release;
  logic [N_CTX*2-1:0]    ctx_release_kind;
  logic [N_CTX-1:0]      ctx_tx_pop;

  // arbiter to allocator
  logic [N_REQ-1:0]      arb_valid;
  logic [N_REQ*3-1:0]    arb_reject;
  logic [N_REQ*4-1:0]    arb_id;
  logic [N_CTX-1:0]      arb_port;
  logic [N_CTX*16-1:0]   arb_awt;
  logic [N_REQ*N_REQ-1:0] arb_before;
  logic [N_PHY-1:0]      lookup_hit;
  logic [N_PHY*4-1:0]    lookup_index;
  logic [N_PHY*N_ID-1:0] lookup_first;
  logic [N_PHY*2-1:0]    lookup_mask;
  logic [N_PHY-1:0]      phy_free;
  logic [N_CTX-1:0]      ctx_answered;
  logic [N_CTX-1:0]      ctx_withdrawn;

  // crossbar selects
  logic [N_CTX-1:0]      rx_sel_load;
  logic [N_CTX*N_PHY-1:0] rx_sel_value;
  logic [N_PHY-1:0]      tx_sel_load;
  logic [N_PHY*N_CTX-1:0] tx_sel_value;

  // lanes
  logic [N_PHY*LANE_W-1:0] eng_rx_lane;
  logic [N_CTX*LANE_W-1:0] ctx_rx_lane;
  logic [N_CTX*LANE_W-1:0] ctx_tx_lane;
  logic [N_PHY*LANE_W-1:0] eng_tx_lane;

  // connection engines
  for (genvar p = 0; p < N_PHY; p++) begin : g_engine
    scm_conn_engine #(
      .PHY_INDEX (p)
    ) u_engine (
      .clk              (core_clk),
      .rst_n            (core_rst_sync_n),
      .scan_en          (scan_en),
      .phy_rx_dword     (phy_rx_dword[32*p +: 32]),
      .phy_rx_kchar     (phy_rx_kchar[4*p +: 4]),
      .phy_rx_valid     (phy_rx_valid[p]),
      .phy_rx_error     (phy_rx_error[p]),
      .phy_link_up      (phy_link_up[p]),
      .phy_tx_dword     (phy_tx_dword[32*p +: 32]),
      .phy_tx_kchar     (phy_tx_kchar[4*p +: 4]),
      .phy_tx_valid     (phy_tx_valid[p]),
      .phy_tx_ready     (phy_tx_ready[p]),
      .port_addr        (port_addr[64*(p/4) +: 64]),
      .open_timeout_us  (open_timeout_us),
      .close_timeout_us (close_timeout_us),
      .us_tick          (us_tick),
      .lookup_req       (lookup_req[p]),
      .lookup_addr      (lookup_addr[64*p +: 64]),
      .lookup_ack       (lookup_ack[p]),
      .addr_read_req    (addr_read_req[p]),
      .addr_read_index  (addr_read_index[4*p +: 4]),
      .addr_read_ack    (addr_read_ack[p]),
      .addr_read_data   (addr_read_data),
      .in_req           (in_req[p]),
      .in_req_awt       (in_req_awt[16*p +: 16]),
      .in_req_blocked   (in_req_blocked[8*p +: 8]),
      .in_req_reject    (in_req_reject[3*p +: 3]),
      .in_grant         (in_grant[p]),
      .in_reject        (in_reject[p]),
      .in_reject_reason (in_reject_reason[3*p +: 3]),
      .out_grant        (out_grant[p]),
      .out_grant_id     (out_grant_id[4*p +: 4]),
      .out_grant_awt    (out_grant_awt[16*p +: 16]),
      .avail            (eng_avail[p]),
      .connected        (eng_connected[p]),
      .release_pulse    (eng_release[p]),
      .release_kind     (eng_release_kind[2*p +: 2]),
      .rrdy_req         (eng_rrdy_req[p]),
      .close_req        (eng_close_req[p]),
      .tx_pop           (eng_tx_pop[p]),
      .rx_lane          (eng_rx_lane[LANE_W*p +: LANE_W]),
      .tx_lane          (eng_tx_lane[LANE_W*p +: LANE_W]),
      .state            (eng_state[4*p +: 4]),
      .ev_open          (eng_ev_open[p]),
      .ev_reject        (eng_ev_reject[p]),
      .ev_error_count   (eng_ev_error_count[3*p +: 3])
    );
  end

  // open arbiter
  scm_open_arbiter #(
    .N_CTX (N_CTX)
  ) u_arbiter (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .open_enable     (open_enable),
    .in_req          (in_req),
    .in_req_awt      (in_req_awt),
    .in_req_blocked  (in_req_blocked),
    .in_req_reject   (in_req_reject),
    .lookup_hit      (lookup_hit),
    .lookup_index    (lookup_index),
    .lookup_first    (lookup_first),
    .lookup_mask     (lookup_mask),
    .ctx_req         (ctx_req),
    .ctx_req_id      (ctx_req_id),
    .ctx_req_awt     (ctx_req_awt),
    .ctx_answered    (ctx_answered),
    .ctx_withdrawn   (ctx_withdrawn),
    .id_valid        (id_valid),
    .id_mask         (id_mask),
    .addr_rank       (addr_rank),
    .phy_free        (phy_free),
    .arb_valid       (arb_valid),
    .arb_reject      (arb_reject),
    .arb_id          (arb_id),
    .arb_port        (arb_port),
    .arb_awt         (arb_awt),
    .arb_before      (arb_before)
  );

  // binding allocator
  scm_bind_alloc #(
    .N_CTX (N_CTX)
  ) u_alloc (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .id_load_address  (id_load_address),
    .id_valid         (id_valid),
    .id_mask          (id_mask),
    .id_switch        (id_switch),
    .lookup_req       (lookup_req),
    .lookup_addr      (lookup_addr),
    .lookup_ack       (lookup_ack),
    .lookup_hit       (lookup_hit),
    .lookup_index     (lookup_index),
    .lookup_first     (lookup_first),
    .lookup_mask      (lookup_mask),
    .miss_valid       (miss_valid),
    .miss_phy         (miss_phy),
    .miss_addr        (miss_addr),
    .arb_valid        (arb_valid),
    .arb_reject       (arb_reject),
    .arb_id           (arb_id),
    .arb_port         (arb_port),
    .arb_awt          (arb_awt),
    .arb_before       (arb_before),
    .phy_free         (phy_free),
    .ctx_answered     (ctx_answered),
    .ctx_withdrawn    (ctx_withdrawn),
    .in_grant         (in_grant),
    .in_reject        (in_reject),
    .in_reject_reason (in_reject_reason),
    .out_grant        (out_grant),
    .out_grant_id     (out_grant_id),
    .out_grant_awt    (out_grant_awt),
    .eng_avail        (eng_avail),
    .eng_connected    (eng_connected),
    .eng_release      (eng_release),
    .eng_release_kind (eng_release_kind),
    .eng_rrdy_req     (eng_rrdy_req),
    .eng_close_req    (eng_close_req),
    .eng_tx_pop       (eng_tx_pop),
    .ctx_free         (ctx_free),
    .ctx_rrdy_req     (ctx_rrdy_req),
    .ctx_close_req    (ctx_close_req),
    .ctx_bind         (ctx_bind),
    .ctx_bind_id      (ctx_bind_id),
    .ctx_grant        (ctx_grant),
    .ctx_up           (ctx_up),
    .ctx_release      (ctx_release),
    .ctx_release_kind (ctx_release_kind),
    .ctx_tx_pop       (ctx_tx_pop),
    .rx_sel_load      (rx_sel_load),
    .rx_sel_value     (rx_sel_value),
    .tx_sel_load      (tx_sel_load),
    .tx_sel_value     (tx_sel_value),
    .phy_bound        (phy_bound),
    .phy_bound_ctx    (phy_bound_ctx)
  );

  // receive crossbar, phys to contexts
  scm_xbar #(
    .N_IN  (N_PHY),
    .N_OUT (N_CTX)
  ) u_rx_xbar (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .sel_load  (rx_sel_load),
    .sel_value (rx_sel_value),
    .lane_in   (eng_rx_lane),
    .lane_out  (ctx_rx_lane)
  );

  // transmit crossbar, contexts to phys
  scm_xbar #(
    .N_IN  (N_CTX),
    .N_OUT (N_PHY)
  ) u_tx_xbar (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .sel_load  (tx_sel_load),
    .sel_value (tx_sel_value),
    .lane_in   (ctx_tx_lane),
    .lane_out  (eng_tx_lane)
  );

  // transport contexts, one frame buffer each
  for (genvar c = 0; c < N_CTX; c++) begin : g_context
    scm_context #(
      .CTX_INDEX (c)
    ) u_context (
      .clk            (core_clk),
      .rst_n          (core_rst_sync_n),
      .scan_en        (scan_en),
      .scan_mode      (scan_mode),
      .us_tick        (us_tick),
      .tp_rx_data     (tp_rx_data[32*c +: 32]),
      .tp_rx_valid    (tp_rx_valid[c]),
      .tp_rx_last     (tp_rx_last[c]),
      .tp_rx_error    (tp_rx_error[c]),
      .tp_rx_ready    (tp_rx_ready[c]),
      .tp_tx_data     (tp_tx_data[32*c +: 32]),
      .tp_tx_valid    (tp_tx_valid[c]),
      .tp_tx_last     (tp_tx_last[c]),
      .tp_tx_ready    (tp_tx_ready[c]),
      .tp_open_req    (tp_open_req[c]),
      .tp_open_id     (tp_open_id[4*c +: 4]),
      .tp_close_req   (tp_close_req[c]),
      .tp_conn_up     (tp_conn_up[c]),
      .tp_conn_id     (tp_conn_id[4*c +: 4]),
      .tp_conn_status (tp_conn_status[3*c +: 3]),
      .rx_lane        (ctx_rx_lane[LANE_W*c +: LANE_W]),
      .tx_lane        (ctx_tx_lane[LANE_W*c +: LANE_W]),
      .req            (ctx_req[c]),
      .req_id         (ctx_req_id[4*c +: 4]),
      .req_awt        (ctx_req_awt[16*c +: 16]),
      .free           (ctx_free[c]),
      .rrdy_req       (ctx_rrdy_req[c]),
      .close_req      (ctx_close_req[c]),
      .bind_pulse     (ctx_bind[c]),
      .bind_id        (ctx_bind_id[4*c +: 4]),
      .grant          (ctx_grant[c]),
      .up             (ctx_up[c]),
      .release_pulse  (ctx_release[c]),
      .release_kind   (ctx_release_kind[2*c +: 2]),
      .tx_pop         (ctx_tx_pop[c]),
      .level          (ctx_level[10*c +: 10])
    );
  end

endmodule
