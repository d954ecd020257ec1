// Sequencer of the transform engine. In each of a block's eleven passes, reads
// bring four points a cycle into a ring of register-file entries and issues
// take a butterfly, or three spectrum points, a cycle out of it, in the order
// that the working-SRAM layout fixes. The next pass starts reading once the
// last issue has left the multiplier, so that it reads after the last write and
// pre-scales with the new headroom. F0 reads the banks instead, may be aborted
// by a bank write, and holds each butterfly back until the drain has read the
// words that it will overwrite.
module spc_engine_control
  import spc_pkg::*;
#(
  parameter int ENTRIES = RF_ENTRIES,
  parameter int QUEUE_ENTRIES = 8 + ENTRIES % 4,
  localparam int ADDRESS_WIDTH = $clog2(ENTRIES),
  localparam int ROWS = ENTRIES / 4,
  localparam int ROW_WIDTH = $clog2(ROWS)
) (
  input  logic clk,
  input  logic reset,

  // Block handshake
  input  logic blk_valid,
  output logic blk_ready,
  input  logic [2:0] blk_beam,
  input  logic [11:0] blk_slots,
  input  logic [3:0] blk_zero,
  input  logic blk_filter,
  input  logic [8:0] blk_first,
  input  logic [8:0] blk_count,
  input  logic [BLK_INFO_WIDTH-1:0] blk_info,
  output logic blk_dropped,
  output logic block_start,
  output logic flush,

  // First-stage port
  output logic fs_req,
  output logic [6:0] fs_word,
  output logic [2:0] fs_beam,
  output logic [11:0] fs_slots,
  output logic [3:0] fs_zero,
  input  logic fs_grant,
  input  logic fs_valid,
  input  logic wr_event,
  input  logic [2:0] wr_slot,
  input  logic [6:0] wr_word,

  // Drain
  input  logic drain_busy,
  input  logic drain_reading,
  input  logic [9:0] drain_read_position,
  input  logic [8:0] drain_last_position,
  input  logic maximum_done,
  output logic drain_load,
  output logic [8:0] drain_first,
  output logic [8:0] drain_count,
  output logic [BLK_INFO_WIDTH-1:0] drain_info,

  // Working SRAM reads and the landing in the register file
  output logic sram_read,
  output logic [6:0] sram_read_address,
  output logic land,
  output logic land_from_banks,
  output logic [ROW_WIDTH-1:0] land_row,

  // Issue
  output logic [3:0][ADDRESS_WIDTH-1:0] rf_read_address,
  output logic mode_inverse,
  output logic mode_radix2,
  output logic mode_spectrum,
  output logic [6:0] twiddle_live,
  output logic negate_live,
  output logic [6:0] twiddle_issued,
  output logic spec_ce,
  output logic [7:0] spec_addr,

  // Pipeline
  output logic [6:0] stage_valid,
  output logic fetch_1,
  output logic [1:0] phase_2,
  output logic [1:0] slot0_leg_5,
  output logic [1:0][6:0] write_address_6,
  output logic [3:0] slot_mask_6,
  output logic last_6,
  output logic next_spectrum_6,
  output logic final_6,

  output logic engine_idle
);

  localparam logic [3:0] PASS_F0 = 4'd0;
  localparam logic [3:0] PASS_F4 = 4'd4;
  localparam logic [3:0] PASS_SP = 4'd5;
  localparam logic [3:0] PASS_I4 = 4'd6;
  localparam logic [3:0] PASS_I3 = 4'd7;
  localparam logic [3:0] PASS_I0 = 4'd10;
  localparam int RING = 4 * ROWS;
  localparam int FIRST_RING = ENTRIES - QUEUE_ENTRIES;

  // Block state
  logic boundary;
  logic [6:0] valid;
  logic active;
  logic aborting;
  logic waiting_maximum;
  logic [3:0] pass;
  logic accept;
  logic filter;

  assign accept = blk_valid & blk_ready;
  assign block_start = accept;

  // Some bits of these three load only constants, and synthesis keeps them
  // as constants: the reset gives the RTL the same value before the first block.
  always_ff @(posedge clk) begin
    if (reset) begin
      fs_slots <= 12'd0;
      fs_zero <= 4'd0;
      drain_first <= 9'd0;
    end else if (accept) begin
      fs_slots <= blk_slots;
      fs_zero <= blk_zero;
      drain_first <= blk_first;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      fs_beam <= blk_beam;
      drain_count <= blk_count;
      drain_info <= blk_info;
      filter <= blk_filter;
    end
  end

  // Pass classes, decoded into flops when the pass changes
  logic [3:0] pass_next;
  logic class_first;
  logic class_radix4;
  logic class_f4;
  logic class_spectrum;
  logic class_i4;
  logic class_i3;
  logic class_i0;

  assign pass_next = accept ? PASS_F0 : pass + 4'd1;

  always_ff @(posedge clk) begin
    if (accept | boundary) begin
      class_first <= pass_next == PASS_F0;
      class_f4 <= pass_next == PASS_F4;
      class_spectrum <= pass_next == PASS_SP;
      class_i4 <= pass_next == PASS_I4;
      class_i3 <= pass_next == PASS_I3;
      class_i0 <= pass_next == PASS_I0;
      class_radix4 <= (pass_next != PASS_F0) & (pass_next < PASS_F4 | pass_next > PASS_I3);
      mode_inverse <= pass_next >= PASS_I3;
      mode_radix2 <= (pass_next == PASS_F4) | (pass_next == PASS_I4);
    end
  end

  assign mode_spectrum = class_spectrum;

  // Ring of entries in rows of four: the drain keeps the top entries while F0
  // runs
  logic [ADDRESS_WIDTH:0] ring_size;

  assign ring_size = class_first ? (ADDRESS_WIDTH + 1)'(FIRST_RING) : (ADDRESS_WIDTH + 1)'(RING);

  function automatic logic [ADDRESS_WIDTH-1:0] ring_add(input logic [ADDRESS_WIDTH-1:0] base,
                                                        input logic [4:0] offset,
                                                        input logic [ADDRESS_WIDTH:0] size);
    logic [ADDRESS_WIDTH:0] sum;
    sum = (ADDRESS_WIDTH + 1)'(base) + (ADDRESS_WIDTH + 1)'(offset);
    ring_add = ADDRESS_WIDTH'((sum >= size) ? sum - size : sum);
  endfunction

  // Pass counters
  logic [7:0] read_count;
  logic [7:0] issue_count;
  logic [5:0] available;
  logic [5:0] free;
  logic [ADDRESS_WIDTH-1:0] tail;
  logic [8:0] spectrum_position;
  logic [6:0] fetch_row;
  logic issues_done;
  logic [7:0] issue_total;

  assign issue_total = class_spectrum ? 8'd171 : 8'd128;
  assign issues_done = issue_count == issue_total;

  // Landing in the register file; an aborted first stage still counts its
  // returning words
  logic sram_landing;
  logic arrival;

  assign arrival = class_first ? fs_valid : sram_landing;
  assign land_from_banks = class_first;
  assign land = arrival & ~aborting;

  // Issue readiness
  logic [5:0] group_points;
  logic group_end;
  logic issue_now;

  always_comb begin
    if (class_radix4) begin
      group_points = 6'd16;
      group_end = issue_count[1:0] == 2'd3;
    end else if (class_f4 | class_i3) begin
      group_points = 6'd8;
      group_end = issue_count[0];
    end else if (class_spectrum) begin
      group_points = 6'd3;
      group_end = 1'b1;
    end else begin
      group_points = 6'd4;
      group_end = 1'b1;
    end
  end

  // A group issues once all its points are in the ring, counting the four
  // that land this cycle; the last spectrum issue takes two points
  logic group_ready;
  logic spectrum_last;

  assign spectrum_last = issue_count == 8'd170;

  always_comb begin
    if (class_radix4) begin
      group_ready = (available >= 6'd16) | (arrival & (available >= 6'd12));
    end else if (class_f4 | class_i3) begin
      group_ready = (available >= 6'd8) | (arrival & (available >= 6'd4));
    end else if (class_spectrum) begin
      group_ready = arrival | (spectrum_last ? (available >= 6'd2) : (available >= 6'd3));
    end else begin
      group_ready = arrival | (available >= 6'd4);
    end
  end

  // A first-stage butterfly n writes word n of both SRAMs, where the drain
  // still wants positions n, n + 128, n + 256 and n + 384 that it has not
  // read. The test is registered for the count after this cycle's issue; the
  // drain only moves forward, so a one-cycle-old position is safe.
  logic [3:0] undrained_now;
  logic [3:0] undrained_next;
  logic first_safe;

  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      logic [8:0] position;
      logic [8:0] position_next;
      position = {2'(quarter), issue_count[6:0]};
      position_next = {2'(quarter), issue_count[6:0] + 7'd1};
      undrained_now[quarter] = ({1'b0, position} >= drain_read_position) & (position <= drain_last_position);
      undrained_next[quarter] = ({1'b0, position_next} >= drain_read_position) & (position_next <= drain_last_position);
    end
  end

  always_ff @(posedge clk) begin
    first_safe <= ~drain_reading | ~(issue_now ? |undrained_next : |undrained_now);
  end

  logic abort_now;

  assign issue_now = active & ~aborting & ~issues_done & group_ready & (~class_first | first_safe);

  // Ring occupancy after this cycle, with every sum ready before the issue
  // decision so that only a selection follows it
  logic [5:0] available_landed;
  logic [5:0] available_consumed;
  logic [5:0] available_both;
  logic [5:0] free_taken;
  logic [5:0] free_returned;
  logic [5:0] free_both;

  assign available_landed = available + 6'd4;
  assign available_consumed = available - group_points;
  assign available_both = available + 6'd4 - group_points;
  assign free_taken = free - 6'd4;
  assign free_returned = free + group_points;
  assign free_both = free + group_points - 6'd4;

  // Pass end: the last issue is past the multiplier's first stage
  assign boundary = active & issues_done & ~(|valid[4:0]) & ~(class_first & drain_busy);

  // First-stage reads and the abort rule; read_count counts granted words
  logic granted_now;
  logic words_left;
  logic first_read_next;
  logic slot_match;

  assign granted_now = fs_req & fs_grant;
  assign words_left = ~read_count[7] & ~(granted_now & (read_count[6:0] == 7'd127));
  assign fs_word = read_count[6:0];

  always_comb begin
    slot_match = 1'b0;
    for (int quarter = 0; quarter < 4; quarter++) begin
      if (~fs_zero[quarter] & (fs_slots[3 * quarter +: 3] == wr_slot)) begin
        slot_match = 1'b1;
      end
    end
  end

  assign abort_now = active & class_first & ~aborting & wr_event & slot_match & ({1'b0, wr_word} >= read_count);
  assign first_read_next = active & class_first & ~aborting & ~abort_now & words_left
                           & (granted_now ? (free >= 6'd8) | (issue_now & (free >= 6'd4))
                                          : (free >= 6'd4) | issue_now);

  always_ff @(posedge clk) begin
    if (reset) begin
      fs_req <= 1'b0;
    end else begin
      fs_req <= first_read_next;
    end
  end

  // Working SRAM reads
  logic read_now;
  logic [6:0] read_index;

  assign read_index = read_count[6:0];
  assign read_now = active & ~class_first & ~read_count[7]
                    & ((free >= 6'd4) | (issue_now & group_end & (~class_spectrum | (free != 6'd0))));

  function automatic logic [6:0] field_order(input logic [6:0] count, input logic [3:0] pass_number);
    case (pass_number)
      4'd1, 4'd10: field_order = {count[1:0], count[6:2]};
      4'd2, 4'd9: field_order = {count[6:5], count[1:0], count[4:2]};
      4'd3, 4'd8: field_order = {count[6:3], count[1:0], count[2]};
      default: field_order = count;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (reset | flush) begin
      sram_read <= 1'b0;
      sram_landing <= 1'b0;
    end else begin
      sram_read <= read_now;
      sram_landing <= sram_read;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      sram_read_address <= field_order(read_index, pass);
    end
  end

  // Register-file addresses of the next issue
  logic [3:0][3:0] offset;
  logic [1:0] phase;

  assign phase = spectrum_position[1:0];

  always_comb begin
    if (class_radix4) begin
      for (int leg = 0; leg < 4; leg++) begin
        offset[leg] = {2'(leg), issue_count[1:0]};
      end
    end else if (class_f4) begin
      offset[0] = {2'd0, issue_count[0], 1'b0};
      offset[1] = {2'd0, issue_count[0], 1'b1};
      offset[2] = {2'd1, issue_count[0], 1'b0};
      offset[3] = {2'd1, issue_count[0], 1'b1};
    end else if (class_i3) begin
      for (int leg = 0; leg < 4; leg++) begin
        offset[leg] = {1'b0, 2'(leg), issue_count[0]};
      end
    end else if (class_i4) begin
      offset[0] = 4'd0;
      offset[1] = 4'd2;
      offset[2] = 4'd1;
      offset[3] = 4'd3;
    end else if (class_spectrum) begin
      offset[0] = 4'd0;
      case (phase)
        2'd0: begin
          offset[1] = 4'd1;
          offset[2] = 4'd2;
          offset[3] = 4'd0;
        end
        2'd1: begin
          offset[1] = 4'd0;
          offset[2] = 4'd1;
          offset[3] = 4'd2;
        end
        2'd2: begin
          offset[1] = 4'd2;
          offset[2] = 4'd0;
          offset[3] = 4'd1;
        end
        default: begin
          offset[1] = 4'd2;
          offset[2] = 4'd1;
          offset[3] = 4'd0;
        end
      endcase
    end else begin
      for (int leg = 0; leg < 4; leg++) begin
        offset[leg] = 4'(leg);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_now) begin
      for (int leg = 0; leg < 4; leg++) begin
        rf_read_address[leg] <= ring_add(tail, {1'b0, offset[leg]}, ring_size);
      end
    end
  end

  // Landing row
  logic last_row;

  assign last_row = land_row == (class_first ? ROW_WIDTH'(FIRST_RING / 4 - 1) : ROW_WIDTH'(ROWS - 1));

  always_ff @(posedge clk) begin
    if (boundary | accept | (land & last_row)) begin
      land_row <= '0;
    end else if (land) begin
      land_row <= land_row + ROW_WIDTH'(1);
    end
  end

  // Twiddle index n 4^s of the next issue
  logic [6:0] issue_index;

  assign issue_index = issue_count[6:0];

  always_comb begin
    case (pass)
      4'd0: twiddle_live = issue_index;
      4'd1: twiddle_live = {issue_index[6:2], 2'd0};
      4'd2: twiddle_live = {issue_index[4:2], 4'd0};
      4'd3: twiddle_live = {issue_index[2], 6'd0};
      4'd7: twiddle_live = {issue_index[0], 6'd0};
      4'd8: twiddle_live = {issue_index[1:0], issue_index[2], 4'd0};
      4'd9: twiddle_live = {issue_index[1:0], issue_index[4:2], 2'd0};
      4'd10: twiddle_live = {issue_index[1:0], issue_index[6:2]};
      default: twiddle_live = 7'd0;
    endcase
  end

  // I0 writes the SRAM halves swapped for odd positions; negating legs 1 and 3
  // exchanges y0, y1 with y2, y3, so the swap costs no multiplexer
  assign negate_live = class_i0 & issue_index[2];

  // Write addresses and slots of the next issue
  logic [1:0][6:0] write_address_next;
  logic [3:0] slot_mask_next;
  logic [1:0] slot0_leg_next;
  logic [6:0] spectrum_row;

  assign spectrum_row = spectrum_position[8:2];

  always_comb begin
    write_address_next[0] = field_order(issue_index, pass);
    write_address_next[1] = field_order(issue_index, pass);
    slot_mask_next = 4'b1111;
    slot0_leg_next = 2'd0;
    if (class_spectrum) begin
      write_address_next[0] = spectrum_row + {6'd0, phase[1]};
      write_address_next[1] = spectrum_row;
      case (phase)
        2'd0: begin
          slot_mask_next = 4'b0111;
          slot0_leg_next = 2'd3;
        end
        2'd1: begin
          slot_mask_next = 4'b1110;
        end
        2'd2: begin
          slot_mask_next = {3'b110, ~spectrum_last};
          slot0_leg_next = 2'd1;
        end
        default: begin
          slot_mask_next = 4'b1011;
          slot0_leg_next = 2'd2;
        end
      endcase
    end
  end

  // Spectrum rows: a new row in every phase but 1
  logic fetch_now;

  assign fetch_now = issue_now & class_spectrum & (phase != 2'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      spec_ce <= 1'b0;
    end else begin
      spec_ce <= fetch_now;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_now) begin
      spec_addr <= {filter, fetch_row};
    end
  end

  // Pass counters
  always_ff @(posedge clk) begin
    if (boundary | accept) begin
      read_count <= '0;
      issue_count <= '0;
      available <= '0;
      free <= accept ? 6'(FIRST_RING) : 6'(RING);
      tail <= '0;
      spectrum_position <= '0;
      fetch_row <= '0;
    end else begin
      if (read_now | granted_now) begin
        read_count <= read_count + 8'd1;
      end
      if (issue_now & group_end) begin
        available <= arrival ? available_both : available_consumed;
        free <= (read_now | granted_now) ? free_both : free_returned;
      end else begin
        available <= arrival ? available_landed : available;
        free <= (read_now | granted_now) ? free_taken : free;
      end
      if (issue_now) begin
        issue_count <= issue_count + 8'd1;
        spectrum_position <= spectrum_position + 9'd3;
        if (group_end) begin
          tail <= ring_add(tail, group_points[4:0], ring_size);
        end
      end
      if (fetch_now) begin
        fetch_row <= fetch_row + 7'd1;
      end
    end
  end

  // Block and pass sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      aborting <= 1'b0;
      waiting_maximum <= 1'b0;
      pass <= PASS_F0;
      blk_dropped <= 1'b0;
      drain_load <= 1'b0;
    end else begin
      blk_dropped <= abort_now;
      drain_load <= boundary & class_i0;
      if (accept) begin
        active <= 1'b1;
        pass <= PASS_F0;
      end else if (abort_now) begin
        aborting <= 1'b1;
      end else if (aborting & (available + free == 6'(FIRST_RING))) begin
        aborting <= 1'b0;
        active <= 1'b0;
      end else if (boundary) begin
        if (class_i0) begin
          active <= 1'b0;
          waiting_maximum <= 1'b1;
        end else begin
          pass <= pass + 4'd1;
        end
      end
      if (maximum_done) begin
        waiting_maximum <= 1'b0;
      end
    end
  end

  assign flush = abort_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      blk_ready <= 1'b0;
    end else begin
      blk_ready <= ~active & ~waiting_maximum & ~accept & ~(boundary & class_i0);
    end
  end

  // Operation tokens through the pipeline, stages 0 (register-file address)
  // to 6 (SRAM write)
  logic [6:0] last;
  logic [6:0] next_spectrum;
  logic [6:0] final_pass;
  logic [6:0][1:0][6:0] write_address;
  logic [6:0][3:0] slot_mask;
  logic [5:0][1:0] slot0_leg;
  logic [1:0] fetch;
  logic [2:0][1:0] phase_token;

  always_ff @(posedge clk) begin
    if (reset | flush) begin
      valid <= '0;
      last <= '0;
    end else begin
      valid <= {valid[5:0], issue_now};
      last <= {last[5:0], issue_now & (issue_count == issue_total - 8'd1)};
    end
  end

  always_ff @(posedge clk) begin
    next_spectrum <= {next_spectrum[5:0], class_f4};
    final_pass <= {final_pass[5:0], class_i0};
    write_address <= {write_address[5:0], write_address_next};
    slot_mask <= {slot_mask[5:0], slot_mask_next};
    slot0_leg <= {slot0_leg[4:0], slot0_leg_next};
    fetch <= {fetch[0], fetch_now};
    phase_token <= {phase_token[1:0], phase};
  end

  always_ff @(posedge clk) begin
    if (issue_now) begin
      twiddle_issued <= twiddle_live;
    end
  end

  assign stage_valid = valid;
  assign fetch_1 = fetch[1];
  assign phase_2 = phase_token[2];
  assign slot0_leg_5 = slot0_leg[5];
  assign write_address_6 = write_address[6];
  assign slot_mask_6 = slot_mask[6];
  assign last_6 = last[6];
  assign next_spectrum_6 = next_spectrum[6];
  assign final_6 = final_pass[6];

  always_ff @(posedge clk) begin
    if (reset) begin
      engine_idle <= 1'b0;
    end else begin
      engine_idle <= ~active & ~waiting_maximum & ~drain_busy;
    end
  end

endmodule
