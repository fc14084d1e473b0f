// Staging and commit store: one 256x32 SRAM behind a fixed-priority port arbiter.
module store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // STAGING WRITES
  input  logic        stage_write_valid,
  input  logic [5:0]  stage_write_address,
  input  logic [31:0] stage_write_data,

  // STAGING READS
  input  logic        stage_read_valid,
  output logic        stage_read_ready,
  input  logic [5:0]  stage_read_address,
  output logic        stage_read_return,

  // RECORD WRITES
  input  logic        record_write_valid,
  output logic        record_write_ready,
  input  logic [7:0]  record_write_address,
  input  logic [31:0] record_write_data,

  // RECORD READS
  input  logic        record_read_valid,
  output logic        record_read_ready,
  input  logic [7:0]  record_read_address,
  output logic        record_read_return,

  output logic [31:0] read_data
);

  // ARBITER
  logic        stage_read_grant;
  logic        record_write_grant;
  logic        record_read_grant;
  logic        access;
  logic        write;
  logic [7:0]  address;
  logic [31:0] write_data;

  assign stage_read_ready   = ~stage_write_valid;
  assign record_write_ready = ~stage_write_valid & ~stage_read_valid;
  assign record_read_ready  = ~stage_write_valid & ~stage_read_valid & ~record_write_valid;

  assign stage_read_grant   = stage_read_valid & stage_read_ready;
  assign record_write_grant = record_write_valid & record_write_ready;
  assign record_read_grant  = record_read_valid & record_read_ready;

  assign access = stage_write_valid | stage_read_valid | record_write_valid | record_read_valid;
  assign write  = stage_write_valid | record_write_grant;

  always_comb begin
    if (stage_write_valid) begin
      address = {2'b00, stage_write_address};
    end else if (stage_read_valid) begin
      address = {2'b00, stage_read_address};
    end else if (record_write_valid) begin
      address = record_write_address;
    end else begin
      address = record_read_address;
    end
  end

  assign write_data = stage_write_valid ? stage_write_data : record_write_data;

  // MEMORY
  logic [31:0] macro_data;

  sram_256x32 u_sram (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (access),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .write_mask (32'hFFFF_FFFF),
    .read_data  (macro_data)
  );

  // READ TAGS
  logic read_pending;
  logic read_is_record;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending       <= 1'b0;
      read_is_record     <= 1'b0;
      stage_read_return  <= 1'b0;
      record_read_return <= 1'b0;
    end else begin
      read_pending       <= stage_read_grant | record_read_grant;
      read_is_record     <= record_read_grant;
      stage_read_return  <= read_pending & ~read_is_record;
      record_read_return <= read_pending & read_is_record;
    end
  end

  // READ REGISTER
  // Clocked only in the cycle after a read, so the macro output feeds the flops directly.
  logic read_clk;

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_pending),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 32'd0;
    end else begin
      read_data <= macro_data;
    end
  end

endmodule
