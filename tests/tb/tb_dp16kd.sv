// DP16KD model testbench
module tb_dp16kd;

  logic clk = 1'b0;
  bit   running = 1'b1;

  initial
    while (running)
      #5 clk = ~clk;

  // shared stimulus, chip selects apart
  logic        ce_a = 1'b0, oce_a = 1'b1, we_a = 1'b0, rst_a = 1'b0;
  logic        ce_b = 1'b0, oce_b = 1'b1, we_b = 1'b0, rst_b = 1'b0;
  logic [9:0]  row_a = '0, row_b = '0;
  logic [1:0]  bytes_a = 2'b11, bytes_b = 2'b11;
  logic [17:0] data_a = '0, data_b = '0;
  logic [2:0]  select_b_plain = 3'b101;
  logic [2:0]  select_b_piped = 3'b000;

  logic [17:0] plain_a, plain_b, piped_a, piped_b;

`define DP16KD_PINS(out_a, out_b, select_b) \
    .CLKA (clk), .CEA (ce_a), .OCEA (oce_a), .WEA (we_a), .RSTA (rst_a), \
    .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0), \
    .ADA13 (row_a[9]), .ADA12 (row_a[8]), .ADA11 (row_a[7]), .ADA10 (row_a[6]), .ADA9 (row_a[5]), \
    .ADA8 (row_a[4]), .ADA7 (row_a[3]), .ADA6 (row_a[2]), .ADA5 (row_a[1]), .ADA4 (row_a[0]), \
    .ADA3 (1'b0), .ADA2 (1'b0), .ADA1 (bytes_a[1]), .ADA0 (bytes_a[0]), \
    .DIA17 (data_a[17]), .DIA16 (data_a[16]), .DIA15 (data_a[15]), .DIA14 (data_a[14]), \
    .DIA13 (data_a[13]), .DIA12 (data_a[12]), .DIA11 (data_a[11]), .DIA10 (data_a[10]), \
    .DIA9 (data_a[9]), .DIA8 (data_a[8]), .DIA7 (data_a[7]), .DIA6 (data_a[6]), .DIA5 (data_a[5]), \
    .DIA4 (data_a[4]), .DIA3 (data_a[3]), .DIA2 (data_a[2]), .DIA1 (data_a[1]), .DIA0 (data_a[0]), \
    .DOA17 (out_a[17]), .DOA16 (out_a[16]), .DOA15 (out_a[15]), .DOA14 (out_a[14]), \
    .DOA13 (out_a[13]), .DOA12 (out_a[12]), .DOA11 (out_a[11]), .DOA10 (out_a[10]), \
    .DOA9 (out_a[9]), .DOA8 (out_a[8]), .DOA7 (out_a[7]), .DOA6 (out_a[6]), .DOA5 (out_a[5]), \
    .DOA4 (out_a[4]), .DOA3 (out_a[3]), .DOA2 (out_a[2]), .DOA1 (out_a[1]), .DOA0 (out_a[0]), \
    .CLKB (clk), .CEB (ce_b), .OCEB (oce_b), .WEB (we_b), .RSTB (rst_b), \
    .CSB2 (select_b[2]), .CSB1 (select_b[1]), .CSB0 (select_b[0]), \
    .ADB13 (row_b[9]), .ADB12 (row_b[8]), .ADB11 (row_b[7]), .ADB10 (row_b[6]), .ADB9 (row_b[5]), \
    .ADB8 (row_b[4]), .ADB7 (row_b[3]), .ADB6 (row_b[2]), .ADB5 (row_b[1]), .ADB4 (row_b[0]), \
    .ADB3 (1'b0), .ADB2 (1'b0), .ADB1 (bytes_b[1]), .ADB0 (bytes_b[0]), \
    .DIB17 (data_b[17]), .DIB16 (data_b[16]), .DIB15 (data_b[15]), .DIB14 (data_b[14]), \
    .DIB13 (data_b[13]), .DIB12 (data_b[12]), .DIB11 (data_b[11]), .DIB10 (data_b[10]), \
    .DIB9 (data_b[9]), .DIB8 (data_b[8]), .DIB7 (data_b[7]), .DIB6 (data_b[6]), .DIB5 (data_b[5]), \
    .DIB4 (data_b[4]), .DIB3 (data_b[3]), .DIB2 (data_b[2]), .DIB1 (data_b[1]), .DIB0 (data_b[0]), \
    .DOB17 (out_b[17]), .DOB16 (out_b[16]), .DOB15 (out_b[15]), .DOB14 (out_b[14]), \
    .DOB13 (out_b[13]), .DOB12 (out_b[12]), .DOB11 (out_b[11]), .DOB10 (out_b[10]), \
    .DOB9 (out_b[9]), .DOB8 (out_b[8]), .DOB7 (out_b[7]), .DOB6 (out_b[6]), .DOB5 (out_b[5]), \
    .DOB4 (out_b[4]), .DOB3 (out_b[3]), .DOB2 (out_b[2]), .DOB1 (out_b[1]), .DOB0 (out_b[0])

  // block without output registers
  DP16KD #(
    .REGMODE_A   ("NOREG"),
    .REGMODE_B   ("NOREG"),
    .WRITEMODE_A ("NORMAL"),
    .WRITEMODE_B ("WRITETHROUGH"),
    .CSDECODE_B  ("0b101")
  ) plain (
    `DP16KD_PINS(plain_a, plain_b, select_b_plain)
  );

  // block with output registers
  DP16KD #(
    .REGMODE_A   ("OUTREG"),
    .REGMODE_B   ("OUTREG"),
    .WRITEMODE_A ("READBEFOREWRITE"),
    .WRITEMODE_B ("NORMAL")
  ) piped (
    `DP16KD_PINS(piped_a, piped_b, select_b_piped)
  );

  // Port A of four more blocks, two read with the bank enables (CE for two
  // cycles, OCE in the second) and two with CE on reads and OCE high, each
  // pair under both register behaviours. Port B shares the stimulus above,
  // so all four hold the same words.
  logic        bank_read = 1'b0, bank_read_q = 1'b0;
  logic [9:0]  bank_row = '0;
  logic [17:0] bank_loads, bank_gated, old_loads, old_gated;

`define DP16KD_READER(out_a, ce, oce) \
    .CLKA (clk), .CEA (ce), .OCEA (oce), .WEA (1'b0), .RSTA (1'b0), \
    .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0), \
    .ADA13 (bank_row[9]), .ADA12 (bank_row[8]), .ADA11 (bank_row[7]), .ADA10 (bank_row[6]), \
    .ADA9 (bank_row[5]), .ADA8 (bank_row[4]), .ADA7 (bank_row[3]), .ADA6 (bank_row[2]), \
    .ADA5 (bank_row[1]), .ADA4 (bank_row[0]), .ADA3 (1'b0), .ADA2 (1'b0), .ADA1 (1'b0), .ADA0 (1'b0), \
    .DIA17 (1'b0), .DIA16 (1'b0), .DIA15 (1'b0), .DIA14 (1'b0), .DIA13 (1'b0), .DIA12 (1'b0), \
    .DIA11 (1'b0), .DIA10 (1'b0), .DIA9 (1'b0), .DIA8 (1'b0), .DIA7 (1'b0), .DIA6 (1'b0), \
    .DIA5 (1'b0), .DIA4 (1'b0), .DIA3 (1'b0), .DIA2 (1'b0), .DIA1 (1'b0), .DIA0 (1'b0), \
    .DOA17 (out_a[17]), .DOA16 (out_a[16]), .DOA15 (out_a[15]), .DOA14 (out_a[14]), \
    .DOA13 (out_a[13]), .DOA12 (out_a[12]), .DOA11 (out_a[11]), .DOA10 (out_a[10]), \
    .DOA9 (out_a[9]), .DOA8 (out_a[8]), .DOA7 (out_a[7]), .DOA6 (out_a[6]), .DOA5 (out_a[5]), \
    .DOA4 (out_a[4]), .DOA3 (out_a[3]), .DOA2 (out_a[2]), .DOA1 (out_a[1]), .DOA0 (out_a[0]), \
    .CLKB (clk), .CEB (ce_b), .OCEB (1'b1), .WEB (we_b), .RSTB (1'b0), \
    .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0), \
    .ADB13 (row_b[9]), .ADB12 (row_b[8]), .ADB11 (row_b[7]), .ADB10 (row_b[6]), .ADB9 (row_b[5]), \
    .ADB8 (row_b[4]), .ADB7 (row_b[3]), .ADB6 (row_b[2]), .ADB5 (row_b[1]), .ADB4 (row_b[0]), \
    .ADB3 (1'b0), .ADB2 (1'b0), .ADB1 (bytes_b[1]), .ADB0 (bytes_b[0]), \
    .DIB17 (data_b[17]), .DIB16 (data_b[16]), .DIB15 (data_b[15]), .DIB14 (data_b[14]), \
    .DIB13 (data_b[13]), .DIB12 (data_b[12]), .DIB11 (data_b[11]), .DIB10 (data_b[10]), \
    .DIB9 (data_b[9]), .DIB8 (data_b[8]), .DIB7 (data_b[7]), .DIB6 (data_b[6]), .DIB5 (data_b[5]), \
    .DIB4 (data_b[4]), .DIB3 (data_b[3]), .DIB2 (data_b[2]), .DIB1 (data_b[1]), .DIB0 (data_b[0]), \
    .DOB17 (), .DOB16 (), .DOB15 (), .DOB14 (), .DOB13 (), .DOB12 (), .DOB11 (), .DOB10 (), \
    .DOB9 (), .DOB8 (), .DOB7 (), .DOB6 (), .DOB5 (), .DOB4 (), .DOB3 (), .DOB2 (), .DOB1 (), .DOB0 ()

  DP16KD #(.REGMODE_A ("OUTREG")) bank_loads_block (`DP16KD_READER(bank_loads, bank_read || bank_read_q, bank_read_q));
  DP16KD #(.REGMODE_A ("OUTREG")) bank_gated_block (`DP16KD_READER(bank_gated, bank_read || bank_read_q, bank_read_q));
  DP16KD #(.REGMODE_A ("OUTREG")) old_loads_block (`DP16KD_READER(old_loads, bank_read, 1'b1));
  DP16KD #(.REGMODE_A ("OUTREG")) old_gated_block (`DP16KD_READER(old_gated, bank_read, 1'b1));

  always @(posedge clk)
    bank_read_q <= bank_read;


  // Two more blocks whose collision checks count instead of stopping the
  // run, one with output registers and one without, on a stimulus of their
  // own
  logic        w_ce_a = 1'b0, w_oce_a = 1'b0, w_we_a = 1'b0;
  logic        w_ce_b = 1'b0, w_oce_b = 1'b0, w_we_b = 1'b0;
  logic [9:0]  w_row_a = '0, w_row_b = '0;
  logic [17:0] w_data_a = '0, w_data_b = 18'h2AAAA;

