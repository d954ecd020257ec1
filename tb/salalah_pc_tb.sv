`timescale 1ns/1ps

// Self-checking top-level testbench of salalah_pc, run once per case in tests/cases.
// The bench drives and samples every port mid-cycle, so each rising edge sees
// settled inputs and the bench knows what that edge will take. The input stream
// and out_ready run in the clk process, the register actions on their own thread
// through the AHB master, and the output packets go to the stream checker.
module salalah_pc_tb;
  import spc_pkg::*;
  import spc_tb_pkg::*;

  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_PHASE = 0.3;
  localparam int MAX_SAMPLES = 32768;
  localparam int MAX_ACTIONS = 16384;
  localparam int MAX_WORDS = 65536;
  localparam int SPECTRUM_WORDS = 1024;
  localparam int QUIET_END = 4096;
  localparam int QUIET_GIVE_UP = 20000;
  localparam int CORE_RESET_CYCLES = 20;
  localparam int FABRIC_RESET_CYCLES = 8;

  // registers
  localparam logic [12:0] CTRL = 13'h000;
  localparam logic [12:0] HOPS = 13'h004;
  localparam logic [12:0] PULSE = 13'h008;
  localparam logic [12:0] SHIFT = 13'h00C;
  localparam logic [12:0] STATUS = 13'h010;
  localparam logic [12:0] IRQ_ENABLE = 13'h014;
  localparam logic [12:0] LINE_COUNT = 13'h018;
  localparam logic [12:0] DROPPED_BLOCKS = 13'h01C;
  localparam logic [12:0] DROPPED_SAMPLES = 13'h020;
  localparam logic [12:0] SPECTRUM = 13'h1000;

  // STATUS bits
  localparam int IDLE = 0;
  localparam int CORE_RESET = 1;
  localparam int OVERRUN = 2;
  localparam int CONFIG_ERROR = 3;
  localparam int COPY_BUSY = 4;

  // Ports
  logic         clk;
  logic         hclk;
  logic         rst_n;
  logic         hresetn;
  logic [127:0] bf_data;
  logic         bf_valid;
  logic         bf_start;
  logic [63:0]  out_data;
  logic         out_valid;
  logic         out_first;
  logic         out_last;
  logic         out_ready;
  logic         ahb_hsel;
  logic         ahb_hwrite;
  logic         ahb_hready;
  logic [12:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  salalah_pc dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .bf_data       (bf_data),
    .bf_valid      (bf_valid),
    .bf_start      (bf_start),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_first     (out_first),
    .out_last      (out_last),
    .out_ready     (out_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hready),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  spc_tb_ahb_master ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata),
    .irq       (irq)
  );

  // The only slave on the bus, so its hreadyout is the bus hready.
  assign ahb_hready = ahb_hreadyout;

  assign scan_en = 1'b0;
  assign test_mode = 1'b0;
  assign scan_in = 8'h00;

  // Clocks
  real period_ns;

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The hclk edges fall between clk edges at 1.0 ns, so neither domain sees the other's edges.
  initial begin
    hclk = 0;
    #(HCLK_PHASE);
    forever begin
      hclk = 1;
      #(HCLK_PERIOD / 2.0);
      hclk = 0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // Vectors
  string test_name;
  string case_directory;
  logic [260:0] sample_words [MAX_SAMPLES];
  logic [72:0]  action_words [MAX_ACTIONS];
  logic [32:0]  spectrum_words [SPECTRUM_WORDS + 1];
  logic [32:0]  counts_words [2];
  logic [64:0]  packet_words [MAX_WORDS];
  int sample_count;
  int action_count;
  logic [31:0] expected_counts;

  spc_packet_checker packets;

  // Errors
  int errors;
  int messages;
  int notes;

  function automatic void error(string text);
    errors++;
    if (messages < 30)
      $display("ERROR [%0t] %s", $realtime, text);
    else if (messages == 30)
      $display("ERROR [%0t] further errors not printed", $realtime);
    messages++;
  endfunction

  function automatic void note(string text);
    if (notes < 40)
      $display("NOTE [%0t] %s", $realtime, text);
    notes++;
  endfunction

  // clk process state
  longint cycle;
  bit started;
  bit stream_started;
  int current_sample;
  int phase;
  logic [255:0] sample_beats;
  logic [31:0] data_noise;
  int core_reset_left;
  int core_reset_low;
  int reset_window;
  bit core_reset_requested;
  int core_reset_index;
  int core_reset_cycles;
  int core_resets_started;
  int core_resets_finished;
  int ready_hold;
  bit ready_hold_requested;
  int ready_hold_request;
  event sample_started;
  bit bursts;
  int burst_left;
  logic [31:0] ready_noise;

  initial begin
    rst_n = 0;
    bf_data = '0;
    bf_valid = 0;
    bf_start = 0;
    out_ready = 1;
    cycle = 0;
    started = 0;
    stream_started = 0;
    current_sample = -1;
    phase = 0;
    sample_beats = '0;
    data_noise = 32'h6b8b_4567;
    core_reset_left = CORE_RESET_CYCLES;
    core_reset_low = 0;
    reset_window = 0;
    core_reset_requested = 0;
    core_reset_index = 0;
    core_reset_cycles = 0;
    core_resets_started = 0;
    core_resets_finished = 0;
    ready_hold = 0;
    ready_hold_requested = 0;
    ready_hold_request = 0;
    bursts = 0;
    burst_left = 0;
    ready_noise = 32'h2545_f491;
    errors = 0;
    messages = 0;
    notes = 0;
    packets = new();
  end

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // Core clock process
  always @(negedge clk) begin
    bit ready;
    cycle++;

    if (started && $isunknown({out_data, out_valid, out_first, out_last, scan_out}))
      error("unknown value on a stream output or scan_out");

    // core reset
    if (started && !rst_n && core_reset_low >= 4 && out_valid)
      error("out_valid high while the core is in reset");
    if (core_reset_left > 0) begin
      core_reset_left--;
      core_reset_low++;
      if (core_reset_left == 0) begin
        rst_n = 1;
        reset_window = 8;
        if (core_resets_started > 0)
          core_resets_finished++;
      end
    end else if (reset_window > 0) begin
      reset_window--;
    end

    // out_ready for the next edge
    if (ready_hold_requested) begin
      ready_hold = ready_hold_request;
      ready_hold_requested = 0;
    end
    ready = 1;
    if (ready_hold > 0) begin
      ready = 0;
      ready_hold--;
    end else if (bursts) begin
      if (burst_left > 0) begin
        ready = 0;
        burst_left--;
      end else if (out_valid || packets.in_packet) begin
        ready_noise = xorshift(ready_noise);
        if (ready_noise[4:0] == 5'd0) begin
          ready = 0;
          burst_left = int'(ready_noise[31:8]) % 30;
        end
      end
    end

    if (started)
      packets.observe(out_valid, out_first, out_last, out_data, ready,
                      !rst_n || reset_window > 0, cycle);
    out_ready = ready;

    // input stream
    bf_valid = 0;
    bf_start = 0;
    data_noise = xorshift(data_noise);
    bf_data = {4{data_noise}};
    if (stream_started) begin
      if (phase == 0) begin
        current_sample++;
        -> sample_started;
        sample_beats = '0;
        if (current_sample < sample_count && sample_words[current_sample][256]) begin
          sample_beats = sample_words[current_sample][255:0];
          bf_valid = 1;
          bf_start = sample_words[current_sample][257];
          bf_data = sample_beats[127:0];
        end
        if (core_reset_requested && current_sample >= core_reset_index) begin
          if (current_sample > core_reset_index)
            note($sformatf("core reset of sample %0d applied at sample %0d", core_reset_index, current_sample));
          core_reset_requested = 0;
          core_reset_left = core_reset_cycles;
          core_reset_low = 0;
          core_resets_started++;
          rst_n = 0;
        end
      end else if (phase == 1 && current_sample < sample_count && sample_words[current_sample][256]) begin
        bf_valid = 1;
        bf_data = sample_beats[255:128];
      end
      phase = (phase + 1) % 32;
    end
  end

  // Vector loading
  function automatic bit file_exists(string path);
    int handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  // Loads one packet file into the checker. Unloaded words keep bit 64 set.
  function automatic bit load_packets(string name, bit required);
    string path = {case_directory, "/", name};
    logic [63:0] file_words[$];
    if (!file_exists(path)) begin
      $display("ERROR vectors: cannot open %s", path);
      return 0;
    end
    foreach (packet_words[index])
      packet_words[index] = {1'b1, 64'h0};
    $readmemh(path, packet_words);
    if (!packet_words[MAX_WORDS - 1][64]) begin
      $display("ERROR vectors: %s holds more than %0d words", path, MAX_WORDS - 1);
      return 0;
    end
    for (int index = 0; !packet_words[index][64]; index++)
      file_words.push_back(packet_words[index][63:0]);
    return packets.add_packets(file_words, required, name);
  endfunction

  function automatic bit load_order();
    string path = {case_directory, "/order.hex"};
    logic [63:0] file_words[$];
    if (!file_exists(path)) begin
      $display("ERROR vectors: cannot open %s", path);
      return 0;
    end
    foreach (packet_words[index])
      packet_words[index] = {1'b1, 64'h0};
    $readmemh(path, packet_words);
    for (int index = 0; index < MAX_WORDS && !packet_words[index][64]; index++)
      file_words.push_back(packet_words[index][63:0]);
    return packets.add_order(file_words, "order.hex");
  endfunction

  function automatic bit load_vectors();
    string path;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR no +test=CASE given");
      return 0;
    end
    case_directory = {"tests/cases/", test_name};

    // samples
    path = {case_directory, "/samples.hex"};
    if (!file_exists(path)) begin
      $display("ERROR vectors: cannot open %s", path);
      return 0;
    end
    foreach (sample_words[index])
      sample_words[index] = {1'b1, 260'h0};
    $readmemh(path, sample_words);
    sample_count = 0;
    while (sample_count < MAX_SAMPLES && !sample_words[sample_count][260]) begin
      if (sample_words[sample_count][259:258] != 2'b00
          || (sample_words[sample_count][257] && !sample_words[sample_count][256])) begin
        $display("ERROR vectors: samples.hex record %0d has illegal flags", sample_count);
        return 0;
      end
      sample_count++;
    end
    if (sample_count == 0 || sample_count >= MAX_SAMPLES) begin
      $display("ERROR vectors: samples.hex holds %0d records", sample_count);
      return 0;
    end

    // actions
    path = {case_directory, "/actions.hex"};
    if (!file_exists(path)) begin
      $display("ERROR vectors: cannot open %s", path);
      return 0;
    end
    foreach (action_words[index])
      action_words[index] = {1'b1, 72'h0};
    $readmemh(path, action_words);
    action_count = 0;
    while (action_count < MAX_ACTIONS && !action_words[action_count][72]) begin
      logic [15:0] address = action_words[action_count][47:32];
      if (!(address < 16'h2000 || (address >= 16'hF000 && address <= 16'hF005))) begin
        $display("ERROR vectors: actions.hex entry %0d has address %h", action_count, address);
        return 0;
      end
      if (action_count > 0 && action_words[action_count][71:48] < action_words[action_count - 1][71:48]) begin
        $display("ERROR vectors: actions.hex entry %0d is out of order", action_count);
        return 0;
      end
      action_count++;
    end
    if (action_count >= MAX_ACTIONS) begin
      $display("ERROR vectors: actions.hex holds too many entries");
      return 0;
    end

    // spectrum
    path = {case_directory, "/spectrum.hex"};
    if (!file_exists(path)) begin
      $display("ERROR vectors: cannot open %s", path);
      return 0;
    end
    foreach (spectrum_words[index])
      spectrum_words[index] = {1'b1, 32'h0};
    $readmemh(path, spectrum_words);
    for (int index = 0; index < SPECTRUM_WORDS; index++)
      if (spectrum_words[index][32]) begin
        $display("ERROR vectors: spectrum.hex holds %0d words, not %0d", index, SPECTRUM_WORDS);
        return 0;
      end
    if (!spectrum_words[SPECTRUM_WORDS][32]) begin
      $display("ERROR vectors: spectrum.hex holds more than %0d words", SPECTRUM_WORDS);
      return 0;
    end

    // counts
    path = {case_directory, "/counts.hex"};
    if (!file_exists(path)) begin
      $display("ERROR vectors: cannot open %s", path);
      return 0;
    end
    counts_words[0] = {1'b1, 32'h0};
    counts_words[1] = {1'b1, 32'h0};
    $readmemh(path, counts_words);
    if (counts_words[0][32] || !counts_words[1][32]) begin
      $display("ERROR vectors: counts.hex must hold exactly one word");
      return 0;
    end
    expected_counts = counts_words[0][31:0];

    // packets
    if (!load_packets("required.hex", 1))
      return 0;
    if (!load_packets("optional.hex", 0))
      return 0;
    if (!load_order())
      return 0;

    $display("NOTE case %s: %0d sample times, %0d actions, %0d required and %0d optional packets, %0d ordered sequences",
             test_name, sample_count, action_count, packets.required_total, packets.optional_total,
             packets.order_sequences);
    return 1;
  endfunction

  // Register model of the fabric side
  logic [31:0] register_ctrl;
  logic [31:0] register_hops;
  logic [31:0] register_pulse;
  logic [31:0] register_shift;
  bit idle_confirmed;
  bit range_error_written;
  bit core_reset_expected;
  bit fabric_reset_seen;
  bit core_reset_seen;
  bit [3:0] status_written;
  bit running_access_checked;

  function automatic void register_defaults();
    register_ctrl = 32'h0;
    register_hops = 32'h8;
    register_pulse = 32'h81;
    register_shift = 32'h0;
  endfunction

  function automatic bit config_in_range();
    return register_hops >= 2 && register_hops <= 8 && register_pulse >= 1 && register_pulse <= 129;
  endfunction

  function automatic logic [31:0] read_mask(logic [12:0] address);
    case (address)
      CTRL: return 32'h0000_0001;
      HOPS: return 32'h0000_000F;
      PULSE: return 32'h0000_00FF;
      SHIFT: return 32'h0000_3F3F;
      IRQ_ENABLE: return 32'h0000_0007;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit read_write_register(logic [12:0] address);
    return address == CTRL || address == HOPS || address == PULSE || address == SHIFT
           || address == IRQ_ENABLE;
  endfunction

  function automatic bit mapped_register(logic [12:0] address);
    return address <= DROPPED_SAMPLES && address[1:0] == 2'b00;
  endfunction

  function automatic void track_write(logic [12:0] address, logic [31:0] data);
    case (address)
      CTRL: begin
        register_ctrl = data & read_mask(CTRL);
        if (data[0])
          idle_confirmed = 0;
      end
      HOPS: register_hops = data & read_mask(HOPS);
      PULSE: register_pulse = data & read_mask(PULSE);
      SHIFT: register_shift = data & read_mask(SHIFT);
      STATUS: begin
        status_written |= data[3:0];
        if (data[CORE_RESET])
          core_reset_expected = 0;
      end
      default: ;
    endcase
    if (!config_in_range())
      range_error_written = 1;
  endfunction

  // AHB helpers
  task automatic expect_read(logic [12:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    bit failed;
    ahb.read(address, data, failed);
    if (failed)
      error($sformatf("%s: read of %h got ERROR", what, address));
    else if (data !== expected)
      error($sformatf("%s: read of %h gave %h, expected %h", what, address, data, expected));
  endtask

  task automatic read_register(logic [12:0] address, output logic [31:0] data);
    bit failed;
    ahb.read(address, data, failed);
    if (failed)
      error($sformatf("read of %h got ERROR", address));
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(STATUS, status);
  endtask

  task automatic check_irq(logic [2:0] enable, logic [31:0] status, string when);
    ahb.idle(6);
    if (irq !== |(status[3:1] & enable))
      error($sformatf("%s: irq %b with STATUS %h and IRQ_ENABLE %b", when, irq, status, enable));
  endtask

  task automatic poll_status(int bit_index, bit value, int limit, output logic [31:0] status);
    for (int poll = 0; poll < limit; poll++) begin
      read_status(status);
      if (status[bit_index] == value)
        return;
      ahb.idle(4);
    end
    error($sformatf("STATUS bit %0d not %0d after %0d polls (STATUS %h)", bit_index, value, limit, status));
  endtask

  // Register write with read-back where the register holds what was written.
  task automatic register_write(logic [12:0] address, logic [31:0] data, string what);
    logic [31:0] back;
    bit write_failed;
    bit read_failed;
    if (read_write_register(address) || !mapped_register(address)) begin
      ahb.write_read(address, data, back, write_failed, read_failed);
      if (write_failed || read_failed)
        error($sformatf("%s: write and read-back of %h got ERROR", what, address));
      else if (back !== (data & read_mask(address)))
        error($sformatf("%s: %h written to %h read back as %h", what, data, address, back));
    end else begin
      ahb.write(address, data, write_failed);
      if (write_failed)
        error($sformatf("%s: write to %h got ERROR", what, address));
    end
    track_write(address, data);
  endtask

  // Expected store contents, from the load and every write that got OKAY
  logic [31:0] spectrum_expected [SPECTRUM_WORDS];

  // Spectrum writes due together go out pipelined. Their response is known
  // while the core is known to run (ERROR) or known to be idle (OKAY).
  task automatic spectrum_writes(int first, int last);
    logic [31:0] status;
    int expectation = -1;
    int final_id;
    int first_id = -1;
    if (register_ctrl[0] && config_in_range()) begin
      poll_status(COPY_BUSY, 0, 2000, status);
      expectation = 1;
    end else if (!register_ctrl[0] && idle_confirmed) begin
      expectation = 0;
    end
    for (int position = first; position <= last; position++) begin
      final_id = ahb.push_transfer(1, action_words[position][44:32], action_words[position][31:0], 3'd2,
                                   position > first);
      if (position == first)
        first_id = final_id;
    end
    ahb.wait_for(final_id);
    if (last > first)
      $display("NOTE actions %0d to %0d: %0d spectrum writes ended at sample %0d", first, last,
               last - first + 1, current_sample);
    for (int position = first; position <= last; position++) begin
      int id = first_id + position - first;
      logic [12:0] address = action_words[position][44:32];
      if (expectation == 1 && !ahb.result_error[id])
        error($sformatf("action %0d: spectrum write to %h while running got OKAY", position, address));
      if (expectation == 0 && ahb.result_error[id])
        error($sformatf("action %0d: spectrum write to %h while idle got ERROR", position, address));
      if (!ahb.result_error[id])
        spectrum_expected[address[11:2]] = action_words[position][31:0];
    end
    if (expectation < 0)
      note($sformatf("actions %0d to %0d: spectrum writes with the core state unknown, responses not checked",
                     first, last));
  endtask

  // Pipelined reads of the store, every word or a few at the ends of each filter.
  task automatic spectrum_read_back(bit full, string when);
    int words[$];
    int first_id = -1;
    int final_id;
    for (int word = 0; word < SPECTRUM_WORDS; word++)
      if (full || word % 512 <= 1 || word % 512 >= 510)
        words.push_back(word);
    foreach (words[position]) begin
      final_id = ahb.push_transfer(0, SPECTRUM + 13'(4 * words[position]), 32'h0, 3'd2, position > 0);
      if (position == 0)
        first_id = final_id;
    end
    ahb.wait_for(final_id);
    foreach (words[position]) begin
      int id = first_id + position;
      if (ahb.result_error[id])
        error($sformatf("%s: spectrum read of word %0d got ERROR", when, words[position]));
      else if (ahb.result_data[id] !== spectrum_expected[words[position]])
        error($sformatf("%s: spectrum word %0d read %h, expected %h", when, words[position],
                        ahb.result_data[id], spectrum_expected[words[position]]));
    end
  endtask

  // Start of run
  task automatic power_up();
    logic [31:0] status;
    logic [31:0] data;
    bit failed;
    int first;
    int last;
    longint load_start;

    // Write and read back in the first cycle after hresetn is released
    first = ahb.push_reset(FABRIC_RESET_CYCLES);
    void'(ahb.push_transfer(1, IRQ_ENABLE, 32'h7, 3'd2, 0));
    last = ahb.push_transfer(0, IRQ_ENABLE, 32'h0, 3'd2, 1);
    ahb.wait_for(last);
    if (ahb.result_error[last - 1] || ahb.result_error[last] || ahb.result_data[last] !== 32'h7)
      error($sformatf("power-up: IRQ_ENABLE written in the first cycle after hresetn read back %h",
                      ahb.result_data[last]));
    while (!started)
      @(negedge hclk);

    // defaults
    expect_read(CTRL, 32'h0, "power-up");
    expect_read(HOPS, 32'h8, "power-up");
    expect_read(PULSE, 32'h81, "power-up");
    expect_read(SHIFT, 32'h0, "power-up");
    expect_read(LINE_COUNT, 32'h0, "power-up");
    expect_read(DROPPED_BLOCKS, 32'h0, "power-up");
    expect_read(DROPPED_SAMPLES, 32'h0, "power-up");
    expect_read(13'h024, 32'h0, "unmapped");
    expect_read(13'h0FFC, 32'h0, "unmapped");

    // core leaves reset and asks for its copy
    poll_status(CORE_RESET, 1, 2000, status);
    poll_status(COPY_BUSY, 0, 2000, status);
    poll_status(IDLE, 1, 2000, status);
    if (status[3:0] !== 4'b0011)
      error($sformatf("power-up: STATUS %h, expected IDLE and CORE_RESET only", status));
    check_irq(3'h7, status, "power-up");
    ahb.write(STATUS, 32'h2, failed);
    if (failed)
      error("power-up: STATUS write got ERROR");
    read_status(status);
    if (status[CORE_RESET])
      error("power-up: CORE_RESET not cleared by writing 1");
    check_irq(3'h7, status, "power-up after clear");
    register_write(IRQ_ENABLE, 32'h0, "power-up");

    // size and address decoding
    ahb.transfer(0, CTRL, 32'h0, 3'd0, data, failed);
    if (!failed)
      error("byte read of CTRL got OKAY");
    ahb.transfer(1, HOPS, 32'h3, 3'd1, data, failed);
    if (!failed)
      error("halfword write of HOPS got OKAY");
    expect_read(HOPS, 32'h8, "after halfword write");
    register_write(13'h024, 32'hFFFF_FFFF, "unmapped");

    // every bit of the copied registers both ways, then the defaults again;
    // all patterns are in range, so no copy is rejected
    register_write(HOPS, 32'h5, "bit pattern");
    register_write(HOPS, 32'h2, "bit pattern");
    register_write(PULSE, 32'h55, "bit pattern");
    register_write(PULSE, 32'h2A, "bit pattern");
    register_write(SHIFT, 32'h2A15, "bit pattern");
    register_write(SHIFT, 32'h152A, "bit pattern");
    register_write(HOPS, 32'h8, "defaults");
    register_write(PULSE, 32'h81, "defaults");
    register_write(SHIFT, 32'h0, "defaults");
    poll_status(COPY_BUSY, 0, 2000, status);
    read_status(status);
    if (status[CONFIG_ERROR])
      error($sformatf("bit patterns: CONFIG_ERROR set by in-range copies (STATUS %h)", status));

    // spectra, pipelined
    load_start = ahb.cycle;
    first = -1;
    for (int word = 0; word < SPECTRUM_WORDS; word++) begin
      last = ahb.push_transfer(1, SPECTRUM + 13'(4 * word), spectrum_words[word][31:0], 3'd2, word > 0);
      spectrum_expected[word] = spectrum_words[word][31:0];
      if (word == 0)
        first = last;
    end
    ahb.wait_for(last);
    $display("NOTE spectrum load: %0d writes in %0d hclk cycles", SPECTRUM_WORDS, ahb.cycle - load_start);
    for (int id = first; id <= last; id++)
      if (ahb.result_error[id])
        error($sformatf("spectrum load: word %0d got ERROR", id - first));
    spectrum_read_back(0, "spectrum load");
    idle_confirmed = 1;
  endtask

  // Actions
  task automatic wait_sample(int index);
    while (current_sample < index)
      @(sample_started);
  endtask

  task automatic core_reset_action(int index, int cycles);
    int finished = core_resets_finished;
    logic [31:0] data;
    bit failed;
    if (cycles < 1) begin
      error($sformatf("core reset action of %0d cycles", cycles));
      return;
    end
    core_reset_index = index;
    core_reset_cycles = cycles;
    core_reset_requested = 1;
    while (core_reset_requested)
      @(negedge clk);
    idle_confirmed = 0;

    // A spectrum access while the core is held in reset must get ERROR.
    if (cycles >= 24) begin
      while (core_reset_low < 4 && core_reset_left > 0)
        @(negedge clk);
      ahb.read(SPECTRUM, data, failed);
      if (!failed)
        error("spectrum read during a core reset got OKAY");
      else
        note("spectrum read during the core reset got ERROR");
    end
    while (core_resets_finished <= finished)
      @(negedge clk);
    core_reset_seen = 1;
    core_reset_expected = 1;

    // the fabric keeps its registers
    expect_read(CTRL, register_ctrl, "after core reset");
    expect_read(HOPS, register_hops, "after core reset");
    expect_read(PULSE, register_pulse, "after core reset");
    expect_read(SHIFT, register_shift, "after core reset");
  endtask

  // The next action, if it is a register write due now, goes in the first
  // cycle after release; otherwise the bench reads CTRL and HOPS there.
  task automatic fabric_reset_action(int position, int index, int cycles, output bit consumed);
    logic [12:0] address = 13'h0;
    logic [31:0] data = 32'h0;
    logic [31:0] status;
    int write_id;
    int read_id;
    consumed = 0;
    if (position + 1 < action_count && int'(action_words[position + 1][71:48]) <= index
        && action_words[position + 1][47:32] < 16'h1000) begin
      consumed = 1;
      address = action_words[position + 1][44:32];
      data = action_words[position + 1][31:0];
    end
    wait_sample(index);
    void'(ahb.push_reset(cycles));
    if (consumed) begin
      write_id = ahb.push_transfer(1, address, data, 3'd2, 0);
      read_id = ahb.push_transfer(0, address, 32'h0, 3'd2, 1);
    end else begin
      write_id = ahb.push_transfer(0, CTRL, 32'h0, 3'd2, 0);
      read_id = ahb.push_transfer(0, HOPS, 32'h0, 3'd2, 1);
    end
    ahb.wait_for(read_id);

    fabric_reset_seen = 1;
    register_defaults();
    idle_confirmed = 0;
    core_reset_expected = 0;
    status_written = '0;
    range_error_written = 0;
    if (ahb.result_error[write_id] || ahb.result_error[read_id])
      error("first transfer after hresetn got ERROR");
    if (consumed) begin
      if (read_write_register(address) && ahb.result_data[read_id] !== (data & read_mask(address)))
        error($sformatf("%h written in the first cycle after hresetn read back %h", address,
                        ahb.result_data[read_id]));
      note($sformatf("%h written in the first cycle after hresetn and read back", address));
      track_write(address, data);
    end else begin
      if (ahb.result_data[write_id] !== 32'h0 || ahb.result_data[read_id] !== 32'h8)
        error($sformatf("first reads after hresetn gave CTRL %h HOPS %h", ahb.result_data[write_id],
                        ahb.result_data[read_id]));
    end

    // the rest of the register set is back at its defaults
    if (address != PULSE)
      expect_read(PULSE, 32'h81, "after hresetn");
    if (address != SHIFT)
      expect_read(SHIFT, 32'h0, "after hresetn");
    if (address != IRQ_ENABLE)
      expect_read(IRQ_ENABLE, 32'h0, "after hresetn");
    read_status(status);
    if (status[3:1] !== 3'b000)
      error($sformatf("STATUS %h after hresetn, sticky bits not cleared", status));
  endtask

  // The spectrum write after this action meets hresetn in its first data-phase
  // cycle, with the core idle. The word must then read its old value or the new one.
  task automatic fabric_reset_write_action(int position, int index, int cycles);
    logic [12:0] address;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] value;
    int accesses;
    int write_id;
    bit failed;
    if (position + 1 >= action_count || action_words[position + 1][47:32] < 16'h1000
        || action_words[position + 1][47:32] >= 16'h2000 || cycles < 1) begin
      error($sformatf("action %0d: a write under hresetn needs a spectrum write after it", position));
      return;
    end
    address = action_words[position + 1][44:32];
    data = action_words[position + 1][31:0];
    old_value = spectrum_expected[address[11:2]];
    wait_sample(index);
    if (register_ctrl[0] || !idle_confirmed)
      error($sformatf("action %0d: write under hresetn without a confirmed idle core", position));
    accesses = ahb.spectrum_accesses;
    write_id = ahb.push_reset_write(address, data, cycles);
    ahb.wait_for(write_id);

    fabric_reset_seen = 1;
    register_defaults();
    core_reset_expected = 0;
    status_written = '0;
    range_error_written = 0;

    ahb.idle(4);
    ahb.read(address, value, failed);
    if (failed)
      error($sformatf("spectrum read of word %0d after hresetn got ERROR", address[11:2]));
    else if (value !== old_value && value !== data)
      error($sformatf("spectrum word %0d read %h after hresetn met its write of %h, with %0d spectrum accesses since the last hresetn; expected %h or %h",
                      address[11:2], value, data, accesses, old_value, data));
    else
      note($sformatf("spectrum word %0d read %h after hresetn met its write of %h, with %0d spectrum accesses since the last hresetn",
                     address[11:2], value, data, accesses));
    if (!failed)
      spectrum_expected[address[11:2]] = value;
  endtask

  task automatic wait_idle_action(int index);
    logic [31:0] status;
    wait_sample(index);
    poll_status(IDLE, 1, 200000, status);
    if (!register_ctrl[0]) begin
      if (packets.in_packet || out_valid)
        error("STATUS.IDLE read 1 while a packet is still being sent");
      idle_confirmed = 1;
    end
  endtask

  task automatic ready_hold_action(int index, int cycles);
    wait_sample(index);
    ready_hold_request = cycles;
    ready_hold_requested = 1;
    while (ready_hold_requested)
      @(negedge clk);
  endtask

  // Hold out_ready low once a header has gone out, so that the action after
  // this one meets a packet in flight
  task automatic packet_hold_action(int index, int cycles);
    wait_sample(index);
    do
      @(posedge clk);
    while (!(out_valid && out_first && out_ready));
    ready_hold_request = cycles;
    ready_hold_requested = 1;
    while (ready_hold_requested)
      @(negedge clk);
  endtask

  // The spectrum case also reads the store once while the core runs.
  task automatic running_access_check();
    logic [31:0] status;
    logic [31:0] data;
    bit failed;
    if (running_access_checked || test_name != "spectrum" || !register_ctrl[0] || !config_in_range())
      return;
    running_access_checked = 1;
    poll_status(COPY_BUSY, 0, 2000, status);
    ahb.read(SPECTRUM + 13'h4, data, failed);
    if (!failed)
      error("spectrum read while the core runs got OKAY");
    else
      note("spectrum read while the core runs got ERROR");
  endtask

  // While out_ready is held, the ring writer reaches the hop 0 batch. Its queued
  // blocks fall together at the writer's first word, but the first stage that
  // stalls on the held drain has read ahead and falls alone at a later word.
  task automatic overrun_steps_check();
    logic [31:0] value;
    logic [31:0] steps[$];
    string text = "";
    steps.push_back(32'h0);
    while (ready_hold > 0 || ready_hold_requested) begin
      read_register(DROPPED_BLOCKS, value);
      if (value !== steps[$])
        steps.push_back(value);
    end
    foreach (steps[position])
      text = {text, $sformatf(" %0d", steps[position])};
    note($sformatf("DROPPED_BLOCKS while out_ready was held:%s", text));
    if (steps.size() < 3 || steps[1] < 2 || steps[2] !== steps[1] + 1)
      error("overrun: DROPPED_BLOCKS did not rise for the queued blocks first and then by one for the stalled first stage");
  endtask

  task automatic run_actions();
    for (int position = 0; position < action_count; position++) begin
      int index = int'(action_words[position][71:48]);
      logic [15:0] address = action_words[position][47:32];
      logic [31:0] data = action_words[position][31:0];
      string what = $sformatf("action %0d", position);
      bit consumed;
      case (address)
        16'hF000: core_reset_action(index, int'(data));
        16'hF001: begin
          fabric_reset_action(position, index, int'(data), consumed);
          if (consumed)
            position++;
        end
        16'hF002: wait_idle_action(index);
        16'hF003: ready_hold_action(index, int'(data));
        16'hF004: packet_hold_action(index, int'(data));
        16'hF005: begin
          fabric_reset_write_action(position, index, int'(data));
          position++;
        end
        default: begin
          wait_sample(index);
          if (address >= 16'h1000) begin
            int last = position;
            while (last + 1 < action_count && action_words[last + 1][47:32] >= 16'h1000
                   && action_words[last + 1][47:32] < 16'h2000
                   && int'(action_words[last + 1][71:48]) <= current_sample)
              last++;
            spectrum_writes(position, last);
            position = last;
          end else begin
            register_write(address[12:0], data, what);
          end
          running_access_check();
        end
      endcase
    end
  endtask

  // End of run
  task automatic final_checks();
    logic [31:0] status;
    logic [31:0] line_count;
    logic [31:0] dropped_blocks;
    logic [31:0] dropped_samples;
    int expected_total;
    int received_total;
    bit failed;

    read_register(LINE_COUNT, line_count);
    read_register(DROPPED_BLOCKS, dropped_blocks);
    read_register(DROPPED_SAMPLES, dropped_samples);
    read_status(status);
    $display("NOTE registers: STATUS %h LINE_COUNT %0d DROPPED_BLOCKS %0d DROPPED_SAMPLES %0d",
             status, line_count, dropped_blocks, dropped_samples);

    // counters against the model
    if (expected_counts[15:0] != 16'hFFFF && line_count !== {16'h0, expected_counts[15:0]})
      error($sformatf("LINE_COUNT %0d, expected %0d", line_count, expected_counts[15:0]));
    if (expected_counts[31:16] != 16'hFFFF && dropped_samples !== {16'h0, expected_counts[31:16]})
      error($sformatf("DROPPED_SAMPLES %0d, expected %0d", dropped_samples, expected_counts[31:16]));

    // dropped blocks
    expected_total = packets.required_total + packets.optional_total;
    received_total = packets.received_required + packets.received_optional;
    if (test_name == "workload" || test_name == "hops8") begin
      if (dropped_blocks != 0)
        error($sformatf("full-rate case dropped %0d blocks", dropped_blocks));
    end
    if (test_name == "overrun") begin
      if (dropped_blocks == 0)
        error("overrun case dropped no block");
      if (dropped_blocks != 32'(expected_total - received_total))
        error($sformatf("DROPPED_BLOCKS %0d but %0d expected blocks never arrived", dropped_blocks,
                        expected_total - received_total));
    end
    if (test_name == "saturation" && packets.received_saturated == 0)
      error("saturation case received no packet with the saturation flag");
    if (test_name == "spectrum" && !running_access_checked)
      error("spectrum case never enabled the core, so no access while running was tried");

    // STATUS
    if (status[COPY_BUSY])
      error("COPY_BUSY still set at the end");
    if (config_in_range() && status[IDLE] !== !register_ctrl[0])
      error($sformatf("STATUS.IDLE %b with ENABLE %b at the end", status[IDLE], register_ctrl[0]));
    if (!status_written[CORE_RESET] && status[CORE_RESET] !== core_reset_expected)
      error($sformatf("CORE_RESET %b, expected %b", status[CORE_RESET], core_reset_expected));
    if (!status_written[OVERRUN] && !fabric_reset_seen && dropped_blocks != 0 && !status[OVERRUN])
      error("blocks dropped but OVERRUN clear");
    if (!core_reset_seen && dropped_blocks == 0 && status[OVERRUN])
      error("OVERRUN set with no block dropped");
    if (!status_written[CONFIG_ERROR]) begin
      if (!config_in_range() && !status[CONFIG_ERROR])
        error("out-of-range HOPS or PULSE left CONFIG_ERROR clear");
      if (!range_error_written && status[CONFIG_ERROR])
        error("CONFIG_ERROR set with every HOPS and PULSE value in range");
    end

    // irq as the case left it, then from each enable, then the sticky bits cleared
    check_irq(ahb.irq_enable, status, "end");
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      register_write(IRQ_ENABLE, 32'(1 << bit_index), "irq check");
      check_irq(3'(1 << bit_index), status, "end");
    end
    register_write(IRQ_ENABLE, 32'h0, "irq check");
    check_irq(3'h0, status, "end");
    ahb.write(STATUS, 32'hE, failed);
    if (failed)
      error("end: STATUS write got ERROR");
    read_status(status);
    if (status[3:1] !== 3'b000)
      error($sformatf("STATUS %h after writing 1 to every sticky bit", status));
    register_write(IRQ_ENABLE, 32'h7, "irq check");
    check_irq(3'h7, status, "end after clear");

    // store contents, once the core has stopped
    if (!register_ctrl[0] && config_in_range()) begin
      poll_status(IDLE, 1, 2000, status);
      spectrum_read_back(test_name == "spectrum", "end");
    end else if (test_name == "spectrum") begin
      error("spectrum case left the core enabled, so the store was not read back");
    end

    // packets
    if (packets.in_packet)
      error("a packet was still open at the end");
    packets.check_order();
    packets.report_missing();
  endtask

  // Block time allowed: 1,800 cycles from 32 entries up, 50 more per entry
  // below that, at most 2,600
  function automatic int allowed_block_cycles(int entries);
    int allowed = 1800 + 50 * ((entries < 32) ? 32 - entries : 0);
    return (allowed > 2600) ? 2600 : allowed;
  endfunction

  task automatic finish_run(string reason);
    int total = errors + ahb.errors + packets.errors;
    real block_time;
    if (reason != "")
      $display("ERROR %s", reason);
    if (test_name == "workload") begin
      block_time = packets.block_cycles();
      if (block_time < 0.0) begin
        $display("ERROR no long batch seen, block_cycles not measured");
        total++;
      end else begin
        $display("FIGURE block_cycles %0d", longint'(block_time));
        if (block_time > real'(allowed_block_cycles(RF_ENTRIES))) begin
          $display("ERROR block_cycles %0d above the %0d allowed at %0d register-file entries",
                   longint'(block_time), allowed_block_cycles(RF_ENTRIES), RF_ENTRIES);
          total++;
        end
      end
      $display("FIGURE rf_entries %0d", RF_ENTRIES);
    end
    if (reason != "")
      total++;
    packets.report_kinds();
    $display("SUMMARY test=%s required %0d/%0d optional %0d/%0d cut %0d cycles %0d errors %0d",
             test_name, packets.received_required, packets.required_total,
             packets.received_optional, packets.optional_total, packets.cut_packets, cycle, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  real watchdog_ns;

  // Test sequence
  task automatic run_case();
    bursts = test_name == "ready_bursts";

    // watchdog, sized from the case
    watchdog_ns = period_ns * (32.0 * sample_count + 40000.0) + HCLK_PERIOD * 32768.0;
    fork
      begin
        #(watchdog_ns);
        finish_run($sformatf("watchdog expired at %0.0f ns", watchdog_ns));
      end
    join_none

    // both resets
    fork
      power_up();
      begin
        while (!rst_n || !ahb.started)
          @(negedge clk);
        started = 1;
      end
    join

    // actions and samples side by side
    stream_started = 1;
    run_actions();
    if (test_name == "overrun")
      overrun_steps_check();
    wait_sample(sample_count);
    while (ready_hold > 0 || ready_hold_requested)
      @(negedge clk);
    forever begin
      repeat (256) @(negedge clk);
      if (packets.quiet_cycles >= longint'(QUIET_GIVE_UP)
          || (packets.quiet_cycles >= longint'(QUIET_END) && packets.missing_required() == 0))
        break;
    end
    final_checks();
    finish_run("");
  endtask

  initial begin
    idle_confirmed = 0;
    range_error_written = 0;
    core_reset_expected = 0;
    fabric_reset_seen = 0;
    core_reset_seen = 0;
    status_written = '0;
    running_access_checked = 0;
    register_defaults();
    #0;

    if (!load_vectors())
      finish_run("vectors could not be read");
    else
      run_case();
  end

endmodule
