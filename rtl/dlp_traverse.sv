// Tile window traverse
module dlp_traverse
  import dlp_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic                                   prim_valid,
  output logic                                   prim_ready,
  input  logic                                   prim_end,
  input  logic                                   prim_is_tri,
  input  logic [4:0]                             prim_col_first,
  input  logic [4:0]                             prim_col_last,
  input  logic [2:0]                             prim_row_first,
  input  logic [2:0]                             prim_row_last,
  input  logic [2:0][EDGE_BITS-1:0]              prim_edge,
  input  logic [2:0][STEP_BITS-1:0]              prim_step_x,
  input  logic [2:0][STEP_BITS-1:0]              prim_step_y,
  input  logic [31:3]                            prim_entry,

  input  logic                                   stall,
  output logic [STREETS-1:0]                     win_valid,
  output logic [STREETS-1:0][2:0]                win_row,
  output logic [STREETS-1:0][4:0]                win_col_first,
  output logic [STREETS-1:0][4:0]                win_col_last,
  output logic [STREETS-1:0]                     win_is_tri,
  output logic [STREETS-1:0][2:0][EDGE_BITS-1:0] win_edge,
  output logic [STREETS-1:0][2:0][STEP_BITS-1:0] win_step_x,
  output logic [STREETS-1:0][31:3]               win_entry,

  input  logic                                   lanes_busy,
  output logic                                   close_req,
  input  logic                                   close_done,
  output logic                                   busy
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

  // Find the next window from the first street's copy, assuming the copies move
  logic       walking;
  logic       next_valid;
  logic [2:0] next_row;
  logic [4:0] next_col;
  logic       next_new_row;
  logic       next_last;
  logic [5:0] col_after;

  assign col_after = 6'(win_col_first[0]) + 6'(LANES);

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
        next_row     = win_row[0];
        next_col     = col_after[4:0];
        next_last    = win_row[0] == head.row_last && col_after + 6'(LANES) > 6'(head.col_last);
      end else begin
        next_row     = win_row[0] + 3'd1;
        next_last    = win_row[0] + 3'd1 == head.row_last && head.narrow;
      end
    end
  end

  // Close the frame at an end marker
  logic               close_pop;
  logic               window_pop;
  logic [STREETS-1:0] hold;
  logic               pop;

  assign close_pop  = close_req && close_done;
  assign window_pop = next_valid && next_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_req <= 1'b0;
    end else if (close_done) begin
      close_req <= 1'b0;
    end else if (head_valid && head.last && !win_valid[0] && !lanes_busy) begin
      close_req <= 1'b1;
    end
  end

  // Hold on the stall. It arrives late, so it is used only as the final select.
  // Each street's copy holds on its own valid bit, so that no copy has the same
  // inputs as another and synthesis keeps them apart.
  assign hold = win_valid & {STREETS{stall}};
  assign pop  = hold[0] ? 1'b0 : window_pop || close_pop;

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
      walking <= 1'b0;
    end else if (!hold[0]) begin
      walking <= next_valid && !next_last;
    end
  end

  // Load one copy of the window for each lane street
  logic [2:0][EDGE_BITS-1:0] next_window_edge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid     <= '0;
      win_row       <= '0;
      win_col_first <= '0;
      win_col_last  <= '0;
      win_is_tri    <= '0;
    end else begin
      for (int street = 0; street < STREETS; street++) begin
        if (!hold[street]) begin
          win_valid[street]     <= next_valid;
          win_row[street]       <= next_row;
          win_col_first[street] <= next_col;
          win_col_last[street]  <= head.col_last;
          win_is_tri[street]    <= head.triangle;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int street = 0; street < STREETS; street++) begin
      if (!hold[street]) begin
        win_entry[street]  <= head.entry;
        win_edge[street]   <= next_window_edge;
        win_step_x[street] <= head.step_x;
      end
    end
  end

  // Step each edge from the first window, at the tile of row_first and of col_first
  // rounded down to a multiple of LANES
  for (genvar k = 0; k < 3; k++) begin : g_edge
    logic signed [EDGE_BITS-1:0] head_x;
    logic signed [EDGE_BITS-1:0] head_y;
    logic [EDGE_BITS-1:0]        row_edge;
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
        next_edge = win_edge[0][k] + (head_x <<< LANE_BITS);
      end
    end

    always_ff @(posedge clk) begin
      if (!hold[0] && next_new_row) begin
        row_edge <= next_edge;
      end
    end

    assign next_window_edge[k] = next_edge;
  end

  always_comb begin
    arriving.last      = prim_end;
    arriving.triangle  = prim_is_tri;
    arriving.narrow    = 6'(prim_col_first) + 6'(LANES) > 6'(prim_col_last);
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
  assign busy = |queue_valid || win_valid[0] || close_req;

endmodule
