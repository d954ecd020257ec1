// fakeregfile_128x64 wrapper, enables blocked in reset
module spc_sram_work (
  input  logic clk,
  input  logic reset,
  input  logic ren,
  input  logic [6:0] raddr,
  output logic [63:0] rdata,
  input  logic wen,
  input  logic [6:0] waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  logic read_enable;
  logic write_enable;

  assign read_enable = ren & ~reset;
  assign write_enable = wen & ~reset;

  fakeregfile_128x64 u_macro (
    .rclk(clk),
    .ren_in(read_enable),
    .raddr_in(raddr),
    .rdata_out(rdata),
    .wclk(clk),
    .wen_in(write_enable),
    .waddr_in(waddr),
    .wdata_in(wdata),
    .wmask_in(wmask)
  );

endmodule
