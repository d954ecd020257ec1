// Unit testbench of spc_engine against the reference model's transform results
module engine_tb;

  parameter int ENTRIES = 32;

  localparam int BLOCKS = 14;
  localparam int POINTS = 512;
  localparam int TIMING_BLOCKS = 10;
  localparam int QUEUE_ENTRIES = 8 + ENTRIES % 4;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.5 clk = ~clk;

  // Vectors from tb/unit/engine_vectors.py
  logic [31:0] parameters [BLOCKS];
  logic [31:0] samples [BLOCKS * POINTS];
  logic [31:0] spectrum [1024];
  logic [31:0] expected [BLOCKS * POINTS];
  logic [31:0] results [BLOCKS];
  logic [31:0] passes [BLOCKS * 11 * POINTS];

  // Device under test
  logic blk_valid = 1'b0;
  logic blk_ready;
  logic [2:0] blk_beam = '0;
  logic [11:0] blk_slots = '0;
  logic [3:0] blk_zero = '0;
  logic blk_filter = 1'b0;
  logic [8:0] blk_first = '0;
  logic [8:0] blk_count = '0;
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
  logic drain_ready = 1'b0;
  logic [63:0] drain_data;
  logic drain_last;
  logic engine_idle;
  logic scan_en = 1'b0;

  spc_engine #(
    .ENTRIES(ENTRIES)
  ) dut (.*);

  // Options
  bit timing;
  int stall_percent;
  int grant_gap;
  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Block order
  int order [$];
  int fed = 0;
  int in_first_stage = -1;
  longint accept_cycle [$];

  // Stand-in of the first-stage port: two bank writes every 64 cycles take
  // the banks, data two cycles after a granted request
  logic [1:0] return_valid = '0;
  logic [6:0] return_word [2];
  int return_block [2];

  always @(posedge clk) begin
    logic write_cycle;
    write_cycle = (grant_gap > 0) && ((cycle % longint'(grant_gap)) < 2) && !reset;
    fs_grant <= !write_cycle && !reset;
    return_valid <= {return_valid[0], fs_req && fs_grant};
    return_word[1] <= return_word[0];
    return_word[0] <= fs_word;
    return_block[1] <= return_block[0];
    return_block[0] <= in_first_stage;
    fs_valid <= return_valid[0];
    if (return_valid[0]) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        fs_data[32 * quarter +: 32] <= fs_zero[quarter] ? 32'd0
            : samples[return_block[0] * POINTS + 128 * quarter + int'(return_word[0])];
      end
    end else begin
      fs_data <= 'x;
    end
  end

  // Spectrum store stand-in
  always @(posedge clk) begin
    if (spec_ce) begin
      for (int lane = 0; lane < 4; lane++) begin
        spec_rdata[32 * lane +: 32] <= spectrum[4 * spec_addr + lane];
      end
    end
  end

  // Block feeder
  always @(posedge clk) begin
    if (!reset && blk_valid && blk_ready) begin
      in_first_stage <= order[fed];
      accept_cycle.push_back(cycle);
      fed <= fed + 1;
    end
  end

  always @(negedge clk) begin
    if (!reset && fed < order.size()) begin
      int index;
      index = order[fed];
      blk_valid <= 1'b1;
      blk_first <= parameters[index][8:0];
      blk_count <= parameters[index][17:9];
      blk_zero <= parameters[index][21:18];
      blk_filter <= parameters[index][22];
      blk_slots <= {3'd3, 3'd2, 3'd1, 3'd0};
      blk_beam <= 3'(index);
      blk_info <= 48'(index);
    end else begin
      blk_valid <= 1'b0;
    end
  end

  // Bank writes: random ones to slots that no block uses, and the one that a
  // block's vector asks for while its first stage reads
  int aborted = 0;
  int dropped = 0;
  int bank_write_done = -1;

  always @(negedge clk) begin
    wr_event <= 1'b0;
    if (!reset && $urandom_range(0, 99) < 3) begin
      wr_event <= 1'b1;
      wr_slot <= 3'($urandom_range(4, 7));
      wr_word <= 7'($urandom_range(0, 127));
    end
    if (!reset && in_first_stage >= 0 && in_first_stage != bank_write_done && dut.u_control.active) begin
      case (parameters[in_first_stage][24:23])
        2'd1: begin
          if (dut.u_control.read_count == 8'd5) begin
            wr_event <= 1'b1;
            wr_slot <= 3'd0;
            wr_word <= 7'd5;
            bank_write_done = in_first_stage;
            aborted++;
          end
        end
        2'd2: begin
          if (dut.u_control.read_count == 8'd20) begin
            wr_event <= 1'b1;
            wr_slot <= 3'd0;
            wr_word <= 7'd10;
            bank_write_done = in_first_stage;
          end
        end
        2'd3: begin
          if (dut.u_control.read_count == 8'd10) begin
            wr_event <= 1'b1;
            wr_slot <= parameters[in_first_stage][18] ? 3'd0 : parameters[in_first_stage][19] ? 3'd1
                       : parameters[in_first_stage][20] ? 3'd2 : 3'd3;
            wr_word <= 7'd100;
            bank_write_done = in_first_stage;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (blk_dropped) begin
      dropped <= dropped + 1;
    end
  end

  // Drain ready, in bursts
  int stall_left = 0;
  int burst;

  always @(negedge clk) begin
    if (stall_left > 0) begin
      stall_left = stall_left - 1;
      drain_ready <= 1'b0;
    end else if ($urandom_range(0, 99) < stall_percent) begin
      stall_left = $urandom_range(0, burst);
      drain_ready <= 1'b0;
    end else begin
      drain_ready <= 1'b1;
    end
  end

  // Drain checker
  int draining = -1;
  int beat = 0;
  int drained [$];

  always @(posedge clk) begin
    if (drain_start) begin
      int index;
      logic [31:0] result;
      index = int'(drain_info[7:0]);
      result = results[index];
      if (draining >= 0) begin
        $display("drain_start of block %0d while block %0d still drains", index, draining);
        errors++;
      end
      if (drain_exponent !== result[9:0] || drain_max !== result[26:10] || drain_spec_sat !== result[27]) begin
        $display("block %0d: exponent %0d max %0d sat %0d, model %0d %0d %0d", index, drain_exponent, drain_max,
                 drain_spec_sat, signed'(result[9:0]), result[26:10], result[27]);
        errors++;
      end
      draining = index;
      beat = 0;
    end
    if (drain_valid && drain_ready) begin
      int first;
      int count;
      int position;
      logic [31:0] low;
      logic [31:0] high;
      first = int'(parameters[draining][8:0]);
      count = int'(parameters[draining][17:9]);
      position = first + 2 * beat;
      low = expected[draining * POINTS + position];
      high = (position + 1 < first + count) ? expected[draining * POINTS + position + 1] : 32'd0;
      if (drain_data !== {high, low}) begin
        if (errors < 20) begin
          $display("block %0d position %0d: %h, model %h", draining, position, drain_data, {high, low});
        end
        errors++;
      end
      if (drain_last !== (position + 2 >= first + count)) begin
        $display("block %0d beat %0d: drain_last %b", draining, beat, drain_last);
        errors++;
      end
      beat++;
      if (drain_last) begin
        drained.push_back(draining);
        draining = -1;
      end
    end
  end

  // Drain write parity. With an even queue the register file takes only
  // slot / 2 from drain port p, which lands right only on slots of parity p.
  int parity_errors = 0;

  always @(posedge clk) begin
    if (!reset && QUEUE_ENTRIES % 2 == 0 && dut.u_drain.landing) begin
      for (int port = 0; port < 2; port++) begin
        if (int'(dut.u_drain.land_slot[port]) % 2 != port) begin
          if (parity_errors < 10) begin
            $display("drain port %0d lands on queue slot %0d", port, dut.u_drain.land_slot[port]);
          end
          parity_errors++;
        end
      end
    end
  end

  // Pass results in the working SRAMs, for diagnosis
  function automatic int location(input int pass, input int position);
    logic [8:0] p;
    logic [1:0] select;
    logic [6:0] address;
    p = 9'(position);
    case (pass)
      0: begin select = p[8:7]; address = p[6:0]; end
      1, 9: begin select = p[6:5]; address = {p[8:7], p[4:0]}; end
      2, 8: begin select = p[4:3]; address = {p[8:5], p[2:0]}; end
      3, 7: begin select = p[2:1]; address = {p[8:3], p[0]}; end
      4, 5, 6: begin select = p[1:0]; address = p[8:2]; end
      default: begin select = {p[8] ^ p[0], p[7]}; address = p[6:0]; end
    endcase
    return int'({select[1], address, select[0]});
  endfunction

  int pass_errors = 0;

  always @(posedge clk) begin
    if (dut.u_control.boundary && !timing) begin
      int pass;
      int index;
      pass = int'(dut.u_control.pass);
      index = in_first_stage;
      repeat (3) @(posedge clk);
      for (int position = 0; position < POINTS; position++) begin
        int where;
        logic [63:0] word;
        logic [31:0] value;
        where = location(pass, position);
        word = where[8] ? dut.g_work[1].u_work.u_macro.memory[where[7:1]]
                        : dut.g_work[0].u_work.u_macro.memory[where[7:1]];
        value = where[0] ? word[63:32] : word[31:0];
        if (value !== passes[(index * 11 + pass) * POINTS + position] && pass_errors < 10) begin
          $display("block %0d pass %0d position %0d: %h, model %h", index, pass, position, value,
                   passes[(index * 11 + pass) * POINTS + position]);
          pass_errors++;
        end
      end
    end
  end

  // Run
  initial begin
    string directory;
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/unit/engine";
    end
    timing = $test$plusargs("timing");
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("burst=%d", burst)) begin
      burst = 40;
    end
    if (!$value$plusargs("grant_gap=%d", grant_gap)) begin
      grant_gap = 64;
    end
    $readmemh({directory, "/parameters.hex"}, parameters);
    $readmemh({directory, "/samples.hex"}, samples);
    $readmemh({directory, "/spectrum.hex"}, spectrum);
    $readmemh({directory, "/expect.hex"}, expected);
    $readmemh({directory, "/results.hex"}, results);
    $readmemh({directory, "/passes.hex"}, passes);
    if (timing) begin
      for (int block = 0; block < TIMING_BLOCKS; block++) begin
        order.push_back(0);
      end
    end else begin
      for (int block = 0; block < BLOCKS; block++) begin
        order.push_back(block);
      end
    end

    repeat (5) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;

    fork
      begin
        wait (fed == order.size() && drained.size() == order.size() - aborted && engine_idle);
      end
      begin
        repeat (order.size() * 6000) @(posedge clk);
        $display("watchdog: %0d blocks fed, %0d drained", fed, drained.size());
        errors++;
      end
    join_any
    repeat (10) @(posedge clk);

    for (int block = 0; block < order.size(); block++) begin
      int count;
      count = 0;
      foreach (drained[entry]) begin
        if (drained[entry] == order[block]) begin
          count++;
        end
      end
      if (!timing && count != ((parameters[order[block]][24:23] == 2'd1) ? 0 : 1)) begin
        $display("block %0d drained %0d times", order[block], count);
        errors++;
      end
    end
    if (dropped != aborted) begin
      $display("%0d blocks dropped, %0d aborted", dropped, aborted);
      errors++;
    end
    if (accept_cycle.size() > 3) begin
      longint span;
      span = accept_cycle[accept_cycle.size() - 1] - accept_cycle[2];
      $display("block cycles %0d at %0d entries", span / (longint'(accept_cycle.size()) - 3), ENTRIES);
    end
    errors += pass_errors + parity_errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
