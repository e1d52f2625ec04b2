// DP16KD behavioural model
`timescale 1ns / 1ps

// Only the 1024 x 18 width is modelled on either port, with the synchronous
// reset. Any other parameter value stops the simulation at time zero. The
// array starts at zero, as the device does when INITVAL is left at its
// default.
//
// A read of a row that the other port writes at the same clock instant is
// undefined in the device. The model returns the old word, marks it
// undefined and reports an error once such a word reaches the output: at
// once without the output register, and when the register loads it with
// one. Two writes to one row at the same instant are reported at once. The
// error is $fatal, so that it stops a run in every simulator. A testbench
// of the model itself sets count_collisions in an instance to count the
// errors (collisions, undefined_loads_a, undefined_loads_b) instead.
//
// Each port logs its accesses with non-blocking assignments, and one
// process compares the two logs once both are written. The check therefore
// does not depend on the order in which a simulator runs the two port
// processes of one clock edge. (An earlier version shared blocking
// variables between the port processes; Verilator ran them in an order
// that reported a collision where there was none.)
//
// The documents at hand do not say whether OCE alone loads the output
// register while CE is low. By default it does. Define DP16KD_CE_GATES_OCE,
// give +dp16kd_ce_gates_oce, or set ce_gates_oce in a testbench for a block
// whose output register loads only when CE and OCE are both high.
//
// Lint rules for synthesis code are turned off below. The model keeps scratch
// words in blocking variables, compares string parameters of any length,
// leaves ADx3..ADx2 unused, as the x18 width does, and waits on the access
// logs that the clocked port processes write.
/* verilator lint_off SYNCASYNCNET */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */
/* verilator lint_off WIDTHEXPAND */
module DP16KD #(
  parameter integer DATA_WIDTH_A = 18,
  parameter integer DATA_WIDTH_B = 18,
  parameter         REGMODE_A    = "NOREG",
  parameter         REGMODE_B    = "NOREG",
  parameter         CSDECODE_A   = "0b000",
  parameter         CSDECODE_B   = "0b000",
  parameter         WRITEMODE_A  = "NORMAL",
  parameter         WRITEMODE_B  = "NORMAL",
  parameter         GSR          = "ENABLED",
  parameter         RESETMODE    = "SYNC",
  parameter         ASYNC_RESET_RELEASE = "SYNC",
  parameter         INIT_DATA    = "STATIC"
) (
  input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  wire DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
  input  wire ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  wire CEA, OCEA, CLKA, WEA, RSTA,
  input  wire CSA2, CSA1, CSA0,
  output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output wire DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  wire DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
  input  wire ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  wire CEB, OCEB, CLKB, WEB, RSTB,
  input  wire CSB2, CSB1, CSB0,
  output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output wire DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                           DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                           DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
                           ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
                           ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [2:0]  select_a  = {CSA2, CSA1, CSA0};
  wire [2:0]  select_b  = {CSB2, CSB1, CSB0};

  // In the x18 width the row is ADx13..ADx4 and ADx1..ADx0 enable the
  // low and high 9-bit byte of a write. ADx3..ADx2 are not used.
  wire [9:0]  row_a   = address_a[13:4];
  wire [9:0]  row_b   = address_b[13:4];
  wire [17:0] bytes_a = {{9{address_a[1]}}, {9{address_a[0]}}};
  wire [17:0] bytes_b = {{9{address_b[1]}}, {9{address_b[0]}}};

  reg [17:0] words [0:1023];
  reg [17:0] array_out_a, array_out_b;
  reg [17:0] output_register_a, output_register_b;
  reg [2:0]  decode_a, decode_b;
  reg        decoded_a, decoded_b;
  reg [17:0] old_word_a, old_word_b;
  reg [17:0] new_word_a, new_word_b;

  // Access log of each port, written with non-blocking assignments. An
  // access gets the next sequence number. The output sequence names the
  // access whose word the array output holds (0: none or a reset), and the
  // undefined sequence the access that the collision check found undefined.
  integer    sequence_a, sequence_b;
  realtime   time_a, time_b;
  reg [9:0]  logged_row_a, logged_row_b;
  reg        logged_write_a, logged_write_b;
  integer    output_sequence_a, output_sequence_b;
  reg [9:0]  output_row_a, output_row_b;
  integer    undefined_sequence_a, undefined_sequence_b;
  integer    checked_a, checked_b;

  // Error counts when count_collisions is set
  reg        count_collisions;
  integer    collisions;
  integer    undefined_loads_a, undefined_loads_b;

  reg        ce_gates_oce;

  integer    row;
  integer    value;

  // Check the parameters and clear the array
  initial begin
    if (DATA_WIDTH_A != 18 || DATA_WIDTH_B != 18)
      $fatal(1, "DP16KD %m: DATA_WIDTH %0d/%0d is not modelled, only 18", DATA_WIDTH_A, DATA_WIDTH_B);
    if ((REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") ||
        (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG"))
      $fatal(1, "DP16KD %m: REGMODE must be NOREG or OUTREG");
    if ((WRITEMODE_A != "NORMAL" && WRITEMODE_A != "WRITETHROUGH" && WRITEMODE_A != "READBEFOREWRITE") ||
        (WRITEMODE_B != "NORMAL" && WRITEMODE_B != "WRITETHROUGH" && WRITEMODE_B != "READBEFOREWRITE"))
      $fatal(1, "DP16KD %m: WRITEMODE must be NORMAL, WRITETHROUGH or READBEFOREWRITE");
    if (RESETMODE != "SYNC")
      $fatal(1, "DP16KD %m: only RESETMODE SYNC is modelled");
    if (ASYNC_RESET_RELEASE != "SYNC" && ASYNC_RESET_RELEASE != "ASYNC")
      $fatal(1, "DP16KD %m: ASYNC_RESET_RELEASE must be SYNC or ASYNC");
    if (GSR != "ENABLED" && GSR != "DISABLED" && GSR != "AUTO")
      $fatal(1, "DP16KD %m: GSR must be ENABLED, DISABLED or AUTO");
    if (INIT_DATA != "STATIC")
      $fatal(1, "DP16KD %m: only INIT_DATA STATIC is modelled");

    decoded_a = 1'b0;
    decoded_b = 1'b0;
    decode_a  = 3'd0;
    decode_b  = 3'd0;
    for (value = 0; value < 8; value = value + 1) begin
      if (CSDECODE_A == {"0b", 8'h30 + value[2], 8'h30 + value[1], 8'h30 + value[0]}) begin
        decode_a  = value[2:0];
        decoded_a = 1'b1;
      end
      if (CSDECODE_B == {"0b", 8'h30 + value[2], 8'h30 + value[1], 8'h30 + value[0]}) begin
        decode_b  = value[2:0];
        decoded_b = 1'b1;
      end
    end
    if (!decoded_a || !decoded_b)
      $fatal(1, "DP16KD %m: CSDECODE must be 0b000 to 0b111");

    for (row = 0; row < 1024; row = row + 1)
      words[row] = 18'd0;
    array_out_a       = 18'd0;
    array_out_b       = 18'd0;
    output_register_a = 18'd0;
    output_register_b = 18'd0;
    sequence_a           = 0;
    sequence_b           = 0;
    time_a               = -1.0;
    time_b               = -2.0;
    logged_row_a         = 10'd0;
    logged_row_b         = 10'd0;
    logged_write_a       = 1'b0;
    logged_write_b       = 1'b0;
    output_sequence_a    = 0;
    output_sequence_b    = 0;
    output_row_a         = 10'd0;
    output_row_b         = 10'd0;
    undefined_sequence_a = -1;
    undefined_sequence_b = -1;
    checked_a            = 0;
    checked_b            = 0;
    count_collisions     = 1'b0;
    collisions           = 0;
    undefined_loads_a    = 0;
    undefined_loads_b    = 0;

`ifdef DP16KD_CE_GATES_OCE
    ce_gates_oce = 1'b1;
