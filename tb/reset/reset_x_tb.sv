// Four-state reset check: after both resets no control output is unknown
`timescale 1ns / 1ps

module reset_x_tb;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #0.5 clk = ~clk;
  always #1.25 hclk = ~hclk;

  logic [63:0] out_data;
  logic out_valid;
  logic out_first;
  logic out_last;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic irq;
  logic [7:0] scan_out;

  salalah_pc dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .bf_data(128'd0),
    .bf_valid(1'b0),
    .bf_start(1'b0),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_last(out_last),
    .out_ready(1'b1),
    .ahb_hsel(1'b0),
    .ahb_hwrite(1'b0),
    .ahb_hready(1'b1),
    .ahb_haddr(13'd0),
    .ahb_htrans(2'd0),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .irq(irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Control outputs, checked every cycle once both resets have acted
  int unknown_cycles = 0;
  bit checking = 1'b0;

  always @(posedge clk) begin
    if (checking && ((^{out_valid, out_first, out_last, ahb_hreadyout, ahb_hresp, irq, scan_out}) === 1'bx)) begin
      unknown_cycles++;
      if (unknown_cycles <= 5)
        $display("unknown at %0t: out_valid %b out_first %b out_last %b hreadyout %b hresp %b irq %b scan_out %b",
                 $time, out_valid, out_first, out_last, ahb_hreadyout, ahb_hresp, irq, scan_out);
    end
  end

  initial begin
    // both resets held for 20 cycles of the slower clock, then released
    repeat (20) @(posedge hclk);
    hresetn <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;

    // the synchroniser and the copy that the core asks for take a few cycles
    repeat (8) @(posedge clk);
    checking = 1'b1;
    repeat (2000) @(posedge clk);

    if (unknown_cycles == 0) begin
      $display("RESET CHECK PASS: no control output unknown over 2000 cycles after reset");
    end else begin
      $display("RESET CHECK FAIL: control outputs unknown in %0d cycles", unknown_cycles);
    end
    $finish;
  end

endmodule
