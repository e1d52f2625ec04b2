`verilator_config

// Primitive models keep the vendor's upper-case module names in lower-case files
lint_off -rule DECLFILENAME -file "*tests/tb/prims/*"

// Unused PLL outputs are left open on purpose
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/clock_gen.sv"