`define DP16KD_WATCHED \
    .CLKA (clk), .CEA (w_ce_a), .OCEA (w_oce_a), .WEA (w_we_a), .RSTA (1'b0), \
    .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0), \
    .ADA13 (w_row_a[9]), .ADA12 (w_row_a[8]), .ADA11 (w_row_a[7]), .ADA10 (w_row_a[6]), .ADA9 (w_row_a[5]), .ADA8 (w_row_a[4]), .ADA7 (w_row_a[3]), .ADA6 (w_row_a[2]), .ADA5 (w_row_a[1]), .ADA4 (w_row_a[0]), \
    .ADA3 (1'b0), .ADA2 (1'b0), .ADA1 (1'b1), .ADA0 (1'b1), \
    .DIA17 (w_data_a[17]), .DIA16 (w_data_a[16]), .DIA15 (w_data_a[15]), .DIA14 (w_data_a[14]), .DIA13 (w_data_a[13]), .DIA12 (w_data_a[12]), .DIA11 (w_data_a[11]), .DIA10 (w_data_a[10]), .DIA9 (w_data_a[9]), .DIA8 (w_data_a[8]), .DIA7 (w_data_a[7]), .DIA6 (w_data_a[6]), .DIA5 (w_data_a[5]), .DIA4 (w_data_a[4]), .DIA3 (w_data_a[3]), .DIA2 (w_data_a[2]), .DIA1 (w_data_a[1]), .DIA0 (w_data_a[0]), \
    .DOA17 (), .DOA16 (), .DOA15 (), .DOA14 (), .DOA13 (), .DOA12 (), .DOA11 (), .DOA10 (), .DOA9 (), .DOA8 (), .DOA7 (), .DOA6 (), .DOA5 (), .DOA4 (), .DOA3 (), .DOA2 (), .DOA1 (), .DOA0 (), \
    .CLKB (clk), .CEB (w_ce_b), .OCEB (w_oce_b), .WEB (w_we_b), .RSTB (1'b0), \
    .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0), \
    .ADB13 (w_row_b[9]), .ADB12 (w_row_b[8]), .ADB11 (w_row_b[7]), .ADB10 (w_row_b[6]), .ADB9 (w_row_b[5]), .ADB8 (w_row_b[4]), .ADB7 (w_row_b[3]), .ADB6 (w_row_b[2]), .ADB5 (w_row_b[1]), .ADB4 (w_row_b[0]), \
    .ADB3 (1'b0), .ADB2 (1'b0), .ADB1 (1'b1), .ADB0 (1'b1), \
    .DIB17 (w_data_b[17]), .DIB16 (w_data_b[16]), .DIB15 (w_data_b[15]), .DIB14 (w_data_b[14]), .DIB13 (w_data_b[13]), .DIB12 (w_data_b[12]), .DIB11 (w_data_b[11]), .DIB10 (w_data_b[10]), .DIB9 (w_data_b[9]), .DIB8 (w_data_b[8]), .DIB7 (w_data_b[7]), .DIB6 (w_data_b[6]), .DIB5 (w_data_b[5]), .DIB4 (w_data_b[4]), .DIB3 (w_data_b[3]), .DIB2 (w_data_b[2]), .DIB1 (w_data_b[1]), .DIB0 (w_data_b[0]), \
    .DOB17 (), .DOB16 (), .DOB15 (), .DOB14 (), .DOB13 (), .DOB12 (), .DOB11 (), .DOB10 (), .DOB9 (), .DOB8 (), .DOB7 (), .DOB6 (), .DOB5 (), .DOB4 (), .DOB3 (), .DOB2 (), .DOB1 (), .DOB0 ()

  DP16KD #(.REGMODE_A ("OUTREG"), .REGMODE_B ("OUTREG")) watched_reg (`DP16KD_WATCHED);
  DP16KD #(.REGMODE_A ("NOREG"),  .REGMODE_B ("NOREG"))  watched_plain (`DP16KD_WATCHED);

  // bookkeeping
  int passed = 0;
  int failed = 0;
  bit gated;

  // Expected output register after an edge with OCE high and CE low
  function automatic logic [17:0] after_idle_edge(input logic [17:0] loaded, input logic [17:0] held);
    return gated ? held : loaded;
  endfunction

  task automatic check(input logic [17:0] seen, input logic [17:0] expected, input string what);
    if (seen === expected)
      passed++;
    else begin
      failed++;
      $display("FAIL %s: %05h, expected %05h", what, seen, expected);
    end
  endtask

  function automatic logic [17:0] pattern(input int row);
    return 18'h2A000 ^ 18'(row * 18'h0A5B7);
  endfunction

  // Step to just after the next rising edge
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic idle();
    ce_a = 1'b0; we_a = 1'b0; oce_a = 1'b1; rst_a = 1'b0; bytes_a = 2'b11;
    ce_b = 1'b0; we_b = 1'b0; oce_b = 1'b1; rst_b = 1'b0; bytes_b = 2'b11;
  endtask

  task automatic write_b(input int row, input logic [17:0] data, input logic [1:0] bytes);
    ce_b = 1'b1; we_b = 1'b1; row_b = 10'(row); data_b = data; bytes_b = bytes;
    tick();
    idle();
  endtask

  // Access both watched ports in one edge, then load port A's output
  // register in the next edge if asked
  task automatic watched_access(input int row_a, input logic write_a, input int row_b, input logic write_b,
                                input logic load);
    w_ce_a = 1'b1; w_we_a = write_a; w_row_a = 10'(row_a); w_oce_a = 1'b0;
    w_ce_b = 1'b1; w_we_b = write_b; w_row_b = 10'(row_b);
    tick();
    w_ce_a = 1'b0; w_we_a = 1'b0; w_ce_b = 1'b0; w_we_b = 1'b0; w_oce_a = load;
    tick();
    w_oce_a = 1'b0;
    tick();
  endtask

  logic [17:0] before_a;
  logic [17:0] before_b;
  logic [17:0] expected;

  logic [17:0] held;
  logic [17:0] bank_expected;
  logic [17:0] last_word;
  logic        last_read;
  int          differences;

  initial begin
    #1;
    gated = piped.ce_gates_oce;
    bank_loads_block.ce_gates_oce = 1'b0;
    old_loads_block.ce_gates_oce  = 1'b0;
    bank_gated_block.ce_gates_oce = 1'b1;
    old_gated_block.ce_gates_oce  = 1'b1;
    $display("blocks under test: the output register loads on %0s", gated ? "CE and OCE" : "OCE alone");
    idle();
    tick();

    // Fill rows 0 to 31 through port B
    $display("fill rows 0 to 31 through port B");
    for (int row = 0; row < 32; row++)
      write_b(row, pattern(row), 2'b11);

    // Check one read, one and two edges later
    $display("read latency of a single read");
    ce_a = 1'b1; row_a = 10'd3;
    tick();
    idle();
    check(plain_a, pattern(3), "NOREG read after one edge");
    check(piped_a, 18'd0, "OUTREG read after one edge");
    tick();
    check(plain_a, pattern(3), "NOREG output held with CE low");
    check(piped_a, after_idle_edge(pattern(3), 18'd0), "OUTREG read after two edges with CE low");

    // Stream reads on every edge
    $display("back-to-back reads of rows 0 to 15");
    for (int step = 0; step < 18; step++) begin
      if (step < 16) begin
        ce_a = 1'b1; row_a = 10'(step);
      end else
        ce_a = 1'b0;
      tick();
      if (step < 16)
        check(plain_a, pattern(step), $sformatf("NOREG stream read %0d", step));
      if (step >= 1 && step < 16)
        check(piped_a, pattern(step - 1), $sformatf("OUTREG stream read %0d", step - 1));
      if (step == 16)
        check(piped_a, after_idle_edge(pattern(15), pattern(14)), "OUTREG stream read 15 with CE low");
    end

    // Hold the output register with OCE low
    $display("output register enable");
    ce_a = 1'b1; row_a = 10'd5; oce_a = 1'b1;
    tick();
    ce_a = 1'b0; oce_a = 1'b0;
    before_a = piped_a;
    tick();
    check(piped_a, before_a, "OUTREG holds with OCE low");
    tick();
    check(piped_a, before_a, "OUTREG still holds with OCE low");
    oce_a = 1'b1;
    tick();
    check(piped_a, after_idle_edge(pattern(5), before_a), "OUTREG loads when OCE returns with CE low");
    ce_a = 1'b1; row_a = 10'd6;
    tick();
    ce_a = 1'b0;
    check(piped_a, pattern(5), "OUTREG loads when OCE returns with CE high");

    // Write single bytes
    $display("byte enables in the x18 width");
    write_b(9, 18'h3FFFF, 2'b01);
    write_b(10, 18'h3FFFF, 2'b10);
    write_b(11, 18'h3FFFF, 2'b00);
    for (int row = 9; row < 12; row++) begin
      ce_a = 1'b1; row_a = 10'(row);
      tick();
    end
    idle();
    check(plain_a, pattern(11), "no byte enabled leaves the row");
    expected = pattern(10);
    check(piped_a, {9'h1FF, expected[8:0]}, "high byte only");
    held = piped_a;
    tick();
    check(piped_a, after_idle_edge(pattern(11), held), "no byte enabled, OUTREG");
    ce_a = 1'b1; row_a = 10'd9;
    tick();
    idle();
    expected = pattern(9);
    check(plain_a, {expected[17:9], 9'h1FF}, "low byte only");

    // WRITETHROUGH on the plain port B, NORMAL on the piped port B
    $display("write modes");
    ce_b = 1'b1; row_b = 10'd20;
    tick();
    idle();
    held = piped_b;
    tick();
    check(piped_b, after_idle_edge(pattern(20), held), "OUTREG port B read");
    write_b(21, 18'h15555, 2'b11);
    check(plain_b, 18'h15555, "WRITETHROUGH shows the new word");
    tick();
    check(piped_b, pattern(20), "NORMAL keeps the last read during a write");

    // READBEFOREWRITE on the piped port A, NORMAL on the plain port A
    before_a = plain_a;
    ce_a = 1'b1; we_a = 1'b1; row_a = 10'd22; data_a = 18'h0F0F0;
    tick();
    idle();
    check(plain_a, before_a, "NORMAL port A holds during a write");
    ce_a = 1'b1; row_a = 10'd22;
    tick();
    idle();
    check(piped_a, pattern(22), "READBEFOREWRITE shows the old word");
    check(plain_a, 18'h0F0F0, "port A write lands");

    // Reset the outputs
    $display("synchronous reset");
    ce_a = 1'b1; row_a = 10'd7;
    tick();
    tick();
    idle();
    check(piped_a, pattern(7), "OUTREG before reset");
    rst_a = 1'b1;
    tick();
    rst_a = 1'b0;
    check(plain_a, 18'd0, "NOREG output cleared by RST");
    check(piped_a, after_idle_edge(18'd0, pattern(7)), "OUTREG output cleared by RST with CE low");
    tick();
    check(piped_a, after_idle_edge(18'd0, pattern(7)), "OUTREG loads the cleared array output");

    // Chip select decode, plain port B answers to 0b101 only
    $display("chip select decode");
    select_b_plain = 3'b000;
    write_b(30, 18'h12345, 2'b11);
    select_b_plain = 3'b101;
    ce_a = 1'b1; row_a = 10'd30;
    tick();
    idle();
    check(plain_a, pattern(30), "deselected port B write ignored");
    check(piped_a, 18'd0, "OUTREG shows the cleared word first");
    tick();
    check(piped_a, after_idle_edge(18'h12345, 18'd0), "selected port B write lands");

    // Random reads with the bank enables, against the word read two edges
    // before. The old enables must give different words in the two
    // behaviours, or the comparison could not fail.
    $display("bank read enables under both behaviours");
    differences = 0;
    last_read = 1'b0;
    bank_expected = bank_loads;
    for (int step = 0; step < 400; step++) begin
      bank_read = $urandom_range(1) == 1;
      bank_row  = 10'($urandom_range(31));
      tick();
      if (last_read)
        bank_expected = last_word;
      last_read = bank_read;
      last_word = bank_loads_block.words[bank_row];
      check(bank_loads, bank_expected, $sformatf("bank enables, OCE alone, step %0d", step));
      check(bank_gated, bank_expected, $sformatf("bank enables, CE and OCE, step %0d", step));
      if (old_loads !== old_gated)
        differences++;
    end
    bank_read = 1'b0;
    $display("old enables: the two behaviours differ in %0d of 400 cycles", differences);
    if (differences > 0)
      passed++;
    else begin
      failed++;
      $display("FAIL old enables give the same words in both behaviours");
    end


    // Collision checks
    $display("collision checks");
    watched_reg.count_collisions   = 1'b1;
    watched_plain.count_collisions = 1'b1;
    // a write of row 40 in the edge where the output register loads its read
    w_ce_a = 1'b1; w_row_a = 10'd40; w_oce_a = 1'b0;
    tick();
    w_row_a = 10'd41; w_oce_a = 1'b1;
    w_ce_b = 1'b1; w_we_b = 1'b1; w_row_b = 10'd40;
    tick();
    w_ce_a = 1'b0; w_oce_a = 1'b0; w_ce_b = 1'b0; w_we_b = 1'b0;
    tick();
    check(18'(watched_reg.undefined_loads_a), 18'd0, "a write after a read leaves the read defined");
    check(18'(watched_plain.collisions), 18'd0, "a write after a read is no collision");
    watched_access(42, 1'b0, 42, 1'b1, 1'b0);
    check(18'(watched_reg.undefined_loads_a), 18'd0, "an undefined read that is not loaded");
    check(18'(watched_plain.collisions), 18'd1, "a read and a write of one row without output register");
    watched_access(43, 1'b0, 43, 1'b1, 1'b1);
    check(18'(watched_reg.undefined_loads_a), 18'd1, "an undefined read loaded into the output register");
    check(18'(watched_plain.collisions), 18'd2, "a second read and write of one row");
    watched_access(44, 1'b1, 44, 1'b1, 1'b0);
    check(18'(watched_reg.collisions), 18'd1, "two writes of one row");
    check(18'(watched_plain.collisions), 18'd3, "two writes of one row without output register");
    watched_access(45, 1'b0, 46, 1'b1, 1'b1);
    check(18'(watched_reg.undefined_loads_a), 18'd1, "a read and a write of different rows");
    check(18'(watched_plain.collisions), 18'd3, "different rows are no collision");
    check(18'(watched_reg.undefined_loads_b + watched_plain.undefined_loads_a + watched_plain.undefined_loads_b),
          18'd0, "no other undefined load");

    running = 1'b0;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $stop(0);
    $finish(0);
  end

endmodule
