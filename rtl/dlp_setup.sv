// Primitive setup
module dlp_setup
  import dlp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      start,

  input  logic                      cmd_valid,
  output logic                      cmd_ready,
  input  logic [1:0]                cmd_kind,
  input  logic [95:0]               cmd_data,
  input  logic [31:3]               cmd_pc,

  output logic                      prim_valid,
  input  logic                      prim_ready,
  output logic                      prim_end,
  output logic                      prim_is_tri,
  output logic [4:0]                prim_col_first,
  output logic [4:0]                prim_col_last,
  output logic [2:0]                prim_row_first,
  output logic [2:0]                prim_row_last,
  output logic [2:0][EDGE_BITS-1:0] prim_edge,
  output logic [2:0][STEP_BITS-1:0] prim_step_x,
  output logic [2:0][STEP_BITS-1:0] prim_step_y,
  output logic [31:3]               prim_entry,
  output logic                      busy
);

  localparam int PIXEL_BITS   = COORD_BITS - 4;
  localparam int FACTOR_BITS  = COORD_BITS + 1;
  localparam int UNIT_BITS    = 10;
  localparam int STAGES       = 6;

  // Twice the area and E at any tile corner of the panel lie within 2^32 of zero,
  // so 33 bits modulo 2^33 hold them, and bits 32:10 are E in tile units
  localparam int PRODUCT_BITS = EDGE_BITS + UNIT_BITS;

  localparam logic [10:0] PANEL_X_MAX = 11'(PANEL_WIDTH - 1);
  localparam logic [8:0]  PANEL_Y_MAX = 9'(PANEL_HEIGHT - 1);

  typedef struct packed {
    logic signed [PIXEL_BITS-1:0] x_min;
    logic signed [PIXEL_BITS-1:0] x_max;
    logic signed [PIXEL_BITS-1:0] y_min;
    logic signed [PIXEL_BITS-1:0] y_max;
  } box_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [95:0] data;
    logic [31:3] pc;
  } command_t;

  typedef struct packed {
    logic        valid;
    logic        triangle;
    logic        last;
    logic [4:0]  col_first;
    logic [4:0]  col_last;
    logic [2:0]  row_first;
    logic [2:0]  row_last;
    logic [31:3] entry;
  } token_t;

  // Queue commands with the head always in entry 0, so that no read pointer fans
  // out into the clip and the arithmetic
  logic [1:0]     queue_valid;
  command_t [1:0] queue;
  command_t       arriving;
  command_t       next_head;
  logic           push;
  logic           pop;
  logic           load_head;
  logic           load_second;

  assign arriving    = '{kind: cmd_kind, data: cmd_data, pc: cmd_pc};
  assign next_head   = queue_valid[1] ? queue[1] : arriving;
  assign cmd_ready   = ~queue_valid[1];
  assign push        = cmd_valid & cmd_ready;
  assign load_head   = queue_valid[1] ? pop : push & (~queue_valid[0] | pop);
  assign load_second = push & queue_valid[0] & ~pop;

  always_ff @(posedge clk) begin
    if (load_head) begin
      queue[0] <= next_head;
    end
    if (load_second) begin
      queue[1] <= arriving;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid[0] <= queue_valid[1] | push | (queue_valid[0] & ~pop);
      queue_valid[1] <= queue_valid[1] ? ~pop : load_second;
    end
  end

  // Find the bounding box in pixels as a command enters the head, so that the clip
  // starts from registers. A RECT repeats corner 0 as its third point.
  logic signed [PIXEL_BITS-1:0] pixel_x [3];
  logic signed [PIXEL_BITS-1:0] pixel_y [3];
  box_t                         head_box;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      pixel_x[i] = next_head.data[32*i + 4 +: PIXEL_BITS];
      pixel_y[i] = next_head.data[32*i + COORD_BITS + 4 +: PIXEL_BITS];
    end
    pixel_x[2] = next_head.kind == KIND_TRIANGLE ? next_head.data[68 +: PIXEL_BITS] : pixel_x[0];
    pixel_y[2] = next_head.kind == KIND_TRIANGLE ? next_head.data[84 +: PIXEL_BITS] : pixel_y[0];
  end

  function automatic logic signed [PIXEL_BITS-1:0] least(
    input logic signed [PIXEL_BITS-1:0] a,
    input logic signed [PIXEL_BITS-1:0] b,
    input logic signed [PIXEL_BITS-1:0] c
  );
    if (a <= b && a <= c) begin
      return a;
    end
    return b <= c ? b : c;
  endfunction

  function automatic logic signed [PIXEL_BITS-1:0] greatest(
    input logic signed [PIXEL_BITS-1:0] a,
    input logic signed [PIXEL_BITS-1:0] b,
    input logic signed [PIXEL_BITS-1:0] c
  );
    if (a >= b && a >= c) begin
      return a;
    end
    return b >= c ? b : c;
  endfunction

  always_ff @(posedge clk) begin
    if (load_head) begin
      head_box.x_min <= least(pixel_x[0], pixel_x[1], pixel_x[2]);
      head_box.x_max <= greatest(pixel_x[0], pixel_x[1], pixel_x[2]);
      head_box.y_min <= least(pixel_y[0], pixel_y[1], pixel_y[2]);
      head_box.y_max <= greatest(pixel_y[0], pixel_y[1], pixel_y[2]);
    end
  end

  // Select the head
  logic                         head_valid;
  logic [95:0]                  head_data;
  logic [31:3]                  head_pc;
  logic                         head_tri;
  logic                         head_state;
  logic                         head_end;
  logic signed [COORD_BITS-1:0] vertex_x [3];
  logic signed [COORD_BITS-1:0] vertex_y [3];

  assign head_valid = queue_valid[0];
  assign head_data  = queue[0].data;
  assign head_pc    = queue[0].pc;
  assign head_tri   = queue[0].kind == KIND_TRIANGLE;
  assign head_state = queue[0].kind == KIND_STATE;
  assign head_end   = queue[0].kind == KIND_END;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      vertex_x[i] = head_data[32*i +: COORD_BITS];
      vertex_y[i] = head_data[32*i + COORD_BITS +: COORD_BITS];
    end
  end

  // Hold the scissor, maxima limited to the panel
  logic [10:0] scissor_x_min;
  logic [8:0]  scissor_y_min;
  logic [10:0] scissor_x_max;
  logic [8:0]  scissor_y_max;
  logic [10:0] state_x_max;
  logic [8:0]  state_y_max;
  logic        issue;

  assign state_x_max = head_data[42:32] > PANEL_X_MAX ? PANEL_X_MAX : head_data[42:32];
  assign state_y_max = head_data[56:48] > PANEL_Y_MAX ? PANEL_Y_MAX : head_data[56:48];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scissor_x_min <= '0;
      scissor_y_min <= '0;
      scissor_x_max <= PANEL_X_MAX;
      scissor_y_max <= PANEL_Y_MAX;
    end else if (start) begin
      scissor_x_min <= '0;
      scissor_y_min <= '0;
      scissor_x_max <= PANEL_X_MAX;
      scissor_y_max <= PANEL_Y_MAX;
    end else if (issue && head_state) begin
      scissor_x_min <= head_data[10:0];
      scissor_y_min <= head_data[24:16];
      scissor_x_max <= state_x_max;
      scissor_y_max <= state_y_max;
    end
  end

  // Clip to scissor and panel
  logic signed [PIXEL_BITS-1:0] clip_x_low;
  logic signed [PIXEL_BITS-1:0] clip_x_high;
  logic signed [PIXEL_BITS-1:0] clip_y_low;
  logic signed [PIXEL_BITS-1:0] clip_y_high;
  logic signed [PIXEL_BITS-1:0] bound_x_min;
  logic signed [PIXEL_BITS-1:0] bound_x_max;
  logic signed [PIXEL_BITS-1:0] bound_y_min;
  logic signed [PIXEL_BITS-1:0] bound_y_max;
  logic                         empty;

  assign bound_x_min = PIXEL_BITS'(scissor_x_min);
  assign bound_x_max = PIXEL_BITS'(scissor_x_max);
  assign bound_y_min = PIXEL_BITS'(scissor_y_min);
  assign bound_y_max = PIXEL_BITS'(scissor_y_max);

  assign clip_x_low  = head_box.x_min < bound_x_min ? bound_x_min : head_box.x_min;
  assign clip_x_high = head_box.x_max > bound_x_max ? bound_x_max : head_box.x_max;
  assign clip_y_low  = head_box.y_min < bound_y_min ? bound_y_min : head_box.y_min;
  assign clip_y_high = head_box.y_max > bound_y_max ? bound_y_max : head_box.y_max;

  // Test the box against the bounds directly, which keeps the empty test off the clip muxes
  assign empty = head_box.x_min > bound_x_max || head_box.x_max < bound_x_min ||
                 head_box.y_min > bound_y_max || head_box.y_max < bound_y_min ||
                 scissor_x_min > scissor_x_max || scissor_y_min > scissor_y_max;

  // Issue one command a cycle. A triangle holds the head for its four product pairs.
  logic [1:0]          pair;
  logic                advance;
  logic                tri_start;
  token_t [STAGES-1:0] token;

  assign issue     = head_valid && advance && pair == 2'd0;
  assign tri_start = issue && head_tri && !empty;
  assign pop       = (issue && !tri_start) || (advance && pair == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair <= 2'd0;
    end else if (advance && (tri_start || pair != 2'd0)) begin
      pair <= pair + 2'd1;
    end
  end

  // Shift tokens along, one stage per cycle of triangle arithmetic
  token_t issued;

  always_comb begin
    issued.valid     = issue && (head_end || (!head_state && !empty));
    issued.triangle  = tri_start;
    issued.last      = head_end;
    issued.col_first = clip_x_low[10:6];
    issued.col_last  = clip_x_high[10:6];
    issued.row_first = clip_y_low[8:6];
    issued.row_last  = clip_y_high[8:6];
    issued.entry     = head_pc;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) begin
        token[s] <= '0;
      end
    end else if (advance) begin
      token[0] <= issued;
      for (int s = 1; s < STAGES; s++) begin
        token[s] <= token[s-1];
      end
    end
  end

  // Load operands of A * (X - x) + B * (Y - y) for edge k, from vertex k. At vertex 2
  // edge 0 gives twice the area, and at the first window's corner each edge gives E.
  logic [1:0]                    vertex_from;
  logic [1:0]                    vertex_to;
  token_t                        pair_token;
  logic signed [COORD_BITS-1:0]  point_x;
  logic signed [COORD_BITS-1:0]  point_y;
  logic signed [FACTOR_BITS-1:0] operand_a;
  logic signed [FACTOR_BITS-1:0] operand_b;
  logic signed [FACTOR_BITS-1:0] operand_c;
  logic signed [FACTOR_BITS-1:0] operand_d;

  assign vertex_from = pair == 2'd0 ? 2'd0 : pair - 2'd1;
  assign vertex_to   = pair == 2'd3 ? 2'd0 : vertex_from + 2'd1;
  assign pair_token  = token[vertex_from];

  always_comb begin
    if (pair == 2'd0) begin
      point_x = vertex_x[2];
      point_y = vertex_y[2];
    end else begin
      point_x = COORD_BITS'({pair_token.col_first[4:LANE_BITS], (LANE_BITS + 10)'(0)});
      point_y = COORD_BITS'({pair_token.row_first, 10'd0});
    end
  end

  always_ff @(posedge clk) begin
    if (advance && (tri_start || pair != 2'd0)) begin
      operand_a <= FACTOR_BITS'(vertex_y[vertex_from]) - FACTOR_BITS'(vertex_y[vertex_to]);
      operand_b <= FACTOR_BITS'(point_x) - FACTOR_BITS'(vertex_x[vertex_from]);
      operand_c <= FACTOR_BITS'(vertex_x[vertex_from]) - FACTOR_BITS'(vertex_x[vertex_to]);
      operand_d <= FACTOR_BITS'(point_y) - FACTOR_BITS'(vertex_y[vertex_from]);
    end
  end

  // Reduce the partial products of each multiply to four words in carry-save form,
  // modulo 2^33, and leave the carry-propagate add to the next stage
  localparam int ROWS = FACTOR_BITS;
  localparam int LEVELS = 4;
  localparam int LEVEL_ROWS [LEVELS+1] = '{17, 12, 8, 6, 4};

  typedef logic [ROWS-1:0][PRODUCT_BITS-1:0] rows_t;

  function automatic rows_t carry_save(
    input logic signed [FACTOR_BITS-1:0] factor,
    input logic [FACTOR_BITS-1:0]        multiplier
  );
    rows_t level;
    rows_t next;
    logic [PRODUCT_BITS-1:0] wide;
    int triples;
    wide = PRODUCT_BITS'(factor);

    // Weight each row, negating the sign row, whose +1 sits in the free bit 0 of row 1
    for (int i = 0; i < ROWS - 1; i++) begin
      level[i] = multiplier[i] ? wide << i : '0;
    end
    level[ROWS-1] = multiplier[ROWS-1] ? ~(wide << (ROWS - 1)) : '0;
    level[1][0]   = multiplier[ROWS-1];

    // Compress three rows into two, level by level
    for (int l = 0; l < LEVELS; l++) begin
      next    = '0;
      triples = LEVEL_ROWS[l] / 3;
      for (int t = 0; t < ROWS / 3; t++) begin
        if (t < triples) begin
          next[2*t]   = level[3*t] ^ level[3*t+1] ^ level[3*t+2];
          next[2*t+1] = ((level[3*t] & level[3*t+1]) | (level[3*t] & level[3*t+2]) |
                         (level[3*t+1] & level[3*t+2])) << 1;
        end
      end
      for (int r = 0; r < 2; r++) begin
        if (3 * triples + r < LEVEL_ROWS[l]) begin
          next[2*triples+r] = level[3*triples+r];
        end
      end
      level = next;
    end
    return level;
  endfunction

  rows_t                         reduced_a;
  rows_t                         reduced_b;
  logic [3:0][PRODUCT_BITS-1:0]  partial_a;
  logic [3:0][PRODUCT_BITS-1:0]  partial_b;

  assign reduced_a = carry_save(operand_a, operand_b);
  assign reduced_b = carry_save(operand_c, operand_d);

  always_ff @(posedge clk) begin
    if (advance && (token[0].triangle || token[1].triangle || token[2].triangle || token[3].triangle)) begin
      partial_a <= reduced_a[3:0];
      partial_b <= reduced_b[3:0];
    end
  end

  // Add the words of both products, twice the area first and then E of each edge,
  // all unoriented. Bits 9:0 leave only their carry and whether they are zero.
  logic signed [PRODUCT_BITS-1:0]         difference_sum;
  logic signed [PRODUCT_BITS-1:UNIT_BITS] difference;
  logic                                   difference_whole;

  assign difference_sum = partial_a[0] + partial_a[1] + partial_a[2] + partial_a[3] -
                          partial_b[0] - partial_b[1] - partial_b[2] - partial_b[3];

  always_ff @(posedge clk) begin
    if (advance && (token[1].triangle || token[2].triangle || token[3].triangle || token[4].triangle)) begin
      difference       <= difference_sum[PRODUCT_BITS-1:UNIT_BITS];
      difference_whole <= difference_sum[UNIT_BITS-1:0] == '0;
    end
  end

  // Take orientation and zero area while the area is in the difference
  logic area_below;
  logic area_negative;
  logic area_zero;

  assign area_below = difference[PRODUCT_BITS-1];

  always_ff @(posedge clk) begin
    if (advance && token[2].triangle) begin
      area_negative <= area_below;
      area_zero     <= difference == '0 && difference_whole;
    end
  end

  // Orient A and B by swapping the vertices, still at the head, in the cycle when the
  // difference holds the area. The output steps are these registers, which stay
  // until the primitive leaves the output register.
  logic [2:0][FACTOR_BITS-1:0]  edge_a;
  logic [2:0][FACTOR_BITS-1:0]  edge_b;
  logic [2:0]                   rising_a;
  logic [2:0]                   rising_b;
  logic signed [COORD_BITS-1:0] y_from [3];
  logic signed [COORD_BITS-1:0] y_to [3];
  logic signed [COORD_BITS-1:0] x_from [3];
  logic signed [COORD_BITS-1:0] x_to [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      y_from[k] = area_below ? vertex_y[(k+1)%3] : vertex_y[k];
      y_to[k]   = area_below ? vertex_y[k] : vertex_y[(k+1)%3];
      x_from[k] = area_below ? vertex_x[k] : vertex_x[(k+1)%3];
      x_to[k]   = area_below ? vertex_x[(k+1)%3] : vertex_x[k];
    end
  end

  always_ff @(posedge clk) begin
    if (advance && pair == 2'd3) begin
      for (int k = 0; k < 3; k++) begin
        edge_a[k]   <= FACTOR_BITS'(y_from[k]) - FACTOR_BITS'(y_to[k]);
        edge_b[k]   <= FACTOR_BITS'(x_from[k]) - FACTOR_BITS'(x_to[k]);
        rising_a[k] <= y_from[k] > y_to[k];
        rising_b[k] <= x_from[k] > x_to[k];
      end
    end
  end

  assign prim_step_x = edge_a;
  assign prim_step_y = edge_b;

  // Fold in the best tile corner, one edge a cycle
  logic [1:0]                  edge_index;
  logic signed [EDGE_BITS-1:0] corner_a;
  logic signed [EDGE_BITS-1:0] corner_b;
  logic signed [EDGE_BITS-1:0] cross_oriented;
  logic                        cross_carry;
  logic signed [EDGE_BITS-1:0] edge_sum;

  always_comb begin
    edge_index = 2'd0;
    if (token[4].triangle) begin
      edge_index = 2'd1;
    end
    if (token[5].triangle) begin
      edge_index = 2'd2;
    end
    corner_a = '0;
    corner_b = '0;
    if (rising_a[edge_index]) begin
      corner_a = EDGE_BITS'(signed'(edge_a[edge_index]));
    end
    if (rising_b[edge_index]) begin
      corner_b = EDGE_BITS'(signed'(edge_b[edge_index]));
    end

    // Negate E for a negative area as its complement plus one. The one carries out
    // of bits 9:0 only when they are all zero.
    cross_oriented = area_negative ? ~difference : difference;
    cross_carry    = area_negative && difference_whole;
    edge_sum       = cross_oriented + corner_a + corner_b + EDGE_BITS'(cross_carry);
  end

  // Drive the output register. Edge k loads while its triangle is in stage 3 + k,
  // when the triangle ahead is at least four stages on and has left the output.
  assign advance = !prim_valid || prim_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prim_valid <= 1'b0;
    end else if (advance) begin
      prim_valid <= token[STAGES-1].valid && !(token[STAGES-1].triangle && area_zero);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      prim_end       <= token[STAGES-1].last;
      prim_is_tri    <= token[STAGES-1].triangle;
      prim_col_first <= token[STAGES-1].col_first;
      prim_col_last  <= token[STAGES-1].col_last;
      prim_row_first <= token[STAGES-1].row_first;
      prim_row_last  <= token[STAGES-1].row_last;
      prim_entry     <= token[STAGES-1].entry;
      for (int k = 0; k < 3; k++) begin
        if (token[STAGES-3+k].triangle) begin
          prim_edge[k] <= edge_sum;
        end
      end
    end
  end

  // Report busy
  always_comb begin
    busy = |queue_valid || prim_valid;
    for (int s = 0; s < STAGES; s++) begin
      busy = busy || token[s].valid;
    end
  end

endmodule
