`timescale 1ns/1ps

module tmu_reset_x_tb;

  real period_ns = 0.7407;
  real hclk_period_ns = 1.876;

  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;

  logic         key_ready;
  logic         act_rd_valid;
  logic [12:0]  act_rd_addr;
  logic         act_rdata_ready;
  logic         act_wr_valid;
  logic [12:0]  act_wr_addr;
  logic [255:0] act_wr_data;
  logic         gather_valid;
  logic [31:0]  gather_data;
  logic         gather_last;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         irq;
  logic [7:0]   scan_out;

  logic         hsel = 0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;

  tmu dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .key_valid       (1'b0),
    .key_ready       (key_ready),
    .key_data        (128'd0),
    .key_last        (1'b0),
    .act_rd_valid    (act_rd_valid),
    .act_rd_ready    (1'b1),
    .act_rd_addr     (act_rd_addr),
    .act_rdata_valid (1'b0),
    .act_rdata_ready (act_rdata_ready),
    .act_rdata       (256'd0),
    .act_wr_valid    (act_wr_valid),
    .act_wr_ready    (1'b1),
    .act_wr_addr     (act_wr_addr),
    .act_wr_data     (act_wr_data),
    .gather_valid    (gather_valid),
    .gather_ready    (1'b1),
    .gather_data     (gather_data),
    .gather_last     (gather_last),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (1'b0),
    .hsize           (3'd2),
    .hburst          (3'd0),
    .hprot           (4'b0011),
    .hwdata          (32'd0),
    .hready          (hreadyout),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .irq             (irq),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out)
  );

  always #(period_ns / 2.0) clk = ~clk;

  initial begin
    #(0.613);
    forever #(hclk_period_ns / 2.0) hclk = ~hclk;
  end

  // checks start once both resets have acted
  bit core_checked = 0;
  bit fabric_checked = 0;
  int failures = 0;

  always @(posedge clk) begin
    if (core_checked && $isunknown({key_ready, act_rd_valid, act_rdata_ready, act_wr_valid, gather_valid, gather_last})) begin
      failures++;
      if (failures <= 10)
        $display("ERROR %0t ps: unknown core control output: key_ready %b act_rd_valid %b act_rdata_ready %b act_wr_valid %b gather_valid %b gather_last %b",
                 $time, key_ready, act_rd_valid, act_rdata_ready, act_wr_valid, gather_valid, gather_last);
    end
  end

  always @(posedge hclk) begin
    if (fabric_checked && $isunknown({hreadyout, hresp, irq})) begin
      failures++;
      if (failures <= 10)
        $display("ERROR %0t ps: unknown fabric control output: hreadyout %b hresp %b irq %b", $time, hreadyout, hresp, irq);
    end
  end

  task automatic read_register(logic [11:0] address);
    @(posedge hclk);
    #(0.05);
    hsel = 1;
    haddr = address;
    htrans = 2'b10;
    @(posedge hclk);
    #(0.05);
    hsel = 0;
    htrans = 2'b00;
    @(posedge hclk);
  endtask

  initial begin
    // the reset synchronizer needs two clk edges, the register block one hclk edge
    repeat (4) @(posedge clk);
    repeat (2) @(posedge hclk);
    #(0.05);
    core_checked = 1;
    fabric_checked = 1;

    // both resets held well past their minimum lengths
    repeat (40) @(posedge clk);
    @(posedge hclk);
    #(0.05);
    hresetn = 1;
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1;

    repeat (20) @(posedge hclk);
    read_register(12'h000);
    read_register(12'h008);
    read_register(12'h024);
    repeat (200) @(posedge clk);

    if (failures == 0)
      $display("RESET X CHECK PASS");
    else
      $error("RESET X CHECK FAIL: %0d unknown control outputs", failures);
    $finish;
  end

endmodule
