// SDRAM read capture FIFO
module sdram_capture (
  input  logic        capture_clk,
  input  logic [31:0] dq_captured,

  input  logic        clk_sdr,
  input  logic        rst,
  input  logic        restart,
  output logic        running,
  output logic [31:0] data
);

  // The capture side writes every cycle, with no enable from clk_sdr, so the
  // only crossings are the restart handshake and the slot read below. The
  // read trails the write by two to four cycles, which leaves at least one
  // clk_sdr period for the slot-to-data path.
  logic [31:0] slots [8];

  // capture side
  logic       hold_seen;
  logic       restart_request;
  /* verilator lint_off PROCASSINIT */
  logic [2:0] write_index = '0;
  /* verilator lint_on PROCASSINIT */

  sync_bits #(.WIDTH(1)) hold_sync (
    .clk (capture_clk),
    .d   (restart_request),
    .q   (hold_seen)
  );

  always_ff @(posedge capture_clk) begin
    slots[write_index] <= dq_captured;
    write_index        <= hold_seen ? 3'd0 : write_index + 1'b1;
  end

  // clk_sdr side
  logic       echo_seen;
  logic       releasing;
  logic [2:0] read_index;

  sync_bits #(.WIDTH(1)) echo_sync (
    .clk (clk_sdr),
    .d   (hold_seen),
    .q   (echo_seen)
  );

  always_ff @(posedge clk_sdr) begin
    if (rst || restart) begin
      restart_request <= 1'b1;
      releasing       <= 1'b0;
      running         <= 1'b0;
      read_index      <= '0;
    end else if (restart_request) begin
      if (echo_seen) begin
        restart_request <= 1'b0;
        releasing       <= 1'b1;
      end
    end else if (releasing) begin
      if (!echo_seen) begin
        releasing <= 1'b0;
        running   <= 1'b1;
      end
    end else if (running) begin
      read_index <= read_index + 1'b1;
    end
  end

  always_ff @(posedge clk_sdr)
    data <= slots[read_index];

endmodule
