// Line control: follows each range line in output samples (t = 384 hop +
// 128 chunk + word), hands the downconverter one job per even input sample,
// and turns finished jobs into bank writes and ready events. Lines start at a
// bf_start while enabled and end after 768 H input samples, at the next
// bf_start, or after 64 quiet cycles once disabled. At every end the block still
// waiting for its quarter 3 is released with quarter 3 zero, after the job in
// flight has been written.
module spc_line_control (
  input  logic clk,
  input  logic reset,

  // Core copy of the registers
  input  logic cfg_enable,
  input  logic [3:0] cfg_hops,
  input  logic [7:0] cfg_lp,
  input  logic [5:0] cfg_shift_short,
  input  logic [5:0] cfg_shift_long,

  // Downconverter
  input  logic beat0_event,
  input  logic beat0_start,
  input  logic beat1_event,
  output logic sample_accept,
  output logic job_push,
  output logic [2:0] job_samples,
  output logic [12:0] job_info,
  input  logic job_done,
  input  logic [12:0] job_done_info,
  input  logic jobs_busy,

  // Bank writes
  output logic write_request,
  output logic [6:0] write_word,
  output logic [2:0] write_long_slot,
  output logic write_short,
  output logic [2:0] write_short_slot,

  // Blocks and lines
  output logic long_ready,
  output logic [15:0] long_line,
  output logic [2:0] long_hop,
  output logic long_parity,
  output logic long_zero,
  output logic [7:0] long_lp,
  output logic [5:0] long_shift,
  output logic short_ready,
  output logic [15:0] short_line,
  output logic [7:0] short_lp,
  output logic [5:0] short_shift,
  output logic line_start,
  output logic [15:0] line_count,
  output logic sample_dropped,
  output logic ingest_idle,
  output logic [8:0] next_ready_distance
);

  // Line state on the input side
  logic in_line;
  logic first_line_seen;
  logic line_parity;
  logic [3:0] line_hops;
  logic [7:0] line_lp;
  logic [5:0] line_shift_short;
  logic [5:0] line_shift_long;
  logic next_odd;
  logic [3:0] hop;
  logic [1:0] chunk;
  logic [6:0] word;
  logic [6:0] quiet;

  // Line boundaries
  logic starting;
  logic cut;
  logic stop;
  logic ending;
  logic trigger;
  logic full_line;
  logic accept;
  logic [8:0] position;

  assign starting = beat0_event & beat0_start & cfg_enable;
  assign cut = beat0_event & beat0_start & in_line;
  assign stop = in_line & ~cfg_enable & quiet[6] & ~beat0_event;
  assign position = {chunk, word};
  assign trigger = beat1_event & sample_accept & ~next_odd;
  assign full_line = beat1_event & sample_accept & next_odd & (hop == line_hops) & (position == 9'd0);
  assign ending = cut | stop | full_line;
  assign accept = starting | (in_line & ~beat0_start);

  always_ff @(posedge clk) begin
    if (reset) begin
      in_line <= 1'b0;
      first_line_seen <= 1'b0;
      line_parity <= 1'b0;
      line_count <= 16'd0;
      sample_accept <= 1'b0;
      next_odd <= 1'b0;
      hop <= 4'd0;
      chunk <= 2'd0;
      word <= 7'd0;
      quiet <= 7'd0;
      line_start <= 1'b0;
    end else begin
      if (starting) begin
        in_line <= 1'b1;
      end else if (ending) begin
        in_line <= 1'b0;
      end

      // The counters rest at the end of a line, so hop[0] gives the next line's parity
      if (starting) begin
        first_line_seen <= 1'b1;
        line_parity <= line_parity ^ hop[0];
        line_count <= first_line_seen ? line_count + 16'd1 : 16'd0;
      end

      if (beat0_event) begin
        sample_accept <= accept;
      end

      if (starting) begin
        next_odd <= 1'b0;
      end else if (beat1_event & sample_accept) begin
        next_odd <= ~next_odd;
      end

      if (starting) begin
        hop <= 4'd0;
        chunk <= 2'd0;
        word <= 7'd0;
      end else if (trigger) begin
        word <= word + 7'd1;
        if (word == 7'd127) begin
          if (chunk == 2'd2) begin
            chunk <= 2'd0;
            hop <= hop + 4'd1;
          end else begin
            chunk <= chunk + 2'd1;
          end
        end
      end

      if (beat0_event | beat1_event) begin
        quiet <= 7'd0;
      end else if (~quiet[6]) begin
        quiet <= quiet + 7'd1;
      end

      line_start <= starting;
    end
  end

  always_ff @(posedge clk) begin
    if (starting) begin
      line_hops <= cfg_hops;
      line_lp <= cfg_lp;
      line_shift_short <= cfg_shift_short;
      line_shift_long <= cfg_shift_long;
    end
  end

  // Jobs, one per even input sample
  logic early;

  assign early = (hop == 4'd0) & (chunk == 2'd0) & (word < 7'd7);
  assign job_push = trigger;
  assign job_samples = early ? word[2:0] : 3'd7;
  assign job_info = {line_parity ^ hop[0], hop[2:0], chunk, word};

  // Dropped samples: a partial hop at a cut, and samples outside a line
  logic [9:0] cut_dropped;
  logic drop_sample;
  logic [9:0] owed;
  logic owed_any;

  assign cut_dropped = (position == 9'd0) ? 10'd0 : {position, 1'b0} - 10'(next_odd);
  assign drop_sample = beat0_event & ~accept & first_line_seen;
  assign owed_any = owed != 10'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      owed <= 10'd0;
      sample_dropped <= 1'b0;
    end else begin
      owed <= owed + (ending ? cut_dropped : 10'd0) + 10'(drop_sample) - 10'(owed_any);
      sample_dropped <= owed_any;
    end
  end

  // Finished jobs
  logic done_parity;
  logic [2:0] done_hop;
  logic [1:0] done_chunk;
  logic [6:0] done_word;

  assign {done_parity, done_hop, done_chunk, done_word} = job_done_info;

  // Short store first, so that every ready event follows the writes it needs by one cycle
  assign write_request = job_done;
  assign write_word = done_word;
  assign write_long_slot = {1'b0, done_chunk} + (done_parity ? 3'd3 : 3'd0);
  assign write_short = (done_hop == 3'd0) & (done_chunk != 2'd2);
  assign write_short_slot = {2'b11, done_chunk[0]};

  // Ready events
  logic waiting;
  logic arm;
  logic release_now;
  logic armed;
  logic [2:0] armed_hop;
  logic armed_parity;
  logic ready_long;
  logic ready_short;
  logic [2:0] waiting_hop;
  logic waiting_parity;
  logic close;
  logic long_event;
  logic first_job;
  logic event_long;
  logic event_short;

  // At most the line's newest job is in flight when a line ends, so an armed
  // release is taken by the next job to finish.
  assign waiting = ending & (hop != 4'd0) & (chunk == 2'd0);
  assign waiting_hop = 3'(hop - 4'd1);
  assign waiting_parity = ~(line_parity ^ hop[0]);
  assign arm = waiting & jobs_busy & ~job_done;
  assign release_now = waiting & ~arm;

  assign ready_long = job_done & (done_chunk == 2'd0) & (done_word == 7'd127) & (done_hop != 3'd0);
  assign ready_short = job_done & (done_hop == 3'd0) & (done_chunk == 2'd1) & (done_word == 7'd127);
  assign close = job_done & armed;
  assign long_event = ready_long | close | release_now;
  assign first_job = job_done & (done_hop == 3'd0) & (done_chunk == 2'd0) & (done_word == 7'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
      event_long <= 1'b0;
      event_short <= 1'b0;
      long_ready <= 1'b0;
      short_ready <= 1'b0;
    end else begin
      if (arm) begin
        armed <= 1'b1;
      end else if (job_done) begin
        armed <= 1'b0;
      end
      event_long <= long_event;
      event_short <= ready_short;
      long_ready <= event_long;
      short_ready <= event_short;
    end
  end

  always_ff @(posedge clk) begin
    if (arm) begin
      armed_hop <= waiting_hop;
      armed_parity <= waiting_parity;
    end

    if (release_now) begin
      long_hop <= waiting_hop;
      long_parity <= waiting_parity;
      long_zero <= 1'b1;
    end else if (close) begin
      long_hop <= armed_hop;
      long_parity <= armed_parity;
      long_zero <= 1'b1;
    end else if (ready_long) begin
      long_hop <= done_hop - 3'd1;
      long_parity <= ~done_parity;
      long_zero <= 1'b0;
    end
  end

  // Line fields of the events, taken when a line's first job is written, so
  // that a job finishing after a cut still reports its own line
  logic [15:0] event_line;
  logic [7:0] event_lp;
  logic [5:0] event_shift_short;
  logic [5:0] event_shift_long;

  always_ff @(posedge clk) begin
    if (first_job) begin
      event_line <= line_count;
      event_lp <= line_lp;
      event_shift_short <= line_shift_short;
      event_shift_long <= line_shift_long;
    end
  end

  assign long_line = event_line;
  assign long_lp = event_lp;
  assign long_shift = event_shift_long;
  assign short_line = event_line;
  assign short_lp = event_lp;
  assign short_shift = event_shift_short;

  // Distance to the next point where a long batch can become ready. The
  // counters pass a ready point when its job is pushed, some 60 to 80 cycles
  // before the batch reaches the scheduler, so the distance reads 0 from
  // that push, or from the end that releases a waiting batch, until the
  // batch is out.
  logic batch_passed;
  logic batch_in_flight;
  logic last_hop;
  logic [9:0] to_next_hop;
  logic [8:0] distance;

  assign batch_passed = (trigger & (hop != 4'd0) & (chunk == 2'd0) & (word == 7'd127)) | waiting;

  always_ff @(posedge clk) begin
    if (reset) begin
      batch_in_flight <= 1'b0;
    end else if (batch_passed) begin
      batch_in_flight <= 1'b1;
    end else if (long_ready) begin
      batch_in_flight <= 1'b0;
    end
  end

  assign last_hop = (hop + 4'd1) == line_hops;
  assign to_next_hop = 10'd512 - {1'b0, position};

  always_comb begin
    if (batch_in_flight) begin
      distance = 9'd0;
    end else if (~in_line) begin
      distance = 9'd511;
    end else if (hop == line_hops) begin
      distance = 9'd0;
    end else if ((hop != 4'd0) & (chunk == 2'd0)) begin
      distance = 9'd128 - {2'b00, word};
    end else if (last_hop) begin
      distance = 9'd384 - position;
    end else if (to_next_hop[9]) begin
      distance = 9'd511;
    end else begin
      distance = to_next_hop[8:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_ready_distance <= 9'd511;
      ingest_idle <= 1'b1;
    end else begin
      next_ready_distance <= distance;
      ingest_idle <= ~(in_line | jobs_busy | armed | event_long | event_short);
    end
  end

endmodule
