// MDIO clause 22 master
module mdio_master #(
  parameter int CLOCK_DIVIDE = 32
) (
  input  logic        clk_core,
  input  logic        rst,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_write,
  input  logic [4:0]  cmd_phy,
  input  logic [4:0]  cmd_register,
  input  logic [15:0] cmd_data,

  output logic        rsp_valid,
  output logic [15:0] rsp_data,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  localparam int HALF = CLOCK_DIVIDE / 2;
  localparam int DIVIDER_BITS = $clog2(HALF);
  localparam logic [DIVIDER_BITS-1:0] DIVIDER_LAST = DIVIDER_BITS'(HALF - 1);

  logic [DIVIDER_BITS-1:0] divider;
  logic        rise;
  logic        fall;
  logic        busy;
  logic [6:0]  bit_count;
  logic [63:0] shift_out;
  logic [15:0] shift_in;
  logic        reading;

  // MDC clock enable
  always_ff @(posedge clk_core) begin
    if (rst) begin
      divider <= '0;
      mdc     <= 1'b0;
    end else if (divider == DIVIDER_LAST) begin
      divider <= '0;
      mdc     <= ~mdc;
    end else begin
      divider <= divider + 1'b1;
    end
  end

  assign rise = (divider == DIVIDER_LAST) && !mdc;
  assign fall = (divider == DIVIDER_LAST) && mdc;

  assign cmd_ready = !busy && !rst;

  // Shift the frame out on falling MDC, sample on rising MDC
  always_ff @(posedge clk_core) begin
    if (rst) begin
      busy         <= 1'b0;
      bit_count    <= '0;
      shift_out    <= '1;
      shift_in     <= '0;
      reading      <= 1'b0;
      mdio_out     <= 1'b1;
      mdio_oe      <= 1'b0;
      rsp_valid    <= 1'b0;
      rsp_data     <= '0;
    end else begin
      rsp_valid <= 1'b0;

      if (cmd_valid && cmd_ready) begin
        busy      <= 1'b1;
        bit_count <= 7'd0;
        reading   <= !cmd_write;
        shift_out <= {32'hFFFF_FFFF, 2'b01, cmd_write ? 2'b01 : 2'b10,
                      cmd_phy, cmd_register, 2'b10, cmd_data};
      end else if (busy && fall) begin
        mdio_out  <= shift_out[63];
        shift_out <= {shift_out[62:0], 1'b1};
        mdio_oe   <= !(reading && bit_count >= 7'd46);
        bit_count <= bit_count + 1'b1;
        if (bit_count == 7'd64) begin
          busy      <= 1'b0;
          mdio_oe   <= 1'b0;
          rsp_valid <= 1'b1;
          rsp_data  <= shift_in;
        end
      end else if (busy && rise) begin
        if (bit_count > 7'd48)
          shift_in <= {shift_in[14:0], mdio_in};
      end
    end
  end

endmodule
