// SDRAM pad cells
module sdram_phy (
  input  logic        clk_sdr,
  input  logic        capture_clk,

  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] addr,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_out,
  input  logic        dq_oe,
  output logic [31:0] dq_captured,

  output logic        pad_clk,
  output logic        pad_cke,
  output logic        pad_cs_n,
  output logic        pad_ras_n,
  output logic        pad_cas_n,
  output logic        pad_we_n,
  output logic [1:0]  pad_ba,
  output logic [12:0] pad_addr,
  output logic [3:0]  pad_dqm,
  inout  wire  [31:0] pad_dq
);

  // Forward the clock inverted, so the SDRAM samples commands and write data
  // half a cycle after the output registers launch them.
  ODDRX1F clock_out (
    .SCLK (clk_sdr),
    .RST  (1'b0),
    .D0   (1'b0),
    .D1   (1'b1),
    .Q    (pad_clk)
  );

  // command and address registers in the I/O cells
  localparam int CONTROL_BITS = 24;
  logic [CONTROL_BITS-1:0] control, control_pad;

  assign control = {cke, cs_n, ras_n, cas_n, we_n, ba, addr, dqm};
  assign {pad_cke, pad_cs_n, pad_ras_n, pad_cas_n, pad_we_n, pad_ba, pad_addr, pad_dqm} = control_pad;

  for (genvar i = 0; i < CONTROL_BITS; i++) begin : control_cell
    OFS1P3DX register (
      .D    (control[i]),
      .SP   (1'b1),
      .SCLK (clk_sdr),
      .CD   (1'b0),
      .Q    (control_pad[i])
    );
  end

  // Drive enable, one register per pin to keep the fan-out local. The keep
  // attribute stops synthesis from merging the copies.
  (* keep *) logic [31:0] dq_enable;

  always_ff @(posedge clk_sdr)
    dq_enable <= {32{dq_oe}};

  // data pins: output register, tristate buffer, capture register
  //
  // An ECP5 I/O cell has one clock for its input and output registers, so
  // the capture register sits in the fabric next to the pad. Its fixed
  // delay is absorbed by the trained capture phase.
  for (genvar i = 0; i < 32; i++) begin : data_cell
    logic from_pad, to_pad;

    OFS1P3DX out_register (
      .D    (dq_out[i]),
      .SP   (1'b1),
      .SCLK (clk_sdr),
      .CD   (1'b0),
      .Q    (to_pad)
    );

    BB buffer (
      .I (to_pad),
      .T (!dq_enable[i]),
      .O (from_pad),
      .B (pad_dq[i])
    );

    (* keep *) logic captured;
    always_ff @(posedge capture_clk)
      captured <= from_pad;
    assign dq_captured[i] = captured;
  end

endmodule
