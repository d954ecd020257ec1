// Scan shift on the gate-level netlist, every chain at once
`timescale 1ps / 1ps

module scan_shift_tb #(
  parameter int Cycles = 2200
);

  // Flop outputs in chain order (core_flops, fabric_flops) and the clock gates' enables held low,
  // written by scripts/scan_shift_check.py
  `include "scan_flops.svh"

  // Shift mode clocks
  localparam int Period = 5000;

  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #(Period / 2) clk = ~clk;

  // hclk is asynchronous to clk, so it gets an arbitrary phase
  initial begin
    #1700;
    forever #(Period / 2) hclk = ~hclk;
  end

  // Shift mode, resets released
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;

  logic [6:0] core_scan_in = '0;
  logic fabric_scan_in = 1'b0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  assign scan_in = {fabric_scan_in, core_scan_in};

  // Functional inputs held low
  logic [127:0] bf_data = '0;
  logic bf_valid = 1'b0;
  logic bf_start = 1'b0;
  logic out_ready = 1'b0;
  logic ahb_hsel = 1'b0;
  logic ahb_hwrite = 1'b0;
  logic ahb_hready = 1'b0;
  logic [12:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic [2:0] ahb_hsize = '0;
  logic [31:0] ahb_hwdata = '0;

  logic [63:0] out_data;
  logic out_valid;
  logic out_first;
  logic out_last;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic irq;

  salalah_pc dut (.*);

  // Trace
  // Each line is taken on a falling edge, before the new scan_in is applied:
  // domain, cycle, new scan_in, scan_out and every flop of the domain.
  int trace;
  bit core_done = 1'b0;
  bit fabric_done = 1'b0;

  initial begin
    trace = $fopen("scan_trace.txt", "w");
    if (trace == 0) begin
      $fatal(1, "cannot open scan_trace.txt");
    end
  end

  // Core chains
  initial begin
    logic [6:0] core_bits;
    for (int cycle = 0; cycle < Cycles; cycle++) begin
      core_bits = 7'($urandom);
      $fwrite(trace, "clk %0d %h %h %h\n", cycle, core_bits, scan_out[6:0], core_flops);
      core_scan_in = core_bits;
      @(negedge clk);
    end
    core_done = 1'b1;
  end

  // Fabric chain
  initial begin
    logic fabric_bit;
    for (int cycle = 0; cycle < Cycles; cycle++) begin
      fabric_bit = 1'($urandom);
      $fwrite(trace, "hclk %0d %h %h %h\n", cycle, fabric_bit, scan_out[7], fabric_flops);
      fabric_scan_in = fabric_bit;
      @(negedge hclk);
    end
    fabric_done = 1'b1;
  end

  initial begin
    wait (core_done && fabric_done);
    $fclose(trace);
    $display("scan shift: %0d cycles of each clock simulated", Cycles);
    $finish;
  end

endmodule
