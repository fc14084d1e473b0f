// Packet builder: gathers commit records and descriptors, codes headers, orders segment reads.
module packet_builder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [13:0] cfg_slot_stride,
  input  logic [23:0] cfg_seg_base,

  // COMMIT STORE
  output logic        record_read_valid,
  input  logic        record_read_ready,
  output logic [7:0]  record_read_address,
  input  logic        record_read_return,
  input  logic [31:0] record_read_data,
  input  logic        record_written,
  output logic        record_freed,

  // DESCRIPTORS
  output logic        desc_req_valid,
  input  logic        desc_req_ready,
  output logic [23:0] desc_req_address,
  input  logic        desc_ret_valid,
  output logic        desc_ret_ready,
  input  logic [34:0] desc_ret_data,

  // SEGMENT WORDS
  output logic        word_req_valid,
  input  logic        word_req_ready,
  output logic [23:0] word_req_address,
  output logic [2:0]  word_req_bytes,      // 0 means 8
  output logic        word_req_end,
  output logic        word_req_tile_last,

  // HEADER BYTES
  output logic        header_valid,
  input  logic        header_ready,
  output logic [7:0]  header_byte,
  output logic        header_end,
  output logic        header_body_follows,
  output logic        header_tile_last,

  output logic        wanted              // clocked in the next cycle
);

  localparam int MAX_BLOCKS = 48;

  typedef enum logic [2:0] {
    G_IDLE,
    G_READ,
    G_WAIT_RECORD,
    G_ADDRESS,
    G_DESC_REQUEST,
    G_DESC_WAIT,
    G_WRITE
  } gather_state_t;

  typedef enum logic [3:0] {
    C_IDLE,
    C_FIRST,
    C_CLEAR,
    C_SCAN,
    C_SCAN_LAST,
    C_LOAD,
    C_INCLUSION,
    C_ZERO_PLANES,
    C_PASSES,
    C_CLEANUP,
    C_REFINE,
    C_END,
    C_RELEASE
  } coder_state_t;

  typedef enum logic [2:0] {
    B_IDLE,
    B_READ_SLOT,
    B_WAIT_SLOT,
    B_READ_LENGTHS,
    B_WAIT_LENGTHS,
    B_JOB,
    B_DRAIN,
    B_FREE
  } body_state_t;

  // Ring entry (first + index) mod 96 and the store address of its word A or B
  function automatic logic [7:0] record_address(input logic [6:0] first, input logic [5:0] index, input logic word);
    logic [7:0] sum;
    logic [6:0] entry;
    sum = {1'b0, first} + {2'd0, index};
    if (sum >= 8'd96) begin
      entry = sum[6:0] - 7'd96;
    end else begin
      entry = sum[6:0];
    end
    record_address = {entry + 7'd32, word};
  endfunction

  function automatic logic [4:0] bit_length(input logic [15:0] value);
    bit_length = 5'd0;
    for (int i = 0; i < 16; i++) begin
      if (value[i]) begin
        bit_length = 5'(i + 1);
      end
    end
  endfunction

  // CLOCK GATE
  logic       gated_clk;
  logic       enable;
  logic [6:0] records_available;
  logic       record_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= wanted;
    end
  end

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // RECORDS WRITTEN, NOT YET GATHERED
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      records_available <= 7'd0;
    end else if (record_written & ~record_taken) begin
      records_available <= records_available + 7'd1;
    end else if (record_taken & ~record_written) begin
      records_available <= records_available - 7'd1;
    end
  end

  // RECORD READS
  // One request register toward the store. Tags name the requester of each read in flight,
  // at most four: one gather, two prefetch, one body.
  logic       gather_read_request;
  logic [7:0] gather_read_address;
  logic       prefetch_read_request;
  logic [7:0] prefetch_read_address;
  logic       body_read_request;
  logic [7:0] body_read_address;
  logic       read_valid;
  logic       read_slot_free;
  logic       gather_grant;
  logic       prefetch_grant;
  logic       body_grant;
  logic       read_grant;
  logic [1:0] read_owner;
  logic [1:0] tag [4];
  logic [1:0] tag_write_pointer;
  logic [1:0] tag_read_pointer;
  logic [2:0] tag_count;
  logic       gather_return;
  logic       prefetch_return;
  logic       body_return;

  assign record_read_valid = read_valid & enable;
  assign read_slot_free    = ~read_valid | record_read_ready;

  assign body_grant     = read_slot_free & body_read_request;
  assign prefetch_grant = read_slot_free & prefetch_read_request & ~body_read_request;
  assign gather_grant   = read_slot_free & gather_read_request & ~body_read_request & ~prefetch_read_request;
  assign read_grant     = body_grant | prefetch_grant | gather_grant;

  always_comb begin
    if (body_read_request) begin
      read_owner = 2'd2;
    end else if (prefetch_read_request) begin
      read_owner = 2'd1;
    end else begin
      read_owner = 2'd0;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid          <= 1'b0;
      record_read_address <= 8'd0;
    end else if (read_grant) begin
      read_valid <= 1'b1;
      if (body_read_request) begin
        record_read_address <= body_read_address;
      end else if (prefetch_read_request) begin
        record_read_address <= prefetch_read_address;
      end else begin
        record_read_address <= gather_read_address;
      end
    end else if (record_read_ready) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_write_pointer <= 2'd0;
      tag_read_pointer  <= 2'd0;
      tag_count         <= 3'd0;
      for (int i = 0; i < 4; i++) begin
        tag[i] <= 2'd0;
      end
    end else begin
      if (read_grant) begin
        tag[tag_write_pointer] <= read_owner;
        tag_write_pointer      <= tag_write_pointer + 2'd1;
      end
      if (record_read_return) begin
        tag_read_pointer <= tag_read_pointer + 2'd1;
      end
      if (read_grant & ~record_read_return) begin
        tag_count <= tag_count + 3'd1;
      end else if (record_read_return & ~read_grant) begin
        tag_count <= tag_count - 3'd1;
      end
    end
  end

  assign gather_return   = record_read_return & (tag[tag_read_pointer] == 2'd0);
  assign prefetch_return = record_read_return & (tag[tag_read_pointer] == 2'd1);
  assign body_return     = record_read_return & (tag[tag_read_pointer] == 2'd2);

  // BLOCK TABLE
  // Per block of the precinct: x, y, band end, passes code, zero bit-planes of its leaf.
  logic [13:0] table_entry [MAX_BLOCKS];

  // GATHER
  gather_state_t gather_state;
  logic [6:0]  gather_position;            // ring entry of the next record
  logic [6:0]  gather_first;               // ring entry of the precinct's first block
  logic [5:0]  gather_count;
  logic        gather_any;
  logic [5:0]  gather_included;
  logic [1:0]  gather_passes;
  logic        gather_coarse;
  logic        gather_flush;
  logic        gather_start;
  logic        gather_address_busy;
  logic [23:0] gather_address;
  logic        table_full;
  logic [6:0]  precinct_first;
  logic [5:0]  precinct_count;
  logic        precinct_any;
  logic [5:0]  precinct_included;
  logic        precinct_tile_last;
  logic        descriptor_take;
  logic        block_included;
  logic [5:0]  leaf_zero_planes;
  logic [13:0] block_entry;
  logic        block_precinct_end;
  logic        block_tile_end;
  logic        gather_write;
  logic [6:0]  next_position;
  logic        table_release;

  assign record_taken        = enable & (gather_state == G_IDLE) & (records_available != 7'd0) & ~table_full;
  assign gather_read_request = gather_state == G_READ;
  assign gather_read_address = {gather_position + 7'd32, 1'b1};
  assign gather_start        = gather_return & (gather_state == G_WAIT_RECORD);

  slot_address u_gather_address (
    .clk     (gated_clk),
    .rst_n   (rst_n),
    .start   (gather_start),
    .slot    (record_read_data[28:17]),
    .stride  (cfg_slot_stride),
    .base    (cfg_seg_base),
    .busy    (gather_address_busy),
    .address (gather_address)
  );

  assign desc_req_valid   = enable & (gather_state == G_DESC_REQUEST);
  assign desc_req_address = gather_address;
  assign desc_ret_ready   = enable;
  assign descriptor_take  = desc_ret_valid & enable & (gather_state == G_DESC_WAIT);

  assign gather_write     = gather_state == G_WRITE;

  // The coarse candidate is coded with one more zero bit-plane, held at 31
  assign block_included   = gather_passes != 2'd0;
  assign leaf_zero_planes = {1'b0, desc_ret_data[4:0]} + {5'd0, gather_coarse & block_included};
  assign next_position    = (gather_position == 7'd95) ? 7'd0 : gather_position + 7'd1;

  // Descriptor fields are registered before they reach the table's 48 write ports
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_entry        <= 14'd0;
      block_precinct_end <= 1'b0;
      block_tile_end     <= 1'b0;
    end else if (descriptor_take) begin
      block_entry[13:11] <= desc_ret_data[28:26];
      block_entry[10:8]  <= desc_ret_data[31:29];
      block_entry[7]     <= desc_ret_data[32] | desc_ret_data[33] | desc_ret_data[34] | gather_flush | (gather_count == 6'(MAX_BLOCKS - 1));
      block_entry[6:5]   <= gather_passes;
      block_entry[4:0]   <= leaf_zero_planes[5] ? 5'd31 : leaf_zero_planes[4:0];
      block_precinct_end <= desc_ret_data[33] | desc_ret_data[34] | gather_flush | (gather_count == 6'(MAX_BLOCKS - 1));
      block_tile_end     <= desc_ret_data[34] | gather_flush;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_state  <= G_IDLE;
      gather_passes <= 2'd0;
      gather_coarse <= 1'b0;
      gather_flush  <= 1'b0;
    end else begin
      case (gather_state)
        G_IDLE: begin
          if (record_taken) begin
            gather_state <= G_READ;
          end
        end
        G_READ: begin
          if (gather_grant) begin
            gather_state <= G_WAIT_RECORD;
          end
        end
        G_WAIT_RECORD: begin
          if (gather_return) begin
            gather_passes <= record_read_data[15:14];
            gather_coarse <= record_read_data[16];
            gather_flush  <= record_read_data[29];
            gather_state  <= G_ADDRESS;
          end
        end
        G_ADDRESS: begin
          if (!gather_address_busy) begin
            gather_state <= G_DESC_REQUEST;
          end
        end
        G_DESC_REQUEST: begin
          if (desc_req_ready) begin
            gather_state <= G_DESC_WAIT;
          end
        end
        G_DESC_WAIT: begin
          if (descriptor_take) begin
            gather_state <= G_WRITE;
          end
        end
        G_WRITE: begin
          gather_state <= G_IDLE;
        end
        default: begin
          gather_state <= G_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_position    <= 7'd0;
      gather_first       <= 7'd0;
      gather_count       <= 6'd0;
      gather_any         <= 1'b0;
      gather_included    <= 6'd0;
      table_full         <= 1'b0;
      precinct_first     <= 7'd0;
      precinct_count     <= 6'd0;
      precinct_any       <= 1'b0;
      precinct_included  <= 6'd0;
      precinct_tile_last <= 1'b0;
    end else if (gather_write) begin
      gather_position <= next_position;
      if (block_precinct_end) begin
        table_full         <= 1'b1;
        precinct_first     <= gather_first;
        precinct_count     <= gather_count + 6'd1;
        precinct_any       <= gather_any | block_included;
        precinct_included  <= gather_included + {5'd0, block_included};
        precinct_tile_last <= block_tile_end;
        gather_first       <= next_position;
        gather_count       <= 6'd0;
        gather_any         <= 1'b0;
        gather_included    <= 6'd0;
      end else begin
        gather_count    <= gather_count + 6'd1;
        gather_any      <= gather_any | block_included;
        gather_included <= gather_included + {5'd0, block_included};
      end
    end else if (table_release) begin
      table_full <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < MAX_BLOCKS; i++) begin
        table_entry[i] <= 14'd0;
      end
    end else if (gather_write) begin
      table_entry[gather_count] <= block_entry;
    end
  end

  // HEADER CODER
  coder_state_t coder_state;
  logic [5:0]  table_index;
  logic [5:0]  band_first;
  logic [13:0] table_read;
  logic [13:0] scan_leaf;
  logic        scan_leaf_valid;
  logic [1:0]  code_passes;
  logic        code_band_end;
  logic        chunk_valid;
  logic        chunk_ready;
  logic        chunk_free;
  logic        chunk_load;
  logic [31:0] chunk_bits;
  logic [5:0]  chunk_length;
  logic        chunk_end;
  logic        chunk_body_follows;
  logic        chunk_tile_last;
  logic [31:0] next_bits;
  logic [5:0]  next_length;
  logic        next_end;
  logic        block_done;
  logic        precinct_done;
  logic        body_take;
  logic        body_taken;
  logic        body_idle;

  assign table_read    = table_entry[table_index];
  assign chunk_free    = ~chunk_valid | chunk_ready;
  // The table goes back to the gather side once the header is coded and the body side has
  // taken the precinct's numbers
  assign body_take     = table_full & body_idle & ~body_taken;
  assign table_release = (coder_state == C_RELEASE) & body_taken;

  // PREFETCH OF LENGTH WORDS
  // Word A of each included block, in block order, two ahead of the coder.
  logic [5:0]  prefetch_index;
  logic [1:0]  prefetch_outstanding;
  logic [31:0] prefetch_data [2];
  logic        prefetch_write_pointer;
  logic        prefetch_read_pointer;
  logic [1:0]  prefetch_count;
  logic        prefetch_active;
  logic        prefetch_skip;
  logic        prefetch_pop;
  logic [31:0] lengths;
  logic [15:0] cleanup_length;
  logic [15:0] refine_length;

  assign prefetch_active       = (coder_state != C_IDLE) & (coder_state != C_RELEASE) & (prefetch_index < precinct_count);
  assign prefetch_skip         = prefetch_active & (table_entry[prefetch_index][6:5] == 2'd0);
  assign prefetch_read_request = prefetch_active & ~prefetch_skip & ({1'b0, prefetch_count} + {1'b0, prefetch_outstanding} < 3'd2);
  assign prefetch_read_address = record_address(precinct_first, prefetch_index, 1'b0);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_index         <= 6'd0;
      prefetch_outstanding   <= 2'd0;
      prefetch_write_pointer <= 1'b0;
      prefetch_read_pointer  <= 1'b0;
      prefetch_count         <= 2'd0;
      prefetch_data[0]       <= 32'd0;
      prefetch_data[1]       <= 32'd0;
    end else begin
      if (coder_state == C_IDLE) begin
        prefetch_index <= 6'd0;
      end else if (prefetch_skip | prefetch_grant) begin
        prefetch_index <= prefetch_index + 6'd1;
      end
      if (prefetch_grant & ~prefetch_return) begin
        prefetch_outstanding <= prefetch_outstanding + 2'd1;
      end else if (prefetch_return & ~prefetch_grant) begin
        prefetch_outstanding <= prefetch_outstanding - 2'd1;
      end
      if (prefetch_return) begin
        prefetch_data[prefetch_write_pointer] <= record_read_data;
        prefetch_write_pointer                <= ~prefetch_write_pointer;
      end
      if (prefetch_pop) begin
        prefetch_read_pointer <= ~prefetch_read_pointer;
      end
      if (prefetch_return & ~prefetch_pop) begin
        prefetch_count <= prefetch_count + 2'd1;
      end else if (prefetch_pop & ~prefetch_return) begin
        prefetch_count <= prefetch_count - 2'd1;
      end
    end
  end

  assign lengths        = prefetch_data[prefetch_read_pointer];
  assign cleanup_length = lengths[15:0];
  assign refine_length  = lengths[31:16];

  // LBLOCK
  // Registered from the prefetch head, valid once the head has been stable for a cycle.
  logic [4:0] cleanup_bits;
  logic [4:0] refine_bits;
  logic [4:0] lblock_next;
  logic [4:0] lblock;
  logic       lblock_valid;
  logic       three_passes;

  assign three_passes = code_passes == 2'd2;
  assign cleanup_bits = bit_length(cleanup_length);
  assign refine_bits  = bit_length(refine_length);

  always_comb begin
    lblock_next = 5'd3;
    if (cleanup_bits > lblock_next) begin
      lblock_next = cleanup_bits;
    end
    if (three_passes && (refine_bits > lblock_next + 5'd1)) begin
      lblock_next = refine_bits - 5'd1;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      lblock       <= 5'd3;
      lblock_valid <= 1'b0;
    end else begin
      lblock       <= lblock_next;
      lblock_valid <= (prefetch_count != 2'd0) & ~prefetch_pop;
    end
  end

  // CHUNKS
  logic        tree_clear;
  logic        tree_load;
  logic        tree_code_inclusion;
  logic        tree_code_zero_planes;
  logic [31:0] inclusion_bits;
  logic [5:0]  inclusion_length;
  logic [31:0] zero_planes_bits;
  logic [5:0]  zero_planes_length;
  logic        zero_planes_last;
  logic [4:0]  lblock_ones;
  logic [31:0] ones_field;
  logic [31:0] passes_bits;
  logic [5:0]  passes_length;
  logic [31:0] cleanup_chunk;
  logic [31:0] refine_chunk;

  assign lblock_ones   = lblock - 5'd3;
  assign ones_field    = ~(32'hFFFF_FFFF >> lblock_ones);
  assign passes_bits   = three_passes ? ({4'b1100, 28'd0} | (ones_field >> 4)) : (ones_field >> 1);
  assign passes_length = three_passes ? {1'b0, lblock} + 6'd2 : {1'b0, lblock} - 6'd1;
  assign cleanup_chunk = {cleanup_length, 16'd0} << (5'd16 - lblock);
  assign refine_chunk  = {1'b0, refine_length, 15'd0} << (5'd16 - lblock);

  always_comb begin
    chunk_load  = 1'b0;
    next_bits   = 32'd0;
    next_length = 6'd0;
    next_end    = 1'b0;
    case (coder_state)
      C_FIRST: begin
        chunk_load  = chunk_free;
        next_bits   = {precinct_any, 31'd0};
        next_length = 6'd1;
      end
      C_INCLUSION: begin
        chunk_load  = chunk_free;
        next_bits   = inclusion_bits;
        next_length = inclusion_length;
      end
      C_ZERO_PLANES: begin
        chunk_load  = chunk_free;
        next_bits   = zero_planes_bits;
        next_length = zero_planes_length;
      end
      C_PASSES: begin
        chunk_load  = chunk_free & lblock_valid;
        next_bits   = passes_bits;
        next_length = passes_length;
      end
      C_CLEANUP: begin
        chunk_load  = chunk_free;
        next_bits   = cleanup_chunk;
        next_length = {1'b0, lblock};
      end
      C_REFINE: begin
        chunk_load  = chunk_free;
        next_bits   = refine_chunk;
        next_length = {1'b0, lblock} + 6'd1;
      end
      C_END: begin
        chunk_load  = chunk_free;
        next_end    = 1'b1;
      end
      default: begin
        chunk_load  = 1'b0;
      end
    endcase
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_valid        <= 1'b0;
      chunk_bits         <= 32'd0;
      chunk_length       <= 6'd0;
      chunk_end          <= 1'b0;
      chunk_body_follows <= 1'b0;
      chunk_tile_last    <= 1'b0;
    end else if (chunk_free) begin
      chunk_valid        <= chunk_load;
      chunk_bits         <= next_bits;
      chunk_length       <= next_length;
      chunk_end          <= next_end;
      chunk_body_follows <= precinct_any;
      chunk_tile_last    <= precinct_tile_last & ~precinct_any;
    end
  end

  // CODER SEQUENCE
  assign prefetch_pop  = chunk_load & (((coder_state == C_CLEANUP) & ~three_passes) | (coder_state == C_REFINE));
  assign block_done    = chunk_load & (((coder_state == C_INCLUSION) & (code_passes == 2'd0)) | prefetch_pop);
  assign precinct_done = table_index == precinct_count - 6'd1;

  assign tree_clear            = coder_state == C_CLEAR;
  assign tree_load             = coder_state == C_LOAD;
  assign tree_code_inclusion   = chunk_load & (coder_state == C_INCLUSION);
  assign tree_code_zero_planes = chunk_load & (coder_state == C_ZERO_PLANES);

  tag_tree u_tag_tree (
    .clk                (gated_clk),
    .rst_n              (rst_n),
    .clear              (tree_clear),
    .accumulate         (scan_leaf_valid),
    .leaf_x             (scan_leaf[13:11]),
    .leaf_y             (scan_leaf[10:8]),
    .leaf_included      (scan_leaf[6:5] != 2'd0),
    .leaf_zero_planes   (scan_leaf[4:0]),
    .load               (tree_load),
    .load_x             (table_read[13:12]),
    .load_y             (table_read[10:9]),
    .load_included      (table_read[6:5] != 2'd0),
    .load_zero_planes   (table_read[4:0]),
    .code_inclusion     (tree_code_inclusion),
    .zero_planes_phase  (coder_state == C_ZERO_PLANES),
    .code_zero_planes   (tree_code_zero_planes),
    .inclusion_bits     (inclusion_bits),
    .inclusion_length   (inclusion_length),
    .zero_planes_bits   (zero_planes_bits),
    .zero_planes_length (zero_planes_length),
    .zero_planes_last   (zero_planes_last)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      coder_state     <= C_IDLE;
      table_index     <= 6'd0;
      band_first      <= 6'd0;
      scan_leaf       <= 14'd0;
      scan_leaf_valid <= 1'b0;
      code_passes     <= 2'd0;
      code_band_end   <= 1'b0;
    end else begin
      case (coder_state)
        C_IDLE: begin
          if (table_full) begin
            table_index <= 6'd0;
            band_first  <= 6'd0;
            coder_state <= C_FIRST;
          end
        end
        C_FIRST: begin
          if (chunk_load && precinct_any) begin
            coder_state <= C_CLEAR;
          end else if (chunk_load) begin
            coder_state <= C_END;
          end
        end
        C_CLEAR: begin
          table_index <= band_first;
          coder_state <= C_SCAN;
        end
        C_SCAN: begin
          scan_leaf       <= table_read;
          scan_leaf_valid <= 1'b1;
          if (table_read[7]) begin
            coder_state <= C_SCAN_LAST;
          end else begin
            table_index <= table_index + 6'd1;
          end
        end
        C_SCAN_LAST: begin
          scan_leaf_valid <= 1'b0;
          table_index     <= band_first;
          coder_state     <= C_LOAD;
        end
        C_LOAD: begin
          code_passes   <= table_read[6:5];
          code_band_end <= table_read[7];
          coder_state   <= C_INCLUSION;
        end
        C_INCLUSION: begin
          if (chunk_load && (code_passes == 2'd0)) begin
            coder_state <= C_LOAD;
          end else if (chunk_load) begin
            coder_state <= C_ZERO_PLANES;
          end
        end
        C_ZERO_PLANES: begin
          if (chunk_load && zero_planes_last) begin
            coder_state <= C_PASSES;
          end
        end
        C_PASSES: begin
          if (chunk_load) begin
            coder_state <= C_CLEANUP;
          end
        end
        C_CLEANUP: begin
          if (chunk_load && three_passes) begin
            coder_state <= C_REFINE;
          end else if (chunk_load) begin
            coder_state <= C_LOAD;
          end
        end
        C_REFINE: begin
          if (chunk_load) begin
            coder_state <= C_LOAD;
          end
        end
        C_END: begin
          if (chunk_load) begin
            coder_state <= C_RELEASE;
          end
        end
        C_RELEASE: begin
          if (body_taken) begin
            coder_state <= C_IDLE;
          end
        end
        default: begin
          coder_state <= C_IDLE;
        end
      endcase

      // Next block, next band or the end of the precinct
      if (block_done) begin
        if (!code_band_end) begin
          table_index <= table_index + 6'd1;
        end else if (precinct_done) begin
          coder_state <= C_END;
        end else begin
          table_index <= table_index + 6'd1;
          band_first  <= table_index + 6'd1;
          coder_state <= C_CLEAR;
        end
      end
    end
  end

  // PACKER
  // The byte buffer gives the packer a ready from a flop, so the splicer's stall stays out of
  // the packer's shift path.
  logic        packer_busy;
  logic        byte_valid;
  logic        byte_ready;
  logic [7:0]  byte_data;
  logic        byte_end;
  logic        byte_body_follows;
  logic        byte_tile_last;
  logic        header_buffered;

  header_packer u_header_packer (
    .clk                (gated_clk),
    .rst_n              (rst_n),
    .chunk_valid        (chunk_valid),
    .chunk_ready        (chunk_ready),
    .chunk_bits         (chunk_bits),
    .chunk_length       (chunk_length),
    .chunk_end          (chunk_end),
    .chunk_body_follows (chunk_body_follows),
    .chunk_tile_last    (chunk_tile_last),
    .byte_valid         (byte_valid),
    .byte_ready         (byte_ready),
    .byte_data          (byte_data),
    .byte_end           (byte_end),
    .byte_body_follows  (byte_body_follows),
    .byte_tile_last     (byte_tile_last),
    .busy               (packer_busy)
  );

  output_buffer #(
    .WIDTH (11)
  ) u_header_buffer (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .in_valid  (byte_valid),
    .in_ready  (byte_ready),
    .in_data   ({byte_tile_last, byte_body_follows, byte_end, byte_data}),
    .out_valid (header_buffered),
    .out_ready (header_ready),
    .out_data  ({header_tile_last, header_body_follows, header_end, header_byte})
  );

  assign header_valid = header_buffered & enable;

  // BODY READS
  body_state_t body_state;
  logic [6:0]  body_first;
  logic [5:0]  body_included;
  logic        body_tile_last;
  logic [5:0]  body_index;
  logic [5:0]  body_seen;
  logic [13:0] body_offset;
  logic [15:0] body_cleanup_length;
  logic [15:0] body_refine_length;
  logic [1:0]  body_passes;
  logic        body_start;
  logic        body_address_busy;
  logic [23:0] body_slot_address;
  logic        body_final;
  logic [5:0]  free_count;
  logic        freed;
  logic        job_valid;
  logic        job_load;

  assign body_idle         = body_state == B_IDLE;

  // Entries are freed only after the coder has released the precinct, because it reads them too
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      body_taken <= 1'b0;
    end else if (body_take) begin
      body_taken <= 1'b1;
    end else if (table_release) begin
      body_taken <= 1'b0;
    end
  end
  assign body_read_request = (body_state == B_READ_SLOT) | (body_state == B_READ_LENGTHS);
  assign body_read_address = record_address(body_first, body_index, body_state == B_READ_SLOT);
  assign body_start        = body_return & (body_state == B_WAIT_SLOT);
  assign body_final        = body_seen + 6'd1 == body_included;
  assign job_load          = (body_state == B_JOB) & ~body_address_busy & ~job_valid;

  slot_address u_body_address (
    .clk     (gated_clk),
    .rst_n   (rst_n),
    .start   (body_start),
    .slot    (record_read_data[28:17]),
    .stride  (cfg_slot_stride),
    .base    (cfg_seg_base),
    .busy    (body_address_busy),
    .address (body_slot_address)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      body_state          <= B_IDLE;
      body_first          <= 7'd0;
      body_included       <= 6'd0;
      body_tile_last      <= 1'b0;
      body_index          <= 6'd0;
      body_seen           <= 6'd0;
      body_offset         <= 14'd0;
      body_passes         <= 2'd0;
      body_cleanup_length <= 16'd0;
      body_refine_length  <= 16'd0;
      free_count          <= 6'd0;
      freed               <= 1'b0;
    end else begin
      freed <= 1'b0;
      case (body_state)
        B_IDLE: begin
          if (body_take) begin
            body_first     <= precinct_first;
            body_included  <= precinct_included;
            body_tile_last <= precinct_tile_last;
            body_index     <= 6'd0;
            body_seen      <= 6'd0;
            free_count     <= precinct_count;
            if (precinct_any) begin
              body_state <= B_READ_SLOT;
            end else begin
              body_state <= B_DRAIN;
            end
          end
        end
        B_READ_SLOT: begin
          if (body_grant) begin
            body_state <= B_WAIT_SLOT;
          end
        end
        B_WAIT_SLOT: begin
          if (body_return) begin
            body_offset <= record_read_data[13:0];
            body_passes <= record_read_data[15:14];
            if (record_read_data[15:14] == 2'd0) begin
              body_index <= body_index + 6'd1;
              body_state <= B_READ_SLOT;
            end else begin
              body_state <= B_READ_LENGTHS;
            end
          end
        end
        B_READ_LENGTHS: begin
          if (body_grant) begin
            body_state <= B_WAIT_LENGTHS;
          end
        end
        B_WAIT_LENGTHS: begin
          if (body_return) begin
            body_cleanup_length <= record_read_data[15:0];
            body_refine_length  <= (body_passes == 2'd2) ? record_read_data[31:16] : 16'd0;
            body_state          <= B_JOB;
          end
        end
        B_JOB: begin
          if (job_load) begin
            body_seen  <= body_seen + 6'd1;
            body_index <= body_index + 6'd1;
            if (body_final) begin
              body_state <= B_DRAIN;
            end else begin
              body_state <= B_READ_SLOT;
            end
          end
        end
        B_DRAIN: begin
          if (!job_valid && !body_taken) begin
            body_state <= B_FREE;
          end
        end
        B_FREE: begin
          freed      <= 1'b1;
          free_count <= free_count - 6'd1;
          if (free_count == 6'd1) begin
            body_state <= B_IDLE;
          end
        end
        default: begin
          body_state <= B_IDLE;
        end
      endcase
    end
  end

  assign record_freed = freed;

  // SEGMENT WORD REQUESTS
  // A job is one included block: its cleanup words, then its refinement words right after.
  logic [23:0] job_address;
  logic [13:0] job_cleanup_words;
  logic [2:0]  job_cleanup_tail;
  logic [13:0] job_refine_words;
  logic [2:0]  job_refine_tail;
  logic        job_final;
  logic        job_tile_last;
  logic        in_cleanup;
  logic        segment_last;
  logic        job_last;
  logic        word_accept;
  logic [13:0] cleanup_words;
  logic [13:0] refine_words;

  assign cleanup_words = {1'b0, body_cleanup_length[15:3]} + {13'd0, body_cleanup_length[2:0] != 3'd0};
  assign refine_words  = {1'b0, body_refine_length[15:3]} + {13'd0, body_refine_length[2:0] != 3'd0};

  assign in_cleanup   = job_cleanup_words != 14'd0;
  assign segment_last = in_cleanup ? (job_cleanup_words == 14'd1) : (job_refine_words == 14'd1);
  assign job_last     = in_cleanup ? ((job_cleanup_words == 14'd1) & (job_refine_words == 14'd0)) : (job_refine_words == 14'd1);

  assign word_req_valid     = job_valid & enable;
  assign word_req_address   = job_address;
  assign word_req_bytes     = segment_last ? (in_cleanup ? job_cleanup_tail : job_refine_tail) : 3'd0;
  assign word_req_end       = job_final & job_last;
  assign word_req_tile_last = job_tile_last & job_last;
  assign word_accept        = word_req_valid & word_req_ready;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid         <= 1'b0;
      job_address       <= 24'd0;
      job_cleanup_words <= 14'd0;
      job_cleanup_tail  <= 3'd0;
      job_refine_words  <= 14'd0;
      job_refine_tail   <= 3'd0;
      job_final         <= 1'b0;
      job_tile_last     <= 1'b0;
    end else if (job_load) begin
      job_valid         <= (cleanup_words != 14'd0) | (refine_words != 14'd0);
      job_address       <= body_slot_address + {10'd0, body_offset};
      job_cleanup_words <= cleanup_words;
      job_cleanup_tail  <= body_cleanup_length[2:0];
      job_refine_words  <= refine_words;
      job_refine_tail   <= body_refine_length[2:0];
      job_final         <= body_final;
      job_tile_last     <= body_final & body_tile_last;
    end else if (word_accept) begin
      job_address <= job_address + 24'd1;
      if (in_cleanup) begin
        job_cleanup_words <= job_cleanup_words - 14'd1;
      end else begin
        job_refine_words <= job_refine_words - 14'd1;
      end
      if (job_last) begin
        job_valid <= 1'b0;
      end
    end
  end

  // ACTIVITY
  assign wanted = (records_available != 7'd0)
                | table_full
                | (gather_state != G_IDLE)
                | (coder_state != C_IDLE)
                | (body_state != B_IDLE)
                | job_valid
                | chunk_valid
                | packer_busy
                | header_buffered
                | ~byte_ready
                | read_valid
                | (tag_count != 3'd0)
                | freed;

endmodule
