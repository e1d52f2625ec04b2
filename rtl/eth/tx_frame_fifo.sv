// Transmit frame FIFO
module tx_frame_fifo #(
  parameter int ADDR_BITS = 9
) (
  // core side
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [31:0] wr_data,
  input  logic        wr_last,
  input  logic [2:0]  wr_bytes,
  input  logic        wr_mark,
  output logic        mark_sent,

  // transmit side
  input  logic        clk_tx,
  input  logic        rst_tx,
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [31:0] rd_data,
  output logic        rd_last,
  output logic [2:0]  rd_bytes
);

  localparam int PTR = ADDR_BITS + 1;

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

  // Reset handshake: the core side requests the clear, the transmit side
  // reports its own reset as busy and acknowledges the request
  logic       clear_req;
  // Start the transmit side busy and not acknowledging, as in its reset, so
  // that a stale acknowledge cannot fall before busy is seen while clk_tx
  // starts
  /* verilator lint_off PROCASSINIT */
  logic       tx_busy = 1'b1;
  logic       tx_ack = 1'b0;
  logic       tx_pending = 1'b1;
  /* verilator lint_on PROCASSINIT */
  logic [1:0] busy_meta;
  logic [1:0] ack_meta;
  logic [1:0] req_meta;

  // Run each side from its own copy of its reset. The port reset arrives a
  // cycle ahead of the state it clears, so the registered ready and valid
  // can be dropped in the first cycle of the reset.
  /* verilator lint_off PROCASSINIT */
  logic core_reset = 1'b1;
  logic tx_reset = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_core)
    core_reset <= rst_core;

  always_ff @(posedge clk_tx)
    tx_reset <= rst_tx;

  // ------------------------------------------------------------------- core side

  logic [PTR-1:0] rd_gray;
  logic [PTR-1:0] rd_gray_meta;
  logic [PTR-1:0] rd_gray_sync;
  logic           mark_toggle;
  logic [2:0]     mark_meta;

  always_ff @(posedge clk_core) begin
    busy_meta    <= {busy_meta[0], tx_busy};
    ack_meta     <= {ack_meta[0], tx_ack};
    rd_gray_meta <= rd_gray;
    rd_gray_sync <= rd_gray_meta;
    mark_meta    <= {mark_meta[1:0], mark_toggle};
  end

  logic clear_next;

  assign clear_next = core_reset || busy_meta[1] || (clear_req && !ack_meta[1]);

  always_ff @(posedge clk_core)
    clear_req <= clear_next;

  logic [PTR-1:0] wr_ptr;
  logic [7:0]     committed;
  logic [7:0]     committed_gray;
  logic           in_frame;
  logic           discard;
  logic           mark_pending;
  logic           accept;
  logic           discard_hold;
  logic           write_en;
  logic [35:0]    write_word;

  assign discard_hold = core_reset ? 1'b0 : clear_req ? (discard || in_frame) : discard;
  assign accept = wr_valid && wr_ready;

  // Decide the next ready for both outcomes of this cycle's offer, with the
  // pointer and discard flag they leave, and pick one with wr_valid last
  logic           start_over;
  logic [PTR-1:0] base_ptr;
  logic [PTR-1:0] read_ptr_next;
  logic [PTR-1:0] used_hold, used_write;
  logic           room_hold, room_take;
  logic           core_ready_next;

  assign start_over      = core_reset || clear_req;
  assign base_ptr        = start_over ? '0 : wr_ptr;
  assign read_ptr_next   = from_gray(rd_gray_sync);
  assign used_hold       = base_ptr - read_ptr_next;
  assign used_write      = base_ptr + 1'b1 - read_ptr_next;
  assign core_ready_next = !rst_core && !clear_next && !ack_meta[0] && !busy_meta[0];

  always_comb begin
    room_hold = discard_hold || !used_hold[PTR-1];
    room_take = room_hold;
    if (wr_ready && !start_over) begin
      if (discard)
        room_take = !wr_last || !used_hold[PTR-1];
      else
        room_take = !used_write[PTR-1];
    end
  end

  always_ff @(posedge clk_core)
    wr_ready <= core_ready_next && (wr_valid ? room_take : room_hold);

  // Word, last, bytes minus one and mark
  assign write_en   = accept && !discard;
  assign write_word = {wr_mark, wr_last, 2'(wr_bytes - 3'd1), wr_data};

  always_ff @(posedge clk_core) begin
    mark_sent <= 1'b0;
    if (core_reset) begin
      wr_ptr       <= '0;
      committed    <= 8'd0;
      in_frame     <= 1'b0;
      discard      <= 1'b0;
      mark_pending <= 1'b0;
    end else if (clear_req) begin
      // Drop the rest of a frame cut by a transmit-side clear, and release
      // a reset request waiting for a frame that is now lost
      wr_ptr       <= '0;
      committed    <= 8'd0;
      in_frame     <= 1'b0;
      discard      <= discard || in_frame;
      mark_pending <= 1'b0;
      mark_sent    <= mark_pending;
    end else begin
      if (accept) begin
        in_frame <= !wr_last;
        if (discard) begin
          if (wr_last) begin
            discard   <= 1'b0;
            mark_sent <= wr_mark;
          end
        end else begin
          wr_ptr <= wr_ptr + 1'b1;
          if (wr_last) begin
            committed <= committed + 8'd1;
            if (wr_mark)
              mark_pending <= 1'b1;
          end
        end
      end
      if (mark_pending && mark_meta[2] != mark_meta[1]) begin
        mark_pending <= 1'b0;
        mark_sent    <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core)
    committed_gray <= gray8(committed);

  // --------------------------------------------------------------- transmit side

  logic [7:0] committed_meta;
  logic [7:0] committed_sync;
  logic [7:0] committed_tx;

  always_ff @(posedge clk_tx) begin
    req_meta       <= {req_meta[0], clear_req};
    committed_meta <= committed_gray;
    committed_sync <= committed_meta;
    committed_tx   <= binary8(committed_sync);
  end

  logic tx_pending_next;

  assign tx_pending_next = tx_reset || (tx_pending && !req_meta[1]);

  always_ff @(posedge clk_tx) begin
    tx_pending <= tx_pending_next;
    tx_busy    <= tx_reset || tx_pending;
    tx_ack     <= req_meta[1];
  end

  logic           tx_ready;
  logic [PTR-1:0] rd_ptr;
  logic [7:0]     done;
  logic           reading;
  logic           inflight;
  logic           fetched;
  logic           read_en;
  logic [35:0]    ram_q;
  logic           out_valid;
  // The byte count of the offered word is kept decoded in rd_bytes
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0]    out_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic           spare_valid;
  logic [35:0]    spare_word;
  logic           pop;

  assign tx_ready = !tx_reset && !tx_pending && !req_meta[1] && !tx_ack;
  assign pop      = out_valid && rd_ready;

  // Offer the next word from the next values of the output slot
  logic tx_ready_next;
  logic out_valid_next;

  assign tx_ready_next  = !rst_tx && !tx_pending_next && !req_meta[0] && !req_meta[1];
  assign out_valid_next = tx_ready && (fetched || (pop ? spare_valid : out_valid));

  always_ff @(posedge clk_tx)
    rd_valid <= tx_ready_next && out_valid_next;

  // Keep the byte count of the offered word decoded, prepared for an ask and
  // for none so that rd_ready only picks between them
  logic [2:0] bytes_fetched;
  logic [2:0] bytes_spare;
  logic [2:0] bytes_asked;
  logic [2:0] bytes_idle;

  assign bytes_fetched = {1'b0, ram_q[33:32]} + 3'd1;
  assign bytes_spare   = {1'b0, spare_word[33:32]} + 3'd1;
  assign bytes_asked   = fetched ? bytes_fetched : out_valid ? bytes_spare : rd_bytes;
  assign bytes_idle    = (fetched && !out_valid) ? bytes_fetched : rd_bytes;

  always_ff @(posedge clk_tx)
    if (tx_ready)
      rd_bytes <= rd_ready ? bytes_asked : bytes_idle;

  // Read one word at a time, and only words of committed frames. A word
  // reaches the output three cycles after its read, and the MAC takes the
  // second word of a frame two cycles after the first, so a spare word is
  // read ahead of the one on offer. The last flag is taken from the block
  // output register, and the next read waits for that cycle.
  assign read_en = tx_ready && !inflight && !fetched && (!spare_valid || pop) &&
                   (reading || done != committed_tx);

  always_ff @(posedge clk_tx) begin
    if (!tx_ready) begin
      rd_ptr      <= '0;
      done        <= 8'd0;
      reading     <= 1'b0;
      inflight    <= 1'b0;
      fetched     <= 1'b0;
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      inflight <= read_en;
      fetched  <= inflight;
      if (inflight)
        rd_ptr <= rd_ptr + 1'b1;
      if (fetched)
        reading <= !ram_q[34];
      else if (read_en)
        reading <= 1'b1;
      if (fetched && ram_q[34])
        done <= done + 8'd1;

      // Fill the offered word first, then the spare
      if (fetched && (!out_valid || pop)) begin
        out_valid <= 1'b1;
        out_word  <= ram_q;
      end else if (fetched) begin
        spare_valid <= 1'b1;
        spare_word  <= ram_q;
      end else if (pop) begin
        out_valid   <= spare_valid;
        out_word    <= spare_word;
        spare_valid <= 1'b0;
      end
    end
  end

  // Keep the words in two 18-bit blocks read through their output registers,
  // because the clock-to-output of a block without one leaves under 1 ns of a
  // 166 MHz cycle. CEB stays high for the cycle after a read with the row
  // held, so the output register takes the word whether it loads on OCE
  // alone or on CE and OCE.
  for (genvar half = 0; half < 2; half++) begin : g_half
    block_ram_sdp #(.READ_REGMODE("OUTREG")) memory (
      .write_clk            (clk_core),
      .write_enable         (write_en),
      .write_row            (10'(wr_ptr[ADDR_BITS-1:0])),
      .write_data           (write_word[18*half +: 18]),
      .read_clk             (clk_tx),
      .read_enable          (read_en || inflight),
      .read_register_enable (1'b1),
      .read_row             (10'(rd_ptr[ADDR_BITS-1:0])),
      .read_data            (ram_q[18*half +: 18])
    );
  end

  // Report a marked frame once its last word has gone to the MAC
  always_ff @(posedge clk_tx) begin
    if (req_meta[1])
      mark_toggle <= 1'b0;
    else if (rd_valid && rd_ready && out_word[34] && out_word[35])
      mark_toggle <= !mark_toggle;
  end

  always_ff @(posedge clk_tx)
    rd_gray <= to_gray(rd_ptr);

  assign rd_data = out_word[31:0];
  assign rd_last = out_word[34];

endmodule
