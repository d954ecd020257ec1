// Salalah-PC eight-beam pulse compressor
module salalah_pc (
  input  logic clk,
  input  logic hclk,
  input  logic rst_n,
  input  logic hresetn,

  // Beamformer input
  input  logic [127:0] bf_data,
  input  logic bf_valid,
  input  logic bf_start,

  // Output stream
  output logic [63:0] out_data,
  output logic out_valid,
  output logic out_first,
  output logic out_last,
  input  logic out_ready,

  // AHB-Lite registers
  input  logic ahb_hsel,
  input  logic ahb_hwrite,
  input  logic ahb_hready,
  input  logic [12:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic irq,

  // Test
  input  logic scan_en,
  input  logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out
);

  import spc_pkg::*;

  // Scan chains are stitched into the netlist after synthesis
  assign scan_out = 8'd0;

  // Core reset
  logic reset;

  spc_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .reset(reset)
  );

  // Core copy of the registers
  logic cfg_enable;
  logic [3:0] cfg_hops;
  logic [7:0] cfg_lp;
  logic [5:0] cfg_shift_short;
  logic [5:0] cfg_shift_long;

  // Downconverter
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

  // Line control
  logic write_request;
  logic [6:0] write_word;
  logic [2:0] write_long_slot;
  logic write_short;
  logic [2:0] write_short_slot;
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
  logic sample_dropped;
  logic ingest_idle;
  logic [8:0] next_ready_distance;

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

  // Overlap-save buffer
  logic wr_event;
  logic [2:0] wr_slot;
  logic [6:0] wr_word;
  logic fs_req;
  logic [6:0] fs_word;
  logic [2:0] fs_beam;
  logic [11:0] fs_slots;
  logic [3:0] fs_zero;
  logic fs_grant;
  logic fs_valid;
  logic [127:0] fs_data;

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

  // Scheduler
  logic blk_valid;
  logic blk_ready;
  logic [2:0] blk_beam;
  logic [11:0] blk_slots;
  logic [3:0] blk_zero;
  logic blk_filter;
  logic [8:0] blk_first;
  logic [8:0] blk_count;
  logic [BLK_INFO_WIDTH-1:0] blk_info;
  logic blk_dropped;
  logic queue_empty;
  logic [4:0] blocks_dropped;

  spc_scheduler u_scheduler (
    .clk(clk),
    .reset(reset),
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
    .next_ready_distance(next_ready_distance),
    .wr_event(wr_event),
    .wr_slot(wr_slot),
    .blk_valid(blk_valid),
    .blk_ready(blk_ready),
    .blk_beam(blk_beam),
    .blk_slots(blk_slots),
    .blk_zero(blk_zero),
    .blk_filter(blk_filter),
    .blk_first(blk_first),
    .blk_count(blk_count),
    .blk_info(blk_info),
    .blk_dropped(blk_dropped),
    .queue_empty(queue_empty),
    .blocks_dropped(blocks_dropped)
  );

  // Transform engine
  logic spec_ce;
  logic [7:0] spec_addr;
  logic [127:0] spectrum_rdata;
  logic drain_start;
  logic signed [EXPONENT_WIDTH-1:0] drain_exponent;
  logic [16:0] drain_max;
  logic drain_spec_sat;
  logic [BLK_INFO_WIDTH-1:0] drain_info;
  logic drain_valid;
  logic drain_ready;
  logic [63:0] drain_data;
  logic drain_last;
  logic engine_idle;

  spc_engine u_engine (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .blk_valid(blk_valid),
    .blk_ready(blk_ready),
    .blk_beam(blk_beam),
    .blk_slots(blk_slots),
    .blk_zero(blk_zero),
    .blk_filter(blk_filter),
    .blk_first(blk_first),
    .blk_count(blk_count),
    .blk_info(blk_info),
    .fs_req(fs_req),
    .fs_word(fs_word),
    .fs_beam(fs_beam),
    .fs_slots(fs_slots),
    .fs_zero(fs_zero),
    .fs_grant(fs_grant),
    .fs_valid(fs_valid),
    .fs_data(fs_data),
    .wr_event(wr_event),
    .wr_slot(wr_slot),
    .wr_word(wr_word),
    .blk_dropped(blk_dropped),
    .spec_ce(spec_ce),
    .spec_addr(spec_addr),
    .spec_rdata(spectrum_rdata),
    .drain_start(drain_start),
    .drain_exponent(drain_exponent),
    .drain_max(drain_max),
    .drain_spec_sat(drain_spec_sat),
    .drain_info(drain_info),
    .drain_valid(drain_valid),
    .drain_ready(drain_ready),
    .drain_data(drain_data),
    .drain_last(drain_last),
    .engine_idle(engine_idle)
  );

  // Output
  logic output_idle;

  spc_output u_output (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .drain_start(drain_start),
    .drain_exponent(drain_exponent),
    .drain_max(drain_max),
    .drain_spec_sat(drain_spec_sat),
    .drain_info(drain_info),
    .drain_valid(drain_valid),
    .drain_ready(drain_ready),
    .drain_data(drain_data),
    .drain_last(drain_last),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_last(out_last),
    .out_ready(out_ready),
    .output_idle(output_idle)
  );

  // Register crossings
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

  spc_fabric_regs u_fabric_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .irq(irq),
    .copy_request(copy_request),
    .copy_enable(copy_enable),
    .copy_hops(copy_hops),
    .copy_lp(copy_lp),
    .copy_shift_short(copy_shift_short),
    .copy_shift_long(copy_shift_long),
    .copy_acknowledge(copy_acknowledge),
    .status_request(status_request),
    .status_idle(status_idle),
    .status_line_count(status_line_count),
    .status_dropped_blocks(status_dropped_blocks),
    .status_dropped_samples(status_dropped_samples),
    .status_core_reset(status_core_reset),
    .status_overrun(status_overrun),
    .status_config_error(status_config_error),
    .status_acknowledge(status_acknowledge),
    .core_in_reset(core_in_reset),
    .access_request(access_request),
    .access_write(access_write),
    .access_word(access_word),
    .access_wdata(access_wdata),
    .access_acknowledge(access_acknowledge),
    .access_error(access_error),
    .access_rdata(access_rdata)
  );

  logic access_active;
  logic access_ce;
  logic access_we;
  logic [7:0] access_addr;
  logic [127:0] access_row;

  spc_core_regs u_core_regs (
    .clk(clk),
    .reset(reset),
    .copy_request(copy_request),
    .copy_enable(copy_enable),
    .copy_hops(copy_hops),
    .copy_lp(copy_lp),
    .copy_shift_short(copy_shift_short),
    .copy_shift_long(copy_shift_long),
    .copy_acknowledge(copy_acknowledge),
    .cfg_enable(cfg_enable),
    .cfg_hops(cfg_hops),
    .cfg_lp(cfg_lp),
    .cfg_shift_short(cfg_shift_short),
    .cfg_shift_long(cfg_shift_long),
    .status_request(status_request),
    .status_idle(status_idle),
    .status_line_count(status_line_count),
    .status_dropped_blocks(status_dropped_blocks),
    .status_dropped_samples(status_dropped_samples),
    .status_core_reset(status_core_reset),
    .status_overrun(status_overrun),
    .status_config_error(status_config_error),
    .status_acknowledge(status_acknowledge),
    .core_in_reset(core_in_reset),
    .access_request(access_request),
    .access_write(access_write),
    .access_word(access_word),
    .access_wdata(access_wdata),
    .access_acknowledge(access_acknowledge),
    .access_error(access_error),
    .access_rdata(access_rdata),
    .access_active(access_active),
    .access_ce(access_ce),
    .access_we(access_we),
    .access_addr(access_addr),
    .access_row(access_row),
    .spectrum_rdata(spectrum_rdata),
    .line_start(line_start),
    .line_count(line_count),
    .sample_dropped(sample_dropped),
    .blocks_dropped(blocks_dropped),
    .ingest_idle(ingest_idle),
    .queue_empty(queue_empty),
    .engine_idle(engine_idle),
    .output_idle(output_idle)
  );

  // Spectrum store, handed to the register access while it runs. The
  // access starts only on an idle core, so the engine is not reading then.
  logic spectrum_ce;
  logic spectrum_we;
  logic [7:0] spectrum_addr;

  assign spectrum_ce = access_active ? access_ce : spec_ce;
  assign spectrum_we = access_active & access_we;
  assign spectrum_addr = access_active ? access_addr : spec_addr;

  spc_sram_spectrum u_spectrum (
    .clk(clk),
    .reset(reset),
    .ce(spectrum_ce),
    .we(spectrum_we),
    .addr(spectrum_addr),
    .wdata(access_row),
    .rdata(spectrum_rdata)
  );

endmodule
