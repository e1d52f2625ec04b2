// SECDED encoder and checker testbench
module tb_secded;

  logic [63:0] data;
  logic [7:0]  check;
  logic [71:0] word;
  logic [7:0]  recomputed;
  logic [7:0]  syndrome;
  logic        single_error;
  logic        double_error;
  logic [71:0] corrected;

  int passed = 0;
  int failed = 0;

  secded_encode encoder (
    .data  (data),
    .check (check)
  );

  secded_encode word_encoder (
    .data  (word[63:0]),
    .check (recomputed)
  );

  assign syndrome = recomputed ^ word[71:64];

  secded_check word_check (
    .word         (word),
    .syndrome     (syndrome),
    .single_error (single_error),
    .double_error (double_error),
    .corrected    (corrected)
  );

  logic [63:0] samples [$];
  logic [7:0]  expected [$];

  task automatic record(input bit ok, input string what);
    if (ok)
      passed++;
    else begin
      failed++;
      if (failed <= 20)
        $display("FAIL %s", what);
    end
  endtask

  // read the generated vectors
  task automatic read_vectors(input string path);
    int          fd;
    int          code;
    int          character;
    logic [63:0] value;
    logic [7:0]  byte_value;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL cannot open %s", path);
      failed++;
      return;
    end
    while (!$feof(fd)) begin
      character = $fgetc(fd);
      if (character == "#") begin
        while (character != "\n" && character != -1)
          character = $fgetc(fd);
      end else if (character != "\n" && character != -1) begin
        code = $ungetc(character, fd);
        code = $fscanf(fd, "%h %h\n", value, byte_value);
        if (code == 2) begin
          samples.push_back(value);
          expected.push_back(byte_value);
        end else begin
          $display("FAIL unparsed line in %s", path);
          failed++;
          break;
        end
      end
    end
    $fclose(fd);
  endtask

  initial begin
    string path;
    int    good_before;
    if (!$value$plusargs("vectors=%s", path))
      path = "tests/cases/secded/vectors.txt";
    read_vectors(path);
    $display("read %0d vectors from %s", samples.size(), path);
    if (samples.size() < 300) begin
      $display("FAIL too few vectors");
      failed++;
    end

    // compare check bytes with the model
    good_before = passed;
    foreach (samples[n]) begin
      data = samples[n];
      #1;
      record(check === expected[n], $sformatf("encode %h gives %h, model %h", data, check, expected[n]));
    end
    $display("encode: %0d of %0d agree with the model", passed - good_before, samples.size());

    // good words give no syndrome
    good_before = passed;
    foreach (samples[n]) begin
      data = samples[n];
      #1;
      word = {check, data};
      #1;
      record(syndrome == 8'h00 && !single_error && !double_error && corrected == word,
             $sformatf("good word %h flagged, syndrome %h", word, syndrome));
    end
    $display("good words: %0d clean", passed - good_before);

    // every single-bit error is corrected
    good_before = passed;
    foreach (samples[n]) begin
      logic [71:0] original;
      data = samples[n];
      #1;
      original = {check, data};
      for (int i = 0; i < 72; i++) begin
        word = original ^ (72'd1 << i);
        #1;
        record(single_error && !double_error && corrected == original,
               $sformatf("bit %0d of %h: single %b double %b", i, original, single_error, double_error));
      end
    end
    $display("single errors: %0d corrected", passed - good_before);

    // every double-bit error of a sample is detected
    good_before = passed;
    for (int n = 0; n < 12; n++) begin
      logic [71:0] original;
      data = samples[n * 29 % samples.size()];
      #1;
      original = {check, data};
      for (int i = 0; i < 72; i++)
        for (int j = i + 1; j < 72; j++) begin
          word = original ^ (72'd1 << i) ^ (72'd1 << j);
          #1;
          record(double_error && !single_error && syndrome != 8'h00,
                 $sformatf("bits %0d and %0d of %h: single %b double %b", i, j, original, single_error, double_error));
        end
    end
    $display("double errors: %0d detected", passed - good_before);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1);
  end

endmodule
