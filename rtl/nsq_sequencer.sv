module nsq_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  // microcode load and memory test
  input  logic        ucode_we,
  input  logic [7:0]  ucode_addr,
  input  logic [31:0] ucode_wdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din,
  output logic [31:0] bist_dout,

  // bus waits in core cycles
  input  logic [7:0]  t_wb,
  input  logic [7:0]  t_whr,
  input  logic [7:0]  t_adl,
  input  logic [7:0]  t_ccs,
  input  logic [7:0]  t_rr,

  // scheduler choice, registered there
  input  logic        switch_valid,
  input  logic [2:0]  switch_lun,
  input  logic [3:0]  switch_slot,
  input  logic [7:0]  switch_addr,
  input  logic        same_valid,
  input  logic [3:0]  same_slot,
  input  logic [3:0]  same_op,
  input  logic        same_suspend,
  input  logic        cur_suspended,
  input  logic [3:0]  cur_suspended_slot,
  input  logic [7:0]  cur_resume_addr,
  input  logic        cur_cache_open,
  output logic        take_switch,
  output logic        take_same,
  output logic        suspend_same,
  output logic        yield,
  output logic [7:0]  yield_addr,
  output logic        yield_suspendable,
  output logic        yield_data,
  output logic        finish,
  output logic        finish_cache_open,
  output logic        ready_seen,
  output logic        context_valid,
  output logic [2:0]  cur_lun,
  output logic [3:0]  cur_slot,

  // current descriptor
  input  logic [7:0]  desc_opcode,
  input  logic        desc_last,
  input  logic [95:16] desc,
  input  logic [7:0]  desc_tag,
  input  logic        data_ok,
  output logic        job_consumed,

  // completions
  output logic        done_valid,
  output logic [3:0]  done_slot,
  output logic        done_fail,

  // read ring
  output logic        fi_start,
  output logic [7:0]  fi_tag,
  output logic [16:0] fi_count,
  input  logic        fi_busy,

  // timing generator
  output logic        op_valid,
  output logic [2:0]  op_kind,
  output logic [7:0]  op_byte,
  output logic [7:0]  op_count,
  output logic [15:0] op_count_less,
  output logic [1:0]  op_ce,
  output logic        op_hold,
  input  logic        op_accept,
  input  logic        write_go,
  input  logic        write_buf_go,
  input  logic        read_go,
  input  logic        read_buf_go,
  input  logic        wait_go,
  output logic        repoll,
  output logic        ce_release,
  input  logic        status_valid,
  input  logic [7:0]  status_byte,
  input  logic        bus_busy,
  input  logic        rb_ready,
  output logic        poll_continues
);

  localparam logic [3:0] I_CMD = 4'h1;
  localparam logic [3:0] I_ADDR = 4'h2;
  localparam logic [3:0] I_WAIT = 4'h3;
  localparam logic [3:0] I_DOUT = 4'h4;
  localparam logic [3:0] I_DIN = 4'h5;
  localparam logic [3:0] I_STAT = 4'h6;
  localparam logic [3:0] I_JUMP = 4'h7;
  localparam logic [3:0] I_END = 4'h8;
  localparam logic [3:0] I_RET = 4'h9;

  localparam logic [2:0] OP_WAIT = 3'd0;
  localparam logic [2:0] OP_CMD = 3'd1;
  localparam logic [2:0] OP_ADDR = 3'd2;
  localparam logic [2:0] OP_DOUT = 3'd3;
  localparam logic [2:0] OP_DOUT_BUF = 3'd4;
  localparam logic [2:0] OP_STATUS = 3'd5;
  localparam logic [2:0] OP_DIN_BUF = 3'd6;

  localparam logic [7:0] SUSPEND_ENTRY = 8'h1D;
  localparam logic [7:0] RESUME_ENTRY = 8'h1E;

  typedef enum logic [1:0] {
    S_IDLE,
    S_FETCH,
    S_EXEC,
    S_STATUS
  } state_t;

  state_t      state;
  logic [7:0]  pc;
  logic [7:0]  pc_next;
  logic [7:0]  fetched_addr;
  logic [2:0]  byte_index;
  logic        din_started;
  logic        din_open;

  logic [31:0] ir;
  logic [3:0]  ir_op;
  logic [3:0]  ir_flags;
  logic [7:0]  ir_target;
  logic [7:0]  ir_b;
  logic [7:0]  ir_a;

  logic        fetch;
  logic [7:0]  fetch_addr;
  logic [7:0]  mem_addr;
  logic        mem_men;
  logic        mem_wen;
  logic        mem_ren;

  logic        last_flag;
  logic [7:0]  opcode;
  logic [7:0]  entry_addr;
  logic [3:0]  desc_byte_no;
  logic [7:0]  desc_byte;
  logic [2:0]  byte_last;
  logic [7:0]  wait_value;
  logic        condition;
  logic        exec;
  logic        accept;
  logic [15:0] desc_count_less;
  logic        data_wait;
  logic        end_ready;
  logic        status_ready;
  logic        status_done;
  logic        end_op;
  logic        next_work;
  logic        move_on;
  logic        same_cache;
  logic [7:0]  same_addr;

  assign ir_op = ir[31:28];
  assign ir_flags = ir[27:24];
  assign ir_target = ir[23:16];
  assign ir_b = ir[15:8];
  assign ir_a = ir[7:0];
  // flush is left out of the decisions, because every register that they load gives flush
  // priority; it stays on the memory enables, the poll gap and the poll-loop marker
  assign exec = (state == S_EXEC);
  assign pc_next = pc + 8'd1;

  // descriptor fields
  assign opcode = desc_opcode;
  assign last_flag = desc_last;

  // known entries sit at 0x10 + opcode, a cache read that continues a sequence at 0x20 + opcode
  assign entry_addr = {2'b00, cur_cache_open & (opcode == 8'h0B), ~(cur_cache_open & (opcode == 8'h0B)), opcode[3:0]};

  // the next operation of the same LUN starts where the one ending leaves the cache sequence
  assign same_cache = finish_cache_open & (same_op == 4'hB);
  assign same_addr = {2'b00, same_cache, ~same_cache, same_op};

  // the data phase's remaining count, decremented ahead of the instruction select
  assign desc_count_less = desc[95:80] - 16'd1;

  // address cycle and parameter bytes
  always_comb begin
    byte_last = 3'd0;
    desc_byte_no = 4'd2;
    if (ir_op == I_DOUT) begin
      byte_last = 3'd3;
      desc_byte_no = 4'd7 + {1'b0, byte_index};
    end else begin
      case (ir_flags[2:0])
        3'd0: begin
          byte_last = 3'd4;
          desc_byte_no = 4'd2 + {1'b0, byte_index};
        end
        3'd1: begin
          byte_last = 3'd2;
          desc_byte_no = 4'd4 + {1'b0, byte_index};
        end
        3'd2: begin
          byte_last = 3'd4;
          desc_byte_no = (byte_index < 3'd2) ? 4'd2 + {1'b0, byte_index} : 4'd5 + {1'b0, byte_index};
        end
        3'd3: begin
          byte_last = 3'd2;
          desc_byte_no = 4'd7 + {1'b0, byte_index};
        end
        default: begin
          byte_last = 3'd0;
          desc_byte_no = 4'd2;
        end
      endcase
    end
  end

  always_comb begin
    case (desc_byte_no)
      4'd2: desc_byte = desc[23:16];
      4'd3: desc_byte = desc[31:24];
      4'd4: desc_byte = desc[39:32];
      4'd5: desc_byte = desc[47:40];
      4'd6: desc_byte = desc[55:48];
      4'd7: desc_byte = desc[63:56];
      4'd8: desc_byte = desc[71:64];
      4'd9: desc_byte = desc[79:72];
      4'd10: desc_byte = desc[87:80];
      default: desc_byte = desc[23:16];
    endcase
  end

  always_comb begin
    case (ir_flags[2:0])
      3'd1: wait_value = t_wb;
      3'd2: wait_value = t_whr;
      3'd3: wait_value = t_adl;
      3'd4: wait_value = t_ccs;
      3'd5: wait_value = t_rr;
      default: wait_value = ir_a;
    endcase
  end

  always_comb begin
    case (ir_flags[2:0])
      3'd1: condition = last_flag;
      3'd2: condition = cur_cache_open;
      3'd3: condition = rb_ready;
      3'd4: condition = cur_suspended;
      default: condition = 1'b1;
    endcase
  end

  // bus operation of the instruction
  assign data_wait = (ir_op == I_CMD) & ir_flags[1] & ~data_ok;

  always_comb begin
    op_valid = 1'b0;
    op_kind = OP_WAIT;
    op_byte = ir_a;
    op_count = 8'd0;
    op_count_less = 16'd0;
    case (ir_op)
      I_CMD: begin
        op_valid = exec & ~data_wait;
        op_kind = OP_CMD;
        op_byte = (ir_flags[0] & last_flag) ? ir_target : ir_a;
      end
      I_ADDR: begin
        op_valid = exec;
        op_kind = OP_ADDR;
        op_byte = (ir_flags[2:0] == 3'd5) ? ir_a : desc_byte;
      end
      I_WAIT: begin
        op_valid = exec;
        op_kind = OP_WAIT;
        op_count = wait_value;
      end
      I_DOUT: begin
        op_valid = exec;
        op_kind = ir_flags[0] ? OP_DOUT : OP_DOUT_BUF;
        op_byte = desc_byte;
        op_count_less = desc_count_less;
      end
      I_DIN: begin
        op_valid = exec & din_started;
        op_kind = OP_DIN_BUF;
        op_count_less = ir_flags[0] ? 16'd3 : desc_count_less;
      end
      I_STAT: begin
        op_valid = exec;
        op_kind = OP_STATUS;
      end
      default: begin
        op_valid = 1'b0;
      end
    endcase
  end

  assign op_ce = cur_lun[2:1];

  // a command that waits for R/B# is loaded into the output registers at once and strobed only
  // once R/B# is high, so that a RESET behind another target's busy poll keeps the poll loop
  assign op_hold = (ir_op == I_CMD) & ir_flags[2] & ~rb_ready;

  // the timing generator's accept, formed here from the instruction word and its readiness
  always_comb begin
    case (ir_op)
      I_CMD: accept = exec & ~data_wait & (~ir_flags[2] | rb_ready) & write_go;
      I_ADDR: accept = exec & write_go;
      I_WAIT: accept = exec & wait_go;
      I_DOUT: accept = exec & (ir_flags[0] ? write_go : write_buf_go);
      I_DIN: accept = exec & din_started & read_buf_go;
      I_STAT: accept = exec & read_go;
      default: accept = 1'b0;
    endcase
  end

  property accept_matches;
    @(posedge clk) disable iff (!rst_n) ~flush |-> (accept == op_accept);
  endproperty

  assert property (accept_matches);

  // status compare, the first cycle of the poll loop
  assign status_done = (state == S_STATUS) & status_valid;
  assign status_ready = ((status_byte & ir_a) == ir_b);
  assign end_ready = (ir_op == I_END) & exec & ~bus_busy & ~fi_busy;
  assign end_op = end_ready | (status_done & status_ready & ir_flags[1]);
  assign next_work = cur_suspended | switch_valid | same_valid;

  always_comb begin
    fetch = 1'b0;
    fetch_addr = pc_next;
    move_on = 1'b0;
    if (end_op) begin
      fetch = next_work;
      if (cur_suspended) begin
        fetch_addr = RESUME_ENTRY;
      end else if (switch_valid) begin
        fetch_addr = switch_addr;
      end else begin
        fetch_addr = same_addr;
      end
    end else if (status_done) begin
      fetch = 1'b1;
      if (status_ready) begin
        fetch_addr = pc_next;
      end else if (ir_flags[2] & same_suspend) begin
        fetch_addr = SUSPEND_ENTRY;
      end else if (switch_valid) begin
        fetch_addr = switch_addr;
      end else begin
        fetch_addr = ir_target;
      end
    end else if (state == S_IDLE) begin
      fetch = switch_valid;
      fetch_addr = switch_addr;
    end else if (exec) begin
      case (ir_op)
        I_CMD: begin
          fetch = accept | data_wait;
          fetch_addr = data_wait ? (switch_valid ? switch_addr : pc) : ir_b;
        end
        I_ADDR: begin
          move_on = accept & (byte_index == byte_last);
          fetch = move_on;
        end
        I_DOUT: begin
          move_on = accept & (ir_flags[0] ? (byte_index == 3'd3) : 1'b1);
          fetch = move_on;
        end
        I_WAIT, I_DIN: begin
          fetch = accept;
        end
        I_STAT: begin
          fetch = 1'b0;
        end
        I_JUMP: begin
          fetch = 1'b1;
          if (ir_flags[2:0] == 3'd7) begin
            fetch_addr = entry_addr;
          end else if (condition ^ ir_flags[3]) begin
            fetch_addr = ir_target;
          end
        end
        I_RET: begin
          fetch = 1'b1;
          fetch_addr = cur_resume_addr;
        end
        I_END: begin
          fetch = 1'b0;
        end
        default: begin
          fetch = 1'b1;
        end
      endcase
    end
  end

  // context changes
  // a read for the LUN whose erase is polled suspends that erase at once
  assign suspend_same = status_done & ~status_ready & ir_flags[2] & same_suspend;
  assign take_switch = (end_op & ~cur_suspended & switch_valid) | (status_done & ~status_ready & ~suspend_same & switch_valid) | ((state == S_IDLE) & switch_valid) | (exec & data_wait & switch_valid);
  assign take_same = end_op & ~cur_suspended & ~switch_valid & same_valid;
  assign yield = (status_done & ~status_ready & ~suspend_same & switch_valid) | (exec & data_wait & switch_valid);
  assign yield_addr = data_wait ? pc : ir_target;
  assign yield_suspendable = ir_flags[2] & (ir_op == I_STAT);
  assign yield_data = data_wait;
  assign finish = end_op;
  assign finish_cache_open = end_ready & ir_flags[0] & ~last_flag;
  assign ready_seen = status_done & status_ready;
  assign repoll = status_done & ~status_ready & ~suspend_same & ~switch_valid & ~flush;
  assign done_valid = end_op;
  assign done_slot = cur_slot;
  assign done_fail = status_done & ir_flags[0] & status_byte[0];
  assign job_consumed = exec & (ir_op == I_DOUT) & ~ir_flags[0] & ir_flags[1] & accept;
  // the two data phases of a multi-plane read fill the read ring as one stream
  assign din_open = exec & (ir_op == I_DIN) & ~din_started;
  assign fi_start = din_open & ~ir_flags[2];
  assign fi_tag = desc_tag;
  assign fi_count = ir_flags[0] ? 17'd4 : (ir_flags[1] ? {desc[95:80], 1'b0} : {1'b0, desc[95:80]});
  assign ce_release = (state == S_IDLE);
  assign context_valid = (state != S_IDLE);
  assign poll_continues = status_done & (~status_ready | ~ir_flags[1] | next_work) & ~flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      pc <= '0;
      cur_lun <= '0;
      cur_slot <= '0;
      byte_index <= '0;
      din_started <= 1'b0;
    end else if (flush) begin
      state <= S_IDLE;
      byte_index <= '0;
      din_started <= 1'b0;
    end else begin
      if (fetch) begin
        state <= S_FETCH;
      end else if (state == S_FETCH) begin
        state <= S_EXEC;
      end else if (exec & (ir_op == I_STAT) & accept) begin
        state <= S_STATUS;
      end else if (end_op) begin
        state <= S_IDLE;
      end

      if (state == S_FETCH) begin
        pc <= fetched_addr;
      end

      if (take_switch) begin
        cur_lun <= switch_lun;
        cur_slot <= switch_slot;
      end else if (take_same | suspend_same) begin
        cur_slot <= same_slot;
      end else if (end_op & cur_suspended) begin
        cur_slot <= cur_suspended_slot;
      end

      if (move_on) begin
        byte_index <= '0;
      end else if (exec & accept & ((ir_op == I_ADDR) | (ir_op == I_DOUT))) begin
        byte_index <= byte_index + 3'd1;
      end

      if (din_open) begin
        din_started <= 1'b1;
      end else if (exec & (ir_op == I_DIN) & accept) begin
        din_started <= 1'b0;
      end
    end
  end

  // the address of every fetch is kept, and becomes pc when its word arrives, so that the
  // late fetch decision loads only the memory enables and the state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetched_addr <= '0;
    end else begin
      fetched_addr <= fetch_addr;
    end
  end

  // microcode memory port: loads first, then fetches
  assign mem_men = ucode_we | (fetch & ~flush);
  assign mem_wen = ucode_we;
  assign mem_ren = ~ucode_we & fetch & ~flush;
  assign mem_addr = ucode_we ? ucode_addr : fetch_addr;

  nsq_ucode_ram u_ucode (
    .clk(clk),
    .men(mem_men),
    .wen(mem_wen),
    .ren(mem_ren),
    .addr(mem_addr),
    .din(ucode_wdata),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .dout_q(ir)
  );

  assign bist_dout = ir;

  // the BIST enable moves only with both memory enables low at the edges around the change
  property bist_enable_quiet;
    @(posedge clk) disable iff (!rst_n)
      $changed(bist_en) |-> ~$past(mem_men) & ~$past(bist_men) & ~mem_men & ~bist_men;
  endproperty

  assert property (bist_enable_quiet);

  // the queue registers the running descriptor, so its slot must settle a cycle before use
  property descriptor_settled;
    @(posedge clk) disable iff (!rst_n) (state == S_EXEC) |-> $stable(cur_slot);
  endproperty

  assert property (descriptor_settled);

endmodule
