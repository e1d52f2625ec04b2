// Receive frame FIFO
module rx_frame_fifo #(
  parameter int ADDR_BITS = 10
) (
  // receive side
  input  logic        clk_rx,
  input  logic        rst_rx,
  input  logic        frame_start,
  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  input  logic        frame_end,
  input  logic        frame_good,
  input  logic        frame_filtered,

  // core side
  input  logic        clk_core,
  input  logic        rst_core,
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [31:0] rd_data,
  output logic        rd_last,
  output logic [2:0]  rd_bytes,
  output logic [10:0] rd_length,
  output logic [31:0] frames_bad,
  output logic [31:0] frames_overflowed
);

  localparam int DEPTH = 1 << ADDR_BITS;
  localparam int PTR   = ADDR_BITS + 1;

  function automatic logic [PTR-1:0] to_gray(input logic [PTR-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // Reduce each bit on its own to keep the conversion two LUTs deep
  function automatic logic [PTR-1:0] from_gray(input logic [PTR-1:0] value);
    logic [PTR-1:0] result;
    for (int i = 0; i < PTR; i++)
      result[i] = ^(value >> i);
    return result;
  endfunction

  function automatic logic [7:0] gray8(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] binary8(input logic [7:0] value);
    logic [7:0] result;
    for (int i = 0; i < 8; i++)
      result[i] = ^(value >> i);
    return result;
  endfunction

  function automatic logic [31:0] gray32(input logic [31:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [31:0] binary32(input logic [31:0] value);
    logic [31:0] result;
    for (int i = 0; i < 32; i++)
      result[i] = ^(value >> i);
    return result;
  endfunction

  logic [31:0] ram [DEPTH];

  // ---------------------------------------------------------------- receive side

  // Synchronize the clear request and the read pointer
  logic           clear_req;
  // Start the handshake registers low, as configuration leaves them
  /* verilator lint_off PROCASSINIT */
  logic [1:0]     clear_meta = 2'b00;
  logic           clear_ack = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [PTR-1:0] rd_gray;
  logic [PTR-1:0] rd_gray_meta;
  logic [PTR-1:0] rd_gray_sync;
  logic [PTR-1:0] rd_ptr_rx;

  always_ff @(posedge clk_rx) begin
    clear_meta   <= {clear_meta[0], clear_req};
    rd_gray_meta <= rd_gray;
    rd_gray_sync <= rd_gray_meta;
    rd_ptr_rx    <= from_gray(rd_gray_sync);
  end

  logic           clearing;
  logic [PTR-1:0] wr_ptr;
  logic [PTR-1:0] commit_ptr;
  logic [ADDR_BITS-1:0] desc_ptr;
  logic [PTR-1:0] used;
  logic           room;
  logic           frame_active;
  logic           overflow;
  logic [23:0]    pack;
  logic [1:0]     lane;
  logic [10:0]    length;
  logic [7:0]     committed;
  logic [7:0]     committed_gray;
  logic [31:0]    bad_count;
  logic [31:0]    bad_gray;
  logic           overflow_toggle;

  typedef enum logic [1:0] {RUN, FLUSH, DESCRIBE} close_t;
  close_t close_state;

  logic           ram_we;
  logic [ADDR_BITS-1:0] ram_waddr;
  logic [31:0]    ram_wdata;

  assign clearing = clear_meta[1] || clear_ack;
  assign used     = wr_ptr - rd_ptr_rx;

  // Register the room check with two words in hand, enough for the writes
  // that can land before it catches up
  always_ff @(posedge clk_rx)
    room <= used < PTR'(DEPTH - 2);

  // Write a full word, the partial last word or the descriptor
  always_comb begin
    ram_we    = 1'b0;
    ram_waddr = wr_ptr[ADDR_BITS-1:0];
    ram_wdata = {pack, byte_data};
    case (close_state)
      RUN: ram_we = byte_valid && frame_active && !overflow && room && lane == 2'd3;
      FLUSH: begin
        ram_we    = lane != 2'd0 && room;
        ram_wdata = {pack, 8'h00} << (5'd8 * (5'd3 - 5'(lane)));
      end
      default: begin
        ram_we    = 1'b1;
        ram_waddr = desc_ptr;
        ram_wdata = {21'd0, length};
      end
    endcase
  end

  always_ff @(posedge clk_rx)
    if (ram_we && !clearing)
      ram[ram_waddr] <= ram_wdata;

  always_ff @(posedge clk_rx) begin
    clear_ack <= clear_meta[1];

    // Clear everything on a core reset, keep committed frames on an rx reset
    if (clear_meta[1]) begin
      wr_ptr       <= '0;
      commit_ptr   <= '0;
      committed    <= 8'd0;
      bad_count    <= 32'd0;
      overflow_toggle <= 1'b0;
      frame_active <= 1'b0;
      close_state  <= RUN;
    end else if (rst_rx) begin
      wr_ptr       <= commit_ptr;
      frame_active <= 1'b0;
      close_state  <= RUN;
    end else begin
      case (close_state)
        RUN: begin
          // Reserve the descriptor word at the frame start
          if (frame_start && !clearing) begin
            frame_active <= 1'b1;
            overflow     <= !room;
            desc_ptr     <= wr_ptr[ADDR_BITS-1:0];
            if (room)
              wr_ptr <= wr_ptr + 1'b1;
            lane   <= 2'd0;
            length <= 11'd0;
          end else if (frame_active && byte_valid) begin
            pack   <= {pack[15:0], byte_data};
            lane   <= lane + 2'd1;
            length <= length + 11'd1;
            if (lane == 2'd3) begin
              if (room && !overflow)
                wr_ptr <= wr_ptr + 1'b1;
              else
                overflow <= 1'b1;
            end
          end

          // Commit a good frame, roll back anything else
          if (frame_active && frame_end) begin
            if (frame_good && !frame_filtered && !overflow) begin
              close_state <= FLUSH;
            end else begin
              frame_active <= 1'b0;
              wr_ptr       <= commit_ptr;
              if (!frame_filtered)
                bad_count <= bad_count + 32'd1;
              if (frame_good && !frame_filtered && overflow)
                overflow_toggle <= !overflow_toggle;
            end
          end
        end

        FLUSH: begin
          if (lane != 2'd0) begin
            if (room) begin
              wr_ptr      <= wr_ptr + 1'b1;
              close_state <= DESCRIBE;
            end else begin
              frame_active <= 1'b0;
              wr_ptr       <= commit_ptr;
              bad_count    <= bad_count + 32'd1;
              overflow_toggle <= !overflow_toggle;
              close_state  <= RUN;
            end
          end else begin
            close_state <= DESCRIBE;
          end
        end

        default: begin
          frame_active <= 1'b0;
          commit_ptr   <= wr_ptr;
          committed    <= committed + 8'd1;
          close_state  <= RUN;
        end
      endcase
    end
  end

  always_ff @(posedge clk_rx) begin
    committed_gray <= gray8(committed);
    bad_gray       <= gray32(bad_count);
  end

  // ------------------------------------------------------------------- core side

  // Synchronize the acknowledge, the commit count and the bad count
  logic [1:0]  ack_meta;
  logic [7:0]  committed_meta;
  logic [7:0]  committed_sync;
  logic [7:0]  committed_core;
  logic [31:0] bad_meta;
  logic [31:0] bad_sync;

  always_ff @(posedge clk_core) begin
    ack_meta       <= {ack_meta[0], clear_ack};
    committed_meta <= committed_gray;
    committed_sync <= committed_meta;
    committed_core <= binary8(committed_sync);
    bad_meta       <= bad_gray;
    bad_sync       <= bad_meta;
    frames_bad     <= binary32(bad_sync);
  end

  // Run the read side from its own copy of the core reset. The port reset
  // arrives a cycle ahead of the state it clears, so the registered valid
  // can be dropped in the first cycle of the reset.
  /* verilator lint_off PROCASSINIT */
  logic core_reset = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_core)
    core_reset <= rst_core;

  // Run the clear handshake in phases. A request is raised only after the
  // acknowledge has been seen low, because an acknowledge left high from
  // power-up or from an earlier clear, while RXC is stopped, must not be
  // taken for the answer to it. A request raised is held through the reset.
  typedef enum logic [1:0] {CLEAR_WAIT, CLEAR_REQUEST, CLEAR_RELEASE, CLEAR_DONE} clear_phase_t;
  /* verilator lint_off PROCASSINIT */
  clear_phase_t clear_phase = CLEAR_WAIT;
  /* verilator lint_on PROCASSINIT */
  clear_phase_t clear_phase_next;
  logic core_ready;
  logic core_ready_next;

  always_comb begin
    clear_phase_next = clear_phase;
    if (core_reset && clear_phase != CLEAR_REQUEST) begin
      if (ack_meta[1])
        clear_phase_next = CLEAR_WAIT;
      else
        clear_phase_next = CLEAR_REQUEST;
    end else if (!core_reset) begin
      case (clear_phase)
        CLEAR_WAIT:    if (!ack_meta[1]) clear_phase_next = CLEAR_REQUEST;
        CLEAR_REQUEST: if (ack_meta[1])  clear_phase_next = CLEAR_RELEASE;
        CLEAR_RELEASE: if (!ack_meta[1]) clear_phase_next = CLEAR_DONE;
        default: ;
      endcase
    end
  end

  assign core_ready      = clear_phase == CLEAR_DONE && !core_reset && !ack_meta[1];
  assign core_ready_next = clear_phase_next == CLEAR_DONE && !rst_core && !ack_meta[0];

  always_ff @(posedge clk_core) begin
    clear_phase <= clear_phase_next;
    clear_req   <= clear_phase_next == CLEAR_REQUEST;
  end

  // Count the good frames dropped for lack of room. They come at least a
  // minimum frame apart, so a toggle crosses each one. A clear resets the
  // toggle while this side holds the count at zero, so the reset is not counted.
  logic [2:0] overflow_meta;

  always_ff @(posedge clk_core) begin
    overflow_meta <= {overflow_meta[1:0], overflow_toggle};
    if (!core_ready)
      frames_overflowed <= 32'd0;
    else if (overflow_meta[2] != overflow_meta[1])
      frames_overflowed <= frames_overflowed + 32'd1;
  end

  // Issue reads: a descriptor, then the words it counts
  logic [PTR-1:0] rd_ptr;
  logic [7:0]     issued;
  logic [8:0]     words_left;
  logic           describing;
  logic           read_en;
  logic           read_tag;
  logic           pending;
  logic           pending_tag;
  logic [31:0]    ram_q;
  logic [2:0]     queue_count;
  logic           queue_room;

  assign queue_room = (queue_count + {2'd0, pending}) < 3'd4;

  always_comb begin
    read_en  = 1'b0;
    read_tag = 1'b0;
    if (core_ready && queue_room && !describing) begin
      if (words_left != 9'd0) begin
        read_en = 1'b1;
      end else if (issued != committed_core) begin
        read_en  = 1'b1;
        read_tag = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core)
    if (read_en)
      ram_q <= ram[rd_ptr[ADDR_BITS-1:0]];

  always_ff @(posedge clk_core) begin
    if (!core_ready) begin
      rd_ptr      <= '0;
      issued      <= 8'd0;
      words_left  <= 9'd0;
      describing  <= 1'b0;
      pending     <= 1'b0;
    end else begin
      pending     <= read_en;
      pending_tag <= read_tag;
      if (read_en) begin
        rd_ptr <= rd_ptr + 1'b1;
        if (read_tag) begin
          issued     <= issued + 8'd1;
          describing <= 1'b1;
        end else begin
          words_left <= words_left - 9'd1;
        end
      end
      if (pending && pending_tag) begin
        words_left <= 9'((ram_q[10:0] + 11'd3) >> 2);
        describing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core)
    rd_gray <= to_gray(rd_ptr);

  // Output queue of four words, descriptors tagged. The word on offer and
  // its flags are registered, each prepared for a pop and for a hold so that
  // rd_ready only picks between them. A word written into an empty slot at
  // the next head goes straight to the output register.
  logic [32:0] queue [4];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [32:0] front;
  logic        pop;
  logic        can_pop;
  logic [10:0] bytes_left;
  logic [32:0] written;
  logic [32:0] front_pop, front_hold;
  logic [10:0] bytes_pop;
  logic [2:0]  count_pop, count_hold;

  assign can_pop = core_ready && queue_count != 3'd0;
  assign pop     = can_pop && (front[32] || rd_ready);
  assign written = {pending_tag, ram_q};

  assign front_pop  = (pending && tail == head + 2'd1) ? written : queue[head + 2'd1];
  assign front_hold = (pending && tail == head) ? written : front;
  assign bytes_pop  = front[32] ? front[10:0] : bytes_left - 11'd4;
  assign count_pop  = queue_count + {2'd0, pending} - 3'd1;
  assign count_hold = queue_count + {2'd0, pending};

  always_ff @(posedge clk_core) begin
    if (!core_ready) begin
      head        <= 2'd0;
      queue_count <= 3'd0;
      bytes_left  <= 11'd0;
      rd_valid    <= 1'b0;
      rd_last     <= 1'b1;
      rd_bytes    <= 3'd0;
    end else if (pop) begin
      head        <= head + 2'd1;
      queue_count <= count_pop;
      bytes_left  <= bytes_pop;
      front       <= front_pop;
      rd_valid    <= core_ready_next && count_pop != 3'd0 && !front_pop[32];
      rd_last     <= bytes_pop <= 11'd4;
      rd_bytes    <= (bytes_pop >= 11'd4) ? 3'd4 : 3'(bytes_pop);
    end else begin
      queue_count <= count_hold;
      front       <= front_hold;
      rd_valid    <= core_ready_next && count_hold != 3'd0 && !front_hold[32];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_ready) begin
      tail      <= 2'd0;
      rd_length <= 11'd0;
    end else begin
      if (pending) begin
        queue[tail] <= written;
        tail        <= tail + 2'd1;
      end
      if (pop && front[32])
        rd_length <= front[10:0];
    end
  end

  assign rd_data = front[31:0];

endmodule
