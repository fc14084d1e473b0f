`timescale 1ns/1ps
module xcheck_tb;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_reg  = 1'b0;

  always #3.75 clk_core = ~clk_core;
  always #20.0 clk_reg = ~clk_reg;

  // IDLE INPUTS
  logic        rst_core_n   = 1'b0;
  logic        rst_reg_n    = 1'b0;
  logic        rec_valid    = 1'b0;
  logic [63:0] rec_data     = 64'd0;
  logic        rec_last     = 1'b0;
  logic        seg_req_ready = 1'b1;
  logic        seg_ret_valid = 1'b0;
  logic [63:0] seg_ret_data = 64'd0;
  logic        cs_ready     = 1'b1;
  logic        reg_req      = 1'b0;
  logic        reg_write    = 1'b0;
  logic [7:0]  reg_addr     = 8'd0;
  logic [31:0] reg_wdata    = 32'd0;
  logic        test_mode    = 1'b0;
  logic        scan_en      = 1'b0;
  logic [7:0]  scan_in      = 8'd0;

  logic        rec_ready;
  logic        seg_req_valid;
  logic [23:0] seg_req_addr;
  logic        cs_valid;
  logic [63:0] cs_data;
  logic [7:0]  cs_keep;
  logic        cs_last;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;

  violin_rc dut (
    .clk_core      (clk_core),
    .clk_reg       (clk_reg),
    .rst_core_n    (rst_core_n),
    .rst_reg_n     (rst_reg_n),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
    .rec_last      (rec_last),
    .seg_req_valid (seg_req_valid),
    .seg_req_ready (seg_req_ready),
    .seg_req_addr  (seg_req_addr),
    .seg_ret_valid (seg_ret_valid),
    .seg_ret_data  (seg_ret_data),
    .cs_valid      (cs_valid),
    .cs_ready      (cs_ready),
    .cs_data       (cs_data),
    .cs_keep       (cs_keep),
    .cs_last       (cs_last),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CHECKS
  bit checking = 1'b0;
  int failures = 0;
  int samples = 0;

  task automatic check(input string name, input logic [63:0] value);
    samples++;
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20) begin
        $display("XCHECK unknown %s = 0x%h at %t", name, value, $realtime);
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      check("rec_ready", {63'd0, rec_ready});
      check("seg_req_valid", {63'd0, seg_req_valid});
      check("seg_req_addr", {40'd0, seg_req_addr});
      check("cs_valid", {63'd0, cs_valid});
      check("cs_keep", {56'd0, cs_keep});
      check("cs_last", {63'd0, cs_last});
    end
  end

  always @(negedge clk_reg) begin
    if (checking) begin
      check("reg_ack", {63'd0, reg_ack});
    end
  end

  // Both resets are held for 8 register cycles and released apart, so that
  // each synchronizer sees its own release.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    #320.3;
    rst_core_n = 1'b1;
    #47.1;
    rst_reg_n = 1'b1;
    checking = 1'b1;
    repeat (400) @(posedge clk_core);
    if (failures == 0) begin
      $display("XCHECK PASS: no control output unknown in %0d samples over 400 core cycles after reset", samples);
    end else begin
      $display("XCHECK FAIL: %0d unknown samples of control outputs after reset", failures);
    end
    $finish;
  end

endmodule
