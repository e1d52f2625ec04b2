// Edge-scoring engine
module sddmm_engine
  import sddmm_pkg::*;
#(
  parameter int WATCHDOG_BITS = 28
) (
  input  logic        clk_rx,
  input  logic        rst_rx,
  input  logic        clk_tx,
  input  logic        clk_tx90,
  input  logic        rst_tx,
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        clk_sdr,
  input  logic        rst_sdr,
  input  logic        clk_cap_a,
  // The capture FIFO write side runs without a reset of its own
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        rst_cap_a,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        clk_cap_b,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        rst_cap_b,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        clk_osc,
  input  logic        rst_osc,

  output logic        rx_reset_request,
  output logic        sdr_reset_request,
  output logic        core_reset_request,
  input  logic        rx_in_reset,
  // The transmit domain needs no request from the core
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        tx_in_reset,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        sdr_in_reset,
  input  logic        pll_sdr_locked,

  output logic        cap_phase_side,
  output logic        cap_phase_dir,
  output logic        cap_phase_step,
  output logic        cap_phase_load,

  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,

  output logic        phy_mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in,
  output logic        phy_reset_n,
  input  logic        phy_int_n,

  output logic        sdram_a_clk,
  output logic        sdram_a_cke,
  output logic        sdram_a_cs_n,
  output logic        sdram_a_ras_n,
  output logic        sdram_a_cas_n,
  output logic        sdram_a_we_n,
  output logic [1:0]  sdram_a_ba,
  output logic [12:0] sdram_a_addr,
  output logic [3:0]  sdram_a_dqm,
  inout  wire  [31:0] sdram_a_dq,

  output logic        sdram_b_clk,
  output logic        sdram_b_cke,
  output logic        sdram_b_cs_n,
  output logic        sdram_b_ras_n,
  output logic        sdram_b_cas_n,
  output logic        sdram_b_we_n,
  output logic [1:0]  sdram_b_ba,
  output logic [12:0] sdram_b_addr,
  output logic [3:0]  sdram_b_dqm,
  inout  wire  [31:0] sdram_b_dq,

  output logic        flash_sck,
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,

  output logic        programn_low,
  output logic [5:0]  led
);

  // Memory hub clients: the scheduler's four (tile table, edge lists, user
  // loader, item loader), then the frame handler and the result path
  localparam int CLIENTS       = 6;
  localparam int C_TABLE       = 0;
  localparam int C_ITEM_LOADER = 3;
  localparam int C_HANDLER     = 4;
  localparam int C_RESULT      = 5;
  localparam logic [CLIENTS*8-1:0] CREDITS = {8'd1, 8'd16, 8'd16, 8'd16, 8'd64, 8'd1};

  // Registered copies of the core and SDRAM resets, one for each large unit,
  // so that no reset net crosses the die inside a clock cycle (reset_copy).
  logic rst_core_rx_fifo, rst_core_handler, rst_core_tx_fifo, rst_core_control, rst_core_sched, rst_core_datapath, rst_core_result, rst_core_hub;
  logic rst_core_tx_arbiter, rst_core_glue;
  logic [1:0] rst_sdr_hub;
  logic rst_sdr_glue;

  reset_copy #(.COPY(0)) u_rst_core_rx_fifo (.clk(clk_core), .rst_in(rst_core), .rst_out(rst_core_rx_fifo));
  reset_copy #(.COPY(1)) u_rst_core_handler (.clk(clk_core), .rst_in(rst_core), .rst_out(rst_core_handler));
  reset_copy #(.COPY(2)) u_rst_core_tx_fifo (.clk(clk_core), .rst_in(rst_core), .rst_out(rst_core_tx_fifo));
  reset_copy #(.COPY(3)) u_rst_core_control (.clk(clk_core), .rst_in(rst_core), .rst_out(rst_core_control));
  reset_copy #(.COPY(4)) u_rst_core_sched (.clk(clk_core), .rst_in(rst_core), .rst_out(rst_core_sched));
  reset_copy #(.COPY(6)) u_rst_core_datapath (.clk(clk_core), .rst_in(rst_core), .rst_out(rst_core_datapath));
  reset_copy #(.COPY(7)) u_rst_core_result (.clk(clk_core), .rst_in(rst_core), .rst_out(rst_core_result));
  reset_copy #(.COPY(8)) u_rst_core_hub (.clk(clk_core), .rst_in(rst_core), .rst_out(rst_core_hub));
  reset_copy #(.COPY(13)) u_rst_core_tx_arbiter (.clk(clk_core), .rst_in(rst_core), .rst_out(rst_core_tx_arbiter));
  reset_copy #(.COPY(14)) u_rst_core_glue (.clk(clk_core), .rst_in(rst_core), .rst_out(rst_core_glue));
  reset_copy #(.COPY(10)) u_rst_sdr_glue (.clk(clk_sdr), .rst_in(rst_sdr), .rst_out(rst_sdr_glue));

  // Carry the SDRAM reset to each channel through two stages of its own.
  // The far stage is kept at the channel's pins by the floorplan, so the
  // reset crosses the die in two clk_sdr cycles and every copy at the
  // channel, the hub FIFOs' clk_sdr side included, starts from the far
  // stage. The channel's reset therefore follows rst_sdr by two more cycles.
  logic [1:0] rst_sdr_near;
  logic [1:0] rst_sdr_far;

  reset_copy #(.COPY(24)) u_rst_sdr_near_a (.clk(clk_sdr), .rst_in(rst_sdr), .rst_out(rst_sdr_near[0]));
  reset_copy #(.COPY(25)) u_rst_sdr_near_b (.clk(clk_sdr), .rst_in(rst_sdr), .rst_out(rst_sdr_near[1]));
  reset_copy #(.COPY(26)) u_rst_sdr_far_a (.clk(clk_sdr), .rst_in(rst_sdr_near[0]), .rst_out(rst_sdr_far[0]));
  reset_copy #(.COPY(27)) u_rst_sdr_far_b (.clk(clk_sdr), .rst_in(rst_sdr_near[1]), .rst_out(rst_sdr_far[1]));
  reset_copy #(.COPY(9)) u_rst_sdr_hub_a (.clk(clk_sdr), .rst_in(rst_sdr_far[0]), .rst_out(rst_sdr_hub[0]));
  reset_copy #(.COPY(11)) u_rst_sdr_hub_b (.clk(clk_sdr), .rst_in(rst_sdr_far[1]), .rst_out(rst_sdr_hub[1]));

  // ---------------------------------------------------------------- Ethernet

  logic        rx_frame_start;
  logic        rx_byte_valid;
  logic [7:0]  rx_byte_data;
  logic        rx_frame_end;
  logic        rx_frame_good;
  logic        rx_frame_filtered;

  rgmii_rx u_rgmii_rx (
    .clk_rx         (clk_rx),
    .rst            (rst_rx),
    .rgmii_rxd      (rgmii_rxd),
    .rgmii_rx_ctl   (rgmii_rx_ctl),
    .frame_start    (rx_frame_start),
    .byte_valid     (rx_byte_valid),
    .byte_data      (rx_byte_data),
    .frame_end      (rx_frame_end),
    .frame_good     (rx_frame_good),
    .frame_filtered (rx_frame_filtered)
  );

  logic        request_valid;
  logic        request_ready;
  logic [31:0] request_data;
  logic        request_last;
  // The handler takes the frame length and finds the last bytes from it
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]  request_bytes;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [10:0] request_length;
  logic [31:0] frames_bad;
  logic [31:0] frames_overflowed;

  rx_frame_fifo u_rx_fifo (
    .clk_rx         (clk_rx),
    .rst_rx         (rst_rx),
    .frame_start    (rx_frame_start),
    .byte_valid     (rx_byte_valid),
    .byte_data      (rx_byte_data),
    .frame_end      (rx_frame_end),
    .frame_good     (rx_frame_good),
    .frame_filtered (rx_frame_filtered),
    .clk_core       (clk_core),
    .rst_core       (rst_core_rx_fifo),
    .rd_valid       (request_valid),
    .rd_ready       (request_ready),
    .rd_data        (request_data),
    .rd_last        (request_last),
    .rd_bytes       (request_bytes),
    .rd_length      (request_length),
    .frames_bad     (frames_bad),
    .frames_overflowed (frames_overflowed)
  );

  logic        response_valid;
  logic        response_ready;
  logic [31:0] response_data;
  logic        response_last;
  logic [2:0]  response_bytes;
  logic        response_mark;
  logic [47:0] host_mac;
  logic        mark_sent;

  logic        reg_valid;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ready;
  logic        reg_rsp_valid;
  logic [31:0] reg_rsp_rdata;
  logic [3:0]  reg_rsp_status;

  logic        pass_cmd_valid;
  logic [1:0]  pass_cmd;
  logic [15:0] pass_cmd_tile;
  logic        pass_cmd_ready;
  logic        pass_rsp_valid;
  logic [3:0]  pass_rsp_status;
  logic [15:0] pass_rsp_pass;
  logic [15:0] pass_rsp_run;
  logic [2:0]  pass_rsp_state;

  logic           pass_running;
  logic [104:0]   region_base_line;
  logic [104:0]   region_limit_line;
  logic [1:0]     mem_ready;
  logic           handler_sdram_ready;
  logic [1:0]     control_sdram_ready;
  logic [31:0]    requests_refused;

  // hub client vectors
  logic [CLIENTS-1:0]    hub_req_valid;
  logic [CLIENTS-1:0]    hub_req_ready;
  logic [CLIENTS-1:0]    hub_req_write;
  logic [CLIENTS*21-1:0] hub_req_line;
  logic [CLIENTS-1:0]    hub_urgent;
  logic [CLIENTS-1:0]    hub_wr_valid;
  logic [CLIENTS-1:0]    hub_wr_ready;
  logic [CLIENTS*64-1:0] hub_wr_data;
  logic [CLIENTS-1:0]    hub_wr_ack;
  logic [CLIENTS-1:0]    hub_rd_valid;
  logic [CLIENTS*64-1:0] hub_rd_data;
  logic [CLIENTS*21-1:0] hub_rd_line;
  logic [CLIENTS*3-1:0]  hub_rd_beat;
  logic [CLIENTS-1:0]    hub_rd_credit;
  logic [CLIENTS-1:0]    hub_aborted;

  // Flash requests between the handler, the control unit and the flash engine
  logic        flash_cmd_valid;
  logic        flash_cmd_ready;
  logic [31:0] flash_cmd_head;
  logic [31:0] flash_cmd_address;
  logic [15:0] flash_cmd_body_length;
  logic        flash_data_valid;
  logic [5:0]  flash_data_index;
  logic [31:0] flash_data_word;
  logic        flash_rsp_valid;
  logic [3:0]  flash_rsp_status;
  logic        flash_read_valid;
  logic [5:0]  flash_read_index;
  logic [31:0] flash_read_word;
  logic [31:0] flash_last_command;
  logic [31:0] flash_last_address;
  logic [7:0]  flash_status;
  logic        flash_trial;
  logic        confirm_write;

  // Show the SDRAM not ready from the start of its reset. The hub's ready
  // flags come through clk_sdr, which a PLL_SDR loss of lock can stop, while
  // sdr_in_reset comes from the reset controller in clk_core.
  always_ff @(posedge clk_core)
    if (rst_core_glue)
      handler_sdram_ready <= 1'b0;
    else
      handler_sdram_ready <= &mem_ready && !sdr_in_reset;

  always_ff @(posedge clk_core)
    if (rst_core_glue)
      control_sdram_ready <= 2'b00;
    else
      control_sdram_ready <= sdr_in_reset ? 2'b00 : mem_ready;

  // Give the handler its own copy of pass_running. It checks a memory write
  // against the regions many cycles after the request that started or
  // resumed the pass was answered, so the copy's extra cycle changes no
  // answer.
  logic handler_pass_running;

  always_ff @(posedge clk_core)
    if (rst_core_glue)
      handler_pass_running <= 1'b0;
    else
      handler_pass_running <= pass_running;

  frame_handler u_handler (
    .clk_core           (clk_core),
    .rst                (rst_core_handler),
    .rst_next           (rst_core),
    .rx_valid           (request_valid),
    .rx_ready           (request_ready),
    .rx_data            (request_data),
    .rx_last            (request_last),
    .rx_length          (request_length),
    .response_valid     (response_valid),
    .response_ready     (response_ready),
    .response_data      (response_data),
    .response_last      (response_last),
    .response_bytes     (response_bytes),
    .response_mark      (response_mark),
    .host_mac           (host_mac),
    .mark_sent          (mark_sent),
    .core_reset_request (core_reset_request),
    .reg_valid          (reg_valid),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ready          (reg_ready),
    .reg_rsp_valid      (reg_rsp_valid),
    .reg_rsp_rdata      (reg_rsp_rdata),
    .reg_rsp_status     (reg_rsp_status),
    .pass_cmd_valid     (pass_cmd_valid),
    .pass_cmd           (pass_cmd),
    .pass_cmd_tile      (pass_cmd_tile),
    .pass_cmd_ready     (pass_cmd_ready),
    .pass_rsp_valid     (pass_rsp_valid),
    .pass_rsp_status    (pass_rsp_status),
    .pass_rsp_pass      (pass_rsp_pass),
    .pass_rsp_run       (pass_rsp_run),
    .pass_rsp_state     (pass_rsp_state),
    .pass_running       (handler_pass_running),
    .region_base_line   (region_base_line),
    .region_limit_line  (region_limit_line),
    .sdram_ready        (handler_sdram_ready),
    .hub_req_valid      (hub_req_valid[C_HANDLER]),
    .hub_req_ready      (hub_req_ready[C_HANDLER]),
    .hub_req_write      (hub_req_write[C_HANDLER]),
    .hub_req_line       (hub_req_line[21*C_HANDLER +: 21]),
    .hub_wr_valid       (hub_wr_valid[C_HANDLER]),
    .hub_wr_ready       (hub_wr_ready[C_HANDLER]),
    .hub_wr_data        (hub_wr_data[64*C_HANDLER +: 64]),
    .hub_wr_ack         (hub_wr_ack[C_HANDLER]),
    .hub_rd_valid       (hub_rd_valid[C_HANDLER]),
    .hub_rd_data        (hub_rd_data[64*C_HANDLER +: 64]),
    .hub_rd_line        (hub_rd_line[21*C_HANDLER +: 21]),
    .hub_rd_beat        (hub_rd_beat[3*C_HANDLER +: 3]),
    .hub_rd_credit      (hub_rd_credit[C_HANDLER]),
    .hub_abort          (hub_aborted[C_HANDLER]),
    .flash_cmd_valid       (flash_cmd_valid),
    .flash_cmd_ready       (flash_cmd_ready),
    .flash_cmd_head        (flash_cmd_head),
    .flash_cmd_address     (flash_cmd_address),
    .flash_cmd_body_length (flash_cmd_body_length),
    .flash_data_valid      (flash_data_valid),
    .flash_data_index      (flash_data_index),
    .flash_data_word       (flash_data_word),
    .flash_rsp_valid       (flash_rsp_valid),
    .flash_rsp_status      (flash_rsp_status),
    .flash_read_valid      (flash_read_valid),
    .flash_read_index      (flash_read_index),
    .flash_read_word       (flash_read_word),
    .frames_overflowed  (frames_overflowed),
    .requests_refused   (requests_refused)
  );

  assign hub_urgent[C_HANDLER] = 1'b0;

  logic        result_frame_valid;
  logic        result_frame_ready;
  logic [31:0] result_frame_data;
  logic        result_frame_last;
  logic [2:0]  result_frame_bytes;

  logic        tx_fifo_valid;
  logic        tx_fifo_ready;
  logic [31:0] tx_fifo_data;
  logic        tx_fifo_last;
  logic [2:0]  tx_fifo_bytes;
  logic        tx_fifo_mark;

  tx_arbiter u_tx_arbiter (
    .clk_core       (clk_core),
    .rst            (rst_core_tx_arbiter),
    .rst_next       (rst_core),
    .host_mac       (host_mac),
    .response_valid (response_valid),
    .response_ready (response_ready),
    .response_data  (response_data),
    .response_last  (response_last),
    .response_bytes (response_bytes),
    .response_mark  (response_mark),
    .result_valid   (result_frame_valid),
    .result_ready   (result_frame_ready),
    .result_data    (result_frame_data),
    .result_last    (result_frame_last),
    .result_bytes   (result_frame_bytes),
    .fifo_valid     (tx_fifo_valid),
    .fifo_ready     (tx_fifo_ready),
    .fifo_data      (tx_fifo_data),
    .fifo_last      (tx_fifo_last),
    .fifo_bytes     (tx_fifo_bytes),
    .fifo_mark      (tx_fifo_mark)
  );

  logic        mac_valid;
  logic        mac_ready;
  logic [31:0] mac_data;
  logic        mac_last;
  logic [2:0]  mac_bytes;

  tx_frame_fifo u_tx_fifo (
    .clk_core  (clk_core),
    .rst_core  (rst_core_tx_fifo),
    .wr_valid  (tx_fifo_valid),
    .wr_ready  (tx_fifo_ready),
    .wr_data   (tx_fifo_data),
    .wr_last   (tx_fifo_last),
    .wr_bytes  (tx_fifo_bytes),
    .wr_mark   (tx_fifo_mark),
    .mark_sent (mark_sent),
    .clk_tx    (clk_tx),
    .rst_tx    (rst_tx),
    .rd_valid  (mac_valid),
    .rd_ready  (mac_ready),
    .rd_data   (mac_data),
    .rd_last   (mac_last),
    .rd_bytes  (mac_bytes)
  );

  rgmii_tx u_rgmii_tx (
    .clk_tx       (clk_tx),
    .rst          (rst_tx),
    .frame_valid  (mac_valid),
    .frame_ready  (mac_ready),
    .frame_data   (mac_data),
    .frame_last   (mac_last),
    .frame_bytes  (mac_bytes),
    .rgmii_txd    (rgmii_txd),
    .rgmii_tx_ctl (rgmii_tx_ctl)
  );

  // Forward TXC from the 90 degree clock through an output DDR cell
  ODDRX1F u_txc_ddr (
    .SCLK (clk_tx90),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (rgmii_txc)
  );

  // ------------------------------------------------------------ control unit

  logic        rxc_active;

  rxc_monitor u_rxc_monitor (
    .clk_rx     (clk_rx),
    .clk_core   (clk_core),
    .rst_core   (rst_core_glue),
    .rxc_active (rxc_active)
  );

  logic [21:0] cfg_threshold;
  logic [21:0] cfg_hist_base;
  logic [4:0]  cfg_hist_shift;
  logic [20:0] cfg_table_line;
  logic [12:0] cfg_tile_count;
  logic [20:0] cfg_edge_base_line;
  logic [20:0] cfg_edge_limit_line;
  logic [10:0] cfg_user_base;
  logic [10:0] cfg_user_limit;
  logic [10:0] cfg_item_base;
  logic [10:0] cfg_item_limit;
  logic [15:0] cfg_checkpoint_base;
  logic        cfg_residual_flag;
  logic        cfg_residual_sum;
  logic [2:0]  cfg_residual_shift;
  logic [17:0] cfg_residual_scale;
  logic [35:0] cfg_residual_threshold;
  logic [15:0] pass_number;
  logic [15:0] run_number;

  logic        sched_start;
  logic [12:0] sched_first_tile;
  logic        sched_flush;
  logic        sched_idle;
  logic        sched_error;
  logic [3:0]  sched_error_code;
  logic [12:0] tile_fetching;
  logic        control_error;
  logic [3:0]  control_error_code;

  logic        rp_start;
  logic        rp_resume;
  logic [12:0] rp_resume_tile;
  logic        rp_flush;
  logic        rp_flushed;
  logic        rp_quiet;
  logic        rp_pass_end_sent;
  logic        rp_error;
  logic [3:0]  rp_error_code;
  logic [15:0] markers_queued;
  logic [31:0] edges_scored;
  logic [31:0] records_flagged;
  logic [31:0] ecc_corrected;
  logic [31:0] ecc_uncorrectable;
  logic [31:0] replays;
  logic [31:0] ecc_slow;
  logic [63:0] residual_total;

  logic        issue_allowed;
  logic        issue_flush;

  logic [9:0]  trim;
  logic [1:0]  trim_write;
  logic [9:0]  trim_applied;
  logic [1:0]  train_start;
  logic [9:0]  trained_offset;
  logic [1:0]  trained;
  logic [1:0]  train_failed;

  logic        inject_valid;
  logic        inject_side;
  logic [3:0]  inject_bank;
  logic [9:0]  inject_address;
  logic [6:0]  inject_bit;

  // The handler raises the core reset itself once the response has left
  /* verilator lint_off UNUSEDSIGNAL */
  logic        core_reset_write;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        sdr_reset_pulse;

  // Register the counters, flash records and status bits that the control
  // unit only reads out, so that its read multiplexer starts from flip-flops
  // placed with it. A read returns them as they stood a cycle earlier. The
  // receive clock monitor's flag takes a cycle more, against its timeout of
  // microseconds.
  logic [31:0] edges_scored_seen;
  logic [31:0] records_flagged_seen;
  logic [31:0] ecc_corrected_seen;
  logic [31:0] ecc_uncorrectable_seen;
  logic [31:0] replays_seen;
  logic [31:0] ecc_slow_seen;
  logic [63:0] residual_total_seen;
  logic [31:0] frames_bad_seen;
  logic [31:0] requests_refused_seen;
  logic [31:0] flash_command_seen;
  logic [31:0] flash_address_seen;
  logic [7:0]  flash_status_seen;
  logic        flash_trial_seen;
  logic        rxc_active_seen;
  logic [12:0] tile_fetching_seen;
  logic        pll_sdr_locked_seen;

  always_ff @(posedge clk_core) begin
    edges_scored_seen      <= edges_scored;
    records_flagged_seen   <= records_flagged;
    ecc_corrected_seen     <= ecc_corrected;
    ecc_uncorrectable_seen <= ecc_uncorrectable;
    replays_seen           <= replays;
    ecc_slow_seen          <= ecc_slow;
    residual_total_seen    <= residual_total;
    frames_bad_seen        <= frames_bad;
    requests_refused_seen  <= requests_refused;
    flash_command_seen     <= flash_last_command;
    flash_address_seen     <= flash_last_address;
    flash_status_seen      <= flash_status;
    flash_trial_seen       <= flash_trial;
    rxc_active_seen        <= rxc_active;
    tile_fetching_seen     <= tile_fetching;
    pll_sdr_locked_seen    <= pll_sdr_locked;
  end

  control u_control (
    .clk_core            (clk_core),
    .rst                 (rst_core_control),
    .rst_next            (rst_core),
    .reg_valid           (reg_valid),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ready           (reg_ready),
    .reg_rsp_valid       (reg_rsp_valid),
    .reg_rsp_rdata       (reg_rsp_rdata),
    .reg_rsp_status      (reg_rsp_status),
    .pass_cmd_valid      (pass_cmd_valid),
    .pass_cmd            (pass_cmd),
    .pass_cmd_tile       (pass_cmd_tile),
    .pass_cmd_ready      (pass_cmd_ready),
    .pass_rsp_valid      (pass_rsp_valid),
    .pass_rsp_status     (pass_rsp_status),
    .pass_rsp_pass       (pass_rsp_pass),
    .pass_rsp_run        (pass_rsp_run),
    .pass_rsp_state      (pass_rsp_state),
    .cfg_threshold       (cfg_threshold),
    .cfg_hist_base       (cfg_hist_base),
    .cfg_hist_shift      (cfg_hist_shift),
    .cfg_table_line      (cfg_table_line),
    .cfg_tile_count      (cfg_tile_count),
    .cfg_edge_base_line  (cfg_edge_base_line),
    .cfg_edge_limit_line (cfg_edge_limit_line),
    .cfg_user_base       (cfg_user_base),
    .cfg_user_limit      (cfg_user_limit),
    .cfg_item_base       (cfg_item_base),
    .cfg_item_limit      (cfg_item_limit),
    .cfg_checkpoint_base (cfg_checkpoint_base),
    .cfg_residual_flag   (cfg_residual_flag),
    .cfg_residual_sum    (cfg_residual_sum),
    .cfg_residual_shift  (cfg_residual_shift),
    .cfg_residual_scale  (cfg_residual_scale),
    .cfg_residual_threshold (cfg_residual_threshold),
    .pass_number         (pass_number),
    .run_number          (run_number),
    .pass_running        (pass_running),
    .region_base_line    (region_base_line),
    .region_limit_line   (region_limit_line),
    .sched_start         (sched_start),
    .sched_first_tile    (sched_first_tile),
    .sched_flush         (sched_flush),
    .sched_idle          (sched_idle),
    .sched_error         (control_error),
    .sched_error_code    (control_error_code),
    .tile_fetching       (tile_fetching_seen),
    .rp_start            (rp_start),
    .rp_resume           (rp_resume),
    .rp_resume_tile      (rp_resume_tile),
    .rp_flush            (rp_flush),
    .rp_flushed          (rp_flushed),
    .rp_quiet            (rp_quiet),
    .rp_pass_end_sent    (rp_pass_end_sent),
    .rp_error            (rp_error),
    .rp_error_code       (rp_error_code),
    .markers_queued      (markers_queued),
    .edges_scored        (edges_scored_seen),
    .records_flagged     (records_flagged_seen),
    .ecc_corrected       (ecc_corrected_seen),
    .ecc_uncorrectable   (ecc_uncorrectable_seen),
    .replays             (replays_seen),
    .ecc_slow            (ecc_slow_seen),
    .residual_total      (residual_total_seen),
    .issue_allowed       (issue_allowed),
    .issue_flush         (issue_flush),
    .frames_bad          (frames_bad_seen),
    .requests_refused    (requests_refused_seen),
    .pll_eth_locked      (1'b1),
    .pll_sdr_locked      (pll_sdr_locked_seen),
    .rxc_active          (rxc_active_seen),
    .sdram_ready         (control_sdram_ready),
    .trim                (trim),
    .trim_write          (trim_write),
    .train_start         (train_start),
    .trim_applied        (trim_applied),
    .trained_offset      (trained_offset),
    .trained             (trained),
    .train_failed        (train_failed),
    .inject_valid        (inject_valid),
    .inject_side         (inject_side),
    .inject_bank         (inject_bank),
    .inject_address      (inject_address),
    .inject_bit          (inject_bit),
    .flash_command       (flash_command_seen),
    .flash_address       (flash_address_seen),
    .flash_status        (flash_status_seen),
    .trial_boot          (flash_trial_seen),
    .confirm_write       (confirm_write),
    .core_reset_write    (core_reset_write),
    .sdr_reset_request   (sdr_reset_pulse),
    .phy_mdc             (phy_mdc),
    .phy_mdio_out        (mdio_out),
    .phy_mdio_oe         (mdio_oe),
    .phy_mdio_in         (mdio_in),
    .phy_int_n           (phy_int_n)
  );

  // Fail a running pass with code 4 when an SDRAM channel drops its requests
  logic [1:0] hub_dropped;
  logic       sdram_lost;

  assign sdram_lost = pass_running && (|hub_dropped);

  // Register the pass error before control sees it. The hub's drop register
  // sits at the far side of the die from control, and the path into the pass
  // state machine missed clk_core in the same cycle.
  always_ff @(posedge clk_core) begin
    if (rst_core_glue) begin
      control_error      <= 1'b0;
      control_error_code <= 4'd0;
    end else begin
      control_error      <= sched_error || sdram_lost;
      control_error_code <= sched_error ? sched_error_code : 4'd4;
    end
  end

  // Hold each reset request until the reset controller shows the domain in reset
  logic sdr_request_held;
  logic rx_request_held;
  logic rxc_was_active;

  always_ff @(posedge clk_core) begin
    if (rst_core_glue) begin
      sdr_request_held <= 1'b0;
      rx_request_held  <= 1'b0;
      rxc_was_active   <= 1'b0;
    end else begin
      rxc_was_active <= rxc_active;

      if (sdr_reset_pulse)
        sdr_request_held <= 1'b1;
      else if (sdr_in_reset)
        sdr_request_held <= 1'b0;

      // Clear the receive MAC when RXC stops, so no partial frame survives it
      if (rxc_was_active && !rxc_active)
        rx_request_held <= 1'b1;
      else if (rx_in_reset)
        rx_request_held <= 1'b0;
    end
  end

  assign sdr_reset_request = sdr_request_held;
  assign rx_reset_request  = rx_request_held;

  // ---------------------------------------------------------- scoring core

  logic [1:0]              queue_valid;
  logic [2*ENTRY_BITS-1:0] queue_entry;
  logic [1:0]              queue_ready;
  logic [1:0]              tile_ready;

  logic                    tile_open;
  logic [12:0]             tile_open_number;
  logic [20:0]             tile_open_edges;
  logic                    tile_done;
  logic [12:0]             tile_done_number;
  logic                    tile_folded;
  logic [12:0]             tile_folded_number;
  logic                    replay_valid;
  logic [ENTRY_BITS-1:0]   replay_entry;
  logic                    replay_ready;

  // Refetch request and its done pulse, registered on both sides
  logic                    refetch_valid;
  logic                    refetch_side;
  logic                    refetch_copy;
  logic [INDEX_BITS-1:0]   refetch_vector;
  logic                    refetch_done;

  logic                    user_load_valid;
  logic                    user_load_ready;
  logic                    user_load_copy;
  logic [9:0]              user_load_vector;
  logic [2:0]              user_load_word;
  logic [63:0]             user_load_data;
  logic                    item_load_valid;
  logic                    item_load_ready;
  logic                    item_load_copy;
  logic [9:0]              item_load_vector;
  logic [2:0]              item_load_word;
  logic [63:0]             item_load_data;

  // The pass sequencer reports the tile of a bad entry through STATUS only
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0]             sched_error_tile;
  /* verilator lint_on UNUSEDSIGNAL */

  // Reset the scheduler when the hub drops its requests. Its loaders can
  // be left inside a line that will never finish, and the next pass would
  // then place every line one position off. The reset also empties the
  // loader buffers and the edge queue, whose lines still hold hub credit, so
  // the hub restores the full credit of the scheduler's clients while the
  // reset lasts.
  /* verilator lint_off PROCASSINIT */
  logic               sched_rst = 1'b1;
  /* verilator lint_on PROCASSINIT */
  logic [3:0]         drop_hold;
  logic               sched_hold;
  logic [CLIENTS-1:0] hub_client_reset;

  always_ff @(posedge clk_core) begin
    if (rst_core_sched)
      drop_hold <= '0;
    else if (|hub_dropped)
      drop_hold <= 4'd15;
    else if (drop_hold != 0)
      drop_hold <= drop_hold - 1'b1;
  end

  // Register the scheduler's reset, so that no path runs from the hub's drop
  // into the scheduler. It follows the drop by a cycle, and the hub keeps
  // its channels closed for that cycle too. The core reset part equals the
  // reset copy, which is registered from the same rst_core.
  always_ff @(posedge clk_core)
    sched_rst <= rst_core || (|hub_dropped) || (drop_hold != 0);

  // Give the hub a copy of its own, high exactly while the drop resets the
  // scheduler, so that the placer can put it at the hub.
  always_ff @(posedge clk_core)
    if (rst_core_sched)
      sched_hold <= 1'b0;
    else
      sched_hold <= (|hub_dropped) || (drop_hold != 0);

  assign hub_client_reset[C_ITEM_LOADER:C_TABLE] = {4{sched_hold}};
  assign hub_client_reset[C_RESULT:C_HANDLER]    = '0;

  tile_scheduler u_scheduler (
    .clk_core            (clk_core),
    .rst                 (sched_rst),
    .cfg_table_line      (cfg_table_line),
    .cfg_tile_count      (cfg_tile_count),
    .cfg_edge_base_line  (cfg_edge_base_line),
    .cfg_edge_limit_line (cfg_edge_limit_line),
    .cfg_user_base       (cfg_user_base),
    .cfg_user_limit      (cfg_user_limit),
    .cfg_item_base       (cfg_item_base),
    .cfg_item_limit      (cfg_item_limit),
    .sched_start         (sched_start),
    .sched_first_tile    (sched_first_tile),
    .sched_flush         (sched_flush),
    .sched_idle          (sched_idle),
    .sched_error         (sched_error),
    .sched_error_code    (sched_error_code),
    .sched_error_tile    (sched_error_tile),
    .tile_fetching       (tile_fetching),
    .queue_valid         (queue_valid),
    .queue_entry         (queue_entry),
    .queue_ready         (queue_ready),
    .tile_ready          (tile_ready),
    .tile_open           (tile_open),
    .tile_open_number    (tile_open_number),
    .tile_open_edges     (tile_open_edges),
    .tile_done           (tile_done),
    .tile_done_number    (tile_done_number),
    .tile_folded         (tile_folded),
    .tile_folded_number  (tile_folded_number),
    .replay_valid        (replay_valid),
    .replay_entry        (replay_entry),
    .replay_ready        (replay_ready),
    .refetch_valid       (refetch_valid),
    .refetch_side        (refetch_side),
    .refetch_copy        (refetch_copy),
    .refetch_vector      (refetch_vector),
    .refetch_done        (refetch_done),
    .hub_req_valid       (hub_req_valid[C_ITEM_LOADER:C_TABLE]),
    .hub_req_ready       (hub_req_ready[C_ITEM_LOADER:C_TABLE]),
    .hub_req_line        (hub_req_line[21*C_ITEM_LOADER+20:0]),
    .hub_rd_valid        (hub_rd_valid[C_ITEM_LOADER:C_TABLE]),
    .hub_rd_data         (hub_rd_data[64*C_ITEM_LOADER+63:0]),
    .hub_rd_line         (hub_rd_line[21*C_ITEM_LOADER+20:0]),
    .hub_rd_beat         (hub_rd_beat[3*C_ITEM_LOADER+2:0]),
    .hub_rd_credit       (hub_rd_credit[C_ITEM_LOADER:C_TABLE]),
    .hub_urgent          (hub_urgent[C_ITEM_LOADER:C_TABLE]),
    .hub_abort           (hub_aborted[C_ITEM_LOADER:C_TABLE]),
    .user_load_valid     (user_load_valid),
    .user_load_ready     (user_load_ready),
    .user_load_copy      (user_load_copy),
    .user_load_vector    (user_load_vector),
    .user_load_word      (user_load_word),
    .user_load_data      (user_load_data),
    .item_load_valid     (item_load_valid),
    .item_load_ready     (item_load_ready),
    .item_load_copy      (item_load_copy),
    .item_load_vector    (item_load_vector),
    .item_load_word      (item_load_word),
    .item_load_data      (item_load_data)
  );

  // The scheduler's clients only read
  assign hub_req_write[C_ITEM_LOADER:C_TABLE]      = '0;
  assign hub_wr_valid[C_ITEM_LOADER:C_TABLE]       = '0;
  assign hub_wr_data[64*C_ITEM_LOADER+63:0]        = '0;

  // Clear the issue window on a flush through the unit's reset, because the
  // unit has no flush port. Edges already started finish in the lanes.
  // Power up in reset, as the reset copies do
  /* verilator lint_off PROCASSINIT */
  logic                    issue_rst_next = 1'b1;
  logic                    issue_rst = 1'b1;
  /* verilator lint_on PROCASSINIT */
  logic                    issue_enable;
  logic                    reservation_met;
  logic [1:0]              start_valid;
  logic [7:0]              start_lane;
  logic [2*ENTRY_BITS-1:0] start_entry;
  logic [BANKS-1:0]        user_bank_read;
  logic [BANKS*10-1:0]     user_bank_addr;
  logic [BANKS-1:0]        item_bank_read;
  logic [BANKS*10-1:0]     item_bank_addr;

  // Register the issue unit's reset twice, so that no path runs from the
  // control unit's flush into the issue unit and the unit can load its
  // ready from the first register. The reset reaches the unit a cycle after
  // the reset copies, and the flush two cycles after the scheduler and
  // result path see it. The unit can take entries in those cycles, which
  // the queue and the result path drop, but it starts none, because
  // issue_enable has fallen with issue_allowed by then.
  always_ff @(posedge clk_core) begin
    issue_rst_next <= rst_core || issue_flush;
    issue_rst      <= issue_rst_next;
  end
  // The issue unit's grant logic takes issue_enable directly, so it comes
  // from a register. The reservation allows for that cycle's starts.
  always_ff @(posedge clk_core) begin
    if (issue_rst)
      issue_enable <= 1'b0;
    else
      issue_enable <= issue_allowed && reservation_met;
  end

  issue_unit #(
    .W         (WINDOW),
    .AGE_BOUND (AGE_BOUND)
  ) u_issue (
    .clk_core       (clk_core),
    .rst            (issue_rst),
    .rst_next       (issue_rst_next),
    .queue_valid    (queue_valid),
    .queue_entry    (queue_entry),
    .queue_ready    (queue_ready),
    .tile_ready     (tile_ready),
    .issue_enable   (issue_enable),
    .start_valid    (start_valid),
    .start_lane     (start_lane),
    .start_entry    (start_entry),
    .user_bank_read (user_bank_read),
    .user_bank_addr (user_bank_addr),
    .item_bank_read (item_bank_read),
    .item_bank_addr (item_bank_addr)
  );

  logic                    user_scrub_valid;
  logic                    user_scrub_ready;
  logic                    user_scrub_inject;
  logic [3:0]              user_scrub_bank;
  logic [9:0]              user_scrub_addr;
  logic [WORD_BITS-1:0]    user_scrub_mask;
  logic                    user_scrub_done;
  logic [1:0]              user_scrub_status;
  logic                    item_scrub_valid;
  logic                    item_scrub_ready;
  logic                    item_scrub_inject;
  logic [3:0]              item_scrub_bank;
  logic [9:0]              item_scrub_addr;
  logic [WORD_BITS-1:0]    item_scrub_mask;
  logic                    item_scrub_done;
  logic [1:0]              item_scrub_status;
  logic [DATA_BITS-1:0]    user_scrub_data;
  logic [DATA_BITS-1:0]    item_scrub_data;

  // The result path counts by status and does not read the syndromes
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CHECK_BITS-1:0]   user_scrub_syndrome;
  logic [CHECK_BITS-1:0]   item_scrub_syndrome;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [1:0]              result_valid;
  logic [1:0]              result_poisoned;
  logic [1:0]              result_flagged;
  logic [2*SCORE_BITS-1:0] result_score;
  logic [2*ENTRY_BITS-1:0] result_entry;
  logic [1:0]              result_user_fault;
  logic [7:0]              result_user_bank;
  logic [19:0]             result_user_addr;
  logic [1:0]              result_item_fault;
  logic [7:0]              result_item_bank;
  logic [19:0]             result_item_addr;
  logic [67:0]             result_square;

  // The issue unit drives word 0 of a start in the cycle of start_valid
  score_datapath #(
    .ISSUE_READ_LATENCY (0)
  ) u_datapath (
    .clk_core            (clk_core),
    .rst                 (rst_core_datapath),
    .rst_next            (rst_core),
    .start_valid         (start_valid),
    .start_lane          (start_lane),
    .start_entry         (start_entry),
    .user_bank_read      (user_bank_read),
    .user_bank_addr      (user_bank_addr),
    .item_bank_read      (item_bank_read),
    .item_bank_addr      (item_bank_addr),
    .threshold           (cfg_threshold),
    .residual_shift      (cfg_residual_shift),
    .residual_scale      (cfg_residual_scale),
    .residual_threshold  (cfg_residual_threshold),
    .residual_flag_enable (cfg_residual_flag),
    .user_load_valid     (user_load_valid),
    .user_load_ready     (user_load_ready),
    .user_load_copy      (user_load_copy),
    .user_load_vector    (user_load_vector),
    .user_load_word      (user_load_word),
    .user_load_data      (user_load_data),
    .item_load_valid     (item_load_valid),
    .item_load_ready     (item_load_ready),
    .item_load_copy      (item_load_copy),
    .item_load_vector    (item_load_vector),
    .item_load_word      (item_load_word),
    .item_load_data      (item_load_data),
    .user_scrub_valid    (user_scrub_valid),
    .user_scrub_ready    (user_scrub_ready),
    .user_scrub_inject   (user_scrub_inject),
    .user_scrub_bank     (user_scrub_bank),
    .user_scrub_addr     (user_scrub_addr),
    .user_scrub_mask     (user_scrub_mask),
    .user_scrub_done     (user_scrub_done),
    .user_scrub_status   (user_scrub_status),
    .user_scrub_syndrome (user_scrub_syndrome),
    .user_scrub_data     (user_scrub_data),
    .item_scrub_valid    (item_scrub_valid),
    .item_scrub_ready    (item_scrub_ready),
    .item_scrub_inject   (item_scrub_inject),
    .item_scrub_bank     (item_scrub_bank),
    .item_scrub_addr     (item_scrub_addr),
    .item_scrub_mask     (item_scrub_mask),
    .item_scrub_done     (item_scrub_done),
    .item_scrub_status   (item_scrub_status),
    .item_scrub_syndrome (item_scrub_syndrome),
    .item_scrub_data     (item_scrub_data),
    .result_valid        (result_valid),
    .result_poisoned     (result_poisoned),
    .result_flagged      (result_flagged),
    .result_score        (result_score),
    .result_entry        (result_entry),
    .result_user_fault   (result_user_fault),
    .result_user_bank    (result_user_bank),
    .result_user_addr    (result_user_addr),
    .result_item_fault   (result_item_fault),
    .result_item_bank    (result_item_bank),
    .result_item_addr    (result_item_addr),
    .result_square       (result_square)
  );

  result_path u_result (
    .clk_core            (clk_core),
    .rst                 (rst_core_result),
    .rst_next            (rst_core),
    .result_valid        (result_valid),
    .result_poisoned     (result_poisoned),
    .result_flagged      (result_flagged),
    .result_score        (result_score),
    .result_entry        (result_entry),
    .result_user_fault   (result_user_fault),
    .result_user_bank    (result_user_bank),
    .result_user_addr    (result_user_addr),
    .result_item_fault   (result_item_fault),
    .result_item_bank    (result_item_bank),
    .result_item_addr    (result_item_addr),
    .result_square       (result_square),
    .start_valid         (start_valid),
    .issue_enable        (reservation_met),
    .tile_open           (tile_open),
    .tile_open_number    (tile_open_number),
    .tile_open_edges     (tile_open_edges),
    .tile_done           (tile_done),
    .tile_done_number    (tile_done_number),
    .tile_folded         (tile_folded),
    .tile_folded_number  (tile_folded_number),
    .replay_valid        (replay_valid),
    .replay_entry        (replay_entry),
    .replay_ready        (replay_ready),
    .user_scrub_valid    (user_scrub_valid),
    .user_scrub_ready    (user_scrub_ready),
    .user_scrub_inject   (user_scrub_inject),
    .user_scrub_bank     (user_scrub_bank),
    .user_scrub_addr     (user_scrub_addr),
    .user_scrub_mask     (user_scrub_mask),
    .user_scrub_done     (user_scrub_done),
    .user_scrub_status   (user_scrub_status),
    .item_scrub_valid    (item_scrub_valid),
    .item_scrub_ready    (item_scrub_ready),
    .item_scrub_inject   (item_scrub_inject),
    .item_scrub_bank     (item_scrub_bank),
    .item_scrub_addr     (item_scrub_addr),
    .item_scrub_mask     (item_scrub_mask),
    .item_scrub_done     (item_scrub_done),
    .item_scrub_status   (item_scrub_status),
    .item_scrub_data     (item_scrub_data),
    .user_scrub_data     (user_scrub_data),
    .refetch_valid       (refetch_valid),
    .refetch_side        (refetch_side),
    .refetch_copy        (refetch_copy),
    .refetch_vector      (refetch_vector),
    .refetch_done        (refetch_done),
    .inject_valid        (inject_valid),
    .inject_side         (inject_side),
    .inject_bank         (inject_bank),
    .inject_address      (inject_address),
    .inject_bit          (inject_bit),
    .cfg_threshold       (cfg_threshold),
    .cfg_residual_flag   (cfg_residual_flag),
    .cfg_residual_shift  (cfg_residual_shift),
    .cfg_residual_scale  (cfg_residual_scale),
    .cfg_residual_threshold (cfg_residual_threshold),
    .residual_sum_enable (cfg_residual_sum),
    .cfg_hist_base       (cfg_hist_base),
    .cfg_hist_shift      (cfg_hist_shift),
    .cfg_tile_count      (cfg_tile_count),
    .cfg_checkpoint_base (cfg_checkpoint_base),
    .pass_number         (pass_number),
    .run_number          (run_number),
    .rp_start            (rp_start),
    .rp_resume           (rp_resume),
    .rp_resume_tile      (rp_resume_tile),
    .rp_flush            (rp_flush),
    .rp_flushed          (rp_flushed),
    .rp_quiet            (rp_quiet),
    .rp_pass_end_sent    (rp_pass_end_sent),
    .rp_error            (rp_error),
    .rp_error_code       (rp_error_code),
    .edges_scored        (edges_scored),
    .records_flagged     (records_flagged),
    .markers_queued      (markers_queued),
    .replays             (replays),
    .ecc_corrected       (ecc_corrected),
    .ecc_uncorrectable   (ecc_uncorrectable),
    .ecc_slow            (ecc_slow),
    .residual_total      (residual_total),
    .hub_req_valid       (hub_req_valid[C_RESULT]),
    .hub_req_ready       (hub_req_ready[C_RESULT]),
    .hub_req_write       (hub_req_write[C_RESULT]),
    .hub_req_line        (hub_req_line[21*C_RESULT +: 21]),
    .hub_wr_valid        (hub_wr_valid[C_RESULT]),
    .hub_wr_ready        (hub_wr_ready[C_RESULT]),
    .hub_wr_data         (hub_wr_data[64*C_RESULT +: 64]),
    .hub_wr_ack          (hub_wr_ack[C_RESULT]),
    .hub_rd_valid        (hub_rd_valid[C_RESULT]),
    .hub_rd_data         (hub_rd_data[64*C_RESULT +: 64]),
    .hub_rd_line         (hub_rd_line[21*C_RESULT +: 21]),
    .hub_rd_beat         (hub_rd_beat[3*C_RESULT +: 3]),
    .hub_rd_credit       (hub_rd_credit[C_RESULT]),
    .hub_urgent          (hub_urgent[C_RESULT]),
    .hub_aborted         (hub_aborted[C_RESULT]),
    .tx_valid            (result_frame_valid),
    .tx_ready            (result_frame_ready),
    .tx_data             (result_frame_data),
    .tx_last             (result_frame_last),
    .tx_bytes            (result_frame_bytes)
  );

  // ------------------------------------------------------------------ SDRAM

  logic [1:0]   cmd_valid;
  logic [1:0]   cmd_ready;
  logic [129:0] cmd_data;
  // The FIFO flags are read only by the simulation check of their copies
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]   cmd_busy;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]   cmd_busy_next;
  logic [1:0]   ret_valid;
  logic [1:0]   ret_ready;
  logic [129:0] ret_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]   ret_busy;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]   ret_busy_next;
  logic [1:0]   sdr_ready;
  logic         hub_error;

  mem_hub #(
    .CLIENTS (CLIENTS),
    .CREDITS (CREDITS)
  ) u_hub (
    .clk_core  (clk_core),
    .rst_core  (rst_core_hub),
    .rst_core_next (rst_core),
    .req_valid (hub_req_valid),
    .req_ready (hub_req_ready),
    .req_write (hub_req_write),
    .req_line  (hub_req_line),
    .urgent    (hub_urgent),
    .wr_valid  (hub_wr_valid),
    .wr_ready  (hub_wr_ready),
    .wr_data   (hub_wr_data),
    .wr_ack    (hub_wr_ack),
    .rd_valid  (hub_rd_valid),
    .rd_data   (hub_rd_data),
    .rd_line   (hub_rd_line),
    .rd_beat   (hub_rd_beat),
    .rd_credit (hub_rd_credit),
    .aborted   (hub_aborted),
    .client_reset (hub_client_reset),
    .sdr_down  (sdr_in_reset),
    .mem_ready (mem_ready),
    .dropped   (hub_dropped),
    .error     (hub_error),
    .clk_sdr   (clk_sdr),
    .rst_sdr   (rst_sdr_hub),
    .rst_sdr_next (rst_sdr_far),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_data  (cmd_data),
    .cmd_busy  (cmd_busy),
    .cmd_busy_next (cmd_busy_next),
    .ret_valid (ret_valid),
    .ret_ready (ret_ready),
    .ret_data  (ret_data),
    .ret_busy  (ret_busy),
    .ret_busy_next (ret_busy_next),
    .sdr_ready (sdr_ready)
  );

  // Pass trim writes and training starts to clk_sdr as toggles. Every write
  // toggles, also one of the value written before, because training may
  // have moved the trim since. The trim value is held in a core register
  // from before its toggle until the next write, so it is stable whenever
  // the clk_sdr side samples it. The toggles have no core reset, because
  // the clk_sdr side keeps its copies through one and would take a cleared
  // toggle for a write or a training request.
  /* verilator lint_off PROCASSINIT */
  logic [1:0] train_toggle = '0;
  logic [1:0] trim_toggle = '0;
  /* verilator lint_on PROCASSINIT */
  logic [9:0] trim_held;

  always_ff @(posedge clk_core) begin
    trim_held <= trim;
    for (int c = 0; c < 2; c++) begin
      if (train_start[c])
        train_toggle[c] <= ~train_toggle[c];
      else if (trim_write[c])
        trim_toggle[c] <= ~trim_toggle[c];
    end
  end

  logic [1:0] train_toggle_sdr;
  logic [1:0] trim_toggle_sdr;
  logic [1:0] train_toggle_seen;
  logic [1:0] trim_toggle_seen;
  logic [1:0] ctrl_train_start;
  logic [1:0] ctrl_trim_set;

  sync_bits #(.WIDTH(4)) u_trim_sync (
    .clk (clk_sdr),
    .d   ({trim_toggle, train_toggle}),
    .q   ({trim_toggle_sdr, train_toggle_sdr})
  );

  always_ff @(posedge clk_sdr) begin
    if (rst_sdr_glue) begin
      train_toggle_seen <= train_toggle_sdr;
      trim_toggle_seen  <= trim_toggle_sdr;
      ctrl_train_start  <= '0;
      ctrl_trim_set     <= '0;
    end else begin
      train_toggle_seen <= train_toggle_sdr;
      trim_toggle_seen  <= trim_toggle_sdr;
      ctrl_train_start  <= train_toggle_sdr ^ train_toggle_seen;
      ctrl_trim_set     <= trim_toggle_sdr ^ trim_toggle_seen;
    end
  end

  // channel controllers
  logic [1:0]  phase_request;
  logic [1:0]  phase_grant;
  logic [1:0]  phase_step;
  logic [1:0]  phase_load;
  logic [1:0]  phase_dir;
  logic [1:0]  ctrl_ready;
  logic [1:0]  ctrl_train_failed;
  logic [9:0]  ctrl_offset;
  logic [1:0]  ctrl_error;

  // Status outputs that no register shows
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]  ctrl_init_done;
  logic [1:0]  ctrl_training;
  logic [63:0] ctrl_trim_pass;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]  ctrl_trim;

  assign sdr_ready = ctrl_ready;

  logic [1:0]  capture_clock;
  assign capture_clock = {clk_cap_b, clk_cap_a};

  logic [1:0]   pad_clk, pad_cke, pad_cs_n, pad_ras_n, pad_cas_n, pad_we_n;
  logic [3:0]   pad_ba;
  logic [25:0]  pad_addr;
  logic [7:0]   pad_dqm;

  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic        sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n;
    logic [1:0]  sd_ba;
    logic [12:0] sd_addr;
    logic [3:0]  sd_dqm;
    logic [31:0] sd_dq;
    logic        sd_dq_oe;
    logic [31:0] dq_captured;
    logic [31:0] capture_data;
    logic        capture_restart;
    logic        capture_running;
    logic        rst_sdr_channel;
    logic        rst_sdr_ctrl;

    reset_copy #(.COPY(16 + c)) u_rst_sdr_channel (
      .clk     (clk_sdr),
      .rst_in  (rst_sdr_far[c]),
      .rst_out (rst_sdr_channel)
    );

    reset_copy #(.COPY(18 + c)) u_rst_sdr_ctrl (
      .clk     (clk_sdr),
      .rst_in  (rst_sdr_far[c]),
      .rst_out (rst_sdr_ctrl)
    );

    // Register the streams between the hub's FIFOs in the middle of the die
    // and the controller at its side. A FIFO reset clears them with it.
    logic        ctrl_cmd_valid;
    logic        ctrl_cmd_ready;
    logic [64:0] ctrl_cmd_data;
    logic        ctrl_ret_valid;
    logic        ctrl_ret_ready;
    logic [64:0] ctrl_ret_data;

    // Copy the FIFOs' busy flags next to the controller, loaded from their
    // next values so that each copy equals its flag in every cycle. The
    // flags flush the controller and clear both slices, and the hub sits
    // 40 columns from the controller. The controller takes copies of its
    // own, as reset copies so that synthesis does not merge them with the
    // slices' copies.
    /* verilator lint_off PROCASSINIT */
    logic cmd_busy_copy = 1'b1;
    logic ret_busy_copy = 1'b1;
    /* verilator lint_on PROCASSINIT */
    logic ctrl_cmd_busy;
    logic ctrl_ret_busy;
    logic return_cmd_busy;
    logic return_ret_busy;

    always_ff @(posedge clk_sdr) begin
      cmd_busy_copy <= cmd_busy_next[c];
      ret_busy_copy <= ret_busy_next[c];
    end

    reset_copy #(.COPY(20 + c)) u_cmd_busy_ctrl (
      .clk     (clk_sdr),
      .rst_in  (cmd_busy_next[c]),
      .rst_out (ctrl_cmd_busy)
    );

    reset_copy #(.COPY(22 + c)) u_ret_busy_ctrl (
      .clk     (clk_sdr),
      .rst_in  (ret_busy_next[c]),
      .rst_out (ctrl_ret_busy)
    );

    // Give the controller's return path its own pair, placed beside the
    // data pads
    reset_copy #(.COPY(30 + c)) u_cmd_busy_return (
      .clk     (clk_sdr),
      .rst_in  (cmd_busy_next[c]),
      .rst_out (return_cmd_busy)
    );

    reset_copy #(.COPY(32 + c)) u_ret_busy_return (
      .clk     (clk_sdr),
      .rst_in  (ret_busy_next[c]),
      .rst_out (return_ret_busy)
    );

