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
  input  logic        rst_next,

  // request FIFO, read side
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [64:0] cmd_data,
  input  logic        cmd_busy,
  input  logic        return_cmd_busy,

  // return FIFO, write side
  output logic        ret_valid,
  input  logic        ret_ready,
  output logic [64:0] ret_data,
  input  logic        ret_busy,
  input  logic        return_ret_busy,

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

  // The return path takes flush from copies of its own, equal to the
  // command side's in every cycle, because the marker line and the beat
  // logic sit beside the data pads, far from the command queue.
  logic return_flush;
  assign return_flush = return_cmd_busy || return_ret_busy;

`ifdef SIMULATION
  always @(posedge clk_sdr)
    if (return_flush !== flush)
      $fatal(1, "%m: return-path flush %b differs from flush %b", return_flush, flush);
`endif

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
  localparam int TRAIN_IDLE    = 0;
  localparam int TRAIN_LOAD    = 1;
  localparam int TRAIN_WRITE   = 2;
  localparam int TRAIN_STEP    = 3;
  localparam int TRAIN_RESTART = 4;
  localparam int TRAIN_SETTLE  = 5;
  localparam int TRAIN_READ    = 6;
  localparam int TRAIN_WAIT    = 7;
  localparam int TRAIN_CHOOSE  = 8;
  localparam int TRAIN_SCAN    = 9;
  localparam int TRAIN_DONE    = 10;
  localparam int TRAIN_DRAIN   = 11;
  localparam int TRAIN_JUDGE   = 12;
  localparam int TRAIN_STATES  = 13;

  localparam logic [2:0] PHASE_IDLE  = 3'd0;
  localparam logic [2:0] PHASE_GRANT = 3'd1;
  localparam logic [2:0] PHASE_SETUP = 3'd2;
  localparam logic [2:0] PHASE_PULSE = 3'd3;
  localparam logic [2:0] PHASE_WAIT  = 3'd4;

  logic [TRAIN_STATES-1:0] train_state;
  logic        sweeping, final_search, trained;
  logic [4:0]  trim_target;
  logic [4:0]  steps_left;
  logic        load_wanted;
  logic [1:0]  good_reads;
  logic [1:0]  attempts;
  logic [5:0]  scan_index;
  logic [5:0]  run_length, best_length;
  logic [4:0]  best_end;
  logic [31:0] scan_bits;
  logic        drain_to_step;
  logic        quiet, quiet_q;
  logic [1:0]  settle_count;
  logic        steps_zero, scan_done, found, initialized, scanning;
  logic        verdict_pass, verdict_again, verdict_offset, verdict_no_fit, verdict_retry, verdict_fail;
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
  logic        queue_room;

  assign tail       = queue_valid[head] ? ~head : head;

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
  logic        trainer_push_q, trainer_write_q;
  logic        protocol_error;

  // A line taken from the request FIFO enters the queue one cycle later,
  // from registers, and no command is taken while it waits.
  logic        hub_push, hub_push_write, hub_push_slot;
  logic [19:0] hub_push_line;

  // The beats of a write line wait while the slot they fill still sends an
  // earlier line's data. A line already being collected is finished while
  // the trainer runs, because the trainer waits for it.
  logic [1:0]  slot_sending;
  logic        fill_busy;

  assign fill_busy = slot_sending[fill_slot];

  // The intake reads a flush register of its own, one cycle behind flush,
  // because flush reaches most of the controller and is placed among its
  // loads, away from the intake. A command taken in the first cycle of a
  // flush is dropped with the rest, since flush takes priority below.
  logic intake_flush;

  always_ff @(posedge clk_sdr)
    intake_flush <= flush;

  // Gate cmd_ready with a reset copy of its own, loaded from the reset's
  // next value, so that it equals rst in every cycle and the reset net does
  // not pass through to the command slice.
  logic intake_reset;

  reset_copy #(.COPY(29)) ready_reset (.clk(clk_sdr), .rst_in(rst_next), .rst_out(intake_reset));

