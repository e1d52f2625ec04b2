// Dual-clock FIFO with joint reset
module async_fifo #(
  parameter int WIDTH     = 8,
  parameter int ADDR_BITS = 4,
  // Read through DP16KD blocks and their output registers (ADDR_BITS up to
  // 10), for a read clock too fast for a block's clock-to-output without
  // its register. A word then reaches rd_data three cycles after its read
  // instead of one, and up to four words are held at the read side.
  parameter bit BLOCK_READ = 1'b0
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_rst_next,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_busy,
  output logic             wr_busy_next,
  output logic             wr_full,
  // High while at most one entry is free, registered like wr_full, so that
  // a writer can load its own ready a cycle ahead from it
  output logic             wr_almost_full,

  input  logic             rd_clk,
  input  logic             rd_rst,
  input  logic             rd_rst_next,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_busy,
  output logic             rd_busy_next
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [ADDR_BITS:0] wr_binary, wr_gray, wr_binary_next;
  logic [ADDR_BITS:0] rd_binary, rd_gray, rd_binary_next;
  logic [ADDR_BITS:0] rd_gray_seen, wr_gray_seen;

  // reset handshake
  logic wr_request, wr_echo;
  logic rd_request, rd_echo;

  reset_bridge write_bridge (
    .clk          (wr_clk),
    .rst          (wr_rst),
    .rst_next     (wr_rst_next),
    .peer_request (rd_request),
    .peer_echo    (rd_echo),
    .request      (wr_request),
    .echo         (wr_echo),
    .busy         (wr_busy),
    .busy_next    (wr_busy_next)
  );

  reset_bridge read_bridge (
    .clk          (rd_clk),
    .rst          (rd_rst),
    .rst_next     (rd_rst_next),
    .peer_request (wr_request),
    .peer_echo    (wr_echo),
    .request      (rd_request),
    .echo         (rd_echo),
    .busy         (rd_busy),
    .busy_next    (rd_busy_next)
  );

  // Copy each side's busy flag next to that side's pointers and ports,
  // loaded from its next value so that it equals the flag in every cycle.
  // The bridge sits where its other readers pull it, which for a return
  // FIFO was the controller 40 rows away, so the long route now ends at a
  // copy and not at the full flag behind five LUTs. Each copy is also set by
  // the side's next reset, which busy_next already holds, so that synthesis
  // sees a set input and does not merge the copy with the bridge's flag.
  /* verilator lint_off PROCASSINIT */
  logic write_busy = 1'b1;
  logic read_busy  = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge wr_clk)
    if (wr_rst_next)
      write_busy <= 1'b1;
    else
      write_busy <= wr_busy_next;

  always_ff @(posedge rd_clk)
    if (rd_rst_next)
      read_busy <= 1'b1;
    else
      read_busy <= rd_busy_next;

`ifdef SIMULATION
  always @(posedge wr_clk)
    if (write_busy !== wr_busy)
      $fatal(1, "%m: write side busy copy %b differs from the flag %b", write_busy, wr_busy);

  always @(posedge rd_clk)
    if (read_busy !== rd_busy)
      $fatal(1, "%m: read side busy copy %b differs from the flag %b", read_busy, rd_busy);
`endif

  // write side
  logic               full, almost_full;
  logic [ADDR_BITS:0] wr_binary_third, wr_gray_next, wr_gray_after, full_gray;

  sync_bits #(.WIDTH(ADDR_BITS + 1)) read_pointer_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_seen)
  );

  // The full flag is registered. It is compared for both outcomes of this
  // cycle's write, so it is exact for writes and at most one cycle late in
  // seeing a read, which only delays the next write. The almost-full flag is
  // compared in the same way one entry further on.
  assign wr_binary_next  = wr_binary + 1'b1;
  assign wr_binary_third = wr_binary + (ADDR_BITS+1)'(3);
  assign full_gray      = {~rd_gray_seen[ADDR_BITS -: 2], rd_gray_seen[ADDR_BITS-2:0]};
  assign wr_ready       = !write_busy && !full;
  assign wr_full        = full;
  assign wr_almost_full = almost_full;

  always_ff @(posedge wr_clk) begin
    if (write_busy) begin
      wr_binary    <= '0;
      wr_gray      <= '0;
      wr_gray_next <= (ADDR_BITS+1)'(1);
      wr_gray_after <= (ADDR_BITS+1)'(3);
      full         <= 1'b0;
      almost_full  <= 1'b0;
    end else if (wr_valid && wr_ready) begin
      wr_binary    <= wr_binary_next;
      wr_gray      <= wr_gray_next;
      wr_gray_next <= wr_gray_after;
      wr_gray_after <= wr_binary_third ^ (wr_binary_third >> 1);
      full         <= wr_gray_next == full_gray;
      almost_full  <= wr_gray_next == full_gray || wr_gray_after == full_gray;
    end else begin
      full         <= wr_gray == full_gray;
      almost_full  <= wr_gray == full_gray || wr_gray_next == full_gray;
    end
  end

  // The write into the memory is registered once, so that the block RAM's
  // write port is driven from flip-flops, and the pointer seen by the read
  // side is held back by the same cycle.
  logic                 store;
  logic [ADDR_BITS-1:0] store_address;
  logic [WIDTH-1:0]     store_data;
  logic [ADDR_BITS:0]   wr_gray_shown;

  always_ff @(posedge wr_clk) begin
    store         <= wr_valid && wr_ready;
    store_address <= wr_binary[ADDR_BITS-1:0];
    store_data    <= wr_data;
    wr_gray_shown <= write_busy ? '0 : wr_gray;
  end

