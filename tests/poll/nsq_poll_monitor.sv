`timescale 1ns / 1ps

// One channel's status-poll loops, counted in core cycles from the clock edge that writes a
// status byte into the DQ input register to the edge that loads the next command (CLE high)
// into the flash output registers. Registers are sampled at the falling edge, half a cycle
// after they were loaded.
module nsq_poll_loop #(
  parameter int CHANNEL = 0,
  parameter int LIMIT = 6,
  parameter int TIMEOUT = 256
) (
  input logic       clk,
  input logic       rst_n,
  input logic       flush,
  input logic       capture,
  input logic       capture_is_status,
  input logic [7:0] status_byte,
  input logic       status_done,
  input logic       status_ready,
  input logic       fetch,
  input logic [2:0] lun,
  input logic [7:0] known,
  input logic [7:0] resetting,
  input logic       cle,
  input logic [7:0] command
);

  int unsigned cycle = 0;
  bit          status_loaded = 0;
  bit          open = 0;
  int unsigned open_kind = 0;
  int unsigned open_start = 0;
  int unsigned open_lun = 0;
  logic [7:0]  open_status = '0;

  // results by kind: other polls, busy and ready first polls of an unknown LUN
  localparam int OTHER = 0;
  localparam int FIRST_BUSY = 1;
  localparam int FIRST_READY = 2;

  int unsigned polls[3] = '{0, 0, 0};
  int unsigned measured[3] = '{0, 0, 0};
  int unsigned largest[3] = '{0, 0, 0};
  int unsigned histogram[3][TIMEOUT + 1];
  bit [7:0]    first_ready_luns = '0;
  int unsigned ended = 0;
  int unsigned cut = 0;
  int unsigned over = 0;
  int unsigned faults = 0;
  bit          trace = 0;

  initial trace = $test$plusargs("poll_trace");

  function automatic string kind_name(int unsigned kind);
    return kind == OTHER ? "poll" : (kind == FIRST_READY ? "ready first poll" : "busy first poll");
  endfunction

  task automatic close_loop(int unsigned length, logic [7:0] next_command);
    if (trace) begin
      $display("poll loop trace: %t channel %0d LUN %0d %s status %02h, %0d cycles to command %02h of LUN %0d",
               $realtime, CHANNEL, open_lun, kind_name(open_kind), open_status, length, next_command, lun);
    end
    measured[open_kind]++;
    histogram[open_kind][length > TIMEOUT ? TIMEOUT : length]++;
    if (length > largest[open_kind]) begin
      largest[open_kind] = length;
    end
    if (length > LIMIT) begin
      over++;
      $error("poll loop: channel %0d LUN %0d %s (status %02h) took %0d cycles to the next command (%02h), limit %0d",
             CHANNEL, open_lun, kind_name(open_kind), open_status, length, next_command, LIMIT);
    end
    open = 0;
  endtask

  always @(negedge clk) begin
    cycle++;
    if (rst_n !== 1'b1 || flush === 1'b1) begin
      if (open) begin
        cut++;
      end
      open = 0;
      status_loaded = 0;
    end else begin
      // the command edge closes the loop
      if (open && cle === 1'b1) begin
        close_loop(cycle - open_start, command);
      end else if (open && cycle - open_start >= TIMEOUT) begin
        faults++;
        $error("poll loop: channel %0d LUN %0d %s (status %02h) loaded no command within %0d cycles",
               CHANNEL, open_lun, kind_name(open_kind), open_status, TIMEOUT);
        open = 0;
      end

      // a status byte written at the edge just passed opens the next loop
      if (status_loaded) begin
        if (open) begin
          faults++;
          $error("poll loop: channel %0d status byte %02h while the loop of cycle %0d is still open",
                 CHANNEL, status_byte, open_start);
          open = 0;
        end
        if (status_done !== 1'b1 || $isunknown({fetch, status_ready, lun, known[lun], resetting[lun], cle})) begin
          faults++;
          $error("poll loop: channel %0d status byte %02h with no status compare waiting for it", CHANNEL,
                 status_byte);
        end else if (cle !== 1'b0) begin
          faults++;
          $error("poll loop: channel %0d CLE high in the output registers at the status byte", CHANNEL);
        end else begin
          // a RESET polls its own LUN before the LUN is known, and is no first poll
          if (known[lun] || resetting[lun]) begin
            open_kind = OTHER;
          end else begin
            open_kind = status_ready ? FIRST_READY : FIRST_BUSY;
          end
          if (open_kind == FIRST_READY) begin
            first_ready_luns[lun] = 1'b1;
          end
          open_lun = lun;
          open_status = status_byte;
          polls[open_kind]++;
          // the operation ended with no other work, so no command follows
          if (!fetch) begin
            ended++;
          end else begin
            open = 1;
            open_start = cycle;
          end
        end
      end
      status_loaded = (capture === 1'b1) && (capture_is_status === 1'b1);
    end
  end

  function automatic string spread(int unsigned kind);
    string text;
    text = "";
    for (int length = 0; length <= TIMEOUT; length++) begin
      if (histogram[kind][length] != 0) begin
        text = {text, $sformatf("%s%0d:%0d", text == "" ? "" : " ", length, histogram[kind][length])};
      end
    end
    return text == "" ? "none" : text;
  endfunction

  function automatic string summary();
    return $sformatf({"channel %0d: first polls ready %0d (LUNs %08b), largest loop %0d cycles (%s),",
                      " first polls busy %0d, largest %0d (%s); other polls %0d, largest loop %0d cycles (%s);",
                      " %0d ended the work, %0d cut by a reset or flush"},
                     CHANNEL, polls[FIRST_READY], first_ready_luns, largest[FIRST_READY], spread(FIRST_READY),
                     polls[FIRST_BUSY], largest[FIRST_BUSY], spread(FIRST_BUSY), polls[OTHER], largest[OTHER],
                     spread(OTHER), ended, cut);
  endfunction

endmodule

module nsq_poll_monitor;

  localparam int LIMIT = 6;

  nsq_poll_loop #(.CHANNEL(0), .LIMIT(LIMIT)) u_ch0 (
    .clk(nsq_tb.dut.u_core.u_ch0.clk),
    .rst_n(nsq_tb.dut.u_core.u_ch0.rst_n),
    .flush(nsq_tb.dut.u_core.u_ch0.flush),
    .capture(nsq_tb.dut.u_core.u_ch0.u_io.capture),
    .capture_is_status(nsq_tb.dut.u_core.u_ch0.u_timing.capture_status[0]),
    .status_byte(nsq_tb.dut.u_core.u_ch0.u_io.dq_in_q),
    .status_done(nsq_tb.dut.u_core.u_ch0.u_seq.status_done),
    .status_ready(nsq_tb.dut.u_core.u_ch0.u_seq.status_ready),
    .fetch(nsq_tb.dut.u_core.u_ch0.u_seq.fetch),
    .lun(nsq_tb.dut.u_core.u_ch0.u_seq.cur_lun),
    .known(nsq_tb.dut.u_core.u_ch0.u_sched.known),
    .resetting(nsq_tb.dut.u_core.u_ch0.u_sched.active_reset),
    .cle(nsq_tb.dut.u_core.u_ch0.u_io.cle),
    .command(nsq_tb.dut.u_core.u_ch0.u_io.dq_out)
  );

  nsq_poll_loop #(.CHANNEL(1), .LIMIT(LIMIT)) u_ch1 (
    .clk(nsq_tb.dut.u_core.u_ch1.clk),
    .rst_n(nsq_tb.dut.u_core.u_ch1.rst_n),
    .flush(nsq_tb.dut.u_core.u_ch1.flush),
    .capture(nsq_tb.dut.u_core.u_ch1.u_io.capture),
    .capture_is_status(nsq_tb.dut.u_core.u_ch1.u_timing.capture_status[0]),
    .status_byte(nsq_tb.dut.u_core.u_ch1.u_io.dq_in_q),
    .status_done(nsq_tb.dut.u_core.u_ch1.u_seq.status_done),
    .status_ready(nsq_tb.dut.u_core.u_ch1.u_seq.status_ready),
    .fetch(nsq_tb.dut.u_core.u_ch1.u_seq.fetch),
    .lun(nsq_tb.dut.u_core.u_ch1.u_seq.cur_lun),
    .known(nsq_tb.dut.u_core.u_ch1.u_sched.known),
    .resetting(nsq_tb.dut.u_core.u_ch1.u_sched.active_reset),
    .cle(nsq_tb.dut.u_core.u_ch1.u_io.cle),
    .command(nsq_tb.dut.u_core.u_ch1.u_io.dq_out)
  );

  // a loop still open at the end fails once it has passed the limit, and is listed otherwise
  final begin
    int unsigned over;
    int unsigned faults;
    int unsigned missing;
    int unsigned largest;
    over = u_ch0.over + u_ch1.over;
    faults = u_ch0.faults + u_ch1.faults;
    missing = 0;
    largest = 0;
    $display("poll loop %s", u_ch0.summary());
    $display("poll loop %s", u_ch1.summary());
    if (u_ch0.open && u_ch0.cycle - u_ch0.open_start > LIMIT) begin
      over++;
      $error("poll loop: channel 0 loop of cycle %0d still open at the end", u_ch0.open_start);
    end else if (u_ch0.open) begin
      $display("poll loop channel 0: a loop of %0d cycles so far was still open at the end, not counted",
               u_ch0.cycle - u_ch0.open_start);
    end
    if (u_ch1.open && u_ch1.cycle - u_ch1.open_start > LIMIT) begin
      over++;
      $error("poll loop: channel 1 loop of cycle %0d still open at the end", u_ch1.open_start);
    end else if (u_ch1.open) begin
      $display("poll loop channel 1: a loop of %0d cycles so far was still open at the end, not counted",
               u_ch1.cycle - u_ch1.open_start);
    end
    if (u_ch0.polls[u_ch0.FIRST_READY] == 0) begin
      missing++;
      $error("poll loop: channel 0 saw no ready first poll of a LUN after a reset");
    end
    if (u_ch1.polls[u_ch1.FIRST_READY] == 0) begin
      missing++;
      $error("poll loop: channel 1 saw no ready first poll of a LUN after a reset");
    end
    foreach (u_ch0.largest[kind]) begin
      largest = u_ch0.largest[kind] > largest ? u_ch0.largest[kind] : largest;
      largest = u_ch1.largest[kind] > largest ? u_ch1.largest[kind] : largest;
    end
    if (over == 0 && faults == 0 && missing == 0) begin
      $display("POLL LOOP PASS: %0d loops, at most %0d cycles against the limit of %0d",
               u_ch0.measured.sum() + u_ch1.measured.sum(), largest, LIMIT);
    end else begin
      $display("POLL LOOP FAIL: %0d loops over %0d cycles, %0d unmeasured, %0d channels without a first poll",
               over, LIMIT, faults, missing);
    end
  end

endmodule