`ifdef SIMULATION
    always_ff @(posedge clk_sdr)
      if (cmd_busy_copy !== cmd_busy[c] || ret_busy_copy !== ret_busy[c] ||
          ctrl_cmd_busy !== cmd_busy[c] || ctrl_ret_busy !== ret_busy[c] ||
          return_cmd_busy !== cmd_busy[c] || return_ret_busy !== ret_busy[c])
        $fatal(1, "channel %0d: busy copies %b%b%b%b%b%b differ from the FIFO flags %b%b",
               c, cmd_busy_copy, ret_busy_copy, ctrl_cmd_busy, ctrl_ret_busy, return_cmd_busy,
               return_ret_busy, cmd_busy[c], ret_busy[c]);
`endif

    skid_buffer #(.WIDTH(65)) u_cmd_slice (
      .clk        (clk_sdr),
      .rst        (rst_sdr_channel),
      .clear      (cmd_busy_copy),
      .rst_next   (rst_sdr_far[c]),
      .clear_next (cmd_busy_next[c]),
      .in_valid   (cmd_valid[c]),
      .in_ready   (cmd_ready[c]),
      .in_data    (cmd_data[65*c +: 65]),
      .out_valid  (ctrl_cmd_valid),
      .out_ready  (ctrl_cmd_ready),
      .out_data   (ctrl_cmd_data)
    );

    skid_buffer #(.WIDTH(65)) u_ret_slice (
      .clk        (clk_sdr),
      .rst        (rst_sdr_channel),
      .clear      (ret_busy_copy),
      .rst_next   (rst_sdr_far[c]),
      .clear_next (ret_busy_next[c]),
      .in_valid   (ctrl_ret_valid),
      .in_ready   (ctrl_ret_ready),
      .in_data    (ctrl_ret_data),
      .out_valid  (ret_valid[c]),
      .out_ready  (ret_ready[c]),
      .out_data   (ret_data[65*c +: 65])
    );

    sdram_ctrl u_ctrl (
      .clk_sdr         (clk_sdr),
      .rst             (rst_sdr_ctrl),
      .rst_next        (rst_sdr_far[c]),
      .cmd_valid       (ctrl_cmd_valid),
      .cmd_ready       (ctrl_cmd_ready),
      .cmd_data        (ctrl_cmd_data),
      .cmd_busy        (ctrl_cmd_busy),
      .return_cmd_busy (return_cmd_busy),
      .ret_valid       (ctrl_ret_valid),
      .ret_ready       (ctrl_ret_ready),
      .ret_data        (ctrl_ret_data),
      .ret_busy        (ctrl_ret_busy),
      .return_ret_busy (return_ret_busy),
      .sd_cke          (sd_cke),
      .sd_cs_n         (sd_cs_n),
      .sd_ras_n        (sd_ras_n),
      .sd_cas_n        (sd_cas_n),
      .sd_we_n         (sd_we_n),
      .sd_ba           (sd_ba),
      .sd_addr         (sd_addr),
      .sd_dqm          (sd_dqm),
      .sd_dq           (sd_dq),
      .sd_dq_oe        (sd_dq_oe),
      .capture_data    (capture_data),
      .capture_restart (capture_restart),
      .capture_running (capture_running),
      .phase_request   (phase_request[c]),
      .phase_grant     (phase_grant[c]),
      .phase_step      (phase_step[c]),
      .phase_load      (phase_load[c]),
      .phase_dir       (phase_dir[c]),
      .train_start     (ctrl_train_start[c]),
      .trim_set        (ctrl_trim_set[c]),
      .trim_value      (trim_held[5*c +: 5]),
      .ready           (ctrl_ready[c]),
      .init_done       (ctrl_init_done[c]),
      .training        (ctrl_training[c]),
      .train_failed    (ctrl_train_failed[c]),
      .trim            (ctrl_trim[5*c +: 5]),
      .offset          (ctrl_offset[5*c +: 5]),
      .trim_pass       (ctrl_trim_pass[32*c +: 32]),
      .error           (ctrl_error[c])
    );

    sdram_capture u_capture (
      .capture_clk (capture_clock[c]),
      .dq_captured (dq_captured),
      .clk_sdr     (clk_sdr),
      .rst         (rst_sdr_channel),
      .restart     (capture_restart),
      .running     (capture_running),
      .data        (capture_data)
    );

    if (c == 0) begin : g_pins_a
      sdram_phy u_phy (
        .clk_sdr     (clk_sdr),
        .capture_clk (capture_clock[c]),
        .cke         (sd_cke),
        .cs_n        (sd_cs_n),
        .ras_n       (sd_ras_n),
        .cas_n       (sd_cas_n),
        .we_n        (sd_we_n),
        .ba          (sd_ba),
        .addr        (sd_addr),
        .dqm         (sd_dqm),
        .dq_out      (sd_dq),
        .dq_oe       (sd_dq_oe),
        .dq_captured (dq_captured),
        .pad_clk     (pad_clk[c]),
        .pad_cke     (pad_cke[c]),
        .pad_cs_n    (pad_cs_n[c]),
        .pad_ras_n   (pad_ras_n[c]),
        .pad_cas_n   (pad_cas_n[c]),
        .pad_we_n    (pad_we_n[c]),
        .pad_ba      (pad_ba[2*c +: 2]),
        .pad_addr    (pad_addr[13*c +: 13]),
        .pad_dqm     (pad_dqm[4*c +: 4]),
        .pad_dq      (sdram_a_dq)
      );
    end else begin : g_pins_b
      sdram_phy u_phy (
        .clk_sdr     (clk_sdr),
        .capture_clk (capture_clock[c]),
        .cke         (sd_cke),
        .cs_n        (sd_cs_n),
        .ras_n       (sd_ras_n),
        .cas_n       (sd_cas_n),
        .we_n        (sd_we_n),
        .ba          (sd_ba),
        .addr        (sd_addr),
        .dqm         (sd_dqm),
        .dq_out      (sd_dq),
        .dq_oe       (sd_dq_oe),
        .dq_captured (dq_captured),
        .pad_clk     (pad_clk[c]),
        .pad_cke     (pad_cke[c]),
        .pad_cs_n    (pad_cs_n[c]),
        .pad_ras_n   (pad_ras_n[c]),
        .pad_cas_n   (pad_cas_n[c]),
        .pad_we_n    (pad_we_n[c]),
        .pad_ba      (pad_ba[2*c +: 2]),
        .pad_addr    (pad_addr[13*c +: 13]),
        .pad_dqm     (pad_dqm[4*c +: 4]),
        .pad_dq      (sdram_b_dq)
      );
    end
  end

  assign sdram_a_clk   = pad_clk[0];
  assign sdram_a_cke   = pad_cke[0];
  assign sdram_a_cs_n  = pad_cs_n[0];
  assign sdram_a_ras_n = pad_ras_n[0];
  assign sdram_a_cas_n = pad_cas_n[0];
  assign sdram_a_we_n  = pad_we_n[0];
  assign sdram_a_ba    = pad_ba[1:0];
  assign sdram_a_addr  = pad_addr[12:0];
  assign sdram_a_dqm   = pad_dqm[3:0];

  assign sdram_b_clk   = pad_clk[1];
  assign sdram_b_cke   = pad_cke[1];
  assign sdram_b_cs_n  = pad_cs_n[1];
  assign sdram_b_ras_n = pad_ras_n[1];
  assign sdram_b_cas_n = pad_cas_n[1];
  assign sdram_b_we_n  = pad_we_n[1];
  assign sdram_b_ba    = pad_ba[3:2];
  assign sdram_b_addr  = pad_addr[25:13];
  assign sdram_b_dqm   = pad_dqm[7:4];

  // Grant the PLL phase port to one channel at a time
  logic phase_owned;
  logic phase_owner;

  always_ff @(posedge clk_sdr) begin
    if (rst_sdr_glue) begin
      phase_owned <= 1'b0;
      phase_owner <= 1'b0;
    end else if (!phase_owned) begin
      if (phase_request[0] && !(phase_request[1] && !phase_owner)) begin
        phase_owned <= 1'b1;
        phase_owner <= 1'b0;
      end else if (phase_request[1]) begin
        phase_owned <= 1'b1;
        phase_owner <= 1'b1;
      end
    end else if (!phase_request[phase_owner]) begin
      phase_owned <= 1'b0;
    end
  end

  assign phase_grant = {phase_owned && phase_owner, phase_owned && !phase_owner};

  // Drive the phase port from flops, PHASESEL ahead of the step
  always_ff @(posedge clk_sdr) begin
    if (rst_sdr_glue) begin
      cap_phase_side <= 1'b0;
      cap_phase_dir  <= 1'b0;
      cap_phase_step <= 1'b0;
      cap_phase_load <= 1'b0;
    end else begin
      if (phase_owned)
        cap_phase_side <= phase_owner;
      cap_phase_dir  <= phase_owned && phase_dir[phase_owner];
      cap_phase_step <= phase_owned && phase_step[phase_owner];
      cap_phase_load <= phase_owned && phase_load[phase_owner];
    end
  end

  // Return training status to the core
  logic [1:0] ready_core;
  logic [1:0] failed_core;
  logic [9:0] offset_core;

  // The offset is read only while trained, when it no longer changes
  sync_bits #(.WIDTH(14)) u_status_sync (
    .clk (clk_core),
    .d   ({ctrl_offset, ctrl_train_failed, ctrl_ready}),
    .q   ({offset_core, failed_core, ready_core})
  );

  assign trained        = ready_core;
  assign train_failed   = failed_core;
  assign trained_offset = offset_core;

  // Return the trim in effect. Its bits cross on their own, so a value is
  // taken only when two samples in a row agree, to avoid showing a mix of
  // an old and a new trim.
  logic [9:0] trim_sampled;
  logic [9:0] trim_sampled_last;

  sync_bits #(.WIDTH(10)) u_trim_applied_sync (
    .clk (clk_core),
    .d   (ctrl_trim),
    .q   (trim_sampled)
  );

  always_ff @(posedge clk_core) begin
    trim_sampled_last <= trim_sampled;
    if (rst_core_hub)
      trim_applied <= '0;
    else if (trim_sampled == trim_sampled_last)
      trim_applied <= trim_sampled;
  end

  // ------------------------------------------------------- board and status

  // Hold the PHY in reset for 2^15 oscillator cycles after the board reset
  logic [15:0] phy_reset_count;

  always_ff @(posedge clk_osc) begin
    if (rst_osc) begin
      phy_reset_count <= '0;
      phy_reset_n     <= 1'b0;
    end else if (!phy_reset_count[15]) begin
      phy_reset_count <= phy_reset_count + 16'd1;
    end else begin
      phy_reset_n <= 1'b1;
    end
  end

  // ------------------------------------------------------ flash and watchdog

  logic rst_core_flash;

  reset_copy #(.COPY(12)) u_rst_core_flash (.clk(clk_core), .rst_in(rst_core), .rst_out(rst_core_flash));

  flash_unit #(
    .WATCHDOG_BITS (WATCHDOG_BITS)
  ) u_flash (
    .clk_core        (clk_core),
    .rst_core        (rst_core_flash),
    .clk_osc         (clk_osc),
    .rst_osc         (rst_osc),
    .cmd_valid       (flash_cmd_valid),
    .cmd_ready       (flash_cmd_ready),
    .cmd_head        (flash_cmd_head),
    .cmd_address     (flash_cmd_address),
    .cmd_body_length (flash_cmd_body_length),
    .data_valid      (flash_data_valid),
    .data_index      (flash_data_index),
    .data_word       (flash_data_word),
    .rsp_valid       (flash_rsp_valid),
    .rsp_status      (flash_rsp_status),
    .read_valid      (flash_read_valid),
    .read_index      (flash_read_index),
    .read_word       (flash_read_word),
    .confirm_write   (confirm_write),
    .trial           (flash_trial),
    .flash_status    (flash_status),
    .last_command    (flash_last_command),
    .last_address    (flash_last_address),
    .programn_low    (programn_low),
    .flash_sck       (flash_sck),
    .flash_cs_n      (flash_cs_n),
    .flash_mosi      (flash_mosi),
    .flash_miso      (flash_miso)
  );

  // Keep sticky SDRAM faults on an LED, one flag per channel so that each
  // stays at its controller. The LED pin itself is not timed.
  logic [1:0] ctrl_fault;

  for (genvar c = 0; c < 2; c++) begin : g_fault
    always_ff @(posedge clk_sdr) begin
      if (rst_sdr_glue)
        ctrl_fault[c] <= 1'b0;
      else if (ctrl_error[c])
        ctrl_fault[c] <= 1'b1;
    end
  end

  assign led = {phy_reset_n, (|ctrl_fault) || hub_error, &mem_ready, pass_running,
                issue_allowed, rxc_active};

endmodule
