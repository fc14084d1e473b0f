// Inclusion and zero bit-plane tag trees of one band of up to 8x8 code-blocks.
module tag_tree (
  input  logic        clk,
  input  logic        rst_n,

  // BAND SCAN
  input  logic        clear,
  input  logic        accumulate,
  input  logic [2:0]  leaf_x,
  input  logic [2:0]  leaf_y,
  input  logic        leaf_included,
  input  logic [4:0]  leaf_zero_planes,

  // BLOCK TO CODE
  input  logic        load,
  input  logic [2:1]  load_x,
  input  logic [2:1]  load_y,
  input  logic        load_included,
  input  logic [4:0]  load_zero_planes,

  // CODING
  input  logic        code_inclusion,
  input  logic        zero_planes_phase,
  input  logic        code_zero_planes,
  output logic [31:0] inclusion_bits,      // first bit in bit 31
  output logic [5:0]  inclusion_length,
  output logic [31:0] zero_planes_bits,
  output logic [5:0]  zero_planes_length,
  output logic        zero_planes_last
);

  // NODES
  // Level 1 is indexed by {y[2:1], x[2:1]}, level 2 by {y[2], x[2]}, level 3 is the 8x8 root.
  // A node holds whether any leaf below is included, the least zero bit-plane count below,
  // and whether a walk has passed it in each tree. Leaves are coded once, so they keep no state.
  logic [15:0] level1_included;
  logic [4:0]  level1_minimum [16];
  logic [15:0] level1_seen_inclusion;
  logic [15:0] level1_seen_zero_planes;
  logic [3:0]  level2_included;
  logic [4:0]  level2_minimum [4];
  logic [3:0]  level2_seen_inclusion;
  logic [3:0]  level2_seen_zero_planes;
  logic        level3_included;
  logic [4:0]  level3_minimum;
  logic        level3_seen_inclusion;
  logic        level3_seen_zero_planes;
  logic [2:0]  max_x;
  logic [2:0]  max_y;

  // ACCUMULATE
  logic [3:0]  leaf_index1;
  logic [1:0]  leaf_index2;
  logic [4:0]  sum_minimum1;
  logic [4:0]  sum_minimum2;
  logic [4:0]  sum_minimum3;

  assign leaf_index1 = {leaf_y[2:1], leaf_x[2:1]};
  assign leaf_index2 = {leaf_y[2], leaf_x[2]};

  assign sum_minimum1 = (leaf_zero_planes < level1_minimum[leaf_index1]) ? leaf_zero_planes : level1_minimum[leaf_index1];
  assign sum_minimum2 = (leaf_zero_planes < level2_minimum[leaf_index2]) ? leaf_zero_planes : level2_minimum[leaf_index2];
  assign sum_minimum3 = (leaf_zero_planes < level3_minimum) ? leaf_zero_planes : level3_minimum;

  // CURRENT BLOCK
  logic [3:0]  current_index1;
  logic        current_included;
  logic [4:0]  current_zero_planes;
  logic [1:0]  zero_planes_level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_index1      <= 4'd0;
      current_included    <= 1'b0;
      current_zero_planes <= 5'd0;
    end else if (load) begin
      current_index1      <= {load_y[2:1], load_x[2:1]};
      current_included    <= load_included;
      current_zero_planes <= load_zero_planes;
    end
  end

  // PATH FROM ROOT TO LEAF
  // Index 0 is the leaf, index 3 the 8x8 root. Levels above the band's top level are unused.
  logic [1:0]  current_index2;
  logic [1:0]  top_level;
  logic [2:0]  extent;
  logic [3:0]  path_exists;
  logic [3:0]  path_included;
  logic [3:0]  path_seen_inclusion;
  logic [3:0]  path_seen_zero_planes;
  logic [4:0]  path_minimum [4];

  assign current_index2 = {current_index1[3], current_index1[1]};

  assign extent = max_x | max_y;

  always_comb begin
    if (extent[2]) begin
      top_level = 2'd3;
    end else if (extent[1]) begin
      top_level = 2'd2;
    end else if (extent[0]) begin
      top_level = 2'd1;
    end else begin
      top_level = 2'd0;
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      path_exists[l] = l <= top_level;
    end
    path_included[0]         = current_included;
    path_included[1]         = level1_included[current_index1];
    path_included[2]         = level2_included[current_index2];
    path_included[3]         = level3_included;
    path_seen_inclusion[0]   = 1'b0;
    path_seen_inclusion[1]   = level1_seen_inclusion[current_index1];
    path_seen_inclusion[2]   = level2_seen_inclusion[current_index2];
    path_seen_inclusion[3]   = level3_seen_inclusion;
    path_seen_zero_planes[0] = 1'b0;
    path_seen_zero_planes[1] = level1_seen_zero_planes[current_index1];
    path_seen_zero_planes[2] = level2_seen_zero_planes[current_index2];
    path_seen_zero_planes[3] = level3_seen_zero_planes;
    path_minimum[0]          = current_zero_planes;
    path_minimum[1]          = level1_minimum[current_index1];
    path_minimum[2]          = level2_minimum[current_index2];
    path_minimum[3]          = level3_minimum;
  end

  // INCLUSION CODE
  // With threshold 1, a walk writes 1 at each new node with an included leaf below, then 0 at
  // the first new node without one, and nothing below a node that an earlier walk has passed.
  logic [2:0] inclusion_ones;
  logic       inclusion_zero;
  logic       walking;

  always_comb begin
    inclusion_ones = 3'd0;
    inclusion_zero = 1'b0;
    walking        = 1'b1;
    for (int l = 3; l >= 0; l--) begin
      if (path_exists[l] && walking) begin
        if (path_included[l]) begin
          if (!path_seen_inclusion[l]) begin
            inclusion_ones = inclusion_ones + 3'd1;
          end
        end else begin
          inclusion_zero = ~path_seen_inclusion[l];
          walking        = 1'b0;
        end
      end
    end
  end

  assign inclusion_bits   = {~(4'hF >> inclusion_ones), 28'd0};
  assign inclusion_length = {3'd0, inclusion_ones} + {5'd0, inclusion_zero};

  // ZERO BIT-PLANE CODE
  // Nodes already passed form a run from the root, so the walk resumes at the first new level.
  // The level and its zero count are registered one step ahead, off the chunk path. Outside the
  // zero bit-plane phase they follow the first new level of the loaded block.
  logic [1:0] first_new_level;
  logic [1:0] next_level;
  logic [4:0] parent_minimum;
  logic [4:0] next_zero_count;
  logic [4:0] zero_count;

  always_comb begin
    first_new_level = 2'd0;
    for (int l = 1; l < 4; l++) begin
      if (path_exists[l] && !path_seen_zero_planes[l]) begin
        first_new_level = l[1:0];
      end
    end
  end

  assign next_level      = zero_planes_phase ? zero_planes_level - 2'd1 : first_new_level;
  assign parent_minimum  = (next_level == top_level) ? 5'd0 : path_minimum[next_level + 2'd1];
  assign next_zero_count = path_minimum[next_level] - parent_minimum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_planes_level <= 2'd0;
      zero_count        <= 5'd0;
    end else if (code_zero_planes | ~zero_planes_phase) begin
      zero_planes_level <= next_level;
      zero_count        <= next_zero_count;
    end
  end

  assign zero_planes_bits   = 32'h8000_0000 >> zero_count;
  assign zero_planes_length = {1'b0, zero_count} + 6'd1;
  assign zero_planes_last   = zero_planes_level == 2'd0;

  // NODE STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level1_included         <= 16'd0;
      level1_seen_inclusion   <= 16'd0;
      level1_seen_zero_planes <= 16'd0;
      level2_included         <= 4'd0;
      level2_seen_inclusion   <= 4'd0;
      level2_seen_zero_planes <= 4'd0;
      level3_included         <= 1'b0;
      level3_seen_inclusion   <= 1'b0;
      level3_seen_zero_planes <= 1'b0;
      level3_minimum          <= 5'd31;
      max_x                   <= 3'd0;
      max_y                   <= 3'd0;
      for (int i = 0; i < 16; i++) begin
        level1_minimum[i] <= 5'd31;
      end
      for (int i = 0; i < 4; i++) begin
        level2_minimum[i] <= 5'd31;
      end
    end else if (clear) begin
      level1_included         <= 16'd0;
      level1_seen_inclusion   <= 16'd0;
      level1_seen_zero_planes <= 16'd0;
      level2_included         <= 4'd0;
      level2_seen_inclusion   <= 4'd0;
      level2_seen_zero_planes <= 4'd0;
      level3_included         <= 1'b0;
      level3_seen_inclusion   <= 1'b0;
      level3_seen_zero_planes <= 1'b0;
      level3_minimum          <= 5'd31;
      max_x                   <= 3'd0;
      max_y                   <= 3'd0;
      for (int i = 0; i < 16; i++) begin
        level1_minimum[i] <= 5'd31;
      end
      for (int i = 0; i < 4; i++) begin
        level2_minimum[i] <= 5'd31;
      end
    end else if (accumulate) begin
      level1_included[leaf_index1] <= level1_included[leaf_index1] | leaf_included;
      level2_included[leaf_index2] <= level2_included[leaf_index2] | leaf_included;
      level3_included              <= level3_included | leaf_included;
      level1_minimum[leaf_index1]  <= sum_minimum1;
      level2_minimum[leaf_index2]  <= sum_minimum2;
      level3_minimum               <= sum_minimum3;
      if (leaf_x > max_x) begin
        max_x <= leaf_x;
      end
      if (leaf_y > max_y) begin
        max_y <= leaf_y;
      end
    end else if (code_inclusion) begin
      // Every node on the path is passed, whatever its value
      level1_seen_inclusion[current_index1] <= level1_seen_inclusion[current_index1] | path_exists[1];
      level2_seen_inclusion[current_index2] <= level2_seen_inclusion[current_index2] | path_exists[2];
      level3_seen_inclusion                 <= level3_seen_inclusion | path_exists[3];
    end else if (code_zero_planes) begin
      if (zero_planes_level == 2'd1) begin
        level1_seen_zero_planes[current_index1] <= 1'b1;
      end
      if (zero_planes_level == 2'd2) begin
        level2_seen_zero_planes[current_index2] <= 1'b1;
      end
      if (zero_planes_level == 2'd3) begin
        level3_seen_zero_planes <= 1'b1;
      end
    end
  end

endmodule
