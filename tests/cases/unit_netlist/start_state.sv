// Start-up sequencer with a flag that survives its reset
module start_state (
  input  logic       clk,
  input  logic       rst,
  output logic [1:0] command,
  output logic       done
);

  localparam logic [1:0] WAIT  = 2'd0;
  localparam logic [1:0] SHORT = 2'd1;
  localparam logic [1:0] RUN   = 2'd2;

  logic [1:0] state;
  logic [3:0] count;

  // The flag is loaded in reset too, so a state that powers up at RUN
  // selects the short start
  /* verilator lint_off PROCASSINIT */
  logic started = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    if (state == RUN)
      started <= 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      state   <= started ? SHORT : WAIT;
      count   <= 4'd9;
      command <= 2'd0;
    end else begin
      command <= 2'd0;
      case (state)
        WAIT:
          if (count == 4'd0) state <= SHORT;
          else count <= count - 4'd1;
        SHORT: begin
          command <= 2'd3;
          state   <= RUN;
        end
        default: ;
      endcase
    end
  end

  assign done = state == RUN;

endmodule
