// Receive clock activity monitor
module rxc_monitor #(
  parameter int TIMEOUT_CYCLES = 300
) (
  input  logic clk_rx,
  input  logic clk_core,
  input  logic rst_core,
  output logic rxc_active
);

  // Power-up values stand in for a reset, because only the toggling matters here
  /* verilator lint_off PROCASSINIT */
  logic [2:0] divider = '0;
  logic       toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // Toggle once every eight receive cycles
  always_ff @(posedge clk_rx) begin
    divider <= divider + 1'b1;
    if (divider == 3'd7)
      toggle <= ~toggle;
  end

  logic [2:0] toggle_sync;
  logic [$clog2(TIMEOUT_CYCLES+1)-1:0] quiet;

  // Count core cycles since the last toggle
  always_ff @(posedge clk_core) begin
    toggle_sync <= {toggle_sync[1:0], toggle};
    if (rst_core) begin
      quiet      <= '0;
      rxc_active <= 1'b0;
    end else if (toggle_sync[2] != toggle_sync[1]) begin
      quiet      <= '0;
      rxc_active <= 1'b1;
    end else if (quiet == TIMEOUT_CYCLES[$bits(quiet)-1:0]) begin
      rxc_active <= 1'b0;
    end else begin
      quiet <= quiet + 1'b1;
    end
  end

endmodule
