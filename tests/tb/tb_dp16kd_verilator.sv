// The DP16KD model testbench under Verilator
//
// The Verilator scheduler orders the processes of one clock edge by its own
// rules, not in the order an event simulator happens to use, so the model's
// collision check runs under both simulators.
module tb_dp16kd_verilator;
  tb_dp16kd bench ();
endmodule
