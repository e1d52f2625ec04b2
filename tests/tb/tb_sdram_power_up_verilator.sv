// SDRAM controller power-up testbench, random power-up state
module tb_sdram_power_up_verilator;
  tb_sdram_power_up #(.UNITS(64), .DEPOSITS(0)) bench ();
endmodule
