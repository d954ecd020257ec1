// Operand register file of the transform engine. Every entry holds one point
// of 18-bit I/Q (I in [17:0], Q in [35:18]) and sits behind its own clock gate,
// which opens only when a port writes it. Ports 0 to 3 write a row of four
// entries at once, port j always column j, and read any entry; they carry the
// butterfly's operands. The two drain ports reach only the top QUEUE_ENTRIES
// entries, which the drain uses as its queue. With an even queue, drain port 0
// writes only the even slots and drain port 1 only the odd ones. A read takes
// one cycle: the address comes straight from a flop, and the selected entry is
// registered in the port's operand flop.
module spc_regfile
  import spc_pkg::*;
#(
  parameter int ENTRIES = RF_ENTRIES,
  parameter int QUEUE_ENTRIES = 8 + ENTRIES % 4,
  localparam int ROWS = ENTRIES / 4,
  localparam int ADDRESS_WIDTH = $clog2(ENTRIES),
  localparam int ROW_WIDTH = $clog2(ROWS),
  localparam int QUEUE_ADDRESS_WIDTH = $clog2(QUEUE_ENTRIES),
  localparam int DRAIN_STRIDE = QUEUE_ENTRIES % 2 == 0 ? 2 : 1,
  localparam int DRAIN_WRITE_WIDTH = $clog2(QUEUE_ENTRIES / DRAIN_STRIDE),
  localparam int WIDTH = 2 * OPERAND_WIDTH
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // Ports 0 to 3
  input  logic write_enable,
  input  logic [ROW_WIDTH-1:0] write_row,
  input  logic [3:0][WIDTH-1:0] write_data,
  input  logic [3:0] read_enable,
  input  logic [3:0][ADDRESS_WIDTH-1:0] read_address,
  output logic [3:0][WIDTH-1:0] read_data,

  // Drain ports 4 and 5
  input  logic [1:0] drain_write_enable,
  input  logic [1:0][DRAIN_WRITE_WIDTH-1:0] drain_write_address,
  input  logic [1:0][WIDTH-1:0] drain_write_data,
  input  logic [1:0] drain_read_enable,
  input  logic [1:0][QUEUE_ADDRESS_WIDTH-1:0] drain_read_address,
  output logic [1:0][WIDTH-1:0] drain_read_data
);

  localparam int QUEUE_BASE = ENTRIES - QUEUE_ENTRIES;

  logic [ENTRIES-1:0][WIDTH-1:0] entry;
  logic [ENTRIES*WIDTH-1:0] entry_bits;

  // The read selects index a flat copy, since Icarus takes no variable index
  // into a packed array of entries
  assign entry_bits = entry;

  // Entries
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic hit;
    logic [1:0] drain_hit;
    logic [WIDTH-1:0] data;
    logic [WIDTH-1:0] value;
    logic gated_clk;

    // Column index % 4 of its row, the drain queue, or both; the clock gate
    // opens only for a writing port, so no data select is needed otherwise
    if (index < 4 * ROWS) begin : g_row
      assign hit = write_enable & (write_row == ROW_WIDTH'(index / 4));
    end else begin : g_no_row
      assign hit = 1'b0;
    end

    // With an even queue, slot s is written only by drain port s % 2, at
    // address s / 2. Only that port's select is built, since synthesis keeps
    // the modules apart and would not fold a constant address bit from the
    // drain.
    if (index >= QUEUE_BASE && DRAIN_STRIDE == 2) begin : g_queue_half
      localparam int SLOT = index - QUEUE_BASE;
      localparam int PORT = SLOT % 2;

      assign drain_hit[PORT] = drain_write_enable[PORT] & (drain_write_address[PORT] == DRAIN_WRITE_WIDTH'(SLOT / 2));
      assign drain_hit[1 - PORT] = 1'b0;
      if (index < 4 * ROWS) begin : g_shared
        assign data = drain_hit[PORT] ? drain_write_data[PORT] : write_data[index % 4];
      end else begin : g_only
        assign data = drain_write_data[PORT];
      end
    end else if (index >= QUEUE_BASE) begin : g_queue
      // An odd queue wraps onto the other parity every lap, so both drain
      // ports reach every slot
      for (genvar port = 0; port < 2; port++) begin : g_port
        assign drain_hit[port] = drain_write_enable[port]
                                 & (drain_write_address[port] == DRAIN_WRITE_WIDTH'(index - QUEUE_BASE));
      end
      if (index < 4 * ROWS) begin : g_shared
        assign data = drain_hit[0] ? drain_write_data[0] : drain_hit[1] ? drain_write_data[1] : write_data[index % 4];
      end else begin : g_only
        assign data = drain_hit[0] ? drain_write_data[0] : drain_write_data[1];
      end
    end else begin : g_operand
      assign drain_hit = 2'b00;
      assign data = write_data[index % 4];
    end

    spc_clock_gate u_gate (
      .clk(clk),
      .enable(hit | (|drain_hit)),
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
          column[index] = entry_bits[index * WIDTH + bit_index];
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
    logic [QUEUE_ENTRIES-1:0] select;
    logic [WIDTH-1:0] selected;

    always_comb begin
      for (int index = 0; index < QUEUE_ENTRIES; index++) begin
        select[index] = drain_read_address[port] == QUEUE_ADDRESS_WIDTH'(index);
      end
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        logic [QUEUE_ENTRIES-1:0] column;
        for (int index = 0; index < QUEUE_ENTRIES; index++) begin
          column[index] = entry_bits[(QUEUE_BASE + index) * WIDTH + bit_index];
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
