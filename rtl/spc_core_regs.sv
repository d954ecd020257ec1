// Core side of the register crossings. We take configuration copies from the
// fabric, range-check them and drive the core copy, send status snapshots
// back continuously, and perform spectrum accesses as a read-modify-write of
// the 128-bit row while the core is idle. Each payload is held steady by its
// handshake while the other side may be taking it.
module spc_core_regs (
  input  logic clk,
  input  logic reset,

  // Configuration copy from the fabric
  input  logic copy_request,
  input  logic copy_enable,
  input  logic [3:0] copy_hops,
  input  logic [7:0] copy_lp,
  input  logic [5:0] copy_shift_short,
  input  logic [5:0] copy_shift_long,
  output logic copy_acknowledge,

  // Core copy
  output logic cfg_enable,
  output logic [3:0] cfg_hops,
  output logic [7:0] cfg_lp,
  output logic [5:0] cfg_shift_short,
  output logic [5:0] cfg_shift_long,

  // Status snapshots to the fabric
  output logic status_request,
  output logic status_idle,
  output logic [15:0] status_line_count,
  output logic [15:0] status_dropped_blocks,
  output logic [15:0] status_dropped_samples,
  output logic status_core_reset,
  output logic status_overrun,
  output logic status_config_error,
  input  logic status_acknowledge,
  output logic core_in_reset,

  // Spectrum access from the fabric
  input  logic access_request,
  input  logic access_write,
  input  logic [9:0] access_word,
  input  logic [31:0] access_wdata,
  output logic access_acknowledge,
  output logic access_error,
  output logic [31:0] access_rdata,

  // Spectrum store port while an access runs
  output logic access_active,
  output logic access_ce,
  output logic access_we,
  output logic [7:0] access_addr,
  output logic [127:0] access_row,
  input  logic [127:0] spectrum_rdata,

  // Core activity
  input  logic line_start,
  input  logic [15:0] line_count,
  input  logic sample_dropped,
  input  logic [4:0] blocks_dropped,
  input  logic ingest_idle,
  input  logic queue_empty,
  input  logic engine_idle,
  input  logic output_idle
);

  localparam int SETTLE_CYCLES = 16;

  // Settling after reset. The fabric may still act on a request or an
  // acknowledge of ours from before the reset for about 10 ns, so the status
  // and spectrum handshakes stay quiet for 16 cycles. The fabric sees the
  // reset and the settling as one level, long enough for hclk to catch.
  logic [3:0] settle_count;
  logic core_settling;

  always_ff @(posedge clk) begin
    if (reset) begin
      settle_count <= 4'd0;
      core_settling <= 1'b1;
    end else if (core_settling) begin
      settle_count <= settle_count + 4'd1;
      if (settle_count == 4'(SETTLE_CYCLES - 1)) begin
        core_settling <= 1'b0;
      end
    end
  end

  assign core_in_reset = core_settling;

  // Synchronisers
  logic copy_request_sync;
  logic status_acknowledge_sync;
  logic access_request_sync;

  spc_sync u_copy_request_sync (
    .clk(clk),
    .d(copy_request),
    .q(copy_request_sync)
  );

  spc_sync u_status_acknowledge_sync (
    .clk(clk),
    .d(status_acknowledge),
    .q(status_acknowledge_sync)
  );

  spc_sync u_access_request_sync (
    .clk(clk),
    .d(access_request),
    .q(access_request_sync)
  );

  // Configuration copy, taken when the synchronised request rises and
  // range-checked in the next cycle. The acknowledge is frozen in reset
  // rather than cleared, because dropping it early would let the fabric
  // change the payload under a late capture.
  logic copy_capture;
  logic copy_check;
  logic copy_hold_enable;
  logic [3:0] copy_hold_hops;
  logic [7:0] copy_hold_lp;
  logic [5:0] copy_hold_shift_short;
  logic [5:0] copy_hold_shift_long;
  logic copy_in_range;
  logic copy_rejected;

  assign copy_capture = ~reset & copy_request_sync & ~copy_acknowledge;

  always_ff @(posedge clk) begin
    if (!reset) begin
      if (copy_capture) begin
        copy_acknowledge <= 1'b1;
      end else if (!copy_request_sync) begin
        copy_acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (copy_capture) begin
      copy_hold_enable <= copy_enable;
      copy_hold_hops <= copy_hops;
      copy_hold_lp <= copy_lp;
      copy_hold_shift_short <= copy_shift_short;
      copy_hold_shift_long <= copy_shift_long;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      copy_check <= 1'b0;
    end else begin
      copy_check <= copy_capture;
    end
  end

  assign copy_in_range = (copy_hold_hops >= 4'd2) & (copy_hold_hops <= 4'd8) & (copy_hold_lp != 8'd0) & (copy_hold_lp <= 8'd129);
  assign copy_rejected = copy_check & ~copy_in_range;

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_enable <= 1'b0;
      cfg_hops <= 4'd8;
      cfg_lp <= 8'd129;
      cfg_shift_short <= 6'd0;
      cfg_shift_long <= 6'd0;
    end else if (copy_check & copy_in_range) begin
      cfg_enable <= copy_hold_enable;
      cfg_hops <= copy_hold_hops;
      cfg_lp <= copy_hold_lp;
      cfg_shift_short <= copy_hold_shift_short;
      cfg_shift_long <= copy_hold_shift_long;
    end
  end

  // Core idle
  logic core_idle;

  always_ff @(posedge clk) begin
    if (reset) begin
      core_idle <= 1'b0;
    end else begin
      core_idle <= ~cfg_enable & ingest_idle & queue_empty & engine_idle & output_idle;
    end
  end

  // Counters
  logic [15:0] last_line_count;
  logic [15:0] dropped_blocks;
  logic [15:0] dropped_samples;
  logic [16:0] dropped_blocks_sum;

  assign dropped_blocks_sum = {1'b0, dropped_blocks} + 17'(blocks_dropped);

  always_ff @(posedge clk) begin
    if (reset) begin
      last_line_count <= 16'd0;
      dropped_blocks <= 16'd0;
      dropped_samples <= 16'd0;
    end else begin
      if (line_start) begin
        last_line_count <= line_count;
      end
      dropped_blocks <= dropped_blocks_sum[16] ? 16'hffff : dropped_blocks_sum[15:0];
      if (sample_dropped && dropped_samples != 16'hffff) begin
        dropped_samples <= dropped_samples + 16'd1;
      end
    end
  end

  // Events waiting for the next snapshot
  logic pending_core_reset;
  logic pending_overrun;
  logic pending_config_error;
  logic new_overrun;
  logic status_load;

  assign new_overrun = blocks_dropped != 5'd0;
  assign status_load = ~core_settling & ~status_request & ~status_acknowledge_sync;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_core_reset <= 1'b1;
      pending_overrun <= 1'b0;
      pending_config_error <= 1'b0;
    end else if (status_load) begin
      pending_core_reset <= 1'b0;
      pending_overrun <= 1'b0;
      pending_config_error <= 1'b0;
    end else begin
      pending_overrun <= pending_overrun | new_overrun;
      pending_config_error <= pending_config_error | copy_rejected;
    end
  end

  // Status snapshots
  always_ff @(posedge clk) begin
    if (reset) begin
      status_request <= 1'b0;
    end else if (status_load) begin
      status_request <= 1'b1;
    end else if (status_acknowledge_sync) begin
      status_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && status_load) begin
      status_idle <= core_idle;
      status_line_count <= last_line_count;
      status_dropped_blocks <= dropped_blocks;
      status_dropped_samples <= dropped_samples;
      status_core_reset <= pending_core_reset;
      status_overrun <= pending_overrun | new_overrun;
      status_config_error <= pending_config_error | copy_rejected;
    end
  end

  // Spectrum access, read-modify-write of one row. This handshake is
  // two-phase (a request is a toggle of access_request, and the answer a
  // toggle of access_acknowledge). A write then takes seven hclk cycles at
  // the port, where four phases would take about ten.
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_READ,
    ACCESS_CAPTURE,
    ACCESS_WRITE
  } access_state_t;

  access_state_t access_state;
  logic access_pending;
  logic access_start;
  logic [1:0] access_lane;
  logic access_write_q;
  logic [31:0] access_wdata_q;
  logic [127:0] merged_row;

  assign access_pending = access_request_sync ^ access_acknowledge;
  assign access_start = ~core_settling & access_pending & (access_state == ACCESS_IDLE);

  // Lane merge by comparison, not by a variable part-select, which Yosys
  // writes back as a negative-index select that Verilator reads as zero
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (access_lane == 2'(lane)) begin
        merged_row[32*lane+:32] = access_wdata_q;
      end else begin
        merged_row[32*lane+:32] = spectrum_rdata[32*lane+:32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      access_state <= ACCESS_IDLE;
      access_active <= 1'b0;
      access_ce <= 1'b0;
      access_we <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (access_start && core_idle) begin
            access_state <= ACCESS_READ;
            access_active <= 1'b1;
            access_ce <= 1'b1;
          end
        end
        ACCESS_READ: begin
          access_state <= ACCESS_CAPTURE;
          access_ce <= 1'b0;
        end
        ACCESS_CAPTURE: begin
          if (access_write_q) begin
            access_state <= ACCESS_WRITE;
            access_ce <= 1'b1;
            access_we <= 1'b1;
          end else begin
            access_state <= ACCESS_IDLE;
            access_active <= 1'b0;
          end
        end
        default: begin
          access_state <= ACCESS_IDLE;
          access_active <= 1'b0;
          access_ce <= 1'b0;
          access_we <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      access_addr <= access_word[9:2];
      access_lane <= access_word[1:0];
      access_write_q <= access_write;
      access_wdata_q <= access_wdata;
    end
  end

  // The macro output goes straight into flops
  always_ff @(posedge clk) begin
    if (access_state == ACCESS_CAPTURE) begin
      access_rdata <= spectrum_rdata[32*access_lane+:32];
      access_row <= merged_row;
    end
  end

  // A write is answered at the edge that writes the row, so a core reset
  // stops both or neither. While settling, the acknowledge follows the
  // request, which drops any request from before the reset. The fabric
  // starts no new access until it has seen the settling end.
  logic access_done;
  logic access_refused;

  assign access_refused = access_start & ~core_idle;
  assign access_done = access_refused | (access_state == ACCESS_WRITE) | ((access_state == ACCESS_CAPTURE) & ~access_write_q);

  always_ff @(posedge clk) begin
    if (!reset) begin
      if (core_settling) begin
        access_acknowledge <= access_request_sync;
      end else if (access_done) begin
        access_acknowledge <= ~access_acknowledge;
        access_error <= access_refused;
      end
    end
  end

endmodule
