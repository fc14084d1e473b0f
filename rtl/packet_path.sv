// Packet path: packet builder, segment fetch and splicer.
module packet_path (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [13:0] cfg_slot_stride,
  input  logic [23:0] cfg_seg_base,
  input  logic [15:0] cfg_drain_cycles,

  // COMMIT STORE
  output logic        record_read_valid,
  input  logic        record_read_ready,
  output logic [7:0]  record_read_address,
  input  logic        record_read_return,
  input  logic [31:0] record_read_data,
  input  logic        record_written,
  output logic        record_freed,

  // SEGMENT BUFFER
  output logic        seg_req_valid,
  input  logic        seg_req_ready,
  output logic [23:0] seg_req_addr,
  input  logic        seg_ret_valid,
  input  logic [63:0] seg_ret_data,

  // CODESTREAM
  output logic        cs_valid,
  input  logic        cs_ready,
  output logic [63:0] cs_data,
  output logic [7:0]  cs_keep,
  output logic        cs_last
);

  logic        desc_req_valid;
  logic        desc_req_ready;
  logic [23:0] desc_req_address;
  logic        desc_ret_valid;
  logic        desc_ret_ready;
  logic [34:0] desc_ret_data;
  logic        word_req_valid;
  logic        word_req_ready;
  logic [23:0] word_req_address;
  logic [2:0]  word_req_bytes;
  logic        word_req_end;
  logic        word_req_tile_last;
  logic        word_ret_valid;
  logic        word_ret_ready;
  logic [63:0] word_ret_data;
  logic [2:0]  word_ret_bytes;
  logic        word_ret_end;
  logic        word_ret_tile_last;
  logic        header_valid;
  logic        header_ready;
  logic [7:0]  header_byte;
  logic        header_end;
  logic        header_body_follows;
  logic        header_tile_last;
  logic        builder_wanted;

  packet_builder u_packet_builder (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .cfg_slot_stride     (cfg_slot_stride),
    .cfg_seg_base        (cfg_seg_base),
    .record_read_valid   (record_read_valid),
    .record_read_ready   (record_read_ready),
    .record_read_address (record_read_address),
    .record_read_return  (record_read_return),
    .record_read_data    (record_read_data),
    .record_written      (record_written),
    .record_freed        (record_freed),
    .desc_req_valid      (desc_req_valid),
    .desc_req_ready      (desc_req_ready),
    .desc_req_address    (desc_req_address),
    .desc_ret_valid      (desc_ret_valid),
    .desc_ret_ready      (desc_ret_ready),
    .desc_ret_data       (desc_ret_data),
    .word_req_valid      (word_req_valid),
    .word_req_ready      (word_req_ready),
    .word_req_address    (word_req_address),
    .word_req_bytes      (word_req_bytes),
    .word_req_end        (word_req_end),
    .word_req_tile_last  (word_req_tile_last),
    .header_valid        (header_valid),
    .header_ready        (header_ready),
    .header_byte         (header_byte),
    .header_end          (header_end),
    .header_body_follows (header_body_follows),
    .header_tile_last    (header_tile_last),
    .wanted              (builder_wanted)
  );

  segment_fetch u_segment_fetch (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .cfg_drain_cycles   (cfg_drain_cycles),
    .builder_wanted     (builder_wanted),
    .desc_req_valid     (desc_req_valid),
    .desc_req_ready     (desc_req_ready),
    .desc_req_address   (desc_req_address),
    .word_req_valid     (word_req_valid),
    .word_req_ready     (word_req_ready),
    .word_req_address   (word_req_address),
    .word_req_bytes     (word_req_bytes),
    .word_req_end       (word_req_end),
    .word_req_tile_last (word_req_tile_last),
    .desc_ret_valid     (desc_ret_valid),
    .desc_ret_ready     (desc_ret_ready),
    .desc_ret_data      (desc_ret_data),
    .word_ret_valid     (word_ret_valid),
    .word_ret_ready     (word_ret_ready),
    .word_ret_data      (word_ret_data),
    .word_ret_bytes     (word_ret_bytes),
    .word_ret_end       (word_ret_end),
    .word_ret_tile_last (word_ret_tile_last),
    .seg_req_valid      (seg_req_valid),
    .seg_req_ready      (seg_req_ready),
    .seg_req_addr       (seg_req_addr),
    .seg_ret_valid      (seg_ret_valid),
    .seg_ret_data       (seg_ret_data)
  );

  splicer u_splicer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .header_valid        (header_valid),
    .header_ready        (header_ready),
    .header_byte         (header_byte),
    .header_end          (header_end),
    .header_body_follows (header_body_follows),
    .header_tile_last    (header_tile_last),
    .word_valid          (word_ret_valid),
    .word_ready          (word_ret_ready),
    .word_data           (word_ret_data),
    .word_bytes          (word_ret_bytes),
    .word_end            (word_ret_end),
    .word_tile_last      (word_ret_tile_last),
    .cs_valid            (cs_valid),
    .cs_ready            (cs_ready),
    .cs_data             (cs_data),
    .cs_keep             (cs_keep),
    .cs_last             (cs_last)
  );

endmodule
