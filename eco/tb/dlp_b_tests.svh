// B-step test sequences of dlp_tb

  // Paced streams: RECTs ahead of the first window, RECTs of a window and those over which its delay is
  // measured, and the cycles from a window's first handshake to its strobe
  localparam int PRIMING      = 40;
  localparam int WINDOW       = 32;
  localparam int MEASURED     = 28;
  localparam int STROBE_AFTER = 8;

  // Offsets swept by the timed cases, in core edges after an access's key edge
  localparam int FILL_FIRST     = -48;
  localparam int FILL_LAST      = 16;
  localparam int STROBE_OFFSETS = 10;

  // Core edges, reg_clk edges and address handshakes
  longint core_edges = 0;
  realtime core_edge_time = 0.0;
  realtime core_step = 11.574;
  realtime reg_rise_time = 0.0;
  realtime reg_fall_time = 0.0;
  realtime reg_step = 40.0;
  longint address_edges[$];

  always @(posedge core_clk) begin
    if (core_edges > 0)
      core_step = $realtime - core_edge_time;
    core_edges++;
    core_edge_time = $realtime;
    if (m_axi_arvalid && m_axi_arready)
      address_edges.push_back(core_edges);
  end

  always @(posedge reg_clk) begin
    if (reg_rise_time > 0.0)
      reg_step = $realtime - reg_rise_time;
    reg_rise_time = $realtime;
  end

  always @(negedge reg_clk)
    reg_fall_time = $realtime;

  // Index of the first core edge after time t
  function automatic longint edge_after(realtime t);
    return core_edges + longint'($floor((t - core_edge_time) / core_step)) + 1;
  endfunction

  function automatic real core_phase(realtime t);
    real x;
    x = (t - core_edge_time) / core_step;
    return x - $floor(x);
  endfunction

  // Return at the falling core edge after rising edge number target
  task automatic wait_edge(longint target);
    if (core_edges >= target)
      fail($sformatf("core edge %0d has passed (now %0d)", target, core_edges));
    while (core_edges < target)
      @(negedge core_clk);
  endtask

  // Pick a falling reg_clk edge at least margin ns ahead at which to raise a register request, with the
  // rising edges that follow it at the same phases of the core clock at every launch picked. The phase
  // is taken from the middle of the widest range in which the core edges after each of the next six
  // rising edges keep their distances, so every access launched this way is taken by the core the same
  // number of edges after key, the first core edge after the first rising edge.
  task automatic pick_launch(realtime margin, output realtime launch, output longint key);
    real cuts[$];
    real low;
    real high;
    real width;
    low = 0.0;
    high = 0.0;
    for (int m = 0; m < 6; m++) begin
      real cut;
      cut = -m * reg_step / core_step;
      cuts.push_back(cut - $floor(cut));
    end
    cuts.push_back(1.0);
    cuts.sort();
    for (int i = 0; i + 1 < cuts.size(); i++)
      if (cuts[i + 1] - cuts[i] > high - low) begin
        low = cuts[i];
        high = cuts[i + 1];
      end
    width = high - low;
    launch = reg_fall_time;
    key = 0;
    for (int k = 0; k < 40; k++) begin
      real phase;
      launch += reg_step;
      if (launch < $realtime + margin)
        continue;
      phase = core_phase(launch + reg_step / 2.0);
      if (phase > low + 0.2 * width && phase < high - 0.2 * width) begin
        key = edge_after(launch + reg_step / 2.0);
        return;
      end
    end
    fail("no reg_clk edge at the chosen phase of the core clock");
  endtask

  // Raise a register request at the falling reg_clk edge at time launch
  task automatic access_at(realtime launch, bit is_write, bit [15:0] address, bit [31:0] data,
                           output bit [31:0] value, output bit done);
    #(launch - $realtime - 1.0);
    u_host.access(is_write, address, data, value, done);
  endtask

  // Wait for the m_axi_rdata handshake of a command word. Once a list has stopped short, later waits on it
  // return at once.
  bit stream_stopped = 0;

  task automatic wait_beat(bit [31:0] word);
    int waited;
    waited = 0;
    while (!u_memory.beat_cycle.exists(word[31:3]) && !stream_stopped) begin
      @(negedge core_clk);
      waited++;
      if (waited == 4000) begin
        fail($sformatf("no m_axi_rdata handshake of the command word at %h", word));
        stream_stopped = 1;
      end
    end
  endtask

  // Strobe rast_release while no frame can be read
  task automatic strobe_ignored(string what);
    bit taken;
    u_raster.release_frame(taken);
    if (taken)
      fail({what, ": a strobe with no frame to read was taken"});
  endtask

  // Strobe count times with no frame to read, each strobe sampled spacing edges after the one before
  // (spacing of 2 or more)
  task automatic strobes(int count, int spacing, string what);
    for (int k = 0; k < count; k++) begin
      if (k > 0)
        core_cycles(spacing - 2);
      strobe_ignored(what);
    end
  endtask

  // RECTs of one column over four rows, four windows each, which the lanes pace at four cycles a RECT once
  // the prefetch buffer and the queues have filled behind the first PRIMING. They take every column of
  // rows 0 to 3 and 4 to 7 by turns, so each tile gets one entry for every 40 RECTs.
  function automatic void paced_rects(ListWriter list, int windows, ref bit [31:0] rects[$]);
    for (int k = 0; k < PRIMING + windows * WINDOW; k++) begin
      int row;
      int column;
      row = 4 * (k % 2);
      column = (k / 2) % COLUMNS;
      rects.push_back(list.tiles(row, column, row + 3, column));
    end
  endfunction

  // List of depth nested CALLs, with the paced RECTs after the calls have returned or inside the deepest
  // level, or one RECT at the deepest level. Gives the CALL words, outermost first. The levels lie 256
  // bytes apart, so that no burst fetched ahead of a CALL reaches the next level's words.
  localparam int RECTS_NONE   = 0;
  localparam int RECTS_AFTER  = 1;
  localparam int RECTS_INSIDE = 2;

  function automatic bit [31:0] nested_list(int depth, int placing, int windows, ref bit [31:0] calls[$],
                                            ref bit [31:0] rects[$]);
    ListWriter list;
    bit [31:0] base;
    bit [31:0] levels;
    list = writer(8);
    base = list.address;
    levels = base + 32'h1000;
    stream_stopped = 0;
    calls.delete();
    rects.delete();
    if (depth > 0)
      calls.push_back(list.call(levels));
    if (placing == RECTS_AFTER || (placing == RECTS_INSIDE && depth == 0))
      paced_rects(list, windows, rects);
    void'(list.finish());
    for (int level = 1; level <= depth; level++) begin
      list.move(levels + 32'(256 * (level - 1)));
      if (level < depth)
        calls.push_back(list.call(levels + 32'(256 * level)));
      else if (placing == RECTS_INSIDE)
        paced_rects(list, windows, rects);
      else
        void'(list.tiles(level % ROWS, level, level % ROWS, level));
      void'(list.ret());
    end
    return base;
  endfunction

  function automatic bit [31:0] call_chain(int depth);
    bit [31:0] calls[$];
    bit [31:0] rects[$];
    return nested_list(depth, RECTS_NONE, 0, calls, rects);
  endfunction

  // Wait for a window's first handshake and STROBE_AFTER cycles more
  task automatic wait_window(bit [31:0] rects[$], int window);
    wait_beat(rects[PRIMING + window * WINDOW]);
    core_cycles(STROBE_AFTER);
  endtask

  // Cycles by which a window's last measured RECT came later than the lanes' pace gives
  function automatic int window_delay(bit [31:0] rects[$], int window);
    int first;
    longint measured;
    first = PRIMING + window * WINDOW;
    if (!u_memory.beat_cycle.exists(rects[first][31:3]) || !u_memory.beat_cycle.exists(rects[first + MEASURED][31:3]))
      return -1000;
    measured = u_memory.beat_cycle[rects[first + MEASURED][31:3]] - u_memory.beat_cycle[rects[first][31:3]];
    return int'(measured) - 4 * MEASURED;
  endfunction

  task automatic expect_delay(int delay, int want, string what);
    step($sformatf("%s: %0d cycles of delay, expected %0d", what, delay, want));
    if (delay != want)
      fail($sformatf("%s: the stream is %0d cycles late, expected %0d", what, delay, want));
  endtask

  // Run a list through the frame it closes, and release that frame unread
  task automatic run_and_release(bit [31:0] base, string what);
    run_list(base, what);
    read_frame(0, 0);
    wait_drained(what);
  endtask

  // Release the paced stream's frame unread and check the list memory
  task automatic finish_stream(string what);
    check_free(what);
    read_frame(0, 0);
    wait_drained(what);
    check_free({what, ", released"});
  endtask

  // Hold a frame whose only listed tiles have been read, so that its release leaves nothing to drain
  task automatic hold_read_frame(string what);
    ListWriter list;
    bit [31:0] held;
    list = writer(4);
    held = list.address;
    void'(list.tiles(2, 5, 3, 6));
    void'(list.finish());
    run_list(held, {what, ", held frame"});
    read_tiles('{tile_of(2, 5), tile_of(2, 6), tile_of(3, 5), tile_of(3, 6)});
  endtask

  // Paced stream of one window with SPARE at spare, whose strobe releases a held frame with nothing left to
  // drain while the appends wait on the stall. No LISTS_FULL may follow.
  task automatic release_trial(string what, bit [7:0] spare, output int delay);
    bit [31:0] calls[$];
    bit [31:0] rects[$];
    bit [31:0] base;
    write_register(REG_SPARE, 32'(spare));
    hold_read_frame(what);
    base = nested_list(0, RECTS_AFTER, 1, calls, rects);
    fork
      run_list(base, what, 1'b0);
      begin
        wait_window(rects, 0);
        release_frame(what);
      end
    join
    delay = window_delay(rects, 0);
    wait_drained(what);
    finish_stream(what);
  endtask

  // Stepping
  task automatic case_stepping();
    step("write of 80 to SPARE while idle reads back 00, which tells the B step from the A step");
    write_register(REG_SPARE, 32'h80);
    expect_register(REG_SPARE, 32'h00, "SPARE after a write of 80 while idle");
    write_register(REG_SPARE, 32'h7F);
    expect_register(REG_SPARE, 32'h7F, "SPARE after a write of 7f");
    write_register(REG_SPARE, 32'h00);
    check_registers("stepping");
  endtask

  // Stack flag set, kept and cleared
  task automatic case_flag();
    step("STACK_FULL set by a full stack, kept by other writes, starts, RETURNs and faults, cleared by writing one");
    write_register(REG_SPARE, 32'h5A);
    run_and_release(call_chain(7), "CALL depth 7");
    expect_register(REG_SPARE, 32'h5A, "SPARE after CALL depth 7");
    run_and_release(call_chain(8), "CALL depth 8");
    expect_register(REG_SPARE, 32'hDA, "SPARE after CALL depth 8, whose RETURNs empty the stack");
    run_and_release(call_chain(3), "CALL depth 3 with the flag set");
    expect_register(REG_SPARE, 32'hDA, "SPARE after a START and CALL depth 3");
    write_register(REG_SPARE, 32'h25);
    expect_register(REG_SPARE, 32'hA5, "SPARE after a write of 25 with the flag set");
    write_register(REG_SPARE, 32'hA5);
    expect_register(REG_SPARE, 32'h25, "SPARE after a write of a5 with the flag set");
    write_register(REG_SPARE, 32'hA4);
    expect_register(REG_SPARE, 32'h24, "SPARE after a write of a4 with the flag clear");
    run_list(call_chain(9), "ninth CALL");
    expect_register(REG_FAULT, 32'h1 << FAULT_OVERFLOW, "FAULT after the ninth CALL");
    expect_register(REG_SPARE, 32'hA4, "SPARE after the eighth CALL and the ninth's OVERFLOW");
    clear_faults();
    expect_register(REG_SPARE, 32'hA4, "SPARE after clearing OVERFLOW");
    write_register(REG_SPARE, 32'h80);
    check_registers("flag cleared");
  endtask

  // Run a list that fills the stack with its memory held after the seventh CALL's beat and let go before
  // core edge key + offset, where key is that of an access of SPARE or STATUS launched meanwhile. The
  // eighth CALL word then arrives, and the stack fills, a fixed number of edges after key + offset.
  // Gives the access's value, and SPARE once the list has stopped.
  task automatic fill_trial(bit is_write, bit [15:0] address, int offset, output bit [31:0] value,
                            output bit [31:0] spare_end);
    bit [31:0] calls[$];
    bit [31:0] rects[$];
    bit [31:0] base;
    realtime launch;
    longint key;
    bit done;

    write_register(REG_SPARE, 32'h54);
    base = nested_list(9, RECTS_NONE, 0, calls, rects);
    start_list(base);
    wait_beat(calls[6]);
    u_memory.r_gap_percent = 100;
    pick_launch((8 - FILL_FIRST) * core_step, launch, key);
    fork
      access_at(launch, is_write, address, 32'hAA, value, done);
      begin
        wait_edge(key + offset - 1);
        u_memory.r_gap_percent = 0;
      end
    join
    if (!done)
      fail("a timed access did not complete");
    wait_idle("stack filled by a held CALL");
    read_register(REG_SPARE, spare_end);
    clear_faults();
    write_register(REG_SPARE, 32'h80);
  endtask

  // Eighth CALL in the cycle of a write of one to bit 7
  task automatic case_collision();
    bit [31:0] value;
    bit [31:0] spare_end;
    int low;
    int high;
    int boundary;

    // Find the first offset at which a read of SPARE is taken before the flag is set, by halving the range
    step("write of one to bit 7 at the edge at which the eighth CALL sets STACK_FULL");
    low = FILL_FIRST;
    high = FILL_LAST;
    fill_trial(1'b0, REG_SPARE, low, value, spare_end);
    if (value[7:0] != 8'hD4) begin
      fail($sformatf("a read of SPARE at offset %0d, taken after the stack has filled, reads %h", low, value));
      return;
    end
    fill_trial(1'b0, REG_SPARE, high, value, spare_end);
    if (value[7:0] != 8'h54) begin
      fail($sformatf("a read of SPARE at offset %0d, taken before the stack fills, reads %h", high, value));
      return;
    end
    while (high - low > 1) begin
      int middle;
      middle = (low + high) / 2;
      fill_trial(1'b0, REG_SPARE, middle, value, spare_end);
      if (value[7:0] == 8'hD4)
        low = middle;
      else if (value[7:0] == 8'h54)
        high = middle;
      else begin
        fail($sformatf("a read of SPARE at offset %0d reads %h", middle, value));
        return;
      end
    end
    boundary = high;
    step($sformatf("reads of SPARE show STACK_FULL up to offset %0d", boundary - 1));

    // Check the read one edge later, and STATUS's depth on both sides
    fill_trial(1'b0, REG_SPARE, boundary + 1, value, spare_end);
    if (value[SPARE_STACK_FLAG])
      fail($sformatf("a read of SPARE at offset %0d shows STACK_FULL again", boundary + 1));
    fill_trial(1'b0, REG_STATUS, boundary - 1, value, spare_end);
    if (value[15:12] != 4'd8)
      fail($sformatf("STATUS at offset %0d shows depth %0d with STACK_FULL set", boundary - 1, value[15:12]));
    fill_trial(1'b0, REG_STATUS, boundary, value, spare_end);
    if (value[15:12] != 4'd7)
      fail($sformatf("STATUS at offset %0d shows depth %0d with STACK_FULL clear", boundary, value[15:12]));

    // Write aa one edge after the fill, at the fill's edge and one edge before it
    fill_trial(1'b1, REG_SPARE, boundary - 1, value, spare_end);
    if (spare_end[7:0] != 8'h2A)
      fail($sformatf("a write of aa taken after STACK_FULL was set leaves SPARE at %h, expected 2a", spare_end));
    fill_trial(1'b1, REG_SPARE, boundary, value, spare_end);
    step($sformatf("a write of aa at the edge at which the stack fills leaves SPARE at %h", spare_end));
    if (spare_end[7:0] != 8'hAA)
      fail($sformatf("a write of aa at the edge at which STACK_FULL is set leaves SPARE at %h, expected aa", spare_end));
    fill_trial(1'b1, REG_SPARE, boundary + 1, value, spare_end);
    if (spare_end[7:0] != 8'hAA)
      fail($sformatf("a write of aa taken before the stack fills leaves SPARE at %h, expected aa", spare_end));
    check_registers("after the collision trials");
  endtask

  // Release stall of single and close strobes, a window each in one stream
  task automatic case_stall();
    bit [31:0] calls[$];
    bit [31:0] rects[$];
    bit [31:0] base;
    bit first;
    bit second;
    string names[6] = '{"no strobe", "one strobe while appends wait and no frame is busy",
                        "one strobe with RELEASE_STALL clear", "strobes two cycles apart",
                        "strobes three cycles apart", "strobes on adjacent edges"};
    int want[6] = '{0, RELEASE_STALL_CYCLES, 0, RELEASE_STALL_CYCLES + 2, RELEASE_STALL_CYCLES + 3,
                    RELEASE_STALL_CYCLES + 1};

    step("release stall of three cycles with RELEASE_STALL set, none with it clear, and of close strobes");
    write_register(REG_SPARE, 32'h01);
    base = nested_list(0, RECTS_AFTER, 6, calls, rects);
    start_list(base);
    wait_window(rects, 1);
    strobes(1, 0, names[1]);
    write_register(REG_SPARE, 32'hFE);
    wait_window(rects, 2);
    strobes(1, 0, names[2]);
    write_register(REG_SPARE, 32'h81);
    wait_window(rects, 3);
    strobes(2, 2, names[3]);
    wait_window(rects, 4);
    strobes(2, 3, names[4]);
    wait_window(rects, 5);
    u_raster.release_twice(first, second);
    if (first || second)
      fail("strobes on adjacent edges with no frame to read were taken");
    check_list("release stalls");
    foreach (want[w])
      expect_delay(window_delay(rects, w), want[w], names[w]);
    $display("FIGURE release_stall_cycles %0d", window_delay(rects, 1));
    $display("FIGURE release_stall_cycles_clear %0d", window_delay(rects, 2));
    finish_stream("release stalls");
    write_register(REG_SPARE, 32'h00);
  endtask

  // Release stall while the released frame has nothing to drain. The strobe with no frame busy is in
  // case_stall.
  task automatic case_release();
    int delay;
    step("no LISTS_FULL after a release that leaves nothing to drain while an append waits");
    release_trial("RELEASE_STALL set, release of a frame with nothing left to drain", 8'h01, delay);
    expect_delay(delay, RELEASE_STALL_CYCLES, "release of a frame with nothing left to drain");
    release_trial("RELEASE_STALL clear, release of a frame with nothing left to drain", 8'h00, delay);
    expect_delay(delay, 0, "release with RELEASE_STALL clear");
    write_register(REG_SPARE, 32'h00);
    check_registers("release stall and LISTS_FULL");
  endtask

  // Paced stream with a window for each offset, in which a write of SPARE from old_spare to new_spare is
  // launched at key's phase and a strobe is sampled at core edge key + offset
  task automatic stall_writes(bit [7:0] old_spare, bit [7:0] new_spare, output int delay[STROBE_OFFSETS]);
    bit [31:0] calls[$];
    bit [31:0] rects[$];
    bit [31:0] base;
    bit [31:0] value;
    realtime launch;
    longint key;
    bit done;
    string what;
    what = $sformatf("writes of %h to SPARE beside strobes", new_spare);
    write_register(REG_SPARE, 32'(old_spare));
    base = nested_list(0, RECTS_AFTER, STROBE_OFFSETS, calls, rects);
    start_list(base);
    for (int offset = 0; offset < STROBE_OFFSETS; offset++) begin
      wait_window(rects, offset);
      pick_launch(4.0 * core_step, launch, key);
      fork
        access_at(launch, 1'b1, REG_SPARE, 32'(new_spare), value, done);
        begin
          wait_edge(key + offset - 2);
          strobe_ignored(what);
        end
      join
      if (!done)
        fail({what, ": a write did not complete"});
      mirror(REG_SPARE, 32'(new_spare));
      write_register(REG_SPARE, 32'(old_spare));
    end
    check_list(what);
    foreach (delay[offset])
      delay[offset] = window_delay(rects, offset);
    finish_stream(what);
  endtask

  // RELEASE_STALL written during a release stall. Each of the stall's three edges holds when the bit is set
  // at it, so a strobe stalls binning for the edges after a write that sets the bit and for those before a
  // write that clears it, three in all.
  task automatic case_stall_write(output int first_offset);
    int set_delay[STROBE_OFFSETS];
    int clear_delay[STROBE_OFFSETS];

    step("RELEASE_STALL set and cleared at each edge of a release stall");
    stall_writes(8'h00, 8'h01, set_delay);
    stall_writes(8'h01, 8'h00, clear_delay);
    first_offset = STROBE_OFFSETS;
    foreach (set_delay[offset]) begin
      step($sformatf("strobe at offset %0d: %0d cycles of stall after a write that sets RELEASE_STALL, %0d after one that clears it",
                     offset, set_delay[offset], clear_delay[offset]));
      if (set_delay[offset] + clear_delay[offset] != RELEASE_STALL_CYCLES)
        fail($sformatf("strobe at offset %0d: %0d stalled edges after a set and %0d before a clear, expected %0d in all",
                       offset, set_delay[offset], clear_delay[offset], RELEASE_STALL_CYCLES));
      if (offset > 0 && (set_delay[offset] < set_delay[offset - 1] || set_delay[offset] > set_delay[offset - 1] + 1))
        fail($sformatf("the stall goes from %0d to %0d cycles between offsets %0d and %0d",
                       set_delay[offset - 1], set_delay[offset], offset - 1, offset));
      if (set_delay[offset] > 0 && first_offset == STROBE_OFFSETS)
        first_offset = offset;
    end
    if (set_delay[0] != 0 || set_delay[STROBE_OFFSETS - 1] != RELEASE_STALL_CYCLES)
      fail($sformatf("the stall after a write that sets RELEASE_STALL does not rise from 0 to %0d cycles over offsets 0 to %0d",
                     RELEASE_STALL_CYCLES, STROBE_OFFSETS - 1));
    write_register(REG_SPARE, 32'h00);
    check_registers("RELEASE_STALL written during a stall");
  endtask

  // Release stall kept off STATUS.STALL and the fetch
  task automatic case_stall_hidden(int first_offset);
    bit [31:0] value;
    bit [31:0] rects[$];
    longint reference[$];
    longint strobed[$];
    bit [31:0] base;
    realtime launch;
    longint key;
    bit done;

    step("reads of STATUS around a release stall never show STALL");
    write_register(REG_SPARE, 32'h01);
    for (int offset = first_offset - 6; offset <= first_offset + 4; offset++) begin
      pick_launch(12.0 * core_step, launch, key);
      fork
        access_at(launch, 1'b0, REG_STATUS, 32'h0, value, done);
        begin
          wait_edge(key + offset - 2);
          strobe_ignored("STATUS around a release stall");
        end
      join
      if (!done || value[STATUS_STALL])
        fail($sformatf("STATUS with a strobe at offset %0d reads %h", offset, value));
    end

    // Compare the address handshakes of a fetch-bound stream with and without strobes
    step("strobes during a fetch-bound stream leave its address handshakes and beats where they were");
    memory_timing(6, 0, 0);
    for (int pass = 0; pass < 2; pass++) begin
      base = fetch_bound(rects);
      address_edges.delete();
      fork
        run_list(base, pass == 0 ? "fetch-bound stream" : "fetch-bound stream with strobes");
        if (pass == 1) begin
          wait_beat(rects[20]);
          for (int k = 0; k < 8; k++) begin
            core_cycles(9);
            strobe_ignored("fetch-bound stream");
          end
        end
      join
      for (int i = 1; i < address_edges.size(); i++)
        if (pass == 0)
          reference.push_back(address_edges[i] - address_edges[0]);
        else
          strobed.push_back(address_edges[i] - address_edges[0]);
      if (pass == 1)
        strobed.push_back(u_memory.beat_cycle[rects[$][31:3]] - u_memory.beat_cycle[rects[0][31:3]]);
      else
        reference.push_back(u_memory.beat_cycle[rects[$][31:3]] - u_memory.beat_cycle[rects[0][31:3]]);
      finish_stream("fetch-bound stream");
    end
    if (strobed != reference)
      fail($sformatf("strobes moved the fetch: %p against %p", strobed, reference));
    memory_timing(12, 0, 0);
    write_register(REG_SPARE, 32'h00);
  endtask

  // Stream of one-tile RECTs that the fetch paces at two cycles each
  function automatic bit [31:0] fetch_bound(ref bit [31:0] rects[$]);
    ListWriter list;
    bit [31:0] base;
    list = writer(4);
    base = list.address;
    stream_stopped = 0;
    rects.delete();
    for (int k = 0; k < 96; k++)
      rects.push_back(list.tiles(k % ROWS, 7 * k % COLUMNS, k % ROWS, 7 * k % COLUMNS));
    void'(list.finish());
    return base;
  endfunction

  // Register-port reset in mid-traffic with STACK_FULL set, and with STACK_FULL set during the reset
  task automatic register_reset_trial(bit set_before, output int delay);
    bit [31:0] calls[$];
    bit [31:0] rects[$];
    bit [31:0] base;
    bit [31:0] want;
    string what;
    what = set_before ? "register-port reset with STACK_FULL set" : "register-port reset while the stack fills";
    if (set_before) begin
      write_register(REG_SPARE, 32'h43);
      run_and_release(call_chain(8), {what, ", CALL depth 8 before it"});
      expect_register(REG_SPARE, 32'hC3, {what, ", SPARE before it"});
      base = nested_list(0, RECTS_AFTER, 1, calls, rects);
      want = 32'hC3;
    end else begin
      write_register(REG_SPARE, 32'h01);
      base = nested_list(8, RECTS_AFTER, 1, calls, rects);
      want = 32'h81;
    end
    start_list(base);
    fork
      begin
        wait_window(rects, 0);
        strobe_ignored(what);
      end
      begin
        if (set_before)
          wait_beat(rects[PRIMING / 2]);
        reg_rst_n = 1'b0;
        wait_beat(rects[PRIMING + MEASURED / 2]);
        @(posedge reg_clk);
        #19.0;
        reg_rst_n = 1'b1;
        expect_register(REG_SPARE, want, {what, ", SPARE read in the first cycle after it"});
      end
    join
    check_list(what);
    delay = window_delay(rects, 0);
    finish_stream(what);
  endtask

  // Write of SPARE raised at key's phase, with the register-port reset asserted hold ns after the raise
  task automatic reset_during_write(bit [31:0] data, realtime hold, output bit done, output bit [31:0] value);
    realtime launch;
    longint key;
    bit [31:0] unused;
    pick_launch(4.0 * core_step, launch, key);
    fork
      access_at(launch, 1'b1, REG_SPARE, data, unused, done);
      begin
        #(launch - $realtime + hold);
        reg_rst_n = 1'b0;
        u_host.drop(REG_THRESHOLD, 32'h0);
      end
    join
    repeat (3)
      @(posedge reg_clk);
    #19.0;
    reg_rst_n = 1'b1;
    read_register(REG_SPARE, value);
    block.spare = value[7:0];
  endtask

  task automatic case_register_reset();
    int delay;
    bit done;
    bit [31:0] value;
    realtime carried;

    step("register-port reset alone in mid-traffic with STACK_FULL set");
    register_reset_trial(1'b1, delay);
    expect_delay(delay, RELEASE_STALL_CYCLES, "strobe during the register-port reset");

    step("register-port reset while a CALL fills the stack");
    register_reset_trial(1'b0, delay);
    expect_delay(delay, RELEASE_STALL_CYCLES, "strobe during the register-port reset");

    // Find a reset that a write of 15 outlives without an acknowledge, then make it a write of 95
    step("register-port reset during a write of one to bit 7");
    carried = -1.0;
    for (int k = 0; k < 16 && carried < 0.0; k++) begin
      write_register(REG_SPARE, 32'hC3);
      reset_during_write(32'h15, 25.0 + 10.0 * k, done, value);
      if (value != 32'h43 && value != 32'h15)
        fail($sformatf("SPARE reads %h after a reset %0d ns into its write, expected 43 or 15", value, 25 + 10 * k));
      if (!done && value == 32'h15)
        carried = 25.0 + 10.0 * k;
    end
    if (carried < 0.0) begin
      fail("no write of SPARE was carried out across a register-port reset");
      return;
    end
    write_register(REG_SPARE, 32'h43);
    run_and_release(call_chain(8), "CALL depth 8 before a reset during a write");
    expect_register(REG_SPARE, 32'hC3, "SPARE before a reset during a write");
    reset_during_write(32'h95, carried + 20.0, done, value);
    step($sformatf("a write of 95 cut by a reset %.0f ns after it was raised leaves SPARE at %h", carried + 20.0, value));
    if (done || value != 32'h15)
      fail($sformatf("a write of 95 carried out across a register-port reset leaves SPARE at %h, expected 15", value));
    write_register(REG_SPARE, 32'h00);
    check_registers("after the register-port resets");
  endtask

  // Core reset in mid-traffic with STACK_FULL set, with a strobe during the reset
  task automatic case_core_reset();
    bit [31:0] calls[$];
    bit [31:0] rects[$];
    bit [31:0] base;
    bit taken;
    int accepted;

    step("core reset alone in mid-traffic with STACK_FULL and RELEASE_STALL set");
    write_register(REG_SPARE, 32'h43);
    run_list(call_chain(8), "CALL depth 8 before the core reset");
    expect_register(REG_SPARE, 32'hC3, "SPARE before the core reset");
    accepted = u_raster.accepted;
    base = nested_list(3, RECTS_INSIDE, 1, calls, rects);
    start_list(base);
    fork
      read_frame(TILES, 0);
      begin
        wait_beat(rects[PRIMING]);
        core_cycles(20);
        if (u_raster.accepted == accepted)
          fail("no tile was read before the core reset");
        @(negedge core_clk);
        core_rst_n = 1'b0;
        u_raster.release_frame(taken);
        if (taken)
          fail("a strobe was taken during the core reset");
        core_cycles(4);
        @(posedge reg_clk);
        #19.0;
        core_rst_n = 1'b1;
        block.reset();
        u_raster.clear();
        expect_register(REG_SPARE, 32'h00, "SPARE read in the first cycle after the core reset");
      end
    join
    check_registers("after the core reset");
    check_status("after the core reset", 1'b0);
    check_free("after the core reset");

    // Strobe with SPARE as the reset left it, then with RELEASE_STALL set again
    base = nested_list(0, RECTS_AFTER, 2, calls, rects);
    start_list(base);
    wait_window(rects, 0);
    strobe_ignored("strobe after the core reset");
    write_register(REG_SPARE, 32'h01);
    wait_window(rects, 1);
    strobe_ignored("strobe after RELEASE_STALL is set again");
    check_list("strobes after the core reset");
    expect_delay(window_delay(rects, 0), 0, "strobe after the core reset, RELEASE_STALL clear");
    expect_delay(window_delay(rects, 1), RELEASE_STALL_CYCLES, "strobe after the core reset, RELEASE_STALL set again");
    finish_stream("strobes after the core reset");
    write_register(REG_SPARE, 32'h00);
    check_registers("after the core reset");
  endtask

  // Addresses one bit away from a listed register, with every register away from zero
  task automatic case_aliases();
    bit [15:0] listed[12] = '{REG_CONTROL, REG_STATUS, REG_FAULT, REG_FAULT_PC, REG_LIST_BASE, REG_THRESHOLD,
                              REG_PRIMS, REG_APPENDS, REG_FRAMES, REG_FREE_LOW, REG_FREE_HIGH, REG_SPARE};
    bit [15:0] settings[7] = '{REG_FAULT, REG_LIST_BASE, REG_THRESHOLD, REG_PRIMS, REG_APPENDS, REG_FRAMES, REG_SPARE};
    ListWriter list;
    bit [31:0] base;
    int reads;
    int writes;
    int bursts;

    step("addresses one bit away from each register read zero and ignore writes");
    list = writer(4);
    base = list.address;
    void'(list.tiles(2, 3, 2, 3));
    void'(list.opcode(4'd9));
    run_list(base, "OPCODE fault before the alias reads");
    write_register(REG_LIST_BASE, 32'h1357_9BD8);
    write_register(REG_THRESHOLD, 32'd9);
    write_register(REG_PRIMS, 32'hA5A5_0001);
    write_register(REG_APPENDS, 32'h5A5A_0002);
    write_register(REG_FRAMES, 32'h0F0F_0003);
    write_register(REG_SPARE, 32'h3C);
    reads = 0;
    foreach (listed[i])
      for (int b = 2; b < 16; b++) begin
        bit [15:0] alias_address;
        alias_address = listed[i] ^ (16'h1 << b);
        if (access_of(alias_address) == ACCESS_NONE) begin
          expect_register(alias_address, 32'h0, $sformatf("unlisted address %h", alias_address));
          reads++;
        end
      end
    writes = 0;
    foreach (settings[i])
      for (int b = 2; b < 16; b++) begin
        bit [15:0] alias_address;
        alias_address = settings[i] ^ (16'h1 << b);
        if (access_of(alias_address) == ACCESS_NONE) begin
          write_register(alias_address, settings[i] == REG_FAULT ? 32'h1F : ~block.read(settings[i]) & 32'hFFFF_FFF8);
          writes++;
        end
      end
    check_registers("after the alias writes");
    step($sformatf("%0d unlisted addresses read, %0d written", reads, writes));

    // Ignore START while FAULT is not zero
    step("START while FAULT holds OPCODE fetches nothing");
    bursts = u_memory.bursts;
    write_register(REG_CONTROL, 32'h1);
    core_cycles(40);
    if (u_memory.bursts != bursts)
      fail($sformatf("a START while FAULT is not zero fetched %0d bursts", u_memory.bursts - bursts));
    check_status("START while FAULT is not zero", 1'b0, 1'b0);
    check_registers("START while FAULT is not zero");

    // Write START to every address one bit away from CONTROL, with a list ready at LIST_BASE
    step("START written one bit away from CONTROL fetches nothing");
    clear_faults();
    list = writer(4);
    base = list.address;
    void'(list.finish());
    write_register(REG_LIST_BASE, base);
    bursts = u_memory.bursts;
    for (int b = 2; b < 16; b++)
      if (access_of(REG_CONTROL ^ (16'h1 << b)) == ACCESS_NONE)
        write_register(REG_CONTROL ^ (16'h1 << b), 32'h1);
    core_cycles(40);
    if (u_memory.bursts != bursts)
      fail($sformatf("writes of START one bit away from CONTROL fetched %0d bursts", u_memory.bursts - bursts));
    check_status("START one bit away from CONTROL", 1'b0);
    check_registers("START one bit away from CONTROL");
    write_register(REG_THRESHOLD, 32'd8);
    write_register(REG_SPARE, 32'h00);
  endtask

  // Read held across a core reset, against the earliest acknowledge that the reset's hold-off allows. The
  // core acts from the third rising edge after the pin rises and takes no request for 15 cycles after it,
  // and the acknowledge then crosses a two-flop synchronizer, so reg_ack rises no earlier than the second
  // rising reg_clk edge after core edge 14 of the hold-off. The reset ends at a different phase of reg_clk
  // in each trial.
  task automatic case_settle();
    step("a read held across a core reset is acknowledged no earlier than its hold-off allows");
    for (int trial = 0; trial < 8; trial++) begin
      realtime released;
      realtime hold_end;
      realtime earliest;
      longint first_edge;
      int edges;
      bit [31:0] value;
      write_register(REG_THRESHOLD, 32'd20);
      @(negedge reg_clk);
      core_rst_n = 1'b0;
      u_host.raise(1'b0, REG_THRESHOLD, 32'h0);
      core_cycles(3 + trial % 3);
      #(1.3 * trial);
      core_rst_n = 1'b1;
      released = $realtime;
      block.reset();
      u_raster.clear();
      first_edge = edge_after(released) + 2;
      hold_end = core_edge_time + (first_edge + 14 - core_edges) * core_step;
      earliest = reg_rise_time + ($floor((hold_end - reg_rise_time) / reg_step) + 2.0) * reg_step;
      ack_time = -1.0;
      u_host.finish(edges, value);
      if (ack_time < earliest - 0.001)
        fail($sformatf("reg_ack rose %.3f ns after the core reset pin, before the hold-off allows at %.3f ns",
                       ack_time - released, earliest - released));
      if (value != 32'd8)
        fail($sformatf("THRESHOLD reads %h through a read held across a core reset, expected 8", value));
      if (trial == 0)
        step($sformatf("reg_ack rose %.3f ns after the core reset pin, the hold-off allows %.3f ns",
                       ack_time - released, earliest - released));
    end
    check_registers("after the reads held across core resets");
  endtask

  // B-step cases, or the one that +case= names
  task automatic test_b_step();
    string only;
    int first_offset;
    only = "";
    void'($value$plusargs("case=%s", only));
    memory_timing(12, 0, 0);
    raster_timing(100, 100);

    if (only == "" || only == "stepping")
      case_stepping();
    if (only == "" || only == "flag")
      case_flag();
    if (only == "" || only == "collision")
      case_collision();
    if (only == "" || only == "stall")
      case_stall();
    if (only == "" || only == "release")
      case_release();
    if (only == "" || only == "stall_write" || only == "stall_hidden")
      case_stall_write(first_offset);
    if (only == "" || only == "stall_hidden")
      case_stall_hidden(first_offset);
    if (only == "" || only == "register_reset")
      case_register_reset();
    if (only == "" || only == "core_reset")
      case_core_reset();
    if (only == "" || only == "settle")
      case_settle();
    if (only == "" || only == "aliases")
      case_aliases();
  endtask
