// Test sequences of dlp_tb

  // Random primitives and lists
  function automatic int clamp(int value, int low, int high);
    return value < low ? low : value > high ? high : value;
  endfunction

  function automatic int random_size();
    int pick;
    pick = random.range(0, 9);
    return pick < 3 ? 320 : pick < 6 ? 1600 : pick < 9 ? 6400 : 24000;
  endfunction

  // Point on the grid of half tiles, where edges pass exactly through tile corners
  function automatic int grid(int low, int high);
    return 512 * random.range(low, high);
  endfunction

  function automatic bit [31:0] random_triangle(ListWriter list);
    int size;
    int x;
    int y;
    int dx;
    int dy;
    if (random.chance(20))
      return list.triangle(grid(-2, 42), grid(-2, 17), grid(-2, 42), grid(-2, 17), grid(-2, 42), grid(-2, 17));
    size = random_size();
    x = random.range(-3200, 23680);
    y = random.range(-3200, 10880);
    dx = random.range(-size, size);
    dy = random.range(-size, size);
    if (random.chance(5))
      return list.triangle(x, y, clamp(x + dx, -32768, 32767), clamp(y + dy, -32768, 32767),
                           clamp(x + 2 * dx, -32768, 32767), clamp(y + 2 * dy, -32768, 32767));
    return list.triangle(x, y, clamp(x + dx, -32768, 32767), clamp(y + dy, -32768, 32767),
                         clamp(x + random.range(-size, size), -32768, 32767),
                         clamp(y + random.range(-size, size), -32768, 32767));
  endfunction

  function automatic bit [31:0] random_rect(ListWriter list);
    int size;
    int x;
    int y;
    size = random_size();
    x = random.range(-3200, 23680);
    y = random.range(-3200, 10880);
    return list.rect(x, y, clamp(x + random.range(-size, size), -32768, 32767),
                     clamp(y + random.range(-size, size), -32768, 32767));
  endfunction

  function automatic bit [31:0] random_state(ListWriter list);
    int x0;
    int y0;
    x0 = random.range(0, 1400);
    y0 = random.range(0, 511);
    if (random.chance(25))
      return list.state(0, 0, PANEL_WIDTH - 1, PANEL_HEIGHT - 1);
    if (random.chance(10))
      return list.state(x0, y0, 2047, 511);
    if (random.chance(20))
      return list.state(64 * random.range(0, 19) + random.range(-1, 1) + 1, 64 * random.range(0, 7) + random.range(-1, 1) + 1,
                        64 * random.range(0, 20) + random.range(-1, 1), 64 * random.range(0, 8) + random.range(-1, 1));
    return list.state(x0, y0, clamp(x0 + random.range(-50, 1400), 0, 2047), clamp(y0 + random.range(-30, 500), 0, 511));
  endfunction

  // Words that are fetched but must never be decoded, some with error responses
  function automatic void junk_words(ListWriter list, int count);
    repeat (count) begin
      bit [31:0] at;
      at = list.put({random.next(), random.next()});
      if (random.chance(30))
        memory.set_response(at, random.chance(50) ? RESP_SLVERR : RESP_DECERR);
    end
  endfunction

  function automatic void random_primitive(ListWriter list);
    if (random.chance(55))
      void'(random_triangle(list));
    else
      void'(random_rect(list));
  endfunction

  // Fault kinds of a random list
  localparam int NO_FAULT = 0;
  localparam int BAD_OPCODE = 1;
  localparam int UNDERFLOW = 2;
  localparam int AXI_ERROR = 3;

  function automatic bit [31:0] random_list(int commands, int fault_kind);
    ListWriter list;
    ListWriter subroutine;
    bit [31:0] base;
    bit [31:0] entry[3];
    int fault_at;
    list = writer(8);
    subroutine = new(memory, random, list.address + 32'h1000);
    base = list.address;
    fault_at = random.range(0, commands);

    // Subroutines, the first two of which may call the next
    for (int k = 2; k >= 0; k--) begin
      entry[k] = subroutine.address;
      repeat (random.range(1, 3))
        random_primitive(subroutine);
      if (k < 2 && random.chance(40))
        void'(subroutine.call(entry[k + 1]));
      if (random.chance(30))
        void'(random_state(subroutine));
      void'(subroutine.ret());
      junk_words(subroutine, random.range(0, 3));
    end

    for (int i = 0; i <= commands; i++) begin
      int pick;
      pick = random.range(0, 99);
      if (i == fault_at)
        case (fault_kind)
          BAD_OPCODE: void'(list.opcode(random.chance(20) ? 4'd0 : 4'(random.range(8, 15))));
          UNDERFLOW:  void'(list.ret());
          AXI_ERROR:  memory.set_response(random_state(list), random.chance(50) ? RESP_SLVERR : RESP_DECERR);
          default: ;
        endcase
      if (i == commands)
        break;
      if (pick < 40)
        void'(random_triangle(list));
      else if (pick < 65)
        void'(random_rect(list));
      else if (pick < 80)
        void'(random_state(list));
      else if (pick < 90)
        void'(list.call(entry[random.range(0, 2)]));
      else begin
        int gap;
        gap = random.range(0, 9);
        void'(list.jump(list.address + 32'(8 * (gap + 1))));
        junk_words(list, gap);
      end
    end
    void'(list.finish());
    junk_words(list, random.range(0, 8));
    return base;
  endfunction

  // Whether a list would bin without a stall, given the frames still held
  function automatic bit fits(bit [31:0] base);
    Block probe;
    int held[BANKS];
    bit frames_held;
    Frame closed;
    outcome_t result;
    probe = block.copy();
    held_usage(held, frames_held);
    probe.list_base = base;
    probe.fault = 0;
    probe.busy = 0;
    result = probe.start(held, 1'b1, closed);
    return !result.stalled;
  endfunction

  function automatic bit [31:0] safe_list(int commands, int fault_kind);
    repeat (8) begin
      bit [31:0] base;
      base = random_list(commands, fault_kind);
      if (fits(base))
        return base;
      commands = commands / 2;
    end
    return random_list(0, NO_FAULT);
  endfunction

  // Cycles per item between the first beats of two command words
  function automatic real beat_rate(bit [31:0] first, bit [31:0] last, int items);
    longint from;
    longint to;
    from = u_memory.beat_cycle.exists(first[31:3]) ? u_memory.beat_cycle[first[31:3]] : 0;
    to = u_memory.beat_cycle.exists(last[31:3]) ? u_memory.beat_cycle[last[31:3]] : 0;
    return real'(to - from) / real'(items);
  endfunction

  function automatic Frame newest_frame();
    return u_raster.frames.size() > 0 ? u_raster.frames[$] : null;
  endfunction

  // Triangle whose edge from vertex 0 to vertex 1 gives exactly value at the tested corner of tile
  // (8 + lane, row). Vertex 0 lies in column 7, so the window starts there and the lane tests that
  // tile after wrapping. The edge is nearly level and the tile lies inside the other two edges.
  function automatic bit [31:0] wrapped_edge_triangle(ListWriter list, int lane, int value, int rotation,
                                                       bit reversed);
    int x[3];
    int y[3];
    int order[3];
    int corner_x;
    int corner_y;
    int rise;
    corner_x = 1024 * (lane + 9);
    corner_y = 1024 * (lane % 6 + 1);
    rise = 2 + (lane + value + 2) % 2;
    x[0] = 7 * 1024 + 300 + 37 * lane;
    y[0] = corner_y + 1;
    x[1] = corner_x + (corner_x - x[0]) * (rise - 1) - value;
    y[1] = y[0] - rise;
    x[2] = (x[0] + x[1]) / 2;
    y[2] = corner_y + 4096;
    for (int i = 0; i < 3; i++)
      order[i] = reversed ? (rotation + 3 - i) % 3 : (rotation + i) % 3;
    return list.triangle(x[order[0]], y[order[0]], x[order[1]], y[order[1]], x[order[2]], y[order[2]]);
  endfunction

  // Sustained workload, giving the throughput figures and the activity for power
  task automatic test_workload();
    bit [31:0] triangles[$];
    bit [31:0] units_a[$];
    bit [31:0] units_b[$];
    bit [31:0] base_triangles;
    bit [31:0] base_a;
    bit [31:0] base_mixed;
    bit [31:0] base_b;
    Frame frame;
    real triangle_cycles;
    real appends_per_cycle;
    longint phase_cycles = 0;
    int phase_appends = 0;
    longint started;
    started = cycle;

    memory_timing(12, 0, 0);
    raster_timing(85, 50);
    base_triangles = triangle_stream(256, triangles);
    base_a = append_phase(0, 0, 30, units_a);
    base_b = append_phase(4, 8, 30, units_b);

    step("256 small TRIANGLEs at read latency 12");
    run_list(base_triangles, "triangle stream");
    triangle_cycles = beat_rate(triangles[16], triangles[240], 224);
    step($sformatf("%.3f cycles per triangle", triangle_cycles));
    read_frame(TILES, 4);

    step("30 units of two RECTs and a TRIANGLE over four rows of eight tiles, tiles at random fill levels");
    run_list(base_a, "append phase A");
    frame = newest_frame();
    phase_appends += frame.entries_between(units_a[8], units_a[29]);
    phase_cycles += u_memory.beat_cycle[units_a[29][31:3]] - u_memory.beat_cycle[units_a[8][31:3]];
    check_free("append phase A");

    step("reading frame A while a mixed frame bins");
    base_mixed = random_list(50, NO_FAULT);
    fork
      begin
        read_frame(TILES, 2);
        read_frame(TILES, 2);
      end
      run_list(base_mixed, "mixed frame", 0);
    join
    wait_drained("mixed frame");

    step("append phase B, rows 4 to 7 of columns 8 to 15");
    run_list(base_b, "append phase B");
    frame = newest_frame();
    phase_appends += frame.entries_between(units_b[8], units_b[29]);
    phase_cycles += u_memory.beat_cycle[units_b[29][31:3]] - u_memory.beat_cycle[units_b[8][31:3]];
    read_frame(120, 3);
    wait_drained("append phase B");
    check_free("workload end");
    check_registers("workload end");

    appends_per_cycle = real'(phase_appends) / real'(phase_cycles);
    step($sformatf("%0d appends in %0d cycles", phase_appends, phase_cycles));
    $display("FIGURE triangle_cycles %.3f", triangle_cycles);
    $display("FIGURE appends_per_cycle %.3f", appends_per_cycle);
    $display("FIGURE cycles %0d", cycle - started);
    if (triangle_cycles > 4.0)
      fail($sformatf("%.3f cycles per triangle at read latency 12, over 4.0", triangle_cycles));

    // Expect every lane busy in every measured cycle
    if (longint'(phase_appends) != LANES * phase_cycles)
      fail($sformatf("%0d appends in %0d cycles, expected %0d a cycle", phase_appends, phase_cycles, LANES));
  endtask

  // Every command, the return stack, START while busy or faulted, and the rate at other latencies
  task automatic test_commands();
    ListWriter list;
    bit [31:0] base;
    bit [31:0] at;
    bit [31:0] target;
    bit [31:0] entry[9];
    bit [31:0] triangles[$];
    real cycles_per_triangle;

    memory_timing(12, 0, 0);
    raster_timing(100, 100);

    step("every opcode, with random bits in every ignored field");
    list = writer(4);
    base = list.address;
    void'(list.state(100, 50, 900, 400));
    void'(list.triangle(200 * 16, 100 * 16, 500 * 16, 150 * 16, 300 * 16, 400 * 16));
    void'(list.triangle(50 * 16, 460 * 16, 640 * 16, -100 * 16, 1250 * 16, 470 * 16));
    void'(list.rect(800 * 16, 300 * 16, 300 * 16, 120 * 16));
    void'(list.triangle(100 * 16, 100 * 16, 200 * 16, 200 * 16, 300 * 16, 300 * 16));
    void'(list.rect(-500 * 16, -300 * 16, -10 * 16, -5 * 16));
    void'(list.state(0, 0, PANEL_WIDTH - 1, PANEL_HEIGHT - 1));
    void'(list.triangle(-300 * 16, -200 * 16, 400 * 16, -100 * 16, -100 * 16, 300 * 16));
    void'(list.triangle(2000 * 16, 2000 * 16, -2000 * 16, 1000 * 16, 1279 * 16 + 15, -2048 * 16));
    void'(list.rect(-160, 1600, -1, 3200));
    void'(list.triangle(1600, -15, 32000, -1, 14400, -8));
    void'(list.rect(-15, -15, 0, 0));
    void'(list.rect(20479, 7679, 20480, 7680));
    void'(list.triangle(0, 0, 2048, 0, 0, 2048));
    void'(list.triangle(4096, 2048, 4096, 6144, 8192, 2048));
    void'(list.triangle(10240, 1024, 14336, 5120, 14336, 1024));
    void'(list.triangle(16384, 7168, 18432, 3072, 20480, 7168));
    void'(list.triangle(3072, 5120, 1024, 7168, 5120, 7168));
    void'(list.call(base + 2048));
    void'(list.jump(base + 1024));
    junk_words(list, 6);
    list.move(base + 1024);
    void'(list.state(700, 300, 600, 200));
    void'(list.rect(0, 0, 1279 * 16, 479 * 16));
    void'(list.state(1000, 0, 2047, 511));
    void'(list.rect(0, 0, 2047 * 16, 2047 * 16));
    void'(list.state(0, 0, PANEL_WIDTH - 1, PANEL_HEIGHT - 1));
    void'(list.rect(1279 * 16 + 15, 479 * 16 + 15, 1279 * 16, 479 * 16));
    void'(list.rect(1280 * 16, 480 * 16, 1300 * 16, 500 * 16));
    void'(list.finish());
    list.move(base + 2048);
    void'(list.rect(640 * 16, 240 * 16, 640 * 16, 240 * 16));
    void'(list.triangle(10 * 16, 470 * 16, 1270 * 16, 470 * 16, 640 * 16, 479 * 16 + 15));
    void'(list.ret());
    run_list(base, "every opcode");
    check_free("every opcode");
    read_frame(TILES, 6);
    wait_drained("every opcode");

    step("CALL depth 8, returning through every level");
    list = writer(8);
    base = list.address;
    for (int k = 0; k < 8; k++)
      entry[k] = base + 32'(512 * (k + 1));
    void'(list.call(entry[0]));
    void'(list.tiles(7, 19, 7, 19));
    void'(list.finish());
    for (int k = 0; k < 8; k++) begin
      list.move(entry[k]);
      void'(list.tiles(k, k, k, k));
      if (k < 7)
        void'(list.call(entry[k + 1]));
      void'(list.tiles(k, k + 10, k, k + 10));
      void'(list.ret());
    end
    run_list(base, "CALL depth 8");

    step("END at a return-stack depth of 8");
    list.move(entry[7] + 16);
    void'(list.finish());
    run_list(base, "END at depth 8");
    read_frame(TILES, 0);
    read_frame(TILES, 0);
    wait_drained("CALL depth 8");

    step("a ninth CALL latches OVERFLOW");
    list = writer(8);
    base = list.address;
    for (int k = 0; k < 9; k++)
      entry[k] = base + 32'(512 * (k + 1));
    void'(list.call(entry[0]));
    void'(list.finish());
    for (int k = 0; k < 9; k++) begin
      list.move(entry[k]);
      void'(list.tiles(1, k, 1, k));
      if (k < 8)
        void'(list.call(entry[k + 1]));
      void'(list.tiles(2, k, 2, k));
      void'(list.ret());
    end
    run_list(base, "ninth CALL");
    if (last.faults != 5'(1 << FAULT_OVERFLOW) || last.depth != 8)
      fail("the model does not expect OVERFLOW at depth 8");
    clear_faults();
    list = writer(4);
    base = list.address;
    void'(list.tiles(3, 3, 4, 12));
    void'(list.finish());
    run_list(base, "list after OVERFLOW");

    step("RETURN on an empty stack latches UNDERFLOW");
    list = writer(4);
    base = list.address;
    void'(list.tiles(5, 5, 5, 5));
    void'(list.call(base + 512));
    void'(list.tiles(5, 6, 5, 6));
    at = list.ret();
    void'(list.tiles(5, 7, 5, 7));
    list.move(base + 512);
    void'(list.tiles(6, 6, 6, 6));
    void'(list.ret());
    run_list(base, "RETURN on an empty stack");
    if (last.faults != 5'(1 << FAULT_UNDERFLOW) || last.fault_pc != at)
      fail("the model does not expect UNDERFLOW");
    clear_faults();

    step("unknown opcodes 0 and 8 to 15");
    for (int i = 0; i < 9; i++) begin
      bit [3:0] opcode;
      opcode = i == 0 ? 4'd0 : 4'(7 + i);
      list = writer(4);
      base = list.address;
      void'(list.tiles(i % ROWS, 2 * i, i % ROWS, 2 * i));
      void'(list.opcode(opcode));
      void'(list.tiles(0, 0, 7, 19));
      run_list(base, $sformatf("opcode %0d", opcode));
      if (last.faults != 5'(1 << FAULT_OPCODE))
        fail("the model does not expect OPCODE");
      clear_faults();
    end
    list = writer(4);
    base = list.address;
    void'(list.finish());
    run_list(base, "END after the opcode faults");
    read_frame(TILES, 0);
    read_frame(TILES, 0);
    wait_drained("opcode faults");

    step("START while busy and while FAULT is set is ignored");
    memory_timing(30, 0, 0);
    list = writer(4);
    base = list.address;
    for (int k = 0; k < 80; k++)
      void'(list.tiles(k % ROWS, k % COLUMNS, k % ROWS, k % COLUMNS));
    void'(list.finish());
    start_list(base);
    check_status("during a long list", 1'b1, 1'b0, 1'b0);
    write_register(REG_CONTROL, 32'h1);
    if (last.taken)
      fail("the model took a START while busy");
    check_list("START while busy");
    list = writer(4);
    target = list.address;
    void'(list.tiles(0, 0, 0, 0));
    void'(list.opcode(4'd9));
    run_list(target, "fault before an ignored START");
    write_register(REG_LIST_BASE, base);
    write_register(REG_CONTROL, 32'h1);
    core_cycles(200);
    check_status("START while FAULT is set", 1'b0, 1'b0, 1'b1);
    check_registers("START while FAULT is set");
    clear_faults();
    list = writer(4);
    base = list.address;
    void'(list.finish());
    run_list(base, "END after the ignored START");
    read_frame(TILES, 0);
    read_frame(TILES, 0);
    wait_drained("START while busy");

    step("JUMP, CALL and RETURN with bursts in flight");
    for (int pass = 0; pass < 3; pass++) begin
      memory_timing(pass == 0 ? 12 : pass == 1 ? 3 : 20, pass == 1 ? 40 : 0, pass == 2 ? 30 : 0);
      list = writer(16);
      base = list.address;
      void'(list.tiles(pass, 1, pass, 2));
      void'(list.tiles(pass, 3, pass, 3));
      void'(list.jump(base + 32'h0418));
      junk_words(list, 29);
      list.move(base + 32'h0418);
      void'(list.tiles(pass + 1, 4, pass + 1, 9));
      void'(list.call(base + 32'h0830));
      void'(list.tiles(pass + 2, 0, pass + 3, 19));
      void'(list.state(0, 0, 700, 479));
      void'(list.jump(base + 32'h0C00));
      junk_words(list, 30);
      list.move(base + 32'h0830);
      void'(list.tiles(pass + 4, 10, pass + 4, 18));
      void'(list.ret());
      junk_words(list, 31);
      list.move(base + 32'h0C00);
      void'(list.triangle(0, 0, 1279 * 16, 100 * 16, 300 * 16, 479 * 16));
      void'(list.finish());
      junk_words(list, 24);
      run_list(base, $sformatf("redirects with bursts in flight, pass %0d", pass));
      read_frame(TILES, 0);
      wait_drained("redirects");
    end
    memory_timing(12, 0, 0);

    step("a list across a 4 KB boundary");
    base = area(8) + 32'h0FD8;
    list = new(memory, random, base);
    void'(list.tiles(0, 0, 0, 0));
    void'(list.small_triangle(25));
    void'(list.small_triangle(26));
    void'(list.rect(100 * 16, 100 * 16, 200 * 16, 200 * 16));
    repeat (10)
      void'(list.small_triangle(random.range(0, TILES - 1)));
    void'(list.finish());
    run_list(base, "4 KB boundary");
    check_free("4 KB boundary");
    read_frame(TILES, 0);
    wait_drained("4 KB boundary");

    step("TRIANGLEs with vertices within 3/16 pixel of tile corners");
    list = writer(4);
    base = list.address;
    repeat (60) begin
      int corner_x[3];
      int corner_y[3];
      for (int i = 0; i < 3; i++) begin
        corner_x[i] = 1024 * random.range(-1, 21) + random.range(-3, 3);
        corner_y[i] = 1024 * random.range(-1, 8) + random.range(-3, 3);
      end
      void'(list.triangle(corner_x[0], corner_y[0], corner_x[1], corner_y[1], corner_x[2], corner_y[2]));
    end
    void'(list.finish());
    run_list(base, "TRIANGLEs near tile corners");
    read_frame(TILES, 0);
    wait_drained("TRIANGLEs near tile corners");

    step("TRIANGLEs whose edge value is -1, then 0, at the tested corner of each lane's wrapped column");
    for (int value = -1; value <= 0; value++) begin
      list = writer(4);
      base = list.address;
      for (int lane = 0; lane < LANES - 1; lane++)
        for (int rotation = 0; rotation < 3; rotation++)
          for (int reversed = 0; reversed < 2; reversed++)
            void'(wrapped_edge_triangle(list, lane, value, rotation, 1'(reversed)));
      void'(list.finish());
      run_list(base, $sformatf("edge value %0d at wrapped columns", value));
      check_free("edge values at wrapped columns");
      read_frame(TILES, 0);
      wait_drained("edge values at wrapped columns");
    end

    // Every entry then has bit 31 set, in every lane, and the return stack holds an address above it. The
    // RECTs at AAAA_AAA8 and 5555_5550 give every tile an entry with each address bit set and one with it clear.
    step("a list above 0x8000_0000, with a CALL below it and a RETURN back");
    list = writer(4);
    target = list.address;
    void'(list.tiles(3, 2, 5, 17));
    void'(list.ret());
    base = 32'hC000_4A08;
    list = new(memory, random, base);
    void'(list.tiles(0, 0, 7, 19));
    void'(list.call(target));
    void'(list.small_triangle(random.range(0, TILES - 1)));
    void'(list.jump(32'h8000_0040));
    list.move(32'h8000_0040);
    void'(list.rect(-100, -100, 20479, 7679));
    void'(list.jump(32'hAAAA_AAA8));
    list.move(32'hAAAA_AAA8);
    void'(list.tiles(0, 0, 7, 19));
    void'(list.jump(32'h5555_5550));
    list.move(32'h5555_5550);
    void'(list.tiles(0, 0, 7, 19));
    void'(list.finish());
    run_list(base, "list above 0x8000_0000");
    check_free("list above 0x8000_0000");
    read_frame(TILES, 0);
    wait_drained("list above 0x8000_0000");

    step("rate at read latency 16");
    memory_timing(16, 0, 0);
    base = triangle_stream(160, triangles);
    run_list(base, "triangle stream at latency 16");
    cycles_per_triangle = beat_rate(triangles[16], triangles[144], 128);
    $display("FIGURE triangle_cycles_latency16 %.3f", cycles_per_triangle);
    if (cycles_per_triangle <= 4.0)
      fail($sformatf("%.3f cycles per triangle at read latency 16; the rate should fall below one per 4 cycles",
                     cycles_per_triangle));
    read_frame(TILES, 0);
    wait_drained("latency 16");

    step("rate at read latency 2");
    memory_timing(2, 0, 0);
    base = triangle_stream(160, triangles);
    run_list(base, "triangle stream at latency 2");
    cycles_per_triangle = beat_rate(triangles[16], triangles[144], 128);
    $display("FIGURE triangle_cycles_latency2 %.3f", cycles_per_triangle);
    if (cycles_per_triangle > 4.0)
      fail($sformatf("%.3f cycles per triangle at read latency 2, over 4.0", cycles_per_triangle));
    read_frame(TILES, 0);
    wait_drained("latency 2");
    check_free("commands end");
  endtask

  // AXI errors on executed and on discarded words
  task automatic test_faults();
    ListWriter list;
    bit [31:0] base;
    bit [31:0] at;
    int outcome;
    int outcomes[3] = '{0, 0, 0};

    memory_timing(12, 0, 0);
    raster_timing(100, 100);

    step("SLVERR on an executed STATE word");
    list = writer(4);
    base = list.address;
    void'(list.tiles(0, 0, 1, 1));
    void'(list.small_triangle(44));
    at = list.state(0, 0, 300, 300);
    memory.set_response(at, RESP_SLVERR);
    void'(list.tiles(2, 2, 3, 3));
    void'(list.finish());
    run_list(base, "SLVERR on an executed word");
    if (last.faults != 5'(1 << FAULT_AXI) || last.fault_pc != at)
      fail("the model does not expect the AXI fault");
    clear_faults();

    step("DECERR on the target of a JUMP");
    list = writer(4);
    base = list.address;
    void'(list.tiles(4, 4, 4, 4));
    void'(list.jump(base + 32'h0128));
    list.move(base + 32'h0128);
    at = list.tiles(5, 5, 5, 5);
    memory.set_response(at, RESP_DECERR);
    void'(list.finish());
    run_list(base, "DECERR on a JUMP target");
    clear_faults();

    step("SLVERR on the word after a CALL, decoded on return");
    list = writer(4);
    base = list.address;
    void'(list.call(base + 32'h0200));
    at = list.tiles(6, 6, 6, 6);
    memory.set_response(at, RESP_SLVERR);
    void'(list.finish());
    list.move(base + 32'h0200);
    void'(list.tiles(6, 7, 6, 7));
    void'(list.ret());
    run_list(base, "error on the return address");
    clear_faults();
    list = writer(4);
    base = list.address;
    void'(list.finish());
    run_list(base, "END after the AXI faults");
    read_frame(TILES, 0);
    wait_drained("AXI faults");

    step("errors on words prefetched after JUMP, CALL, RETURN and END, never decoded");
    for (int pass = 0; pass < 2; pass++) begin
      memory_timing(pass == 0 ? 12 : 5, pass == 0 ? 0 : 30, pass == 0 ? 0 : 20);
      list = writer(16);
      base = list.address;
      void'(list.tiles(0, 0, 0, 0));
      void'(list.jump(base + 32'h0400));
      for (int k = 0; k < 22; k++)
        memory.set_response(list.put({OP_RECT, 60'h0}), k % 2 == 0 ? RESP_SLVERR : RESP_DECERR);
      list.move(base + 32'h0400);
      void'(list.call(base + 32'h0800));
      void'(list.tiles(1, 1, 1, 1));
      void'(list.finish());
      for (int k = 0; k < 20; k++)
        memory.set_response(list.put({OP_STATE, 60'h0}), RESP_SLVERR);
      list.move(base + 32'h0800);
      void'(list.tiles(2, 2, 2, 2));
      void'(list.ret());
      for (int k = 0; k < 20; k++)
        memory.set_response(list.put({OP_TRIANGLE, 60'h0}), RESP_DECERR);
      run_list(base, $sformatf("errors never decoded, pass %0d", pass));
      if (last.faults != 0)
        fail("the model expects a fault on a word that is never decoded");
      check_free("errors never decoded");
      read_frame(TILES, 0);
      wait_drained("errors never decoded");
    end

    step("a JUMP with two bursts of error beats in flight");
    memory_timing(12, 0, 0);
    list = writer(8);
    base = {list.address[31:6], 6'b0} + 32'h40;
    list.move(base);
    void'(list.jump(base + 32'h0400));
    for (int k = 0; k < 23; k++)
      memory.set_response(list.put({random.next(), random.next()}), RESP_SLVERR);
    list.move(base + 32'h0400);
    void'(list.tiles(7, 0, 7, 19));
    void'(list.finish());
    run_list(base, "error beats discarded after a JUMP");
    read_frame(TILES, 0);
    wait_drained("error beats discarded");

    check_free("faults end");

    step("LISTS_FULL with an unknown opcode 0 to 15 RECTs behind the waiting append, read latency 2");
    for (int gap = 0; gap < 16; gap++) begin
      decode_at_lists_full(2, gap, outcome);
      outcomes[outcome]++;
    end
    step("the same with 4 to 8 RECTs at read latencies 1 and 3");
    for (int gap = 4; gap < 9; gap++) begin
      decode_at_lists_full(1, gap, outcome);
      outcomes[outcome]++;
      decode_at_lists_full(3, gap, outcome);
      outcomes[outcome]++;
    end
    step($sformatf("%0d lists ended at LISTS_FULL alone, %0d with OPCODE and FAULT_PC at the opcode, %0d with neither",
                   outcomes[0], outcomes[1], outcomes[2]));
    memory_timing(12, 0, 0);
    check_registers("faults end, after LISTS_FULL");
    check_free("faults end, after LISTS_FULL");
  endtask

  // FAULT_PC holds X from an earlier OPCODE fault. A list of one RECT more than a tile's bank takes at
  // THRESHOLD 40, then gap RECTs in tiles of other banks and an unknown opcode at Y, ends at LISTS_FULL.
  // The decode must take no command after the edge that latches LISTS_FULL, so OPCODE is either absent,
  // with FAULT_PC still X, or latched no later than LISTS_FULL, with FAULT_PC at Y.
  task automatic decode_at_lists_full(int latency, int gap, output int outcome);
    ListWriter list;
    bit [31:0] base;
    bit [31:0] earlier;
    bit [31:0] opcode_at;
    bit [31:0] appends_before;
    bit [31:0] fault;
    bit [31:0] fault_pc;
    int entries;
    int tile;
    string what;

    core_reset(6);
    memory_timing(latency, 0, 0);
    tile = tile_of(random.range(0, ROWS - 1), random.range(0, COLUMNS - 1));
    what = $sformatf("tile %0d, %0d RECTs to the opcode, read latency %0d", tile, gap, latency);

    // Load FAULT_PC from an unknown opcode, then clear FAULT
    list = writer(4);
    earlier = list.opcode(4'(random.range(8, 15)));
    start_list(earlier);
    wait_idle({what, ", earlier OPCODE fault"}, 50);
    clear_faults();

    write_register(REG_THRESHOLD, 32'd40);
    entries = entries_to_threshold(0, 40);
    list = writer(4);
    base = list.address;
    repeat (entries + 1)
      void'(rect_in_tile(list, tile));
    for (int k = 0; k < gap; k++) begin
      int other;
      other = random.range(0, COLUMNS - 1);
      if (other % BANKS == bank_of(tile))
        other = (other + 1) % COLUMNS;
      void'(rect_in_tile(list, tile_of(random.range(0, ROWS - 1), other)));
    end
    opcode_at = list.opcode(4'(random.range(8, 15)));
    void'(list.finish());
    appends_before = block.appends;

    start_list(base);
    if (!last.lists_full || last.appends != entries)
      fail($sformatf("%s: the model does not expect LISTS_FULL after %0d appends", what, entries));
    wait_idle(what, 50);
    read_register(REG_FAULT, fault);
    read_register(REG_FAULT_PC, fault_pc);
    outcome = 2;
    if (fault == 32'(1 << FAULT_LISTS_FULL) && fault_pc == earlier) begin
      step($sformatf("%s: LISTS_FULL alone, FAULT_PC %h from the earlier fault", what, fault_pc));
      outcome = 0;
    end else if (fault == 32'((1 << FAULT_LISTS_FULL) | (1 << FAULT_OPCODE)) && fault_pc == opcode_at) begin
      step($sformatf("%s: LISTS_FULL and OPCODE, FAULT_PC %h at the opcode", what, fault_pc));
      outcome = 1;
    end else
      fail($sformatf("%s: FAULT %h with FAULT_PC %h, expected 10 with %h or 11 with %h", what, fault, fault_pc,
                     earlier, opcode_at));
    block.fault = fault[4:0];
    block.fault_pc = fault_pc;
    expect_register(REG_APPENDS, appends_before + 32'(entries), {what, ", appends at LISTS_FULL"});
    check_list(what, 1'b0, 10);
    core_reset(6);
  endtask

  // Fill levels, thresholds and the stall
  task automatic test_lists();
    ListWriter list;
    bit [31:0] base;
    bit [31:0] held;
    int tiles[$];
    int counts[$];

    memory_timing(12, 0, 0);

    step("tiles filled to 1, 6, 7, 8, 9, 14, 15, 16, 23 and 24 entries");
    tiles = '{tile_of(0, 1), tile_of(1, 2), tile_of(2, 3), tile_of(3, 4), tile_of(4, 5),
              tile_of(5, 6), tile_of(6, 7), tile_of(7, 8), tile_of(0, 17), tile_of(3, 12)};
    counts = '{7, 8, 9, 15, 1, 6, 14, 16, 23, 24};
    for (int pass = 0; pass < 2; pass++) begin
      list = writer(8);
      base = list.address;
      fill_tiles(list, tiles, counts);
      void'(list.finish());
      run_list(base, "fill levels");
      check_free("fill levels");
      if (pass == 0)
        raster_timing(100, 100);
      else
        raster_timing(40, 0);
      read_tiles(tiles);
      read_frame(TILES, 4);
      wait_drained("fill levels");
      check_free("fill levels read");
    end
    raster_timing(100, 100);

    step("rast_rsp_ready dropped for 2, 3 or 5 cycles at offsets 0 to 7 after a tile's first response");
    begin
      int sizes[12] = '{5, 6, 7, 8, 9, 10, 14, 15, 16, 17, 23, 24};
      int offsets[$];
      int gaps[$];
      tiles.delete();
      counts.delete();
      for (int k = 0; k < 24; k++) begin
        offsets.push_back(k % 8);
        gaps.push_back(k < 8 ? 2 : k < 16 ? 3 : 5);
        tiles.push_back((37 * k + 11) % TILES);
        counts.push_back(maximum(sizes[k % 12], k % 8 + 3));
      end
      list = writer(8);
      base = list.address;
      fill_tiles(list, tiles, counts);
      void'(list.finish());
      run_list(base, "tiles for the gaps in rast_rsp_ready");
      foreach (tiles[k]) begin
        u_raster.ready_script.delete();
        repeat (offsets[k])
          u_raster.ready_script.push_back(1'b1);
        repeat (gaps[k])
          u_raster.ready_script.push_back(1'b0);
        u_raster.read_tile(tiles[k]);
      end
      read_frame(TILES, 0);
      wait_drained("gaps in rast_rsp_ready");
      check_free("gaps in rast_rsp_ready");
    end

    // A tile of 7 entries owns a next chunk, which the reader frees after its walk. A tile of 9 entries takes
    // as many chunks.
    step("every tile filled to 7 or 9 entries in turn at THRESHOLD 0, forward, then backward behind a held frame");
    write_register(REG_THRESHOLD, 32'd0);
    for (int pass = 0; pass < 2; pass++) begin

      // Hold 15 chunks of each bank of 24 tiles and 31 of each bank of 16, so that the backward fill takes
      // other chunk numbers and ends with one chunk free
      if (pass == 1) begin
        list = writer(24);
        held = list.address;
        for (int bank = 0; bank < BANKS; bank++)
          fill_bank(list, bank, bank < 4 ? 15 : 31);
        void'(list.finish());
        run_list(held, "frame held behind the backward fill");
      end

      list = writer(24);
      base = list.address;
      for (int k = 0; k < TILES; k++) begin
        int t;
        t = pass == 0 ? k : TILES - 1 - k;
        repeat ((t / COLUMNS + t) % 2 == 0 ? 9 : 7)
          void'(list.tiles(t / COLUMNS, t % COLUMNS, t / COLUMNS, t % COLUMNS));
      end
      void'(list.finish());
      run_list(base, pass == 0 ? "tiles filled forward" : "tiles filled backward");
      check_free("tiles filled in turn");
      read_frame(TILES, 0);
      if (pass == 1)
        read_frame(TILES, 0);
      wait_drained("tiles filled in turn");
      check_free("tiles filled in turn, read");
    end

    step("THRESHOLD 0, the frame's last append takes the last chunk of bank 0");
    write_register(REG_THRESHOLD, 32'd0);
    list = writer(12);
    base = list.address;
    fill_bank(list, 0, 64);
    void'(list.state(0, 0, 100, 100));
    void'(list.jump(list.address + 32'h88));
    list.move(list.address + 32'h80);
    void'(list.finish());
    run_list(base, "THRESHOLD 0");
    if (last.faults != 0)
      fail("the model expects a fault at THRESHOLD 0");
    check_free("THRESHOLD 0");
    read_frame(TILES, 0);
    wait_drained("THRESHOLD 0");
    check_free("THRESHOLD 0 read");

    step("THRESHOLD 23, the frame's last append leaves bank 5 with 23 free chunks");
    write_register(REG_THRESHOLD, 32'd23);
    list = writer(8);
    base = list.address;
    void'(list.tiles(0, 0, 1, 4));
    fill_bank(list, 5, 41);
    held = list.address + 32'h100;
    void'(list.call(held));
    void'(list.finish());
    list.move(held);
    void'(list.state(10, 10, 20, 20));
    void'(list.ret());
    run_list(base, "THRESHOLD 23");
    check_free("THRESHOLD 23");
    raster_timing(70, 50);
    read_frame(TILES, 2);
    wait_drained("THRESHOLD 23");
    check_free("THRESHOLD 23 read");
    raster_timing(100, 100);

    step("a frame waits for the rasterizer to free chunks");
    write_register(REG_THRESHOLD, 32'd8);
    list = writer(8);
    held = list.address;
    fill_bank(list, 3, 30);
    void'(list.tiles(4, 0, 4, 19));
    void'(list.finish());
    run_list(held, "frame held");
    list = writer(8);
    base = list.address;
    fill_bank(list, 3, 30);
    void'(list.tiles(5, 0, 5, 19));
    void'(list.finish());
    start_list(base);
    if (!last.stalled)
      fail("the model does not expect a stall");
    core_cycles(1500);
    check_status("stalled on a held frame", 1'b1, 1'b0, 1'b0);
    expect_stall("stalled on a held frame");
    read_frame(TILES, 0, 0, 1'b0);
    check_list("frame after the stall", 1'b0);
    release_frame("frame held");
    wait_drained("frame held");
    read_frame(TILES, 2);
    wait_drained("stalled frame");
    check_free("stalled frame read");

    // THRESHOLD equal to bank 0's free count raises the stall before the list starts. The fetch goes on
    // through the STATEs, and must stop at the first TRIANGLE's append. Beats come with gaps, so decode
    // empties the prefetch buffer only slowly, and a fetch that ignored the stall would request more.
    step("no burst requested while an append waits, beats arriving with gaps");
    list = writer(4);
    held = list.address;
    fill_bank(list, 0, 10);
    void'(list.finish());
    run_list(held, "frame held at THRESHOLD 54");
    write_register(REG_THRESHOLD, 32'd54);
    memory_timing(12, 0, 75);
    begin
      bit [31:0] first;
      longint arrival;
      int requested;
      list = writer(4);
      base = list.address;
      repeat (12)
        void'(list.state(0, 0, PANEL_WIDTH - 1, PANEL_HEIGHT - 1));
      first = list.small_triangle(tile_of(2, 9));
      for (int k = 0; k < 30; k++)
        void'(list.small_triangle(tile_of(k % 6, 1 + k / 6)));
      void'(list.finish());
      start_list(base);
      if (!last.stalled)
        fail("the model does not expect a stall");
      while (!u_memory.beat_cycle.exists(first[31:3] + 29'd3))
        @(negedge core_clk);
      arrival = cycle;
      core_cycles(30);
      requested = u_memory.bursts;
      core_cycles(800);
      step($sformatf("%0d bursts requested from 30 to 830 cycles after the first TRIANGLE arrived at cycle %0d",
                     u_memory.bursts - requested, arrival));
      if (u_memory.bursts != requested)
        fail($sformatf("%0d bursts requested while an append waited on the stall", u_memory.bursts - requested));
    end
    expect_stall("appends waiting at THRESHOLD 54");
    read_frame(TILES, 0);
    check_list("frame after the stall at THRESHOLD 54", 1'b0);
    write_register(REG_THRESHOLD, 32'd8);
    memory_timing(12, 0, 0);
    read_frame(TILES, 2);
    wait_drained("frame after the stall at THRESHOLD 54");
    check_free("frame after the stall at THRESHOLD 54");

    step("TRIANGLEs behind RECTs over the whole panel, with the lanes stalled until a held frame is read");
    list = writer(8);
    held = list.address;
    fill_bank(list, 1, 50);
    void'(list.finish());
    run_list(held, "frame held for the stall");
    list = writer(8);
    base = list.address;
    for (int k = 0; k < 8; k++) begin
      void'(list.tiles(0, 0, 7, 19));
      void'(list.triangle(random.range(0, 20479), random.range(0, 2000), random.range(0, 20479),
                          random.range(5000, 7679), random.range(0, 20479), random.range(0, 7679)));
      void'(list.tiles(k, k, k, k + 1));
      void'(list.triangle(random.range(0, 20479), random.range(0, 7679), random.range(0, 20479),
                          random.range(0, 7679), random.range(0, 20479), random.range(0, 7679)));
    end
    void'(list.finish());
    start_list(base);
    if (!last.stalled)
      fail("the model does not expect a stall");
    core_cycles(600);
    expect_stall("TRIANGLEs behind a stalled RECT");
    read_frame(TILES, 0);
    check_list("TRIANGLEs behind a stalled RECT");
    read_frame(TILES, 0);
    wait_drained("TRIANGLEs behind a stalled RECT");
    check_free("TRIANGLEs behind a stalled RECT");

    step("THRESHOLD lowered while the stall is up");
    list = writer(4);
    held = list.address;
    void'(list.tiles(0, 0, 7, 1));
    void'(list.finish());
    run_list(held, "small frame held");
    write_register(REG_THRESHOLD, 32'd40);
    list = writer(8);
    base = list.address;
    fill_bank(list, 2, 35);
    void'(list.finish());
    start_list(base);
    core_cycles(1500);
    check_status("stalled at THRESHOLD 40", 1'b1, 1'b0, 1'b0);
    expect_stall("stalled at THRESHOLD 40");
    write_register(REG_THRESHOLD, 32'd10);
    check_list("after THRESHOLD 10");
    check_free("after THRESHOLD 10");
    read_frame(TILES, 0);
    read_frame(TILES, 0);
    wait_drained("THRESHOLD lowered");
    write_register(REG_THRESHOLD, 32'd8);
    check_free("lists end");
  endtask

  // LISTS_FULL and the fetch while the stall is up
  task automatic test_exhaustion();
    ListWriter list;
    bit [31:0] base;
    bit [31:0] held;
    bit [31:0] value;
    int latencies[12] = '{1, 2, 3, 5, 8, 12, 16, 20, 30, 40, 50, 60};
    int busy_kept = 0;

    memory_timing(12, 0, 0);
    raster_timing(100, 100);

    step("LISTS_FULL: THRESHOLD 40 reached with an append waiting and no frame to read");
    write_register(REG_THRESHOLD, 32'd40);
    list = writer(8);
    base = list.address;
    fill_bank(list, 2, 34);
    void'(list.tiles(0, 0, 7, 19));
    void'(list.finish());
    run_list(base, "LISTS_FULL", 0, 200);
    if (!last.lists_full)
      fail("the model does not expect LISTS_FULL");
    begin
      int free[BANKS];
      foreach (free[b])
        free[b] = b == 2 ? 40 : CHUNKS;
      expect_register(REG_FREE_LOW, free_word(free, 0), "LISTS_FULL, bank 2 holds exactly THRESHOLD free chunks");
      expect_register(REG_FREE_HIGH, free_word(free, 4), "LISTS_FULL, banks 4 to 7 untouched");
    end
    check_status("LISTS_FULL", 1'b0, 1'b1, 1'b0);
    write_register(REG_FAULT, 32'(1 << FAULT_LISTS_FULL));
    read_register(REG_FAULT, value);
    step($sformatf("LISTS_FULL cleared while its condition holds: FAULT reads %h", value));
    core_reset(6);

    // Each lane takes chunks of its first bank on consecutive cycles from the free map's reset state (tiles 0
    // and 20 in lane 0), then a row of 16 tiles takes chunks of banks 0 and 4 by turns at 4 lanes
    step("RECTs over rows 0 and 1 of one window and over columns 0 to 15 of row 2, right after a core reset");
    list = writer(4);
    base = list.address;
    void'(list.tiles(0, 0, 1, LANES - 1));
    void'(list.tiles(2, 0, 2, 15));
    void'(list.finish());
    run_list(base, "RECTs after reset");
    check_free("RECTs after reset");
    read_frame(TILES, 0);
    wait_drained("RECTs after reset");
    check_free("RECTs after reset, read");

    step("THRESHOLD 64 stalls every append");
    write_register(REG_THRESHOLD, 32'd64);
    list = writer(4);
    base = list.address;
    void'(list.state(0, 0, 10, 10));
    void'(list.finish());
    run_list(base, "THRESHOLD 64 without appends");
    read_frame(TILES, 0);
    wait_drained("THRESHOLD 64 without appends");
    list = writer(4);
    base = list.address;
    void'(list.tiles(3, 3, 3, 3));
    void'(list.finish());
    run_list(base, "THRESHOLD 64", 0, 200);
    if (!last.lists_full)
      fail("the model does not expect LISTS_FULL at THRESHOLD 64");
    expect_register(REG_FREE_LOW, 32'h4040_4040, "THRESHOLD 64, nothing appended");
    core_reset(6);

    step("the last append reaches THRESHOLD 20 before END is fetched, END behind a JUMP at latency 40");
    memory_timing(40, 0, 0);
    write_register(REG_THRESHOLD, 32'd20);
    list = writer(24);
    base = list.address;
    void'(list.tiles(0, 0, 0, 5));
    fill_bank(list, 6, 44);
    repeat (40)
      void'(list.state(0, 0, PANEL_WIDTH - 1, PANEL_HEIGHT - 1));
    void'(list.call(base + 32'h3000));
    void'(list.jump(base + 32'h4000));
    list.move(base + 32'h3000);
    void'(list.ret());
    list.move(base + 32'h4000);
    void'(list.finish());
    run_list(base, "threshold reached before END");
    if (last.faults != 0)
      fail("the model expects a fault before END");
    check_free("threshold reached before END");
    read_frame(TILES, 0);
    wait_drained("threshold reached before END");

    step("the same with a frame held for the rasterizer");
    memory_timing(12, 0, 0);
    list = writer(4);
    held = list.address;
    void'(list.tiles(0, 0, 3, 5));
    void'(list.finish());
    run_list(held, "frame held");
    memory_timing(40, 0, 0);
    list = writer(24);
    base = list.address;
    fill_bank(list, 6, 44);
    repeat (40)
      void'(list.state(0, 0, PANEL_WIDTH - 1, PANEL_HEIGHT - 1));
    void'(list.jump(base + 32'h4000));
    list.move(base + 32'h4000);
    void'(list.finish());
    start_list(base);
    wait_idle("threshold reached before END, frame held", 600);
    check_registers("threshold reached before END, frame held");
    memory_timing(12, 0, 0);
    read_frame(TILES, 0);
    read_frame(TILES, 0);
    wait_drained("frame held");
    check_free("threshold reached before END, frame held, read");

    // Tile 0 takes two chunks and tile 8 one, so bank 0 reaches THRESHOLD 61 at the frame's last append.
    // END is short enough to be fetched before that append raises the stall.
    step("release while the reader holds the chunks of tile 0, the next frame waiting on bank 0 at THRESHOLD 61");
    memory_timing(12, 0, 0);
    write_register(REG_THRESHOLD, 32'd61);
    list = writer(4);
    held = list.address;
    repeat (6)
      void'(list.tiles(0, 0, 0, 0));
    void'(list.tiles(0, 8, 0, 8));
    void'(list.tiles(0, 0, 0, 0));
    void'(list.finish());
    run_list(held, "frame at THRESHOLD 61");
    check_free("frame at THRESHOLD 61");
    list = writer(4);
    base = list.address;
    repeat (3)
      void'(list.tiles(2, 5, 2, 5));
    repeat (6)
      void'(list.tiles(0, 8, 0, 8));
    void'(list.tiles(0, 16, 0, 16));
    void'(list.tiles(0, 8, 0, 8));
    void'(list.finish());
    raster_timing(0, 100);
    u_raster.request(0);
    core_cycles(10);
    if (u_raster.stream_index != 1 || !u_raster.active)
      fail($sformatf("tile 0: %0d entries taken before rast_rsp_ready fell, expected 1", u_raster.stream_index));
    release_frame("release while tile 0 is held");
    read_register(REG_APPENDS, value);
    start_list(base);
    core_cycles(400);
    expect_stall("next frame while tile 0 is held");
    expect_register(REG_FAULT, 32'h0, "no LISTS_FULL while the reader holds tile 0");
    expect_register(REG_APPENDS, value, "no append while the reader holds tile 0");
    if (u_raster.stream_index != 1 || !u_raster.active)
      fail($sformatf("tile 0: %0d entries taken while rast_rsp_ready was low", u_raster.stream_index));
    raster_timing(100, 100);
    u_raster.wait_stream();
    wait_drained("frame released while tile 0 was held");
    check_list("frame after the held tile 0");
    check_free("frame after the held tile 0");
    read_frame(TILES, 0);
    wait_drained("frame after the held tile 0");
    write_register(REG_THRESHOLD, 32'd8);
    check_free("exhaustion end");

    step("LISTS_FULL cleared while the append that raised it still waits, no frame held");
    full_again_after_clear(40, 0, 0);
    full_again_after_clear(33, 3, 13);

    step("LISTS_FULL after the drain of a frame released unread, with commands queued behind the waiting append");
    for (int k = 0; k < 12; k++) begin
      bit kept;
      busy_after_lists_full(latencies[k], tile_of(k % ROWS, k % BANKS), tile_of((k + 3) % ROWS, k % BANKS + 8), kept);
      busy_kept += kept;
    end
    step($sformatf("STATUS.BUSY stayed high after LISTS_FULL in %0d of 12 pairs of lists", busy_kept));
    memory_timing(12, 0, 0);
    check_registers("exhaustion end, after LISTS_FULL");
    check_free("exhaustion end, after LISTS_FULL");
  endtask

  // RECT with both corners inside one tile
  function automatic bit [31:0] rect_in_tile(ListWriter list, int tile);
    int x;
    int y;
    x = (tile % COLUMNS) * TILE_PIXELS * SUBPIXELS;
    y = (tile / COLUMNS) * TILE_PIXELS * SUBPIXELS;
    return list.rect(x + random.range(0, 1023), y + random.range(0, 511), x + random.range(0, 1023),
                     y + random.range(0, 511));
  endfunction

  // Entries of one tile that take its bank to threshold free chunks, with held chunks of the bank taken
  function automatic int entries_to_threshold(int held, int threshold);
    int entries = 0;
    while (CHUNKS - held - chunks_for(entries) > threshold)
      entries++;
    return entries;
  endfunction

  // A list in one tile ends at LISTS_FULL with nothing held. Clearing the bit leaves the append waiting with
  // no chunk to be freed, so LISTS_FULL must be latched again at once and BUSY stay low. A START after
  // each clear is then ignored.
  task automatic full_again_after_clear(int threshold, int row, int column);
    ListWriter list;
    bit [31:0] base;
    bit [31:0] ending;
    bit [31:0] clears[2] = '{32'(1 << FAULT_LISTS_FULL), 32'h1F};
    bit [31:0] frames;
    int entries;
    int tile;
    string what;

    tile = tile_of(row, column);
    entries = entries_to_threshold(0, threshold);
    what = $sformatf("tile %0d at THRESHOLD %0d", tile, threshold);
    step($sformatf("%s: %0d RECTs, LISTS_FULL expected after %0d appends", what, entries + 9, entries));
    if (u_raster.frames.size() + u_raster.draining.size() > 0)
      fail({what, ": a frame is still held"});
    write_register(REG_THRESHOLD, 32'(threshold));
    list = writer(4);
    base = list.address;
    repeat (entries + 9)
      void'(rect_in_tile(list, tile));
    void'(list.finish());
    list = writer(4);
    ending = list.address;
    void'(list.finish());

    run_list(base, what, 1'b0, 200);
    if (!last.lists_full || last.appends != entries)
      fail($sformatf("%s: the model does not expect LISTS_FULL after %0d appends", what, entries));
    expect_register(REG_STATUS, 32'h6, {what, ", STATUS at LISTS_FULL"});
    check_free(what);
    frames = block.frames;

    // Clear LISTS_FULL alone, then every bit, each followed by a START of a list that holds one END
    foreach (clears[i]) begin
      step($sformatf("%s: write of %h to FAULT while the append waits, then a START", what, clears[i]));
      write_register(REG_FAULT, clears[i]);
      expect_register(REG_FAULT, 32'(1 << FAULT_LISTS_FULL), {what, ", FAULT after the clear"});
      write_register(REG_LIST_BASE, ending);
      write_register(REG_CONTROL, 32'h1);
      if (last.taken)
        fail({what, ": the model took a START with LISTS_FULL latched again"});
      core_cycles(400);
      expect_register(REG_STATUS, 32'h6, {what, ", STATUS after the clear and the START"});
      expect_register(REG_FRAMES, frames, {what, ", FRAMES after the ignored START"});
      check_registers({what, ", after the clear"});
    end
    check_free({what, ", after the clears"});
    core_reset(6);
  endtask

  // Frame A holds 10 chunks of a bank unread and list B waits on that bank at THRESHOLD 40. A is released
  // unread, its drain lets B fill the bank to the threshold, and LISTS_FULL follows with B's later commands
  // still queued behind the waiting append. STATUS.BUSY must fall once the bursts in flight have returned.
  task automatic busy_after_lists_full(int latency, int tile_a, int tile_b, output bit kept);
    ListWriter list;
    bit [31:0] held;
    bit [31:0] base;
    bit [31:0] appends_before;
    bit [31:0] value;
    int waiting;
    int full;
    int polls;
    string what;

    what = $sformatf("frame A in tile %0d, list B in tile %0d, read latency %0d", tile_a, tile_b, latency);
    step(what);
    memory_timing(latency, 0, 0);
    write_register(REG_THRESHOLD, 32'd40);
    list = writer(4);
    held = list.address;
    repeat (71)
      void'(rect_in_tile(list, tile_a));
    void'(list.finish());
    run_list(held, {what, ", frame A"});

    // Shift B's RECTs within their bursts by up to seven STATE words
    list = writer(8);
    base = list.address;
    repeat (random.range(0, 7))
      void'(list.state(0, 0, PANEL_WIDTH - 1, PANEL_HEIGHT - 1));
    repeat (208)
      void'(rect_in_tile(list, tile_b));
    void'(list.finish());
    waiting = entries_to_threshold(chunks_for(71), 40);
    full = entries_to_threshold(0, 40);
    appends_before = block.appends;

    held_released = 1;
    start_list(base);
    held_released = 0;
    if (!last.lists_full || last.appends != full)
      fail($sformatf("%s: the model does not expect LISTS_FULL after %0d appends", what, full));

    // Wait for B to stop on frame A's chunks
    polls = 0;
    do begin
      read_register(REG_STATUS, value);
      polls++;
    end while (!value[STATUS_STALL] && polls < 150);
    core_cycles(200);
    expect_stall({what, ", B waiting on frame A"});
    expect_register(REG_FAULT, 32'h0, {what, ", FAULT while B waits on frame A"});
    expect_register(REG_APPENDS, appends_before + 32'(waiting), {what, ", appends while B waits on frame A"});

    // Release A unread, so that its drain frees the chunks and B runs on to LISTS_FULL
    release_frame({what, ", frame A released unread"});
    polls = 0;
    do begin
      read_register(REG_STATUS, value);
      polls++;
    end while (value[STATUS_BUSY] && polls < 60);
    kept = value[STATUS_BUSY];
    if (kept) begin
      fail($sformatf("%s: STATUS reads %h after %0d polls, BUSY still high after LISTS_FULL", what, value, polls));
      core_reset(6);
      return;
    end
    expect_register(REG_APPENDS, block.appends, {what, ", appends at LISTS_FULL"});
    wait_drained(what);
    check_list({what, ", after LISTS_FULL"}, 1'b0, 10);
    expect_register(REG_STATUS, 32'h6, {what, ", STATUS after LISTS_FULL"});
    check_free({what, ", after LISTS_FULL"});
    core_reset(6);
  endtask

  // Two frames in flight, releases and unusual requests
  task automatic test_frames();
    bit [31:0] base[7];
    bit taken;
    bit same_edge;
    int tiles[$];
    int accepted;
    Frame frame;

    memory_timing(12, 10, 10);
    raster_timing(100, 100);

    step("two frames closed and a third waiting at END");
    for (int k = 0; k < 3; k++) begin
      ListWriter list;
      list = writer(4);
      base[k] = list.address;
      for (int t = 0; t < 40; t++)
        void'(list.tiles(t % ROWS, (t * 7 + k) % COLUMNS, t % ROWS, (t * 7 + k) % COLUMNS));
      repeat (20)
        void'(list.tiles(3, 17, 3, 17));
      void'(list.tiles(0, 0, 0, 0));
      void'(list.finish());
    end
    run_list(base[0], "frame 0");
    run_list(base[1], "frame 1");
    check_free("two frames held");
    check_status("two frames held", 1'b0);
    start_list(base[2]);
    core_cycles(600);
    check_status("END waits for slot 0", 1'b1, 1'b1, 1'b0);

    step("reading five tiles of frame 0, one twice and one past 159");
    tiles = '{0, 1, 2, 3, 4, 2, 200};
    read_tiles(tiles);
    check_status("frame 0 being read", 1'b1, 1'b1, 1'b0);

    step("early release of frame 0 with a request in the next cycle");
    u_raster.release_then_request(0, taken);
    if (!taken)
      fail("the release strobe of frame 0 was not taken");
    check_list("frame 2 after the drain", 1'b0);
    check_status("frames 1 and 2 held", 1'b0, 1'b1, 1'b0);

    step("a strobe during a tile's response stream of frame 1");
    all_tiles(tiles);
    tiles.delete(tile_of(3, 17));
    shuffle(tiles);
    read_tiles(tiles);
    raster_timing(30, 0);
    u_raster.request(tile_of(3, 17));
    core_cycles(3);
    release_frame("release during a stream");
    u_raster.wait_stream();
    raster_timing(100, 100);
    wait_drained("frame 1");
    check_free("frame 2 alone");

    step("a request on the edge of the release strobe of frame 2");
    tiles = '{5, 6, 7};
    read_tiles(tiles);
    u_raster.request_with_release(0, same_edge);
    if (!same_edge)
      fail("the request and the strobe were not taken on one edge");
    wait_drained("frame 2");
    check_free("no frame");

    step("a request with no frame ready waits");
    accepted = u_raster.accepted;
    fork
      u_raster.read_tile(45);
      begin
        core_cycles(300);
        if (u_raster.accepted != accepted)
          fail("a request was taken with no frame ready");
        begin
          ListWriter list;
          list = writer(4);
          base[3] = list.address;
          void'(list.tiles(2, 5, 2, 5));
          void'(list.small_triangle(45));
          void'(list.finish());
        end
        run_list(base[3], "frame 3", 1'b0);
      end
    join
    read_frame(TILES, 3, 100);
    wait_drained("frame 3");

    step("a strobe while no frame can be read is ignored");
    release_frame_ignored();

    step("a strobe on each of the last three edges before rast_slot_valid rises at a frame's close");
    strobes_at_close();

    step("two strobes on consecutive edges with two frames ready");
    for (int k = 0; k < 2; k++) begin
      ListWriter list;
      list = writer(4);
      base[k] = list.address;
      void'(list.tiles(k, 0, k + 2, 19));
      void'(list.finish());
      run_list(base[k], $sformatf("frame %0d for two strobes", k));
    end
    u_raster.request(tile_of(1, 3));
    u_raster.wait_stream();
    u_raster.release_twice(taken, same_edge);
    if (!taken)
      fail("the first of two strobes was not taken");
    if (same_edge)
      fail("the second of two strobes on consecutive edges was taken, rast_slot_valid was high in the cycle after a release");
    else begin
      wait_drained("first of two strobes");
      read_frame(TILES, 2);
      wait_drained("second of two strobes");
    end

    // Start again from reset, since the frames that the block holds are not known after a missed strobe
    core_reset(4);
    begin
      ListWriter list;
      list = writer(4);
      base[4] = list.address;
      void'(list.tiles(0, 0, 7, 19));
      void'(list.finish());
    end
    run_list(base[4], "frame 4");
    read_frame(TILES, 0);
    wait_drained("frame 4");

    step("early release of a full frame, then its chunks are reused");
    for (int k = 5; k < 7; k++) begin
      ListWriter list;
      list = writer(8);
      base[k] = list.address;
      fill_bank(list, 7, 40);
      void'(list.tiles(0, 0, 7, 19));
      void'(list.finish());
    end
    run_list(base[5], "frame 5");
    read_frame(3, 1);
    wait_drained("frame 5");
    check_free("frame 5 drained");
    run_list(base[6], "frame 6, reusing the freed chunks");
    raster_timing(60, 60);
    read_frame(TILES, 5);
    wait_drained("frame 6");
    check_free("frame 6 read");

    step("tiles of 9 to 24 entries of bank 3 read while the next frame appends to bank 3 every cycle");
    reads_beside_appends();

    step("an empty frame");
    begin
      ListWriter list;
      bit [31:0] empty;
      list = writer(4);
      empty = list.address;
      void'(list.finish());
      run_list(empty, "empty frame");
    end
    read_frame(40, 4);
    wait_drained("empty frame");
    check_free("frames end");
  endtask

  // Predict the edge at which rast_slot_valid rises from the cycle of the END beat, measured on a first frame
  task automatic strobes_at_close();
    bit [31:0] base;
    bit [31:0] ending[4];
    longint delay;
    longint rise;
    longint target;
    int ignored;

    memory_timing(12, 0, 0);
    for (int k = 0; k < 4; k++) begin
      ListWriter list;
      list = writer(4);
      base = list.address;
      void'(list.tiles(k, 2 * k, k + 2, 2 * k + 9));
      repeat (5)
        void'(list.small_triangle(random.range(0, TILES - 1)));
      ending[k] = list.finish();
      start_list(base);
      while (!u_memory.beat_cycle.exists(ending[k][31:3]))
        @(negedge core_clk);
      ignored = u_raster.ignored_releases;
      if (k > 0) begin
        target = u_memory.beat_cycle[ending[k][31:3]] + delay - 3 + k;
        while (cycle < target - 2)
          @(negedge core_clk);
        release_frame_ignored();
      end
      while (!rast_slot_valid)
        @(negedge core_clk);
      rise = cycle - u_memory.beat_cycle[ending[k][31:3]];
      if (k == 0) begin
        delay = rise;
        step($sformatf("rast_slot_valid rises %0d cycles after the END beat", delay));
      end else begin
        if (rise != delay)
          fail($sformatf("rast_slot_valid rose %0d cycles after the END beat, not %0d, so the strobe missed its edge",
                         rise, delay));
        if (u_raster.ignored_releases != ignored + 1)
          fail("the strobe was not seen with rast_slot_valid low");
        step($sformatf("strobe %0d edges before rast_slot_valid rose, ignored", 3 - k));
      end
      wait_idle("frame closed under a strobe");
      check_status("frame closed under a strobe", 1'b0);
      read_frame(TILES, 2);
      wait_drained("frame closed under a strobe");
    end
    memory_timing(12, 10, 10);
  endtask

  // Start the reads once the first RECT of the appending frame has arrived
  task automatic reads_beside_appends();
    ListWriter list;
    bit [31:0] base[2];
    bit [31:0] first;
    bit [31:0] appended;
    int tiles[$];
    int counts[$];
    longint done;

    memory_timing(12, 0, 0);
    tiles = '{tile_of(0, 3), tile_of(2, 11), tile_of(4, 19), tile_of(5, 3), tile_of(6, 11), tile_of(7, 19)};
    counts = '{9, 12, 15, 16, 17, 24};
    list = writer(4);
    base[0] = list.address;
    fill_tiles(list, tiles, counts);
    void'(list.finish());
    run_list(base[0], "frame read beside appends");
    list = writer(4);
    base[1] = list.address;
    first = list.tiles(0, 3, 7, 3);
    repeat (29)
      void'(list.tiles(0, 3, 7, 3));
    void'(list.finish());
    fork
      start_list(base[1]);
      begin
        while (!u_memory.beat_cycle.exists(first[31:3]))
          @(negedge core_clk);
        core_cycles(4);
        read_tiles(tiles);
        done = cycle;
        read_register(REG_APPENDS, appended);
      end
    join
    if (appended >= block.appends)
      fail("the next frame had finished its appends before the reads ended");
    step($sformatf("six tiles read in %0d cycles from the first RECT beat, APPENDS then %0d short of %0d",
                   done - u_memory.beat_cycle[first[31:3]], block.appends - appended, block.appends));
    check_list("frame appending beside the reads", 1'b0);
    read_frame(TILES, 0);
    read_frame(TILES, 0);
    wait_drained("reads beside appends");
    check_free("reads beside appends");
    memory_timing(12, 10, 10);
  endtask

  task automatic release_frame_ignored();
    bit taken;
    u_raster.release_frame(taken);
    if (taken)
      fail("a release strobe was taken while rast_slot_valid was low");
  endtask

  // Resets of one domain alone, in mid-traffic
  task automatic test_resets();
    ListWriter list;
    bit [31:0] base;
    bit [31:0] long_list;
    bit [31:0] value;
    bit [31:0] triangles[$];
    bit done;
    int first_values = 0;
    int second_values = 0;
    int normal_edges;
    int bypass_edges;
    int held_edges;
    int before_reset = 0;
    int in_reset = 0;
    int after_reset = 0;

    memory_timing(12, 0, 0);
    raster_timing(60, 50);

    step("core reset in mid-traffic with a register write pending across it");
    list = writer(4);
    base = list.address;
    for (int k = 0; k < 60; k++)
      void'(list.small_triangle(k));
    void'(list.finish());
    run_list(base, "frame before the core reset");
    long_list = triangle_stream(400, triangles);
    start_list(long_list);
    fork
      read_frame(TILES, 0);
      begin
        core_cycles(700);
        fork
          u_host.access(1'b1, REG_LIST_BASE, 32'h0002_4680, value, done);
          begin
            wait (reg_req);
            #5;
            core_rst_n = 1'b0;
            core_cycles(10);
            if (u_host.busy == 0)
              fail("a register access completed while the core was in reset");
            core_rst_n = 1'b1;
          end
        join
        if (!done)
          fail("the write pending across the core reset did not complete");
      end
    join
    block.reset();
    u_raster.clear();
    mirror(REG_LIST_BASE, 32'h0002_4680);
    check_registers("after the core reset");
    check_status("after the core reset", 1'b0);
    check_free("after the core reset");

    step("core reset while binning, and a read in the first cycle after it");
    write_register(REG_THRESHOLD, 32'd12);
    write_register(REG_SPARE, 32'hA5);
    start_list(long_list);
    core_cycles(300);
    core_rst_n = 1'b0;
    core_cycles(6);
    @(posedge reg_clk);
    #19.0;
    core_rst_n = 1'b1;
    block.reset();
    u_raster.clear();
    expect_register(REG_THRESHOLD, 32'd8, "read in the first cycle after the core reset");
    check_registers("after the second core reset");
    check_free("after the second core reset");
    list = writer(4);
    base = list.address;
    void'(list.tiles(0, 0, 7, 19));
    for (int k = 0; k < 30; k++)
      void'(list.small_triangle(random.range(0, TILES - 1)));
    void'(list.finish());
    run_list(base, "frame after the core resets");
    read_frame(TILES, 2);
    wait_drained("frame after the core resets");

    step("register-port reset in mid-traffic");
    write_register(REG_SPARE, 32'h5A);
    list = writer(4);
    base = list.address;
    for (int k = 0; k < 60; k++)
      void'(list.small_triangle(TILES - 1 - k));
    void'(list.finish());
    run_list(base, "frame before the register-port reset");
    start_list(long_list);
    fork
      read_frame(TILES, 3);
      begin
        fork
          u_host.access(1'b1, REG_SPARE, 32'h33, value, done);
          begin
            #(80.0 + random.range(0, 40));
            reg_rst_n = 1'b0;
            u_host.drop(REG_THRESHOLD, 32'h0);
          end
        join
        if (done)
          fail("an access completed across a register-port reset");
        repeat (3)
          @(posedge reg_clk);
        #19.0;
        reg_rst_n = 1'b1;
        read_register(REG_SPARE, value);
        if (value != 32'h5A && value != 32'h33)
          fail($sformatf("SPARE reads %h after a register-port reset during its write, expected 5a or 33", value));
        block.spare = value[7:0];
        expect_register(REG_THRESHOLD, 32'd8, "THRESHOLD after the register-port reset");
      end
    join
    check_list("long list across the register-port reset", 1'b0);
    read_frame(TILES, 0);
    wait_drained("long list");
    check_free("after the register-port reset");

    step("register-port reset landing while the core takes a THRESHOLD write");
    for (int trial = 0; trial < 32; trial++) begin
      write_register(REG_THRESHOLD, 32'h05);
      fork
        u_host.access(1'b1, REG_THRESHOLD, 32'h0A, value, done);
        begin
          @(negedge reg_clk);
          #(1.0 + 4.7 * trial);
          reg_rst_n = 1'b0;
          u_host.drop(REG_THRESHOLD, 32'h0);
        end
      join
      repeat (2)
        @(posedge reg_clk);
      #19.0;
      reg_rst_n = 1'b1;
      read_register(REG_THRESHOLD, value);
      if (value == 32'h05)
        first_values++;
      else if (value == 32'h0A)
        second_values++;
      else
        fail($sformatf("THRESHOLD reads %h after a reset during its write, expected 05 or 0a", value));
      block.threshold = value[6:0];
    end
    step($sformatf("%0d trials kept the old THRESHOLD, %0d took the new one", first_values, second_values));
    write_register(REG_THRESHOLD, 32'd8);
    check_registers("after the THRESHOLD trials");

    // The reset pin rises between edges, so a request held across it is taken two edges later than a new one
    step("first reg_clk edge on which the register port acts after its reset");
    @(negedge reg_clk);
    u_host.raise(1'b0, REG_THRESHOLD, 32'h0);
    u_host.finish(normal_edges, value);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    u_host.raise(1'b0, REG_THRESHOLD, 32'h0);
    repeat (3)
      @(negedge reg_clk);
    reg_rst_n = 1'b1;
    u_host.finish(held_edges, value);
    step($sformatf("reg_ack rises %0d edges after a request, %0d after the reset pin for a request held across it",
                   normal_edges, held_edges));
    if (held_edges != normal_edges + 2)
      fail($sformatf("a request held across the register-port reset is acknowledged %0d edges after the pin rises, expected %0d",
                     held_edges, normal_edges + 2));
    if (value != block.read(REG_THRESHOLD))
      fail($sformatf("THRESHOLD reads %h through a request held across the register-port reset", value));

    // Sweep the reset over the whole read in 1.5 ns steps, off the reg_clk edges
    step("core reset asserted at each point of a register read");
    for (int trial = 0; trial < 140; trial++) begin
      realtime asserted;
      realtime released;
      longint reset_edge;
      bit [31:0] want;
      write_register(REG_THRESHOLD, 32'd20);
      ack_time = -1.0;
      fork
        u_host.access(1'b0, REG_THRESHOLD, 32'h0, value, done);
        begin
          wait (reg_req);
          #(0.3 + 1.5 * trial);
          core_rst_n = 1'b0;
          asserted = $realtime;
          reset_edge = reg_edges;
          core_cycles(12);
          core_rst_n = 1'b1;
          released = $realtime;
        end
      join
      block.reset();
      u_raster.clear();
      if (!done)
        fail("a read across a core reset did not complete");
      if (ack_time < asserted) begin
        want = 32'd20;
        before_reset++;
      end else if (ack_time < released) begin
        want = 32'd20;
        in_reset++;
        if (ack_edge - reset_edge > 2)
          fail($sformatf("reg_ack rose on reg_clk edge %0d after the core reset was asserted", ack_edge - reset_edge));
      end else begin
        want = 32'd8;
        after_reset++;
      end
      if (value != want)
        fail($sformatf("THRESHOLD reads %h across a core reset, expected %h", value, want));
    end
    step($sformatf("%0d reads acknowledged before the core reset, %0d in it, %0d carried out again after it",
                   before_reset, in_reset, after_reset));
    check_registers("after the reads across core resets");

    step("scan_mode bypasses the core reset synchronizer");
    rready_edges(normal_edges);
    scan_mode = 1'b1;
    rready_edges(bypass_edges);
    step($sformatf("m_axi_rready rises %0d edges after the core reset pin, %0d with scan_mode high",
                   normal_edges, bypass_edges));
    // Check the third rising edge after the pin, the first one two cycles after it
    if (normal_edges != 3)
      fail($sformatf("m_axi_rready rises %0d edges after the core reset pin, expected the third edge", normal_edges));
    if (bypass_edges != 1)
      fail($sformatf("m_axi_rready rises %0d edges after the core reset pin with scan_mode high, expected the first",
                     bypass_edges));
    list = writer(4);
    base = list.address;
    void'(list.tiles(2, 2, 5, 17));
    void'(list.small_triangle(0));
    void'(list.finish());
    run_list(base, "frame with scan_mode high");
    read_frame(TILES, 2);
    wait_drained("frame with scan_mode high");

    // Pulse the register-port reset 1 ns after the edge that raises reg_ack, while the core still holds its
    // acknowledge, and raise the next read half a cycle later. With the synchronizer bypassed the port acts on
    // the next edge, and the acknowledge synchronizer must start from zero, so the read takes as many edges as
    // any other.
    step("scan_mode bypasses the register-port reset synchronizer, a reset pulse as reg_ack rises");
    @(negedge reg_clk);
    u_host.raise(1'b0, REG_THRESHOLD, 32'h0);
    u_host.finish(normal_edges, value);
    @(negedge reg_clk);
    u_host.raise(1'b0, REG_THRESHOLD, 32'h0);
    wait (reg_ack);
    #1.0;
    reg_rst_n = 1'b0;
    u_host.drop(16'h0, 32'h0);
    #4.0;
    reg_rst_n = 1'b1;
    @(negedge reg_clk);
    u_host.raise(1'b0, REG_THRESHOLD, 32'h0);
    u_host.finish(bypass_edges, value);
    step($sformatf("reg_ack rises %0d edges after a read, %0d after a read raised just after the pulse",
                   normal_edges, bypass_edges));
    if (bypass_edges != normal_edges)
      fail($sformatf("a read raised after a register-port reset pulse in scan mode takes %0d edges, expected %0d",
                     bypass_edges, normal_edges));
    if (value != block.read(REG_THRESHOLD))
      fail($sformatf("THRESHOLD reads %h after a register-port reset pulse in scan mode", value));
    scan_mode = 1'b0;
    core_reset(6);
    check_registers("resets end");
    check_free("resets end");
  endtask

  // Edges from the rise of the core reset pin to the first edge that sees m_axi_rready high
  task automatic rready_edges(output int edges);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(4);
    core_rst_n = 1'b1;
    block.reset();
    u_raster.clear();
    edges = 0;
    do begin
      @(negedge core_clk);
      edges++;
    end while (!m_axi_rready && edges < 10);
    core_cycles(4);
  endtask

  // Reset values, access types and collisions with hardware updates
  task automatic test_registers();
    bit [15:0] listed[12] = '{REG_CONTROL, REG_STATUS, REG_FAULT, REG_FAULT_PC, REG_LIST_BASE, REG_THRESHOLD,
                              REG_PRIMS, REG_APPENDS, REG_FRAMES, REG_FREE_LOW, REG_FREE_HIGH, REG_SPARE};
    bit [15:0] unlisted[7] = '{16'h0030, 16'h003C, 16'h0040, 16'h0100, 16'h1010, 16'h8014, 16'hFFFC};
    bit [31:0] patterns[4] = '{32'hFFFF_FFFE, 32'hA5A5_A5A4, 32'h5A5A_5A5A, 32'h0000_0000};
    ListWriter list;
    bit [31:0] base;
    bit [31:0] value;
    bit done;
    int appended;
    int kept = 0;
    int cleared = 0;

    memory_timing(12, 0, 0);
    raster_timing(100, 100);

    step("reset values");
    foreach (listed[i])
      expect_register(listed[i], reset_value(listed[i]), "reset value");
    foreach (unlisted[i])
      expect_register(unlisted[i], 32'h0, "unlisted address");
    expect_register(REG_THRESHOLD | 16'h3, 32'd8, "address bits 1 and 0 ignored");

    step("access types");
    foreach (patterns[p])
      foreach (listed[i]) begin
        write_register(listed[i] | 16'(p % 4), patterns[p]);
        case (access_of(listed[i]))
          ACCESS_RW: expect_register(listed[i], block.read(listed[i]), "R/W register");
          ACCESS_W1C: expect_register(listed[i], 32'h0, "W1C register with nothing set");
          ACCESS_W: expect_register(listed[i], 32'h0, "write-only register");
          default: ;
        endcase
      end
    foreach (listed[i])
      if (access_of(listed[i]) == ACCESS_R)
        expect_register(listed[i], reset_value(listed[i]), "read-only register after writes");
    foreach (unlisted[i])
      write_register(unlisted[i], 32'hFFFF_FFFF);
    foreach (unlisted[i])
      expect_register(unlisted[i], 32'h0, "unlisted address after a write");
    check_registers("after writes to unlisted addresses");
    write_register(REG_THRESHOLD, 32'd8);

    step("START reads back as zero, and counters wrap");
    memory.write(32'h0, {OP_END, 60'h0});
    write_register(REG_PRIMS, 32'hFFFF_FFFE);
    write_register(REG_APPENDS, 32'hFFFF_FFFC);
    write_register(REG_FRAMES, 32'hFFFF_FFFF);
    list = writer(4);
    base = list.address;
    void'(list.tiles(0, 0, 0, 7));
    void'(list.tiles(1, 0, 1, 0));
    void'(list.small_triangle(50));
    void'(list.finish());
    run_list(base, "counters wrap");
    run_list(32'h0, "END at address 0");
    read_frame(TILES, 0);
    read_frame(TILES, 0);
    wait_drained("counters wrap");

    step("FAULT bits clear only where 1 is written, and FAULT_PC holds");
    list = writer(4);
    base = list.address;
    void'(list.small_triangle(3));
    void'(list.opcode(4'd12));
    run_list(base, "OPCODE fault");
    write_register(REG_FAULT, 32'h1E);
    expect_register(REG_FAULT, 32'h1, "FAULT after writing ones to the other bits");
    write_register(REG_FAULT_PC, 32'h0);
    check_registers("FAULT_PC after a write");
    write_register(REG_FAULT, 32'h1);
    check_registers("FAULT cleared");

    step("a counter written while it increments every cycle");
    list = writer(4);
    base = list.address;
    for (int k = 0; k < 20; k++)
      void'(list.tiles(0, 0, 7, 15));
    void'(list.finish());
    start_list(base);
    core_cycles(60);
    write_register(REG_APPENDS, 32'h1000_0000);
    wait_idle("APPENDS written during appends");
    read_register(REG_APPENDS, value);
    appended = 20 * 128;
    if (value < 32'h1000_0000 || value >= 32'h1000_0000 + 32'(appended))
      fail($sformatf("APPENDS reads %h after a write of 10000000 during %0d appends", value, appended));
    block.appends = value;
    step($sformatf("APPENDS kept %0d of %0d appends after the write", value - 32'h1000_0000, appended));
    check_list("APPENDS written during appends");
    read_frame(TILES, 0);
    wait_drained("APPENDS written");

    step("PRIMS written while primitives decode");
    list = writer(4);
    base = list.address;
    for (int k = 0; k < 150; k++)
      void'(list.tiles(k % ROWS, k % COLUMNS, k % ROWS, k % COLUMNS));
    void'(list.finish());
    start_list(base);
    core_cycles(40);
    write_register(REG_PRIMS, 32'h0BAD_0000);
    wait_idle("PRIMS written during decode");
    read_register(REG_PRIMS, value);
    if (value < 32'h0BAD_0000 || value >= 32'h0BAD_0000 + 150)
      fail($sformatf("PRIMS reads %h after a write of 0bad0000 during 150 primitives", value));
    block.prims = value;
    check_list("PRIMS written during decode");
    read_frame(TILES, 0);
    wait_drained("PRIMS written");

    step("FAULT cleared around the cycle that sets it");
    for (int trial = 0; trial < 24; trial++) begin
      list = writer(4);
      base = list.address;
      repeat (40)
        void'(list.state(0, 0, 10, 10));
      void'(list.opcode(4'd0));
      write_register(REG_LIST_BASE, base);
      write_register(REG_CONTROL, 32'h1);
      #(25.0 * trial);
      u_host.access(1'b1, REG_FAULT, 32'h1, value, done);
      wait_idle("FAULT clear race");
      read_register(REG_FAULT, value);
      if (value == 32'h1)
        kept++;
      else if (value == 32'h0)
        cleared++;
      else
        fail($sformatf("FAULT reads %h in the clear race", value));
      block.fault = value[4:0];
      expect_register(REG_FAULT_PC, block.fault_pc, "FAULT_PC in the clear race");
      if (value != 0)
        clear_faults();
    end
    step($sformatf("%0d trials kept OPCODE set, %0d cleared it after it was set", kept, cleared));

    step("FRAMES written while a frame closes");
    list = writer(4);
    base = list.address;
    void'(list.tiles(0, 0, 0, 0));
    void'(list.finish());
    start_list(base);
    core_cycles(150);
    write_register(REG_FRAMES, 32'h7777_0000);
    wait_idle("FRAMES written");
    read_register(REG_FRAMES, value);
    if (value != 32'h7777_0000 && value != 32'h7777_0001)
      fail($sformatf("FRAMES reads %h after a write of 77770000 around a frame's close", value));
    block.frames = value;
    check_registers("registers end");
    read_frame(TILES, 0);
    wait_drained("FRAMES written");
    check_free("registers end");
  endtask

  // Random lists, memory timing and rasterizer behaviour
  task automatic test_random(int frames);
    int latencies[5] = '{1, 4, 9, 12, 20};
    int readies[4] = '{100, 90, 60, 30};
    bit [31:0] base;

    base = safe_list(random.range(10, 60), NO_FAULT);
    run_list(base, "random frame 0");
    for (int f = 1; f <= frames; f++) begin
      int fault_kind;
      fault_kind = random.chance(35) ? random.range(1, 3) : NO_FAULT;
      memory_timing(latencies[random.range(0, 4)], random.chance(50) ? random.range(10, 50) : 0,
                    random.chance(50) ? random.range(5, 40) : 0);
      raster_timing(readies[random.range(0, 3)], 50);
      step($sformatf("frame %0d: latency %0d, AR waits %0d%%, R gaps %0d%%, ready %0d%%, fault kind %0d", f,
                     u_memory.latency, u_memory.ar_wait_percent, u_memory.r_gap_percent, u_raster.ready_percent,
                     fault_kind));
      base = safe_list(random.range(10, 70), fault_kind);
      fork
        begin
          int choice;
          choice = random.range(0, 3);
          if (choice == 0)
            read_frame(random.range(0, 40), random.range(0, 6));
          else
            read_frame(TILES - random.range(0, 20), random.range(0, 6), random.range(0, 50));
        end
        begin
          run_list(base, $sformatf("random frame %0d", f), 1'b0);
          if (block.fault != 0) begin
            clear_faults();
            base = safe_list(random.range(3, 20), NO_FAULT);
            run_list(base, $sformatf("random frame %0d continued", f), 1'b0);
          end
        end
      join
      if (block.fault != 0)
        fail("a random frame did not close");
      wait_drained("random frame");
      if (random.chance(30))
        check_free("random frame");
    end
    read_frame(TILES, 2);
    wait_drained("random end");
    check_free("random end");
    check_registers("random end");
  endtask

  // Cycles a primitive in a stream of RECTs, or of thin TRIANGLEs along the diagonal, over four rows, which
  // the lanes pace at one window a cycle, empty windows included. The prefetch buffer and queues fill behind
  // 24 RECTs of one column, and the rate is taken well after them. The primitives take rows 0 to 3 and 4 to 7
  // by turns and start at every column, to leave chunks free.
  task automatic window_timing(int width, bit thin = 0);
    ListWriter list;
    bit [31:0] base;
    bit [31:0] starts[$];
    string what;
    real measured;
    int windows;
    what = $sformatf("RECTs of %0d columns over four rows", width);
    if (thin)
      what = $sformatf("thin TRIANGLEs of %0d columns over four rows", width);
    list = writer(4);
    base = list.address;
    for (int k = 0; k < 72; k++) begin
      int row;
      int column;
      int right;
      row = 4 * (k % 2);
      column = k < 24 ? 7 * k % COLUMNS : 3 * k % (COLUMNS - width + 1);
      right = (column + width - 1) * 1024;
      if (k < 24)
        starts.push_back(list.tiles(row, column, row + 3, column));
      else if (thin)
        starts.push_back(list.triangle(column * 1024 + 100, row * 1024 + 100, right + 900, (row + 3) * 1024 + 900,
                                       right + 700, (row + 3) * 1024 + 1000));
      else
        starts.push_back(list.tiles(row, column, row + 3, column + width - 1));
    end
    void'(list.finish());
    run_list(base, what);
    measured = beat_rate(starts[48], starts[64], 16);
    windows = 4 * ((width + LANES - 1) / LANES);
    step($sformatf("%s: %.3f cycles each, %0d windows", what, measured, windows));
    if (measured < windows - 0.1 || measured > windows + 0.1)
      fail($sformatf("%s take %.3f cycles each, expected %0d windows of %0d lanes", what, measured, windows, LANES));
    check_free(what);
    read_frame(TILES, 0);
    wait_drained(what);
  endtask

  // Triangle whose bounding box spans exactly width columns from column0, over one or two rows
  function automatic bit [31:0] window_triangle(ListWriter list, int row, int column0, int width);
    int left;
    int right;
    int top;
    int bottom;
    left = column0 * 1024 + random.range(0, 1000);
    right = (column0 + width - 1) * 1024 + random.range(24, 1023);
    top = row * 1024 + random.range(0, 500);
    bottom = minimum(row + random.range(0, 1), ROWS - 1) * 1024 + random.range(600, 1000);
    if (random.chance(50))
      return list.triangle(left, top, right, random.range(top, bottom), random.range(left, right), bottom);
    return list.triangle(random.range(left, right), top, right, bottom, left, random.range(top, bottom));
  endfunction

  // Columns c and c + LANES of each row, which one lane appends on consecutive cycles (banks L and L + 4 at
  // 4 lanes, bank L twice at 8), with chunks taken at the first and seventh entries of both
  task automatic lane_pairs();
    ListWriter list;
    bit [31:0] base;
    list = writer(8);
    base = list.address;
    for (int k = 0; k < 9; k++)
      for (int c = 0; c < 8; c++)
        void'(list.tiles(c, c, c, c + LANES));
    for (int k = 0; k < 12; k++) begin
      int width;
      width = k % 2 == 0 ? LANES : LANES + 1;
      void'(window_triangle(list, random.range(0, ROWS - 1), random.range(0, COLUMNS - width), width));
    end
    void'(list.finish());
    run_list(base, "two tiles of each lane in one row");
    check_free("two tiles of each lane in one row");
    read_frame(TILES, 0);
    wait_drained("two tiles of each lane in one row");
    check_free("two tiles of each lane in one row, read");
  endtask

  // Row of eight tiles from column0, whose append to threshold_column takes its bank to THRESHOLD 61 while a
  // frame is held. At 4 lanes the stall rises between the row's two windows, so the second waits. At 8 lanes
  // the row is one window and the next primitive waits. Tile threshold_column already holds earlier entries
  // of the same frame.
  task automatic stall_between_windows(int row, int column0, int threshold_column, int earlier);
    ListWriter list;
    bit [31:0] held;
    bit [31:0] base;
    bit [31:0] appends_before;
    int bank;
    int window;
    int appended;
    int used[BANKS];
    int free[BANKS];
    bit frames_held;
    string what;

    bank = threshold_column % BANKS;
    what = $sformatf("row %0d from column %0d, bank %0d at THRESHOLD 61", row, column0, bank);
    step($sformatf("%s after %0d earlier entries of tile %0d", what, earlier, tile_of(row, threshold_column)));
    write_register(REG_THRESHOLD, 32'd61);

    // Hold chunks of the bank so that it has 62 free before the row
    list = writer(4);
    held = list.address;
    for (int k = 0; k < 2 - chunks_for(earlier); k++)
      void'(list.tiles((row + 4 + k) % ROWS, bank, (row + 4 + k) % ROWS, bank));
    void'(list.finish());
    run_list(held, "frame held for the stall between windows");

    list = writer(4);
    base = list.address;
    repeat (earlier)
      void'(list.tiles(row, threshold_column, row, threshold_column));
    void'(list.tiles(row, column0, row, column0 + 7));
    void'(list.tiles(row, column0, row, column0 + 7));
    void'(list.tiles(row, column0 + 7, row, column0 + 7));
    void'(list.finish());

    // Count the windows up to the one that reaches the threshold, before the model takes the whole list
    held_usage(used, frames_held);
    used[bank] += chunks_for(earlier);
    window = (threshold_column - column0) / LANES;
    appended = earlier;
    for (int c = column0; c < column0 + 8; c++)
      if ((c - column0) / LANES <= window) begin
        if (takes_chunk(c == threshold_column ? earlier + 1 : 1))
          used[bank_of(tile_of(row, c))]++;
        appended++;
      end
    foreach (free[b])
      free[b] = CHUNKS - used[b];
    appends_before = block.appends;

    start_list(base);
    if (!last.stalled)
      fail("the model does not expect a stall");
    core_cycles(100);
    expect_stall(what);
    expect_register(REG_FREE_LOW, free_word(free, 0), {what, ", free chunks of banks 0 to 3 in the stall"});
    expect_register(REG_FREE_HIGH, free_word(free, 4), {what, ", free chunks of banks 4 to 7 in the stall"});
    expect_register(REG_APPENDS, appends_before + 32'(appended), {what, ", appends before the stall"});

    // Reading the held frame frees the bank's chunks, and the rest of the row follows
    read_frame(TILES, 0);
    check_list({what, ", after the stall"});
    check_free({what, ", after the stall"});
    read_frame(TILES, 0);
    wait_drained(what);
    check_free({what, ", read"});
  endtask

  // Row of eight tiles from column0 with no frame held, after two tiles of threshold_column's bank, so that
  // the row's append to threshold_column takes the bank to THRESHOLD 61. A window of the row still to come
  // then waits with no chunk to be freed and latches LISTS_FULL. When that was the row's last window, no
  // append waits and END closes the frame with the stall up.
  task automatic full_between_windows(int row, int column0, int threshold_column);
    ListWriter list;
    bit [31:0] base;
    bit [31:0] appends_before;
    bit [31:0] value;
    int bank;
    int window;
    int windows;
    int appended;
    int free[BANKS];
    bit full;
    string what;
    string ending;

    bank = threshold_column % BANKS;
    window = (threshold_column - column0) / LANES;
    windows = (8 + LANES - 1) / LANES;
    full = window < windows - 1;
    ending = "END";
    if (full)
      ending = "LISTS_FULL";
    what = $sformatf("row %0d from column %0d, bank %0d at THRESHOLD 61 in window %0d of %0d", row, column0, bank,
                     window + 1, windows);
    step($sformatf("%s, no frame held: %s expected", what, ending));
    if (u_raster.frames.size() + u_raster.draining.size() > 0)
      fail({what, ": a frame is still held"});
    write_register(REG_THRESHOLD, 32'd61);

    list = writer(4);
    base = list.address;
    void'(list.tiles((row + 4) % ROWS, threshold_column, (row + 4) % ROWS, threshold_column));
    void'(list.tiles((row + 5) % ROWS, threshold_column, (row + 5) % ROWS, threshold_column));
    void'(list.tiles(row, column0, row, column0 + 7));
    void'(list.finish());

    // Free chunks and appends up to the window that reaches the threshold
    foreach (free[b])
      free[b] = CHUNKS;
    free[bank] -= 2;
    appended = 2;
    for (int c = column0; c < column0 + 8; c++)
      if ((c - column0) / LANES <= window) begin
        free[c % BANKS]--;
        appended++;
      end
    if (free[bank] != 61)
      fail({what, ": the bank does not reach the threshold"});
    appends_before = block.appends;

    run_list(base, what, 1'b1, 300);
    if (last.lists_full != full)
      fail($sformatf("%s: the model does not expect %s", what, ending));
    expect_register(REG_FAULT, full ? 32'(1 << FAULT_LISTS_FULL) : 32'h0, {what, ", FAULT"});
    read_register(REG_STATUS, value);
    if (!value[STATUS_STALL] || value[STATUS_BUSY])
      fail($sformatf("%s: STATUS reads %h, expected STALL without BUSY", what, value));

    if (full) begin
      expect_register(REG_APPENDS, appends_before + 32'(appended), {what, ", appends up to LISTS_FULL"});
      expect_register(REG_FREE_LOW, free_word(free, 0), {what, ", free chunks of banks 0 to 3 at LISTS_FULL"});
      expect_register(REG_FREE_HIGH, free_word(free, 4), {what, ", free chunks of banks 4 to 7 at LISTS_FULL"});
      core_reset(6);
      return;
    end
    check_free(what);
    read_frame(TILES, 0);
    wait_drained(what);
    check_free({what, ", read"});
    write_register(REG_THRESHOLD, 32'd8);
  endtask

  // What follows the row in restart_after_read
  localparam int BEHIND_RECT = 0;
  localparam int BEHIND_FAR = 1;
  localparam int BEHIND_EMPTY_WINDOW = 2;
  localparam int BEHIND_NO_WINDOW = 3;

  // A frame held for the rasterizer keeps 13 chunks of threshold_column's bank, and the row of eight tiles
  // from column0 takes the bank to THRESHOLD 50 in its last window. The primitive behind the row waits, and
  // END with it, until the held frame is read. A primitive that takes no window lets END close the frame
  // while the stall is up. The threshold leaves every bank room for the primitive behind, because the stall
  // must not rise again once the held frame is gone.
  task automatic restart_after_read(int row, int column0, int threshold_column, int behind);
    ListWriter list;
    bit [31:0] held;
    bit [31:0] base;
    bit [31:0] appends_before;
    bit [31:0] value;
    bit [31:0] first;
    bit [31:0] second;
    int bank;
    int other;
    int used[BANKS];
    int free[BANKS];
    bit frames_held;
    string what;
    string names[4] = '{"a RECT", "a RECT fetched during the stall",
                        "a thin TRIANGLE whose top row starts with an empty window at 4 lanes",
                        "primitives without a window"};

    bank = threshold_column % BANKS;
    other = row < 4 ? 4 : 0;
    what = $sformatf("row %0d from column %0d takes bank %0d to THRESHOLD 50, %s behind it", row, column0, bank,
                     names[behind]);
    step(what);
    write_register(REG_THRESHOLD, 32'd50);

    list = writer(4);
    held = list.address;
    fill_bank(list, bank, 13);
    void'(list.finish());
    run_list(held, "frame held for the restart");

    list = writer(8);
    base = list.address;
    first = list.tiles(row, column0, row, column0 + 7);
    second = 32'h0;
    case (behind)
      BEHIND_RECT:
        void'(list.tiles(other, column0, other, column0 + 7));
      BEHIND_FAR: begin
        repeat (40)
          void'(list.state(0, 0, PANEL_WIDTH - 1, PANEL_HEIGHT - 1));
        void'(list.jump(base + 32'h1000));
        list.move(base + 32'h1000);
        second = list.tiles(row, column0, row, column0 + 7);
      end
      BEHIND_EMPTY_WINDOW:
        void'(list.triangle(7 * 1024 + 900, other * 1024 + 50, 2 * 1024 + 50, (other + 3) * 1024 + 950,
                            2 * 1024 + 250, (other + 3) * 1024 + 1000));
      default: begin
        void'(list.rect(-3000, -3000, -2000, -2000));
        void'(list.triangle(100, 100, 10000, 5000, 19900, 9900));
      end
    endcase
    void'(list.finish());

    held_usage(used, frames_held);
    foreach (free[b])
      free[b] = CHUNKS - used[b];
    for (int c = column0; c < column0 + 8; c++)
      free[c % BANKS]--;
    if (free[bank] != 50)
      fail({what, ": the bank does not reach the threshold"});
    appends_before = block.appends;

    if (behind == BEHIND_FAR)
      memory_timing(40, 0, 0);
    start_list(base);
    if (last.stalled != (behind != BEHIND_NO_WINDOW))
      fail($sformatf("%s: the model's stall is %b", what, last.stalled));

    if (behind == BEHIND_NO_WINDOW) begin
      check_list(what);
      read_register(REG_STATUS, value);
      if (!value[STATUS_STALL])
        fail($sformatf("%s: STATUS reads %h after END, expected STALL", what, value));
      check_free(what);
      read_frame(TILES, 0);
    end else begin
      core_cycles(behind == BEHIND_FAR ? 600 : 200);
      expect_stall(what);
      expect_register(REG_FAULT, 32'h0, {what, ", no LISTS_FULL with a frame held"});
      expect_register(REG_APPENDS, appends_before + 32'd8, {what, ", appends in the stall"});
      expect_register(REG_FREE_LOW, free_word(free, 0), {what, ", free chunks of banks 0 to 3 in the stall"});
      expect_register(REG_FREE_HIGH, free_word(free, 4), {what, ", free chunks of banks 4 to 7 in the stall"});
      if (behind == BEHIND_FAR) begin
        step($sformatf("the RECT behind arrived %.0f cycles after the row", beat_rate(first, second, 1)));
        if (beat_rate(first, second, 1) < 40.0)
          fail($sformatf("%s: the RECT behind arrived too early to be fetched in the stall", what));
      end
      read_frame(TILES, 0);
      check_list({what, ", after the held frame is read"});
      check_free({what, ", after the held frame is read"});
    end
    memory_timing(12, 0, 0);
    read_frame(TILES, 0);
    wait_drained(what);
    check_free({what, ", read"});
    write_register(REG_THRESHOLD, 32'd8);
  endtask

  // Windows of LANES columns from a primitive's first column, the stall between the windows of a row, and
  // binning after the stall
  task automatic test_lanes();
    memory_timing(12, 0, 0);
    raster_timing(100, 100);

    step($sformatf("%0d lanes: streams of RECTs of %0d, %0d and 8 columns and of thin TRIANGLEs of 8", LANES, LANES,
                   LANES + 1));
    window_timing(LANES);
    window_timing(LANES + 1);
    window_timing(8);
    window_timing(8, 1);

    step("two tiles of each lane in one row, and TRIANGLEs of LANES and LANES + 1 columns");
    lane_pairs();

    step("the stall between the windows of a row, reached on either bank of a lane");
    stall_between_windows(0, 0, 2, 0);
    stall_between_windows(1, 4, 6, 0);
    stall_between_windows(2, 10, 12, 6);

    step("the stall between the windows of a row with no frame held, and in the row's last window");
    full_between_windows(0, 0, 1);
    full_between_windows(3, 4, 7);
    full_between_windows(5, 8, 13);

    step("binning resumes once a held frame is read, after the stall rose in a row's last window");
    restart_after_read(1, 0, 5, BEHIND_RECT);
    restart_after_read(2, 8, 14, BEHIND_FAR);
    restart_after_read(6, 12, 19, BEHIND_EMPTY_WINDOW);
    restart_after_read(4, 4, 11, BEHIND_NO_WINDOW);
    write_register(REG_THRESHOLD, 32'd8);
    check_free("lanes end");
    check_registers("lanes end");
  endtask

  // Run selection and verdict
  initial begin
    int watchdog_us = 3000;
    $timeformat(-9, 1, " ns", 0);
    last = '{default: 0};
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    memory = new;
    random = new(seed * 7919 + test.len());
    block = new(memory);
    u_memory.memory = memory;
    u_memory.random = new(seed * 104729 + 17);
    u_raster.random = new(seed * 1299709 + 29);

    fork
      begin
        #(watchdog_us * 1000.0);
        $display("ERROR %0t %s: watchdog, the run did not finish", $time, test);
        $display("ERROR rasterizer: %0d frames expected, stream active %b on tile %0d, %0d accepted",
                 u_raster.frames.size(), u_raster.active, u_raster.stream_tile, u_raster.accepted);
        $display("ERROR axi: %0d bursts outstanding, %0d beats", u_memory.outstanding(), u_memory.beats);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    step($sformatf("seed %0d, core clock %.3f ns", seed, core_period));
    core_cycles(3);
    reg_rst_n = 1'b1;
    core_cycles(5);
    core_rst_n = 1'b1;
    core_cycles(6);

    case (test)
      "workload":   test_workload();
      "commands":   test_commands();
      "faults":     test_faults();
      "lists":      test_lists();
      "exhaustion": test_exhaustion();
      "frames":     test_frames();
      "resets":     test_resets();
      "registers":  test_registers();
      "lanes":      test_lanes();
      "random":     test_random(12);
      default:      fail($sformatf("unknown test %s", test));
    endcase

    core_cycles(20);
    step($sformatf("%0d requests, %0d entries, %0d empty responses, %0d latency checks (worst %0d cycles)",
                   u_raster.accepted, u_raster.entries, u_raster.empties, u_raster.latency_checks,
                   u_raster.latency_worst));
    step($sformatf("%0d bursts (at most %0d outstanding), %0d beats, %0d with error responses, %0d register accesses",
                   u_memory.bursts, u_memory.most_outstanding, u_memory.beats, u_memory.error_beats, u_host.accesses));
    if (u_raster.accepted > 0 && u_raster.latency_checks == 0)
      fail("no request was checked against the first-entry bound");
    if (total_errors() == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", total_errors());
      $display("BENCH FAIL");
    end
    $finish;
  end
