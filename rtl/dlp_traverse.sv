// Tile window traverse
module dlp_traverse
  import dlp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      prim_valid,
  output logic                      prim_ready,
  input  logic                      prim_end,
  input  logic                      prim_is_tri,
  input  logic [4:0]                prim_col_first,
  input  logic [4:0]                prim_col_last,
  input  logic [2:0]                prim_row_first,
  input  logic [2:0]                prim_row_last,
  input  logic [2:0][EDGE_BITS-1:0] prim_edge,
  input  logic [2:0][STEP_BITS-1:0] prim_step_x,
  input  logic [2:0][STEP_BITS-1:0] prim_step_y,
  input  logic [31:3]               prim_entry,

  input  logic                      stall,
  output logic                      win_valid,
  output logic [2:0]                win_row,
  output logic [4:0]                win_col_first,
  output logic [4:0]                win_col_last,
  output logic                      win_is_tri,
  output logic [2:0][EDGE_BITS-1:0] win_edge,
  output logic [2:0][STEP_BITS-1:0] win_step_x,
  output logic [31:3]               win_entry,

  input  logic                      lanes_busy,
  output logic                      close_req,
  input  logic                      close_done,
  output logic                      busy
);

  typedef struct packed {
    logic                      last;
    logic                      triangle;
    logic                      narrow;
    logic [4:0]                col_first;
    logic [4:0]                col_last;
    logic [2:0]                row_first;
    logic [2:0]                row_last;
    logic [2:0][EDGE_BITS-1:0] start;
    logic [2:0][STEP_BITS-1:0] step_x;
    logic [2:0][STEP_BITS-1:0] step_y;
    logic [31:3]               entry;
  } entry_t;

  // Queue primitives. The head stays until its last window is loaded.
  entry_t       arriving;
  logic [1:0]   queue_valid;
  logic         queue_write;
  logic         queue_read;
  entry_t [1:0] queue;
  entry_t       head;
  logic         head_valid;
  logic         push;

  assign prim_ready = ~&queue_valid;
  assign push       = prim_valid & prim_ready;
  assign head       = queue[queue_read];
  assign head_valid = queue_valid[queue_read];

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_write] <= arriving;
    end
  end

  // Find the next window, assuming the broadcast registers move
  logic       walking;
  logic       next_valid;
  logic [2:0] next_row;
  logic [4:0] next_col;
  logic       next_new_row;
  logic       next_last;
  logic [5:0] col_after;

  assign col_after = 6'(win_col_first) + 6'd8;

  // The last-window test is spelled out per case to keep it off the column adder
  always_comb begin
    next_valid   = head_valid && !head.last;
    next_new_row = 1'b1;
    next_row     = head.row_first;
    next_col     = head.col_first;
    next_last    = head.row_first == head.row_last && head.narrow;
    if (walking) begin
      if (col_after <= 6'(head.col_last)) begin
        next_new_row = 1'b0;
        next_row     = win_row;
        next_col     = col_after[4:0];
        next_last    = win_row == head.row_last && col_after + 6'd8 > 6'(head.col_last);
      end else begin
        next_row     = win_row + 3'd1;
        next_last    = win_row + 3'd1 == head.row_last && head.narrow;
      end
    end
  end

  // Close the frame at an end marker
  logic close_pop;
  logic window_pop;
  logic hold;
  logic pop;

  assign close_pop  = close_req && close_done;
  assign window_pop = next_valid && next_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_req <= 1'b0;
    end else if (close_done) begin
      close_req <= 1'b0;
    end else if (head_valid && head.last && !win_valid && !lanes_busy) begin
      close_req <= 1'b1;
    end
  end

  // Hold on the stall. It arrives late, so it is used only as the final select.
  assign hold = win_valid && stall;
  assign pop  = hold ? 1'b0 : window_pop || close_pop;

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid     <= 1'b0;
      walking       <= 1'b0;
      win_row       <= '0;
      win_col_first <= '0;
      win_col_last  <= '0;
      win_is_tri    <= 1'b0;
    end else if (!hold) begin
      win_valid     <= next_valid;
      walking       <= next_valid && !next_last;
      win_row       <= next_row;
      win_col_first <= next_col;
      win_col_last  <= head.col_last;
      win_is_tri    <= head.triangle;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      win_entry <= head.entry;
    end
  end

  // Step each edge from the first window, tile (col_first & ~7, row_first)
  for (genvar k = 0; k < 3; k++) begin : g_edge
    logic signed [EDGE_BITS-1:0] head_x;
    logic signed [EDGE_BITS-1:0] head_y;
    logic [EDGE_BITS-1:0]        row_edge;
    logic [EDGE_BITS-1:0]        edge_value;
    logic [STEP_BITS-1:0]        step;
    logic [EDGE_BITS-1:0]        next_edge;

    // Step right by a window or down by a row
    assign head_x = EDGE_BITS'(signed'(head.step_x[k]));
    assign head_y = EDGE_BITS'(signed'(head.step_y[k]));

    always_comb begin
      if (!walking) begin
        next_edge = head.start[k];
      end else if (next_new_row) begin
        next_edge = row_edge + head_y;
      end else begin
        next_edge = edge_value + (head_x <<< 3);
      end
    end

    always_ff @(posedge clk) begin
      if (!hold) begin
        edge_value <= next_edge;
        step       <= head.step_x[k];
        if (next_new_row) begin
          row_edge <= next_edge;
        end
      end
    end

    assign win_edge[k]   = edge_value;
    assign win_step_x[k] = step;
  end

  always_comb begin
    arriving.last      = prim_end;
    arriving.triangle  = prim_is_tri;
    arriving.narrow    = 6'(prim_col_first) + 6'd8 > 6'(prim_col_last);
    arriving.col_first = prim_col_first;
    arriving.col_last  = prim_col_last;
    arriving.row_first = prim_row_first;
    arriving.row_last  = prim_row_last;
    arriving.start     = prim_edge;
    arriving.step_x    = prim_step_x;
    arriving.step_y    = prim_step_y;
    arriving.entry     = prim_entry;
  end

  // Report busy
  assign busy = |queue_valid || win_valid || close_req;

endmodule
