// Reset handshake, one side
module reset_bridge (
  input  logic clk,
  input  logic rst,
  input  logic peer_request,
  input  logic peer_echo,
  output logic request,
  output logic echo,
  output logic busy
);

  logic peer_request_seen;
  logic peer_echo_seen;
  // Power-up values stand in for a reset, which this logic cannot take.
  /* verilator lint_off PROCASSINIT */
  logic raising  = 1'b0;
  logic lowering = 1'b0;
  logic pending  = 1'b0;
  /* verilator lint_on PROCASSINIT */

  sync_bits #(.WIDTH(2)) peer_sync (
    .clk (clk),
    .d   ({peer_request, peer_echo}),
    .q   ({peer_request_seen, peer_echo_seen})
  );

  // Step the four-phase request. These flops are not cleared by rst because
  // rst is what starts a request, and a request must not be raised again
  // before the peer has seen the last one fall.
  always_ff @(posedge clk) begin
    if (raising) begin
      if (!rst && peer_echo_seen) begin
        raising  <= 1'b0;
        lowering <= 1'b1;
      end
    end else if (lowering) begin
      if (!peer_echo_seen) begin
        raising  <= rst || pending;
        lowering <= 1'b0;
        pending  <= 1'b0;
      end else if (rst) begin
        pending <= 1'b1;
      end
    end else if (rst) begin
      raising <= 1'b1;
    end
  end

  assign request = raising;
  assign echo    = peer_request_seen;
  assign busy    = rst || raising || lowering || pending || peer_request_seen;

endmodule
