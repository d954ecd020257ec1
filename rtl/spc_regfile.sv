// Operand register file of the transform engine. Every entry holds one point
// of 18-bit I/Q (I in [17:0], Q in [35:18]) and sits behind its own clock gate,
// which opens only when a port writes it. Ports 0 to 3 reach every entry and
// carry the butterfly's operands. The two drain ports reach only the top
// DRAIN_ENTRIES entries, which the drain uses as its queue. A read takes one
// cycle: the address comes straight from a flop, and the selected entry is
// registered in the port's operand flop.
module spc_regfile
  import spc_pkg::*;
#(
  parameter int ENTRIES = RF_ENTRIES,
  parameter int DRAIN_ENTRIES = 8,
  localparam int ADDRESS_WIDTH = $clog2(ENTRIES),
  localparam int DRAIN_ADDRESS_WIDTH = $clog2(DRAIN_ENTRIES),
  localparam int WIDTH = 2 * OPERAND_WIDTH
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // Ports 0 to 3
  input  logic [3:0] write_enable,
  input  logic [3:0][ADDRESS_WIDTH-1:0] write_address,
  input  logic [3:0][WIDTH-1:0] write_data,
  input  logic [3:0] read_enable,
  input  logic [3:0][ADDRESS_WIDTH-1:0] read_address,
  output logic [3:0][WIDTH-1:0] read_data,

  // Drain ports 4 and 5
  input  logic [1:0] drain_write_enable,
  input  logic [1:0][DRAIN_ADDRESS_WIDTH-1:0] drain_write_address,
  input  logic [1:0][WIDTH-1:0] drain_write_data,
  input  logic [1:0] drain_read_enable,
  input  logic [1:0][DRAIN_ADDRESS_WIDTH-1:0] drain_read_address,
  output logic [1:0][WIDTH-1:0] drain_read_data
);

  localparam int DRAIN_BASE = ENTRIES - DRAIN_ENTRIES;

  logic [ENTRIES-1:0][WIDTH-1:0] entry;

  // Entries
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic [3:0] hit;
    logic [1:0] drain_hit;
    logic [WIDTH-1:0] data;
    logic [WIDTH-1:0] value;
    logic gated_clk;

    if (index >= DRAIN_BASE) begin : g_queue
      for (genvar port = 0; port < 2; port++) begin : g_port
        assign drain_hit[port] = drain_write_enable[port]
                                 & (drain_write_address[port] == DRAIN_ADDRESS_WIDTH'(index - DRAIN_BASE));
      end
    end else begin : g_operand
      assign drain_hit = 2'b00;
    end

    always_comb begin
      data = '0;
      for (int port = 0; port < 4; port++) begin
        hit[port] = write_enable[port] & (write_address[port] == ADDRESS_WIDTH'(index));
        data = data | ({WIDTH{hit[port]}} & write_data[port]);
      end
      for (int port = 0; port < 2; port++) begin
        data = data | ({WIDTH{drain_hit[port]}} & drain_write_data[port]);
      end
    end

    spc_clock_gate u_gate (
      .clk(clk),
      .enable((|hit) | (|drain_hit)),
      .test_enable(scan_en),
      .reset(reset),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= data;
    end

    assign entry[index] = value;
  end

  // Operand reads: a one-hot select and a balanced OR over the entries
  for (genvar port = 0; port < 4; port++) begin : g_read
    logic [ENTRIES-1:0] select;
    logic [WIDTH-1:0] selected;

    always_comb begin
      for (int index = 0; index < ENTRIES; index++) begin
        select[index] = read_address[port] == ADDRESS_WIDTH'(index);
      end
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        logic [ENTRIES-1:0] column;
        for (int index = 0; index < ENTRIES; index++) begin
          column[index] = entry[index][bit_index];
        end
        selected[bit_index] = |(select & column);
      end
    end

    always_ff @(posedge clk) begin
      if (read_enable[port]) begin
        read_data[port] <= selected;
      end
    end
  end

  // Drain reads
  for (genvar port = 0; port < 2; port++) begin : g_drain_read
    logic [DRAIN_ENTRIES-1:0] select;
    logic [WIDTH-1:0] selected;

    always_comb begin
      for (int index = 0; index < DRAIN_ENTRIES; index++) begin
        select[index] = drain_read_address[port] == DRAIN_ADDRESS_WIDTH'(index);
      end
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        logic [DRAIN_ENTRIES-1:0] column;
        for (int index = 0; index < DRAIN_ENTRIES; index++) begin
          column[index] = entry[DRAIN_BASE + index][bit_index];
        end
        selected[bit_index] = |(select & column);
      end
    end

    always_ff @(posedge clk) begin
      if (drain_read_enable[port]) begin
        drain_read_data[port] <= selected;
      end
    end
  end

endmodule
