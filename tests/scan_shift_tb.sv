`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS     = 8;
  localparam int REG_CHAIN  = 7;
  localparam int MAX_EDGES  = 8192;
  localparam int EXTRA_BITS = 256;   // pattern bits beyond the longest chain
  localparam int MIN_MATCH  = 64;    // bits compared at the shortest accepted overlap
  localparam real PERIOD_NS = 40.0;

  logic        clk_core;
  logic        clk_reg;
  logic        rst_core_n;
  logic        rst_reg_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        rec_ready;
  logic        seg_req_valid;
  logic [23:0] seg_req_addr;
  logic        cs_valid;
  logic [63:0] cs_data;
  logic [7:0]  cs_keep;
  logic        cs_last;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  violin_rc dut (
    .clk_core      (clk_core),
    .clk_reg       (clk_reg),
    .rst_core_n    (rst_core_n),
    .rst_reg_n     (rst_reg_n),
    .rec_valid     (1'b0),
    .rec_ready     (rec_ready),
    .rec_data      (64'd0),
    .rec_last      (1'b0),
    .seg_req_valid (seg_req_valid),
    .seg_req_ready (1'b0),
    .seg_req_addr  (seg_req_addr),
    .seg_ret_valid (1'b0),
    .seg_ret_data  (64'd0),
    .cs_valid      (cs_valid),
    .cs_ready      (1'b0),
    .cs_data       (cs_data),
    .cs_keep       (cs_keep),
    .cs_last       (cs_last),
    .reg_req       (1'b0),
    .reg_ack       (reg_ack),
    .reg_write     (1'b0),
    .reg_addr      (8'd0),
    .reg_wdata     (32'd0),
    .reg_rdata     (reg_rdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int  length   [CHAINS];
  bit  inverted [CHAINS];
  bit  sent     [CHAINS][MAX_EDGES];
  bit  seen     [CHAINS][MAX_EDGES];
  int  edges;
  int  failures;

  function automatic bit on_reg_clock(int chain);
    return chain == REG_CHAIN;
  endfunction

  // The sequence from a 31-bit LFSR (x^31 + x^28 + 1), seeded per chain
  task automatic make_patterns();
    logic [30:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 31'h1234_567 + 31'(chain) * 31'h0765_4321;
      for (int index = 0; index < MAX_EDGES; index++) begin
        sent[chain][index] = state[30];
        state = {state[29:0], state[30] ^ state[27]};
      end
    end
  endtask

  // SHIFT
  // One clock pulses while the other stays low. Chains on the stopped clock must hold their outputs, which shows
  // that no flop of theirs is on the running clock.
  task automatic shift(input bit reg_clock);
    logic [7:0] held;
    for (int edge_index = 1; edge_index <= edges; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        if (on_reg_clock(chain) == reg_clock)
          scan_in[chain] = sent[chain][edge_index - 1];
      held = scan_out;
      #(PERIOD_NS / 4.0);
      if (reg_clock)
        clk_reg = 1'b1;
      else
        clk_core = 1'b1;
      #(PERIOD_NS / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_reg_clock(chain) == reg_clock) begin
          seen[chain][edge_index] = scan_out[chain] ^ inverted[chain];
        end else if (scan_out[chain] !== held[chain]) begin
          $display("ERROR chain %0d changed at edge %0d of the other clock", chain, edge_index);
          failures++;
        end
      end
      clk_core = 1'b0;
      clk_reg  = 1'b0;
      #(PERIOD_NS / 2.0);
    end
  endtask

  // The bit applied before edge e appears at the output after edge e + delay - 1
  function automatic bit appears_after(int chain, int delay);
    for (int edge_index = delay; edge_index <= edges; edge_index++)
      if (seen[chain][edge_index] != sent[chain][edge_index - delay])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic judge(int chain);
    int found;
    found = 0;
    for (int delay = 1; delay <= edges - MIN_MATCH && found == 0; delay++)
      if (appears_after(chain, delay))
        found = delay;
    if (found == length[chain]) begin
      $display("CHAIN %0d %s flops %0d out after %0d edges PASS", chain,
               on_reg_clock(chain) ? "clk_reg " : "clk_core", length[chain], found);
    end else begin
      if (found == 0)
        $display("CHAIN %0d %s flops %0d pattern not seen at scan_out FAIL", chain,
                 on_reg_clock(chain) ? "clk_reg " : "clk_core", length[chain]);
      else
        $display("CHAIN %0d %s flops %0d out after %0d edges FAIL", chain,
                 on_reg_clock(chain) ? "clk_reg " : "clk_core", length[chain], found);
      failures++;
    end
  endtask

  initial begin
    #(2.0e6);
    $display("SCAN_SHIFT FAIL watchdog");
    $finish;
  end

  initial begin
    int longest;
    failures = 0;
    longest  = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string argument;
      int    invert;
      argument = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(argument, length[chain]) || length[chain] < 1) begin
        $display("SCAN_SHIFT FAIL no length for chain %0d", chain);
        $finish;
      end
      invert = 0;
      argument = $sformatf("inverted%0d=%%d", chain);
      void'($value$plusargs(argument, invert));
      inverted[chain] = invert[0];
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    edges = longest + EXTRA_BITS;
    if (edges >= MAX_EDGES) begin
      $display("SCAN_SHIFT FAIL chain of %0d flops is longer than the bench allows", longest);
      $finish;
    end
    make_patterns();

    // RESET
    // Under test_mode the reset synchronizers pass the pins straight through, so a pulse clears every flop.
    clk_core   = 1'b0;
    clk_reg    = 1'b0;
    test_mode  = 1'b1;
    scan_en    = 1'b1;
    scan_in    = 8'd0;
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    #(PERIOD_NS);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    #(PERIOD_NS);

    shift(1'b0);
    shift(1'b1);

    for (int chain = 0; chain < CHAINS; chain++)
      judge(chain);
    if (failures == 0)
      $display("SCAN_SHIFT PASS");
    else
      $display("SCAN_SHIFT FAIL %0d errors", failures);
    $finish;
  end

endmodule
