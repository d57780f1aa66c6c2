module ahb_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic        sel,
  output logic [13:0] addr,
  output logic [1:0]  trans,
  output logic        write,
  output logic [2:0]  size,
  output logic [31:0] wdata,
  input  logic        readyout,
  input  logic        resp,
  input  logic [31:0] rdata
);
  import tdcp_tb_pkg::*;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;
  localparam int TIMEOUT = 3;

  int unsigned transfers = 0;
  int unsigned errors_seen = 0;
  int unsigned wait_limit = 400;
  int last_wait = 0;
  bit monitor_on = 0;

  initial begin
    sel = 1'b0;
    addr = '0;
    trans = 2'b00;
    write = 1'b0;
    size = 3'd2;
    wdata = '0;
  end

  // bus signals change only at the falling edge, the slave samples at the rising edge
  task automatic idle_bus();
    sel = 1'b0;
    trans = 2'b00;
    write = 1'b0;
  endtask

  task automatic drive_address(bit is_write, logic [13:0] address, logic [2:0] xsize);
    sel = 1'b1;
    trans = 2'b10;
    addr = address;
    write = is_write;
    size = xsize;
  endtask

  // completes the data phase that follows an address phase driven at the last falling edge
  task automatic data_phase(bit is_write, logic [31:0] data, output logic [31:0] result, output int status);
    int cycles;
    result = '0;
    status = TIMEOUT;
    cycles = 0;
    @(negedge clk);
    idle_bus();
    if (is_write)
      wdata = data;
    forever begin
      if (!rst_n) begin
        status = ABORTED;
        break;
      end
      if (readyout) begin
        check(!resp, $sformatf("ahb: one-cycle ERROR response at 0x%04h", addr));
        result = rdata;
        status = resp ? ERROR : OKAY;
        break;
      end
      if (resp) begin
        @(negedge clk);
        if (!rst_n) begin
          status = ABORTED;
          break;
        end
        check(readyout && resp, $sformatf("ahb: ERROR response at 0x%04h lacks its second cycle", addr));
        status = ERROR;
        break;
      end
      if (cycles >= wait_limit) begin
        check(0, $sformatf("ahb: no response at 0x%04h after %0d cycles", addr, cycles));
        break;
      end
      cycles++;
      @(negedge clk);
    end
    last_wait = cycles;
    if (verbose)
      $display("[%0t] ahb %s 0x%04h data 0x%08h status %0d wait %0d", $time, is_write ? "W" : "R", addr, is_write ? data : result, status, cycles);
    transfers++;
    if (status == ERROR)
      errors_seen++;
  endtask

  task automatic perform(bit is_write, logic [13:0] address, logic [31:0] data, logic [2:0] xsize,
                         output logic [31:0] result, output int status, input bit at_once);
    int cycles;
    cycles = 0;
    if (!at_once)
      @(negedge clk);
    while (!readyout) begin
      if (!rst_n) begin
        status = ABORTED;
        result = '0;
        return;
      end
      if (cycles >= wait_limit) begin
        check(0, "ahb: bus not ready for a new transfer");
        status = TIMEOUT;
        result = '0;
        return;
      end
      cycles++;
      @(negedge clk);
    end
    if (!rst_n) begin
      status = ABORTED;
      result = '0;
      return;
    end
    drive_address(is_write, address, xsize);
    data_phase(is_write, data, result, status);
  endtask

  // one process performs every transfer, so that its body is built once and not at every call
  bit          request_write;
  logic [13:0] request_address;
  logic [31:0] request_data;
  logic [2:0]  request_size;
  bit          request_at_once;
  logic [31:0] request_result;
  int          request_status;
  int unsigned issued = 0;
  int unsigned completed = 0;
  event transfer_done;

  initial begin
    forever begin
      wait (issued != completed);
      perform(request_write, request_address, request_data, request_size, request_result, request_status,
              request_at_once);
      completed++;
      -> transfer_done;
    end
  end

  task automatic transfer(bit is_write, logic [13:0] address, logic [31:0] data, logic [2:0] xsize,
                          output logic [31:0] result, output int status, input bit at_once = 0);
    int unsigned ticket;
    request_write = is_write;
    request_address = address;
    request_data = data;
    request_size = xsize;
    request_at_once = at_once;
    ticket = issued + 1;
    issued = ticket;
    while (completed != ticket)
      @(transfer_done);
    result = request_result;
    status = request_status;
  endtask

  task automatic read(logic [13:0] address, output logic [31:0] result);
    int status;
    transfer(1'b0, address, '0, 3'd2, result, status);
    check(status == OKAY, $sformatf("ahb: read of 0x%04h gave status %0d", address, status));
  endtask

  task automatic write_word(logic [13:0] address, logic [31:0] data);
    logic [31:0] unused;
    int status;
    transfer(1'b1, address, data, 3'd2, unused, status);
    check(status == OKAY, $sformatf("ahb: write of 0x%04h gave status %0d", address, status));
  endtask

  task automatic expect_error(bit is_write, logic [13:0] address, logic [31:0] data, logic [2:0] xsize = 3'd2);
    logic [31:0] unused;
    int status;
    transfer(is_write, address, data, xsize, unused, status);
    check(status == ERROR, $sformatf("ahb: %s of 0x%04h size %0d expected ERROR, got %0d",
                                     is_write ? "write" : "read", address, xsize, status));
  endtask

  task automatic read_expect(logic [13:0] address, logic [31:0] expected, logic [31:0] mask = '1, string name = "");
    logic [31:0] value;
    read(address, value);
    check((value & mask) == (expected & mask),
          $sformatf("register %s at 0x%04h reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                    name, address, value, expected, mask));
  endtask

  // two reads with the second address phase in the last cycle of the first data phase
  task automatic read_pair(logic [13:0] first, logic [13:0] second, output logic [31:0] value_first,
                           output logic [31:0] value_second);
    int cycles;
    value_first = '0;
    value_second = '0;
    @(negedge clk);
    while (!readyout)
      @(negedge clk);
    drive_address(1'b0, first, 3'd2);
    @(negedge clk);
    idle_bus();
    cycles = 0;
    while (!readyout && cycles < wait_limit) begin
      check(!resp, "ahb: ERROR on the first read of a pair");
      cycles++;
      @(negedge clk);
    end
    value_first = rdata;
    check(!resp, "ahb: first read of a pair not OKAY");
    drive_address(1'b0, second, 3'd2);
    @(negedge clk);
    idle_bus();
    cycles = 0;
    while (!readyout && cycles < wait_limit) begin
      cycles++;
      @(negedge clk);
    end
    check(!resp, "ahb: second read of a pair not OKAY");
    value_second = rdata;
    transfers += 2;
  endtask

  // IDLE and BUSY with the slave selected: no wait, OKAY
  task automatic idle_busy_probe();
    @(negedge clk);
    while (!readyout)
      @(negedge clk);
    sel = 1'b1;
    addr = 14'h0000;
    trans = 2'b00;
    write = 1'b1;
    size = 3'd2;
    repeat (2) begin
      @(negedge clk);
      check(readyout && !resp, "ahb: IDLE transfer not answered OKAY without wait");
    end
    trans = 2'b01;
    repeat (2) begin
      @(negedge clk);
      check(readyout && !resp, "ahb: BUSY transfer not answered OKAY without wait");
    end
    idle_bus();
  endtask

endmodule
