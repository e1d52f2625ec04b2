// SDR SDRAM controller
module sdram_ctrl #(
  parameter int          INIT_WAIT        = 26700,
  parameter int          INIT_REFRESHES   = 8,
  parameter int          REFRESH_INTERVAL = 960,
  parameter int          T_RCD            = 3,
  parameter int          T_RP             = 3,
  parameter int          T_RAS            = 6,
  parameter int          T_RC             = 9,
  parameter int          T_RRD            = 2,
  parameter int          T_WR             = 2,
  parameter int          T_RFC            = 10,
  parameter int          T_MRD            = 2,
  parameter logic [19:0] TRAINING_LINE    = 20'hFFFFF,
  parameter int          OFFSET_LOW       = 4,
  parameter int          OFFSET_HIGH      = 24,
  parameter int          SETTLE           = 32,
  parameter int          TRAIN_ATTEMPTS   = 3
) (
  input  logic        clk_sdr,
  input  logic        rst,

  // request FIFO, read side
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [64:0] cmd_data,
  input  logic        cmd_busy,

  // return FIFO, write side
  output logic        ret_valid,
  input  logic        ret_ready,
  output logic [64:0] ret_data,
  input  logic        ret_busy,

  // pad cells
  output logic        sd_cke,
  output logic        sd_cs_n,
  output logic        sd_ras_n,
  output logic        sd_cas_n,
  output logic        sd_we_n,
  output logic [1:0]  sd_ba,
  output logic [12:0] sd_addr,
  output logic [3:0]  sd_dqm,
  output logic [31:0] sd_dq,
  output logic        sd_dq_oe,

  // read capture
  input  logic [31:0] capture_data,
  output logic        capture_restart,
  input  logic        capture_running,

  // capture phase trim through the PLL
  output logic        phase_request,
  input  logic        phase_grant,
  output logic        phase_step,
  output logic        phase_load,
  output logic        phase_dir,

  // control and status
  input  logic        train_start,
  input  logic        trim_set,
  input  logic [4:0]  trim_value,
  output logic        ready,
  output logic        init_done,
  output logic        training,
  output logic        train_failed,
  output logic [4:0]  trim,
  output logic [4:0]  offset,
  output logic [31:0] trim_pass,
  output logic        error
);

  localparam int BURST = 8;
  localparam int CAS   = 3;
  localparam int TAPS  = OFFSET_HIGH + 1;

  // command encodings (RAS, CAS, WE)
  localparam logic [2:0] CMD_NOP   = 3'b111;
  localparam logic [2:0] CMD_ACT   = 3'b011;
  localparam logic [2:0] CMD_READ  = 3'b101;
  localparam logic [2:0] CMD_WRITE = 3'b100;
  localparam logic [2:0] CMD_PRE   = 3'b010;
  localparam logic [2:0] CMD_REF   = 3'b001;
  localparam logic [2:0] CMD_MRS   = 3'b000;

  // burst length 8, sequential, CAS latency 3, burst writes
  localparam logic [12:0] MODE_WORD = 13'h0033;

  // Training pattern. Neighbouring words differ in nearly every bit and all
  // sixteen are distinct, so a shift by one beat never matches.
  function automatic logic [31:0] pattern_word(input logic [3:0] index);
    pattern_word = (index[0] ? 32'hAAAA_AAAA : 32'h5555_5555) ^ {8{index[3:1], 1'b0}};
  endfunction

  function automatic logic [4:0] count_down(input logic [4:0] value);
    count_down = (value != 0) ? value - 1'b1 : 5'd0;
  endfunction

  // Timers are loaded one cycle after their command, so a command that
  // must wait D cycles loads D - 2.
  function automatic logic [4:0] wait_for(input int cycles);
    wait_for = (cycles > 2) ? 5'(cycles - 2) : 5'd0;
  endfunction

  localparam logic [4:0] WAIT_RCD       = wait_for(T_RCD);
  localparam logic [4:0] WAIT_RP        = wait_for(T_RP);
  localparam logic [4:0] WAIT_RAS       = wait_for(T_RAS);
  localparam logic [4:0] WAIT_RC        = wait_for(T_RC);
  localparam logic [4:0] WAIT_RRD       = wait_for(T_RRD);
  localparam logic [4:0] WAIT_RFC       = wait_for(T_RFC);
  localparam logic [4:0] WAIT_MRD       = wait_for(T_MRD);
  localparam logic [4:0] WAIT_BURST     = wait_for(BURST);
  localparam logic [4:0] WAIT_WRITE_PRE = wait_for(BURST - 1 + T_WR);
  localparam logic [4:0] WAIT_TURN      = wait_for(CAS + BURST + 1);

  logic flush;
  assign flush = cmd_busy || ret_busy;

  // write data sequencer
  logic        data_active;
  logic [2:0]  data_beat;
  logic        data_slot, data_burst, data_train;
  logic [2:0]  next_beat;
  logic [31:0] first_entry;
  logic [63:0] next_entry;
  logic [31:0] first_word, next_word;
  logic        start_write;
  logic        issue_slot, issue_burst, issue_train;


  // trainer state
  localparam logic [3:0] TRAIN_IDLE    = 4'd0;
  localparam logic [3:0] TRAIN_LOAD    = 4'd1;
  localparam logic [3:0] TRAIN_WRITE   = 4'd2;
  localparam logic [3:0] TRAIN_STEP    = 4'd3;
  localparam logic [3:0] TRAIN_RESTART = 4'd4;
  localparam logic [3:0] TRAIN_SETTLE  = 4'd5;
  localparam logic [3:0] TRAIN_READ    = 4'd6;
  localparam logic [3:0] TRAIN_WAIT    = 4'd7;
  localparam logic [3:0] TRAIN_CHOOSE  = 4'd8;
  localparam logic [3:0] TRAIN_DONE    = 4'd9;

  localparam logic [2:0] PHASE_IDLE  = 3'd0;
  localparam logic [2:0] PHASE_GRANT = 3'd1;
  localparam logic [2:0] PHASE_SETUP = 3'd2;
  localparam logic [2:0] PHASE_PULSE = 3'd3;
  localparam logic [2:0] PHASE_WAIT  = 3'd4;

  logic [3:0]  train_state;
  logic        sweeping, final_search, trained;
  logic [4:0]  trim_target;
  logic [4:0]  steps_left;
  logic        load_wanted;
  logic [1:0]  good_reads;
  logic [1:0]  attempts;
  logic [5:0]  scan_index;
  logic [5:0]  run_length, best_length;
  logic [4:0]  best_end;
  logic [4:0]  settle_count;
  logic        trainer_clear;
  logic        write_pending;
  logic [2:0]  phase_state;
  logic [5:0]  phase_count;
  logic        phase_done;
  logic [31:0] accepted;

  // ------------------------------------------------------------------
  // line queue
  // ------------------------------------------------------------------
  logic [1:0]  queue_valid, queue_write, queue_train, queue_discard;
  logic [19:0] queue_line [2];
  logic        head;
  logic        head_started, head_burst;
  logic        push, push_write, push_train;
  logic        push_slot;
  logic [19:0] push_line;
  logic        pop;
  logic        tail;
  logic        queue_full;

  assign tail       = queue_valid[head] ? ~head : head;
  assign queue_full = &queue_valid;

  // ------------------------------------------------------------------
  // request intake and write buffer
  // ------------------------------------------------------------------
  logic [63:0] write_buffer [16];
  logic        collecting;
  logic        fill_slot;
  logic [2:0]  fill_beat;
  logic [19:0] fill_line;
  logic        intake;
  logic        trainer_push, trainer_write;
  logic        protocol_error;

  // A write line is not collected into a slot whose data is still going out.
  logic slot_in_use;
  assign slot_in_use = (data_active && data_slot == tail) || (start_write && issue_slot == tail);
  assign cmd_ready   = !rst && !flush && intake &&
                       (collecting || (!queue_full && !(cmd_data[64] && cmd_data[20] && slot_in_use)));

  always_ff @(posedge clk_sdr) begin
    if (rst || flush) begin
      collecting     <= 1'b0;
      protocol_error <= rst ? 1'b0 : protocol_error;
    end else if (cmd_valid && cmd_ready) begin
      if (collecting) begin
        if (cmd_data[64]) begin
          protocol_error <= 1'b1;
          collecting     <= 1'b0;
        end else begin
          fill_beat <= fill_beat + 1'b1;
          if (fill_beat == 3'd7)
            collecting <= 1'b0;
        end
      end else if (cmd_data[64] && cmd_data[20]) begin
        collecting <= 1'b1;
        fill_slot  <= tail;
        fill_beat  <= '0;
        fill_line  <= cmd_data[19:0];
      end else if (!cmd_data[64]) begin
        protocol_error <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_sdr)
    if (collecting && cmd_valid && cmd_ready && !cmd_data[64])
      write_buffer[{fill_slot, fill_beat}] <= cmd_data[63:0];

  // queue pushes, from the intake or from the trainer
  always_comb begin
    push       = 1'b0;
    push_write = 1'b0;
    push_train = 1'b0;
    push_line  = cmd_data[19:0];
    push_slot  = tail;
    if (trainer_push) begin
      push       = 1'b1;
      push_write = trainer_write;
      push_train = 1'b1;
      push_line  = TRAINING_LINE;
    end else if (cmd_valid && cmd_ready) begin
      if (collecting && !cmd_data[64] && fill_beat == 3'd7) begin
        push       = 1'b1;
        push_write = 1'b1;
        push_line  = fill_line;
        push_slot  = fill_slot;
      end else if (!collecting && cmd_data[64] && !cmd_data[20]) begin
        push = 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // bank state and timers
  // ------------------------------------------------------------------
  logic [3:0]       bank_open;
  logic [3:0][12:0] bank_row;
  logic [3:0][4:0]  wait_act, wait_pre, wait_rw;
  logic [3:0]       row_match;
  logic [4:0]  wait_rrd, wait_read, wait_write;

  logic [19:0] head_line;
  logic [1:0]  head_bank, next_bank;
  logic [12:0] head_row, next_row;
  logic        head_write, head_train;
  logic        head_hit, next_hit;

  assign head_line  = queue_line[head];
  assign head_bank  = head_line[6:5];
  assign next_bank  = queue_line[~head][6:5];
  assign head_row   = head_line[19:7];
  assign next_row   = queue_line[~head][19:7];
  assign head_write = queue_write[head];
  assign head_train = queue_train[head];
  // compare every bank's row at once, then select
  always_comb
    for (int b = 0; b < 4; b++)
      row_match[b] = bank_row[b] == head_row;

  assign head_hit   = bank_open[head_bank] && row_match[head_bank];
  assign next_hit   = bank_open[next_bank] && bank_row[next_bank] == next_row;

  logic all_act_ready, all_pre_ready;
  always_comb begin
    all_act_ready = 1'b1;
    all_pre_ready = 1'b1;
    for (int b = 0; b < 4; b++) begin
      if (wait_act[b] != 0) all_act_ready = 1'b0;
      if (bank_open[b] && wait_pre[b] != 0) all_pre_ready = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // refresh timer
  // ------------------------------------------------------------------
  logic [$clog2(REFRESH_INTERVAL+1)-1:0] refresh_timer;
  logic refresh_pending;

  // ------------------------------------------------------------------
  // initialization
  // ------------------------------------------------------------------
  localparam logic [2:0] INIT_POWER   = 3'd0;
  localparam logic [2:0] INIT_PRE     = 3'd1;
  localparam logic [2:0] INIT_REFRESH = 3'd2;
  localparam logic [2:0] INIT_MODE    = 3'd3;
  localparam logic [2:0] INIT_SETTLE  = 3'd4;
  localparam logic [2:0] INIT_DONE    = 3'd5;

  logic [2:0]  init_state;
  logic [$clog2(INIT_WAIT+1)-1:0] init_count;
  logic [3:0]  init_refreshes;

  // ------------------------------------------------------------------
  // command selection
  // ------------------------------------------------------------------
  logic [2:0]  command, command_q;
  logic [1:0]  command_bank, command_bank_q;
  logic [12:0] command_addr, command_addr_q;
  logic        command_all, command_all_q;
  logic        issue_head_rw;

  always_comb begin
    command       = CMD_NOP;
    command_bank  = head_bank;
    command_addr  = '0;
    command_all   = 1'b0;
    issue_head_rw = 1'b0;

    // Commands go out at most every other cycle. The bank state and timers
    // take a command in the cycle after it is chosen, which keeps the
    // choice off the state-update path.
    if (command_q != CMD_NOP) begin
      command = CMD_NOP;
    end else if (init_state != INIT_DONE) begin
      case (init_state)
        INIT_PRE: begin
          command     = CMD_PRE;
          command_all = 1'b1;
        end
        INIT_REFRESH:
          if (all_act_ready) command = CMD_REF;
        INIT_MODE:
          if (all_act_ready) begin
            command      = CMD_MRS;
            command_bank = 2'd0;
            command_addr = MODE_WORD;
          end
        default: ;
      endcase
    end else if (refresh_pending && !head_started) begin
      if (bank_open != 0) begin
        if (all_pre_ready) begin
          command     = CMD_PRE;
          command_all = 1'b1;
        end
      end else if (all_act_ready) begin
        command = CMD_REF;
      end
    end else begin
      if (queue_valid[head]) begin
        if (head_hit) begin
          if (wait_rw[head_bank] == 0 && (head_write ? wait_write == 0 : wait_read == 0)) begin
            command       = head_write ? CMD_WRITE : CMD_READ;
            command_addr  = {4'b0000, head_line[4:0], head_burst, 3'b000};
            issue_head_rw = 1'b1;
          end
        end else if (bank_open[head_bank]) begin
          if (wait_pre[head_bank] == 0)
            command = CMD_PRE;
        end else if (wait_act[head_bank] == 0 && wait_rrd == 0) begin
          command      = CMD_ACT;
          command_addr = head_row;
        end
      end

      // Open the next line's bank during the current line's bursts.
      if (command == CMD_NOP && queue_valid[~head] && queue_valid[head] &&
          !refresh_pending && next_bank != head_bank && !next_hit) begin
        command_bank = next_bank;
        if (bank_open[next_bank]) begin
          if (wait_pre[next_bank] == 0)
            command = CMD_PRE;
        end else if (wait_act[next_bank] == 0 && wait_rrd == 0) begin
          command      = CMD_ACT;
          command_addr = next_row;
        end
      end
    end
  end

  assign pop = issue_head_rw && head_burst;

  // ------------------------------------------------------------------
  // state update
  // ------------------------------------------------------------------
  always_ff @(posedge clk_sdr) begin
    if (rst) begin
      init_state      <= INIT_POWER;
      command_q       <= CMD_NOP;
      init_count      <= INIT_WAIT[$bits(init_count)-1:0];
      init_refreshes  <= '0;
      bank_open       <= '0;
      wait_rrd        <= '0;
      wait_read       <= '0;
      wait_write      <= '0;
      refresh_timer   <= REFRESH_INTERVAL[$bits(refresh_timer)-1:0];
      refresh_pending <= 1'b0;
      queue_valid     <= '0;
      queue_discard   <= '0;
      head            <= 1'b0;
      head_started    <= 1'b0;
      head_burst      <= 1'b0;
      for (int b = 0; b < 4; b++) begin
        wait_act[b] <= '0;
        wait_pre[b] <= '0;
        wait_rw[b]  <= '0;
      end
    end else begin
      // count timers down
      wait_rrd   <= count_down(wait_rrd);
      wait_read  <= count_down(wait_read);
      wait_write <= count_down(wait_write);
      for (int b = 0; b < 4; b++) begin
        wait_act[b] <= count_down(wait_act[b]);
        wait_pre[b] <= count_down(wait_pre[b]);
        wait_rw[b]  <= count_down(wait_rw[b]);
      end

      // step the initialization
      case (init_state)
        INIT_POWER:
          if (init_count == 0) init_state <= INIT_PRE;
          else init_count <= init_count - 1'b1;
        INIT_PRE:
          init_state <= INIT_REFRESH;
        INIT_REFRESH:
          if (command_q == CMD_REF) begin
            init_refreshes <= init_refreshes + 1'b1;
            if (init_refreshes == 4'(INIT_REFRESHES - 1))
              init_state <= INIT_MODE;
          end
        INIT_MODE:
          if (command_q == CMD_MRS) init_state <= INIT_SETTLE;
        INIT_SETTLE:
          if (all_act_ready) init_state <= INIT_DONE;
        default: ;
      endcase

      // run the refresh timer from the end of initialization
      if (init_state == INIT_DONE) begin
        if (refresh_timer == 0) begin
          refresh_pending <= 1'b1;
          refresh_timer   <= REFRESH_INTERVAL[$bits(refresh_timer)-1:0];
        end else begin
          refresh_timer <= refresh_timer - 1'b1;
        end
      end

      command_q      <= command;
      command_bank_q <= command_bank;
      command_addr_q <= command_addr;
      command_all_q  <= command_all;

      // apply the issued command to the bank state
      case (command_q)
        // Each command loads its timers with a constant. The constant is
        // never below what the timer still holds, because every command
        // waits for the timers it depends on (this needs tRC <= tRAS + tRP
        // and tRAS - tRCD <= BURST - 1).
        CMD_ACT: begin
          bank_open[command_bank_q] <= 1'b1;
          bank_row[command_bank_q]  <= command_addr_q;
          wait_rw[command_bank_q]   <= WAIT_RCD;
          wait_pre[command_bank_q]  <= WAIT_RAS;
          wait_act[command_bank_q]  <= WAIT_RC;
          wait_rrd                <= WAIT_RRD;
        end
        CMD_PRE:
          for (int b = 0; b < 4; b++)
            if (command_all_q || command_bank_q == 2'(b)) begin
              bank_open[b] <= 1'b0;
              wait_act[b]  <= WAIT_RP;
            end
        CMD_READ: begin
          wait_pre[command_bank_q] <= WAIT_BURST;
          wait_read              <= WAIT_BURST;
          wait_write             <= WAIT_TURN;
        end
        CMD_WRITE: begin
          wait_pre[command_bank_q] <= WAIT_WRITE_PRE;
          wait_read              <= WAIT_BURST;
          wait_write             <= WAIT_BURST;
        end
        CMD_REF: begin
          refresh_pending <= 1'b0;
          for (int b = 0; b < 4; b++) wait_act[b] <= WAIT_RFC;
        end
        CMD_MRS:
          for (int b = 0; b < 4; b++) wait_act[b] <= WAIT_MRD;
        default: ;
      endcase

      // Drop queued hub lines on a FIFO reset. A line whose first burst is
      // out is finished, so the bus sequence stays legal, but its data and
      // acknowledge are discarded.
      if (flush)
        for (int i = 0; i < 2; i++)
          if (queue_valid[i] && !queue_train[i]) begin
            if (i == int'(head) && head_started)
              queue_discard[i] <= 1'b1;
            else
              queue_valid[i] <= 1'b0;
          end

      // advance the head line
      if (issue_head_rw) begin
        head_started <= !head_burst;
        head_burst   <= !head_burst;
      end
      if (pop) begin
        queue_valid[head] <= 1'b0;
        head              <= ~head;
      end

      // take a new line
      if (push) begin
        queue_valid[push_slot]   <= 1'b1;
        queue_write[push_slot]   <= push_write;
        queue_train[push_slot]   <= push_train;
        queue_line[push_slot]    <= push_line;
        queue_discard[push_slot] <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // command and write data outputs
  // ------------------------------------------------------------------
  // The chosen command is registered once more before the pads, so the
  // write buffer is addressed from registers only.
  assign first_entry = write_buffer[{issue_slot, issue_burst, 2'b00}][31:0];
  assign first_word  = issue_train ? pattern_word({issue_burst, 3'd0}) : first_entry;
  assign next_beat   = data_beat + 1'b1;
  assign next_entry  = write_buffer[{data_slot, data_burst, next_beat[2:1]}];
  assign next_word   = data_train ? pattern_word({data_burst, next_beat})
                                  : (next_beat[0] ? next_entry[63:32] : next_entry[31:0]);

  always_ff @(posedge clk_sdr) begin
    if (rst) begin
      sd_cke      <= 1'b1;
      sd_cs_n     <= 1'b1;
      {sd_ras_n, sd_cas_n, sd_we_n} <= CMD_NOP;
      sd_ba       <= '0;
      sd_addr     <= '0;
      sd_dqm      <= 4'hF;
      sd_dq_oe    <= 1'b0;
      data_active <= 1'b0;
      data_beat   <= '0;
      start_write <= 1'b0;
    end else begin
      sd_cke  <= 1'b1;
      sd_cs_n <= 1'b0;
      {sd_ras_n, sd_cas_n, sd_we_n} <= command_q;
      sd_ba   <= command_bank_q;
      sd_addr <= command_addr_q;
      if (command_q == CMD_PRE)
        sd_addr[10] <= command_all_q;

      start_write <= issue_head_rw && head_write;
      issue_slot  <= head;
      issue_burst <= head_burst;
      issue_train <= head_train;
      sd_dqm  <= (init_state == INIT_DONE) ? 4'h0 : 4'hF;

      if (start_write) begin
        data_active <= 1'b1;
        data_beat   <= '0;
        data_slot   <= issue_slot;
        data_burst  <= issue_burst;
        data_train  <= issue_train;
      end else if (data_active) begin
        data_beat <= data_beat + 1'b1;
        if (data_beat == 3'd7) data_active <= 1'b0;
      end

      sd_dq_oe <= start_write || (data_active && data_beat != 3'd7);
      if (start_write || (data_active && data_beat != 3'd7))
        sd_dq <= start_write ? first_word : next_word;
    end
  end

  // ------------------------------------------------------------------
  // return path
  // ------------------------------------------------------------------
  // Each burst leaves a marker in a delay line; the marker reaches the tap
  // at the trained offset in the cycle its first beat leaves the capture FIFO.
  localparam int MARK_BITS = 5;   // valid, acknowledge, train, discard, burst
  logic [MARK_BITS-1:0] marks [TAPS];
  logic [MARK_BITS-1:0] new_mark, new_mark_q, tap_mark;

  // The marker is registered once before the delay line to keep the
  // command choice short; the trained offset absorbs the extra cycle.
  always_comb begin
    new_mark = '0;
    if (issue_head_rw && (!head_write || head_burst))
      new_mark = {1'b1, head_write, head_train, queue_discard[head], head_burst};
  end

  always_ff @(posedge clk_sdr)
    new_mark_q <= rst ? '0 : new_mark;

  always_ff @(posedge clk_sdr) begin
    if (rst) begin
      for (int i = 0; i < TAPS; i++) marks[i] <= '0;
    end else begin
      marks[0] <= (flush && !new_mark_q[2]) ? '0 : new_mark_q;
      for (int i = 1; i < TAPS; i++)
        marks[i] <= (flush && !marks[i-1][2]) ? '0 : marks[i-1];
    end
  end

  assign tap_mark = marks[offset];

  logic        beat_active, beat_train, beat_discard, beat_burst;
  logic [2:0]  beat_index;
  logic [31:0] low_word;
  logic        train_mismatch;
  logic        train_read_done, train_write_done;
  logic        overflow;
  logic        take_beat;
  logic [2:0]  take_index;
  logic        take_train, take_discard, take_burst;

  // a new burst starts at the tap, or the current one continues
  always_comb begin
    take_beat    = 1'b0;
    take_index   = beat_index + 1'b1;
    take_train   = beat_train;
    take_discard = beat_discard;
    take_burst   = beat_burst;
    if (tap_mark[4] && !tap_mark[3]) begin
      take_beat    = 1'b1;
      take_index   = 3'd0;
      take_train   = tap_mark[2];
      take_discard = tap_mark[1];
      take_burst   = tap_mark[0];
    end else if (beat_active) begin
      take_beat = 1'b1;
    end
  end

  always_ff @(posedge clk_sdr) begin
    if (rst) begin
      beat_active      <= 1'b0;
      beat_index       <= '0;
      ret_valid        <= 1'b0;
      train_read_done  <= 1'b0;
      train_write_done <= 1'b0;
      overflow         <= 1'b0;
    end else begin
      ret_valid        <= 1'b0;
      train_read_done  <= 1'b0;
      train_write_done <= 1'b0;

      if (take_beat) begin
        beat_active  <= take_index != 3'd7;
        beat_index   <= take_index;
        beat_train   <= take_train;
        beat_discard <= take_discard;
        beat_burst   <= take_burst;
      end else begin
        beat_active <= 1'b0;
      end

      // compare training beats, pair hub beats into 64-bit entries
      if (take_beat && take_train) begin
        if (capture_data != pattern_word({take_burst, take_index}))
          train_mismatch <= 1'b1;
        if (take_index == 3'd7 && take_burst)
          train_read_done <= 1'b1;
      end else if (take_beat && !take_discard && !flush) begin
        if (!take_index[0]) begin
          low_word <= capture_data;
        end else begin
          ret_valid <= 1'b1;
          ret_data  <= {1'b0, capture_data, low_word};
        end
      end

      // write acknowledge
      if (tap_mark[4] && tap_mark[3]) begin
        if (tap_mark[2])
          train_write_done <= 1'b1;
        else if (!tap_mark[1] && !flush) begin
          ret_valid <= 1'b1;
          ret_data  <= {1'b1, 64'd0};
        end
      end

      if (ret_valid && !ret_ready && !ret_busy)
        overflow <= 1'b1;

      if (trainer_clear)
        train_mismatch <= 1'b0;

      if (flush && !beat_train)
        beat_active <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // training
  // ------------------------------------------------------------------


  always_comb
    for (int t = 0; t < 32; t++)
      accepted[t] = trim_pass[(t + 31) % 32] && trim_pass[t] && trim_pass[(t + 1) % 32];

  assign trainer_push  = (train_state == TRAIN_WRITE && !write_pending && queue_valid == 0 && !collecting) ||
                         (train_state == TRAIN_READ);
  assign trainer_write = (train_state == TRAIN_WRITE);
  assign trainer_clear = (train_state == TRAIN_READ) && good_reads == 0;

  // Requests from the hub are held while the trainer runs, and the trainer
  // pushes only into an empty queue so its lines never mix with hub lines.
  assign intake = (train_state == TRAIN_DONE);

  always_ff @(posedge clk_sdr) begin
    if (rst) begin
      train_state     <= TRAIN_IDLE;
      trained         <= 1'b0;
      train_failed    <= 1'b0;
      trim            <= '0;
      offset          <= 5'(OFFSET_LOW);
      trim_pass       <= '0;
      steps_left      <= '0;
      load_wanted     <= 1'b0;
      capture_restart <= 1'b0;
      attempts        <= '0;
      write_pending   <= 1'b0;
      sweeping        <= 1'b0;
      final_search    <= 1'b0;
    end else begin
      capture_restart <= 1'b0;

      case (train_state)
        TRAIN_IDLE, TRAIN_DONE:
          if (init_state != INIT_DONE || collecting) begin
            train_state <= train_state;
          end else if (train_state == TRAIN_IDLE || train_start) begin
            train_state  <= TRAIN_LOAD;
            trained      <= 1'b0;
            train_failed <= 1'b0;
            attempts     <= '0;
            load_wanted  <= 1'b1;
          end else if (trim_set) begin
            train_state  <= TRAIN_STEP;
            trained      <= 1'b0;
            train_failed <= 1'b0;
            sweeping     <= 1'b0;
            final_search <= 1'b1;
            steps_left   <= trim_value - trim;
            trim_target  <= trim_value;
          end

        // return the trim to the PLL's static phase, then write the pattern
        TRAIN_LOAD:
          if (phase_done) begin
            trim          <= '0;
            trim_pass     <= '0;
            train_state   <= TRAIN_WRITE;
            write_pending <= 1'b0;
          end

        TRAIN_WRITE:
          if (trainer_push) begin
            write_pending <= 1'b1;
          end else if (train_write_done) begin
            write_pending <= 1'b0;
            sweeping      <= 1'b1;
            final_search  <= 1'b0;
            train_state   <= TRAIN_RESTART;
          end

        TRAIN_STEP:
          if (steps_left == 0) begin
            trim        <= trim_target;
            train_state <= TRAIN_RESTART;
          end

        TRAIN_RESTART: begin
          capture_restart <= 1'b1;
          settle_count    <= '0;
          offset          <= 5'(OFFSET_LOW);
          good_reads      <= '0;
          train_state     <= TRAIN_SETTLE;
        end

        TRAIN_SETTLE:
          if (settle_count != 5'd3)
            settle_count <= settle_count + 1'b1;
          else if (capture_running && queue_valid == 0)
            train_state <= TRAIN_READ;

        TRAIN_READ:
          train_state <= TRAIN_WAIT;

        TRAIN_WAIT:
          if (train_read_done) begin
            if (!train_mismatch && good_reads == 2'd1) begin
              // two clean reads at this offset
              good_reads <= '0;
              if (sweeping) begin
                trim_pass[trim] <= 1'b1;
                if (trim == 5'd31) begin
                  train_state <= TRAIN_CHOOSE;
                  scan_index  <= '0;
                  run_length  <= '0;
                  best_length <= '0;
                end else begin
                  trim_target <= trim + 1'b1;
                  steps_left  <= 5'd1;
                  train_state <= TRAIN_STEP;
                end
              end else begin
                trained     <= 1'b1;
                train_state <= TRAIN_DONE;
              end
            end else if (!train_mismatch) begin
              good_reads  <= good_reads + 1'b1;
              train_state <= TRAIN_READ;
            end else if (offset != 5'(OFFSET_HIGH)) begin
              offset      <= offset + 1'b1;
              good_reads  <= '0;
              train_state <= TRAIN_READ;
            end else if (sweeping) begin
              // no offset works at this trim
              good_reads <= '0;
              if (trim == 5'd31) begin
                train_state <= TRAIN_CHOOSE;
                scan_index  <= '0;
                run_length  <= '0;
                best_length <= '0;
              end else begin
                trim_target <= trim + 1'b1;
                steps_left  <= 5'd1;
                train_state <= TRAIN_STEP;
              end
            end else if (final_search && attempts != 2'(TRAIN_ATTEMPTS - 1) && trim_pass != 0) begin
              attempts    <= attempts + 1'b1;
              train_state <= TRAIN_RESTART;
            end else begin
              train_failed <= 1'b1;
              train_state  <= TRAIN_DONE;
            end
          end

        // Find the longest circular run of accepted trims and aim at its middle.
        TRAIN_CHOOSE:
          if (scan_index != 6'd63) begin
            scan_index <= scan_index + 1'b1;
            if (accepted[scan_index[4:0]]) begin
              if (run_length != 6'd32) begin
                run_length <= run_length + 1'b1;
                if (run_length + 1'b1 > best_length) begin
                  best_length <= run_length + 1'b1;
                  best_end    <= scan_index[4:0];
                end
              end
            end else begin
              run_length <= '0;
            end
          end else if (best_length == 0) begin
            train_failed <= 1'b1;
            train_state  <= TRAIN_DONE;
          end else begin
            sweeping     <= 1'b0;
            final_search <= 1'b1;
            trim_target  <= best_end - 5'(best_length[5:1]);
            steps_left   <= best_end - 5'(best_length[5:1]) - trim;
            train_state  <= TRAIN_STEP;
          end

        default:
          train_state <= TRAIN_IDLE;
      endcase

      if (phase_done && train_state != TRAIN_LOAD)
        steps_left <= steps_left - 1'b1;
      if (phase_done && load_wanted)
        load_wanted <= 1'b0;
    end
  end

  assign training = (train_state != TRAIN_IDLE) && (train_state != TRAIN_DONE);
  assign ready    = (init_state == INIT_DONE) && trained && !training;

  // Step the PLL phase one VCO octant at a time. PHASESEL must be steady
  // before PHASESTEP rises, and the PLL acts on the falling edge of
  // PHASESTEP or PHASELOADREG, so each pulse is held for two cycles.
  always_ff @(posedge clk_sdr) begin
    if (rst) begin
      phase_state   <= PHASE_IDLE;
      phase_request <= 1'b0;
      phase_step    <= 1'b0;
      phase_load    <= 1'b0;
      phase_done    <= 1'b0;
      phase_count   <= '0;
    end else begin
      phase_done <= 1'b0;
      case (phase_state)
        PHASE_IDLE:
          if (!phase_done && ((train_state == TRAIN_LOAD && load_wanted) ||
                              (train_state == TRAIN_STEP && steps_left != 0))) begin
            phase_request <= 1'b1;
            phase_state   <= PHASE_GRANT;
          end
        PHASE_GRANT:
          if (phase_grant) phase_state <= PHASE_SETUP;
        PHASE_SETUP: begin
          phase_step  <= !load_wanted;
          phase_load  <= load_wanted;
          phase_count <= '0;
          phase_state <= PHASE_PULSE;
        end
        PHASE_PULSE:
          if (phase_count == 6'd1) begin
            phase_step  <= 1'b0;
            phase_load  <= 1'b0;
            phase_count <= '0;
            phase_state <= PHASE_WAIT;
          end else begin
            phase_count <= phase_count + 1'b1;
          end
        default:
          if (phase_count == 6'(SETTLE - 1)) begin
            phase_request <= 1'b0;
            phase_done    <= 1'b1;
            phase_state   <= PHASE_IDLE;
          end else begin
            phase_count <= phase_count + 1'b1;
          end
      endcase
    end
  end

  assign phase_dir  = 1'b0;
  assign init_done  = (init_state == INIT_DONE);
  assign error      = protocol_error || overflow;

endmodule
