// AHB-Lite register slave on hclk. Registers answer with zero wait states,
// a write to the configuration sends the whole set to the core, and status
// comes back in snapshots. Spectrum accesses are passed to the core and hold
// the bus until it answers. They end in ERROR when the core is in reset or
// not idle, or goes into reset while the access is open.
module spc_fabric_regs (
  input  logic hclk,
  input  logic hresetn,

  // AHB-Lite slave
  input  logic ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic irq,

  // Configuration copy to the core
  output logic copy_request,
  output logic copy_enable,
  output logic [3:0] copy_hops,
  output logic [7:0] copy_lp,
  output logic [5:0] copy_shift_short,
  output logic [5:0] copy_shift_long,
  input  logic copy_acknowledge,

  // Status snapshots from the core
  input  logic status_request,
  input  logic status_idle,
  input  logic [15:0] status_line_count,
  input  logic [15:0] status_dropped_blocks,
  input  logic [15:0] status_dropped_samples,
  input  logic status_core_reset,
  input  logic status_overrun,
  input  logic status_config_error,
  output logic status_acknowledge,
  input  logic core_in_reset,

  // Spectrum access to the core
  output logic access_request,
  output logic access_write,
  output logic [9:0] access_word,
  output logic [31:0] access_wdata,
  input  logic access_acknowledge,
  input  logic access_error,
  input  logic [31:0] access_rdata
);

  localparam int SETTLE_CYCLES = 8;

  logic reset;

  assign reset = ~hresetn;

  // Settling after hresetn. The core may still answer a request of ours
  // from before the reset for about 10 ns, so no new request goes out for
  // eight cycles.
  logic [2:0] settle_count;
  logic fabric_settling;

  always_ff @(posedge hclk) begin
    if (reset) begin
      settle_count <= 3'd0;
      fabric_settling <= 1'b1;
    end else if (fabric_settling) begin
      settle_count <= settle_count + 3'd1;
      if (settle_count == 3'(SETTLE_CYCLES - 1)) begin
        fabric_settling <= 1'b0;
      end
    end
  end

  // Synchronisers
  logic copy_acknowledge_sync;
  logic status_request_sync;
  logic access_acknowledge_sync;
  logic core_in_reset_sync;

  spc_sync u_copy_acknowledge_sync (
    .clk(hclk),
    .d(copy_acknowledge),
    .q(copy_acknowledge_sync)
  );

  spc_sync u_status_request_sync (
    .clk(hclk),
    .d(status_request),
    .q(status_request_sync)
  );

  spc_sync u_access_acknowledge_sync (
    .clk(hclk),
    .d(access_acknowledge),
    .q(access_acknowledge_sync)
  );

  spc_sync u_core_in_reset_sync (
    .clk(hclk),
    .d(core_in_reset),
    .q(core_in_reset_sync)
  );

  // Address phase
  localparam logic [3:0] INDEX_CTRL = 4'd0;
  localparam logic [3:0] INDEX_HOPS = 4'd1;
  localparam logic [3:0] INDEX_PULSE = 4'd2;
  localparam logic [3:0] INDEX_SHIFT = 4'd3;
  localparam logic [3:0] INDEX_STATUS = 4'd4;
  localparam logic [3:0] INDEX_IRQ_ENABLE = 4'd5;
  localparam logic [3:0] INDEX_LINE_COUNT = 4'd6;
  localparam logic [3:0] INDEX_DROPPED_BLOCKS = 4'd7;
  localparam logic [3:0] INDEX_DROPPED_SAMPLES = 4'd8;

  typedef enum logic [2:0] {
    AHB_IDLE,
    AHB_ERROR_FIRST,
    AHB_ERROR_SECOND,
    AHB_ACCESS,
    AHB_ACCESS_DONE
  } ahb_state_t;

  ahb_state_t ahb_state;
  logic transfer;
  logic word_size;
  logic spectrum_address;
  logic register_address;

  assign transfer = hresetn & ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign word_size = ahb_hsize == 3'b010;
  assign spectrum_address = ahb_haddr[12];
  assign register_address = (ahb_haddr[12:6] == 7'd0) & (ahb_haddr[5:2] <= INDEX_DROPPED_SAMPLES);

  // Data phase of a register transfer
  logic data_register;
  logic data_write;
  logic [3:0] data_index;
  logic [9:0] data_word;
  logic register_write;

  always_ff @(posedge hclk) begin
    if (reset) begin
      data_register <= 1'b0;
    end else begin
      data_register <= transfer & word_size & register_address;
    end
  end

  always_ff @(posedge hclk) begin
    if (transfer) begin
      data_write <= ahb_hwrite;
      data_index <= ahb_haddr[5:2];
      data_word <= ahb_haddr[11:2];
    end
  end

  assign register_write = data_register & data_write;

  // Spectrum access request. A toggle of access_request asks, and the access
  // is answered once the synchronised acknowledge has followed it. An access
  // open when the core goes into reset ends in ERROR, and the core drops its
  // request while it settles. No access starts in a cycle with hresetn low,
  // since the master may already have dropped its write data.
  logic access_phase;
  logic access_open;
  logic access_outstanding;
  logic access_start;
  logic access_abort;
  logic access_answer;

  assign access_phase = hresetn & (ahb_state == AHB_ACCESS);
  assign access_outstanding = access_request ^ access_acknowledge_sync;
  assign access_start = access_phase & ~access_open & ~access_outstanding & ~core_in_reset_sync & ~fabric_settling;
  assign access_abort = access_phase & core_in_reset_sync;
  assign access_answer = access_phase & access_open & ~access_outstanding & ~core_in_reset_sync;

  always_ff @(posedge hclk) begin
    if (reset) begin
      access_request <= 1'b0;
      access_open <= 1'b0;
    end else begin
      if (access_start) begin
        access_request <= ~access_request;
      end
      if (access_start) begin
        access_open <= 1'b1;
      end else if (access_abort | access_answer) begin
        access_open <= 1'b0;
      end
    end
  end

  // Once the core has answered, the payload turns into a read. The reset
  // clears the toggle, so both sides of the handshake start from a known
  // value, and a request that this makes carries the stored payload, a read
  // or the access still open, which the core then does again.
  always_ff @(posedge hclk) begin
    if (access_start) begin
      access_write <= data_write;
      access_word <= data_word;
      access_wdata <= ahb_hwdata;
    end else if (!fabric_settling && !access_outstanding) begin
      access_write <= 1'b0;
    end
  end

  logic [31:0] access_result;

  always_ff @(posedge hclk) begin
    if (access_answer) begin
      access_result <= access_rdata;
    end
  end

  // Transfer state
  always_ff @(posedge hclk) begin
    if (reset) begin
      ahb_state <= AHB_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      case (ahb_state)
        AHB_ERROR_FIRST: begin
          ahb_state <= AHB_ERROR_SECOND;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b1;
        end
        AHB_ACCESS: begin
          if (access_abort || (access_answer && access_error)) begin
            ahb_state <= AHB_ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (access_answer) begin
            ahb_state <= AHB_ACCESS_DONE;
            ahb_hreadyout <= 1'b1;
          end
        end
        default: begin
          if (transfer && (!word_size || (spectrum_address && core_in_reset_sync))) begin
            ahb_state <= AHB_ERROR_FIRST;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (transfer && spectrum_address) begin
            ahb_state <= AHB_ACCESS;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b0;
          end else begin
            ahb_state <= AHB_IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
          end
        end
      endcase
    end
  end

  // Configuration registers
  logic ctrl_enable;
  logic [3:0] hops;
  logic [7:0] pulse_length;
  logic [5:0] shift_short;
  logic [5:0] shift_long;
  logic [2:0] irq_enable;
  logic config_written;

  assign config_written = register_write & (data_index <= INDEX_SHIFT);

  always_ff @(posedge hclk) begin
    if (reset) begin
      ctrl_enable <= 1'b0;
      hops <= 4'd8;
      pulse_length <= 8'd129;
      shift_short <= 6'd0;
      shift_long <= 6'd0;
      irq_enable <= 3'd0;
    end else if (register_write) begin
      case (data_index)
        INDEX_CTRL: ctrl_enable <= ahb_hwdata[0];
        INDEX_HOPS: hops <= ahb_hwdata[3:0];
        INDEX_PULSE: pulse_length <= ahb_hwdata[7:0];
        INDEX_SHIFT: begin
          shift_short <= ahb_hwdata[5:0];
          shift_long <= ahb_hwdata[13:8];
        end
        INDEX_IRQ_ENABLE: irq_enable <= ahb_hwdata[2:0];
        default: begin
        end
      endcase
    end
  end

  // Status snapshots, taken when the synchronised request rises. The
  // acknowledge is frozen during hresetn rather than cleared, for the same
  // reason as on the core side.
  logic status_capture;
  logic snapshot_fresh;
  logic snapshot_core_reset;
  logic snapshot_overrun;
  logic snapshot_config_error;
  logic core_idle;
  logic [15:0] line_count;
  logic [15:0] dropped_blocks;
  logic [15:0] dropped_samples;

  assign status_capture = hresetn & status_request_sync & ~status_acknowledge;

  always_ff @(posedge hclk) begin
    if (hresetn) begin
      if (status_capture) begin
        status_acknowledge <= 1'b1;
      end else if (!status_request_sync) begin
        status_acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (reset) begin
      core_idle <= 1'b0;
      line_count <= 16'd0;
      dropped_blocks <= 16'd0;
      dropped_samples <= 16'd0;
    end else if (status_capture) begin
      core_idle <= status_idle;
      line_count <= status_line_count;
      dropped_blocks <= status_dropped_blocks;
      dropped_samples <= status_dropped_samples;
    end
  end

  always_ff @(posedge hclk) begin
    if (status_capture) begin
      snapshot_core_reset <= status_core_reset;
      snapshot_overrun <= status_overrun;
      snapshot_config_error <= status_config_error;
    end
  end

  always_ff @(posedge hclk) begin
    if (reset) begin
      snapshot_fresh <= 1'b0;
    end else begin
      snapshot_fresh <= status_capture;
    end
  end

  // Configuration copy. The payload is loaded only while no handshake is
  // open and is not cleared by hresetn, so the core never catches it
  // changing. Writes in the meantime wait for the next copy. A copy open
  // when the core goes into reset is abandoned, and the core asks again.
  logic copy_pending;
  logic copy_start;
  logic copy_done;
  logic copy_busy;
  logic reset_copy_wanted;
  logic reset_copy_open;

  assign copy_start = hresetn & copy_pending & ~copy_request & ~copy_acknowledge_sync & ~fabric_settling & ~core_in_reset_sync;
  assign copy_done = copy_request & copy_acknowledge_sync & ~core_in_reset_sync;
  assign copy_busy = copy_pending | copy_request | copy_acknowledge_sync;

  always_ff @(posedge hclk) begin
    if (reset) begin
      copy_pending <= 1'b1;
      copy_request <= 1'b0;
    end else begin
      if (config_written || (snapshot_fresh && snapshot_core_reset)) begin
        copy_pending <= 1'b1;
      end else if (copy_start) begin
        copy_pending <= 1'b0;
      end
      if (copy_start) begin
        copy_request <= 1'b1;
      end else if (copy_done || core_in_reset_sync) begin
        copy_request <= 1'b0;
      end
    end
  end

  // CORE_RESET rises once the copy that the core asked for has gone through
  always_ff @(posedge hclk) begin
    if (reset) begin
      reset_copy_wanted <= 1'b0;
      reset_copy_open <= 1'b0;
    end else begin
      if (snapshot_fresh && snapshot_core_reset) begin
        reset_copy_wanted <= 1'b1;
      end else if (copy_start) begin
        reset_copy_wanted <= 1'b0;
      end
      if (copy_start) begin
        reset_copy_open <= reset_copy_wanted;
      end else if (copy_done || core_in_reset_sync) begin
        reset_copy_open <= 1'b0;
      end
    end
  end

  // Sticky bits: CORE_RESET, OVERRUN, CONFIG_ERROR
  logic [2:0] sticky;
  logic [2:0] sticky_set;
  logic [2:0] sticky_clear;

  assign sticky_set[0] = copy_done & reset_copy_open;
  assign sticky_set[1] = snapshot_fresh & snapshot_overrun;
  assign sticky_set[2] = snapshot_fresh & snapshot_config_error;
  assign sticky_clear = (register_write && data_index == INDEX_STATUS) ? ahb_hwdata[3:1] : 3'd0;

  always_ff @(posedge hclk) begin
    if (reset) begin
      sticky <= 3'd0;
      irq <= 1'b0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
      irq <= |(sticky & irq_enable);
    end
  end

  always_ff @(posedge hclk) begin
    if (copy_start) begin
      copy_enable <= ctrl_enable;
      copy_hops <= hops;
      copy_lp <= pulse_length;
      copy_shift_short <= shift_short;
      copy_shift_long <= shift_long;
    end
  end

  // Read data
  logic [31:0] register_value;

  always_comb begin
    case (data_index)
      INDEX_CTRL: register_value = {31'd0, ctrl_enable};
      INDEX_HOPS: register_value = {28'd0, hops};
      INDEX_PULSE: register_value = {24'd0, pulse_length};
      INDEX_SHIFT: register_value = {18'd0, shift_long, 2'd0, shift_short};
      INDEX_STATUS: register_value = {27'd0, copy_busy, sticky, core_idle};
      INDEX_IRQ_ENABLE: register_value = {29'd0, irq_enable};
      INDEX_LINE_COUNT: register_value = {16'd0, line_count};
      INDEX_DROPPED_BLOCKS: register_value = {16'd0, dropped_blocks};
      INDEX_DROPPED_SAMPLES: register_value = {16'd0, dropped_samples};
      default: register_value = 32'd0;
    endcase
  end

  assign ahb_hrdata = (ahb_state == AHB_ACCESS_DONE) ? access_result : (data_register ? register_value : 32'd0);

endmodule
