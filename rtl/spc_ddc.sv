// Downconverter: captures the two beats of each sample, keeps the last 64
// samples in the history SRAM and runs the halfband for all eight beams on one
// real multiplier. A job (one short and one long output word) reads its tap
// pairs and centre sample two beams at a time, multiplies one difference a cycle
// and rounds each channel once. Taps that reach back before bf_start are masked,
// and the job skips the taps whose newer sample is masked too, so the first
// outputs of a line take 16, 32 and 48 cycles instead of 64.
module spc_ddc (
  input  logic clk,
  input  logic reset,

  // Beamformer
  input  logic bf_valid,
  input  logic bf_start,
  input  logic [127:0] bf_data,

  // Beats, one cycle after they arrive
  output logic beat0_event,
  output logic beat0_start,
  output logic beat1_event,

  // Line control
  input  logic sample_accept,
  input  logic job_push,
  input  logic [2:0] job_samples,
  input  logic [12:0] job_info,
  output logic job_done,
  output logic [12:0] job_done_info,
  output logic jobs_busy,

  // Output words, held until the next job reaches its rounding stage
  output logic [255:0] short_word,
  output logic [255:0] long_word
);

  // Beat capture
  logic beats_on;
  logic expect_beat1;
  logic take_beat0;
  logic take_beat1;
  logic [127:0] sample_low;
  logic [127:0] sample_high;

  assign take_beat0 = bf_valid & (bf_start | (beats_on & ~expect_beat1));
  assign take_beat1 = bf_valid & ~bf_start & beats_on & expect_beat1;

  always_ff @(posedge clk) begin
    if (reset) begin
      beats_on <= 1'b0;
      expect_beat1 <= 1'b0;
      beat0_event <= 1'b0;
      beat0_start <= 1'b0;
      beat1_event <= 1'b0;
    end else begin
      if (bf_valid & (bf_start | beats_on)) begin
        beats_on <= 1'b1;
        expect_beat1 <= take_beat0;
      end
      beat0_event <= take_beat0;
      beat0_start <= take_beat0 & bf_start;
      beat1_event <= take_beat1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_beat0) begin
      sample_low <= bf_data;
    end
    if (take_beat1) begin
      sample_high <= bf_data;
    end
  end

  // Jobs: two waiting, one running, one finishing its rounding. Two places are
  // needed only when lines of one or two samples follow a 64-cycle job.
  logic [1:0] phase;
  logic [1:0] queue_valid;
  logic [21:0] queue [2];
  logic [21:0] pushed;
  logic [5:0] queue_base;
  logic [2:0] queue_samples;
  logic [12:0] queue_info;
  logic running;
  logic [5:0] run_base;
  logic [2:0] run_samples;
  logic [12:0] run_info;
  logic [1:0] run_group;
  logic [1:0] run_tap;
  logic tail_valid;
  logic [12:0] tail_info;

  logic [5:0] write_pointer;
  logic [1:0] last_tap;
  logic slot_last_tap;
  logic run_ends;
  logic start;

  assign pushed = {write_pointer, job_samples, job_info};
  assign {queue_base, queue_samples, queue_info} = queue[0];
  assign last_tap = run_samples[2] ? 2'd3 : run_samples[1:0];
  assign slot_last_tap = run_tap == last_tap;
  assign run_ends = running & (phase == 2'd3) & slot_last_tap & (run_group == 2'd3);

  // A job starts on a slot boundary. Its sample is always written by then
  // because no read is issued in phase 3. A one-tap job leaves one slot free
  // after the previous job, so that its first lane cannot shift the output
  // words before both bank writes of that job have taken them.
  assign start = queue_valid[0] & (phase == 2'd3) & (~running | (run_ends & (queue_samples != 3'd0)));

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 2'd0;
      queue_valid <= 2'b00;
      running <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      phase <= phase + 2'd1;
      if (start) begin
        queue_valid <= {queue_valid[1] & job_push, queue_valid[1] | job_push};
      end else if (job_push) begin
        queue_valid <= {queue_valid[0], 1'b1};
      end
      running <= start | (running & ~run_ends);
      tail_valid <= run_ends | (tail_valid & ~job_done);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      queue[0] <= queue_valid[1] ? queue[1] : pushed;
      queue[1] <= pushed;
    end else if (job_push & queue_valid[0]) begin
      queue[1] <= pushed;
    end else if (job_push) begin
      queue[0] <= pushed;
    end
    if (start) begin
      run_base <= queue_base;
      run_samples <= queue_samples;
      run_info <= queue_info;
    end
    if (run_ends) begin
      tail_info <= run_info;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      run_group <= 2'd0;
      run_tap <= 2'd0;
    end else if (running & (phase == 2'd3)) begin
      if (slot_last_tap) begin
        run_tap <= 2'd0;
        run_group <= run_group + 2'd1;
      end else begin
        run_tap <= run_tap + 2'd1;
      end
    end
  end

  assign jobs_busy = queue_valid[0] | running | tail_valid;
  assign job_done_info = tail_info;

  // History reads: newer sample, older sample, then the centre on the last tap
  logic [3:0] older_index;
  logic older_masked;
  logic centre_masked;
  logic read_newer;
  logic read_older;
  logic read_centre;
  logic read_now;
  logic [5:0] read_address;

  assign older_index = {1'b0, run_samples} + {2'b00, run_tap};
  assign older_masked = older_index < 4'd7;
  assign centre_masked = ~run_samples[2];
  assign read_newer = running & (phase == 2'd0);
  assign read_older = running & (phase == 2'd1) & ~older_masked;
  assign read_centre = running & (phase == 2'd2) & slot_last_tap & ~centre_masked;
  assign read_now = read_newer | read_older | read_centre;

  always_comb begin
    case (phase)
      2'd0: read_address = run_base - {3'd0, run_tap, 1'b0};
      2'd1: read_address = run_base - 6'd14 + {3'd0, run_tap, 1'b0};
      default: read_address = run_base - 6'd7;
    endcase
  end

  // History writes take any cycle without a read
  logic write_waiting;
  logic write_request;
  logic history_write;
  logic history_enable;
  logic [5:0] history_address;
  logic [255:0] history_rdata;

  assign write_request = (beat1_event & sample_accept) | write_waiting;
  assign history_write = write_request & ~read_now;
  assign history_enable = read_now | history_write;
  assign history_address = history_write ? write_pointer : read_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_waiting <= 1'b0;
      write_pointer <= 6'd0;
    end else begin
      write_waiting <= write_request & ~history_write;
      write_pointer <= write_pointer + 6'(history_write);
    end
  end

  spc_sram_history u_history (
    .clk(clk),
    .reset(reset),
    .ce(history_enable),
    .we(history_write),
    .addr(history_address),
    .wdata({sample_high, sample_low}),
    .rdata(history_rdata)
  );

  // Tap pair of the slot, two beams (four lanes of 16 bits)
  logic [63:0] group_rdata;
  logic [63:0] newer;
  logic [63:0] older;
  logic [63:0] centre;
  logic [16:0] difference [4];

  assign group_rdata = history_rdata[64 * run_group +: 64];

  always_ff @(posedge clk) begin
    if (running & (phase == 2'd1)) begin
      newer <= group_rdata;
    end
    if (running & (phase == 2'd2)) begin
      older <= older_masked ? 64'd0 : group_rdata;
    end
    if (running & (phase == 2'd3) & slot_last_tap) begin
      centre <= centre_masked ? 64'd0 : group_rdata;
    end
  end

  // The four differences shift past the multiplier, lane 0 first. Every c is
  // negative, so with sign(m) folded in an even output takes older - newer and
  // the products are only ever added.
  logic [16:0] newer_lane [4];
  logic [16:0] older_lane [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      newer_lane[lane] = 17'($signed(newer[16 * lane +: 16]));
      older_lane[lane] = 17'($signed(older[16 * lane +: 16]));
    end
  end

  always_ff @(posedge clk) begin
    if (running & (phase == 2'd3)) begin
      for (int lane = 0; lane < 4; lane++) begin
        difference[lane] <= run_info[0] ? newer_lane[lane] - older_lane[lane] : older_lane[lane] - newer_lane[lane];
      end
    end else begin
      difference[0] <= difference[1];
      difference[1] <= difference[2];
      difference[2] <= difference[3];
    end
  end

  // Magnitudes |c0|..|c3|, every difference tap being negative
  logic [13:0] coefficient;

  always_comb begin
    case (run_tap)
      2'd0: coefficient = 14'd55;
      2'd1: coefficient = 14'd564;
      2'd2: coefficient = 14'd2264;
      default: coefficient = 14'd9947;
    endcase
  end

  // Slot control, held while its four lanes pass the multiplier
  logic slot_valid;
  logic [13:0] slot_coefficient;
  logic slot_first;
  logic slot_last;
  logic slot_end;
  logic slot_odd;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 1'b0;
    end else if (phase == 2'd3) begin
      slot_valid <= running;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd3) begin
      slot_coefficient <= coefficient;
      slot_first <= run_tap == 2'd0;
      slot_last <= slot_last_tap;
      slot_end <= (run_group == 2'd3) & slot_last_tap;
      slot_odd <= run_info[0];
    end
  end

  // Multiplier, three registered partial products of 17 x 5 bits
  logic signed [16:0] lane_difference;
  logic signed [21:0] product_low;
  logic signed [21:0] product_middle;
  logic signed [20:0] product_high;
  logic multiply_valid;
  logic multiply_first;
  logic multiply_last;
  logic multiply_end;
  logic multiply_odd;
  logic [1:0] multiply_lane;

  assign lane_difference = difference[0];

  always_ff @(posedge clk) begin
    product_low <= 22'(lane_difference) * $signed({17'd0, slot_coefficient[4:0]});
    product_middle <= 22'(lane_difference) * $signed({17'd0, slot_coefficient[9:5]});
    product_high <= 21'(lane_difference) * $signed({17'd0, slot_coefficient[13:10]});
    multiply_first <= slot_first;
    multiply_last <= slot_last;
    multiply_end <= slot_end & (phase == 2'd3);
    multiply_odd <= slot_odd;
    multiply_lane <= phase;
  end

  logic signed [30:0] product;
  logic product_valid;
  logic product_last;
  logic product_end;
  logic product_odd;
  logic [1:0] product_lane;

  always_ff @(posedge clk) begin
    product <= (31'(product_high) <<< 10) + (31'(product_middle) <<< 5) + 31'(product_low);
    product_last <= multiply_last;
    product_end <= multiply_end;
    product_odd <= multiply_odd;
    product_lane <= multiply_lane;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      multiply_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      multiply_valid <= slot_valid;
      product_valid <= multiply_valid;
    end
  end

  // Accumulation. The ring turns every cycle, lanes being locked to the
  // phase, and an entry is cleared as it reaches the head for a first tap so
  // that the adder sees no gating.
  logic signed [30:0] ring [4];
  logic signed [30:0] sum;
  logic signed [30:0] accumulated;
  logic accumulated_valid;
  logic accumulated_end;
  logic accumulated_odd;
  logic [1:0] accumulated_lane;

  assign sum = ring[0] + product;

  always_ff @(posedge clk) begin
    ring[0] <= multiply_first ? 31'sd0 : ring[1];
    ring[1] <= ring[2];
    ring[2] <= ring[3];
    ring[3] <= sum;
    if (product_valid & product_last) begin
      accumulated <= sum;
    end
    accumulated_end <= product_end;
    accumulated_odd <= product_odd;
    accumulated_lane <= product_lane;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      accumulated_valid <= 1'b0;
    end else begin
      accumulated_valid <= product_valid & product_last;
    end
  end

  // Centre term 16384 x of the other component, added for each channel
  logic [1:0] centre_index;
  logic signed [15:0] centre_lane;
  logic signed [17:0] centre_term;
  logic signed [17:0] accumulated_high;
  logic negate_short;
  logic signed [17:0] short_high;
  logic signed [17:0] long_high;
  logic sticky;
  logic channel_valid;
  logic channel_end;

  assign centre_index = accumulated_lane ^ 2'd1;
  assign centre_lane = centre[{centre_index, 4'd0} +: 16];
  assign centre_term = 18'(centre_lane);
  assign accumulated_high = 18'($signed(accumulated[30:14]));
  assign negate_short = accumulated_odd ^ accumulated_lane[0];

  always_ff @(posedge clk) begin
    short_high <= negate_short ? accumulated_high - centre_term : accumulated_high + centre_term;
    long_high <= negate_short ? accumulated_high + centre_term : accumulated_high - centre_term;
    sticky <= |accumulated[13:0];
    channel_end <= accumulated_end;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      channel_valid <= 1'b0;
      job_done <= 1'b0;
    end else begin
      channel_valid <= accumulated_valid;
      job_done <= channel_valid & channel_end;
    end
  end

  // Round half to even at 2^15 and saturate, lanes shift in from the top
  logic [15:0] short_lane;
  logic [15:0] long_lane;

  spc_ddc_round u_round_short (
    .value(short_high),
    .sticky(sticky),
    .result(short_lane)
  );

  spc_ddc_round u_round_long (
    .value(long_high),
    .sticky(sticky),
    .result(long_lane)
  );

  always_ff @(posedge clk) begin
    if (channel_valid) begin
      short_word <= {short_lane, short_word[255:16]};
      long_word <= {long_lane, long_word[255:16]};
    end
  end

endmodule
