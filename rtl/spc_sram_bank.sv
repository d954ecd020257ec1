// fakeram7_256x256 wrapper, enables blocked in reset
module spc_sram_bank (
  input  logic clk,
  input  logic reset,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic chip_enable;
  logic write_enable;

  assign chip_enable = ce & ~reset;
  assign write_enable = we & ~reset;

  fakeram7_256x256 u_macro (
    .clk(clk),
    .ce_in(chip_enable),
    .we_in(write_enable),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
