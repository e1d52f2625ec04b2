// Feature block loader
module feature_loader #(
  parameter int CREDIT_LINES = 8
) (
  input  logic        clk_core,
  input  logic        rst,

  // command
  input  logic        start,
  input  logic [20:0] start_line,
  input  logic        start_copy,
  input  logic        abandon,
  input  logic        abandon_next,
  input  logic        request_enable,
  output logic        busy,
  output logic        loaded,
  output logic        quiet,
  output logic        requesting,
  output logic [10:0] lines_requested,

  // one vector fetched again into a running copy
  input  logic        refetch_valid,
  input  logic [20:0] refetch_line,
  input  logic        refetch_copy,
  output logic        refetch_done,

  // hub client
  output logic        hub_req_valid,
  input  logic        hub_req_ready,
  output logic [20:0] hub_req_line,
  input  logic        hub_rd_valid,
  input  logic [63:0] hub_rd_data,
  input  logic [20:0] hub_rd_line,
  input  logic [2:0]  hub_rd_beat,
  output logic        hub_rd_credit,
  input  logic        hub_abort,

  // buffer side write port
  output logic        load_valid,
  input  logic        load_ready,
  output logic        load_copy,
  output logic [9:0]  load_vector,
  output logic [2:0]  load_word,
  output logic [63:0] load_data
);

  localparam int DEPTH       = 8 * CREDIT_LINES;
  localparam int BLOCK_LINES = 1024;
  localparam int SETTLE      = 3;

  logic        active;
  logic        copy;
  logic [20:0] next_line;
  logic [10:0] lines_done;
  logic [$clog2(CREDIT_LINES*2+1)-1:0] outstanding;
  logic [1:0]  settle_count;
  logic        settling;

  logic        buffer_pop;
  logic        line_arrived;
  logic        line_written;
  logic [63:0] buffer_head;
  logic [2:0]  word_count;
  logic        buffer_empty;
  logic [9:0]  vector_head;
  logic        head_refetch;
  logic        head_ready;
  logic        refetch_pending;
  logic        refetch_requested;
  logic        refetch_arrived;
  logic [20:0] refetch_line_held;
  logic        refetch_copy_held;
  logic        pick_refetch;
  logic        beat_valid;
  logic [2:0]  beat_index;
  logic [63:0] beat_data;
  logic        line_start;
  logic [20:0] line_address;
  logic        line_is_refetch;
  logic        head_valid;
  logic        head_taken;
  logic        out_refetch;
  logic        out_written;
  logic        out_dropped;

  // Request lines in order, from registers. A request stays up until the
  // hub takes it, even if request_enable or requesting falls or a flush
  // begins, because the hub may already hold it as an offer. The take is
  // registered before it moves the line on, so that the hub's ready only
  // reaches flip-flops here, and the next request shows two cycles after a
  // take.
  logic request_taken;
  logic taken_q;
  logic request_refetch;

  // A refetch goes ahead of the next block line and ignores request_enable,
  // because the user loader's pacing waits for tiles that wait for the refetch.
  assign pick_refetch  = refetch_pending && !abandon;
  assign requesting    = active && !abandon && lines_requested != 11'(BLOCK_LINES);
  assign request_taken = hub_req_valid && hub_req_ready;
  assign line_arrived  = hub_rd_valid && hub_rd_beat == 3'd7;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      hub_req_valid <= 1'b0;
      taken_q       <= 1'b0;
    end else begin
      taken_q <= request_taken;
      if (hub_req_valid)
        hub_req_valid <= !hub_req_ready;
      else
        hub_req_valid <= (pick_refetch || (requesting && request_enable)) && !taken_q;
    end

    // hold the line and its kind while offered
    if (!hub_req_valid) begin
      request_refetch <= pick_refetch;
      hub_req_line    <= pick_refetch ? refetch_line_held : next_line;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      active          <= 1'b0;
      loaded          <= 1'b0;
      settling        <= 1'b0;
      settle_count    <= '0;
      lines_requested <= '0;
      lines_done      <= '0;
      outstanding     <= '0;
    end else begin
      if (start && !active) begin
        active          <= 1'b1;
        loaded          <= 1'b0;
        copy            <= start_copy;
        next_line       <= start_line;
        lines_requested <= '0;
        lines_done      <= '0;
      end

      if (taken_q && !request_refetch) begin
        next_line       <= next_line + 1'b1;
        lines_requested <= lines_requested + 1'b1;
      end

      // count lines in flight
      if (hub_abort)
        outstanding <= '0;
      else
        outstanding <= outstanding + ($bits(outstanding))'(taken_q)
                                   - ($bits(outstanding))'(line_arrived && outstanding != '0);

      if (out_written && !out_refetch)
        lines_done <= lines_done + 1'b1;

      // Hold loaded back a few cycles after the last word so that it is in the
      // bank before a tile that reads it can be released.
      if (active && !abandon && lines_done == 11'(BLOCK_LINES)) begin
        active       <= 1'b0;
        settling     <= 1'b1;
        settle_count <= 2'(SETTLE);
      end else if (settling) begin
        if (settle_count == '0) begin
          settling <= 1'b0;
          loaded   <= 1'b1;
        end else begin
          settle_count <= settle_count - 1'b1;
        end
      end

      if (abandon) begin
        active   <= 1'b0;
        settling <= 1'b0;
        loaded   <= 1'b0;
      end
    end
  end

  // Register each beat before the buffer, so that the line compare starts
  // from registers and a line's vector index is in its FIFO as soon as its
  // first beat is in the buffer.
  always_ff @(posedge clk_core) begin
    if (rst)
      beat_valid <= 1'b0;
    else
      beat_valid <= hub_rd_valid;
    beat_index   <= hub_rd_beat;
    beat_data    <= hub_rd_data;
    line_address <= hub_rd_line;
  end

  assign line_start = beat_valid && beat_index == 3'd0;
  assign line_is_refetch = refetch_requested && line_address == refetch_line_held;

  // Track the refetch line. It is told from block lines by its address,
  // since a refetch writes a copy in use and a load only a free copy, and
  // two copies never hold one block while a load runs.
  always_ff @(posedge clk_core) begin
    if (rst) begin
      refetch_pending   <= 1'b0;
      refetch_requested <= 1'b0;
      refetch_arrived   <= 1'b0;
      refetch_done      <= 1'b0;
    end else begin
      refetch_done <= 1'b0;

      if (refetch_valid) begin
        refetch_pending   <= 1'b1;
        refetch_line_held <= refetch_line;
        refetch_copy_held <= refetch_copy;
      end

      if (taken_q && request_refetch) begin
        refetch_pending   <= 1'b0;
        refetch_requested <= 1'b1;
        refetch_arrived   <= 1'b0;
      end

      if (line_start && line_is_refetch)
        refetch_arrived <= 1'b1;

      // report the refetch once written, or once dropped
      if ((out_written && out_refetch) || (line_written && head_refetch && !head_taken) ||
          (out_dropped && out_refetch)) begin
        refetch_requested <= 1'b0;
        refetch_done      <= 1'b1;
      end else if (hub_abort && refetch_requested && !refetch_arrived) begin
        refetch_requested <= 1'b0;
        refetch_done      <= 1'b1;
      end
      if (abandon && refetch_pending && !((hub_req_valid || taken_q) && request_refetch)) begin
        refetch_pending <= 1'b0;
        refetch_done    <= 1'b1;
      end
    end
  end

  // Buffer every beat, since the hub cannot be stalled. While abandoning, the
  // buffer drains without writing so that its credit still returns. The
  // vector index is kept once a line, so the buffer holds only the data of
  // each beat.
  /* verilator lint_off PINCONNECTEMPTY */
  sched_fifo #(.WIDTH(64), .DEPTH(DEPTH)) buffer (
    .clk_core  (clk_core),
    .rst       (rst),
    .clear     (1'b0),
    .push      (beat_valid),
    .push_data (beat_data),
    .pop       (buffer_pop),
    .head      (buffer_head),
    .empty     (buffer_empty),
    .count     ()
  );

  sched_fifo #(.WIDTH(11), .DEPTH(CREDIT_LINES)) vectors (
    .clk_core  (clk_core),
    .rst       (rst),
    .clear     (1'b0),
    .push      (line_start),
    .push_data ({line_is_refetch, line_address[9:0]}),
    .pop       (line_written),
    .head      ({head_refetch, vector_head}),
    .empty     (),
    .count     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Offer the head word from an output register, so that the word leaves the
  // scheduler from flip-flops. The register adds a cycle on the load stream,
  // which the credit of the buffer covers, and it moves on in the cycle that
  // the side takes its word, so the stream keeps one word a cycle. The
  // register is emptied as an abandon starts, so that no word reaches the
  // side while it lasts.
  assign head_ready = !buffer_empty;
  assign head_valid = head_ready && (active || head_refetch) && !abandon;
  assign head_taken = head_valid && (!load_valid || load_ready) && !abandon_next;
  assign buffer_pop = head_ready && (head_taken || (!active && !head_refetch) || abandon);

  always_ff @(posedge clk_core) begin
    if (rst || abandon_next)
      load_valid <= 1'b0;
    else if (!load_valid || load_ready)
      load_valid <= head_valid;
    if (!load_valid || load_ready) begin
      out_refetch <= head_refetch;
      load_copy   <= head_refetch ? refetch_copy_held : copy;
      load_vector <= vector_head;
      load_word   <= word_count;
      load_data   <= buffer_head;
    end
  end

  // The buffer returns its credit when a line leaves it, while the line
  // counts and the refetch report wait for the side to take the last word.
  // A refetch line that an abandon drains from the buffer or the register is
  // reported as its last word goes.
  assign line_written = buffer_pop && word_count == 3'd7;
  assign out_written  = load_valid && load_ready && load_word == 3'd7;
  assign out_dropped  = load_valid && !load_ready && load_word == 3'd7 && abandon_next;

  // Count the words of the line at the head. The hub delivers the eight
  // beats of a line in order and back to back, so the count stands in for
  // the beat index and keeps the block RAM output off the line-end logic.
  always_ff @(posedge clk_core)
    if (rst)
      word_count <= '0;
    else if (buffer_pop)
      word_count <= word_count + 1'b1;

  // return a line of credit as its last word leaves
  always_ff @(posedge clk_core)
    if (rst)
      hub_rd_credit <= 1'b0;
    else
      hub_rd_credit <= line_written;

  assign busy  = active || settling;
  assign quiet = outstanding == '0 && buffer_empty && !load_valid && !beat_valid && !hub_rd_credit &&
                 !refetch_pending && !hub_req_valid && !taken_q;

endmodule
