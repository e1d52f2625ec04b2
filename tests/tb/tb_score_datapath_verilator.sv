// The datapath testbench under Verilator
//
// The Verilator scheduler runs the block RAM model's port processes in an
// order of its own, and its run takes about a second against ten minutes
// under Icarus.
module tb_score_datapath_verilator;
  tb_score_datapath bench ();
endmodule
