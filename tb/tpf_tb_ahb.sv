`timescale 1ns / 1ps

module tpf_tb_ahb (
  input  logic        clk_fab,
  input  logic        rst_fab_n,
  output logic        ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  output logic        ahb_hready,
  input  logic        ahb_hreadyout,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  typedef struct {
    logic [11:0] address;
    logic        write;
    logic [2:0]  size;
    logic [31:0] data;
    logic [1:0]  trans;
    int          number;
  } request_t;

  int errors = 0;
  int wait_cycles_max = 0;
  longint edges = 0;

  request_t requests [$];
  int next_number = 0;
  int done_number = -1;
  logic [31:0] result_data [int];
  logic result_error [int];
  int result_waits [int];

  // pipeline registers of the master
  bit address_busy = 0;
  request_t address_phase;
  bit data_busy = 0;
  request_t data_phase;
  int data_waits = 0;
  bit error_seen = 0;

  // single slave: hready follows hreadyout
  assign ahb_hready = ahb_hreadyout;

  initial begin
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("BENCH FAIL %0t ahb: %s", $time, message);
    end
  endfunction

  function automatic void abort_all();
    requests.delete();
    address_busy = 0;
    data_busy = 0;
    error_seen = 0;
    done_number = next_number - 1;
  endfunction

  always @(posedge clk_fab) begin
    edges++;
    if (!rst_fab_n) begin
      // transfers in flight are lost with the slave's reset
      if (address_busy || data_busy || requests.size() > 0) begin
        for (int number = done_number + 1; number < next_number; number++) begin
          result_error[number] = 1'b1;
          result_data[number] = '0;
          result_waits[number] = 0;
        end
      end
      abort_all();
      ahb_hsel <= 1'b0;
      ahb_htrans <= IDLE;
    end else begin
      // data phase
      if (data_busy) begin
        if (ahb_hresp && !ahb_hreadyout) begin
          if (!error_seen && data_waits != 0) begin
            fail($sformatf("error response at 0x%03h after %0d wait states", data_phase.address, data_waits));
          end
          error_seen = 1;
        end else if (ahb_hresp && ahb_hreadyout && !error_seen) begin
          fail($sformatf("one-cycle error response at 0x%03h", data_phase.address));
        end
        if (!ahb_hresp && error_seen) begin
          fail($sformatf("error response at 0x%03h not held for its second cycle", data_phase.address));
        end
        if (ahb_hreadyout) begin
          result_data[data_phase.number] = ahb_hrdata;
          result_error[data_phase.number] = ahb_hresp;
          result_waits[data_phase.number] = data_waits;
          done_number = data_phase.number;
          if (data_waits > wait_cycles_max) begin
            wait_cycles_max = data_waits;
          end
          data_busy = 0;
          error_seen = 0;
        end else begin
          data_waits++;
          if (data_waits > 64) begin
            fail($sformatf("transfer at 0x%03h held for %0d cycles", data_phase.address, data_waits));
            data_busy = 0;
            done_number = data_phase.number;
            result_error[data_phase.number] = 1'b1;
            result_data[data_phase.number] = '0;
          end
        end
      end else if (ahb_hresp) begin
        fail("hresp high with no data phase");
      end

      // address phase moves on at hready
      if (ahb_hreadyout) begin
        if (address_busy) begin
          if (address_phase.trans == NONSEQ) begin
            data_busy = 1;
            data_phase = address_phase;
            data_waits = 0;
            ahb_hwdata <= address_phase.data;
          end else begin
            done_number = address_phase.number;
            result_error[address_phase.number] = 1'b0;
            result_data[address_phase.number] = '0;
            result_waits[address_phase.number] = 0;
          end
          address_busy = 0;
        end
        if (requests.size() > 0) begin
          address_phase = requests.pop_front();
          address_busy = 1;
          ahb_hsel <= 1'b1;
          ahb_haddr <= address_phase.address;
          ahb_htrans <= address_phase.trans;
          ahb_hwrite <= address_phase.write;
          ahb_hsize <= address_phase.size;
        end else begin
          ahb_hsel <= 1'b0;
          ahb_htrans <= IDLE;
          ahb_hwrite <= 1'b0;
        end
      end
    end
  end

  // queue a transfer and return its number
  function automatic int post(logic [11:0] address, logic write, logic [31:0] data, logic [2:0] size = 3'd2, logic [1:0] trans = NONSEQ);
    request_t request;
    request.address = address;
    request.write = write;
    request.size = size;
    request.data = data;
    request.trans = trans;
    request.number = next_number;
    next_number++;
    requests.push_back(request);
    return request.number;
  endfunction

  task automatic finish(int number);
    while (done_number < number) begin
      @(posedge clk_fab);
    end
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data, output logic error);
    int number;
    number = post(address, 1'b1, data);
    finish(number);
    error = result_error[number];
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data, output logic error);
    int number;
    number = post(address, 1'b0, '0);
    finish(number);
    data = result_data[number];
    error = result_error[number];
  endtask

  // a write that must succeed
  task automatic set(logic [11:0] address, logic [31:0] data);
    logic error;
    write(address, data, error);
    if (error) begin
      fail($sformatf("write of 0x%08h to 0x%03h got an error", data, address));
    end
  endtask

  // a read that must succeed
  task automatic get(logic [11:0] address, output logic [31:0] data);
    logic error;
    read(address, data, error);
    if (error) begin
      fail($sformatf("read of 0x%03h got an error", address));
    end
  endtask

endmodule
