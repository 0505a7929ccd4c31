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
  localparam int PRODUCT_BITS = 2 * FACTOR_BITS;
  localparam int UNIT_BITS    = 10;
  localparam int STEP_HIGH    = STEP_BITS - UNIT_BITS;
  localparam int STAGES       = 6;

  localparam logic [10:0] PANEL_X_MAX = 11'(PANEL_WIDTH - 1);
  localparam logic [8:0]  PANEL_Y_MAX = 9'(PANEL_HEIGHT - 1);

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

  // Queue commands
  logic [1:0]       queue_valid;
  logic             queue_write;
  logic             queue_read;
  logic [1:0][1:0]  queue_kind;
  logic [1:0][95:0] queue_data;
  logic [1:0][31:3] queue_pc;
  logic             push;
  logic             pop;

  assign cmd_ready = ~&queue_valid;
  assign push      = cmd_valid & cmd_ready;

  always_ff @(posedge clk) begin
    if (push) begin
      queue_kind[queue_write] <= cmd_kind;
      queue_data[queue_write] <= cmd_data;
      queue_pc[queue_write]   <= cmd_pc;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_write <= 1'b0;
      queue_read  <= 1'b0;
    end else begin
      if (push) begin
        queue_valid[queue_write] <= 1'b1;
        queue_write              <= ~queue_write;
      end
      if (pop) begin
        queue_valid[queue_read] <= 1'b0;
        queue_read              <= ~queue_read;
      end
    end
  end

  // Select the head
  logic                         head_valid;
  logic [1:0]                   head_kind;
  logic [95:0]                  head_data;
  logic [31:3]                  head_pc;
  logic                         head_tri;
  logic                         head_state;
  logic                         head_end;
  logic signed [COORD_BITS-1:0] vertex_x [3];
  logic signed [COORD_BITS-1:0] vertex_y [3];

  assign head_valid = queue_valid[queue_read];
  assign head_kind  = queue_kind[queue_read];
  assign head_data  = queue_data[queue_read];
  assign head_pc    = queue_pc[queue_read];
  assign head_tri   = head_kind == KIND_TRIANGLE;
  assign head_state = head_kind == KIND_STATE;
  assign head_end   = head_kind == KIND_END;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      vertex_x[i] = head_data[32*i +: COORD_BITS];
      vertex_y[i] = head_data[32*i + COORD_BITS +: COORD_BITS];
    end
  end

  // Find the bounding box in pixels. A RECT repeats corner 0 as its third point.
  logic signed [PIXEL_BITS-1:0] pixel_x [3];
  logic signed [PIXEL_BITS-1:0] pixel_y [3];
  logic signed [PIXEL_BITS-1:0] box_x_min;
  logic signed [PIXEL_BITS-1:0] box_x_max;
  logic signed [PIXEL_BITS-1:0] box_y_min;
  logic signed [PIXEL_BITS-1:0] box_y_max;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      pixel_x[i] = vertex_x[i][COORD_BITS-1:4];
      pixel_y[i] = vertex_y[i][COORD_BITS-1:4];
    end
    pixel_x[2] = head_tri ? vertex_x[2][COORD_BITS-1:4] : pixel_x[0];
    pixel_y[2] = head_tri ? vertex_y[2][COORD_BITS-1:4] : pixel_y[0];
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

  assign box_x_min = least(pixel_x[0], pixel_x[1], pixel_x[2]);
  assign box_x_max = greatest(pixel_x[0], pixel_x[1], pixel_x[2]);
  assign box_y_min = least(pixel_y[0], pixel_y[1], pixel_y[2]);
  assign box_y_max = greatest(pixel_y[0], pixel_y[1], pixel_y[2]);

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

  assign clip_x_low  = box_x_min < bound_x_min ? bound_x_min : box_x_min;
  assign clip_x_high = box_x_max > bound_x_max ? bound_x_max : box_x_max;
  assign clip_y_low  = box_y_min < bound_y_min ? bound_y_min : box_y_min;
  assign clip_y_high = box_y_max > bound_y_max ? bound_y_max : box_y_max;

  // Test the points against the bounds directly, which keeps the empty test off the clip muxes
  always_comb begin
    logic above_x;
    logic below_x;
    logic above_y;
    logic below_y;
    above_x = 1'b1;
    below_x = 1'b1;
    above_y = 1'b1;
    below_y = 1'b1;
    for (int i = 0; i < 3; i++) begin
      above_x = above_x && pixel_x[i] > bound_x_max;
      below_x = below_x && pixel_x[i] < bound_x_min;
      above_y = above_y && pixel_y[i] > bound_y_max;
      below_y = below_y && pixel_y[i] < bound_y_min;
    end
    empty = above_x || below_x || above_y || below_y ||
            scissor_x_min > scissor_x_max || scissor_y_min > scissor_y_max;
  end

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

  // Load operands, twice the area (B0 * A2 - B2 * A0) first, then the pairs of each C
  logic [1:0]                    vertex_from;
  logic [1:0]                    vertex_to;
  logic signed [FACTOR_BITS-1:0] operand_a;
  logic signed [FACTOR_BITS-1:0] operand_b;
  logic signed [FACTOR_BITS-1:0] operand_c;
  logic signed [FACTOR_BITS-1:0] operand_d;

  assign vertex_from = pair - 2'd1;
  assign vertex_to   = pair == 2'd3 ? 2'd0 : pair;

  always_ff @(posedge clk) begin
    if (advance && (tri_start || pair != 2'd0)) begin
      if (pair == 2'd0) begin
        operand_a <= FACTOR_BITS'(vertex_x[1]) - FACTOR_BITS'(vertex_x[0]);
        operand_b <= FACTOR_BITS'(vertex_y[2]) - FACTOR_BITS'(vertex_y[0]);
        operand_c <= FACTOR_BITS'(vertex_x[0]) - FACTOR_BITS'(vertex_x[2]);
        operand_d <= FACTOR_BITS'(vertex_y[0]) - FACTOR_BITS'(vertex_y[1]);
      end else begin
        operand_a <= FACTOR_BITS'(vertex_x[vertex_from]);
        operand_b <= FACTOR_BITS'(vertex_y[vertex_to]);
        operand_c <= FACTOR_BITS'(vertex_x[vertex_to]);
        operand_d <= FACTOR_BITS'(vertex_y[vertex_from]);
      end
    end
  end

  // Reduce the partial products of each multiply to four words in carry-save form.
  // The words are kept modulo 2^34, which holds every product and every difference
  // of two products exactly, and the carry-propagate add is left to the next stage.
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

  // Add the words of both products, twice the area first and then C of each edge,
  // all unoriented
  logic signed [PRODUCT_BITS-1:0] difference_sum;
  logic signed [PRODUCT_BITS-1:0] difference;

  assign difference_sum = partial_a[0] + partial_a[1] + partial_a[2] + partial_a[3] -
                          partial_b[0] - partial_b[1] - partial_b[2] - partial_b[3];

  always_ff @(posedge clk) begin
    if (advance && (token[1].triangle || token[2].triangle || token[3].triangle || token[4].triangle)) begin
      difference <= difference_sum;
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
      area_zero     <= difference == 0;
    end
  end

  // Orient A and B by swapping the vertices, still at the head, in the cycle when the
  // difference holds the area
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

  // Fold in the best tile corner, one edge a cycle
  logic [1:0]                  edge_index;
  logic signed [EDGE_BITS-1:0] corner_a;
  logic signed [EDGE_BITS-1:0] corner_b;
  logic signed [EDGE_BITS-1:0] cross_oriented;
  logic signed [EDGE_BITS-1:0] edge_sum;
  logic [1:0][EDGE_BITS-1:0]   edge_hold;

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
      corner_a = EDGE_BITS'(signed'(edge_a[edge_index])) <<< UNIT_BITS;
    end
    if (rising_b[edge_index]) begin
      corner_b = EDGE_BITS'(signed'(edge_b[edge_index])) <<< UNIT_BITS;
    end

    // Negate C for a negative area as its complement plus one. The one goes into bit 0
    // of a corner, which is always zero.
    cross_oriented = area_negative ? ~EDGE_BITS'(difference) : EDGE_BITS'(difference);
    corner_a[0]    = area_negative;
    edge_sum       = cross_oriented + corner_a + corner_b;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (token[3].triangle) begin
        edge_hold[0] <= edge_sum;
      end
      if (token[4].triangle) begin
        edge_hold[1] <= edge_sum;
      end
    end
  end

  // Drive the output register
  logic [2:0][STEP_HIGH-1:0] step_x_high;
  logic [2:0][STEP_HIGH-1:0] step_y_high;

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
      if (token[STAGES-1].triangle) begin
        prim_edge[0] <= edge_hold[0];
        prim_edge[1] <= edge_hold[1];
        prim_edge[2] <= edge_sum;
        for (int k = 0; k < 3; k++) begin
          step_x_high[k] <= STEP_HIGH'(signed'(edge_a[k]));
          step_y_high[k] <= STEP_HIGH'(signed'(edge_b[k]));
        end
      end
    end
  end

  // Append the zero low bits of the steps
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      prim_step_x[k] = {step_x_high[k], UNIT_BITS'(0)};
      prim_step_y[k] = {step_y_high[k], UNIT_BITS'(0)};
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
