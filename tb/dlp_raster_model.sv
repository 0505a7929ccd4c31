// Rasterizer model
module dlp_raster_model
  import dlp_model_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        req_valid,
  input  logic        req_ready,
  output logic [7:0]  req_tile,
  input  logic        rsp_valid,
  output logic        rsp_ready,
  input  logic [31:0] rsp_data,
  input  logic        rsp_last,
  input  logic        rsp_empty,
  output logic        release_strobe,
  input  logic        slot_valid
);

  Random random;

  // Settings
  int ready_percent = 100;
  int check_percent = 100;

  // Closed frames in the order that they are read, and released frames that may still drain
  Frame frames[$];
  Frame draining[$];

  // Results
  int errors = 0;
  longint cycle = 0;
  int accepted = 0;
  int completed = 0;
  int releases = 0;
  int ignored_releases = 0;
  int resets = 0;
  int entries = 0;
  int empties = 0;
  int latency_checks = 0;
  int latency_worst = 0;
  longint accept_cycle = 0;
  longint release_cycle = -10;

  // Stream being received
  bit active = 0;
  bit started = 0;
  bit armed = 0;
  bit steady = 0;
  bit expect_empty = 0;
  int stream_tile = 0;
  int stream_index = 0;
  bit [31:0] expected[$];
  bit hold_ready = 0;
  bit held = 0;
  bit [31:0] held_data = 0;
  bit held_last = 0;
  bit held_empty = 0;
  bit fresh = 1;
  int reset_edges = 0;

  // Levels of rast_rsp_ready for the cycles after the next stream's first response
  bit ready_script[$];
  bit scripted = 0;

  initial begin
    req_valid = 1'b0;
    req_tile = 8'd0;
    rsp_ready = 1'b0;
    release_strobe = 1'b0;
  end

  function automatic void report(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t rasterizer: %s", $time, message);
  endfunction

  function automatic void clear();
    frames.delete();
    draining.delete();
    expected.delete();
    active = 0;
    started = 0;
    held = 0;
    hold_ready = 0;
    ready_script.delete();
    scripted = 0;
  endfunction

  // Response outputs stay zero from a reset to the first response
  function automatic void check_fresh();
    if (!fresh)
      return;
    if (rsp_valid)
      fresh = 0;
    else if (rsp_data != 32'h0 || rsp_last || rsp_empty)
      report($sformatf("response outputs %h/%b/%b not zero before the first response after reset",
                       rsp_data, rsp_last, rsp_empty));
  endfunction

  // Port rules that hold in every cycle
  function automatic void check_outputs();
    if (req_ready && !slot_valid)
      report("rast_req_ready high while rast_slot_valid is low");
    if (slot_valid && frames.size() == 0)
      report($sformatf("rast_slot_valid high with no closed frame left to read, %0d cycles after the last release strobe",
                       cycle - release_cycle));
    if (req_ready && active && !(rsp_valid && rsp_ready && rsp_last))
      report($sformatf("rast_req_ready high while tile %0d is being sent", stream_tile));
    if (cycle == release_cycle + 1 && req_ready)
      report("rast_req_ready high in the cycle after a release strobe");
    if (held && (!rsp_valid || rsp_data != held_data || rsp_last != held_last || rsp_empty != held_empty))
      report($sformatf("response of tile %0d changed while rast_rsp_ready was low: %h/%b/%b became %b %h/%b/%b",
                       stream_tile, held_data, held_last, held_empty, rsp_valid, rsp_data, rsp_last, rsp_empty));
    held = rsp_valid && !rsp_ready;
    held_data = rsp_data;
    held_last = rsp_last;
    held_empty = rsp_empty;
  endfunction

  function automatic void finish_stream();
    active = 0;
    completed++;
    ready_script.delete();
    scripted = 0;
  endfunction

  function automatic void take_response();
    if (rsp_valid && rsp_ready) begin
      if (!active) begin
        report($sformatf("response %h with no request", rsp_data));
        return;
      end
      if (!started) begin
        int latency;
        latency = int'(cycle - accept_cycle);
        started = 1;
        hold_ready = 0;
        scripted = ready_script.size() > 0;
        if (armed) begin
          latency_checks++;
          if (latency > latency_worst)
            latency_worst = latency;
          if (latency > 5)
            report($sformatf("first response of tile %0d came %0d cycles after the request", stream_tile, latency));
        end
      end
      if (expect_empty) begin
        if (!rsp_empty || !rsp_last || rsp_data != 32'h0)
          report($sformatf("tile %0d: expected an empty response, got data %h last %b empty %b",
                           stream_tile, rsp_data, rsp_last, rsp_empty));
        empties++;
        finish_stream();
      end else begin
        bit [31:0] want;
        want = expected.pop_front();
        if (rsp_empty || rsp_data != want)
          report($sformatf("tile %0d entry %0d: expected %h, got %h (empty %b)",
                           stream_tile, stream_index, want, rsp_data, rsp_empty));
        if (rsp_last != (expected.size() == 0))
          report($sformatf("tile %0d entry %0d: last is %b with %0d entries still expected",
                           stream_tile, stream_index, rsp_last, expected.size()));
        entries++;
        stream_index++;
        if (rsp_last || expected.size() == 0)
          finish_stream();
      end
    end else if (active && started && steady && rsp_ready) begin
      report($sformatf("tile %0d: no entry in a cycle while rast_rsp_ready stayed high", stream_tile));
      steady = 0;
    end
    if (active && !rsp_ready) begin
      steady = 0;
      if (!started)
        armed = 0;
    end
  endfunction

  function automatic void take_request();
    Frame frame;
    if (!(req_valid && req_ready))
      return;
    accepted++;
    accept_cycle = cycle;
    if (active)
      report($sformatf("request for tile %0d taken while tile %0d is being sent", req_tile, stream_tile));
    stream_tile = int'(req_tile);
    stream_index = 0;
    active = 1;
    started = 0;
    armed = rsp_ready;
    steady = rsp_ready;
    expected.delete();
    if (frames.size() == 0) begin
      report($sformatf("request for tile %0d taken with no closed frame", req_tile));
      expect_empty = 1;
      return;
    end
    frame = frames[0];
    frame.requested = 1;
    if (int'(req_tile) < TILES && !frame.served[req_tile]) begin
      for (int i = 0; i < frame.entries(int'(req_tile)); i++)
        expected.push_back(frame.entry(int'(req_tile), i));
      frame.served[req_tile] = 1;
    end
    expect_empty = expected.size() == 0;
  endfunction

  function automatic void take_release();
    if (!release_strobe)
      return;
    if (!slot_valid) begin
      ignored_releases++;
      return;
    end
    releases++;
    release_cycle = cycle;
    if (frames.size() > 0)
      draining.push_back(frames.pop_front());
  endfunction

  // Sample on the rising edge, since the bench drives on the falling edge
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges == 1)
        resets++;
      if (reset_edges >= 3 && (req_ready || rsp_valid || slot_valid))
        report($sformatf("rasterizer port active in reset: req_ready %b rsp_valid %b slot_valid %b",
                         req_ready, rsp_valid, slot_valid));
      fresh = 1;
      if (reset_edges >= 3)
        check_fresh();
      active = 0;
      started = 0;
      held = 0;
      hold_ready = 0;
      expected.delete();
    end else begin
      reset_edges = 0;
      check_fresh();
      check_outputs();
      take_response();
      take_request();
      take_release();
    end
  end

  // Back-pressure, held high from a checked request to its first response
  always @(negedge clk)
    if (scripted && ready_script.size() > 0)
      rsp_ready = ready_script.pop_front();
    else
      rsp_ready = hold_ready || random.chance(ready_percent);

  task automatic request(int tile);
    int previous;
    int reset_mark;
    previous = accepted;
    reset_mark = resets;
    hold_ready = random.chance(check_percent);
    @(negedge clk);
    req_valid = 1'b1;
    req_tile = 8'(tile);
    while (accepted == previous && resets == reset_mark)
      @(negedge clk);
    req_valid = 1'b0;
  endtask

  task automatic wait_stream();
    int reset_mark;
    reset_mark = resets;
    while (active && resets == reset_mark)
      @(negedge clk);
  endtask

  task automatic read_tile(int tile);
    request(tile);
    wait_stream();
  endtask

  task automatic release_frame(output bit taken);
    int previous;
    previous = releases;
    @(negedge clk);
    release_strobe = 1'b1;
    @(negedge clk);
    release_strobe = 1'b0;
    taken = releases != previous;
  endtask

  // Strobes on two consecutive edges
  task automatic release_twice(output bit first, output bit second);
    int previous;
    previous = releases;
    @(negedge clk);
    release_strobe = 1'b1;
    @(negedge clk);
    first = releases != previous;
    previous = releases;
    @(negedge clk);
    release_strobe = 1'b0;
    second = releases != previous;
  endtask

  // Strobe, then a request raised for the very next cycle
  task automatic release_then_request(int tile, output bit taken);
    int previous;
    int requests;
    int reset_mark;
    previous = releases;
    requests = accepted;
    reset_mark = resets;
    @(negedge clk);
    release_strobe = 1'b1;
    hold_ready = 1;
    @(negedge clk);
    release_strobe = 1'b0;
    req_valid = 1'b1;
    req_tile = 8'(tile);
    taken = releases != previous;
    while (accepted == requests && resets == reset_mark)
      @(negedge clk);
    req_valid = 1'b0;
    wait_stream();
  endtask

  // Request and strobe on one edge, same_edge false when the block did not take both there
  task automatic request_with_release(int tile, output bit same_edge);
    int previous;
    int releases_before;
    int reset_mark;
    previous = accepted;
    releases_before = releases;
    reset_mark = resets;
    hold_ready = 1;
    do
      @(negedge clk);
    while (!(req_ready && slot_valid) && resets == reset_mark);
    req_valid = 1'b1;
    req_tile = 8'(tile);
    release_strobe = 1'b1;
    @(negedge clk);
    release_strobe = 1'b0;
    same_edge = accepted == previous + 1 && releases == releases_before + 1;
    while (accepted == previous && resets == reset_mark)
      @(negedge clk);
    req_valid = 1'b0;
    wait_stream();
  endtask

endmodule
