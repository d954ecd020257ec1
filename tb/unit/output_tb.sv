// Unit testbench of spc_output: random drains and random out_ready against a reference queue
module output_tb;

  logic clk = 1'b0;
  logic reset = 1'b1;

  logic drain_start = 1'b0;
  logic signed [9:0] drain_exponent = '0;
  logic [16:0] drain_max = '0;
  logic drain_spec_sat = 1'b0;
  logic [47:0] drain_info = '0;
  logic drain_valid = 1'b0;
  logic drain_ready;
  logic [63:0] drain_data = '0;
  logic drain_last = 1'b0;
  logic [63:0] out_data;
  logic out_valid;
  logic out_first;
  logic out_last;
  logic out_ready = 1'b0;
  logic output_idle;

  logic scan_en = 1'b0;

  spc_output dut (.*);

  always #0.5 clk = ~clk;

  // Reference conversion
  function automatic logic [15:0] convert(input logic signed [15:0] mantissa, input int shift);
    longint value;
    longint quotient;
    longint remainder;
    longint half;
    if (shift >= 0) begin
      value = longint'(mantissa) <<< ((shift > 16) ? 16 : shift);
    end else if (shift <= -17) begin
      value = 0;
    end else begin
      quotient = longint'(mantissa) >>> (-shift);
      remainder = longint'(mantissa) - (quotient <<< (-shift));
      half = longint'(1) <<< (-shift - 1);
      value = quotient;
      if (remainder > half || (remainder == half && quotient[0])) begin
        value = quotient + 1;
      end
    end
    if (value > 32767) begin
      value = 32767;
    end
    if (value < -32768) begin
      value = -32768;
    end
    return 16'(value);
  endfunction

  // Expected beats, {first, last, data}
  logic [65:0] expected [$];
  int packets_sent = 0;
  int beats_checked = 0;
  int errors = 0;
  int ready_mode = 0;

  task automatic send_block(input int gate_count, input bit cut);
    int shift_field;
    int shift;
    int beats;
    logic [63:0] header;
    logic [63:0] beat;
    bit saturated;
    longint scaled_max;
    bit accepted;
    drain_exponent = 10'($urandom_range(0, 60)) - 10'sd30;
    shift_field = $urandom_range(0, 63);
    drain_max = ($urandom_range(0, 3) == 0) ? 17'd32768 : 17'($urandom_range(0, 32767));
    drain_spec_sat = ($urandom_range(0, 7) == 0);
    drain_info = {1'b0, 6'(shift_field), 9'(gate_count), 12'($urandom), 1'($urandom), 3'($urandom), 16'($urandom)};
    shift = int'(drain_exponent) - 9 - int'(signed'(6'(shift_field)));
    scaled_max = (shift >= 0) ? (longint'(drain_max) <<< ((shift > 16) ? 16 : shift)) : 0;
    saturated = drain_spec_sat || scaled_max > 32767;
    header = {19'd0, drain_info[40:32], drain_info[31:20], drain_info[15:0], 3'd0, saturated, drain_info[19], drain_info[18:16]};
    expected.push_back({2'b10, header});
    drain_start = 1'b1;
    @(posedge clk);
    #0.1;
    drain_start = 1'b0;
    drain_exponent = 'x;
    drain_max = 'x;
    drain_info = 'x;
    beats = (gate_count + 1) / 2;
    for (int index = 0; index < beats; index++) begin
      beat = {$urandom, $urandom};
      if ($urandom_range(0, 5) == 0) begin
        beat[15:0] = 16'h8000;
      end
      if (index == beats - 1 && gate_count % 2 == 1) begin
        beat[63:32] = 32'd0;
      end
      drain_data = beat;
      drain_last = (index == beats - 1);
      drain_valid = 1'b1;
      do begin
        @(negedge clk);
        accepted = drain_ready;
        @(posedge clk);
        #0.1;
      end while (!accepted);
      expected.push_back({1'b0, drain_last, convert(beat[63:48], shift), convert(beat[47:32], shift), convert(beat[31:16], shift), convert(beat[15:0], shift)});
      drain_valid = 1'b0;
      drain_data = 'x;
      while ($urandom_range(0, 3) == 0) begin
        @(posedge clk);
        #0.1;
      end
      if (cut && index == beats / 2) begin
        break;
      end
    end
    drain_last = 1'b0;
    packets_sent++;
  endtask

  // Ready pattern: bursts low, bursts high, random
  always @(posedge clk) begin
    case (ready_mode)
      0: out_ready <= 1'b1;
      1: out_ready <= ($urandom_range(0, 1) == 1);
      2: out_ready <= ($urandom_range(0, 15) == 0) ? ~out_ready : out_ready;
      default: out_ready <= ($urandom_range(0, 7) == 0);
    endcase
  end

  // Scoreboard
  logic last_valid = 1'b0;
  logic last_ready = 1'b0;
  logic [65:0] last_beat;

  always @(posedge clk) begin
    if (!reset) begin
      if (last_valid && !last_ready) begin
        if (!out_valid || {out_first, out_last, out_data} != last_beat) begin
          $display("BENCH FAIL: beat changed without a transfer at %0t", $time);
          errors++;
        end
      end
      if (out_valid && out_ready) begin
        if (expected.size() == 0) begin
          $display("BENCH FAIL: unexpected beat %h at %0t", out_data, $time);
          errors++;
        end else if (expected[0] != {out_first, out_last, out_data}) begin
          $display("BENCH FAIL: got %b %b %h, expected %b %b %h at %0t", out_first, out_last, out_data, expected[0][65], expected[0][64], expected[0][63:0], $time);
          errors++;
          void'(expected.pop_front());
        end else begin
          void'(expected.pop_front());
          beats_checked++;
        end
      end
    end
    if (!reset && last_valid && last_ready && last_beat[65] && !out_valid) begin
      $display("BENCH FAIL: pause after a header at %0t", $time);
      errors++;
    end
    last_valid <= out_valid;
    last_ready <= out_ready;
    last_beat <= {out_first, out_last, out_data};
  end

  initial begin
    repeat (4) @(posedge clk);
    #0.1;
    reset = 1'b0;
    for (int mode = 0; mode < 4; mode++) begin
      ready_mode = mode;
      for (int packet = 0; packet < 12; packet++) begin
        send_block((packet % 3 == 0) ? $urandom_range(1, 129) : $urandom_range(255, 384), 1'b0);
        while ($urandom_range(0, 2) != 0) begin
          @(posedge clk);
          #0.1;
        end
      end
      while (expected.size() != 0) begin
        @(posedge clk);
      end
      repeat (4) @(posedge clk);
      #0.1;
      if (!output_idle) begin
        $display("BENCH FAIL: not idle after the drains");
        errors++;
      end
    end

    // Core reset in mid-packet cuts it
    ready_mode = 1;
    fork
      send_block(200, 1'b1);
    join_none
    repeat (60) @(posedge clk);
    #0.1;
    reset = 1'b1;
    disable fork;
    drain_valid = 1'b0;
    drain_last = 1'b0;
    expected.delete();
    @(posedge clk);
    #0.1;
    if (out_valid) begin
      $display("BENCH FAIL: out_valid high in reset");
      errors++;
    end
    repeat (3) @(posedge clk);
    #0.1;
    reset = 1'b0;
    ready_mode = 2;
    send_block(17, 1'b0);
    #0.1;
    while (expected.size() != 0) begin
      @(posedge clk);
    end

    $display("packets %0d, beats checked %0d", packets_sent, beats_checked);
    if (errors == 0 && beats_checked > 2000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
