// Free-chunk map of one bank
module dlp_freemap
  import dlp_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [6:0] threshold,
  input  logic       stall,
  input  logic       alloc_req,
  output logic [5:0] alloc_chunk,
  input  logic       free_valid,
  input  logic [5:0] free_chunk,
  output logic [6:0] free_count,
  output logic       flag
);

  // Register each free where it arrives, because the reader sits across the field.
  // Returning a chunk a cycle later only delays its reuse.
  logic       freed_valid;
  logic [5:0] freed_chunk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freed_valid <= 1'b0;
    end else begin
      freed_valid <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    freed_chunk <= free_chunk;
  end

  logic [CHUNKS-1:0] free_map;
  logic [5:0]        candidate;

  // Find the lowest set bit in a tree of pairs
  function automatic logic [5:0] lowest_set(input logic [CHUNKS-1:0] bits);
    logic [CHUNKS-1:0]      found;
    logic [CHUNKS-1:0][5:0] index;
    found = bits;
    index = '0;
    for (int level = 0; level < 6; level++) begin
      for (int node = 0; node < (CHUNKS >> (level + 1)); node++) begin
        if (found[2 * node]) begin
          index[node] = index[2 * node];
        end else begin
          index[node] = index[2 * node + 1] | 6'(1 << level);
        end
        found[node] = found[2 * node] | found[2 * node + 1];
      end
    end
    return index[0];
  endfunction

  // Let the stall enter only as the final select of each next-state multiplexer
  logic allocate;

  assign allocate = alloc_req & ~stall;

  // Prepare both outcomes ahead of the stall
  logic [CHUNKS-1:0] freed;
  logic [CHUNKS-1:0] taken;
  logic [CHUNKS-1:0] map_kept;
  logic [CHUNKS-1:0] map_used;
  logic [6:0]        count_kept;
  logic [6:0]        count_used;

  always_comb begin
    freed = '0;
    freed[freed_chunk] = freed_valid;
    taken = '0;
    taken[candidate] = 1'b1;
  end

  assign map_kept   = free_map | freed;
  assign map_used   = map_kept & ~taken;
  assign count_kept = free_count + 7'(freed_valid);
  assign count_used = count_kept - 7'd1;

  // Compare both next counts with THRESHOLD ahead of the stall, so that the flag
  // leaves a flop and the compare stays out of the throttle loop
  logic flag_kept;
  logic flag_used;

  assign flag_kept = count_kept <= threshold;
  assign flag_used = count_used <= threshold;

  // Take the lowest of the candidate or runner-up and the freed chunk as the next
  // candidate. The candidate is stale while the map is empty, so a freed chunk then wins.
  logic [5:0] runner_up;
  logic       freed_first_kept;
  logic       freed_first_used;
  logic [5:0] candidate_kept;
  logic [5:0] candidate_used;

  assign runner_up        = lowest_set(free_map & ~taken);
  assign freed_first_kept = freed_valid & ((freed_chunk < candidate) | (free_count == 7'd0));
  assign freed_first_used = freed_valid & ((freed_chunk < runner_up) | (free_count <= 7'd1));
  assign candidate_kept   = freed_first_kept ? freed_chunk : candidate;
  assign candidate_used   = freed_first_used ? freed_chunk : runner_up;

  // Select the next count and candidate through instantiated multiplexers, because
  // synthesis would otherwise fold the late allocate into the logic before them.
  logic [13:0] selected_kept;
  logic [13:0] selected_used;
  logic [13:0] selected;

  assign selected_kept = {flag_kept, count_kept, candidate_kept};
  assign selected_used = {flag_used, count_used, candidate_used};

  for (genvar bit_index = 0; bit_index < 14; bit_index++) begin : g_select
    sky130_fd_sc_hd__mux2_1 u_select (
      .A0 (selected_kept[bit_index]),
      .A1 (selected_used[bit_index]),
      .S  (allocate),
      .X  (selected[bit_index])
    );
  end

  // Update map, count and candidate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map   <= '1;
      flag       <= 1'b0;
      free_count <= 7'(CHUNKS);
      candidate  <= '0;
    end else begin
      // Check chunk ownership
      assert (!allocate || free_map[candidate]);
      assert (!freed_valid || !free_map[freed_chunk]);
      {flag, free_count, candidate} <= selected;
      if (allocate) begin
        free_map <= map_used;
      end else begin
        free_map <= map_kept;
      end
    end
  end

  assign alloc_chunk = candidate;

endmodule
