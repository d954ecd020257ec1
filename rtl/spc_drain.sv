// Drain of a finished block. After I0, position p sits in working SRAM
// p[8] ^ p[0], half p[7], word p[6:0], so we read each even position and its
// odd neighbour together, one word from each SRAM, into a queue at the top of
// the register file (ports W4, W5, R4, R5). The queue hands out positions k and
// k + 1 a beat from the first sent position, which may be odd, and the read
// position goes to the sequencer so that the next first stage waits for it.
module spc_drain
  import spc_pkg::*;
#(
  parameter int QUEUE_ENTRIES = 8,
  localparam int QUEUE_ADDRESS_WIDTH = $clog2(QUEUE_ENTRIES),
  localparam int WRITE_STRIDE = QUEUE_ENTRIES % 2 == 0 ? 2 : 1,
  localparam int WRITE_ADDRESS_WIDTH = $clog2(QUEUE_ENTRIES / WRITE_STRIDE)
) (
  input  logic clk,
  input  logic reset,

  // Block to drain, loaded when I0 has written its last word
  input  logic load,
  input  logic [8:0] first,
  input  logic [8:0] count,
  input  logic [BLK_INFO_WIDTH-1:0] info,
  input  logic signed [EXPONENT_WIDTH-1:0] exponent,
  input  logic spectrum_saturated,
  input  logic maximum_done,
  input  logic [16:0] maximum,

  // Working SRAM reads
  output logic sram_read,
  output logic [1:0][6:0] sram_address,
  input  logic [1:0][63:0] sram_data,

  // Queue in the register file
  output logic [1:0] rf_write_enable,
  output logic [1:0][WRITE_ADDRESS_WIDTH-1:0] rf_write_address,
  output logic [1:0][35:0] rf_write_data,
  output logic [1:0] rf_read_enable,
  output logic [1:0][QUEUE_ADDRESS_WIDTH-1:0] rf_read_address,
  input  logic [1:0][35:0] rf_read_data,

  // Read progress for the first stage
  output logic busy,
  output logic reading,
  output logic [9:0] read_position,
  output logic [8:0] last_position,

  // Drain port
  output logic drain_start,
  output logic signed [EXPONENT_WIDTH-1:0] drain_exponent,
  output logic [16:0] drain_max,
  output logic drain_spec_sat,
  output logic [BLK_INFO_WIDTH-1:0] drain_info,
  output logic drain_valid,
  input  logic drain_ready,
  output logic [63:0] drain_data,
  output logic drain_last
);

  // Two places on in the queue
  function automatic logic [QUEUE_ADDRESS_WIDTH-1:0] advance(input logic [QUEUE_ADDRESS_WIDTH-1:0] slot);
    logic [QUEUE_ADDRESS_WIDTH:0] next;
    next = {1'b0, slot} + (QUEUE_ADDRESS_WIDTH + 1)'(2);
    advance = QUEUE_ADDRESS_WIDTH'((next >= (QUEUE_ADDRESS_WIDTH + 1)'(QUEUE_ENTRIES)) ? next - (QUEUE_ADDRESS_WIDTH + 1)'(QUEUE_ENTRIES) : next);
  endfunction

  // Block parameters
  logic odd_count;
  logic [8:0] last_beat;
  logic started;

  always_ff @(posedge clk) begin
    if (load) begin
      last_position <= first + count - 9'd1;
      odd_count <= count[0];
      last_beat <= (count - 9'd1) >> 1;
      drain_exponent <= exponent;
      drain_spec_sat <= spectrum_saturated;
      drain_info <= info;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_max <= 17'd0;
    end else if (maximum_done) begin
      drain_max <= maximum;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_start <= 1'b0;
      started <= 1'b0;
    end else begin
      drain_start <= maximum_done;
      if (load) begin
        started <= 1'b0;
      end else if (drain_start) begin
        started <= 1'b1;
      end
    end
  end

  // Reads, one even and one odd position a cycle. The queue counts start at
  // -1 for an odd first position, whose even neighbour is read and skipped.
  logic beat_load;
  logic read_next;
  logic signed [4:0] queued;
  logic signed [4:0] available;

  assign reading = busy & (read_position <= {1'b0, last_position});
  assign read_next = reading & ((queued <= 5'(QUEUE_ENTRIES - 2)) | beat_load);

  always_ff @(posedge clk) begin
    if (load) begin
      read_position <= {1'b0, first[8:1], 1'b0};
    end else if (read_next) begin
      read_position <= read_position + 10'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (read_next) begin
      sram_address[0] <= {read_position[6:1], read_position[8]};
      sram_address[1] <= {read_position[6:1], ~read_position[8]};
    end
  end

  // Landing in the queue, two cycles after the read
  logic landing;
  logic [1:0] read_half;
  logic [1:0] read_swap;
  logic [63:0] even_word;
  logic [63:0] odd_word;
  logic [1:0][QUEUE_ADDRESS_WIDTH-1:0] land_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      sram_read <= 1'b0;
      landing <= 1'b0;
    end else begin
      sram_read <= read_next;
      landing <= sram_read;
    end
  end

  always_ff @(posedge clk) begin
    read_half[0] <= read_position[7];
    read_swap[0] <= read_position[8];
    read_half[1] <= read_half[0];
    read_swap[1] <= read_swap[0];
  end

  assign even_word = read_swap[1] ? sram_data[1] : sram_data[0];
  assign odd_word = read_swap[1] ? sram_data[0] : sram_data[1];

  always_comb begin
    logic [31:0] even_point;
    logic [31:0] odd_point;
    even_point = read_half[1] ? even_word[63:32] : even_word[31:0];
    odd_point = read_half[1] ? odd_word[63:32] : odd_word[31:0];
    rf_write_data[0] = {{2{even_point[31]}}, even_point[31:16], {2{even_point[15]}}, even_point[15:0]};
    rf_write_data[1] = {{2{odd_point[31]}}, odd_point[31:16], {2{odd_point[15]}}, odd_point[15:0]};
  end

  assign rf_write_enable = {2{landing}};

  // Slots step by two from 0 and 1, so with an even queue port p stays on
  // slots of parity p and the register file takes only slot / 2
  for (genvar port = 0; port < 2; port++) begin : g_write_address
    assign rf_write_address[port] = WRITE_ADDRESS_WIDTH'(land_slot[port] / WRITE_STRIDE);
  end

  always_ff @(posedge clk) begin
    if (load) begin
      land_slot[0] <= '0;
      land_slot[1] <= QUEUE_ADDRESS_WIDTH'(1);
    end else if (landing) begin
      land_slot[0] <= advance(land_slot[0]);
      land_slot[1] <= advance(land_slot[1]);
    end
  end

  // Beats out of the queue
  logic [8:0] beat;
  logic beats_left;
  logic final_beat;
  logic upper_zero;

  assign final_beat = beat == last_beat;
  assign beat_load = busy & started & beats_left & (~drain_valid | drain_ready)
                     & ((available >= 5'sd2) | (final_beat & odd_count & (available >= 5'sd1)));
  assign rf_read_enable = {2{beat_load}};

  always_ff @(posedge clk) begin
    if (load) begin
      queued <= first[0] ? -5'sd1 : 5'sd0;
      available <= first[0] ? -5'sd1 : 5'sd0;
    end else begin
      queued <= queued + (read_next ? 5'sd2 : 5'sd0) - (beat_load ? 5'sd2 : 5'sd0);
      available <= available + (landing ? 5'sd2 : 5'sd0) - (beat_load ? 5'sd2 : 5'sd0);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      rf_read_address[0] <= QUEUE_ADDRESS_WIDTH'(first[0]);
      rf_read_address[1] <= QUEUE_ADDRESS_WIDTH'(first[0]) + QUEUE_ADDRESS_WIDTH'(1);
      beat <= '0;
      beats_left <= 1'b1;
    end else if (beat_load) begin
      rf_read_address[0] <= advance(rf_read_address[0]);
      rf_read_address[1] <= advance(rf_read_address[1]);
      beat <= beat + 9'd1;
      beats_left <= ~final_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_valid <= 1'b0;
    end else if (beat_load) begin
      drain_valid <= 1'b1;
    end else if (drain_ready) begin
      drain_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_load) begin
      drain_last <= final_beat;
      upper_zero <= final_beat & odd_count;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (load) begin
      busy <= 1'b1;
    end else if (drain_valid & drain_ready & drain_last) begin
      busy <= 1'b0;
    end
  end

  assign drain_data[31:0] = {rf_read_data[0][33:18], rf_read_data[0][15:0]};
  assign drain_data[63:32] = upper_zero ? 32'd0 : {rf_read_data[1][33:18], rf_read_data[1][15:0]};

endmodule
