// Tile list reader and drain
module dlp_reader
  import dlp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   rast_req_valid,
  output logic                   rast_req_ready,
  input  logic [7:0]             rast_req_tile,
  output logic                   rast_rsp_valid,
  input  logic                   rast_rsp_ready,
  output logic [31:0]            rast_rsp_data,
  output logic                   rast_rsp_last,
  output logic                   rast_rsp_empty,
  input  logic                   rast_release,
  input  logic                   read_slot,
  input  logic                   read_slot_valid,
  output logic                   request_event,
  output logic [7:0]             request_tile,
  input  logic                   drain_start,
  input  logic                   drain_slot,
  input  logic [TILES-1:0]       served,
  output logic                   drain_done,
  output logic                   ptr_read,
  output logic [8:0]             ptr_read_addr,
  input  logic [31:0]            ptr_read_data,
  output logic [BANKS-1:0]       bank_read,
  output logic [BANKS-1:0][8:0]  bank_read_addr,
  input  logic [BANKS-1:0][31:0] bank_read_data,
  output logic [BANKS-1:0]       free_valid,
  output logic [BANKS-1:0][5:0]  free_chunk,
  output logic                   busy
);

  localparam int         QUEUE     = 3;
  localparam logic [2:0] LINK_HIGH = 3'd6;
  localparam logic [2:0] LINK_LOW  = 3'd7;

  typedef struct packed {
    logic [31:3] data;
    logic        last;
    logic        empty;
  } beat_t;

  // Column mod 8 of a tile; odd rows start at column 20, which is 4 mod 8
  function automatic logic [2:0] bank_of(logic [7:0] tile);
    logic odd_row;
    odd_row = 1'b0;
    for (int row = 1; row < TILE_ROWS; row += 2) begin
      if (tile >= 8'(row * TILE_COLS) && tile < 8'((row + 1) * TILE_COLS)) begin
        odd_row = 1'b1;
      end
    end
    return {tile[2] ^ odd_row, tile[1:0]};
  endfunction

  logic                    ready_q;
  logic                    request_take;
  logic                    streaming;
  logic                    stream_end;
  logic                    drain_pending;
  logic                    drain_active;
  logic                    drain_scan;
  logic                    drain_read;
  logic [7:0]              drain_tile;
  logic [255:0]            served_wide;
  logic [2:0]              bank_q;
  logic                    seen_q;
  logic                    ptr_read_q;
  logic                    start_q;
  logic [POINTER_BITS-1:0] pointer_q;
  logic                    tile_busy;
  logic                    empty_tile;
  logic                    start_read;
  logic                    empty_beat;
  logic [2:0]              first_word;
  logic                    walking;
  logic                    next_pending;
  logic                    room;

  logic                    capture_valid;
  logic                    capture_last;
  logic                    capture_link;
  logic                    capture_move;
  logic                    read_now;
  beat_t                   capture_beat;

  beat_t [QUEUE-1:0]       queue;
  beat_t [1:0][QUEUE-1:0]  queue_next;
  logic [QUEUE-1:0]        queue_valid;
  logic [1:0][QUEUE-1:0]   queue_valid_next;
  logic [1:0]              queue_count;
  logic                    pop;
  logic                    incoming_valid;
  beat_t                   incoming;
  logic                    placed;
  logic                    stop;

  logic                    pointer_valid;
  logic [5:0]              head;
  logic [5:0]              tail;
  logic [2:0]              tail_words;
  logic [5:0]              next;

  assign pointer_valid = pointer_q[21];
  assign head          = pointer_q[20:15];
  assign tail          = pointer_q[14:9];
  assign tail_words    = pointer_q[8:6];
  assign next          = pointer_q[5:0];

  // Request port
  // Drop ready at the release strobe's own edge, from the pin, so that no request reaches the released slot
  assign rast_req_ready = ready_q;
  assign request_take   = rast_req_valid & rast_req_ready;

  // Tiles above 159 read as served, so they get the empty beat
  assign served_wide = {{(256 - TILES){1'b1}}, served};

  // Drain scan over the tiles not served
  assign drain_scan = drain_active & ~tile_busy;
  assign drain_read = drain_scan & ~served_wide[drain_tile];

  // Pointer SRAM port 1, latched straight from the request pins
  assign ptr_read      = request_take | drain_read;
  assign ptr_read_addr = drain_active ? {drain_slot, drain_tile} : {read_slot, rast_req_tile};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_q        <= '0;
      seen_q        <= 1'b0;
      ptr_read_q    <= 1'b0;
      start_q       <= 1'b0;
      request_event <= 1'b0;
    end else begin
      ptr_read_q    <= ptr_read;
      start_q       <= ptr_read_q;
      request_event <= request_take;
      if (ptr_read) begin
        bank_q <= bank_of(drain_active ? drain_tile : rast_req_tile);
        seen_q <= ~drain_active & served_wide[rast_req_tile];
      end
    end
  end

  // Capture the pointer word beside the pointer SRAM, half a cycle after its read data
  always_ff @(posedge clk) begin
    if (request_take) begin
      request_tile <= rast_req_tile;
    end
    if (ptr_read_q) begin
      pointer_q <= ptr_read_data[POINTER_BITS-1:0];
    end
  end

  // Start of a tile walk, one cycle after the pointer capture
  assign empty_tile = seen_q | ~pointer_valid;
  assign start_read = start_q & ~empty_tile;
  assign empty_beat = start_q & ~drain_active & empty_tile;
  assign first_word = drain_active ? LINK_HIGH : 3'd0;
  assign tile_busy  = ptr_read_q | start_q | walking | next_pending;

  // Bank walk: read address, capture and free beside each bank
  logic [BANKS-1:0]       bank_sel;
  logic [BANKS-1:0]       read_q;
  logic [BANKS-1:0][8:0]  addr_q;
  logic [BANKS-1:0][31:0] capture_q;
  logic [BANKS-1:0][8:0]  step_addr;
  logic [BANKS-1:0]       at_tail;
  logic [BANKS-1:0]       past_end;
  logic [BANKS-1:0]       last_read;
  logic [BANKS-1:0]       link_read;
  logic [BANKS-1:0]       stop_walk;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_sel[bank]  = bank_q == 3'(bank);
      at_tail[bank]   = addr_q[bank][8:3] == tail;
      past_end[bank]  = at_tail[bank] & (drain_active | (addr_q[bank][2:0] >= tail_words));
      last_read[bank] = at_tail[bank] & ~drain_active & read_q[bank] & (addr_q[bank][2:0] == tail_words - 3'd1);
      link_read[bank] = read_q[bank] & (addr_q[bank][2:0] == LINK_LOW);
      stop_walk[bank] = last_read[bank] | past_end[bank];

      // Issue the first read of a tile, then one a cycle while the output path has room
      bank_read[bank] = bank_sel[bank] & (start_read | (walking & ~stop_walk[bank] & (drain_active | room)));

      if (start_read && bank_sel[bank]) begin
        step_addr[bank] = {head, first_word};
      end else if (read_q[bank]) begin
        step_addr[bank] = {addr_q[bank][8:3], addr_q[bank][2:0] + 3'd1};
      end else begin
        step_addr[bank] = addr_q[bank];
      end

      // Entry 7 gives the low half of the next chunk after the falling edge: one mux to the address pins
      bank_read_addr[bank] = link_read[bank] ? {capture_q[bank][2:0], bank_read_data[bank][2:0], first_word}
                                             : step_addr[bank];

      // Free each full chunk after its entry 7, the tail when the walk stops, then next
      free_valid[bank] = bank_sel[bank] & ((walking & (link_read[bank] | stop_walk[bank])) | next_pending);
      free_chunk[bank] = next_pending ? next : addr_q[bank][8:3];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= '0;
    end else begin
      read_q <= bank_read;
    end
  end

  // Keep each bank's address and read data beside the bank
  always_ff @(posedge clk) begin
    addr_q <= bank_read_addr;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (read_q[bank]) begin
        capture_q[bank] <= bank_read_data[bank];
      end
    end
  end

  // Walk state
  assign stop = stop_walk[bank_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking      <= 1'b0;
      next_pending <= 1'b0;
    end else begin
      // Check chunk ownership
      for (int bank = 0; bank < BANKS; bank++) begin
        assert (!(free_valid[bank] && bank_read[bank] && bank_read_addr[bank][8:3] == free_chunk[bank]))
          else $error("bank %0d: chunk %0d read after its free", bank, free_chunk[bank]);
        assert (!(walking && bank_sel[bank] && link_read[bank] && at_tail[bank]))
          else $error("bank %0d: tail chunk %0d freed twice", bank, tail);
        assert (!(walking && bank_sel[bank] && link_read[bank] && tail_words == LINK_LOW
                  && addr_q[bank][8:3] == next))
          else $error("bank %0d: next chunk %0d freed twice", bank, next);
        assert (!(walking && bank_sel[bank] && link_read[bank]
                  && bank_read_addr[bank][8:3] == addr_q[bank][8:3]))
          else $error("bank %0d: chunk %0d links to itself", bank, addr_q[bank][8:3]);
      end
      assert (!(next_pending && next == tail))
        else $error("next chunk %0d equals the tail", next);
      assert (!(read_now && capture_valid && !capture_move))
        else $error("capture overwritten");

      // A request finds the walk and the output path empty, so E1 to E4 never wait
      assert (!(start_q && !drain_active && (walking || next_pending || capture_valid || queue_valid[0])))
        else $error("request started on a busy reader");

      if (start_read) begin
        walking <= 1'b1;
      end else if (walking && stop) begin
        walking <= 1'b0;
      end
      next_pending <= walking & stop & (tail_words == LINK_LOW);
    end
  end

  // Capture stage: holds its entry until the queue has room
  assign read_now     = read_q[bank_q];
  assign capture_move = capture_valid & ~queue_valid[QUEUE-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_last  <= 1'b0;
      capture_link  <= 1'b0;
    end else if (read_now) begin
      capture_valid <= ~drain_active & ~past_end[bank_q];
      capture_last  <= last_read[bank_q];
      capture_link  <= link_read[bank_q];
    end else if (capture_move) begin
      capture_valid <= 1'b0;
    end
  end

  // Entry 7 is the last entry when its link names an empty tail
  always_comb begin
    capture_beat.data  = capture_q[bank_q][31:3];
    capture_beat.last  = capture_last | (capture_link & (tail_words == 3'd0) & at_tail[bank_q]);
    capture_beat.empty = 1'b0;
    incoming           = capture_beat;
    if (empty_beat) begin
      incoming.data  = '0;
      incoming.last  = 1'b1;
      incoming.empty = 1'b1;
    end
  end

  // Output register and 2-entry skid buffer
  assign pop            = queue_valid[0] & rast_rsp_ready;
  assign incoming_valid = capture_move | empty_beat;
  assign queue_count    = 2'(queue_valid[0]) + 2'(queue_valid[1]) + 2'(queue_valid[2]);

  // Issue a read only if everything in flight still fits the queue and the capture stage
  assign room = 3'(queue_count) + 3'(capture_valid) + 3'(read_now) <= 3'd3;

  // Build the next queue for a taken and for a held output beat; rast_rsp_ready only picks one
  always_comb begin
    for (int taken = 0; taken < 2; taken++) begin
      queue_next[taken]       = queue;
      queue_valid_next[taken] = queue_valid;
      if (taken == 1 && queue_valid[0]) begin
        for (int slot = 0; slot < QUEUE - 1; slot++) begin
          queue_next[taken][slot]       = queue[slot + 1];
          queue_valid_next[taken][slot] = queue_valid[slot + 1];
        end
        queue_valid_next[taken][QUEUE-1] = 1'b0;
      end
      placed = 1'b0;
      for (int slot = 0; slot < QUEUE; slot++) begin
        if (incoming_valid && !placed && !queue_valid_next[taken][slot]) begin
          queue_next[taken][slot]       = incoming;
          queue_valid_next[taken][slot] = 1'b1;
          placed                        = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue       <= '0;
      queue_valid <= '0;
    end else begin
      queue       <= queue_next[rast_rsp_ready];
      queue_valid <= queue_valid_next[rast_rsp_ready];
    end
  end

  assign rast_rsp_valid = queue_valid[0];
  assign rast_rsp_data  = {queue[0].data, 3'b000};
  assign rast_rsp_last  = queue[0].last;
  assign rast_rsp_empty = queue[0].empty;

  // Stream and ready. Ready rises in the cycle after a tile's last response, so that
  // rast_rsp_ready, which arrives late from the pins, doesn't reach its flop.
  assign stream_end = pop & queue[0].last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      ready_q   <= 1'b0;
    end else begin
      streaming <= request_take | (streaming & ~stream_end);
      ready_q   <= read_slot_valid & ~rast_release & ~request_take & ~streaming;
    end
  end

  // Drain after the current stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_pending <= 1'b0;
      drain_active  <= 1'b0;
      drain_tile    <= '0;
      drain_done    <= 1'b0;
    end else begin
      assert (!(request_take && drain_active))
        else $error("request during a drain");
      drain_done <= 1'b0;
      if (drain_start) begin
        drain_pending <= 1'b1;
      end else if (drain_pending && !streaming && !tile_busy) begin
        drain_pending <= 1'b0;
        drain_active  <= 1'b1;
        drain_tile    <= '0;
      end else if (drain_scan) begin
        if (drain_tile == 8'(TILES)) begin
          drain_active <= 1'b0;
          drain_done   <= 1'b1;
        end else begin
          drain_tile <= drain_tile + 8'd1;
        end
      end
    end
  end

  assign busy = streaming | tile_busy | drain_pending | drain_active;

endmodule