`ifdef SIMULATION
  // Stop at a write that would overtake an entry the read side still holds.
  // The read pointer is read across the clocks here, which only simulation
  // may do, and is skipped while the read side is clearing it.
  always @(posedge wr_clk)
    if (wr_valid && wr_ready && !read_busy &&
        (ADDR_BITS+1)'(wr_binary - rd_binary) >= (ADDR_BITS+1)'(DEPTH))
      $fatal(1, "%m: write at %0d with the read side at %0d, %0d entries",
             wr_binary, rd_binary, DEPTH);

  // A writer that sees the almost-full flag low may write in this cycle and
  // the next without looking at the full flag, so at least two entries must
  // be free whenever it is low.
  always @(posedge wr_clk)
    if (!almost_full && !write_busy && !read_busy &&
        (ADDR_BITS+1)'(wr_binary - rd_binary) > (ADDR_BITS+1)'(DEPTH - 2))
      $fatal(1, "%m: almost-full flag low with %0d of %0d entries held",
             (ADDR_BITS+1)'(wr_binary - rd_binary), DEPTH);
`endif


  // read side
  logic load;

  sync_bits #(.WIDTH(ADDR_BITS + 1)) write_pointer_sync (
    .clk (rd_clk),
    .d   (wr_gray_shown),
    .q   (wr_gray_seen)
  );

  // The not-empty flag is compared in the cycle before for both outcomes of
  // that cycle's load, and picked by whether the load happened.
  logic               filled, loaded, gap_now, gap_after;
  logic [ADDR_BITS:0] rd_binary_after, rd_gray_next;

  assign filled = loaded ? gap_after : gap_now;
  assign rd_binary_next  = rd_binary + 1'b1;
  assign rd_binary_after = rd_binary + (ADDR_BITS+1)'(2);

  always_ff @(posedge rd_clk) begin
    if (read_busy) begin
      rd_binary    <= '0;
      rd_gray      <= '0;
      rd_gray_next <= (ADDR_BITS+1)'(1);
      loaded       <= 1'b0;
      gap_now      <= 1'b0;
      gap_after    <= 1'b0;
    end else begin
      if (load) begin
        rd_binary    <= rd_binary_next;
        rd_gray      <= rd_gray_next;
        rd_gray_next <= rd_binary_after ^ (rd_binary_after >> 1);
      end
      loaded    <= load;
      gap_now   <= rd_gray != wr_gray_seen;
      gap_after <= rd_gray_next != wr_gray_seen;
    end
  end

  if (!BLOCK_READ) begin : g_array
    logic [WIDTH-1:0] memory [DEPTH];
    logic             out_valid;

    always_ff @(posedge wr_clk)
      if (store)
        memory[store_address] <= store_data;

    assign load = !read_busy && filled && (!out_valid || rd_ready);

    always_ff @(posedge rd_clk) begin
      if (read_busy)
        out_valid <= 1'b0;
      else if (load)
        out_valid <= 1'b1;
      else if (rd_ready)
        out_valid <= 1'b0;
    end

    always_ff @(posedge rd_clk)
      if (load)
        rd_data <= memory[rd_binary[ADDR_BITS-1:0]];

    assign rd_valid = out_valid && !read_busy;
  end else begin : g_block
    localparam int BLOCKS = (WIDTH + 17) / 18;

    // A word read in cycle t is in the block's array latch in t+1, the cycle
    // in which OCE loads it into the output register, and on the block's
    // outputs in t+2, when the head or a spare entry takes it. CE stays high
    // in t+1, so the output register loads the word whether it loads on OCE
    // alone or on CE and OCE. Without a new read in t+1 that CE reads the
    // next row, which may be unwritten or written in the same cycle; its
    // word is never loaded into the output register, because OCE is high
    // only in the cycle after a read.
    logic [18*BLOCKS-1:0] write_word;
    // The pad bits above WIDTH read back as zero and are not used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [18*BLOCKS-1:0] read_word;
    /* verilator lint_on UNUSEDSIGNAL */
    logic                 fetch1, fetch2;
    // Words read and not yet taken by rd_ready: in the block, at the head
    // or in a spare entry. Four keep one word a cycle flowing.
    logic [2:0]           outstanding;
    logic                 head_valid;
    logic [WIDTH-1:0]     head_data;
    logic [1:0]           spare_count;
    logic [WIDTH-1:0]     spare [3];
    logic                 pop, head_open, take_spare, to_head, to_spare;
    logic [1:0]           spare_slot;

    assign write_word = (18*BLOCKS)'(store_data);

    for (genvar b = 0; b < BLOCKS; b++) begin : g_ram
      block_ram_sdp #(.READ_REGMODE("OUTREG")) memory (
        .write_clk            (wr_clk),
        .write_enable         (store),
        .write_row            (10'(store_address)),
        .write_data           (write_word[18*b +: 18]),
        .read_clk             (rd_clk),
        .read_enable          (load || fetch1),
        .read_register_enable (fetch1),
        .read_row             (10'(rd_binary[ADDR_BITS-1:0])),
        .read_data            (read_word[18*b +: 18])
      );
    end

    assign load       = !read_busy && filled && outstanding != 3'd4;
    assign pop        = head_valid && rd_ready;
    assign head_open  = !head_valid || pop;
    assign take_spare = head_open && spare_count != 2'd0;
    assign to_head    = head_open && spare_count == 2'd0 && fetch2;
    assign to_spare   = fetch2 && !to_head;
    // Where an arriving word goes among the spares once they have moved up
    assign spare_slot = spare_count - 2'(take_spare);

    always_ff @(posedge rd_clk) begin
      if (read_busy) begin
        fetch1      <= 1'b0;
        fetch2      <= 1'b0;
        outstanding <= 3'd0;
        head_valid  <= 1'b0;
        spare_count <= 2'd0;
      end else begin
        fetch1      <= load;
        fetch2      <= fetch1;
        outstanding <= outstanding + 3'(load) - 3'(pop);
        spare_count <= spare_count + 2'(to_spare) - 2'(take_spare);
        if (head_open)
          head_valid <= take_spare || to_head;
      end
    end

    always_ff @(posedge rd_clk) begin
      if (head_open)
        head_data <= take_spare ? spare[0] : read_word[WIDTH-1:0];
      for (int i = 0; i < 3; i++) begin
        if (to_spare && spare_slot == 2'(i))
          spare[i] <= read_word[WIDTH-1:0];
        else if (take_spare && i < 2)
          spare[i] <= spare[i + 1];
      end
    end

    assign rd_data  = head_data;
    assign rd_valid = head_valid && !read_busy;

`ifdef SIMULATION
    always @(posedge rd_clk)
      if (!read_busy && outstanding != 3'(fetch1) + 3'(fetch2) + 3'(head_valid) + 3'(spare_count))
        $fatal(1, "%m: %0d words outstanding, %0d in the block, %0d at the head, %0d spare",
               outstanding, 32'(fetch1) + 32'(fetch2), head_valid, spare_count);
`endif
  end

endmodule
