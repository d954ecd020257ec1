// Overlap-save buffer: four bank SRAMs holding the long ring (slots 0 to 5) and
// the short store (slots 6 and 7), one word of all eight beams per output
// sample. Each finished job writes its short word (while t < 256) and then its
// long word, one bank write a cycle, and fs_grant is low in those cycles. The
// first stage reads its four quarters from four banks at once, and each bank's
// output passes an 8:1 beam select before the quarters are routed.
module spc_osb (
  input  logic clk,
  input  logic reset,

  // Finished jobs from the line control
  input  logic write_request,
  input  logic [6:0] write_word,
  input  logic [2:0] write_long_slot,
  input  logic write_short,
  input  logic [2:0] write_short_slot,
  input  logic [255:0] short_word,
  input  logic [255:0] long_word,

  // Ring writes, in the cycle of the bank write
  output logic wr_event,
  output logic [2:0] wr_slot,
  output logic [6:0] wr_word,

  // First-stage read port
  input  logic fs_req,
  input  logic [6:0] fs_word,
  input  logic [2:0] fs_beam,
  input  logic [11:0] fs_slots,
  input  logic [3:0] fs_zero,
  output logic fs_grant,
  output logic fs_valid,
  output logic [127:0] fs_data
);

  // Slot to bank: L0 L1 L2 L3 in half 0 of banks 0 to 3, L4 L5 in half 1 of
  // banks 1 and 2, S0 and S1 in half 1 of banks 0 and 3
  function automatic logic [1:0] slot_bank(input logic [2:0] slot);
    case (slot)
      3'd4: slot_bank = 2'd1;
      3'd5: slot_bank = 2'd2;
      3'd6: slot_bank = 2'd0;
      3'd7: slot_bank = 2'd3;
      default: slot_bank = slot[1:0];
    endcase
  endfunction

  // Write sequence
  logic later_valid;
  logic [2:0] later_slot;
  logic write_from_short;
  logic write_next;

  assign write_next = write_request | later_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_event <= 1'b0;
      later_valid <= 1'b0;
      fs_grant <= 1'b0;
    end else begin
      wr_event <= write_next;
      later_valid <= write_request & write_short;
      fs_grant <= ~write_next;
    end
  end

  always_ff @(posedge clk) begin
    if (write_request) begin
      wr_slot <= write_short ? write_short_slot : write_long_slot;
      wr_word <= write_word;
      write_from_short <= write_short;
      later_slot <= write_long_slot;
    end else if (later_valid) begin
      wr_slot <= later_slot;
      write_from_short <= 1'b0;
    end
  end

  // Bank pins: a write cycle never carries a read
  logic granted;
  logic [255:0] write_data;
  logic [3:0] bank_enable;
  logic [3:0] bank_write;
  logic [7:0] bank_address [4];
  logic [255:0] bank_rdata [4];

  assign granted = fs_req & fs_grant;
  assign write_data = write_from_short ? short_word : long_word;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_write[bank] = wr_event & (slot_bank(wr_slot) == 2'(bank));
      bank_enable[bank] = bank_write[bank];
      bank_address[bank] = {wr_slot[2], wr_word};
      if (~wr_event) begin
        for (int quarter = 3; quarter >= 0; quarter--) begin
          if (~fs_zero[quarter] & (slot_bank(fs_slots[3 * quarter +: 3]) == 2'(bank))) begin
            bank_enable[bank] = granted;
            bank_address[bank] = {fs_slots[3 * quarter + 2], fs_word};
          end
        end
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    spc_sram_bank u_bank (
      .clk(clk),
      .reset(reset),
      .ce(bank_enable[bank]),
      .we(bank_write[bank]),
      .addr(bank_address[bank]),
      .wdata(write_data),
      .rdata(bank_rdata[bank])
    );
  end

  // Read return: beam select at each bank, then the quarter routing
  logic read_valid;
  logic [2:0] read_beam;
  logic [1:0] read_bank [4];
  logic [3:0] read_zero;
  logic [31:0] beam_data [4];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      fs_valid <= 1'b0;
    end else begin
      read_valid <= granted;
      fs_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_zero <= 4'd0;
    end else begin
      read_zero <= fs_zero;
    end
  end

  always_ff @(posedge clk) begin
    read_beam <= fs_beam;
    for (int quarter = 0; quarter < 4; quarter++) begin
      read_bank[quarter] <= slot_bank(fs_slots[3 * quarter +: 3]);
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      beam_data[bank] = bank_rdata[bank][{read_beam, 5'd0} +: 32];
    end
  end

  always_ff @(posedge clk) begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      fs_data[32 * quarter +: 32] <= read_zero[quarter] ? 32'd0 : beam_data[read_bank[quarter]];
    end
  end

endmodule
