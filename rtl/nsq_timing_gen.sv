module nsq_timing_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  input  logic [19:0] strobe_config,
  input  logic [7:0]  t_rhw_config,
  input  logic [7:0]  t_rhz_config,
  input  logic [7:0]  t_cs_config,
  input  logic [7:0]  poll_gap_config,
  input  logic        wp_config,

  // bus operations from the sequencer
  input  logic        op_valid,
  input  logic [2:0]  op_kind,
  input  logic [7:0]  op_byte,
  input  logic [7:0]  op_count,
  input  logic [15:0] op_count_less,
  input  logic [1:0]  op_ce,
  input  logic        op_hold,
  output logic        op_accept,
  output logic        write_go,
  output logic        write_buf_go,
  output logic        read_go,
  output logic        read_buf_go,
  output logic        wait_go,
  input  logic        repoll,
  input  logic        ce_release,
  output logic        status_valid,
  output logic        busy,
  output logic        command_loaded,

  // buffer
  input  logic        fo_valid,
  input  logic [7:0]  fo_byte,
  output logic        fo_take,
  input  logic        fi_ready,
  output logic        fi_reserve,
  output logic        fi_capture,

  // flash output registers
  input  logic [3:0]  ce_n,
  input  logic        cle,
  input  logic        ale,
  input  logic        we_n,
  input  logic        re_n,
  input  logic [7:0]  dq_out,
  input  logic        dq_oe,
  output logic [3:0]  ce_n_next,
  output logic        cle_next,
  output logic        ale_next,
  output logic        we_n_next,
  output logic        re_n_next,
  output logic        wp_n_next,
  output logic [7:0]  dq_out_next,
  output logic        dq_oe_next,
  output logic        capture
);

  localparam logic [2:0] OP_WAIT = 3'd0;
  localparam logic [2:0] OP_CMD = 3'd1;
  localparam logic [2:0] OP_ADDR = 3'd2;
  localparam logic [2:0] OP_DOUT = 3'd3;
  localparam logic [2:0] OP_DOUT_BUF = 3'd4;
  localparam logic [2:0] OP_STATUS = 3'd5;
  localparam logic [2:0] OP_DIN_BUF = 3'd6;

  typedef enum logic [2:0] {
    P_IDLE,
    P_LOW,
    P_HIGH,
    P_WAIT,
    P_PAUSE
  } phase_t;

  // timing registers, phases clamped to two cycles
  logic [3:0]  we_low;
  logic [3:0]  we_high;
  logic [3:0]  re_low;
  logic [3:0]  re_high;
  logic [3:0]  capture_at;
  logic [7:0]  t_rhw;
  logic [7:0]  t_rhz;
  logic [7:0]  t_cs;
  logic [7:0]  poll_gap;
  logic        wp_level;

  phase_t      phase;
  logic [7:0]  timer;
  logic [15:0] left;
  logic        left_nonzero;
  logic        timer_one;
  logic        timer_up;
  logic        reading;
  logic        preloaded;
  logic        block;
  logic [7:0]  rhw_left;
  logic [7:0]  rhz_left;
  logic [7:0]  cs_left;
  logic [7:0]  gap_left;
  logic [14:0] capture_mark;
  logic        capture_pending;
  logic [14:0] capture_status;
  logic        status_valid_q;
  logic        fi_capture_q;

  logic [3:0]  ce_target;
  logic        ce_ok;
  logic        op_write;
  logic        op_read;
  logic        boundary;
  logic        continuing;
  logic        write_clear;
  logic        write_ready;
  logic        read_ready;
  logic        start_write;
  logic        start_read;
  logic        start_wait;
  logic        next_write;
  logic        next_read;
  logic        pausing;
  logic        preload;
  logic        status_tail;
  logic        ce_switch;
  logic        go_idle;
  logic        unload;
  logic        release_ce;
  logic        read_rise;
  logic [14:0] mark_insert;
  logic [7:0]  write_byte;
  logic        low_end;
  logic        ce_moves;
  logic        ce_change;
  logic        output_change;
  logic        take_raw;
  logic        next_raw;
  logic        reserve_raw;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      we_low <= 4'd6;
      we_high <= 4'd6;
      re_low <= 4'd6;
      re_high <= 4'd6;
      capture_at <= 4'd6;
      t_rhw <= 8'd24;
      t_rhz <= 8'd24;
      t_cs <= 8'd9;
      poll_gap <= 8'd16;
      wp_level <= 1'b0;
    end else begin
      we_low <= (strobe_config[3:0] < 4'd2) ? 4'd2 : strobe_config[3:0];
      we_high <= (strobe_config[7:4] < 4'd2) ? 4'd2 : strobe_config[7:4];
      re_low <= (strobe_config[11:8] < 4'd2) ? 4'd2 : strobe_config[11:8];
      re_high <= (strobe_config[15:12] < 4'd2) ? 4'd2 : strobe_config[15:12];
      capture_at <= (strobe_config[19:16] == 4'd0) ? 4'd1 : strobe_config[19:16];
      t_rhw <= t_rhw_config;
      t_rhz <= t_rhz_config;
      t_cs <= t_cs_config;
      poll_gap <= poll_gap_config;
      wp_level <= wp_config;
    end
  end

  assign wp_n_next = wp_level;

  // what the presented operation needs
  assign ce_target = ~(4'd1 << op_ce);
  assign ce_ok = (ce_n == ce_target);
  assign op_write = (op_kind == OP_CMD) | (op_kind == OP_ADDR) | (op_kind == OP_DOUT) | (op_kind == OP_DOUT_BUF);
  assign op_read = (op_kind == OP_STATUS) | (op_kind == OP_DIN_BUF);
  assign write_byte = (op_kind == OP_DOUT_BUF) ? fo_byte : op_byte;

  // a phase ends, or nothing runs
  // timer == 1, timer <= 1 and left != 0 are kept as registers beside the counters
  assign boundary = (phase == P_IDLE) | (phase == P_PAUSE) | ((phase == P_HIGH) & timer_one) | ((phase == P_WAIT) & timer_up);
  assign continuing = boundary & ((phase == P_PAUSE) | (phase == P_HIGH)) & left_nonzero & ~flush;

  assign write_clear = (rhw_left == 8'd0) & (rhz_left == 8'd0) & (gap_left == 8'd0) & (cs_left == 8'd0);
  assign write_ready = ce_ok & write_clear & ~block & ~op_hold & ((op_kind != OP_DOUT_BUF) | fo_valid);
  assign read_ready = ce_ok & (cs_left == 8'd0) & ~block & ~dq_oe & ((op_kind != OP_DIN_BUF) | fi_ready);

  // whether an operation of each kind would start now, from the registers alone, so that the
  // sequencer forms its accept from the instruction word in a few gates; flush is left out, as
  // the sequencer's registers give it priority
  assign wait_go = boundary & ~(((phase == P_PAUSE) | (phase == P_HIGH)) & left_nonzero);
  assign write_go = wait_go & ce_ok & write_clear & ~block;
  assign write_buf_go = write_go & fo_valid;
  assign read_go = wait_go & ce_ok & (cs_left == 8'd0) & ~block & ~dq_oe;
  assign read_buf_go = read_go & fi_ready;

  // next byte of a data phase, or a pause with the strobe high
  assign next_write = continuing & ~reading & fo_valid & ~block;
  assign next_read = continuing & reading & fi_ready & ~block;
  assign pausing = continuing & ~next_write & ~next_read;

  // a new operation
  assign start_wait = boundary & ~continuing & op_valid & ~flush & (op_kind == OP_WAIT);
  assign start_write = boundary & ~continuing & op_valid & ~flush & op_write & write_ready;
  assign start_read = boundary & ~continuing & op_valid & ~flush & op_read & read_ready;
  assign op_accept = start_wait | start_write | start_read;

  // command and address wait in the output registers for tRHW, tRHZ, tCS or the poll gap
  // after the status byte is captured the next command may load during the rest of RE# high
  assign status_tail = (phase == P_HIGH) & reading & ~left_nonzero & ~capture_pending & ce_ok;
  assign preload = ((boundary & ~continuing) | status_tail) & op_valid & ~flush & op_write & (op_kind != OP_DOUT_BUF) & ~write_ready & ~block & ~preloaded;
  assign ce_switch = boundary & ~continuing & op_valid & ~flush & ~ce_ok & ~block & ~preload & (preloaded | ~op_write | (op_kind == OP_DOUT_BUF));
  assign go_idle = boundary & ~continuing & (phase != P_IDLE) & ~op_accept & ~preload & ~preloaded & ~ce_switch;
  assign unload = (phase == P_IDLE) & preloaded & (~op_valid | flush) & ~block;
  assign release_ce = (phase == P_IDLE) & ~preloaded & ~op_valid & ce_release & ~block & (ce_n != 4'hF);

  assign low_end = (phase == P_LOW) & timer_one;
  assign read_rise = low_end & reading;
  assign mark_insert = (start_read | next_read) ? (15'd1 << (capture_at - 4'd1)) : 15'd0;

  // output values
  always_comb begin
    ce_n_next = ce_n;
    cle_next = cle;
    ale_next = ale;
    we_n_next = we_n;
    re_n_next = re_n;
    dq_out_next = dq_out;
    dq_oe_next = dq_oe;

    if (low_end) begin
      we_n_next = 1'b1;
      re_n_next = 1'b1;
    end

    if (start_write) begin
      ce_n_next = ce_target;
      cle_next = (op_kind == OP_CMD);
      ale_next = (op_kind == OP_ADDR);
      we_n_next = 1'b0;
      dq_out_next = write_byte;
      dq_oe_next = 1'b1;
    end else if (next_write) begin
      we_n_next = 1'b0;
      dq_out_next = fo_byte;
    end else if (start_read | next_read) begin
      ce_n_next = ce_target;
      cle_next = 1'b0;
      ale_next = 1'b0;
      re_n_next = 1'b0;
    end else if (preload) begin
      ce_n_next = ce_target;
      cle_next = (op_kind == OP_CMD);
      ale_next = (op_kind == OP_ADDR);
      dq_out_next = op_byte;
      dq_oe_next = 1'b0;
    end else if (ce_switch) begin
      ce_n_next = ce_target;
      cle_next = 1'b0;
      ale_next = 1'b0;
      dq_oe_next = 1'b0;
    end else if (go_idle | unload | start_wait) begin
      cle_next = 1'b0;
      ale_next = 1'b0;
      dq_oe_next = 1'b0;
    end else if (release_ce) begin
      ce_n_next = 4'hF;
    end
  end

  // which outputs change, from each event and the registers alone: the events are exclusive
  // (the LOW phase end against phase boundaries, the rest by their conditions), so this equals
  // comparing the next outputs with the registers, without waiting for the output multiplexers
  assign ce_moves = (ce_target != ce_n);
  assign ce_change = ((start_write | start_read | next_read | preload | ce_switch) & ce_moves) | release_ce;
  assign output_change = (low_end & (~we_n | ~re_n))
    | (start_write & (we_n | ce_moves | (cle != (op_kind == OP_CMD)) | (ale != (op_kind == OP_ADDR)) | (dq_out != write_byte) | ~dq_oe))
    | (next_write & (we_n | (dq_out != fo_byte)))
    | ((start_read | next_read) & (ce_moves | cle | ale | re_n))
    | (preload & (ce_moves | (cle != (op_kind == OP_CMD)) | (ale != (op_kind == OP_ADDR)) | (dq_out != op_byte) | dq_oe))
    | (ce_switch & (ce_moves | cle | ale | dq_oe))
    | ((go_idle | unload | start_wait) & (cle | ale | dq_oe))
    | release_ce;

  property change_matches_outputs;
    @(posedge clk) disable iff (!rst_n)
      output_change == ({ce_n_next, cle_next, ale_next, we_n_next, re_n_next, dq_out_next, dq_oe_next} != {ce_n, cle, ale, we_n, re_n, dq_out, dq_oe});
  endproperty

  property ce_change_matches;
    @(posedge clk) disable iff (!rst_n) ce_change == (ce_n_next != ce_n);
  endproperty

  assert property (change_matches_outputs);
  assert property (ce_change_matches);

  property counter_flags_match;
    @(posedge clk) disable iff (!rst_n) (timer_one == (timer == 8'd1)) & (timer_up == (timer <= 8'd1)) & (left_nonzero == (left != 16'd0));
  endproperty

  assert property (counter_flags_match);

  // phase sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= P_IDLE;
      timer <= '0;
      timer_one <= 1'b0;
      timer_up <= 1'b1;
      left <= '0;
      left_nonzero <= 1'b0;
      reading <= 1'b0;
      preloaded <= 1'b0;
    end else begin
      // phases are at least two cycles, so a loaded phase timer is never 1
      if (start_write | start_read) begin
        phase <= P_LOW;
        timer <= {4'd0, start_read ? re_low : we_low};
        timer_one <= 1'b0;
        timer_up <= 1'b0;
        reading <= start_read;
        left <= ((op_kind == OP_DOUT_BUF) | (op_kind == OP_DIN_BUF)) ? op_count_less : 16'd0;
        left_nonzero <= ((op_kind == OP_DOUT_BUF) | (op_kind == OP_DIN_BUF)) & (op_count_less != 16'd0);
        preloaded <= 1'b0;
      end else if (start_wait) begin
        phase <= P_WAIT;
        timer <= (op_count == 8'd0) ? 8'd1 : op_count;
        timer_one <= (op_count <= 8'd1);
        timer_up <= (op_count <= 8'd1);
        left <= '0;
        left_nonzero <= 1'b0;
      end else if (next_write | next_read) begin
        phase <= P_LOW;
        timer <= {4'd0, reading ? re_low : we_low};
        timer_one <= 1'b0;
        timer_up <= 1'b0;
        left <= left - 16'd1;
        left_nonzero <= (left != 16'd1);
      end else if (pausing) begin
        phase <= P_PAUSE;
      end else if (boundary & (phase != P_IDLE) & (phase != P_PAUSE)) begin
        phase <= P_IDLE;
      end else if ((phase == P_LOW) & timer_one) begin
        phase <= P_HIGH;
        timer <= {4'd0, reading ? re_high : we_high};
        timer_one <= 1'b0;
        timer_up <= 1'b0;
      end else if (phase != P_IDLE) begin
        timer <= timer - 8'd1;
        timer_one <= (timer == 8'd2);
        timer_up <= (timer == 8'd1) | (timer == 8'd2);
      end

      if (flush & (phase == P_PAUSE)) begin
        phase <= P_IDLE;
        left <= '0;
        left_nonzero <= 1'b0;
      end else if (flush & ((phase == P_LOW) | (phase == P_HIGH))) begin
        left <= '0;
        left_nonzero <= 1'b0;
      end else if (flush & (phase == P_WAIT)) begin
        phase <= P_IDLE;
      end

      if (preload) begin
        preloaded <= 1'b1;
      end else if (unload) begin
        preloaded <= 1'b0;
      end
    end
  end

  // two-cycle rule and bus waits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block <= 1'b0;
      rhw_left <= '0;
      rhz_left <= '0;
      cs_left <= '0;
      gap_left <= '0;
    end else begin
      block <= output_change;

      if (read_rise) begin
        rhw_left <= (t_rhw == 8'd0) ? 8'd0 : t_rhw - 8'd1;
        rhz_left <= (t_rhz == 8'd0) ? 8'd0 : t_rhz - 8'd1;
      end else begin
        rhw_left <= (rhw_left == 8'd0) ? 8'd0 : rhw_left - 8'd1;
        rhz_left <= (rhz_left == 8'd0) ? 8'd0 : rhz_left - 8'd1;
      end

      if (ce_change) begin
        cs_left <= (t_cs == 8'd0) ? 8'd0 : t_cs - 8'd1;
      end else if (cs_left != 8'd0) begin
        cs_left <= cs_left - 8'd1;
      end

      if (repoll) begin
        gap_left <= poll_gap;
      end else if (gap_left != 8'd0) begin
        gap_left <= gap_left - 8'd1;
      end
    end
  end

  // capture point counted from the RE# fall
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_mark <= '0;
      capture_pending <= 1'b0;
      capture_status <= '0;
      status_valid_q <= 1'b0;
      fi_capture_q <= 1'b0;
    end else begin
      capture_mark <= flush ? 15'd0 : ((capture_mark >> 1) | mark_insert);
      capture_pending <= ~flush & ((capture_mark[14:1] != 14'd0) | start_read | next_read);
      capture_status <= (capture_status >> 1) | ((start_read & (op_kind == OP_STATUS)) ? mark_insert : 15'd0);
      status_valid_q <= capture_mark[0] & capture_status[0] & ~flush;
      fi_capture_q <= capture_mark[0] & ~capture_status[0] & ~flush;
    end
  end

  assign capture = capture_mark[0];
  assign status_valid = status_valid_q;
  assign fi_capture = fi_capture_q;
  // the buffer's strobes leave flush out, since every buffer register that they load gives
  // flush priority; the flush pulse then starts no path into the buffer through them
  assign take_raw = op_valid & (op_kind == OP_DOUT_BUF) & write_buf_go;
  assign next_raw = boundary & ((phase == P_PAUSE) | (phase == P_HIGH)) & left_nonzero & ~block;
  assign reserve_raw = op_valid & (op_kind == OP_DIN_BUF) & read_buf_go;
  assign fo_take = take_raw | (next_raw & ~reading & fo_valid);
  assign fi_reserve = reserve_raw | (next_raw & reading & fi_ready);

  property buffer_strobes_match;
    @(posedge clk) disable iff (!rst_n)
      ~flush |-> ((fo_take == ((start_write & (op_kind == OP_DOUT_BUF)) | next_write)) & (fi_reserve == ((start_read & (op_kind == OP_DIN_BUF)) | next_read)));
  endproperty

  assert property (buffer_strobes_match);
  assign command_loaded = (start_write | preload) & (op_kind == OP_CMD);
  assign busy = (phase != P_IDLE) | preloaded | capture_pending | fi_capture_q | status_valid_q;

  property capture_pending_matches;
    @(posedge clk) disable iff (!rst_n) capture_pending == (capture_mark != 15'd0);
  endproperty

  assert property (capture_pending_matches);

endmodule