`ifdef SIMULATION
  always @(posedge clk_sdr)
    if (intake_reset !== rst) $fatal(1, "%m: cmd_ready reset copy differs from rst");
`endif

  assign cmd_ready = !intake_reset && !intake_flush && (collecting ? !fill_busy : (intake && queue_room && !hub_push));

  always_ff @(posedge clk_sdr) begin
    hub_push <= 1'b0;
    if (rst || flush) begin
      collecting     <= 1'b0;
      protocol_error <= rst ? 1'b0 : protocol_error;
    end else if (cmd_valid && cmd_ready) begin
      if (collecting) begin
        if (cmd_data[64]) begin
          protocol_error <= 1'b1;
          collecting     <= 1'b0;
        end else begin
          if (fill_beat == 3'd7) begin
            collecting     <= 1'b0;
            hub_push       <= 1'b1;
            hub_push_write <= 1'b1;
            hub_push_line  <= fill_line;
            hub_push_slot  <= fill_slot;
          end
        end
      end else if (cmd_data[64] && cmd_data[20]) begin
        collecting <= 1'b1;
        fill_slot  <= tail;
        fill_line  <= cmd_data[19:0];
      end else if (cmd_data[64]) begin
        hub_push       <= 1'b1;
        hub_push_write <= 1'b0;
        hub_push_line  <= cmd_data[19:0];
        hub_push_slot  <= tail;
      end else begin
        protocol_error <= 1'b1;
      end
    end
  end

  // Enable the write buffer from the collecting terms of cmd_ready alone.
  // The intake terms of cmd_ready do not apply while a line is collected,
  // and kept out they no longer reach the distributed RAM's write enable.
  logic beat_write;

  assign beat_write = collecting && cmd_valid && !cmd_data[64] && !fill_busy && !intake_reset && !intake_flush;

  always_ff @(posedge clk_sdr)
    if (beat_write)
      write_buffer[{fill_slot, fill_beat}] <= cmd_data[63:0];

  // Hold the beat count at zero outside a line and count the buffer writes.
  // It is read only inside a line, and counted apart from the intake it
  // takes no reset from cmd_ready.
  always_ff @(posedge clk_sdr)
    if (!collecting)
      fill_beat <= '0;
    else if (beat_write)
      fill_beat <= fill_beat + 1'b1;

  // queue pushes, from the intake or from the trainer
  always_comb begin
    push       = 1'b0;
    push_write = hub_push_write;
    push_train = 1'b0;
    push_line  = hub_push_line;
    push_slot  = hub_push_slot;
    if (trainer_push_q) begin
      push       = 1'b1;
      push_write = trainer_write_q;
      push_train = 1'b1;
      push_line  = TRAINING_LINE;
      push_slot  = tail;
    end else if (hub_push && !flush) begin
      push = 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // bank state and timers
  // ------------------------------------------------------------------
  logic [3:0]       bank_open;
  logic [3:0][12:0] bank_row;
  logic [3:0][4:0]  wait_act, wait_pre, wait_rw;
  logic [4:0]  wait_rrd, wait_read, wait_write;

  logic        head_write, head_train;

  assign head_write = queue_write[head];
  assign head_train = queue_train[head];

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

  // An sdr reset after the first initialization finds rows open in the
  // SDRAM, so it skips the power-up wait and precharges at once to keep
  // within tRAS max. The flag has no reset because it must survive one, and
  // it loads only outside reset, so that a state the reset has not yet set
  // cannot skip the power-up wait.
  /* verilator lint_off PROCASSINIT */
  logic        powered = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_sdr)
    if (!rst && init_state == INIT_DONE)
      powered <= 1'b1;
  logic [$clog2(INIT_WAIT+1)-1:0] init_count;
  logic [3:0]  init_refreshes;

  // ------------------------------------------------------------------
  // scheduling flags
  // ------------------------------------------------------------------
  // A command is chosen only in phase 0 of a four-cycle round. Phase 1
  // applies it to the bank state and timers, phase 2 registers the state
  // of each bank and phase 3 the state of each queued line's bank, so the
  // choice in phase 0 reads registers only. A timer that reads 2 or less in
  // phase 2 is zero in phase 0. Four cycles fit the eight-beat bursts.
  logic [1:0]       phase;
  logic [3:0]       bank_act_ok, bank_act_idle, bank_pre_ok, bank_read_ok, bank_write_ok;
  logic [3:0]       bank_row_match [2];
  logic             all_act_ok, all_pre_ok, any_open;
  logic [1:0]       slot_checked, slot_ready;
  logic             head_rw_ok, head_pre_ok, head_act_ok;
  logic             next_other, next_pre_ok, next_act_ok;
  logic [12:0]      slot_row [2];
  logic [1:0]       slot_bank [2];
  logic [4:0]       slot_column [2];
  logic [3:0]       head_bank_select, next_bank_select;
  logic [1:0]       head_bank, next_bank;
  logic             head_open, head_hit, next_open, next_hit;

  logic [12:0] queue_row [2];
  logic [1:0]  queue_bank [2];
  logic [4:0]  queue_column [2];

  for (genvar q = 0; q < 2; q++) begin : queue_fields
    assign queue_row[q]    = queue_line[q][19:7];
    assign queue_bank[q]   = queue_line[q][6:5];
    assign queue_column[q] = queue_line[q][4:0];
  end

  assign head_bank = queue_bank[head];
  assign next_bank = queue_bank[~head];
  assign head_open = bank_open[head_bank];
  assign next_open = bank_open[next_bank];
  assign head_hit  = head_open && bank_row_match[head][head_bank];
  assign next_hit  = next_open && bank_row_match[~head][next_bank];

  function automatic logic soon(input logic [4:0] timer);
    soon = timer <= 5'd2;
  endfunction

  always_ff @(posedge clk_sdr) begin
    if (rst) begin
      phase        <= '0;
      slot_checked <= '0;
      slot_ready   <= '0;
    end else begin
      phase <= phase + 1'b1;

      // phase 2: each bank, and each queued line against each open row
      if (phase == 2'd2) begin
        for (int b = 0; b < 4; b++) begin
          bank_act_ok[b]   <= soon(wait_act[b]) && soon(wait_rrd);
          bank_act_idle[b] <= soon(wait_act[b]);
          bank_pre_ok[b]   <= soon(wait_pre[b]);
          bank_read_ok[b]  <= soon(wait_rw[b]) && soon(wait_read);
          bank_write_ok[b] <= soon(wait_rw[b]) && soon(wait_write);
          for (int q = 0; q < 2; q++)
            bank_row_match[q][b] <= bank_row[b] == queue_row[q];
        end
      end

      // phase 3: all banks together, for refresh and initialization
      if (phase == 2'd3) begin
        all_act_ok <= &bank_act_idle;
        all_pre_ok <= &(~bank_open | bank_pre_ok);
        any_open   <= bank_open != '0;
      end

      // phase 3: the bank of each queued line, and the command that the
      // head line and the next line would each take in phase 0. The head
      // moves only on a pop, in phase 1, so the head read here is the head
      // of phase 0 (checked in simulation below).
      if (phase == 2'd3) begin
        for (int q = 0; q < 2; q++) begin
          slot_row[q]    <= queue_row[q];
          slot_bank[q]   <= queue_bank[q];
          slot_column[q] <= queue_column[q];
        end
        head_rw_ok       <= head_hit && (queue_write[head] ? bank_write_ok[head_bank]
                                                           : bank_read_ok[head_bank]);
        head_pre_ok      <= !head_hit && head_open && bank_pre_ok[head_bank];
        head_act_ok      <= !head_open && bank_act_ok[head_bank];
        next_other       <= head_bank != next_bank && !next_hit;
        next_pre_ok      <= head_bank != next_bank && !next_hit && next_open && bank_pre_ok[next_bank];
        next_act_ok      <= head_bank != next_bank && !next_open && bank_act_ok[next_bank];
        head_bank_select <= 4'b0001 << head_bank;
        next_bank_select <= 4'b0001 << next_bank;
      end

      // A line counts only if it stayed in its slot since phase 2, because
      // a line pushed later was not compared.
      for (int q = 0; q < 2; q++) begin
        slot_checked[q] <= queue_valid[q] && (phase == 2'd2 || slot_checked[q]);
        slot_ready[q]   <= queue_valid[q] && ((phase == 2'd3) ? slot_checked[q] : slot_ready[q]);
      end
    end
  end

  // ------------------------------------------------------------------
  // command selection
  // ------------------------------------------------------------------
  // The choice is registered in phase 0, and the command is formed from it
  // and applied to the bank state in phase 1.
  logic [2:0]  command, command_q;
  logic [1:0]  command_bank, command_bank_q;
  logic [12:0] command_addr, command_addr_q;
  logic        command_all, command_all_q;
  logic        issue_head_rw;
  logic        head_ready, next_ready;
  logic        go_rw, go_pre, go_act, go_ref, go_mrs, go_all, go_next;
  logic        choose_rw, choose_pre, choose_act, choose_ref, choose_mrs, choose_all, choose_next;
  logic        chosen;
  logic [3:0]  bank_select;

  assign head_ready = slot_ready[head] && queue_valid[head];
  assign next_ready = slot_ready[~head] && queue_valid[~head];

  always_comb begin
    {go_rw, go_pre, go_act, go_ref, go_mrs, go_all, go_next} = '0;

    if (phase != 2'd0) begin
      go_rw = 1'b0;
    end else if (init_state != INIT_DONE) begin
      case (init_state)
        INIT_PRE: begin
          go_pre = 1'b1;
          go_all = 1'b1;
        end
        INIT_REFRESH:
          go_ref = all_act_ok;
        INIT_MODE:
          go_mrs = all_act_ok;
        default: ;
      endcase
    end else if (refresh_pending && !head_started) begin
      if (any_open) begin
        go_pre = all_pre_ok;
        go_all = 1'b1;
      end else begin
        go_ref = all_act_ok;
      end
    end else begin
      // Start no line that a FIFO reset is dropping. Its burst would leave
      // head_started set with the queue empty, which holds off refresh.
      // A row hit reads or writes, an open bank of another row
      // precharges and a closed bank activates (head_*_ok, phase 3).
      if (head_ready) begin
        go_rw  = head_rw_ok && (head_started || !flush);
        go_pre = head_pre_ok;
        go_act = head_act_ok;
      end

      // Open the next line's bank during the current line's bursts, when
      // it is another bank and not already on the line's row.
      if (!(go_rw || go_pre || go_act) && next_ready && head_ready && !refresh_pending &&
          next_other) begin
        go_next = 1'b1;
        go_pre  = next_pre_ok;
        go_act  = next_act_ok;
      end
    end
  end

  always_ff @(posedge clk_sdr)
    if (rst)
      {choose_rw, choose_pre, choose_act, choose_ref, choose_mrs, choose_all, choose_next} <= '0;
    else
      {choose_rw, choose_pre, choose_act, choose_ref, choose_mrs, choose_all, choose_next} <=
        {go_rw, go_pre, go_act, go_ref, go_mrs, go_all, go_next};

  // form the command in phase 1
  assign chosen        = choose_next ? ~head : head;
  assign bank_select   = choose_next ? next_bank_select : head_bank_select;
  assign issue_head_rw = choose_rw;

  always_comb begin
    command      = CMD_NOP;
    // Drive bank 0 outside bank commands. An empty slot holds no bank, and
    // the pins must never be unknown after reset.
    command_bank = (choose_rw || choose_act || (choose_pre && !choose_all)) ? slot_bank[chosen] : 2'd0;
    command_addr = '0;
    command_all  = choose_all;
    if (choose_rw) begin
      command      = head_write ? CMD_WRITE : CMD_READ;
      command_addr = {4'b0000, slot_column[head], head_burst, 3'b000};
    end else if (choose_pre) begin
      command = CMD_PRE;
    end else if (choose_act) begin
      command      = CMD_ACT;
      command_addr = slot_row[chosen];
    end else if (choose_ref) begin
      command = CMD_REF;
    end else if (choose_mrs) begin
      command      = CMD_MRS;
      command_addr = MODE_WORD;
    end
  end

  assign pop = issue_head_rw && head_burst;

`ifdef SIMULATION
  // The phase-3 candidates take the head of phase 0 from phase 3, which
  // holds because commands are chosen in phase 0 only, so a pop (the only
  // change of the head) falls in phase 1.
  always @(posedge clk_sdr)
    if (!rst && pop && phase != 2'd1)
      $fatal(1, "%m: pop in phase %0d moves the head between phase 3 and phase 0", phase);
`endif

  // Queue occupancy after this cycle's drops, pop and push. Room for a
  // new line is registered from it.
  logic [1:0] queue_valid_next;

  always_comb begin
    queue_valid_next = queue_valid;
    if (flush)
      for (int i = 0; i < 2; i++)
        if (!queue_train[i] && !(i == int'(head) && (head_started || issue_head_rw)))
          queue_valid_next[i] = 1'b0;
    if (pop)
      queue_valid_next[head] = 1'b0;
    if (push)
      queue_valid_next[push_slot] = 1'b1;
  end

  // ------------------------------------------------------------------
  // state update
  // ------------------------------------------------------------------
  always_ff @(posedge clk_sdr) begin
    if (rst) begin
      init_state      <= powered ? INIT_PRE : INIT_POWER;
      command_q       <= CMD_NOP;
      command_bank_q  <= '0;
      command_addr_q  <= '0;
      init_count      <= INIT_WAIT[$bits(init_count)-1:0];
      init_refreshes  <= '0;
      bank_open       <= '0;
      wait_rrd        <= '0;
      wait_read       <= '0;
      wait_write      <= '0;
      refresh_timer   <= REFRESH_INTERVAL[$bits(refresh_timer)-1:0];
      refresh_pending <= 1'b0;
      queue_valid     <= '0;
      queue_room      <= 1'b1;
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
          if (command_q == CMD_PRE) init_state <= INIT_REFRESH;
        INIT_REFRESH:
          if (command_q == CMD_REF) begin
            init_refreshes <= init_refreshes + 1'b1;
            if (init_refreshes == 4'(INIT_REFRESHES - 1))
              init_state <= INIT_MODE;
          end
        INIT_MODE:
          if (command_q == CMD_MRS) init_state <= INIT_SETTLE;
        INIT_SETTLE:
          if (phase == 2'd0 && all_act_ok) init_state <= INIT_DONE;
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

      // Apply the chosen command to the bank state. Each command loads its
      // timers with a constant. The constant is never below what the timer
      // still holds, because every command waits for the timers it depends
      // on (this needs tRC <= tRAS + tRP and tRAS - tRCD <= BURST - 1).
      if (choose_act) begin
        for (int b = 0; b < 4; b++)
          if (bank_select[b]) begin
            bank_open[b] <= 1'b1;
            bank_row[b]  <= slot_row[chosen];
            wait_rw[b]   <= WAIT_RCD;
            wait_pre[b]  <= WAIT_RAS;
            wait_act[b]  <= WAIT_RC;
          end
        wait_rrd <= WAIT_RRD;
      end
      if (choose_pre)
        for (int b = 0; b < 4; b++)
          if (choose_all || bank_select[b]) begin
            bank_open[b] <= 1'b0;
            wait_act[b]  <= WAIT_RP;
          end
      if (choose_rw) begin
        for (int b = 0; b < 4; b++)
          if (bank_select[b]) wait_pre[b] <= head_write ? WAIT_WRITE_PRE : WAIT_BURST;
        wait_read  <= WAIT_BURST;
        wait_write <= head_write ? WAIT_BURST : WAIT_TURN;
      end
      if (choose_ref) begin
        refresh_pending <= 1'b0;
        for (int b = 0; b < 4; b++) wait_act[b] <= WAIT_RFC;
      end
      if (choose_mrs)
        for (int b = 0; b < 4; b++) wait_act[b] <= WAIT_MRD;

      // Drop queued hub lines on a FIFO reset. A line whose first burst is
      // out is finished, so the bus sequence stays legal, but its data and
      // acknowledge are discarded.
      if (flush)
        for (int i = 0; i < 2; i++)
          if (queue_valid[i] && !queue_train[i]) begin
            if (i == int'(head) && (head_started || issue_head_rw))
              queue_discard[i] <= 1'b1;
          end

      // advance the head line
      if (issue_head_rw) begin
        head_started <= !head_burst;
        head_burst   <= !head_burst;
      end
      if (pop)
        head <= ~head;

      // take a new line
      queue_valid <= queue_valid_next;
      queue_room  <= !(&queue_valid_next);
      if (push) begin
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
      slot_sending <= '0;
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

      // slots whose data goes out in the next cycle
      for (int q = 0; q < 2; q++)
        slot_sending[q] <= (issue_head_rw && head_write && head == 1'(q)) ||
                           (start_write && issue_slot == 1'(q)) ||
                           (data_active && data_beat != 3'd7 && data_slot == 1'(q));
      issue_burst <= head_burst;
      issue_train <= head_train;
      sd_dqm  <= (init_state == INIT_DONE) ? 4'h0 : 4'hF;

      if (start_write) begin
        data_active <= 1'b1;
        data_beat   <= '0;
        next_beat   <= 3'd1;
        data_slot   <= issue_slot;
        data_burst  <= issue_burst;
        data_train  <= issue_train;
      end else if (data_active) begin
        data_beat <= data_beat + 1'b1;
        next_beat <= next_beat + 1'b1;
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
  // Each burst leaves a marker in a shift register, entering at the trained
  // offset and leaving at position 0 in the cycle its first beat leaves the
  // capture FIFO. Entering at the offset keeps a multiplexer off the output.
  localparam int MARK_BITS = 5;   // valid, acknowledge, train, discard, burst
  logic [MARK_BITS-1:0] marks [TAPS-1];
  logic [MARK_BITS-1:0] new_mark, new_mark_q, entry_mark, tap_mark;
  logic [TAPS-1:0]      offset_select;

  // The marker is registered once before the delay line to keep the
  // command choice short; the trained offset absorbs the extra cycle.
  always_comb begin
    new_mark = '0;
    if (issue_head_rw && (!head_write || head_burst))
      new_mark = {1'b1, head_write, head_train, queue_discard[head], head_burst};
  end

  always_ff @(posedge clk_sdr)
    new_mark_q <= rst ? '0 : new_mark;

  // Register the marker a second time for the line, and enter it one tap
  // lower, so that the offset and the cycle in which each marker leaves
  // stay as before. The command side and the line can be 50 rows apart, and
  // the route to every tap's entry logic took half the period.
  always_ff @(posedge clk_sdr)
    entry_mark <= (rst || (return_flush && !new_mark_q[2])) ? '0 : new_mark_q;

  always_ff @(posedge clk_sdr) begin
    if (rst) begin
      for (int i = 0; i < TAPS - 1; i++) marks[i] <= '0;
    end else begin
      for (int i = 0; i < TAPS - 1; i++) begin
        logic [MARK_BITS-1:0] entering;
        entering = (i == TAPS - 2) ? '0 : marks[(i + 1) % (TAPS - 1)];
        if (offset_select[i + 1] && entry_mark[4]) entering = entry_mark;
        marks[i] <= (return_flush && !entering[2]) ? '0 : entering;
      end
    end
  end

  assign tap_mark = marks[0];

`ifdef SIMULATION
  initial
    if (OFFSET_LOW < 1)
      $fatal(1, "%m: OFFSET_LOW %0d is below 1, the entry register takes one tap", OFFSET_LOW);
`endif

  // A new offset or phase is used only once no line is queued or in
  // flight, so that a marker never enters on top of an older one and no
  // read is captured across the change. The line reports its own markers
  // and the command side the one just handed to the entry register.
  logic marks_idle, entry_loaded;

  always_ff @(posedge clk_sdr) begin
    marks_idle <= !entry_mark[4];
    for (int i = 0; i < TAPS - 1; i++)
      if (marks[i][4]) marks_idle <= 1'b0;
  end

  always_ff @(posedge clk_sdr)
    entry_loaded <= new_mark_q[4];

  logic        beat_active, beat_train, beat_discard, beat_burst;
  logic [2:0]  beat_index;
  logic [31:0] low_word;
  logic        train_mismatch;
  logic        train_read_done, train_write_done;
  logic        overflow;
  logic        take_beat;
  logic [2:0]  take_index;
  logic        take_train, take_discard, take_burst;
  logic        check_valid, check_last, check_done;
  logic        hub_beat, hub_beat_high, hub_ack;
  logic [31:0] hub_word;
  logic [3:0]  check_bytes;

  assign quiet = queue_valid == 0 && !collecting && !hub_push && marks_idle && !entry_loaded &&
                 !new_mark_q[4] && !beat_active;

  // Nothing enters the queue while the trainer drains or settles, so a
  // quiet bus stays quiet and the flag may be a cycle late.
  always_ff @(posedge clk_sdr) begin
    quiet_q     <= quiet;
    initialized <= init_state == INIT_DONE;
  end
  logic [31:0] check_data, check_expected;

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
      check_valid      <= 1'b0;
      check_last       <= 1'b0;
      check_done       <= 1'b0;
      check_bytes      <= '0;
      hub_beat         <= 1'b0;
      hub_ack          <= 1'b0;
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

      // Compare training beats a cycle later, with the last one reported
      // together with its result.
      check_valid    <= take_beat && take_train;
      check_last     <= take_beat && take_train && take_index == 3'd7 && take_burst;
      check_data     <= capture_data;
      check_expected <= pattern_word({take_burst, take_index});
      for (int k = 0; k < 4; k++)
        check_bytes[k] <= check_valid && check_data[8*k +: 8] != check_expected[8*k +: 8];
      check_done <= check_last;
      if (check_bytes != 4'b0000)
        train_mismatch <= 1'b1;
      train_read_done <= check_done;

      // Pair hub beats into 64-bit entries, a cycle after they are taken.
      hub_beat      <= take_beat && !take_train && !take_discard && !return_flush;
      hub_beat_high <= take_index[0];
      hub_word      <= capture_data;
      hub_ack       <= tap_mark[4] && tap_mark[3] && !tap_mark[2] && !tap_mark[1] && !return_flush;
      if (hub_beat) begin
        if (!hub_beat_high) begin
          low_word <= hub_word;
        end else begin
          ret_valid <= 1'b1;
          ret_data  <= {1'b0, hub_word, low_word};
        end
      end

      // write acknowledge
      if (tap_mark[4] && tap_mark[3] && tap_mark[2])
        train_write_done <= 1'b1;
      if (hub_ack) begin
        ret_valid <= 1'b1;
        ret_data  <= {1'b1, 64'd0};
      end

      if (ret_valid && !ret_ready && !ret_busy)
        overflow <= 1'b1;

      if (trainer_clear)
        train_mismatch <= 1'b0;

      if (return_flush && !beat_train)
        beat_active <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // training
  // ------------------------------------------------------------------


  always_comb
    for (int t = 0; t < 32; t++)
      accepted[t] = trim_pass[(t + 31) % 32] && trim_pass[t] && trim_pass[(t + 1) % 32];

  assign trainer_push  = (train_state[TRAIN_WRITE] && !write_pending && queue_valid == 0 && !collecting &&
                          !hub_push) ||
                         train_state[TRAIN_READ];
  assign trainer_write = train_state[TRAIN_WRITE];

  // The trainer's line enters the queue a cycle after it is asked for. The
  // queue is empty and the intake closed, so nothing can come first.
  always_ff @(posedge clk_sdr) begin
    trainer_push_q  <= !rst && trainer_push;
    trainer_write_q <= trainer_write;
  end
  assign trainer_clear = train_state[TRAIN_READ] && good_reads == 0;

  // Requests from the hub are held while the trainer runs, and the trainer
  // pushes only into an empty queue so its lines never mix with hub lines.
  // The flag is registered, and falls with the pulse that leaves the done
  // state, so no request is taken after the trainer starts.
  always_ff @(posedge clk_sdr)
    intake <= !rst && train_state[TRAIN_DONE] && !train_start && !trim_set;

  // Register the trainer's compares. Each input changes many cycles before
  // the read result that the flags are used with.
  logic offset_last, trim_last, second_read, retry_allowed;

  always_ff @(posedge clk_sdr) begin
    offset_last   <= offset == 5'(OFFSET_HIGH);
    trim_last     <= trim == 5'd31;
    second_read   <= good_reads == 2'd1;
    retry_allowed <= final_search && attempts != 2'(TRAIN_ATTEMPTS - 1) && trim_pass != 0;
  end

  always_ff @(posedge clk_sdr) begin
    if (rst) begin
      train_state     <= TRAIN_STATES'(1) << TRAIN_IDLE;
      trained         <= 1'b0;
      train_failed    <= 1'b0;
      trim            <= '0;
      offset          <= 5'(OFFSET_LOW);
      offset_select   <= TAPS'(1) << OFFSET_LOW;
      trim_pass       <= '0;
      steps_left      <= '0;
      steps_zero      <= 1'b1;
      settle_count    <= '0;
      scanning        <= 1'b0;
      load_wanted     <= 1'b0;
      capture_restart <= 1'b0;
      attempts        <= '0;
      write_pending   <= 1'b0;
      sweeping        <= 1'b0;
      final_search    <= 1'b0;
    end else begin
      logic [TRAIN_STATES-1:0] next_state;

      capture_restart <= 1'b0;

      // Each state is one flip-flop. A step clears its own bit and sets
      // the next one.
      next_state = train_state;

      // A retrain or a trim change from service first lets every line
      // already taken finish, because a phase change corrupts reads in
      // flight.
      if (initialized && (train_state[TRAIN_IDLE] || (train_state[TRAIN_DONE] && train_start))) begin
        next_state[TRAIN_IDLE]  = 1'b0;
        next_state[TRAIN_DONE]  = 1'b0;
        next_state[TRAIN_LOAD]  = train_state[TRAIN_IDLE];
        next_state[TRAIN_DRAIN] = train_state[TRAIN_DONE];
        trained      <= 1'b0;
        train_failed <= 1'b0;
        attempts     <= '0;
        load_wanted  <= 1'b1;
      end else if (initialized && train_state[TRAIN_DONE] && trim_set) begin
        next_state[TRAIN_DONE]  = 1'b0;
        next_state[TRAIN_DRAIN] = 1'b1;
        trained      <= 1'b0;
        train_failed <= 1'b0;
        sweeping     <= 1'b0;
        final_search <= 1'b1;
        trim_target  <= trim_value;
      end

      if (train_state[TRAIN_DRAIN] && quiet_q) begin
        next_state[TRAIN_DRAIN] = 1'b0;
        if (drain_to_step)
          next_state[TRAIN_STEP] = 1'b1;
        else
          next_state[TRAIN_LOAD] = 1'b1;
        steps_left <= trim_target - trim;
        steps_zero <= trim_target == trim;
      end

      // return the trim to the PLL's static phase, then write the pattern
      if (train_state[TRAIN_LOAD] && phase_done) begin
        next_state[TRAIN_LOAD]  = 1'b0;
        next_state[TRAIN_WRITE] = 1'b1;
        trim          <= '0;
        trim_pass     <= '0;
        write_pending <= 1'b0;
      end

      if (train_state[TRAIN_WRITE]) begin
        if (trainer_push) begin
          write_pending <= 1'b1;
        end else if (train_write_done) begin
          next_state[TRAIN_WRITE]   = 1'b0;
          next_state[TRAIN_RESTART] = 1'b1;
          write_pending <= 1'b0;
          sweeping      <= 1'b1;
          final_search  <= 1'b0;
        end
      end

      if (train_state[TRAIN_STEP] && steps_zero) begin
        next_state[TRAIN_STEP]    = 1'b0;
        next_state[TRAIN_RESTART] = 1'b1;
        trim <= trim_target;
      end

      if (train_state[TRAIN_RESTART]) begin
        next_state[TRAIN_RESTART] = 1'b0;
        next_state[TRAIN_SETTLE]  = 1'b1;
        capture_restart <= 1'b1;
        offset          <= 5'(OFFSET_LOW);
        offset_select   <= TAPS'(1) << OFFSET_LOW;
        good_reads      <= '0;
      end

      if (train_state[TRAIN_SETTLE] && settle_count == 2'd0 && capture_running && quiet_q) begin
        next_state[TRAIN_SETTLE] = 1'b0;
        next_state[TRAIN_READ]   = 1'b1;
      end

      if (train_state[TRAIN_READ]) begin
        next_state[TRAIN_READ] = 1'b0;
        next_state[TRAIN_WAIT] = 1'b1;
      end

      // Judge a training read in the cycle after its result, from
      // registered verdicts.
      if (train_state[TRAIN_WAIT] && train_read_done) begin
        next_state[TRAIN_WAIT]  = 1'b0;
        next_state[TRAIN_JUDGE] = 1'b1;
        verdict_pass   <= !train_mismatch && second_read;
        verdict_again  <= !train_mismatch && !second_read;
        verdict_offset <= train_mismatch && !offset_last;
        verdict_no_fit <= train_mismatch && offset_last && sweeping;
        verdict_retry  <= train_mismatch && offset_last && !sweeping && retry_allowed;
        verdict_fail   <= train_mismatch && offset_last && !sweeping && !retry_allowed;
      end

      if (train_state[TRAIN_JUDGE]) begin
        next_state[TRAIN_JUDGE] = 1'b0;

        // two clean reads at this offset, or no offset works at this trim
        if (verdict_pass || verdict_offset || verdict_no_fit)
          good_reads <= '0;
        if (verdict_pass && sweeping)
          trim_pass[trim] <= 1'b1;
        if ((verdict_pass && sweeping) || verdict_no_fit) begin
          if (trim_last) begin
            next_state[TRAIN_CHOOSE] = 1'b1;
          end else begin
            next_state[TRAIN_STEP] = 1'b1;
            trim_target <= trim + 1'b1;
            steps_left  <= 5'd1;
            steps_zero  <= 1'b0;
          end
        end
        if (verdict_pass && !sweeping) begin
          next_state[TRAIN_DONE] = 1'b1;
          trained <= 1'b1;
        end

        // read again at this offset, or at the next one
        if (verdict_again) begin
          next_state[TRAIN_READ] = 1'b1;
          good_reads <= good_reads + 1'b1;
        end
        if (verdict_offset) begin
          next_state[TRAIN_READ] = 1'b1;
          offset        <= offset + 1'b1;
          offset_select <= offset_select << 1;
        end

        // the final search failed
        if (verdict_retry) begin
          next_state[TRAIN_RESTART] = 1'b1;
          attempts <= attempts + 1'b1;
        end
        if (verdict_fail) begin
          next_state[TRAIN_DONE] = 1'b1;
          train_failed <= 1'b1;
        end
      end

      // Find the longest circular run of accepted trims and aim at its
      // middle. The accepted map is copied into a ring that rotates by one
      // trim a step.
      if (train_state[TRAIN_CHOOSE]) begin
        next_state[TRAIN_CHOOSE] = 1'b0;
        next_state[TRAIN_SCAN]   = 1'b1;
        scan_bits   <= accepted;
        scan_index  <= '0;
        scan_done   <= 1'b0;
        found       <= 1'b0;
        run_length  <= '0;
        best_length <= '0;
      end

      if (train_state[TRAIN_SCAN]) begin
        if (!scan_done) begin
          scan_index <= scan_index + 1'b1;
          scan_done  <= scan_index == 6'd62;
        end else if (!found) begin
          next_state[TRAIN_SCAN] = 1'b0;
          next_state[TRAIN_DONE] = 1'b1;
          train_failed <= 1'b1;
        end else begin
          next_state[TRAIN_SCAN]  = 1'b0;
          next_state[TRAIN_DRAIN] = 1'b1;
          sweeping     <= 1'b0;
          final_search <= 1'b1;
          trim_target  <= best_end - 5'(best_length[5:1]);
        end
      end

      train_state <= next_state;

      // A drain started from the done state steps the trim for a trim
      // change and reloads it for a retrain. The scan always ends in a step.
      if (train_state[TRAIN_IDLE] || train_state[TRAIN_DONE])
        drain_to_step <= !train_start;
      else if (train_state[TRAIN_SCAN])
        drain_to_step <= 1'b1;

      // the scan runs from the cycle after the choose step until done
      scanning <= train_state[TRAIN_CHOOSE] || (scanning && scan_index != 6'd62);

      // count three cycles after a restart before looking at the FIFO
      if (train_state[TRAIN_RESTART])
        settle_count <= 2'd3;
      else if (settle_count != 2'd0)
        settle_count <= settle_count - 1'b1;

      // One step of the scan. The ring holds 32 trims, so a run never
      // grows past 32.
      if (scanning) begin
        scan_bits <= {scan_bits[0], scan_bits[31:1]};
        if (!scan_bits[0])
          run_length <= '0;
        else if (!run_length[5])
          run_length <= run_length + 1'b1;
        if (scan_bits[0] && !run_length[5] && run_length >= best_length) begin
          found       <= 1'b1;
          best_length <= run_length + 1'b1;
          best_end    <= scan_index[4:0];
        end
      end

      if (phase_done && !train_state[TRAIN_LOAD]) begin
        steps_left <= steps_left - 1'b1;
        steps_zero <= steps_left == 5'd1;
      end
      if (phase_done && load_wanted)
        load_wanted <= 1'b0;
    end
  end

  // Register the status outputs a cycle behind the state. The hub and the
  // control unit read ready through synchronizers.
  logic training_now;

  assign training_now = !train_state[TRAIN_IDLE] && !train_state[TRAIN_DONE];

  always_ff @(posedge clk_sdr) begin
    if (rst) begin
      training <= 1'b0;
      ready    <= 1'b0;
      error    <= 1'b0;
    end else begin
      training <= training_now;
      ready    <= (init_state == INIT_DONE) && trained && !training_now;
      error    <= protocol_error || overflow;
    end
  end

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
          if (!phase_done && ((train_state[TRAIN_LOAD] && load_wanted) ||
                              (train_state[TRAIN_STEP] && !steps_zero))) begin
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

endmodule
