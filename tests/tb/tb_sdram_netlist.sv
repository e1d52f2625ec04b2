// SDRAM controller netlist power-up testbench
module tb_sdram_netlist;
  tb_sdram_power_up #(.UNITS(1), .DEPOSITS(0)) bench ();
endmodule
