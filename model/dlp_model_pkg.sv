// Display-list processor reference model
package dlp_model_pkg;

  // Panel, tiles and list memory
  localparam int COLUMNS       = 20;
  localparam int ROWS          = 8;
  localparam int TILES         = COLUMNS * ROWS;
  localparam int BANKS         = 8;
  localparam int LANES         = dlp_pkg::LANES;
  localparam int CHUNKS        = 64;
  localparam int PANEL_WIDTH   = 1280;
  localparam int PANEL_HEIGHT  = 480;
  localparam int TILE_PIXELS   = 64;
  localparam int STACK_DEPTH   = 8;
  localparam int SUBPIXELS     = 16;

  // Opcodes
  localparam bit [3:0] OP_STATE    = 4'd1;
  localparam bit [3:0] OP_TRIANGLE = 4'd2;
  localparam bit [3:0] OP_RECT     = 4'd3;
  localparam bit [3:0] OP_JUMP     = 4'd4;
  localparam bit [3:0] OP_CALL     = 4'd5;
  localparam bit [3:0] OP_RETURN   = 4'd6;
  localparam bit [3:0] OP_END      = 4'd7;

  // Register map
  localparam bit [15:0] REG_CONTROL   = 16'h0000;
  localparam bit [15:0] REG_STATUS    = 16'h0004;
  localparam bit [15:0] REG_FAULT     = 16'h0008;
  localparam bit [15:0] REG_FAULT_PC  = 16'h000C;
  localparam bit [15:0] REG_LIST_BASE = 16'h0010;
  localparam bit [15:0] REG_THRESHOLD = 16'h0014;
  localparam bit [15:0] REG_PRIMS     = 16'h0018;
  localparam bit [15:0] REG_APPENDS   = 16'h001C;
  localparam bit [15:0] REG_FRAMES    = 16'h0020;
  localparam bit [15:0] REG_FREE_LOW  = 16'h0024;
  localparam bit [15:0] REG_FREE_HIGH = 16'h0028;
  localparam bit [15:0] REG_SPARE     = 16'h002C;

  // FAULT bits
  localparam int FAULT_OPCODE     = 0;
  localparam int FAULT_OVERFLOW   = 1;
  localparam int FAULT_UNDERFLOW  = 2;
  localparam int FAULT_AXI        = 3;
  localparam int FAULT_LISTS_FULL = 4;

  // STATUS fields
  localparam int STATUS_BUSY  = 0;
  localparam int STATUS_STALL = 1;
  localparam int STATUS_FAULT = 2;

  // Slot states
  localparam int SLOT_FREE     = 0;
  localparam int SLOT_CLOSING  = 1;
  localparam int SLOT_READY    = 2;
  localparam int SLOT_READING  = 3;
  localparam int SLOT_DRAINING = 4;

  // AXI responses
  localparam bit [1:0] RESP_OKAY   = 2'd0;
  localparam bit [1:0] RESP_EXOKAY = 2'd1;
  localparam bit [1:0] RESP_SLVERR = 2'd2;
  localparam bit [1:0] RESP_DECERR = 2'd3;

  typedef enum int {ACCESS_NONE, ACCESS_W, ACCESS_R, ACCESS_RW, ACCESS_W1C} access_t;

  typedef struct {
    int x0;
    int y0;
    int x1;
    int y1;
  } box_t;

  localparam box_t WHOLE_PANEL = '{0, 0, PANEL_WIDTH - 1, PANEL_HEIGHT - 1};

  // Tile geometry
  function automatic int bank_of(int tile);
    return (tile % COLUMNS) % BANKS;
  endfunction

  function automatic int tile_of(int row, int column);
    return row * COLUMNS + column;
  endfunction

  // A tile takes a chunk at its first entry and at its 7th, 15th, 23rd and so on.
  function automatic int chunks_for(int entries);
    return entries == 0 ? 0 : 1 + (entries + 1) / 8;
  endfunction

  function automatic bit takes_chunk(int entries_after);
    return entries_after == 1 || entries_after % 8 == 7;
  endfunction

  function automatic int floor_div(int value, int divisor);
    int quotient = value / divisor;
    if (value % divisor != 0 && ((value < 0) != (divisor < 0)))
      quotient--;
    return quotient;
  endfunction

  function automatic int maximum(int a, int b);
    return a > b ? a : b;
  endfunction

  function automatic int minimum(int a, int b);
    return a < b ? a : b;
  endfunction

  // Access, implemented bits and reset value of each register
  function automatic access_t access_of(bit [15:0] address);
    case ({address[15:2], 2'b00})
      REG_CONTROL:   return ACCESS_W;
      REG_STATUS:    return ACCESS_R;
      REG_FAULT:     return ACCESS_W1C;
      REG_FAULT_PC:  return ACCESS_R;
      REG_LIST_BASE: return ACCESS_RW;
      REG_THRESHOLD: return ACCESS_RW;
      REG_PRIMS:     return ACCESS_RW;
      REG_APPENDS:   return ACCESS_RW;
      REG_FRAMES:    return ACCESS_RW;
      REG_FREE_LOW:  return ACCESS_R;
      REG_FREE_HIGH: return ACCESS_R;
      REG_SPARE:     return ACCESS_RW;
      default:       return ACCESS_NONE;
    endcase
  endfunction

  function automatic bit [31:0] field_mask(bit [15:0] address);
    case ({address[15:2], 2'b00})
      REG_CONTROL:   return 32'h0000_0001;
      REG_STATUS:    return 32'h0000_F777;
      REG_FAULT:     return 32'h0000_001F;
      REG_FAULT_PC:  return 32'hFFFF_FFF8;
      REG_LIST_BASE: return 32'hFFFF_FFF8;
      REG_THRESHOLD: return 32'h0000_007F;
      REG_PRIMS:     return 32'hFFFF_FFFF;
      REG_APPENDS:   return 32'hFFFF_FFFF;
      REG_FRAMES:    return 32'hFFFF_FFFF;
      REG_FREE_LOW:  return 32'h7F7F_7F7F;
      REG_FREE_HIGH: return 32'h7F7F_7F7F;
      REG_SPARE:     return 32'h0000_00FF;
      default:       return 32'h0;
    endcase
  endfunction

  function automatic bit [31:0] reset_value(bit [15:0] address);
    case ({address[15:2], 2'b00})
      REG_THRESHOLD: return 32'd8;
      REG_FREE_LOW:  return 32'h4040_4040;
      REG_FREE_HIGH: return 32'h4040_4040;
      default:       return 32'h0;
    endcase
  endfunction

  // Collisions, where a set wins over a clear and a write over an increment
  function automatic bit [31:0] fault_after(bit [31:0] old, bit [31:0] set, bit [31:0] clear);
    return (old & ~clear) | set;
  endfunction

  function automatic bit [31:0] counter_after(bit [31:0] old, bit written, bit [31:0] data, bit [31:0] increment);
    return written ? data : old + increment;
  endfunction

  function automatic bit [31:0] free_word(int free[BANKS], int first);
    bit [31:0] word = '0;
    for (int b = 0; b < 4; b++)
      word[b * 8 +: 7] = 7'(free[first + b]);
    return word;
  endfunction

  // Deterministic random numbers, independent of the simulator's seed
  class Random;
    bit [31:0] state;

    function new(int unsigned seed);
      state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // Memory image seen through the AXI port
  class Memory;
    bit [63:0] words[bit [28:0]];
    bit [1:0]  responses[bit [28:0]];

    function bit [63:0] read(bit [31:0] address);
      return words.exists(address[31:3]) ? words[address[31:3]] : 64'h0;
    endfunction

    function void write(bit [31:0] address, bit [63:0] word);
      words[address[31:3]] = word;
    endfunction

    function bit [1:0] response(bit [31:0] address);
      return responses.exists(address[31:3]) ? responses[address[31:3]] : RESP_OKAY;
    endfunction

    function void set_response(bit [31:0] address, bit [1:0] response);
      if (response == RESP_OKAY)
        responses.delete(address[31:3]);
      else
        responses[address[31:3]] = response;
    endfunction

    function void clear();
      words.delete();
      responses.delete();
    endfunction
  endclass

  // Command words, with random bits in every field that the block ignores
  class ListWriter;
    Memory memory;
    Random random;
    bit [31:0] address;
    bit fill_ignored = 1;

    function new(Memory memory, Random random, bit [31:0] address);
      this.memory = memory;
      this.random = random;
      this.address = {address[31:3], 3'b000};
    endfunction

    function bit [31:0] junk();
      return fill_ignored ? random.next() : 32'h0;
    endfunction

    function bit [31:0] put(bit [63:0] word);
      bit [31:0] at = address;
      memory.write(address, word);
      address += 8;
      return at;
    endfunction

    function void move(bit [31:0] to);
      address = {to[31:3], 3'b000};
    endfunction

    function bit [63:0] vertex(int x, int y, bit [31:0] upper);
      return {upper, 16'(y), 16'(x)};
    endfunction

    function bit [31:0] state(int x0, int y0, int x1, int y1);
      bit [63:0] word = {junk(), junk()};
      word[63:60] = OP_STATE;
      word[10:0]  = 11'(x0);
      word[24:16] = 9'(y0);
      word[42:32] = 11'(x1);
      word[56:48] = 9'(y1);
      return put(word);
    endfunction

    function bit [31:0] triangle(int x0, int y0, int x1, int y1, int x2, int y2);
      bit [31:0] at = put(vertex(x0, y0, {OP_TRIANGLE, 28'(junk())}));
      void'(put(vertex(x1, y1, junk())));
      void'(put(vertex(x2, y2, junk())));
      void'(put({junk(), junk()}));
      return at;
    endfunction

    function bit [31:0] rect(int x0, int y0, int x1, int y1);
      bit [31:0] at = put(vertex(x0, y0, {OP_RECT, 28'(junk())}));
      void'(put(vertex(x1, y1, junk())));
      return at;
    endfunction

    function bit [31:0] flow(bit [3:0] opcode, bit [31:0] target);
      return put({opcode, 28'(junk()), target[31:3], 3'(junk())});
    endfunction

    function bit [31:0] jump(bit [31:0] target);
      return flow(OP_JUMP, target);
    endfunction

    function bit [31:0] call(bit [31:0] target);
      return flow(OP_CALL, target);
    endfunction

    function bit [31:0] ret();
      return put({OP_RETURN, 28'(junk()), junk()});
    endfunction

    function bit [31:0] finish();
      return put({OP_END, 28'(junk()), junk()});
    endfunction

    function bit [31:0] opcode(bit [3:0] value);
      return put({value, 28'(junk()), junk()});
    endfunction

    // Rectangle over whole tiles, in tile rows and columns
    function bit [31:0] tiles(int row0, int column0, int row1, int column1);
      return rect(column0 * TILE_PIXELS * SUBPIXELS + 24, row0 * TILE_PIXELS * SUBPIXELS + 24,
                  column1 * TILE_PIXELS * SUBPIXELS + 1000, row1 * TILE_PIXELS * SUBPIXELS + 1000);
    endfunction

    // Small triangle inside one tile
    function bit [31:0] small_triangle(int tile);
      int x = (tile % COLUMNS) * TILE_PIXELS * SUBPIXELS;
      int y = (tile / COLUMNS) * TILE_PIXELS * SUBPIXELS;
      return triangle(x + random.range(0, 300), y + random.range(0, 200),
                      x + random.range(600, 1000), y + random.range(100, 300),
                      x + random.range(200, 500), y + random.range(400, 500));
    endfunction
  endclass

  // Tile coverage of one primitive
  function automatic box_t scissor_of(bit [63:0] word);
    return '{int'(word[10:0]), int'(word[24:16]), int'(word[42:32]), int'(word[56:48])};
  endfunction

  function automatic int coord_x(bit [63:0] word);
    return int'(signed'(word[15:0]));
  endfunction

  function automatic int coord_y(bit [63:0] word);
    return int'(signed'(word[31:16]));
  endfunction

  // Clip a box in 1/16 pixel and give its tile range, false when nothing is left
  function automatic bit tile_range(int xmin, int ymin, int xmax, int ymax, box_t scissor,
                                    output int column0, output int row0, output int column1, output int row1);
    int px0 = maximum(maximum(floor_div(xmin, SUBPIXELS), scissor.x0), 0);
    int px1 = minimum(minimum(floor_div(xmax, SUBPIXELS), scissor.x1), PANEL_WIDTH - 1);
    int py0 = maximum(maximum(floor_div(ymin, SUBPIXELS), scissor.y0), 0);
    int py1 = minimum(minimum(floor_div(ymax, SUBPIXELS), scissor.y1), PANEL_HEIGHT - 1);
    column0 = 0;
    row0 = 0;
    column1 = -1;
    row1 = -1;
    if (px0 > px1 || py0 > py1)
      return 0;
    column0 = px0 / TILE_PIXELS;
    column1 = px1 / TILE_PIXELS;
    row0 = py0 / TILE_PIXELS;
    row1 = py1 / TILE_PIXELS;
    return 1;
  endfunction

  // The range is in tile columns (x) and rows (y), and is empty (x1 < x0) for a primitive that sends no window
  function automatic void cover_rect(int x0, int y0, int x1, int y1, box_t scissor, output bit hit[TILES],
                                     output box_t range);
    int column0, row0, column1, row1;
    foreach (hit[t])
      hit[t] = 0;
    range = '{0, 0, -1, -1};
    if (!tile_range(minimum(x0, x1), minimum(y0, y1), maximum(x0, x1), maximum(y0, y1), scissor,
                    column0, row0, column1, row1))
      return;
    range = '{column0, row0, column1, row1};
    for (int r = row0; r <= row1; r++)
      for (int c = column0; c <= column1; c++)
        hit[tile_of(r, c)] = 1;
  endfunction

  function automatic void cover_triangle(int x[3], int y[3], box_t scissor, output bit hit[TILES],
                                         output box_t range);
    int column0, row0, column1, row1;
    longint a[3];
    longint b[3];
    longint c[3];
    longint area;
    foreach (hit[t])
      hit[t] = 0;
    range = '{0, 0, -1, -1};
    if (!tile_range(minimum(minimum(x[0], x[1]), x[2]), minimum(minimum(y[0], y[1]), y[2]),
                    maximum(maximum(x[0], x[1]), x[2]), maximum(maximum(y[0], y[1]), y[2]), scissor,
                    column0, row0, column1, row1))
      return;

    // Build the edge equations, turned so that the inside is positive
    for (int k = 0; k < 3; k++) begin
      int n = (k + 1) % 3;
      a[k] = longint'(y[k]) - longint'(y[n]);
      b[k] = longint'(x[n]) - longint'(x[k]);
      c[k] = longint'(x[k]) * longint'(y[n]) - longint'(x[n]) * longint'(y[k]);
    end
    area = c[0] + c[1] + c[2];
    if (area == 0)
      return;
    range = '{column0, row0, column1, row1};
    if (area < 0)
      for (int k = 0; k < 3; k++) begin
        a[k] = -a[k];
        b[k] = -b[k];
        c[k] = -c[k];
      end

    // Test each tile at its corner nearest the inside of each edge
    for (int r = row0; r <= row1; r++)
      for (int col = column0; col <= column1; col++) begin
        bit covered = 1;
        for (int k = 0; k < 3; k++) begin
          longint corner_x = 1024 * longint'(col + (a[k] > 0 ? 1 : 0));
          longint corner_y = 1024 * longint'(r + (b[k] > 0 ? 1 : 0));
          if (a[k] * corner_x + b[k] * corner_y + c[k] < 0)
            covered = 0;
        end
        hit[tile_of(r, col)] = covered;
      end
  endfunction

  // Expected lists of one frame
  class Frame;
    int number;
    bit [31:0] lists[TILES][$];
    bit served[TILES];
    bit requested;

    function int entries(int tile);
      return lists[tile].size();
    endfunction

    // Assign a new queue rather than push in place, because Verilator 5.046 loses a push_back on an element
    // of this array once the class also copies it
    function void add(int tile, bit [31:0] entry);
      lists[tile] = {lists[tile], entry};
    endfunction

    function bit [31:0] entry(int tile, int index);
      return lists[tile][index];
    endfunction

    function Frame copy();
      Frame twin = new;
      twin.number = number;
      twin.requested = requested;
      for (int t = 0; t < TILES; t++) begin
        twin.lists[t] = lists[t];
        twin.served[t] = served[t];
      end
      return twin;
    endfunction

    // Entries of primitives whose first word lies in [low, high)
    function int entries_between(bit [31:0] low, bit [31:0] high);
      int total = 0;
      for (int t = 0; t < TILES; t++)
        for (int i = 0; i < lists[t].size(); i++)
          if (lists[t][i] >= low && lists[t][i] < high)
            total++;
      return total;
    endfunction

    function int appends();
      int total = 0;
      for (int t = 0; t < TILES; t++)
        total += lists[t].size();
      return total;
    endfunction

    // Chunks still held by the tiles that the rasterizer has not read
    function void add_usage(ref int used[BANKS]);
      for (int t = 0; t < TILES; t++)
        if (!served[t]) begin
          int bank = bank_of(t);
          used[bank] += chunks_for(lists[t].size());
        end
    endfunction
  endclass

  typedef struct {
    bit        taken;
    bit [4:0]  faults;
    bit        decode_fault;
    bit [31:0] fault_pc;
    int        prims;
    int        appends;
    bit        ended;
    bit        lists_full;
    bit        stalled;
    int        depth;
  } outcome_t;

  // Block state as software sees it, and the list interpreter
  class Block;
    Memory memory;
    Frame open;
    bit [31:0] stack[$];
    box_t scissor;
    int frames_closed;
    bit busy;
    bit waiting;

    // Registers
    bit [31:0] list_base;
    bit [6:0]  threshold;
    bit [31:0] prims;
    bit [31:0] appends;
    bit [31:0] frames;
    bit [4:0]  fault;
    bit [31:0] fault_pc;
    bit [7:0]  spare;

    function new(Memory memory);
      this.memory = memory;
      reset();
    endfunction

    function Block copy();
      Block twin = new(memory);
      twin.open = open.copy();
      twin.stack = stack;
      twin.scissor = scissor;
      twin.frames_closed = frames_closed;
      twin.busy = busy;
      twin.waiting = waiting;
      twin.list_base = list_base;
      twin.threshold = threshold;
      twin.prims = prims;
      twin.appends = appends;
      twin.frames = frames;
      twin.fault = fault;
      twin.fault_pc = fault_pc;
      twin.spare = spare;
      return twin;
    endfunction

    function void reset();
      open = new;
      open.number = 0;
      stack.delete();
      scissor = WHOLE_PANEL;
      frames_closed = 0;
      busy = 0;
      waiting = 0;
      list_base = 0;
      threshold = 7'd8;
      prims = 0;
      appends = 0;
      frames = 0;
      fault = 0;
      fault_pc = 0;
      spare = 0;
    endfunction

    // Read value of the registers that the model holds exactly
    function bit [31:0] read(bit [15:0] address);
      case ({address[15:2], 2'b00})
        REG_FAULT:     return 32'(fault);
        REG_FAULT_PC:  return {fault_pc[31:3], 3'b000};
        REG_LIST_BASE: return {list_base[31:3], 3'b000};
        REG_THRESHOLD: return 32'(threshold);
        REG_PRIMS:     return prims;
        REG_APPENDS:   return appends;
        REG_FRAMES:    return frames;
        REG_SPARE:     return 32'(spare);
        default:       return 32'h0;
      endcase
    endfunction

    // Apply a software write, and run the list at once for a taken START
    function outcome_t write(bit [15:0] address, bit [31:0] data, int held[BANKS], bit frames_held,
                             output Frame closed);
      outcome_t result = '{default: 0};
      closed = null;
      case ({address[15:2], 2'b00})
        REG_CONTROL:
          if (data[0] && !busy && fault == 0)
            result = start(held, frames_held, closed);
        REG_FAULT: begin
          fault = fault & ~data[4:0];
          if (waiting && lists_full_now(held, frames_held))
            fault[FAULT_LISTS_FULL] = 1;
        end
        REG_LIST_BASE: list_base = {data[31:3], 3'b000};
        REG_THRESHOLD: threshold = data[6:0];
        REG_PRIMS:     prims = data;
        REG_APPENDS:   appends = data;
        REG_FRAMES:    frames = data;
        REG_SPARE:     spare = data[7:0];
        default: ;
      endcase
      return result;
    endfunction

    function bit stalled_now(int used[BANKS]);
      for (int b = 0; b < BANKS; b++)
        if (CHUNKS - used[b] <= int'(threshold))
          return 1;
      return 0;
    endfunction

    // The append left waiting at LISTS_FULL latches it again while no frame can free a chunk
    function bit lists_full_now(int held[BANKS], bit frames_held);
      int used[BANKS];
      if (frames_held)
        return 0;
      foreach (used[b])
        used[b] = held[b];
      open.add_usage(used);
      return stalled_now(used);
    endfunction

    // Append one primitive a window at a time, false when the lists are full. Windows of LANES columns
    // start at the range's first column in every row, and a window that covers no tile still waits on
    // the stall, as it does in the lanes.
    function bit bin(bit [31:0] entry, bit hit[TILES], box_t range, ref int used[BANKS], input bit frames_held,
                     ref outcome_t result);
      for (int r = range.y0; r <= range.y1; r++)
        for (int first = range.x0; first <= range.x1; first += LANES) begin
          if (stalled_now(used)) begin
            if (!frames_held)
              return 0;
            result.stalled = 1;
          end
          for (int c = first; c <= minimum(first + LANES - 1, range.x1); c++) begin
            int t = tile_of(r, c);
            if (hit[t]) begin
              int bank = bank_of(t);
              open.add(t, entry);
              if (takes_chunk(open.entries(t)))
                used[bank] = used[bank] + 1;
              result.appends++;
              appends++;
            end
          end
        end
      return 1;
    endfunction

    function void decode_fault(int cause, bit [31:0] pc, ref outcome_t result);
      if (fault == 0) begin
        fault_pc = {pc[31:3], 3'b000};
        result.decode_fault = 1;
        result.fault_pc = fault_pc;
      end
      fault[cause] = 1;
      result.faults[cause] = 1;
    endfunction

    function bit word_failed(bit [31:0] pc, ref outcome_t result);
      if (memory.response(pc) >= RESP_SLVERR) begin
        decode_fault(FAULT_AXI, pc, result);
        return 1;
      end
      return 0;
    endfunction

    function outcome_t start(int held[BANKS], bit frames_held, output Frame closed);
      outcome_t result = '{default: 0};
      bit [31:0] pc = {list_base[31:3], 3'b000};
      int used[BANKS];
      int steps = 0;
      closed = null;
      result.taken = 1;
      busy = 1;
      waiting = 0;
      stack.delete();
      scissor = WHOLE_PANEL;
      for (int b = 0; b < BANKS; b++)
        used[b] = held[b];
      open.add_usage(used);

      forever begin
        bit [63:0] word;
        steps++;
        if (steps > 200000) begin
          $display("MODEL ERROR: the list at %h does not end", list_base);
          break;
        end
        if (word_failed(pc, result))
          break;
        word = memory.read(pc);
        case (word[63:60])
          OP_STATE: begin
            scissor = scissor_of(word);
            pc += 8;
          end
          OP_TRIANGLE: begin
            int x[3];
            int y[3];
            bit hit[TILES];
            box_t range;
            bit failed = 0;
            for (int i = 0; i < 4 && !failed; i++)
              failed = i > 0 && word_failed(pc + 8 * i, result);
            if (failed)
              break;
            for (int i = 0; i < 3; i++) begin
              x[i] = coord_x(memory.read(pc + 8 * i));
              y[i] = coord_y(memory.read(pc + 8 * i));
            end
            result.prims++;
            prims++;
            cover_triangle(x, y, scissor, hit, range);
            if (!bin(pc, hit, range, used, frames_held, result)) begin
              result.lists_full = 1;
              waiting = 1;
              fault[FAULT_LISTS_FULL] = 1;
              result.faults[FAULT_LISTS_FULL] = 1;
              break;
            end
            pc += 32;
          end
          OP_RECT: begin
            bit hit[TILES];
            box_t range;
            bit [63:0] corner = memory.read(pc + 8);
            if (word_failed(pc + 8, result))
              break;
            result.prims++;
            prims++;
            cover_rect(coord_x(word), coord_y(word), coord_x(corner), coord_y(corner), scissor, hit, range);
            if (!bin(pc, hit, range, used, frames_held, result)) begin
              result.lists_full = 1;
              waiting = 1;
              fault[FAULT_LISTS_FULL] = 1;
              result.faults[FAULT_LISTS_FULL] = 1;
              break;
            end
            pc += 16;
          end
          OP_JUMP:
            pc = {word[31:3], 3'b000};
          OP_CALL: begin
            if (stack.size() == STACK_DEPTH) begin
              decode_fault(FAULT_OVERFLOW, pc, result);
              break;
            end
            stack.push_back(pc + 8);
            pc = {word[31:3], 3'b000};
          end
          OP_RETURN: begin
            if (stack.size() == 0) begin
              decode_fault(FAULT_UNDERFLOW, pc, result);
              break;
            end
            pc = stack.pop_back();
          end
          OP_END: begin
            result.ended = 1;
            open.number = frames_closed;
            closed = open;
            frames_closed++;
            frames++;
            open = new;
            open.number = frames_closed;
            break;
          end
          default: begin
            decode_fault(FAULT_OPCODE, pc, result);
            break;
          end
        endcase
      end

      // Drop BUSY at a fault, since only bursts in flight hold it up
      if (!result.ended)
        busy = 0;
      result.depth = stack.size();
      return result;
    endfunction
  endclass

endpackage
