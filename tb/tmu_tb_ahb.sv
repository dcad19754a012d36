`timescale 1ns/1ps

module tmu_tb_ahb
  import tmu_tb_pkg::*;
(
  input  logic        hclk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  // a list ends early once cut_list is set, after the transfer in its address phase, and
  // returns fewer results
  bit cut_list = 0;

  // other slave on the bus, used to insert wait states while tmu is not selected
  bit other_active = 0;
  int other_waits = 0;

  assign hready = other_active ? (other_waits == 0) : hreadyout;

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = HTRANS_IDLE;
    hwrite = 0;
    hsize = 3'd2;
    hburst = '0;
    hprot = 4'b0011;
    hwdata = '0;
  end

  // a write whose value is checked takes one wait state before its response
  function automatic int checked_write(ahb_transfer_t transfer);
    bit value_register;
    value_register = transfer.address inside {12'h004, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h024};
    return int'(transfer.select && transfer.write && transfer.trans[1] && transfer.size == 3'd2 && value_register);
  endfunction

  task automatic drive_address(bit present, ahb_transfer_t transfer);
    if (present) begin
      hsel <= #(DRIVE_DELAY) transfer.select;
      haddr <= #(DRIVE_DELAY) transfer.address;
      htrans <= #(DRIVE_DELAY) transfer.trans;
      hwrite <= #(DRIVE_DELAY) transfer.write;
      hsize <= #(DRIVE_DELAY) transfer.size;
    end
    else begin
      hsel <= #(DRIVE_DELAY) 0;
      htrans <= #(DRIVE_DELAY) HTRANS_IDLE;
      hwrite <= #(DRIVE_DELAY) 0;
    end
  endtask

  task automatic run_list(input ahb_transfer_t list[$], output ahb_result_t results[$]);
    int count;
    int address_index;
    int data_index;
    int data_cycles;
    bit ready;
    bit response;
    logic [31:0] read_data;
    ahb_result_t result;
    ahb_transfer_t current;

    count = list.size();
    address_index = 0;
    data_index = -1;
    data_cycles = 0;
    results = {};
    if (count > 0)
      drive_address(1, list[0]);

    while (address_index < count || data_index >= 0) begin
      @(posedge hclk);
      ready = hready;
      response = hresp;
      read_data = hrdata;

      // data phase
      if (data_index >= 0) begin
        current = list[data_index];
        data_cycles++;
        if (!current.select) begin
          if (other_waits > 0)
            other_waits <= #(DRIVE_DELAY) other_waits - 1;
          else
            other_active <= #(DRIVE_DELAY) 0;
        end
        else if (!ready) begin
          if (checked_write(current) && data_cycles == 1) begin
            if (response)
              bench_error($sformatf("ahb: ERROR at 0x%03h without the wait state of a checked write", current.address));
          end
          else if (!response || data_cycles > 1 + checked_write(current))
            bench_error($sformatf("ahb: wait state at 0x%03h that is not the first cycle of an ERROR response", current.address));
        end
        else if (response && data_cycles != 2 + checked_write(current))
          bench_error($sformatf("ahb: ERROR at 0x%03h without its first cycle", current.address));
        else if (!response && data_cycles != 1 + checked_write(current))
          bench_error($sformatf("ahb: OKAY at 0x%03h after %0d cycles", current.address, data_cycles));
        if (ready) begin
          result.error = current.select && response;
          result.rdata = read_data;
          result.finished = $realtime;
          results.push_back(result);
          data_index = -1;
        end
      end

      // address phase
      if (ready) begin
        if (address_index < count) begin
          current = list[address_index];
          data_index = address_index;
          data_cycles = 0;
          hwdata <= #(DRIVE_DELAY) current.wdata;
          if (!current.select) begin
            other_active <= #(DRIVE_DELAY) 1;
            other_waits <= #(DRIVE_DELAY) current.waits;
          end
          address_index++;
          if (cut_list)
            count = address_index;
        end
        drive_address(address_index < count, list[address_index < count ? address_index : 0]);
      end
    end
  endtask

  // one process runs every list, so that the bus logic is compiled once.
  ahb_transfer_t request[$];
  ahb_result_t response[$];
  bit request_pending = 0;

  initial begin : server
    forever begin
      wait (request_pending);
      run_list(request, response);
      request_pending = 0;
    end
  end

  // runs a list of transfers back to back. Call it right after a rising hclk
  // edge: the first address phase is driven in the cycle that follows.
  task automatic run(input ahb_transfer_t list[$], output ahb_result_t results[$]);
    request = list;
    request_pending = 1;
    wait (!request_pending);
    results = response;
  endtask

  function automatic ahb_transfer_t transfer(bit write, logic [11:0] address, logic [31:0] wdata);
    ahb_transfer_t item;
    item.select = 1;
    item.write = write;
    item.address = address;
    item.size = 3'd2;
    item.trans = HTRANS_NONSEQ;
    item.wdata = wdata;
    item.waits = 0;
    return item;
  endfunction

  task automatic write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 0);
    ahb_transfer_t list[$];
    ahb_result_t results[$];
    list.push_back(transfer(1, address, data));
    run(list, results);
    if (results[0].error != expect_error)
      bench_error($sformatf("ahb: write 0x%08h to 0x%03h got %s, expected %s", data, address,
                            results[0].error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    ahb_transfer_t list[$];
    ahb_result_t results[$];
    list.push_back(transfer(0, address, 0));
    run(list, results);
    data = results[0].rdata;
    if (results[0].error != expect_error)
      bench_error($sformatf("ahb: read of 0x%03h got %s, expected %s", address,
                            results[0].error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (expected & mask))
      bench_error($sformatf("ahb: 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, expected, mask));
  endtask

endmodule
