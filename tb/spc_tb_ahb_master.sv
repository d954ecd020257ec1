`timescale 1ns/1ps

// AHB-Lite master and protocol monitor for the salalah_pc testbench.
// Commands are queued by the test thread and run by one process that drives
// and samples the bus mid-cycle, so it always knows what the next rising edge
// will see. A command marked pipelined takes its address phase in the cycle in
// which the previous transfer completes, and a reset command holds hresetn low.
// A write with data_reset_cycles set pulls hresetn low in its first data-phase
// cycle instead of completing, and drives the inverse of its data there.
module spc_tb_ahb_master (
  input  logic        hclk,
  output logic        hresetn,
  output logic        hsel,
  output logic [12:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata,
  input  logic        irq
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam int WAIT_LIMIT = 20000;

  typedef struct {
    bit          reset;
    int          reset_cycles;
    int          data_reset_cycles;
    bit          pipelined;
    bit          write;
    logic [12:0] address;
    logic [2:0]  size;
    logic [31:0] wdata;
  } command_t;

  // queue and results
  command_t queue[$];
  int issued;
  int completed;
  event transfer_done;
  logic [31:0] result_data[int];
  bit result_error[int];

  // data phase
  bit data_active;
  command_t data_command;
  int data_id;
  int data_cycles;
  bit error_first_cycle;

  // reset
  int reset_left;
  int reset_cycles_done;
  bit started;
  int spectrum_accesses;

  // bookkeeping for the top
  logic [2:0] irq_enable;
  int irq_enable_age;
  int errors;
  int messages;
  longint cycle;
  logic [31:0] noise;

  initial begin
    hresetn = 0;
    hsel = 0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = '0;
    issued = 0;
    completed = 0;
    data_active = 0;
    data_id = 0;
    data_cycles = 0;
    error_first_cycle = 0;
    reset_left = 0;
    reset_cycles_done = 0;
    started = 0;
    spectrum_accesses = 0;
    irq_enable = '0;
    irq_enable_age = 0;
    errors = 0;
    messages = 0;
    cycle = 0;
    noise = 32'h1d87_2b41;
  end

  function automatic void error(string text);
    errors++;
    if (messages < 20)
      $display("ERROR [%0t] ahb: %s", $realtime, text);
    else if (messages == 20)
      $display("ERROR [%0t] ahb: further bus errors not printed", $realtime);
    messages++;
  endfunction

  function automatic logic [31:0] next_noise();
    noise ^= noise << 13;
    noise ^= noise >> 17;
    noise ^= noise << 5;
    return noise;
  endfunction

  // Test thread interface
  function automatic int push_transfer(bit write, logic [12:0] address, logic [31:0] wdata,
                                       logic [2:0] size, bit pipelined);
    command_t command;
    command.reset = 0;
    command.reset_cycles = 0;
    command.data_reset_cycles = 0;
    command.pipelined = pipelined;
    command.write = write;
    command.address = address;
    command.size = size;
    command.wdata = wdata;
    queue.push_back(command);
    issued++;
    return issued - 1;
  endfunction

  function automatic int push_reset(int cycles);
    command_t command;
    command.reset = 1;
    command.reset_cycles = cycles;
    command.data_reset_cycles = 0;
    command.pipelined = 0;
    command.write = 0;
    command.address = '0;
    command.size = 3'd2;
    command.wdata = '0;
    queue.push_back(command);
    issued++;
    return issued - 1;
  endfunction

  // Its id completes when hresetn rises again, with no response.
  function automatic int push_reset_write(logic [12:0] address, logic [31:0] wdata, int cycles);
    int id = push_transfer(1, address, wdata, 3'd2, 0);
    queue[$].data_reset_cycles = cycles;
    return id;
  endfunction

  // Waits on an event rather than on the count, which Verilator would test at every evaluation.
  task automatic wait_for(int id);
    while (completed <= id)
      @(transfer_done);
  endtask

  task automatic transfer(bit write, logic [12:0] address, logic [31:0] wdata, logic [2:0] size,
                          output logic [31:0] rdata, output bit failed);
    int id = push_transfer(write, address, wdata, size, 0);
    wait_for(id);
    rdata = result_data[id];
    failed = result_error[id];
  endtask

  task automatic write(logic [12:0] address, logic [31:0] wdata, output bit failed);
    logic [31:0] unused;
    transfer(1, address, wdata, 3'd2, unused, failed);
  endtask

  task automatic read(logic [12:0] address, output logic [31:0] rdata, output bit failed);
    transfer(0, address, '0, 3'd2, rdata, failed);
  endtask

  // Write, then read the same address with its address phase in the write's data phase.
  task automatic write_read(logic [12:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit write_failed, output bit read_failed);
    int first = push_transfer(1, address, wdata, 3'd2, 0);
    int second = push_transfer(0, address, '0, 3'd2, 1);
    wait_for(second);
    write_failed = result_error[first];
    rdata = result_data[second];
    read_failed = result_error[second];
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge hclk);
  endtask

  // Bus process
  always @(negedge hclk) begin
    bit was_active;
    bit complete_now;
    bit start_now;
    bit reset_write;
    logic [31:0] random;
    cycle++;

    if (started && $isunknown({hreadyout, hresp, hrdata, irq}))
      error("unknown value on an AHB output or irq");

    // hresetn low
    if (reset_left > 0) begin
      if (reset_cycles_done > 0 && !hreadyout)
        error("hreadyout low while hresetn is low");
      if (reset_cycles_done > 1 && irq)
        error("irq high while hresetn is low");
      reset_cycles_done++;
      reset_left--;
      if (reset_left == 0) begin
        completed++;
        -> transfer_done;
        hresetn = 1;
        started = 1;
        spectrum_accesses = 0;
        irq_enable = '0;
        irq_enable_age = 0;
      end
    end

    // hresetn falls just after the address phase of a write
    reset_write = data_active && data_command.data_reset_cycles > 0 && data_cycles == 0 && reset_left == 0;
    if (reset_write) begin
      reset_left = data_command.data_reset_cycles;
      reset_cycles_done = 0;
      data_active = 0;
      result_data[data_id] = '0;
      result_error[data_id] = 0;
      hresetn = 0;
    end

    // response of the transfer in its data phase
    was_active = data_active;
    complete_now = 0;
    if (hresetn && started) begin
      if (was_active) begin
        data_cycles++;
        if (error_first_cycle) begin
          if (!(hresp && hreadyout))
            error($sformatf("ERROR response to %h not completed in its second cycle", data_command.address));
          error_first_cycle = 0;
        end else if (hresp && hreadyout) begin
          error($sformatf("one-cycle ERROR response to %h", data_command.address));
        end else if (hresp) begin
          error_first_cycle = 1;
        end
        if (hreadyout) begin
          complete_now = 1;
          if (data_command.address < 13'h1000 && data_command.size == 3'd2 && data_cycles != 1)
            error($sformatf("register access to %h took %0d cycles", data_command.address, data_cycles));
          if (data_command.size != 3'd2 && !hresp)
            error($sformatf("transfer of size %0d to %h got OKAY", data_command.size, data_command.address));
        end else if (data_cycles > WAIT_LIMIT) begin
          error($sformatf("transfer to %h not completed in %0d cycles", data_command.address, WAIT_LIMIT));
          complete_now = 1;
        end
      end else if (!hreadyout || hresp) begin
        error($sformatf("no transfer pending but hreadyout %b hresp %b", hreadyout, hresp));
      end
    end

    // hwdata is held for the whole data phase
    if (reset_write)
      hwdata = ~data_command.wdata;
    else
      hwdata = (was_active && data_command.write) ? data_command.wdata : next_noise();

    if (complete_now) begin
      result_data[data_id] = hrdata;
      result_error[data_id] = hresp || !hreadyout;
      if (data_command.address[12] && data_command.size == 3'd2)
        spectrum_accesses++;
      if (data_command.write && data_command.address == 13'h014 && data_command.size == 3'd2 && !hresp) begin
        irq_enable = data_command.wdata[2:0];
        irq_enable_age = 0;
      end
      completed++;
      -> transfer_done;
    end

    // irq with every enable off
    irq_enable_age++;
    if (hresetn && started && irq_enable == 3'd0 && irq_enable_age > 4 && irq)
      error("irq high with IRQ_ENABLE zero");

    // next address phase
    start_now = 0;
    if (reset_left == 0 && queue.size() > 0 && queue[0].reset && !was_active) begin
      reset_left = queue[0].reset_cycles;
      reset_cycles_done = 0;
      void'(queue.pop_front());
      hresetn = 0;
    end else if (reset_left == 0 && queue.size() > 0 && !queue[0].reset && hreadyout
                 && (!was_active || (complete_now && queue[0].pipelined))) begin
      start_now = 1;
    end

    if (start_now) begin
      data_command = queue.pop_front();
      data_id = completed;
      data_active = 1;
      data_cycles = 0;
      error_first_cycle = 0;
      hsel = 1;
      htrans = NONSEQ;
      haddr = data_command.address;
      hwrite = data_command.write;
      hsize = data_command.size;
    end else begin
      random = next_noise();
      data_active = was_active && !complete_now;
      hsel = random[0];
      htrans = random[18] ? BUSY : IDLE;
      haddr = random[13:1];
      hwrite = random[14];
      hsize = random[17:15];
    end
  end

endmodule
