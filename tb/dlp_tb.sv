// Display-list processor top-level testbench
module dlp_tb;
  import dlp_model_pkg::*;

  // Clocks and resets
  real core_period = 11.574;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The register clock starts at an odd offset and never lines up with the core clock
  initial begin
    #7.3;
    forever #20.0 reg_clk = ~reg_clk;
  end

  // Ports
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h0;
  logic [7:0]  scan_out;
  logic        m_axi_arvalid;
  logic        m_axi_arready;
  logic [31:0] m_axi_araddr;
  logic [7:0]  m_axi_arlen;
  logic        m_axi_rvalid;
  logic        m_axi_rready;
  logic [63:0] m_axi_rdata;
  logic [1:0]  m_axi_rresp;
  logic        m_axi_rlast;
  logic        rast_req_valid;
  logic        rast_req_ready;
  logic [7:0]  rast_req_tile;
  logic        rast_rsp_valid;
  logic        rast_rsp_ready;
  logic [31:0] rast_rsp_data;
  logic        rast_rsp_last;
  logic        rast_rsp_empty;
  logic        rast_release;
  logic        rast_slot_valid;
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_ack;

  dlp_top dut (
    .core_clk        (core_clk),
    .reg_clk         (reg_clk),
    .core_rst_n      (core_rst_n),
    .reg_rst_n       (reg_rst_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .rast_req_valid  (rast_req_valid),
    .rast_req_ready  (rast_req_ready),
    .rast_req_tile   (rast_req_tile),
    .rast_rsp_valid  (rast_rsp_valid),
    .rast_rsp_ready  (rast_rsp_ready),
    .rast_rsp_data   (rast_rsp_data),
    .rast_rsp_last   (rast_rsp_last),
    .rast_rsp_empty  (rast_rsp_empty),
    .rast_release    (rast_release),
    .rast_slot_valid (rast_slot_valid),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_ack         (reg_ack)
  );

  dlp_axi_memory u_memory (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast)
  );

  dlp_raster_model u_raster (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .req_valid      (rast_req_valid),
    .req_ready      (rast_req_ready),
    .req_tile       (rast_req_tile),
    .rsp_valid      (rast_rsp_valid),
    .rsp_ready      (rast_rsp_ready),
    .rsp_data       (rast_rsp_data),
    .rsp_last       (rast_rsp_last),
    .rsp_empty      (rast_rsp_empty),
    .release_strobe (rast_release),
    .slot_valid     (rast_slot_valid)
  );

  dlp_reg_host u_host (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .req   (reg_req),
    .write (reg_write),
    .addr  (reg_addr),
    .wdata (reg_wdata),
    .rdata (reg_rdata),
    .ack   (reg_ack)
  );

  // Models and run state
  Memory memory;
  Random random;
  Block block;
  outcome_t last;
  string test = "workload";
  int seed = 1;
  int errors = 0;
  longint cycle = 0;
  bit [31:0] next_area = 32'h0001_0000;

  always @(posedge core_clk)
    cycle++;

  // Register-clock edges, and the edge and time of the last rise of reg_ack
  longint reg_edges = 0;
  longint ack_edge = 0;
  realtime ack_time = -1.0;

  always @(posedge reg_clk)
    reg_edges++;

  always @(posedge reg_ack) begin
    ack_edge = reg_edges;
    ack_time = $realtime;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR %0t %s: %s", $time, test, message);
  endfunction

  task automatic step(string message);
    $display("[%0t] %s: %s", $time, test, message);
  endtask

  function automatic int total_errors();
    return errors + u_memory.errors + u_raster.errors + u_host.errors;
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Take the next list area
  function automatic bit [31:0] area(int kilobytes);
    bit [31:0] at;
    at = next_area;
    next_area = next_area + 32'(kilobytes * 1024);
    return at;
  endfunction

  function automatic ListWriter writer(int kilobytes);
    ListWriter list;
    bit [31:0] at;
    at = area(kilobytes);
    list = new(memory, random, at);
    return list;
  endfunction

  function automatic void shuffle(ref int items[$]);
    for (int i = items.size() - 1; i > 0; i--) begin
      int j;
      int swap;
      j = random.range(0, i);
      swap = items[i];
      items[i] = items[j];
      items[j] = swap;
    end
  endfunction

  function automatic void all_tiles(ref int tiles[$]);
    tiles.delete();
    for (int t = 0; t < TILES; t++)
      tiles.push_back(t);
  endfunction

  function automatic void bank_tiles(int bank, ref int tiles[$]);
    tiles.delete();
    for (int r = 0; r < ROWS; r++)
      for (int c = bank; c < COLUMNS; c += BANKS)
        tiles.push_back(tile_of(r, c));
  endfunction

  function automatic void held_usage(output int used[BANKS], output bit frames_held);
    foreach (used[b])
      used[b] = 0;
    foreach (u_raster.frames[i])
      u_raster.frames[i].add_usage(used);
    foreach (u_raster.draining[i])
      u_raster.draining[i].add_usage(used);
    frames_held = u_raster.frames.size() + u_raster.draining.size() > 0;
  endfunction

  // Register-side operations run in one process, so that each is compiled once and not at every call
  typedef enum int {
    DO_READ, DO_WRITE, DO_EXPECT, DO_CHECK_REGISTERS, DO_CHECK_STATUS, DO_EXPECT_STALL, DO_WAIT_IDLE,
    DO_WAIT_DRAINED, DO_CHECK_FREE, DO_CHECK_LIST, DO_START_LIST, DO_RUN_LIST, DO_CLEAR_FAULTS
  } operation_t;

  typedef struct {
    operation_t operation;
    bit [15:0]  address;
    bit [31:0]  data;
    string      what;
    bit         busy;
    bit         slots;
    bit         depth;
  } request_t;

  request_t requests[$];
  bit [31:0] results[64];
  int tickets = 0;
  int served = 0;

  // Mirror writes as if every held frame were already freed, for a list that runs on once the test
  // releases those frames unread
  bit held_released = 0;

  task automatic do_read(bit [15:0] address, output bit [31:0] value);
    bit done;
    u_host.access(1'b0, address, 32'h0, value, done);
    if (!done)
      fail($sformatf("read of %h did not complete", address));
  endtask

  // Mirror a write into the model, which runs the list at a taken START and queues its frame
  function automatic void mirror(bit [15:0] address, bit [31:0] data);
    int held[BANKS];
    bit frames_held;
    Frame closed;
    outcome_t result;
    held_usage(held, frames_held);
    if (held_released) begin
      foreach (held[b])
        held[b] = 0;
      frames_held = 0;
    end
    result = block.write(address, data, held, frames_held, closed);
    if (closed != null)
      u_raster.frames.push_back(closed);
    if ({address[15:2], 2'b00} == REG_CONTROL && data[0])
      last = result;
  endfunction

  task automatic do_write(bit [15:0] address, bit [31:0] data);
    bit [31:0] unused;
    bit done;
    mirror(address, data);
    u_host.access(1'b1, address, data, unused, done);
    if (!done)
      fail($sformatf("write of %h did not complete", address));
  endtask

  task automatic do_expect(bit [15:0] address, bit [31:0] want, string what);
    bit [31:0] value;
    do_read(address, value);
    if (value !== want)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, want));
  endtask

  task automatic do_check_registers(string what);
    bit [15:0] addresses[9] = '{REG_FAULT, REG_FAULT_PC, REG_LIST_BASE, REG_THRESHOLD, REG_PRIMS, REG_APPENDS,
                                REG_FRAMES, REG_SPARE, REG_CONTROL};
    foreach (addresses[i])
      do_expect(addresses[i], block.read(addresses[i]), what);
  endtask

  // Slot states from the frames that the rasterizer has not released
  function automatic bit [15:0] expected_status(bit busy);
    bit [15:0] status = '0;
    int closed;
    closed = u_raster.frames.size() - (busy && last.ended ? 1 : 0);
    status[STATUS_BUSY] = busy;
    status[STATUS_FAULT] = block.fault != 0;
    for (int i = 0; i < closed && i < 2; i++) begin
      int slot;
      int state;
      slot = u_raster.frames[i].number % 2;
      state = i == 0 && u_raster.frames[i].requested ? SLOT_READING : SLOT_READY;
      status[4 + 4 * slot +: 3] = 3'(state);
    end
    status[15:12] = 4'(block.stack.size());
    return status;
  endfunction

  task automatic do_check_status(string what, bit busy, bit slots, bit depth);
    bit [31:0] value;
    bit [15:0] want;
    bit [31:0] mask = 32'h0000_0005;
    want = expected_status(busy);
    if (slots)
      mask |= 32'h0000_0770;
    if (depth)
      mask |= 32'h0000_F000;
    do_read(REG_STATUS, value);
    if ((value & mask) !== (32'(want) & mask))
      fail($sformatf("%s: STATUS reads %h, expected %h under mask %h", what, value, want, mask));
  endtask

  task automatic do_expect_stall(string what);
    bit [31:0] value;
    do_read(REG_STATUS, value);
    if (!value[STATUS_BUSY] || !value[STATUS_STALL] || value[STATUS_FAULT])
      fail($sformatf("%s: STATUS reads %h, expected BUSY and STALL without FAULT", what, value));
  endtask

  task automatic do_wait_idle(string what, int polls);
    bit [31:0] status;
    int count = 0;
    do begin
      do_read(REG_STATUS, status);
      count++;
    end while (status[STATUS_BUSY] && count < polls);
    if (status[STATUS_BUSY])
      fail($sformatf("%s: STATUS.BUSY still high after %0d polls", what, count));
    block.busy = 0;
  endtask

  // Wait until no slot is closing or draining, then forget the released frames
  task automatic do_wait_drained(string what);
    bit [31:0] status;
    int count = 0;
    do begin
      do_read(REG_STATUS, status);
      count++;
    end while ((status[6:4] == 3'(SLOT_DRAINING) || status[10:8] == 3'(SLOT_DRAINING) ||
                status[6:4] == 3'(SLOT_CLOSING) || status[10:8] == 3'(SLOT_CLOSING)) && count < 2000);
    if (count >= 2000)
      fail($sformatf("%s: a slot stays closing or draining, STATUS %h", what, status));
    u_raster.draining.delete();
  endtask

  task automatic do_check_free(string what);
    int used[BANKS];
    int free[BANKS];
    bit frames_held;
    held_usage(used, frames_held);
    block.open.add_usage(used);
    foreach (free[b])
      free[b] = CHUNKS - used[b];
    do_expect(REG_FREE_LOW, free_word(free, 0), {what, ", free chunks of banks 0 to 3"});
    do_expect(REG_FREE_HIGH, free_word(free, 4), {what, ", free chunks of banks 4 to 7"});
  endtask

  // Registers after a list has stopped
  task automatic do_check_list(string what, bit slots, int polls);
    do_wait_idle(what, polls);
    if (last.lists_full) begin
      bit [31:0] value;
      do_read(REG_PRIMS, value);
      block.prims = value;
      do_read(REG_APPENDS, value);
      block.appends = value;
    end
    do_check_registers(what);
    do_check_status(what, 1'b0, slots && !last.lists_full, !last.lists_full);
  endtask

  task automatic do_start_list(bit [31:0] base);
    string ending;
    do_write(REG_LIST_BASE, base);
    do_write(REG_CONTROL, 32'h1);
    if (!last.taken)
      ending = "START ignored";
    else if (last.lists_full)
      ending = "LISTS_FULL";
    else if (last.ended)
      ending = "END";
    else
      ending = $sformatf("FAULT %b at %h", last.faults, last.fault_pc);
    step($sformatf("list at %h: %0d primitives, %0d appends, %s", block.list_base, last.prims, last.appends, ending));
  endtask

  initial
    forever begin
      request_t request;
      bit [31:0] value;
      wait (requests.size() > 0);
      value = 32'h0;
      request = requests[0];
      case (request.operation)
        DO_READ:            do_read(request.address, value);
        DO_WRITE:           do_write(request.address, request.data);
        DO_EXPECT:          do_expect(request.address, request.data, request.what);
        DO_CHECK_REGISTERS: do_check_registers(request.what);
        DO_CHECK_STATUS:    do_check_status(request.what, request.busy, request.slots, request.depth);
        DO_EXPECT_STALL:    do_expect_stall(request.what);
        DO_WAIT_IDLE:       do_wait_idle(request.what, int'(request.data));
        DO_WAIT_DRAINED:    do_wait_drained(request.what);
        DO_CHECK_FREE:      do_check_free(request.what);
        DO_CHECK_LIST:      do_check_list(request.what, request.slots, int'(request.address));
        DO_START_LIST:      do_start_list(request.data);
        DO_RUN_LIST: begin
          do_start_list(request.data);
          do_check_list(request.what, request.slots, int'(request.address));
        end
        DO_CLEAR_FAULTS: begin
          do_write(REG_FAULT, 32'h1F);
          do_expect(REG_FAULT, 32'h0, "FAULT after clearing");
        end
        default: ;
      endcase
      void'(requests.pop_front());
      results[served % 64] = value;
      served++;
    end

  task automatic operate(operation_t operation, bit [15:0] address, bit [31:0] data, string what,
                         bit busy, bit slots, bit depth, output bit [31:0] value);
    int ticket;
    ticket = tickets++;
    requests.push_back('{operation, address, data, what, busy, slots, depth});
    wait (served > ticket);
    value = results[ticket % 64];
  endtask

  // Register-side operations of the sequences
  task automatic read_register(bit [15:0] address, output bit [31:0] value);
    operate(DO_READ, address, 32'h0, "", 1'b0, 1'b0, 1'b0, value);
  endtask

  task automatic write_register(bit [15:0] address, bit [31:0] data);
    bit [31:0] unused;
    operate(DO_WRITE, address, data, "", 1'b0, 1'b0, 1'b0, unused);
  endtask

  task automatic expect_register(bit [15:0] address, bit [31:0] want, string what);
    bit [31:0] unused;
    operate(DO_EXPECT, address, want, what, 1'b0, 1'b0, 1'b0, unused);
  endtask

  task automatic check_registers(string what);
    bit [31:0] unused;
    operate(DO_CHECK_REGISTERS, 16'h0, 32'h0, what, 1'b0, 1'b0, 1'b0, unused);
  endtask

  task automatic check_status(string what, bit busy, bit slots = 1, bit depth = 1);
    bit [31:0] unused;
    operate(DO_CHECK_STATUS, 16'h0, 32'h0, what, busy, slots, depth, unused);
  endtask

  task automatic expect_stall(string what);
    bit [31:0] unused;
    operate(DO_EXPECT_STALL, 16'h0, 32'h0, what, 1'b0, 1'b0, 1'b0, unused);
  endtask

  task automatic wait_idle(string what, int polls = 1500);
    bit [31:0] unused;
    operate(DO_WAIT_IDLE, 16'h0, 32'(polls), what, 1'b0, 1'b0, 1'b0, unused);
  endtask

  task automatic wait_drained(string what);
    bit [31:0] unused;
    operate(DO_WAIT_DRAINED, 16'h0, 32'h0, what, 1'b0, 1'b0, 1'b0, unused);
  endtask

  task automatic check_free(string what);
    bit [31:0] unused;
    operate(DO_CHECK_FREE, 16'h0, 32'h0, what, 1'b0, 1'b0, 1'b0, unused);
  endtask

  task automatic check_list(string what, bit slots = 1, int polls = 1500);
    bit [31:0] unused;
    operate(DO_CHECK_LIST, 16'(polls), 32'h0, what, 1'b0, slots, 1'b0, unused);
  endtask

  task automatic start_list(bit [31:0] base);
    bit [31:0] unused;
    operate(DO_START_LIST, 16'h0, base, "", 1'b0, 1'b0, 1'b0, unused);
  endtask

  task automatic run_list(bit [31:0] base, string what, bit slots = 1, int polls = 1500);
    bit [31:0] unused;
    operate(DO_RUN_LIST, 16'(polls), base, what, 1'b0, slots, 1'b0, unused);
  endtask

  task automatic clear_faults();
    bit [31:0] unused;
    operate(DO_CLEAR_FAULTS, 16'h0, 32'h0, "", 1'b0, 1'b0, 1'b0, unused);
  endtask

  // Read count tiles of the oldest frame in random order, with extra requests mixed in, then release it
  task automatic read_frame(int count = TILES, int extras = 0, int idle = 0, bit release_it = 1);
    int tiles[$];
    int mark;
    bit taken;
    mark = u_raster.resets;
    all_tiles(tiles);
    shuffle(tiles);
    while (tiles.size() > count)
      void'(tiles.pop_back());
    repeat (extras)
      tiles.insert(random.range(0, tiles.size()),
                   random.chance(50) && count > 0 ? tiles[random.range(0, count - 1)] : random.range(TILES, 255));
    foreach (tiles[i]) begin
      if (u_raster.resets != mark)
        return;
      u_raster.read_tile(tiles[i]);
    end
    core_cycles(idle);
    if (release_it && u_raster.resets == mark) begin
      u_raster.release_frame(taken);
      if (!taken)
        fail("a release strobe was not taken while a frame was being read");
    end
  endtask

  task automatic read_tiles(int tiles[$]);
    foreach (tiles[i])
      u_raster.read_tile(tiles[i]);
  endtask

  task automatic release_frame(string what);
    bit taken;
    u_raster.release_frame(taken);
    if (!taken)
      fail({what, ": the release strobe was not taken"});
  endtask

  task automatic core_reset(int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(cycles);
    core_rst_n = 1'b1;
    block.reset();
    u_raster.clear();
    core_cycles(4);
  endtask

  task automatic memory_timing(int latency, int ar_wait, int r_gap);
    u_memory.latency = latency;
    u_memory.ar_wait_percent = ar_wait;
    u_memory.r_gap_percent = r_gap;
  endtask

  task automatic raster_timing(int ready, int check);
    u_raster.ready_percent = ready;
    u_raster.check_percent = check;
  endtask

  // List pieces
  function automatic void fill_tiles(ListWriter list, int tiles[$], int counts[$]);
    int left[$];
    int pending = 0;
    left = counts;
    foreach (left[i])
      pending += left[i];
    while (pending > 0) begin
      int i;
      i = random.range(0, tiles.size() - 1);
      if (left[i] > 0) begin
        void'(list.tiles(tiles[i] / COLUMNS, tiles[i] % COLUMNS, tiles[i] / COLUMNS, tiles[i] % COLUMNS));
        left[i]--;
        pending--;
      end
    end
  endfunction

  // Fill one bank to exactly chunks chunks, the last taken by a lone first entry
  function automatic void fill_bank(ListWriter list, int bank, int chunks);
    int tiles[$];
    int chosen[$];
    int counts[$];
    int need;
    need = chunks - 1;
    bank_tiles(bank, tiles);
    shuffle(tiles);
    while (need >= 3) begin
      chosen.push_back(tiles.pop_front());
      counts.push_back(15 + random.range(0, 7));
      need -= 3;
    end
    if (need == 2) begin
      chosen.push_back(tiles.pop_front());
      counts.push_back(7 + random.range(0, 7));
    end else if (need == 1) begin
      chosen.push_back(tiles.pop_front());
      counts.push_back(1 + random.range(0, 5));
    end
    fill_tiles(list, chosen, counts);
    void'(list.tiles(tiles[0] / COLUMNS, tiles[0] % COLUMNS, tiles[0] / COLUMNS, tiles[0] % COLUMNS));
  endfunction

  // Stream of small triangles, each in one tile
  function automatic bit [31:0] triangle_stream(int count, ref bit [31:0] starts[$]);
    ListWriter list;
    bit [31:0] base;
    int tiles[$];
    list = writer(count / 32 + 4);
    base = list.address;
    all_tiles(tiles);
    shuffle(tiles);
    starts.delete();
    for (int k = 0; k < count; k++)
      starts.push_back(list.small_triangle(tiles[k % TILES]));
    void'(list.finish());
    return base;
  endfunction

  // Triangle whose clipped box is the scissor and which covers it whole
  function automatic bit [31:0] covering_triangle(ListWriter list, box_t box, bit clockwise);
    int width;
    int height;
    int x;
    int y;
    width = (box.x1 - box.x0 + 200) * SUBPIXELS;
    height = (box.y1 - box.y0 + 200) * SUBPIXELS;
    x = (box.x0 - 100) * SUBPIXELS - random.range(0, 40);
    y = (box.y0 - 100) * SUBPIXELS - random.range(0, 40);
    if (clockwise)
      return list.triangle(x, y, x, y + 2 * height, x + 2 * width, y);
    return list.triangle(x, y, x + 2 * width, y, x, y + 2 * height);
  endfunction

  // Tiles at random fill levels, then units of two RECTs and a TRIANGLE that each cover four rows of eight tiles
  function automatic bit [31:0] append_phase(int row0, int column0, int units, ref bit [31:0] starts[$]);
    ListWriter list;
    bit [31:0] base;
    box_t box;
    int tiles[$];
    int counts[$];
    bit [31:0] phase;
    list = writer(8);
    base = list.address;
    box = '{column0 * TILE_PIXELS, row0 * TILE_PIXELS,
            column0 * TILE_PIXELS + 8 * TILE_PIXELS - 1, minimum(row0 * TILE_PIXELS + 4 * TILE_PIXELS - 1, PANEL_HEIGHT - 1)};
    for (int r = row0; r < row0 + 4; r++)
      for (int c = column0; c < column0 + 8; c++) begin
        tiles.push_back(tile_of(r, c));
        counts.push_back(random.range(0, 7));
      end
    fill_tiles(list, tiles, counts);
    void'(list.state(box.x0, box.y0, box.x1, box.y1));
    phase = {list.address[31:6] + 26'd1, 6'b0};
    void'(list.jump(phase));
    list.move(phase);
    starts.delete();
    for (int u = 0; u < units; u++) begin
      starts.push_back(list.rect((box.x0 - random.range(0, 60)) * SUBPIXELS, (box.y0 - random.range(0, 60)) * SUBPIXELS,
                                 (box.x1 + random.range(1, 60)) * SUBPIXELS, (box.y1 + random.range(1, 60)) * SUBPIXELS));
      void'(list.rect((box.x1 + random.range(1, 300)) * SUBPIXELS, (box.y1 + random.range(1, 100)) * SUBPIXELS,
                      (box.x0 - random.range(0, 300)) * SUBPIXELS, (box.y0 - random.range(0, 100)) * SUBPIXELS));
      void'(covering_triangle(list, box, u % 2 == 1));
    end
    void'(list.state(0, 0, PANEL_WIDTH - 1, PANEL_HEIGHT - 1));
    void'(list.finish());
    return base;
  endfunction

  `include "dlp_tb_tests.svh"

endmodule
