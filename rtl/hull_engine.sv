// Forms the four truncation points of a record, their convex hull and slopes, and stages them.
module hull_engine (
  input  logic        clk,
  input  logic        rst_n,

  // RECORD
  input  logic        record_valid,
  output logic        record_take,
  input  logic [63:0] record_lengths,
  input  logic [47:0] record_coarse_distortion,
  input  logic [47:0] record_fine_distortion,
  input  logic [11:0] record_slot,
  input  logic        record_misframed,
  input  logic        record_stream_first,

  // STAGING
  input  logic        entry_free,
  output logic        write_valid,
  output logic [1:0]  write_point,
  output logic [31:0] write_data,
  output logic        block_first,
  output logic [11:0] stream_slot,

  output logic        busy,
  output logic [15:0] misframed_count
);

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    SUBTRACT,
    NORMALIZE,
    SHIFT,
    SLOPE,
    PREPARE,
    WRITE
  } state_t;

  state_t state;

  assign record_take = (state == IDLE) & record_valid;
  assign busy        = (state != IDLE);

  // POINTS
  logic [15:0] coarse_cleanup;
  logic [15:0] coarse_refinement;
  logic [15:0] fine_cleanup;
  logic [15:0] fine_refinement;
  logic [16:0] coarse_total;
  logic [16:0] fine_total;
  logic [24:0] coarse_distortion_sum;
  logic [24:0] fine_distortion_sum;

  assign coarse_cleanup    = record_lengths[15:0];
  assign coarse_refinement = record_lengths[31:16];
  assign fine_cleanup      = record_lengths[47:32];
  assign fine_refinement   = record_lengths[63:48];

  assign coarse_total          = {1'b0, coarse_cleanup} + {1'b0, coarse_refinement};
  assign fine_total            = {1'b0, fine_cleanup} + {1'b0, fine_refinement};
  assign coarse_distortion_sum = {1'b0, record_coarse_distortion[23:0]} + {1'b0, record_coarse_distortion[47:24]};
  assign fine_distortion_sum   = {1'b0, record_fine_distortion[23:0]} + {1'b0, record_fine_distortion[47:24]};

  logic [15:0] length [4];
  logic [24:0] distortion [4];
  logic        empty;
  logic        first_zero;   // L0 = 0, point 1 is skipped
  logic        third_zero;   // L2 = 0, point 3 is skipped

  // HULL STATE
  logic [1:0]  point;
  logic [3:0]  on_hull;
  logic [15:0] slope [4];
  logic [1:0]  top;
  logic        has_top;

  logic [1:0]  top_next;
  logic        has_top_next;
  logic [15:0] base_length;
  logic [24:0] base_distortion;

  always_comb begin
    if (on_hull[3]) begin
      top_next = 2'd3;
    end else if (on_hull[2]) begin
      top_next = 2'd2;
    end else if (on_hull[1]) begin
      top_next = 2'd1;
    end else begin
      top_next = 2'd0;
    end
  end

  assign has_top_next    = |on_hull;
  assign base_length     = has_top_next ? length[top_next] : 16'd0;
  assign base_distortion = has_top_next ? distortion[top_next] : 25'd0;

  // STEP FROM THE TOP OF THE HULL
  logic [16:0] length_step;
  logic [25:0] distortion_step;
  logic        off_hull;

  assign off_hull = length_step[16] | (length_step[15:0] == 16'd0) | distortion_step[25] | (distortion_step[24:0] == 25'd0);

  // LOGARITHMS
  logic [12:0] distortion_log;
  logic [11:0] length_log;

  log2_unit #(
    .WIDTH         (25),
    .EXPONENT_BITS (5)
  ) u_distortion_log (
    .clk           (clk),
    .rst_n         (rst_n),
    .load_exponent (state == NORMALIZE),
    .load_result   (state == SHIFT),
    .value         (distortion_step[24:0]),
    .result        (distortion_log)
  );

  log2_unit #(
    .WIDTH         (16),
    .EXPONENT_BITS (4)
  ) u_length_log (
    .clk           (clk),
    .rst_n         (rst_n),
    .load_exponent (state == NORMALIZE),
    .load_result   (state == SHIFT),
    .value         (length_step[15:0]),
    .result        (length_log)
  );

  // SLOPE AND POP TEST
  // A difference of two summed distortions can pass 65,535 after the offset, so it is limited there.
  logic [16:0] candidate_full;
  logic [15:0] candidate;
  logic        pop;

  assign candidate_full = {4'b0000, distortion_log} + 17'd59392 - {5'b00000, length_log};
  assign candidate      = candidate_full[16] ? 16'hFFFF : candidate_full[15:0];
  assign pop       = has_top & (candidate >= slope[top]);

  // NEXT POINT
  logic [1:0] point_next;
  logic       points_done;

  always_comb begin
    point_next  = point + 2'd1;
    points_done = 1'b0;
    case (point)
      2'd0: begin
        if (first_zero) begin
          point_next = 2'd2;
        end
      end
      2'd2: begin
        points_done = third_zero;
      end
      2'd3: begin
        points_done = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // STAGING WORDS
  logic [31:0] word [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      word[j] = {on_hull[j] ? slope[j] : 16'd0, length[j]};
    end
  end

  assign write_data = word[write_point];

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      empty           <= 1'b0;
      first_zero      <= 1'b0;
      third_zero      <= 1'b0;
      block_first     <= 1'b0;
      stream_slot     <= 12'd0;
      point           <= 2'd0;
      on_hull         <= 4'd0;
      top             <= 2'd0;
      has_top         <= 1'b0;
      length_step     <= 17'd0;
      distortion_step <= 26'd0;
      write_valid     <= 1'b0;
      write_point     <= 2'd0;
      misframed_count <= 16'd0;
      for (int j = 0; j < 4; j++) begin
        length[j]     <= 16'd0;
        distortion[j] <= 25'd0;
        slope[j]      <= 16'd0;
      end
    end else begin
      case (state)
        IDLE: begin
          if (record_valid) begin
            length[0]     <= coarse_cleanup;
            length[1]     <= coarse_total[15:0];
            length[2]     <= fine_cleanup;
            length[3]     <= fine_total[15:0];
            distortion[0] <= {1'b0, record_coarse_distortion[23:0]};
            distortion[1] <= coarse_distortion_sum;
            distortion[2] <= {1'b0, record_fine_distortion[23:0]};
            distortion[3] <= fine_distortion_sum;
            empty         <= record_misframed | coarse_total[16] | fine_total[16];
            first_zero    <= (coarse_cleanup == 16'd0);
            third_zero    <= (fine_cleanup == 16'd0);
            block_first   <= record_stream_first;
            if (record_stream_first) begin
              stream_slot <= record_slot;
            end
            point   <= 2'd0;
            on_hull <= 4'd0;
            state   <= SETUP;
          end
        end

        SETUP: begin
          if (empty) begin
            for (int j = 0; j < 4; j++) begin
              length[j] <= 16'd0;
            end
            if (misframed_count != 16'hFFFF) begin
              misframed_count <= misframed_count + 16'd1;
            end
            state <= PREPARE;
          end else begin
            state <= SUBTRACT;
          end
        end

        SUBTRACT: begin
          length_step     <= {1'b0, length[point]} - {1'b0, base_length};
          distortion_step <= {1'b0, distortion[point]} - {1'b0, base_distortion};
          top             <= top_next;
          has_top         <= has_top_next;
          state           <= NORMALIZE;
        end

        NORMALIZE: begin
          if (off_hull) begin
            if (points_done) begin
              state <= PREPARE;
            end else begin
              point <= point_next;
              state <= SUBTRACT;
            end
          end else begin
            state <= SHIFT;
          end
        end

        SHIFT: begin
          state <= SLOPE;
        end

        SLOPE: begin
          if (pop) begin
            on_hull[top] <= 1'b0;
            state        <= SUBTRACT;
          end else begin
            on_hull[point] <= 1'b1;
            slope[point]   <= candidate;
            if (points_done) begin
              state <= PREPARE;
            end else begin
              point <= point_next;
              state <= SUBTRACT;
            end
          end
        end

        PREPARE: begin
          if (entry_free) begin
            write_valid <= 1'b1;
            write_point <= 2'd0;
            state       <= WRITE;
          end
        end

        WRITE: begin
          if (write_point == 2'd3) begin
            write_valid <= 1'b0;
            state       <= IDLE;
          end else begin
            write_point <= write_point + 2'd1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
