// Display-list decode
module dlp_decode
  import dlp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        faulted,

  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [31:3] word_pc,
  input  logic        word_error,
  output logic        word_take,

  output logic        redirect,
  output logic [31:3] redirect_pc,
  output logic        halt,

  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [1:0]  cmd_kind,
  output logic [95:0] cmd_data,
  output logic [31:3] cmd_pc,

  output logic [3:0]  fault_event,
  output logic [31:3] fault_pc,
  output logic [3:0]  stack_depth,
  output logic        stack_fill,
  output logic        prim_event,
  output logic        busy
);

  localparam int STACK_DEPTH = 8;

  logic       running;
  logic [1:0] word_index;
  logic       gather_triangle;

  // Classify the word
  logic [3:0] opcode;
  logic       head;
  logic       last;
  logic       op_state;
  logic       op_triangle;
  logic       op_rect;
  logic       op_jump;
  logic       op_call;
  logic       op_return;
  logic       op_end;
  logic       op_unknown;

  assign opcode      = word_data[63:60];
  assign head        = word_index == 2'd0;
  assign last        = word_index == (gather_triangle ? 2'd3 : 2'd1);
  assign op_state    = head & (opcode == OP_STATE);
  assign op_triangle = head & (opcode == OP_TRIANGLE);
  assign op_rect     = head & (opcode == OP_RECT);
  assign op_jump     = head & (opcode == OP_JUMP);
  assign op_call     = head & (opcode == OP_CALL);
  assign op_return   = head & (opcode == OP_RETURN);
  assign op_end      = head & (opcode == OP_END);
  assign op_unknown  = head & ((opcode == 4'd0) | opcode[3]);

  // Take a word
  // A word that completes a command waits for room in the output register. Words
  // behind a branch are left alone in the cycle of its redirect, which flushes them.
  logic output_free;
  logic needs_output;

  assign output_free  = ~cmd_valid | cmd_ready;
  assign needs_output = op_state | op_end | (~head & last);
  assign word_take    = running
                      & ~faulted
                      & ~redirect
                      & word_valid
                      & (~needs_output | output_free);

  // Find faults
  logic fault_opcode;
  logic fault_overflow;
  logic fault_underflow;
  logic fault_axi;
  logic fault_any;

  assign fault_axi       = word_take & word_error;
  assign fault_opcode    = word_take & ~word_error & op_unknown;
  assign fault_overflow  = word_take & ~word_error & op_call & stack_depth[3];
  assign fault_underflow = word_take & ~word_error & op_return & (stack_depth == 4'd0);
  assign fault_any       = fault_axi | fault_opcode | fault_overflow | fault_underflow;

  // Decode the commands
  logic execute;
  logic emit;
  logic emit_prim;
  logic stop;
  logic push;
  logic pop;
  logic branch;

  assign execute   = word_take & ~fault_any;
  assign emit_prim = execute & ~head & last;
  assign emit      = emit_prim | (execute & (op_state | op_end));
  assign push      = execute & op_call;
  assign pop       = execute & op_return;
  assign branch    = execute & (op_jump | op_call | op_return);
  assign stop      = (word_take & (fault_any | op_end)) | (running & faulted);

  // Run from start until END or a fault
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (stop) begin
      running <= 1'b0;
    end
  end

  // Step through multi-word commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index      <= '0;
      gather_triangle <= 1'b0;
    end else if (start) begin
      word_index <= '0;
    end else if (execute) begin
      if (op_triangle || op_rect) begin
        word_index      <= 2'd1;
        gather_triangle <= op_triangle;
      end else if (!head) begin
        word_index <= last ? 2'd0 : word_index + 2'd1;
      end
    end
  end

  // Gather vertices and the entry address
  // Each register loads whenever a word waits at its index, taken or not. The index
  // moves on only with a take, so the last load is the taken word.
  logic [31:0] vertex0;
  logic [31:0] vertex1;
  logic [31:0] vertex2;
  logic [31:3] gather_pc;

  always_ff @(posedge clk) begin
    if (word_valid) begin
      case (word_index)
        2'd0: begin
          vertex0   <= word_data[31:0];
          gather_pc <= word_pc;
        end
        2'd1: vertex1 <= word_data[31:0];
        2'd2: vertex2 <= word_data[31:0];
        default: ;
      endcase
    end
  end

  // Command output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_kind  <= KIND_STATE;
    end else begin
      if (emit) begin
        cmd_valid <= 1'b1;
      end else if (cmd_ready) begin
        cmd_valid <= 1'b0;
      end
      if (emit) begin
        if (op_state) begin
          cmd_kind <= KIND_STATE;
        end else if (op_end) begin
          cmd_kind <= KIND_END;
        end else if (gather_triangle) begin
          cmd_kind <= KIND_TRIANGLE;
        end else begin
          cmd_kind <= KIND_RECT;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      if (op_state) begin
        cmd_data <= {32'd0, word_data};
        cmd_pc   <= word_pc;
      end else if (op_end) begin
        cmd_data <= '0;
        cmd_pc   <= word_pc;
      end else if (gather_triangle) begin
        cmd_data <= {vertex2, vertex1, vertex0};
        cmd_pc   <= gather_pc;
      end else begin
        cmd_data <= {32'd0, word_data[31:0], vertex0};
        cmd_pc   <= gather_pc;
      end
    end
  end

  // Return stack
  logic [31:3] stack [STACK_DEPTH];
  logic [2:0]  stack_top;

  assign stack_top = 3'(stack_depth - 4'd1);

  // Write the entry above the top whenever a CALL waits at the head
  // That entry holds nothing live, so the write needs no take term. A full stack
  // writes nothing, because its CALL faults.
  always_ff @(posedge clk) begin
    if (op_call && !stack_depth[3]) begin
      stack[stack_depth[2:0]] <= word_pc + 29'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stack_depth <= '0;
      stack_fill  <= 1'b0;
    end else begin
      if (start) begin
        stack_depth <= '0;
      end else if (push) begin
        stack_depth <= stack_depth + 4'd1;
      end else if (pop) begin
        stack_depth <= stack_depth - 4'd1;
      end
      stack_fill <= push & (stack_depth == 4'(STACK_DEPTH - 1));
    end
  end

  // Redirect and halt the fetch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      redirect <= 1'b0;
      halt     <= 1'b0;
    end else begin
      redirect <= branch;
      halt     <= stop;
    end
  end

  // Load the target whenever a branch waits at the head
  // The fetch reads redirect_pc only in the cycle after the take.
  always_ff @(posedge clk) begin
    if (op_jump || op_call || op_return) begin
      redirect_pc <= op_return ? stack[stack_top] : word_data[31:3];
    end
  end

  // Report faults and primitives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault_event <= '0;
      prim_event  <= 1'b0;
    end else begin
      fault_event[FAULT_OPCODE]    <= fault_opcode;
      fault_event[FAULT_OVERFLOW]  <= fault_overflow;
      fault_event[FAULT_UNDERFLOW] <= fault_underflow;
      fault_event[FAULT_AXI]       <= fault_axi;
      prim_event                   <= emit_prim;
    end
  end

  always_ff @(posedge clk) begin
    if (fault_any) begin
      fault_pc <= word_pc;
    end
  end

  assign busy = running | cmd_valid;

  // Check the stack bounds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (stack_depth <= 4'(STACK_DEPTH));
      assert (!(start && running));
    end
  end

endmodule
