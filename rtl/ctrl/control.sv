// Register file, pass sequencer and link poll
module control
  import sddmm_pkg::*;
#(
  parameter int US_CYCLES   = 75,
  parameter int DRAIN_CYCLES = 48
) (
  input  logic        clk_core,
  input  logic        rst,
  input  logic        rst_next,

  // register bus
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ready,
  output logic        reg_rsp_valid,
  output logic [31:0] reg_rsp_rdata,
  output logic [3:0]  reg_rsp_status,

  // pass requests
  input  logic        pass_cmd_valid,
  input  logic [1:0]  pass_cmd,
  input  logic [15:0] pass_cmd_tile,
  output logic        pass_cmd_ready,
  output logic        pass_rsp_valid,
  output logic [3:0]  pass_rsp_status,
  output logic [15:0] pass_rsp_pass,
  output logic [15:0] pass_rsp_run,
  output logic [2:0]  pass_rsp_state,

  // copied pass configuration
  (* boundary_static *) output logic [21:0] cfg_threshold,
  (* boundary_static *) output logic [21:0] cfg_hist_base,
  (* boundary_static *) output logic [4:0]  cfg_hist_shift,
  (* boundary_static *) output logic [20:0] cfg_table_line,
  (* boundary_static *) output logic [12:0] cfg_tile_count,
  (* boundary_static *) output logic [20:0] cfg_edge_base_line,
  (* boundary_static *) output logic [20:0] cfg_edge_limit_line,
  (* boundary_static *) output logic [10:0] cfg_user_base,
  (* boundary_static *) output logic [10:0] cfg_user_limit,
  (* boundary_static *) output logic [10:0] cfg_item_base,
  (* boundary_static *) output logic [10:0] cfg_item_limit,
  (* boundary_static *) output logic [15:0] cfg_checkpoint_base,
  (* boundary_static *) output logic        cfg_residual_flag,
  (* boundary_static *) output logic        cfg_residual_sum,
  (* boundary_static *) output logic [2:0]  cfg_residual_shift,
  (* boundary_static *) output logic [17:0] cfg_residual_scale,
  (* boundary_static *) output logic [35:0] cfg_residual_threshold,
  output logic [15:0] pass_number,
  output logic [15:0] run_number,

  // protected regions of the running pass, in lines
  output logic        pass_running,
  (* boundary_static *) output logic [5*21-1:0] region_base_line,
  (* boundary_static *) output logic [5*21-1:0] region_limit_line,

  // scheduler
  output logic        sched_start,
  output logic [12:0] sched_first_tile,
  output logic        sched_flush,
  input  logic        sched_idle,
  input  logic        sched_error,
  input  logic [3:0]  sched_error_code,
  input  logic [12:0] tile_fetching,

  // result path
  output logic        rp_start,
  output logic        rp_resume,
  output logic [12:0] rp_resume_tile,
  output logic        rp_flush,
  input  logic        rp_flushed,
  input  logic        rp_quiet,
  input  logic        rp_pass_end_sent,
  input  logic        rp_error,
  input  logic [3:0]  rp_error_code,
  input  logic [15:0] markers_queued,
  input  logic [31:0] edges_scored,
  input  logic [31:0] records_flagged,
  input  logic [31:0] ecc_corrected,
  input  logic [31:0] ecc_uncorrectable,
  input  logic [31:0] replays,
  input  logic [31:0] ecc_slow,
  input  logic [63:0] residual_total,

  // issue unit
  output logic        issue_allowed,
  output logic        issue_flush,

  // frame handler counters
  input  logic [31:0] frames_bad,
  input  logic [31:0] requests_refused,

  // status
  input  logic        pll_eth_locked,
  input  logic        pll_sdr_locked,
  input  logic        rxc_active,
  input  logic [1:0]  sdram_ready,

  // read capture trim
  output logic [9:0]  trim,
  output logic [1:0]  trim_write,
  output logic [1:0]  train_start,
  input  logic [9:0]  trim_applied,
  input  logic [9:0]  trained_offset,
  input  logic [1:0]  trained,
  input  logic [1:0]  train_failed,

  // error injection
  output logic        inject_valid,
  output logic        inject_side,
  output logic [3:0]  inject_bank,
  output logic [9:0]  inject_address,
  output logic [6:0]  inject_bit,

  // flash engine and trial boot
  input  logic [31:0] flash_command,
  input  logic [31:0] flash_address,
  input  logic [7:0]  flash_status,
  input  logic        trial_boot,
  output logic        confirm_write,

  // resets on request
  output logic        core_reset_write,
  output logic        sdr_reset_request,

  // MDIO and PHY
  output logic        phy_mdc,
  output logic        phy_mdio_out,
  output logic        phy_mdio_oe,
  input  logic        phy_mdio_in,
  input  logic        phy_int_n
);

  // register addresses
  localparam logic [15:0] A_ID            = 16'h000;
  localparam logic [15:0] A_IMAGE         = 16'h004;
  localparam logic [15:0] A_STATUS        = 16'h008;
  localparam logic [15:0] A_PASS_INFO     = 16'h00C;
  localparam logic [15:0] A_TILE_PROGRESS = 16'h010;
  localparam logic [15:0] A_CONTROL       = 16'h014;
  localparam logic [15:0] A_THRESHOLD     = 16'h020;
  localparam logic [15:0] A_HIST_BASE     = 16'h024;
  localparam logic [15:0] A_HIST_SHIFT    = 16'h028;
  localparam logic [15:0] A_TABLE_BASE    = 16'h02C;
  localparam logic [15:0] A_TILE_COUNT    = 16'h030;
  localparam logic [15:0] A_USER_BASE     = 16'h034;
  localparam logic [15:0] A_USER_LIMIT    = 16'h038;
  localparam logic [15:0] A_ITEM_BASE     = 16'h03C;
  localparam logic [15:0] A_ITEM_LIMIT    = 16'h040;
  localparam logic [15:0] A_EDGE_BASE     = 16'h044;
  localparam logic [15:0] A_EDGE_LIMIT    = 16'h048;
  localparam logic [15:0] A_CKPT_BASE     = 16'h04C;
  localparam logic [15:0] A_EDGES_SCORED  = 16'h060;
  localparam logic [15:0] A_RECORDS       = 16'h064;
  localparam logic [15:0] A_FRAMES_BAD    = 16'h068;
  localparam logic [15:0] A_REFUSED       = 16'h06C;
  localparam logic [15:0] A_ECC_CORR      = 16'h070;
  localparam logic [15:0] A_ECC_UNCORR    = 16'h074;
  localparam logic [15:0] A_REPLAYS       = 16'h078;
  localparam logic [15:0] A_ECC_SLOW      = 16'h07C;
  localparam logic [15:0] A_TRIM_A        = 16'h080;
  localparam logic [15:0] A_TRIM_B        = 16'h084;
  localparam logic [15:0] A_MDIO_COMMAND  = 16'h0A0;
  localparam logic [15:0] A_MDIO_DATA     = 16'h0A4;
  localparam logic [15:0] A_LINK_POLL     = 16'h0A8;
  localparam logic [15:0] A_FLASH_COMMAND = 16'h0C0;
  localparam logic [15:0] A_FLASH_ADDRESS = 16'h0C4;
  localparam logic [15:0] A_FLASH_STATUS  = 16'h0C8;
  localparam logic [15:0] A_CONFIRM       = 16'h0CC;
  localparam logic [15:0] A_RES_CTRL      = 16'h0DC;
  localparam logic [15:0] A_RES_SHIFT     = 16'h0E0;
  localparam logic [15:0] A_RES_SCALE     = 16'h0E4;
  localparam logic [15:0] A_RES_THRESHOLD = 16'h0E8;
  localparam logic [15:0] A_RES_THR_HIGH  = 16'h0EC;
  localparam logic [15:0] A_RES_SUM_LOW   = 16'h0F0;
  localparam logic [15:0] A_RES_SUM_HIGH  = 16'h0F4;
  localparam logic [15:0] A_ECC_INJECT    = 16'h0F8;

  localparam logic [3:0] ST_OK         = 4'd0;
  localparam logic [3:0] ST_BAD_ADDR   = 4'd5;
  localparam logic [3:0] ST_NOT_READY  = 4'd7;
  localparam logic [3:0] ST_BAD_STATE  = 4'd8;
  localparam logic [3:0] ST_BAD_TILE   = 4'd9;
  localparam logic [3:0] ST_READ_ONLY  = 4'd10;

  localparam logic [3:0] ERROR_TILE_ENTRY = 4'd1;
  localparam logic [3:0] ERROR_CHECKPOINT = 4'd2;

  localparam logic [1:0] CMD_START  = 2'd0;
  localparam logic [1:0] CMD_STOP   = 2'd1;

  // written registers
  logic [21:0] threshold_reg;
  logic [21:0] hist_base_reg;
  logic [4:0]  hist_shift_reg;
  logic [20:0] table_line_reg;
  logic [12:0] tile_count_reg;
  logic [10:0] user_base_reg;
  logic [10:0] user_limit_reg;
  logic [10:0] item_base_reg;
  logic [10:0] item_limit_reg;
  logic [20:0] edge_base_reg;
  logic [20:0] edge_limit_reg;
  logic [15:0] ckpt_base_reg;
  logic [1:0]  residual_ctrl_reg;
  logic [2:0]  residual_shift_reg;
  logic [17:0] residual_scale_reg;
  logic [35:0] residual_threshold_reg;
  logic [31:0] residual_high_held;
  logic [20:0] link_poll_reg;
  logic [15:0] mdio_data_reg;
  logic [10:0] mdio_command_reg;
  logic        mdio_host_pending;

  // pass state
  typedef enum logic [3:0] {
    S_IDLE, S_RUNNING, S_DRAIN, S_STOPPED, S_INTERRUPTED, S_DONE, S_FAILED,
    S_MARKERS, S_BAD_SLOT
  } state_t;

  state_t      state;
  logic [2:0]  drain_target;
  logic        drain_reply;
  logic [7:0]  drain_count;
  logic [3:0]  error_code;
  logic        link_up;
  logic        link_was_up;
  logic        pass_live;
  logic        stop_taken;

  // checkpoint slots written by this pass
  logic [15:0] checkpoints_written;
  logic [15:0] markers_seen;
  logic        run_opening;

  logic [2:0] state_code;
  always_comb begin
    case (state)
      S_IDLE:        state_code = PASS_IDLE;
      S_RUNNING:     state_code = PASS_RUNNING;
      S_DRAIN:       state_code = PASS_RUNNING;
      S_MARKERS:     state_code = PASS_RUNNING;
      S_BAD_SLOT:    state_code = PASS_RUNNING;
      S_STOPPED:     state_code = PASS_STOPPED;
      S_INTERRUPTED: state_code = PASS_INTERRUPTED;
      S_DONE:        state_code = PASS_DONE;
      default:       state_code = PASS_FAILED;
    endcase
  end

  // status word
  logic [31:0] status_word;
  assign status_word = {16'd0, error_code, 2'b00, trial_boot, pll_sdr_locked, pll_eth_locked,
                        sdram_ready[1], sdram_ready[0], rxc_active, link_up, state_code};

  // Register the trim in effect
  logic [9:0] trim_in_effect;

  always_ff @(posedge clk_core)
    trim_in_effect <= trim_applied;

  // register read and write
  logic [31:0] read_value;
  logic [3:0]  access_status;
  logic        is_read_only;
  logic        is_mapped;

  always_comb begin
    read_value   = 32'd0;
    is_mapped    = 1'b1;
    is_read_only = 1'b0;
    case (reg_addr)
      A_ID:            begin read_value = 32'h5DD3_0001; is_read_only = 1'b1; end
      A_IMAGE:         begin read_value = 32'h0000_0111; is_read_only = 1'b1; end
      A_STATUS:        begin read_value = status_word; is_read_only = 1'b1; end
      A_PASS_INFO:     begin read_value = {run_number, pass_number}; is_read_only = 1'b1; end
      A_TILE_PROGRESS: begin read_value = {3'd0, tile_fetching, markers_queued}; is_read_only = 1'b1; end
      A_CONTROL:       read_value = 32'd0;
      A_THRESHOLD:     read_value = {10'd0, threshold_reg};
      A_HIST_BASE:     read_value = {10'd0, hist_base_reg};
      A_HIST_SHIFT:    read_value = {27'd0, hist_shift_reg};
      A_TABLE_BASE:    read_value = {5'd0, table_line_reg, 6'd0};
      A_TILE_COUNT:    read_value = {19'd0, tile_count_reg};
      A_USER_BASE:     read_value = {5'd0, user_base_reg, 16'd0};
      A_USER_LIMIT:    read_value = {5'd0, user_limit_reg, 16'd0};
      A_ITEM_BASE:     read_value = {5'd0, item_base_reg, 16'd0};
      A_ITEM_LIMIT:    read_value = {5'd0, item_limit_reg, 16'd0};
      A_EDGE_BASE:     read_value = {5'd0, edge_base_reg, 6'd0};
      A_EDGE_LIMIT:    read_value = {5'd0, edge_limit_reg, 6'd0};
      A_CKPT_BASE:     read_value = {5'd0, ckpt_base_reg, 11'd0};
      A_EDGES_SCORED:  begin read_value = edges_scored; is_read_only = 1'b1; end
      A_RECORDS:       begin read_value = records_flagged; is_read_only = 1'b1; end
      A_FRAMES_BAD:    begin read_value = frames_bad; is_read_only = 1'b1; end
      A_REFUSED:       begin read_value = requests_refused; is_read_only = 1'b1; end
      A_ECC_CORR:      begin read_value = ecc_corrected; is_read_only = 1'b1; end
      A_ECC_UNCORR:    begin read_value = ecc_uncorrectable; is_read_only = 1'b1; end
      A_REPLAYS:       begin read_value = replays; is_read_only = 1'b1; end
      A_ECC_SLOW:      begin read_value = ecc_slow; is_read_only = 1'b1; end
      A_TRIM_A:        read_value = {13'd0, train_failed[0], trained[0], 4'd0,
                                     trained_offset[4:0], 3'd0, trim_in_effect[4:0]};
      A_TRIM_B:        read_value = {13'd0, train_failed[1], trained[1], 4'd0,
                                     trained_offset[9:5], 3'd0, trim_in_effect[9:5]};
      A_MDIO_COMMAND:  read_value = {21'd0, mdio_command_reg};
      A_MDIO_DATA:     read_value = {mdio_host_pending, 15'd0, mdio_data_reg};
      A_LINK_POLL:     read_value = {11'd0, link_poll_reg};
      A_FLASH_COMMAND: begin read_value = flash_command; is_read_only = 1'b1; end
      A_FLASH_ADDRESS: begin read_value = flash_address; is_read_only = 1'b1; end
      A_FLASH_STATUS:  begin read_value = {24'd0, flash_status}; is_read_only = 1'b1; end
      A_CONFIRM:       read_value = 32'd0;
      A_RES_CTRL:      read_value = {30'd0, residual_ctrl_reg};
      A_RES_SHIFT:     read_value = {29'd0, residual_shift_reg};
      A_RES_SCALE:     read_value = {14'd0, residual_scale_reg};
      A_RES_THRESHOLD: read_value = residual_threshold_reg[31:0];
      A_RES_THR_HIGH:  read_value = {28'd0, residual_threshold_reg[35:32]};
      A_RES_SUM_LOW:   begin read_value = residual_total[31:0]; is_read_only = 1'b1; end
      A_RES_SUM_HIGH:  begin read_value = residual_high_held; is_read_only = 1'b1; end
      A_ECC_INJECT:    read_value = 32'd0;
      default:         is_mapped = 1'b0;
    endcase

    if (!is_mapped)
      access_status = ST_BAD_ADDR;
    else if (reg_write && is_read_only)
      access_status = ST_READ_ONLY;
    else
      access_status = ST_OK;
  end

  // MDIO master and link poll
  logic        mdio_cmd_valid;
  logic        mdio_cmd_ready;
  logic        mdio_cmd_write;
  logic [4:0]  mdio_cmd_phy;
  logic [4:0]  mdio_cmd_register;
  logic [15:0] mdio_cmd_data;
  logic        mdio_rsp_valid;
  logic [15:0] mdio_rsp_data;
  logic        mdio_poll_active;
  logic        poll_request;
  logic [6:0]  us_count;
  logic [15:0] poll_timer;
  logic [1:0]  int_sync;

  mdio_master mdio (
    .clk_core     (clk_core),
    .rst          (rst),
    .cmd_valid    (mdio_cmd_valid),
    .cmd_ready    (mdio_cmd_ready),
    .cmd_write    (mdio_cmd_write),
    .cmd_phy      (mdio_cmd_phy),
    .cmd_register (mdio_cmd_register),
    .cmd_data     (mdio_cmd_data),
    .rsp_valid    (mdio_rsp_valid),
    .rsp_data     (mdio_rsp_data),
    .mdc          (phy_mdc),
    .mdio_out     (phy_mdio_out),
    .mdio_oe      (phy_mdio_oe),
    .mdio_in      (phy_mdio_in)
  );

  // Give a host command the MDIO master before a link poll
  logic mdio_host_active;
  logic host_go;
  logic poll_go;

  assign host_go = mdio_host_pending && !mdio_host_active && !mdio_poll_active;
  assign poll_go = !host_go && poll_request && !mdio_host_active && !mdio_poll_active;

  always_comb begin
    mdio_cmd_valid    = host_go || poll_go;
    mdio_cmd_write    = 1'b0;
    mdio_cmd_phy      = link_poll_reg[20:16];
    mdio_cmd_register = 5'd1;
    mdio_cmd_data     = mdio_data_reg;
    if (host_go) begin
      mdio_cmd_write    = mdio_command_reg[10];
      mdio_cmd_phy      = mdio_command_reg[9:5];
      mdio_cmd_register = mdio_command_reg[4:0];
    end
  end

  // Pass sequencer, next values
  state_t      state_next;
  logic [2:0]  drain_target_next;
  logic        drain_reply_next;
  logic [7:0]  drain_count_next;
  logic [3:0]  error_code_next;
  logic [15:0] run_number_next;
  logic        rsp_valid_next;
  logic [3:0]  rsp_status_next;
  logic        flush_next;
  logic        start_accepted;
  logic        resume_accepted;
  logic        link_lost;

  assign link_lost = link_was_up && !(link_up && rxc_active);

  always_comb begin
    state_next        = state;
    drain_target_next = drain_target;
    drain_reply_next  = drain_reply;
    drain_count_next  = drain_count;
    error_code_next   = error_code;
    run_number_next   = run_number;
    rsp_valid_next    = 1'b0;
    rsp_status_next   = pass_rsp_status;
    flush_next        = 1'b0;
    start_accepted    = 1'b0;
    resume_accepted   = 1'b0;

    // pass requests
    if (pass_cmd_valid && pass_cmd_ready) begin
      rsp_status_next = ST_OK;
      case (pass_cmd)
        CMD_START: begin
          if (pass_live) begin
            rsp_status_next = ST_BAD_STATE;
          end else if (sdram_ready != 2'b11) begin
            rsp_status_next = ST_NOT_READY;
          end else if (tile_count_reg == 13'd0 || tile_count_reg > 13'd4096) begin
            rsp_status_next = ST_BAD_TILE;
          end else begin
            start_accepted  = 1'b1;
            run_number_next = run_number + 1'b1;
            error_code_next = '0;
            state_next      = S_RUNNING;
          end
        end
        CMD_STOP: begin
          if (state == S_RUNNING || state == S_MARKERS) begin
            state_next        = S_DRAIN;
            drain_target_next = PASS_STOPPED;
            drain_reply_next  = 1'b1;
            drain_count_next  = '0;
            flush_next        = 1'b1;
          end else if (state == S_DRAIN) begin
            drain_target_next = PASS_STOPPED;
            drain_reply_next  = 1'b1;
          end else if (state == S_INTERRUPTED) begin
            state_next = S_STOPPED;
          end
        end
        default: begin
          if (state == S_IDLE || pass_live) begin
            rsp_status_next = ST_BAD_STATE;
          end else if (sdram_ready != 2'b11) begin
            rsp_status_next = ST_NOT_READY;
          end else if ({3'd0, pass_cmd_tile} > {6'd0, cfg_tile_count}) begin
            rsp_status_next = ST_BAD_TILE;
          end else if (pass_cmd_tile > checkpoints_written) begin
            // Fail a resume from a slot this pass has not written, as a bad slot does
            run_number_next = run_number + 1'b1;
            state_next      = S_BAD_SLOT;
          end else begin
            run_number_next = run_number + 1'b1;
            error_code_next = '0;
            resume_accepted = 1'b1;
            state_next      = S_RUNNING;
          end
        end
      endcase
    end

    // Send the response now, except for a stop that must drain first
    if (pass_cmd_valid && pass_cmd_ready &&
        !(stop_taken && (state == S_RUNNING || state == S_DRAIN || state == S_MARKERS)))
      rsp_valid_next = 1'b1;

    // pass progress
    case (state)
      S_RUNNING: begin
        if (rp_pass_end_sent) begin
          // A stop taken in this cycle is answered at once with DONE
          state_next       = S_DONE;
          drain_reply_next = 1'b0;
          if (stop_taken) begin
            rsp_valid_next  = 1'b1;
            rsp_status_next = ST_OK;
          end
        end else if (sched_error && sched_error_code == ERROR_TILE_ENTRY && !rp_error &&
                     !stop_taken) begin
          // Send the markers of the tiles before the bad entry, then flush
          state_next      = S_MARKERS;
          error_code_next = sched_error_code;
        end else if (sched_error || rp_error) begin
          state_next        = S_DRAIN;
          drain_target_next = PASS_FAILED;
          drain_count_next  = '0;
          error_code_next   = sched_error ? sched_error_code : rp_error_code;
          flush_next        = 1'b1;
        end else if (link_lost) begin
          state_next        = S_DRAIN;
          drain_target_next = PASS_INTERRUPTED;
          drain_count_next  = '0;
          flush_next        = 1'b1;
        end
      end
      S_MARKERS: begin
        if (sched_error || rp_error || rp_quiet) begin
          state_next        = S_DRAIN;
          drain_target_next = PASS_FAILED;
          drain_count_next  = '0;
          flush_next        = 1'b1;
          if (sched_error)
            error_code_next = sched_error_code;
          else if (rp_error)
            error_code_next = rp_error_code;
        end else if (link_lost) begin
          state_next        = S_DRAIN;
          drain_target_next = PASS_INTERRUPTED;
          drain_count_next  = '0;
          flush_next        = 1'b1;
        end
      end

      // The response has gone out with state RUNNING
      S_BAD_SLOT: begin
        state_next      = S_FAILED;
        error_code_next = ERROR_CHECKPOINT;
      end

      S_DRAIN: begin
        if (drain_count != DRAIN_CYCLES[7:0]) begin
          drain_count_next = drain_count + 1'b1;
        end else if (sched_idle && rp_flushed) begin
          // Use the next target and reply, because a stop taken in this
          // cycle sets them. The current ones would leave that stop
          // unanswered and hold every later pass request.
          case (drain_target_next)
            PASS_STOPPED:     state_next = S_STOPPED;
            PASS_INTERRUPTED: state_next = S_INTERRUPTED;
            default:          state_next = S_FAILED;
          endcase
          if (drain_reply_next) begin
            rsp_valid_next   = 1'b1;
            rsp_status_next  = ST_OK;
            drain_reply_next = 1'b0;
          end
        end
      end
      default: ;
    endcase
  end

  // Sequencer and registers
  always_ff @(posedge clk_core) begin
    if (rst) begin
      threshold_reg     <= '0;
      hist_base_reg     <= '0;
      hist_shift_reg    <= '0;
      table_line_reg    <= '0;
      tile_count_reg    <= '0;
      user_base_reg     <= '0;
      user_limit_reg    <= '0;
      item_base_reg     <= '0;
      item_limit_reg    <= '0;
      edge_base_reg     <= '0;
      edge_limit_reg    <= '0;
      ckpt_base_reg     <= '0;
      residual_ctrl_reg      <= '0;
      residual_shift_reg     <= '0;
      residual_scale_reg     <= '0;
      residual_threshold_reg <= '0;
      residual_high_held     <= '0;
      link_poll_reg     <= 21'd250;
      mdio_data_reg     <= '0;
      mdio_command_reg  <= '0;
      mdio_host_pending <= 1'b0;
      mdio_host_active  <= 1'b0;
      mdio_poll_active  <= 1'b0;
      poll_request      <= 1'b1;
      us_count          <= '0;
      poll_timer        <= '0;
      int_sync          <= 2'b11;
      link_up           <= 1'b0;
      link_was_up       <= 1'b0;

      reg_rsp_valid     <= 1'b0;
      reg_rsp_rdata     <= '0;
      reg_rsp_status    <= '0;
      pass_rsp_valid    <= 1'b0;
      pass_rsp_status   <= '0;

      cfg_threshold       <= '0;
      cfg_hist_base       <= '0;
      cfg_hist_shift      <= '0;
      cfg_table_line      <= '0;
      cfg_tile_count      <= '0;
      cfg_edge_base_line  <= '0;
      cfg_edge_limit_line <= '0;
      cfg_user_base       <= '0;
      cfg_user_limit      <= '0;
      cfg_item_base       <= '0;
      cfg_item_limit      <= '0;
      cfg_checkpoint_base <= '0;
      cfg_residual_flag      <= 1'b0;
      cfg_residual_sum       <= 1'b0;
      cfg_residual_shift     <= '0;
      cfg_residual_scale     <= '0;
      cfg_residual_threshold <= '0;
      pass_number         <= '0;
      run_number          <= '0;
      checkpoints_written <= '0;
      markers_seen        <= '0;
      run_opening         <= 1'b0;

      state             <= S_IDLE;
      drain_target      <= PASS_STOPPED;
      drain_reply       <= 1'b0;
      drain_count       <= '0;
      error_code        <= '0;

      sched_start       <= 1'b0;
      sched_first_tile  <= '0;
      sched_flush       <= 1'b0;
      rp_start          <= 1'b0;
      rp_resume         <= 1'b0;
      rp_resume_tile    <= '0;
      rp_flush          <= 1'b0;
      issue_flush       <= 1'b0;
      trim              <= '0;
      trim_write        <= '0;
      train_start       <= '0;
      inject_valid      <= 1'b0;
      inject_side       <= 1'b0;
      inject_bank       <= '0;
      inject_address    <= '0;
      inject_bit        <= '0;
      core_reset_write  <= 1'b0;
      sdr_reset_request <= 1'b0;
      confirm_write     <= 1'b0;
    end else begin
      reg_rsp_valid     <= 1'b0;
      sched_start       <= 1'b0;
      rp_start          <= 1'b0;
      rp_resume         <= 1'b0;
      trim_write        <= '0;
      train_start       <= '0;
      inject_valid      <= 1'b0;
      core_reset_write  <= 1'b0;
      sdr_reset_request <= 1'b0;
      confirm_write     <= 1'b0;

      // register access
      if (reg_valid) begin
        reg_rsp_valid  <= 1'b1;
        reg_rsp_status <= access_status;
        reg_rsp_rdata  <= reg_write ? 32'd0 : read_value;
        if (reg_write && access_status == ST_OK) begin
          case (reg_addr)
            A_CONTROL: begin
              core_reset_write  <= reg_wdata[0];
              sdr_reset_request <= reg_wdata[1];
            end
            A_THRESHOLD:    threshold_reg  <= reg_wdata[21:0];
            A_HIST_BASE:    hist_base_reg  <= reg_wdata[21:0];
            A_HIST_SHIFT:   hist_shift_reg <= reg_wdata[4:0];
            A_TABLE_BASE:   table_line_reg <= reg_wdata[26:6];
            A_TILE_COUNT:   tile_count_reg <= reg_wdata[12:0];
            A_USER_BASE:    user_base_reg  <= reg_wdata[26:16];
            A_USER_LIMIT:   user_limit_reg <= reg_wdata[26:16];
            A_ITEM_BASE:    item_base_reg  <= reg_wdata[26:16];
            A_ITEM_LIMIT:   item_limit_reg <= reg_wdata[26:16];
            A_EDGE_BASE:    edge_base_reg  <= reg_wdata[26:6];
            A_EDGE_LIMIT:   edge_limit_reg <= reg_wdata[26:6];
            A_CKPT_BASE:    ckpt_base_reg  <= reg_wdata[26:11];
            A_RES_CTRL:      residual_ctrl_reg              <= reg_wdata[1:0];
            A_RES_SHIFT:     residual_shift_reg             <= reg_wdata[2:0];
            A_RES_SCALE:     residual_scale_reg             <= reg_wdata[17:0];
            A_RES_THRESHOLD: residual_threshold_reg[31:0]   <= reg_wdata;
            A_RES_THR_HIGH:  residual_threshold_reg[35:32]  <= reg_wdata[3:0];
            A_TRIM_A: begin
              trim[4:0]      <= reg_wdata[4:0];
              trim_write[0]  <= 1'b1;
              train_start[0] <= reg_wdata[16];
            end
            A_TRIM_B: begin
              trim[9:5]      <= reg_wdata[4:0];
              trim_write[1]  <= 1'b1;
              train_start[1] <= reg_wdata[16];
            end
            A_MDIO_COMMAND: begin
              mdio_command_reg <= reg_wdata[10:0];
              if (reg_wdata[31])
                mdio_host_pending <= 1'b1;
            end
            A_MDIO_DATA:    mdio_data_reg <= reg_wdata[15:0];
            A_LINK_POLL:    link_poll_reg <= reg_wdata[20:0];
            A_CONFIRM:      confirm_write <= reg_wdata == 32'hC0FF_EE01;
            A_ECC_INJECT: begin
              inject_valid   <= reg_wdata[31];
              inject_bank    <= reg_wdata[3:0];
              inject_address <= reg_wdata[13:4];
              inject_side    <= reg_wdata[14];
              inject_bit     <= reg_wdata[22:16];
            end
            default: ;
          endcase
        end
      end

      // Latch the high half of the residual sum with a read of the low half,
      // so that the two words of one read sequence belong to one total
      if (reg_valid && !reg_write && reg_addr == A_RES_SUM_LOW)
        residual_high_held <= residual_total[63:32];

      // MDIO transactions
      if (mdio_cmd_valid && mdio_cmd_ready) begin
        if (host_go) begin
          mdio_host_active <= 1'b1;
        end else begin
          mdio_poll_active <= 1'b1;
          poll_request     <= 1'b0;
        end
      end
      if (mdio_rsp_valid) begin
        if (mdio_poll_active) begin
          mdio_poll_active <= 1'b0;
          link_up          <= mdio_rsp_data[2];
        end else if (mdio_host_active) begin
          mdio_host_active  <= 1'b0;
          mdio_host_pending <= 1'b0;
          if (!mdio_command_reg[10])
            mdio_data_reg <= mdio_rsp_data;
        end
      end

      // poll timer and PHY interrupt
      int_sync <= {int_sync[0], phy_int_n};
      if (us_count == 7'(US_CYCLES - 1)) begin
        us_count <= '0;
        if (poll_timer >= link_poll_reg[15:0]) begin
          poll_timer   <= '0;
          poll_request <= 1'b1;
        end else begin
          poll_timer <= poll_timer + 1'b1;
        end
      end else begin
        us_count <= us_count + 1'b1;
      end
      if (!int_sync[1])
        poll_request <= 1'b1;

      link_was_up <= link_up && rxc_active;

      // Track the markers queued in this pass. The result path's count is
      // stale for two cycles after a start or resume, so those are skipped.
      markers_seen <= markers_queued;
      run_opening  <= rp_start || rp_resume;
      if (state != S_IDLE && !rp_start && !rp_resume && !run_opening &&
          markers_seen > checkpoints_written)
        checkpoints_written <= markers_seen;

      // pass sequencer
      state           <= state_next;
      drain_target    <= drain_target_next;
      drain_reply     <= drain_reply_next;
      drain_count     <= drain_count_next;
      error_code      <= error_code_next;
      run_number      <= run_number_next;
      pass_rsp_valid  <= rsp_valid_next;
      pass_rsp_status <= rsp_status_next;
      sched_flush     <= flush_next;
      rp_flush        <= flush_next;
      issue_flush     <= flush_next;

      // Copy the configuration at a start
      if (start_accepted) begin
        cfg_threshold       <= threshold_reg;
        cfg_hist_base       <= hist_base_reg;
        cfg_hist_shift      <= hist_shift_reg;
        cfg_table_line      <= table_line_reg;
        cfg_tile_count      <= tile_count_reg;
        cfg_edge_base_line  <= edge_base_reg;
        cfg_edge_limit_line <= edge_limit_reg;
        cfg_user_base       <= user_base_reg;
        cfg_user_limit      <= user_limit_reg;
        cfg_item_base       <= item_base_reg;
        cfg_item_limit      <= item_limit_reg;
        cfg_checkpoint_base <= ckpt_base_reg;
        cfg_residual_flag      <= residual_ctrl_reg[0];
        cfg_residual_sum       <= residual_ctrl_reg[1];
        cfg_residual_shift     <= residual_shift_reg;
        cfg_residual_scale     <= residual_scale_reg;
        cfg_residual_threshold <= residual_threshold_reg;
        pass_number         <= pass_number + 1'b1;
        checkpoints_written <= '0;
        sched_start         <= 1'b1;
        sched_first_tile    <= '0;
        rp_start            <= 1'b1;
      end

      if (resume_accepted) begin
        rp_resume        <= 1'b1;
        rp_resume_tile   <= pass_cmd_tile[12:0];
        sched_start      <= pass_cmd_tile[12:0] != cfg_tile_count;
        sched_first_tile <= pass_cmd_tile[12:0];
      end
    end
  end

  // Answer with the numbers and state as they stand after the request
  assign pass_rsp_state = state_code;
  assign pass_rsp_pass  = pass_number;
  assign pass_rsp_run   = run_number;

  assign stop_taken = pass_cmd_valid && pass_cmd_ready && pass_cmd == CMD_STOP;
  assign pass_live  = state == S_RUNNING || state == S_DRAIN || state == S_MARKERS ||
                      state == S_BAD_SLOT;

  // Register the state decodes from the next state, so they match the
  // decode of the state register in every cycle
  always_ff @(posedge clk_core) begin
    if (rst) begin
      pass_running  <= 1'b0;
      issue_allowed <= 1'b0;
    end else begin
      pass_running  <= state_next == S_RUNNING || state_next == S_DRAIN ||
                       state_next == S_MARKERS;
      issue_allowed <= state_next == S_RUNNING;
    end
  end

  // Lower the readies from the reset ahead of the unit's own copy, so they
  // are already low in the first cycle of rst, when a taken request would
  // be lost in the reset of the state behind it
  always_ff @(posedge clk_core) begin
    reg_ready      <= !rst_next;
    pass_cmd_ready <= !rst_next && (rst || (!drain_reply_next && !rsp_valid_next));
  end

`ifdef SIMULATION
  // Check that the registers marked static for the unit-boundary check hold
  // from the third cycle of a pass to its end. The regions follow the
  // configuration a cycle late.
  logic [453:0] static_now;
  logic [453:0] static_seen;
  logic [1:0]   running_seen;

  assign static_now = {cfg_threshold, cfg_hist_base, cfg_hist_shift, cfg_table_line, cfg_tile_count,
                       cfg_edge_base_line, cfg_edge_limit_line, cfg_user_base, cfg_user_limit,
                       cfg_item_base, cfg_item_limit, cfg_checkpoint_base, region_base_line,
                       region_limit_line, cfg_residual_flag, cfg_residual_sum, cfg_residual_shift,
                       cfg_residual_scale, cfg_residual_threshold};

  always_ff @(posedge clk_core) begin
    static_seen  <= static_now;
    running_seen <= {running_seen[0], pass_running && !rst};
    if (pass_running && !rst && running_seen == 2'b11 && static_now !== static_seen)
      $fatal(1, "%m: a pass configuration register changed while the pass ran");
  end
`endif

  // protected regions
  logic [20:0] table_lines;
  logic [20:0] checkpoint_lines;
  assign table_lines      = 21'(({8'd0, cfg_tile_count} + 21'd3) >> 2);
  assign checkpoint_lines = {3'd0, cfg_tile_count, 5'd0};

  // Register the regions, so that the handler's range checks start from
  // flip-flops. They follow a register write a cycle later, long before the
  // handler decodes the next frame.
  always_ff @(posedge clk_core) begin
    region_base_line  <= {{cfg_checkpoint_base, 5'd0},
                          {cfg_item_base, 10'd0},
                          {cfg_user_base, 10'd0},
                          cfg_edge_base_line,
                          cfg_table_line};
    region_limit_line <= {{cfg_checkpoint_base, 5'd0} + checkpoint_lines,
                          {cfg_item_limit, 10'd0},
                          {cfg_user_limit, 10'd0},
                          cfg_edge_limit_line,
                          cfg_table_line + table_lines};
  end

endmodule
