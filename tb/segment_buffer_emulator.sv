`timescale 1ns/1ps

module segment_buffer_emulator #(
  parameter int DEPTH = 256
) (
  input  logic        clk,

  // SEGMENT PORT
  input  logic        seg_req_valid,
  output logic        seg_req_ready,
  input  logic [23:0] seg_req_addr,
  output logic        seg_ret_valid,
  output logic [63:0] seg_ret_data,

  // PROFILE
  input  logic        ready_toggle,   // ready alternates every cycle, with random stalls
  input  logic        ready_hold,     // ready low while set
  input  logic        idle_noise,     // random data while no word is returned
  input  int          latency_min,
  input  int          latency_max,

  // COUNTS
  output int          outstanding,
  output longint      requests,
  output longint      returns,
  output int          overflows
);

  logic [23:0] address_queue [DEPTH];
  longint      due_queue     [DEPTH];
  int          head;
  int          tail;
  longint      cycle;
  longint      last_due;
  int          stall_left;
  int          latency;

  // Descriptors by word address, filled by the bench before traffic starts
  logic [63:0] descriptor_at [logic [23:0]];

  // MEMORY IMAGE
  function automatic logic [63:0] memory_word(input logic [23:0] address);
    logic [31:0] low;
    logic [31:0] high;
    if (descriptor_at.exists(address))
      return descriptor_at[address];
    low  = {8'd0, address} * 32'h9E37_79B1;
    high = {8'd0, address ^ 24'h5A_5A5A} * 32'h85EB_CA77;
    return {high, low};
  endfunction

  initial begin
    seg_req_ready = 1'b0;
    seg_ret_valid = 1'b0;
    seg_ret_data  = 64'd0;
    head          = 0;
    tail          = 0;
    outstanding   = 0;
    requests      = 0;
    returns       = 0;
    overflows     = 0;
    cycle         = 0;
    last_due      = 0;
    stall_left    = 0;
    for (int i = 0; i < DEPTH; i++) begin
      address_queue[i] = 24'd0;
      due_queue[i]     = 0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // ACCEPT
    if (seg_req_valid && seg_req_ready) begin
      latency = (latency_max > latency_min) ? int'($urandom_range(latency_max, latency_min)) : latency_min;
      if (cycle + latency > last_due)
        last_due = cycle + latency;
      else
        last_due = last_due + 1;
      if (outstanding >= DEPTH) begin
        overflows <= overflows + 1;
      end else begin
        address_queue[tail] <= seg_req_addr;
        due_queue[tail]     <= last_due;
        tail                <= (tail + 1) % DEPTH;
      end
      requests <= requests + 1;
    end

    // RETURN
    // Returns come in request order, one a cycle, and never wait for the block.
    if (outstanding > 0 && due_queue[head] <= cycle) begin
      seg_ret_valid <= 1'b1;
      seg_ret_data  <= memory_word(address_queue[head]);
      head          <= (head + 1) % DEPTH;
      returns       <= returns + 1;
    end else begin
      seg_ret_valid <= 1'b0;
      if (idle_noise)
        seg_ret_data <= {$urandom, $urandom};
    end

    outstanding <= outstanding
                   + ((seg_req_valid && seg_req_ready && outstanding < DEPTH) ? 1 : 0)
                   - ((outstanding > 0 && due_queue[head] <= cycle) ? 1 : 0);

    // READY PATTERN
    if (ready_hold) begin
      seg_req_ready <= 1'b0;
    end else if (!ready_toggle) begin
      seg_req_ready <= 1'b1;
    end else if (stall_left > 0) begin
      seg_req_ready <= 1'b0;
      stall_left    <= stall_left - 1;
    end else if ($urandom_range(15, 0) == 0) begin
      seg_req_ready <= 1'b0;
      stall_left    <= int'($urandom_range(24, 1));
    end else begin
      seg_req_ready <= !seg_req_ready;
    end
  end

endmodule
