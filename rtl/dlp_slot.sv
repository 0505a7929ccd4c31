// Frame slots and pointer copy
module dlp_slot
  import dlp_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               close_req,
  output logic                               close_done,
  output logic [INDEX_BITS-1:0]              copy_index,
  input  logic [LANES-1:0][POINTER_BITS-1:0] copy_pointer,
  output logic                               lane_clear,
  output logic                               ptr_write,
  output logic [8:0]                         ptr_write_addr,
  output logic [31:0]                        ptr_write_data,
  input  logic                               rast_release,
  input  logic                               release_d1,
  input  logic                               request_event,
  input  logic [7:0]                         request_tile,
  output logic                               drain_start,
  output logic                               drain_slot,
  output logic [TILES-1:0]                   served,
  input  logic                               drain_done,
  output logic                               read_slot,
  output logic                               read_slot_valid,
  output logic [1:0][2:0]                    slot_state,
  output logic                               slots_busy,
  output logic                               rast_slot_valid,
  output logic                               frame_event
);

  logic       close_slot;
  logic       close_start;
  logic       copying;
  logic       copy_last;
  logic [7:0] copy_tile;
  logic [2:0] copy_row;
  logic [4:0] copy_col;
  logic [2:0] next_row;
  logic [4:0] next_col;
  logic       slot_valid_d1;
  logic       release_take;
  logic       readable;

  // Find the tile's place in its lane. At 8 lanes, lanes 0 to 3 own three columns
  // of a row and lanes 4 to 7 two. At 4 lanes every lane owns five.
  function automatic logic [INDEX_BITS-1:0] local_index(logic [2:0] row, logic [4:0] col);
    logic [INDEX_BITS-1:0] row_base;
    if (int'(col[LANE_BITS-1:0]) < TILE_COLS % LANES) begin
      row_base = INDEX_BITS'(row) * INDEX_BITS'(TILE_COLS / LANES + 1);
    end else begin
      row_base = INDEX_BITS'(row) * INDEX_BITS'(TILE_COLS / LANES);
    end
    return row_base + INDEX_BITS'(col[4:LANE_BITS]);
  endfunction

  // Copy walk over tiles 0 to 159
  assign close_start = close_req & ~copying & ~close_done & (slot_state[close_slot] == SLOT_FREE);
  assign copy_last   = copying & (copy_tile == 8'(TILES - 1));

  always_comb begin
    next_row = copy_row;
    next_col = copy_col + 5'd1;
    if (copy_col == 5'(TILE_COLS - 1)) begin
      next_row = copy_row + 3'd1;
      next_col = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copying    <= 1'b0;
      copy_tile  <= '0;
      copy_row   <= '0;
      copy_col   <= '0;
      copy_index <= '0;
    end else if (close_start) begin
      copying    <= 1'b1;
      copy_tile  <= '0;
      copy_row   <= '0;
      copy_col   <= '0;
      copy_index <= '0;
    end else if (copying) begin
      copying    <= ~copy_last;
      copy_tile  <= copy_tile + 8'd1;
      copy_row   <= next_row;
      copy_col   <= next_col;
      copy_index <= local_index(next_row, next_col);
    end
  end

  // Write the pointer SRAM one cycle behind the lane read. Each lane registers
  // its pointer, so the SRAM's own input latch takes the selected one.
  logic [LANE_BITS-1:0] write_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ptr_write <= 1'b0;
    end else begin
      ptr_write <= copying;
    end
  end

  always_ff @(posedge clk) begin
    if (copying) begin
      ptr_write_addr <= {close_slot, copy_tile};
      write_lane     <= copy_col[LANE_BITS-1:0];
    end
  end

  assign ptr_write_data = {10'b0, copy_pointer[write_lane]};

  // Close handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_done <= 1'b0;
      close_slot <= 1'b0;
    end else begin
      close_done <= copy_last;
      if (copy_last) begin
        close_slot <= ~close_slot;
      end
    end
  end

  assign lane_clear  = close_done;
  assign frame_event = close_done;

  // Release of the slot being read
  assign readable = (slot_state[read_slot] == SLOT_READY) | (slot_state[read_slot] == SLOT_READING);

  // Take a release only if rast_slot_valid was high in the strobe cycle, one cycle before release_d1.
  // rast_slot_valid itself falls at the strobe's edge, from the pin.
  assign release_take    = release_d1 & slot_valid_d1 & readable;
  assign read_slot_valid = readable & ~release_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rast_slot_valid <= 1'b0;
      slot_valid_d1   <= 1'b0;
      drain_start     <= 1'b0;
      read_slot       <= 1'b0;
    end else begin
      rast_slot_valid <= read_slot_valid & ~(rast_release & rast_slot_valid);
      slot_valid_d1   <= rast_slot_valid;
      drain_start     <= release_take;
      if (drain_done) begin
        read_slot <= ~read_slot;
      end
    end
  end

  assign drain_slot = read_slot;

  // Slot states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_state <= {SLOT_FREE, SLOT_FREE};
    end else begin
      assert (!request_event || readable)
        else $error("request outside a readable slot");
      assert (!drain_done || slot_state[read_slot] == SLOT_DRAINING)
        else $error("drain done outside a drain");
      for (int slot = 0; slot < 2; slot++) begin
        if (close_start && close_slot == 1'(slot)) begin
          slot_state[slot] <= SLOT_CLOSING;
        end else if (copy_last && close_slot == 1'(slot)) begin
          slot_state[slot] <= SLOT_READY;
        end else if (read_slot == 1'(slot)) begin
          if (release_take) begin
            slot_state[slot] <= SLOT_DRAINING;
          end else if (request_event && slot_state[slot] == SLOT_READY) begin
            slot_state[slot] <= SLOT_READING;
          end else if (drain_done) begin
            slot_state[slot] <= SLOT_FREE;
          end
        end
      end
    end
  end

  assign slots_busy = (slot_state[0] != SLOT_FREE) | (slot_state[1] != SLOT_FREE);

  // Served map of the slot being read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      served <= '0;
    end else if (drain_done) begin
      served <= '0;
    end else if (request_event) begin
      for (int tile = 0; tile < TILES; tile++) begin
        if (request_tile == 8'(tile)) begin
          served[tile] <= 1'b1;
        end
      end
    end
  end

endmodule
