// Result path testbench from power-up
module tb_result_path_verilator;
  tb_result_path bench ();
endmodule
