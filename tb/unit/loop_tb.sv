// Nine-cycle loop of spc_engine, from a register-file read to the next pass's first landing
module loop_tb;

  localparam int BLOCKS = 3;
  localparam int POINTS = 512;
  localparam int LOOP_CYCLES = 9;
  localparam int WRITE_CYCLES = 7;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #5 clk = ~clk;

  // Device under test
  logic blk_valid = 1'b0;
  logic blk_ready;
  logic [2:0] blk_beam = '0;
  logic [11:0] blk_slots = {3'd3, 3'd2, 3'd1, 3'd0};
  logic [3:0] blk_zero = '0;
  logic blk_filter = 1'b0;
  logic [8:0] blk_first = '0;
  logic [8:0] blk_count = 9'd256;
  logic [47:0] blk_info = '0;
  logic fs_req;
  logic [6:0] fs_word;
  logic [2:0] fs_beam;
  logic [11:0] fs_slots;
  logic [3:0] fs_zero;
  logic fs_grant = 1'b0;
  logic fs_valid = 1'b0;
  logic [127:0] fs_data = '0;
  logic wr_event = 1'b0;
  logic [2:0] wr_slot = '0;
  logic [6:0] wr_word = '0;
  logic blk_dropped;
  logic spec_ce;
  logic [7:0] spec_addr;
  logic [127:0] spec_rdata = '0;
  logic drain_start;
  logic signed [9:0] drain_exponent;
  logic [16:0] drain_max;
  logic drain_spec_sat;
  logic [47:0] drain_info;
  logic drain_valid;
  logic drain_ready = 1'b1;
  logic [63:0] drain_data;
  logic drain_last;
  logic engine_idle;
  logic scan_en = 1'b0;

  spc_engine dut (.*);

  // Stimulus
  // Samples are small except at positions 127, 255, 383 and 511, which F0's
  // last butterfly takes, so that its results alone set F1's headroom.
  logic [31:0] samples [BLOCKS * POINTS];
  logic [31:0] spectrum [1024];
  logic [31:0] seed = 32'd1;

  function automatic logic [31:0] next_random();
    seed = seed * 32'd1103515245 + 32'd12345;
    return seed;
  endfunction

  initial begin
    for (int index = 0; index < BLOCKS * POINTS; index++) begin
      logic [31:0] value;
      value = next_random();
      if (index % 128 == 127) begin
        samples[index] = {16'd0 - 16'd20000 - 16'(value[7:4]), 16'd20000 + 16'(value[3:0])};
      end else begin
        samples[index] = {16'(signed'(value[27:20])), 16'(signed'(value[11:4]))};
      end
    end
    for (int index = 0; index < 1024; index++) begin
      spectrum[index] = next_random();
    end
  end

  // First-stage port: every request granted, data two cycles later
  logic [1:0] return_valid = '0;
  logic [6:0] return_word [2];
  int return_block [2];
  int in_first_stage = 0;

  always @(posedge clk) begin
    fs_grant <= !reset;
    return_valid <= {return_valid[0], fs_req && fs_grant};
    return_word[1] <= return_word[0];
    return_word[0] <= fs_word;
    return_block[1] <= return_block[0];
    return_block[0] <= in_first_stage;
    fs_valid <= return_valid[0];
    for (int quarter = 0; quarter < 4; quarter++) begin
      fs_data[32 * quarter +: 32] <= samples[return_block[0] * POINTS + 128 * quarter + int'(return_word[0])];
    end
  end

  // Spectrum store
  always @(posedge clk) begin
    if (spec_ce) begin
      for (int lane = 0; lane < 4; lane++) begin
        spec_rdata[32 * lane +: 32] <= spectrum[4 * spec_addr + lane];
      end
    end
  end

  // Blocks
  int fed = 0;
  int drained = 0;

  always @(negedge clk) begin
    blk_valid <= !reset && fed < BLOCKS;
    blk_beam <= 3'(fed);
    blk_info <= 48'(fed);
  end

  always @(posedge clk) begin
    if (!reset && blk_valid && blk_ready) begin
      in_first_stage <= fed;
      fed <= fed + 1;
    end
    if (drain_valid && drain_ready && drain_last) begin
      drained <= drained + 1;
    end
  end

  // Headroom h = max(0, 15 - bitlen(M)), written out again from the numerics
  function automatic logic [3:0] headroom_of(input logic [15:0] maximum);
    int length;
    length = 0;
    for (int position = 0; position < 16; position++) begin
      if (maximum[position]) begin
        length = position + 1;
      end
    end
    return (length >= 15) ? 4'd0 : 4'(15 - length);
  endfunction

  // Loop measurement
  // Every monitor reads the design at the clock edge, before it updates, so
  // "edge" is the edge at which a register takes the value seen.
  string pass_names [11] = '{"F0", "F1", "F2", "F3", "F4", "SP", "I4", "I3", "I2", "I1", "I0"};
  longint edge_count = 0;
  int errors = 0;
  int measured = 0;
  int drain_waits = 0;
  int dependent = 0;
  bit waiting = 1'b0;
  bit drain_wait;
  int last_pass;
  longint last_read_edge;
  longint last_write_edge;
  logic [15:0] pass_or = '0;
  logic [15:0] or_before_last;
  logic [15:0] or_with_last;
  logic [3:0][35:0] expected_operand;
  bit operand_due = 1'b0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (!reset) begin

      // Pass results written to the working SRAMs at this edge
      if (dut.stage_valid[6]) begin
        logic [15:0] write_or;
        write_or = '0;
        for (int slot = 0; slot < 4; slot++) begin
          for (int part = 0; part < 2; part++) begin
            logic [15:0] value;
            value = dut.slot_data_6[slot][16 * part +: 16];
            if (dut.slot_mask_6[slot]) begin
              write_or = write_or | (value[15] ? 16'd0 - value : value);
            end
          end
        end
        if (dut.last_6) begin
          or_before_last = pass_or;
          or_with_last = pass_or | write_or;
          last_write_edge = edge_count;
          pass_or = '0;
        end else begin
          pass_or = pass_or | write_or;
        end
      end

      // One-cycle read: the operand taken at this edge is the entry that the
      // address registered at the edge before selects
      if (operand_due) begin
        if (dut.operand !== expected_operand) begin
          $display("edge %0d: operands %h, entries at the registered addresses %h", edge_count - 1,
                   dut.operand, expected_operand);
          errors++;
        end
      end
      operand_due = dut.stage_valid[0];
      for (int port = 0; port < 4; port++) begin
        expected_operand[port] = dut.u_regfile.entry[dut.rf_read_address[port]];
      end

      // Last issue of a pass: its addresses are registered at this edge
      if (dut.u_control.issue_now && dut.u_control.issue_count == dut.u_control.issue_total - 8'd1) begin
        last_pass = int'(dut.u_control.pass);
        last_read_edge = edge_count;
        waiting = last_pass != 10;
        drain_wait = 1'b0;
      end

      // F1 also waits for the drain to finish the block before
      if (waiting && dut.u_control.active && dut.u_control.issues_done && !(|dut.u_control.valid[4:0])
          && dut.u_control.class_first && dut.drain_busy) begin
        drain_wait = 1'b1;
      end

      // First landing of the next pass from the working SRAMs
      if (waiting && edge_count > last_read_edge && dut.u_control.land && !dut.u_control.land_from_banks) begin
        longint loop_cycles;
        longint write_cycles;
        logic [3:0] headroom_with_last;
        logic [3:0] headroom_before_last;
        loop_cycles = edge_count - last_read_edge;
        write_cycles = last_write_edge - last_read_edge;
        headroom_with_last = headroom_of(or_with_last);
        headroom_before_last = headroom_of(or_before_last);
        $display("block %0d %s to %s: write at +%0d, first landing at +%0d, headroom %0d (%0d without the last write)",
                 fed - 1, pass_names[last_pass], pass_names[last_pass + 1], write_cycles, loop_cycles,
                 dut.headroom, headroom_before_last);
        if (dut.headroom !== headroom_with_last) begin
          $display("  headroom %0d at the landing, %0d from every write of the pass", dut.headroom, headroom_with_last);
          errors++;
        end
        if (drain_wait) begin
          $display("  held for the drain, so not a loop measurement");
          drain_waits++;
        end else begin
          measured++;
          if (headroom_with_last != headroom_before_last) begin
            dependent++;
          end
          if (loop_cycles != LOOP_CYCLES || write_cycles != WRITE_CYCLES) begin
            $display("  loop of %0d cycles (write at +%0d), not %0d (+%0d)", loop_cycles, write_cycles,
                     LOOP_CYCLES, WRITE_CYCLES);
            errors++;
          end
        end
        waiting = 1'b0;
      end
    end
  end

  // Run
  initial begin
    repeat (5) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;

    fork
      wait (fed == BLOCKS && drained == BLOCKS && engine_idle);
      begin
        repeat (BLOCKS * 6000) @(posedge clk);
        $display("watchdog: %0d blocks fed, %0d drained", fed, drained);
        errors++;
      end
    join_any
    repeat (10) @(posedge clk);

    if (measured + drain_waits != 10 * BLOCKS) begin
      $display("%0d pass changes seen, %0d expected", measured + drain_waits, 10 * BLOCKS);
      errors++;
    end
    if (dependent == 0) begin
      $display("no pass change had its headroom set by the last write");
      errors++;
    end
    if (errors == 0) begin
      $display("LOOP CHECK PASS: %0d pass changes at %0d cycles (%0d held for the drain), %0d with the headroom set by the last write",
               measured, LOOP_CYCLES, drain_waits, dependent);
    end else begin
      $display("LOOP CHECK FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
