// Unit testbench of spc_fabric_regs and spc_core_regs with the spectrum store
module regs_tb;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic reset;

  always #0.5 clk = ~clk;

  initial begin
    #0.37;
    forever #1.25 hclk = ~hclk;
  end

  // AHB
  logic ahb_hsel = 1'b0;
  logic [12:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic irq;

  // Crossing signals
  logic copy_request;
  logic copy_enable;
  logic [3:0] copy_hops;
  logic [7:0] copy_lp;
  logic [5:0] copy_shift_short;
  logic [5:0] copy_shift_long;
  logic copy_acknowledge;
  logic status_request;
  logic status_idle;
  logic [15:0] status_line_count;
  logic [15:0] status_dropped_blocks;
  logic [15:0] status_dropped_samples;
  logic status_core_reset;
  logic status_overrun;
  logic status_config_error;
  logic status_acknowledge;
  logic core_in_reset;
  logic access_request;
  logic access_write;
  logic [9:0] access_word;
  logic [31:0] access_wdata;
  logic access_acknowledge;
  logic access_error;
  logic [31:0] access_rdata;

  // Core side
  logic cfg_enable;
  logic [3:0] cfg_hops;
  logic [7:0] cfg_lp;
  logic [5:0] cfg_shift_short;
  logic [5:0] cfg_shift_long;
  logic access_active;
  logic access_ce;
  logic access_we;
  logic [7:0] access_addr;
  logic [127:0] access_row;
  logic [127:0] spectrum_rdata;
  logic line_start = 1'b0;
  logic [15:0] line_count = '0;
  logic sample_dropped = 1'b0;
  logic [4:0] blocks_dropped = '0;
  logic ingest_idle = 1'b1;
  logic queue_empty = 1'b1;
  logic engine_idle = 1'b1;
  logic output_idle = 1'b1;
  logic test_mode = 1'b0;

  spc_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .reset(reset)
  );

  spc_fabric_regs u_fabric (
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hready(ahb_hreadyout),
    .*
  );

  spc_core_regs u_core (.*);

  // Engine side of the spectrum store stays off in this bench
  spc_sram_spectrum u_spectrum (
    .clk(clk),
    .reset(reset),
    .ce(access_active & access_ce),
    .we(access_we),
    .addr(access_addr),
    .wdata(access_row),
    .rdata(spectrum_rdata)
  );

  int errors = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL: %s at %0t", message, $time);
    errors++;
  endtask

  // One AHB transfer, address phase then data phase
  task automatic ahb_transfer(input logic [12:0] address, input logic write, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] read_data, output logic error);
    logic ready;
    logic error_first;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    do begin
      @(negedge hclk);
      ready = ahb_hreadyout;
      @(posedge hclk);
      #0.1;
    end while (!ready);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    error_first = 1'b0;
    do begin
      @(negedge hclk);
      ready = ahb_hreadyout;
      error = ahb_hresp;
      read_data = ahb_hrdata;
      if (!ready && ahb_hresp) begin
        error_first = 1'b1;
      end
      @(posedge hclk);
      #0.1;
    end while (!ready);
    if (error && !error_first) begin
      fail("ERROR response without its first cycle");
    end
    ahb_hwdata = 'x;
  endtask

  task automatic write_register(input logic [12:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    ahb_transfer(address, 1'b1, data, 3'b010, unused, error);
    if (error) begin
      fail($sformatf("write to %h got ERROR", address));
    end
  endtask

  task automatic read_register(input logic [12:0] address, output logic [31:0] data);
    logic error;
    ahb_transfer(address, 1'b0, 32'd0, 3'b010, data, error);
    if (error) begin
      fail($sformatf("read of %h got ERROR", address));
    end
  endtask

  task automatic expect_register(input logic [12:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) begin
      fail($sformatf("register %h read %h, expected %h", address, data, expected));
    end
  endtask

  // Poll a register until its masked value matches
  task automatic wait_register(input logic [12:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    int polls = 0;
    do begin
      read_register(address, data);
      polls++;
    end while ((data & mask) != value && polls < 200);
    if ((data & mask) != value) begin
      fail($sformatf("register %h stuck at %h", address, data));
    end
  endtask

  task automatic expect_core_copy(input logic enable, input logic [3:0] hops, input logic [7:0] lp,
                                  input logic [5:0] shift_short, input logic [5:0] shift_long);
    if ({cfg_enable, cfg_hops, cfg_lp, cfg_shift_short, cfg_shift_long} != {enable, hops, lp, shift_short, shift_long}) begin
      fail($sformatf("core copy %b %0d %0d %0d %0d", cfg_enable, cfg_hops, cfg_lp, cfg_shift_short, cfg_shift_long));
    end
  endtask

  // Every core copy must be one of the sets the fabric held
  logic [24:0] allowed_sets [$];
  logic [24:0] core_set;

  assign core_set = {cfg_enable, cfg_hops, cfg_lp, cfg_shift_short, cfg_shift_long};

  always @(core_set) begin
    if (rst_n && !(core_set inside {allowed_sets})) begin
      fail($sformatf("core copy %h was never written", core_set));
    end
  end

  // hreadyout high during hresetn, from its first edge
  logic hresetn_q = 1'b1;

  always @(posedge hclk) begin
    hresetn_q <= hresetn;
    if (!hresetn && !hresetn_q && !ahb_hreadyout) begin
      fail("hreadyout low during hresetn");
    end
  end

  task automatic wait_copy_done();
    wait_register(13'h010, 32'h10, 32'h0);
    repeat (8) @(posedge clk);
  endtask

  logic [31:0] data;
  logic error;

  initial begin
    allowed_sets.push_back({1'b0, 4'd8, 8'd129, 6'd0, 6'd0});
    repeat (6) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    rst_n = 1'b1;

    // Defaults, CORE_RESET set at power-up, unmapped reads
    expect_register(13'h000, 32'd0);
    expect_register(13'h004, 32'd8);
    expect_register(13'h008, 32'd129);
    expect_register(13'h00c, 32'd0);
    expect_register(13'h024, 32'd0);
    expect_register(13'h800, 32'd0);
    wait_register(13'h010, 32'h1f, 32'h03);
    expect_register(13'h010, 32'h03);
    write_register(13'h010, 32'h2);
    expect_register(13'h010, 32'h01);

    // Non-word transfers get ERROR and change nothing
    ahb_transfer(13'h004, 1'b1, 32'd3, 3'b001, data, error);
    if (!error) begin
      fail("halfword write not refused");
    end
    ahb_transfer(13'h004, 1'b0, 32'd0, 3'b000, data, error);
    if (!error) begin
      fail("byte read not refused");
    end
    expect_register(13'h004, 32'd8);

    // A copy reaches the core
    allowed_sets.push_back({1'b0, 4'd4, 8'd129, 6'd0, 6'd0});
    allowed_sets.push_back({1'b0, 4'd4, 8'd64, 6'd0, 6'd0});
    allowed_sets.push_back({1'b0, 4'd4, 8'd64, 6'h3d, 6'h05});
    allowed_sets.push_back({1'b1, 4'd4, 8'd64, 6'h3d, 6'h05});
    write_register(13'h004, 32'd4);
    write_register(13'h008, 32'd64);
    write_register(13'h00c, 32'h053d);
    write_register(13'h000, 32'd1);
    expect_register(13'h00c, 32'h053d);
    wait_copy_done();
    expect_core_copy(1'b1, 4'd4, 8'd64, 6'h3d, 6'h05);

    // Out of range H and Lp are refused whole
    write_register(13'h014, 32'h4);
    write_register(13'h004, 32'd9);
    wait_copy_done();
    wait_register(13'h010, 32'h08, 32'h08);
    repeat (4) @(posedge hclk);
    if (!irq) begin
      fail("no irq on CONFIG_ERROR");
    end
    expect_core_copy(1'b1, 4'd4, 8'd64, 6'h3d, 6'h05);
    write_register(13'h010, 32'h8);
    repeat (4) @(posedge hclk);
    if (irq) begin
      fail("irq stays after clearing");
    end
    write_register(13'h004, 32'd4);
    write_register(13'h008, 32'd0);
    wait_copy_done();
    wait_register(13'h010, 32'h08, 32'h08);
    write_register(13'h008, 32'd130);
    write_register(13'h010, 32'h8);
    wait_copy_done();
    wait_register(13'h010, 32'h08, 32'h08);
    expect_core_copy(1'b1, 4'd4, 8'd64, 6'h3d, 6'h05);
    write_register(13'h010, 32'h8);
    write_register(13'h014, 32'h0);
    write_register(13'h008, 32'd64);
    wait_copy_done();
    expect_register(13'h010, 32'h00);

    // Spectrum access while running gets ERROR
    ahb_transfer(13'h1000, 1'b1, 32'h12345678, 3'b010, data, error);
    if (!error) begin
      fail("spectrum write while enabled not refused");
    end

    // Disable, wait for IDLE, then read-modify-write
    allowed_sets.push_back({1'b0, 4'd4, 8'd64, 6'h3d, 6'h05});
    write_register(13'h000, 32'd0);
    wait_register(13'h010, 32'h01, 32'h01);
    for (int lane = 0; lane < 4; lane++) begin
      ahb_transfer(13'h1a40 + 13'(4 * lane), 1'b1, 32'h1111_0000 * (lane + 1) + 32'h55, 3'b010, data, error);
      if (error) begin
        fail("spectrum write while idle refused");
      end
    end
    ahb_transfer(13'h1a44, 1'b1, 32'hcafe_f00d, 3'b010, data, error);
    for (int lane = 0; lane < 4; lane++) begin
      ahb_transfer(13'h1a40 + 13'(4 * lane), 1'b0, 32'd0, 3'b010, data, error);
      if (error || data != ((lane == 1) ? 32'hcafe_f00d : 32'h1111_0000 * (lane + 1) + 32'h55)) begin
        fail($sformatf("spectrum lane %0d read %h", lane, data));
      end
    end

    // Spectrum access while the core is busy
    engine_idle = 1'b0;
    repeat (4) @(posedge clk);
    ahb_transfer(13'h1a40, 1'b0, 32'd0, 3'b010, data, error);
    if (!error) begin
      fail("spectrum read with the engine busy not refused");
    end
    engine_idle = 1'b1;
    repeat (4) @(posedge clk);

    // Counters and OVERRUN
    @(posedge clk);
    #0.1;
    line_start = 1'b1;
    line_count = 16'd42;
    blocks_dropped = 5'd3;
    sample_dropped = 1'b1;
    @(posedge clk);
    #0.1;
    line_start = 1'b0;
    line_count = 16'd7;
    blocks_dropped = 5'd0;
    repeat (4) @(posedge clk);
    #0.1;
    blocks_dropped = 5'd17;
    @(posedge clk);
    #0.1;
    blocks_dropped = 5'd0;
    sample_dropped = 1'b0;
    wait_register(13'h01c, 32'hffff, 32'd20);
    expect_register(13'h018, 32'd42);
    expect_register(13'h020, 32'd6);
    expect_register(13'h010, 32'h05);
    write_register(13'h010, 32'h4);
    expect_register(13'h010, 32'h01);

    // Counters saturate
    @(posedge clk);
    #0.1;
    blocks_dropped = 5'd17;
    sample_dropped = 1'b1;
    repeat (3900) @(posedge clk);
    #0.1;
    blocks_dropped = 5'd0;
    sample_dropped = 1'b0;
    wait_register(13'h01c, 32'hffff, 32'hffff);
    wait_register(13'h020, 32'hffff, 32'd3906);
    repeat (70000 - 3906) begin
      @(posedge clk);
      #0.1;
      sample_dropped = 1'b1;
    end
    @(posedge clk);
    #0.1;
    sample_dropped = 1'b0;
    wait_register(13'h020, 32'hffff, 32'hffff);
    write_register(13'h010, 32'h4);

    // Core reset: CORE_RESET set, the set comes back with no write
    allowed_sets.push_back({1'b0, 4'd8, 8'd129, 6'd0, 6'd0});
    allowed_sets.push_back({1'b1, 4'd4, 8'd64, 6'h3d, 6'h05});
    write_register(13'h000, 32'd1);
    wait_copy_done();
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    wait_register(13'h010, 32'h02, 32'h02);
    wait_copy_done();
    expect_core_copy(1'b1, 4'd4, 8'd64, 6'h3d, 6'h05);
    expect_register(13'h01c, 32'd0);
    expect_register(13'h020, 32'd0);
    write_register(13'h010, 32'h2);

    // Spectrum access while the core is in reset
    write_register(13'h000, 32'd0);
    wait_register(13'h010, 32'h01, 32'h01);
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    ahb_transfer(13'h1a44, 1'b0, 32'd0, 3'b010, data, error);
    if (!error) begin
      fail("spectrum read during core reset not refused");
    end
    #0.1;
    rst_n = 1'b1;
    write_register(13'h010, 32'h2);
    wait_register(13'h010, 32'h13, 32'h03);
    ahb_transfer(13'h1a44, 1'b0, 32'd0, 3'b010, data, error);
    if (error || data != 32'hcafe_f00d) begin
      fail("spectrum read after core reset");
    end

    // Core reset while a spectrum access is pending
    fork
      begin
        ahb_transfer(13'h1a48, 1'b1, 32'hdead_beef, 3'b010, data, error);
      end
      begin
        repeat (2) @(posedge hclk);
        #0.1;
        rst_n = 1'b0;
        repeat (2) @(posedge clk);
        #0.1;
        rst_n = 1'b1;
      end
    join
    if (!error) begin
      fail("spectrum access pending at core reset not refused");
    end
    write_register(13'h010, 32'h2);
    wait_register(13'h010, 32'h13, 32'h03);
    ahb_transfer(13'h1a44, 1'b0, 32'd0, 3'b010, data, error);
    if (error || data != 32'hcafe_f00d) begin
      fail("spectrum read after the refused access");
    end

    // Core reset with a copy outstanding: abandoned, then the current set
    allowed_sets.push_back({1'b0, 4'd5, 8'd64, 6'h3d, 6'h05});
    write_register(13'h004, 32'd5);
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    write_register(13'h010, 32'h2);
    wait_register(13'h010, 32'h12, 32'h02);
    expect_core_copy(1'b0, 4'd5, 8'd64, 6'h3d, 6'h05);

    // hresetn in mid-copy, then a write and a read in the first cycles after it
    allowed_sets.push_back({1'b0, 4'd3, 8'd64, 6'h3d, 6'h05});
    allowed_sets.push_back({1'b0, 4'd8, 8'd77, 6'd0, 6'd0});
    write_register(13'h004, 32'd3);
    @(posedge hclk);
    #0.1;
    hresetn = 1'b0;
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    write_register(13'h008, 32'd77);
    expect_register(13'h008, 32'd77);
    expect_register(13'h004, 32'd8);
    wait_copy_done();
    expect_core_copy(1'b0, 4'd8, 8'd77, 6'd0, 6'd0);

    // hresetn while a spectrum access is open
    fork
      begin
        ahb_transfer(13'h1a48, 1'b0, 32'd0, 3'b010, data, error);
      end
      begin
        repeat (3) @(posedge hclk);
        #0.1;
        hresetn = 1'b0;
        repeat (2) @(posedge hclk);
        #0.1;
        hresetn = 1'b1;
      end
    join
    wait_register(13'h010, 32'h11, 32'h01);
    ahb_transfer(13'h1a44, 1'b0, 32'd0, 3'b010, data, error);
    if (error || data != 32'hcafe_f00d) begin
      fail("spectrum read after hresetn");
    end

    // A refused write is not repeated after hresetn, whatever the
    // handshake parity left by the accesses before
    allowed_sets.push_back({1'b1, 4'd8, 8'd129, 6'd0, 6'd0});
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        ahb_transfer(13'h1a40, 1'b0, 32'd0, 3'b010, data, error);
      end
      write_register(13'h000, 32'd1);
      wait_copy_done();
      ahb_transfer(13'h1a44, 1'b1, 32'h1234_5678, 3'b010, data, error);
      if (!error) begin
        fail("spectrum write while enabled not refused");
      end
      write_register(13'h000, 32'd0);
      wait_register(13'h010, 32'h11, 32'h01);
      @(posedge hclk);
      #0.1;
      hresetn = 1'b0;
      @(posedge hclk);
      #0.1;
      hresetn = 1'b1;
      wait_register(13'h010, 32'h11, 32'h01);
      ahb_transfer(13'h1a44, 1'b0, 32'd0, 3'b010, data, error);
      if (error || data != 32'hcafe_f00d) begin
        fail($sformatf("refused write reappeared after hresetn, read %h", data));
      end
    end

    repeat (20) @(posedge hclk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
