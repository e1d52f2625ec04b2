// Flag and pass-end frame builder
module frame_builder (
  input  logic        clk_core,
  input  logic        rst,
  input  logic        rst_next,

  // run start, flush and pass end
  input  logic        restart,
  input  logic        flush,
  input  logic        end_request,
  output logic        idle,
  output logic        pass_end_sent,

  input  logic [15:0] pass_number,
  input  logic [15:0] run_number,
  input  logic [12:0] tile_count,
  input  logic [31:0] edges_total,
  input  logic [31:0] records_total,
  input  logic [63:0] residual_total,

  // flag queue, whose entry kind is known from the head counts
  input  logic [9:0]  head_records,
  input  logic        head_marker,
  output logic        queue_read,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [64:0] queue_entry,
  /* verilator lint_on UNUSEDSIGNAL */

  // totals
  output logic        total_read,
  output logic [7:0]  total_read_bin,
  input  logic [31:0] total_read_data,

  // frame source of the transmit arbiter
  output logic        result_valid,
  input  logic        result_ready,
  output logic [31:0] result_data,
  output logic        result_last,
  output logic [2:0]  result_bytes
);

  localparam logic [7:0] OPCODE_FLAGS    = 8'h40;
  localparam logic [7:0] OPCODE_PASS_END = 8'h41;
  localparam int         FIFO_DEPTH      = 8;

  // ---------------------------------------------------------------------
  // Frame choice

  logic        active;
  logic        pass_end;
  logic        with_marker;
  logic [8:0]  last_word;
  logic [8:0]  marker_word;
  logic [8:0]  word;
  logic [7:0]  records;
  logic [15:0] sequence_number;
  logic        end_pending;
  logic        started;
  logic        frame_flags;
  logic        frame_records;
  logic        frame_marker;

  // close at a marker within 128 records, otherwise at 128 records
  assign frame_marker  = head_marker && head_records <= 10'd128;
  assign frame_records = head_records >= 10'd128 || frame_marker;
  assign frame_flags   = !end_pending && frame_records;

  logic [7:0] frame_records_next;
  assign frame_records_next = frame_marker ? 8'(head_records) : 8'd128;

  // ---------------------------------------------------------------------
  // Word issue, one word a cycle while the output FIFO has room

  logic       issue;
  logic       issue_entry_high;
  logic       issue_bin;
  logic [3:0] fifo_count;
  logic       read_valid;
  logic [8:0] read_word;
  logic       read_last;
  logic       stage_valid;
  logic [8:0] stage_word;
  logic       stage_header;
  logic       stage_last;
  logic       fifo_push;
  logic       fifo_pop;

  // A frame already offered to the arbiter is completed, because the arbiter
  // takes nothing else until its last word once it has the first. A frame
  // not yet offered is dropped.
  logic flush_drop;
  assign flush_drop = flush && !started && fifo_count == '0;

  assign issue = active && (fifo_count + 4'(read_valid) + 4'(stage_valid) < 4'(FIFO_DEPTH)) &&
                 !flush_drop;
  assign issue_entry_high = !pass_end && word >= 9'd4 && !word[0];
  assign issue_bin        = pass_end && word >= 9'd8;
  assign queue_read       = issue && issue_entry_high;
  assign total_read       = issue && issue_bin;
  assign total_read_bin   = 8'(word - 9'd8);

  always_ff @(posedge clk_core) begin
    if (rst) begin
      active          <= 1'b0;
      end_pending     <= 1'b0;
      sequence_number <= '0;
      read_valid      <= 1'b0;
      stage_valid     <= 1'b0;
      last_word       <= '1;
    end else begin
      // memory data follow an issue by two cycles
      read_valid  <= issue;
      read_word   <= word;
      read_last   <= word == last_word;
      stage_valid <= read_valid;
      stage_word   <= read_word;
      stage_header <= read_word < 9'd8;
      stage_last   <= read_last;

      if (restart)
        sequence_number <= '0;
      if (end_request)
        end_pending <= 1'b1;

      // The word pipeline reads the registers of its frame, so a new frame
      // waits until the pipeline is empty. The first word and the counts are
      // loaded in every cycle that could start a frame, so that only active
      // and pass_end wait for the choice.
      if (!active) begin
        word <= '0;
        if (!read_valid && !stage_valid) begin
          with_marker <= frame_marker;
          records     <= frame_records_next;
        end
        if (!read_valid && !stage_valid && !flush) begin
          if (end_pending || end_request) begin
            active    <= 1'b1;
            pass_end  <= 1'b1;
            last_word <= 9'd263;
          end else if (frame_flags) begin
            active   <= 1'b1;
            pass_end <= 1'b0;
          end
        end
      end else if (flush_drop) begin
        active <= 1'b0;
      end else if (issue) begin
        word <= word + 1'b1;
        if (word == last_word) begin
          active <= 1'b0;
          if (pass_end)
            end_pending <= 1'b0;
          else
            sequence_number <= sequence_number + 1'b1;
        end
      end

      // Size a FLAGS frame in its first cycle, from its registered counts.
      // The last word left from the previous frame (or reset) is never word
      // 0, so the first word is not taken for the last.
      if (active && !pass_end) begin
        last_word   <= 9'd3 + {records, 1'b0} + (with_marker ? 9'd2 : 9'd0);
        marker_word <= 9'd4 + {records, 1'b0};
      end

      // the marker of the last tile calls for the pass-end frame
      if (stage_valid && !pass_end && with_marker && stage_word == marker_word &&
          queue_entry[63:32] == 32'(tile_count) - 1'b1)
        end_pending <= 1'b1;

      if (flush)
        end_pending <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------
  // Word formation

  logic [31:0] stage_data;
  logic [15:0] body_length;

  // The body length follows the registered counts like the size, and the
  // header words are told from the rest by a flag of the read stage.
  always_ff @(posedge clk_core)
    if (active)
      body_length <= pass_end ? 16'd1048 : 16'd8 + 16'({records, 3'b000}) + (with_marker ? 16'd8 : 16'd0);

  always_comb begin
    stage_data = '0;
    if (pass_end)
      if (stage_header)
        case (stage_word[2:0])
          3'd0:    stage_data = {8'h01, OPCODE_PASS_END, sequence_number};
          3'd1:    stage_data = {body_length, 16'h0000};
          3'd2:    stage_data = {pass_number, run_number};
          3'd3:    stage_data = 32'(tile_count);
          3'd4:    stage_data = edges_total;
          3'd5:    stage_data = records_total;
          3'd6:    stage_data = residual_total[63:32];
          default: stage_data = residual_total[31:0];
        endcase
      else
        stage_data = total_read_data;
    else
      if (stage_header && !stage_word[2])
        case (stage_word[1:0])
          2'd0:    stage_data = {8'h01, OPCODE_FLAGS, sequence_number};
          2'd1:    stage_data = {body_length, 16'h0000};
          2'd2:    stage_data = {pass_number, run_number};
          default: stage_data = {8'h00, records, 7'd0, with_marker, 8'h00};
        endcase
      else
        stage_data = stage_word[0] ? queue_entry[31:0] : queue_entry[63:32];
  end

  // ---------------------------------------------------------------------
  // Output FIFO

  logic [33:0] fifo [FIFO_DEPTH];
  logic [2:0]  fifo_read, fifo_write;

  assign fifo_push = stage_valid && !flush_drop;
  assign fifo_pop  = result_valid && result_ready;

  always_ff @(posedge clk_core) begin
    if (rst || flush_drop) begin
      fifo_count <= '0;
      fifo_read  <= '0;
      fifo_write <= '0;
    end else begin
      if (fifo_push) begin
        fifo[fifo_write] <= {pass_end, stage_last, stage_data};
        fifo_write <= fifo_write + 1'b1;
      end
      if (fifo_pop)
        fifo_read <= fifo_read + 1'b1;
      fifo_count <= fifo_count + 4'(fifo_push) - 4'(fifo_pop);
    end
  end

  // Load the head word and valid from the next pointers, so that the frame
  // leaves from registers. A word pushed into the slot that becomes the head
  // is taken from the push, since the memory holds it only after the edge.
  logic [2:0]  read_next;
  logic [3:0]  count_next;
  logic [33:0] head_next;
  logic [33:0] head;

  /* verilator lint_off PROCASSINIT */
  logic valid_q = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_comb begin
    read_next  = fifo_read + 3'(fifo_pop);
    count_next = fifo_count + 4'(fifo_push) - 4'(fifo_pop);
    if (rst || flush_drop) begin
      read_next  = '0;
      count_next = '0;
    end
    if (fifo_push && fifo_write == read_next)
      head_next = {pass_end, stage_last, stage_data};
    else
      head_next = fifo[read_next];
  end

  always_ff @(posedge clk_core) begin
    if (rst_next)
      valid_q <= 1'b0;
    else
      valid_q <= count_next != '0;
    head <= head_next;
  end

  assign result_valid = valid_q;
  assign result_data  = head[31:0];
  assign result_last  = head[32];
  assign result_bytes = 3'd4;

`ifdef SIMULATION
  // check the registered head against the FIFO it was loaded from
  always_ff @(posedge clk_core)
    if (result_valid !== (fifo_count != '0 && !rst) || (result_valid && head !== fifo[fifo_read]))
      $fatal(1, "%m: registered head differs from the FIFO");
`endif

  // track whether the arbiter holds a partial frame
  always_ff @(posedge clk_core) begin
    if (rst) begin
      started       <= 1'b0;
      pass_end_sent <= 1'b0;
    end else begin
      pass_end_sent <= 1'b0;
      if (fifo_pop) begin
        started <= !result_last;
        if (result_last && head[33])
          pass_end_sent <= 1'b1;
      end
    end
  end

  assign idle = !active && fifo_count == '0 && !read_valid && !stage_valid;

endmodule
