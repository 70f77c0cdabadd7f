// A netlist of one session macro, for the views' block Liberty check (check-views-bad)
module block_without_lib (
  input clk
);
  fakeram_256x128 u_ram (.clk(clk));
endmodule
