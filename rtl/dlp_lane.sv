// Binning lane
module dlp_lane
  import dlp_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       stall,
  input  logic                       win_valid,
  input  logic [2:0]                 win_row,
  input  logic [4:0]                 win_col_first,
  input  logic [4:0]                 win_col_last,
  input  logic                       win_is_tri,
  input  logic [2:0][EDGE_BITS-1:0]  win_edge,
  input  logic [2:0][STEP_BITS-1:0]  win_step_x,
  input  logic [31:3]                win_entry,
  output logic [LANE_BANKS-1:0]      alloc_req,
  input  logic [LANE_BANKS-1:0][5:0] alloc_chunk,
  output logic [LANE_BANKS-1:0]      bank_write,
  output logic [8:0]                 bank_addr,
  output logic [31:0]                bank_data,
  output logic                       hit_pending,
  output logic                       append_event,
  input  logic [INDEX_BITS-1:0]      copy_index,
  output logic [POINTER_BITS-1:0]    copy_pointer,
  input  logic                       clear
);

  localparam int COLUMNS     = (TILE_COLS - LANE + LANES - 1) / LANES;
  localparam int LOCAL_TILES = COLUMNS * TILE_ROWS;

  // Form the lane's multiple of the step from shifts, taking 7 as 8 - 1
  localparam logic [3:0] STEPS_ADDED     = (LANE == 7) ? 4'd8 : 4'(LANE);
  localparam logic       STEP_SUBTRACTED = (LANE == 7);

  // Every flop of the lane is behind this gate. The clear must pass the stall.
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = ~stall | clear;

  dlp_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  // Find the lane's column in the window, and its bank among the lane's banks
  logic                  wrap;
  logic [4-LANE_BITS:0]  group;
  logic [4:0]            column;
  logic                  column_hit;
  logic [INDEX_BITS-1:0] index;
  logic                  upper;

  assign wrap       = LANE_BITS'(LANE) < win_col_first[LANE_BITS-1:0];
  assign group      = win_col_first[4:LANE_BITS] + (5 - LANE_BITS)'(wrap);
  assign column     = {group, LANE_BITS'(LANE)};
  assign column_hit = (column <= win_col_last) && (column <= 5'(TILE_COLS - 1));
  assign index      = INDEX_BITS'(win_row) * INDEX_BITS'(COLUMNS) + INDEX_BITS'(group);
  assign upper      = (LANE_BANKS > 1) && group[0];

  // Stage W registers, the lane's own copy of the window. The edge test starts
  // from these, so that it does not follow the broadcast wires across the field.
  logic                      window_q;
  logic                      window_wrap;
  logic                      window_is_tri;
  logic [INDEX_BITS-1:0]     window_index;
  logic                      window_upper;
  logic [31:3]               window_entry;
  logic [2:0][EDGE_BITS-1:0] window_edge;
  logic [2:0][STEP_BITS-1:0] window_step;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_q <= 1'b0;
    end else begin
      window_q <= win_valid & column_hit;
    end
  end

  always_ff @(posedge gated_clk) begin
    window_wrap   <= wrap;
    window_is_tri <= win_is_tri;
    window_index  <= index;
    window_upper  <= upper;
    window_entry  <= win_entry;
    window_edge   <= win_edge;
    window_step   <= win_step_x;
  end

  // Test the three edges at the lane's column by the sign of each sum
  logic [2:0] edge_pass;

  for (genvar k = 0; k < 3; k++) begin : g_edge
    logic signed [EDGE_BITS-1:0] step;
    logic signed [EDGE_BITS-1:0] lane_part;
    logic signed [EDGE_BITS-1:0] wrap_part;
    logic signed [EDGE_BITS-1:0] sum;

    assign step = EDGE_BITS'($signed(window_step[k]));

    always_comb begin
      lane_part = '0;
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        if (STEPS_ADDED[bit_index]) begin
          lane_part = lane_part + (step <<< bit_index);
        end
      end
      if (STEP_SUBTRACTED) begin
        lane_part = lane_part - step;
      end
    end

    assign wrap_part    = window_wrap ? (step <<< LANE_BITS) : '0;
    assign sum          = $signed(window_edge[k]) + lane_part + wrap_part;
    assign edge_pass[k] = ~sum[EDGE_BITS-1];
  end

  logic hit;

  assign hit = window_q & (~window_is_tri | (&edge_pass));

  // Stage T registers
  logic                  hit_q;
  logic [INDEX_BITS-1:0] index_q;
  logic                  upper_q;
  logic [31:3]           entry_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_q <= 1'b0;
    end else begin
      hit_q <= hit;
    end
  end

  always_ff @(posedge gated_clk) begin
    index_q <= window_index;
    upper_q <= window_upper;
    entry_q <= window_entry;
  end

  assign hit_pending = window_q | hit_q;

  // Tile pointers
  logic [LOCAL_TILES-1:0]      tile_valid;
  logic [LOCAL_TILES-1:0][5:0] tile_head;
  logic [LOCAL_TILES-1:0][5:0] tile_tail;
  logic [LOCAL_TILES-1:0][2:0] tile_word;
  logic [LOCAL_TILES-1:0][5:0] tile_next;

  // Read one pointer: the window's tile, else the copied tile. The slot copy
  // runs only while the lane holds no window or hit, so both share this multiplexer.
  logic [INDEX_BITS-1:0] read_index;
  logic                  valid_read;
  logic [5:0]            head_read;
  logic [5:0]            tail_read;
  logic [2:0]            word_read;
  logic [5:0]            next_read;

  assign read_index = window_q ? window_index : copy_index;

  always_comb begin
    valid_read = 1'b0;
    head_read  = '0;
    tail_read  = '0;
    word_read  = '0;
    next_read  = '0;
    for (int tile = 0; tile < LOCAL_TILES; tile++) begin
      if (read_index == INDEX_BITS'(tile)) begin
        valid_read = valid_read | tile_valid[tile];
        head_read  = head_read | tile_head[tile];
        tail_read  = tail_read | tile_tail[tile];
        word_read  = word_read | tile_word[tile];
        next_read  = next_read | tile_next[tile];
      end
    end
  end

  // Register the copied pointer on the free clock, because the copy runs while
  // the stall holds the gate. The slot takes it across the field in the next cycle.
  always_ff @(posedge clk) begin
    copy_pointer <= {valid_read, head_read, tail_read, word_read, next_read};
  end

  // Apply the append rules, taking a chunk at the first entry and at the seventh of each
  // chunk from the free map of the tile's bank
  logic       valid_now;
  logic [5:0] tail_now;
  logic [2:0] word_now;
  logic [5:0] next_now;
  logic       opening;
  logic       seventh;
  logic       eighth;
  logic [2:0] link;
  logic [2:0] word_new;
  logic [5:0] tail_new;
  logic [5:0] next_new;
  logic [5:0] new_chunk;

  assign opening   = ~valid_now;
  assign seventh   = valid_now & (word_now == 3'd6);
  assign eighth    = valid_now & (word_now == 3'd7);
  assign word_new  = opening ? 3'd1 : word_now + 3'd1;
  assign new_chunk = upper_q ? alloc_chunk[LANE_BANKS-1] : alloc_chunk[0];
  assign tail_new  = opening ? new_chunk : (eighth ? next_now : tail_now);
  assign next_new  = (opening || seventh) ? new_chunk : next_now;

  // Carry the next chunk's high bits in the seventh entry and its low bits in the eighth
  assign link = seventh ? new_chunk[5:3] : (eighth ? next_now[2:0] : 3'd0);

  assign bank_addr    = opening ? {new_chunk, 3'd0} : {tail_now, word_now};
  assign bank_data    = {entry_q, link};
  assign append_event = hit_q & ~stall;

  // Request the chunk and write the entry in the tile's bank alone. The stall
  // holds the chip select of every bank of the lane.
  for (genvar slot = 0; slot < LANE_BANKS; slot++) begin : g_bank
    assign alloc_req[slot]  = hit_q & (opening | seventh) & (upper_q == 1'(slot));
    assign bank_write[slot] = hit_q & (upper_q == 1'(slot)) & ~stall;
  end

  // Register the pointer of the window's tile for stage A, taking the append's
  // result when stage A updates that same tile
  logic follow;

  assign follow = hit_q && (index_q == window_index);

  always_ff @(posedge gated_clk) begin
    if (follow) begin
      valid_now <= 1'b1;
      tail_now  <= tail_new;
      word_now  <= word_new;
      next_now  <= next_new;
    end else begin
      valid_now <= valid_read;
      tail_now  <= tail_read;
      word_now  <= word_read;
      next_now  <= next_read;
    end
  end

  // Update the pointer, held by the gate while stalled
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_valid <= '0;
    end else begin
      // Check that no append or window is pending at the clear
      assert (!(clear && (hit_q || window_q || win_valid)));
      for (int tile = 0; tile < LOCAL_TILES; tile++) begin
        if (clear) begin
          tile_valid[tile] <= 1'b0;
        end else if (hit_q && index_q == INDEX_BITS'(tile)) begin
          tile_valid[tile] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int tile = 0; tile < LOCAL_TILES; tile++) begin
      if (hit_q && index_q == INDEX_BITS'(tile)) begin
        tile_word[tile] <= word_new;
        tile_tail[tile] <= tail_new;
        // Load next at the first entry as well, so that no copied bit is unknown
        tile_next[tile] <= next_new;
        if (opening) begin
          tile_head[tile] <= new_chunk;
        end
      end
    end
  end

endmodule
