// Unit testbench of the downconverter, line control and overlap-save buffer
`timescale 1ns / 1ps

module ddc_tb;

  localparam int MAX_RECORDS = 16384;
  localparam int MAX_WRITES = 16384;
  localparam int MAX_EVENTS = 256;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.5 clk = ~clk;

  // Stimulus
  logic bf_valid = 1'b0;
  logic bf_start = 1'b0;
  logic [127:0] bf_data = '0;
  logic cfg_enable = 1'b0;
  logic [3:0] cfg_hops = 4'd8;
  logic [7:0] cfg_lp = 8'd129;
  logic [5:0] cfg_shift_short = 6'd0;
  logic [5:0] cfg_shift_long = 6'd0;
  logic fs_req = 1'b0;
  logic [6:0] fs_word = '0;
  logic [2:0] fs_beam = '0;
  logic [11:0] fs_slots = '0;
  logic [3:0] fs_zero = '0;

  // Between the three units, named as at the top
  logic beat0_event;
  logic beat0_start;
  logic beat1_event;
  logic sample_accept;
  logic job_push;
  logic [2:0] job_samples;
  logic [12:0] job_info;
  logic job_done;
  logic [12:0] job_done_info;
  logic jobs_busy;
  logic [255:0] short_word;
  logic [255:0] long_word;
  logic write_request;
  logic [6:0] write_word;
  logic [2:0] write_long_slot;
  logic write_short;
  logic [2:0] write_short_slot;

  // Outside ports
  logic long_ready;
  logic [15:0] long_line;
  logic [2:0] long_hop;
  logic long_parity;
  logic long_zero;
  logic [7:0] long_lp;
  logic [5:0] long_shift;
  logic short_ready;
  logic [15:0] short_line;
  logic [7:0] short_lp;
  logic [5:0] short_shift;
  logic line_start;
  logic [15:0] line_count;
  logic wr_event;
  logic [2:0] wr_slot;
  logic [6:0] wr_word;
  logic sample_dropped;
  logic ingest_idle;
  logic [8:0] next_ready_distance;
  logic fs_grant;
  logic fs_valid;
  logic [127:0] fs_data;

  spc_ddc u_ddc (
    .clk(clk),
    .reset(reset),
    .bf_valid(bf_valid),
    .bf_start(bf_start),
    .bf_data(bf_data),
    .beat0_event(beat0_event),
    .beat0_start(beat0_start),
    .beat1_event(beat1_event),
    .sample_accept(sample_accept),
    .job_push(job_push),
    .job_samples(job_samples),
    .job_info(job_info),
    .job_done(job_done),
    .job_done_info(job_done_info),
    .jobs_busy(jobs_busy),
    .short_word(short_word),
    .long_word(long_word)
  );

  spc_line_control u_line (
    .clk(clk),
    .reset(reset),
    .cfg_enable(cfg_enable),
    .cfg_hops(cfg_hops),
    .cfg_lp(cfg_lp),
    .cfg_shift_short(cfg_shift_short),
    .cfg_shift_long(cfg_shift_long),
    .beat0_event(beat0_event),
    .beat0_start(beat0_start),
    .beat1_event(beat1_event),
    .sample_accept(sample_accept),
    .job_push(job_push),
    .job_samples(job_samples),
    .job_info(job_info),
    .job_done(job_done),
    .job_done_info(job_done_info),
    .jobs_busy(jobs_busy),
    .write_request(write_request),
    .write_word(write_word),
    .write_long_slot(write_long_slot),
    .write_short(write_short),
    .write_short_slot(write_short_slot),
    .long_ready(long_ready),
    .long_line(long_line),
    .long_hop(long_hop),
    .long_parity(long_parity),
    .long_zero(long_zero),
    .long_lp(long_lp),
    .long_shift(long_shift),
    .short_ready(short_ready),
    .short_line(short_line),
    .short_lp(short_lp),
    .short_shift(short_shift),
    .line_start(line_start),
    .line_count(line_count),
    .sample_dropped(sample_dropped),
    .ingest_idle(ingest_idle),
    .next_ready_distance(next_ready_distance)
  );

  spc_osb u_osb (
    .clk(clk),
    .reset(reset),
    .write_request(write_request),
    .write_word(write_word),
    .write_long_slot(write_long_slot),
    .write_short(write_short),
    .write_short_slot(write_short_slot),
    .short_word(short_word),
    .long_word(long_word),
    .wr_event(wr_event),
    .wr_slot(wr_slot),
    .wr_word(wr_word),
    .fs_req(fs_req),
    .fs_word(fs_word),
    .fs_beam(fs_beam),
    .fs_slots(fs_slots),
    .fs_zero(fs_zero),
    .fs_grant(fs_grant),
    .fs_valid(fs_valid),
    .fs_data(fs_data)
  );

  // Vectors from tb/unit/ddc_vectors.py
  logic [283:0] records [MAX_RECORDS];
  logic [265:0] writes [MAX_WRITES];
  logic [35:0] long_events [MAX_EVENTS];
  logic [31:0] short_events [MAX_EVENTS];
  logic [15:0] line_starts [MAX_EVENTS];
  logic [31:0] counts [6];

  string vectors;
  string names [6] = '{"counts.hex", "records.hex", "writes.hex", "long_events.hex", "short_events.hex",
                       "line_starts.hex"};
  int errors = 0;
  int write_index = 0;
  int long_index = 0;
  int short_index = 0;
  int start_index = 0;
  int dropped = 0;
  int reads = 0;
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ddc_tb: cycle %0d: %s", cycle, message);
    end
  endtask

  // Shadow of every bank word written so far
  logic [255:0] shadow [8][128];
  logic written [8][128];

  initial begin
    for (int slot = 0; slot < 8; slot++) begin
      for (int word = 0; word < 128; word++) begin
        written[slot][word] = 1'b0;
      end
    end
  end

  // Bank writes, ready events and dropped samples
  logic settled = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    settled <= !reset;
    if (!reset) begin
      if (settled && fs_grant == wr_event) begin
        fail($sformatf("fs_grant %0b in a cycle with wr_event %0b", fs_grant, wr_event));
      end
      if (wr_event) begin
        if (write_index >= int'(counts[1])) begin
          fail("bank write past the expected list");
        end else if ({wr_slot, wr_word, u_osb.write_data} != writes[write_index]) begin
          fail($sformatf("write %0d: slot %0d word %0d, expected slot %0d word %0d, data %0s", write_index,
                         wr_slot, wr_word, writes[write_index][265:263], writes[write_index][262:256],
                         u_osb.write_data == writes[write_index][255:0] ? "equal" : "differs"));
        end
        shadow[wr_slot][wr_word] <= u_osb.write_data;
        written[wr_slot][wr_word] <= 1'b1;
        write_index <= write_index + 1;
      end
      if (long_ready) begin
        if (long_index >= int'(counts[2])) begin
          fail("long_ready past the expected list");
        end else if ({long_shift, long_lp, long_zero, long_parity, long_hop, long_line} != long_events[long_index][34:0]) begin
          fail($sformatf("long event %0d: line %0d hop %0d parity %0d zero %0d lp %0d shift %0d, expected %h",
                         long_index, long_line, long_hop, long_parity, long_zero, long_lp, long_shift,
                         long_events[long_index]));
        end
        long_index <= long_index + 1;
      end
      if (short_ready) begin
        if (short_index >= int'(counts[3])) begin
          fail("short_ready past the expected list");
        end else if ({short_shift, short_lp, short_line} != short_events[short_index][29:0]) begin
          fail($sformatf("short event %0d: line %0d lp %0d shift %0d, expected %h",
                         short_index, short_line, short_lp, short_shift, short_events[short_index]));
        end
        short_index <= short_index + 1;
      end
      if (line_start) begin
        if (start_index >= int'(counts[4])) begin
          fail("line_start past the expected list");
        end else if (line_count != line_starts[start_index]) begin
          fail($sformatf("line_start %0d: line %0d, expected %0d", start_index, line_count, line_starts[start_index]));
        end
        start_index <= start_index + 1;
      end
      if (sample_dropped) begin
        dropped <= dropped + 1;
      end
      if (ingest_idle && next_ready_distance != 9'd511) begin
        fail($sformatf("next_ready_distance %0d with no line active", next_ready_distance));
      end
    end
  end

  // Internal rules the design relies on: the job queue never overflows, and a
  // release armed at the end of a line waits for exactly one job
  int queue_full = 0;
  int arms = 0;
  int releases = 0;

  always @(posedge clk) begin
    if (!reset) begin
      if (job_push && u_ddc.queue_valid == 2'b11 && !u_ddc.start) begin
        fail("job queue overflow");
      end
      if (u_ddc.queue_valid == 2'b11) begin
        queue_full <= queue_full + 1;
      end
      if (u_line.arm) begin
        arms <= arms + 1;
        if (int'(u_ddc.queue_valid[0]) + int'(u_ddc.queue_valid[1]) + int'(u_ddc.running) + int'(u_ddc.tail_valid) != 1) begin
          fail("release armed with more than one job in flight");
        end
      end
      if (u_line.release_now) begin
        releases <= releases + 1;
      end
      if (int'(u_line.ready_long) + int'(u_line.close) + int'(u_line.release_now) > 1) begin
        fail("two long events in one cycle");
      end
    end
  end

  // First-stage reads at random, checked against the shadow two cycles later
  logic [127:0] expected_data [2];
  logic expected_valid [2];
  logic expected_known [2];

  always @(posedge clk) begin
    logic [2:0] slots [4];
    logic known;

    expected_valid[1] <= expected_valid[0];
    expected_data[1] <= expected_data[0];
    expected_known[1] <= expected_known[0];

    if (!reset) begin
      if (fs_valid != expected_valid[1]) begin
        fail($sformatf("fs_valid %0b, expected %0b", fs_valid, expected_valid[1]));
      end else if (fs_valid && expected_known[1] && fs_data != expected_data[1]) begin
        fail($sformatf("fs_data %h, expected %h", fs_data, expected_data[1]));
      end
      if (fs_valid && expected_known[1]) begin
        reads <= reads + 1;
      end
    end

    // The request now is granted if fs_grant is high in this cycle
    expected_valid[0] <= fs_req && fs_grant && !reset;
    known = 1'b1;
    for (int quarter = 0; quarter < 4; quarter++) begin
      slots[quarter] = fs_slots[3 * quarter +: 3];
      if (fs_zero[quarter]) begin
        expected_data[0][32 * quarter +: 32] <= 32'd0;
      end else begin
        expected_data[0][32 * quarter +: 32] <= shadow[slots[quarter]][fs_word][32 * fs_beam +: 32];
        known = known && written[slots[quarter]][fs_word];
      end
    end
    expected_known[0] <= known;

    // Next request
    fs_req <= ($urandom_range(3) == 0);
    fs_word <= 7'($urandom_range(127));
    fs_beam <= 3'($urandom_range(7));
    fs_zero <= 4'($urandom_range(15)) & 4'($urandom_range(15));
    case ($urandom_range(2))
      0: fs_slots <= {3'd3, 3'd2, 3'd1, 3'd0};
      1: fs_slots <= {3'd0, 3'd5, 3'd4, 3'd3};
      default: fs_slots <= {3'd5, 3'd4, 3'd7, 3'd6};
    endcase
  end

  // Records, one every 32 cycles, beats at cycles 16 and 17 of each
  initial begin
    logic [283:0] record;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/unit/ddc";
    end
    for (int file = 0; file < 6; file++) begin
      int handle;
      handle = $fopen({vectors, "/", names[file]}, "r");
      if (handle == 0) begin
        $display("ddc_tb: cannot open %s/%s", vectors, names[file]);
        $display("BENCH FAIL");
        $finish;
      end
      $fclose(handle);
    end
    $readmemh({vectors, "/counts.hex"}, counts);
    if ($isunknown(counts[0]) || counts[0] == 0 || counts[1] == 0) begin
      $display("ddc_tb: no records or writes in %s", vectors);
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({vectors, "/records.hex"}, records, 0, counts[0] - 1);
    $readmemh({vectors, "/writes.hex"}, writes, 0, counts[1] - 1);
    if (counts[2] != 0) begin
      $readmemh({vectors, "/long_events.hex"}, long_events, 0, counts[2] - 1);
    end
    if (counts[3] != 0) begin
      $readmemh({vectors, "/short_events.hex"}, short_events, 0, counts[3] - 1);
    end
    $readmemh({vectors, "/line_starts.hex"}, line_starts, 0, counts[4] - 1);
    for (int slot = 0; slot < 2; slot++) begin
      expected_valid[slot] = 1'b0;
      expected_known[slot] = 1'b0;
    end

    repeat (20) @(posedge clk);
    reset <= 1'b0;

    for (int index = 0; index < int'(counts[0]); index++) begin
      record = records[index];
      repeat (8) @(posedge clk);
      cfg_enable <= record[258];
      cfg_hops <= record[262:259];
      cfg_lp <= record[270:263];
      cfg_shift_short <= record[276:271];
      cfg_shift_long <= record[282:277];
      repeat (8) @(posedge clk);
      if (record[256]) begin
        bf_valid <= 1'b1;
        bf_start <= record[257];
        bf_data <= record[127:0];
        @(posedge clk);
        bf_start <= 1'b0;
        bf_data <= record[255:128];
        @(posedge clk);
        bf_valid <= 1'b0;
        bf_data <= '0;
        repeat (14) @(posedge clk);
      end else begin
        repeat (16) @(posedge clk);
      end
    end
    repeat (3000) @(posedge clk);

    if (write_index != int'(counts[1])) begin
      fail($sformatf("%0d bank writes, expected %0d", write_index, counts[1]));
    end
    if (long_index != int'(counts[2]) || short_index != int'(counts[3]) || start_index != int'(counts[4])) begin
      fail($sformatf("%0d long, %0d short, %0d line starts, expected %0d, %0d, %0d",
                     long_index, short_index, start_index, counts[2], counts[3], counts[4]));
    end
    if (dropped != int'(counts[5])) begin
      fail($sformatf("%0d dropped samples, expected %0d", dropped, counts[5]));
    end
    if (!ingest_idle) begin
      fail("not idle at the end");
    end
    $display("ddc_tb: %0d writes, %0d long, %0d short, %0d lines, %0d dropped, %0d reads checked",
             write_index, long_index, short_index, start_index, dropped, reads);
    $display("ddc_tb: %0d releases armed, %0d released at once, %0d cycles with two jobs waiting",
             arms, releases, queue_full);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