`else
    ce_gates_oce = $test$plusargs("dp16kd_ce_gates_oce");
`endif
  end

  // Port A
  always @(posedge CLKA) begin
    if (OCEA && (CEA || !ce_gates_oce)) begin
      output_register_a <= RSTA ? 18'd0 : array_out_a;
      if (REGMODE_A == "OUTREG" && !RSTA && output_sequence_a != 0 &&
          undefined_sequence_a == output_sequence_a) begin
        if (count_collisions)
          undefined_loads_a = undefined_loads_a + 1;
        else
          $fatal(1, "DP16KD %m: port A output register loads an undefined read of row %0d", output_row_a);
      end
    end

    if (RSTA) begin
      array_out_a       <= 18'd0;
      output_sequence_a <= 0;
    end else if (CEA && select_a == decode_a) begin
      old_word_a = words[row_a];
      new_word_a = (old_word_a & ~bytes_a) | (data_in_a & bytes_a);
      sequence_a     <= sequence_a + 1;
      time_a         <= $realtime;
      logged_row_a   <= row_a;
      logged_write_a <= WEA;
      if (!WEA || WRITEMODE_A != "NORMAL") begin
        output_sequence_a <= sequence_a + 1;
        output_row_a      <= row_a;
      end

      if (!WEA)
        array_out_a <= old_word_a;
      else begin
        words[row_a] <= new_word_a;
        if (WRITEMODE_A == "WRITETHROUGH")
          array_out_a <= new_word_a;
        else if (WRITEMODE_A == "READBEFOREWRITE")
          array_out_a <= old_word_a;
      end
    end
  end

  // Port B
  always @(posedge CLKB) begin
    if (OCEB && (CEB || !ce_gates_oce)) begin
      output_register_b <= RSTB ? 18'd0 : array_out_b;
      if (REGMODE_B == "OUTREG" && !RSTB && output_sequence_b != 0 &&
          undefined_sequence_b == output_sequence_b) begin
        if (count_collisions)
          undefined_loads_b = undefined_loads_b + 1;
        else
          $fatal(1, "DP16KD %m: port B output register loads an undefined read of row %0d", output_row_b);
      end
    end

    if (RSTB) begin
      array_out_b       <= 18'd0;
      output_sequence_b <= 0;
    end else if (CEB && select_b == decode_b) begin
      old_word_b = words[row_b];
      new_word_b = (old_word_b & ~bytes_b) | (data_in_b & bytes_b);
      sequence_b     <= sequence_b + 1;
      time_b         <= $realtime;
      logged_row_b   <= row_b;
      logged_write_b <= WEB;
      if (!WEB || WRITEMODE_B != "NORMAL") begin
        output_sequence_b <= sequence_b + 1;
        output_row_b      <= row_b;
      end

      if (!WEB)
        array_out_b <= old_word_b;
      else begin
        words[row_b] <= new_word_b;
        if (WRITEMODE_B == "WRITETHROUGH")
          array_out_b <= new_word_b;
        else if (WRITEMODE_B == "READBEFOREWRITE")
          array_out_b <= old_word_b;
      end
    end
  end

  // Compare the last access of each port once the logs of an instant are
  // written. Both logs change after the port processes of an edge have run,
  // so the process may run once or twice for one instant; each pair of
  // accesses is judged once.
  always @(sequence_a or sequence_b) begin
    if ((sequence_a != checked_a || sequence_b != checked_b) &&
        sequence_a != 0 && sequence_b != 0 &&
        time_a == time_b && logged_row_a == logged_row_b) begin
      checked_a = sequence_a;
      checked_b = sequence_b;
      if (logged_write_a && logged_write_b) begin
        if (count_collisions)
          collisions = collisions + 1;
        else
          $fatal(1, "DP16KD %m: row %0d is written on both ports at the same edge", logged_row_a);
      end else if (logged_write_b) begin
        undefined_sequence_a = sequence_a;
        if (REGMODE_A == "NOREG") begin
          if (count_collisions)
            collisions = collisions + 1;
          else
            $fatal(1, "DP16KD %m: row %0d is written on port B and read on port A at the same edge", logged_row_a);
        end
      end else if (logged_write_a) begin
        undefined_sequence_b = sequence_b;
        if (REGMODE_B == "NOREG") begin
          if (count_collisions)
            collisions = collisions + 1;
          else
            $fatal(1, "DP16KD %m: row %0d is written on port A and read on port B at the same edge", logged_row_a);
        end
      end
    end
  end

  // Select the output register or the array output
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} =
         REGMODE_A == "OUTREG" ? output_register_a : array_out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} =
         REGMODE_B == "OUTREG" ? output_register_b : array_out_b;

endmodule
