--- a/rtl/nsq_bsr.sv
+++ b/rtl/nsq_bsr.sv
@@ -58,7 +58,14 @@
       end
 
       assign observe[i] = functional[D];
-      assign drive[D] = extest ? latched : functional[D];
+      // a kit cell, so that case analysis on extest cuts the update stage out of the functional
+      // path; synthesis built some of these selections with a consensus term of both inputs
+      sg13g2_mux2_1 u_extest_select (
+        .A0(functional[D]),
+        .A1(latched),
+        .S(extest),
+        .X(drive[D])
+      );
     end else begin : g_sense
       localparam int S = i - drivers_below(i);
 
--- a/rtl/nsq_buffer.sv
+++ b/rtl/nsq_buffer.sv
@@ -27,6 +27,9 @@
   input  logic         fo_take,
   output logic         prog_data_ready,
   output logic         prog_data_ready_next,
+  input  logic         job_consumed,
+  input  logic         job_head_drop,
+  output logic         job_dropped,
 
   // read data from the flash
   input  logic         fi_start,
@@ -75,6 +78,7 @@
   logic        prog_ready_consumed;
   logic [3:0]  pack_slot;
   logic [9:0]  prog_length [8];
+  logic [7:0]  prog_last;
   logic [3:0]  prog_used;
   logic [3:0]  prog_open;
 
@@ -123,6 +127,10 @@
   logic        fo_push;
   logic        fo_pop;
   logic        fo_slot_end;
+  logic        fo_step;
+  logic        drop_take;
+  logic        phase_open;
+  logic        phase_end;
 
   // read ring pointers
   logic [4:0]  read_reserve;
@@ -237,6 +245,12 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (request_new) begin
+      prog_last[prog_reserve[2:0]] <= job_end;
+    end
+  end
+
   // host bytes packed into words
   assign pack_open = (pack_slot != prog_reserve);
   assign pack_last = (pack_pos + 10'd1 == prog_length[pack_slot[2:0]]);
@@ -369,12 +383,30 @@
   assign fo_push = fo_stage2;
   assign fo_valid = (fo_count != 2'd0);
   assign fo_slot_end = (fo_pos + 10'd1 == prog_length[prog_consume[2:0]]);
-  assign fo_pop = fo_take & fo_valid & ((fo_pos[1:0] == 2'd3) | fo_slot_end);
+  assign fo_pop = fo_step & fo_valid & ((fo_pos[1:0] == 2'd3) | fo_slot_end);
+
+  // data of a refused program: while its job is the oldest, its bytes are taken here once the
+  // data phase before them has ended
+  assign drop_take = job_head_drop & ~phase_open & fo_valid;
+  assign fo_step = fo_take | drop_take;
+  assign job_dropped = drop_take & fo_slot_end & prog_last[prog_consume[2:0]];
+  assign phase_end = fo_take & fo_valid & fo_slot_end & prog_last[prog_consume[2:0]];
+
+  // a job's last data phase is open from its start on the bus to its last byte
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      phase_open <= 1'b0;
+    end else if (flush) begin
+      phase_open <= 1'b0;
+    end else begin
+      phase_open <= (phase_open | job_consumed) & ~phase_end;
+    end
+  end
 
   // a full slot waits, registered from the pointers' next values
   assign prog_filled = prog_full - prog_consume;
   assign prog_fill_step = grant_hw & hw_close;
-  assign prog_consume_step = fo_take & fo_valid & fo_slot_end;
+  assign prog_consume_step = fo_step & fo_valid & fo_slot_end;
 
   // the flash side's late take strobe only selects between the two precomputed answers
   assign prog_ready_kept = prog_fill_step ? (prog_filled != 4'd15) : (prog_filled != 4'd0);
@@ -425,7 +457,7 @@
       if (fo_pop) begin
         fo_head <= ~fo_head;
       end
-      if (fo_take & fo_valid) begin
+      if (fo_step & fo_valid) begin
         if (fo_slot_end) begin
           fo_pos <= '0;
           prog_consume <= prog_consume + 4'd1;
--- a/rtl/nsq_channel.sv
+++ b/rtl/nsq_channel.sv
@@ -12,6 +12,7 @@
   input  logic         data_valid,
   input  logic [7:0]   data_byte,
   output logic         data_ready,
+  output logic         desc_ready,
 
   output logic         ev_valid,
   output logic [1:0]   ev_kind,
@@ -54,7 +55,8 @@
   output logic [7:0]   dq_out,
   output logic         dq_oe,
   input  logic [7:0]   dq_in,
-  input  logic         rb_n
+  input  logic         rb_n,
+  output logic         rb_ready
 );
 
   localparam logic [1:0] EV_COMPLETION = 2'd0;
@@ -72,6 +74,7 @@
   logic [7:0]       head_started;
   logic [7:0]       head_ready;
   logic [7:0]       head_blocked;
+  logic [7:0]       head_unrequested;
   logic [3:0][1:0]  tw_finished;
   logic             cancel_refused;
   logic [7:0]       pop;
@@ -92,6 +95,8 @@
   logic             job_head_valid;
   logic [3:0]       job_head_slot;
   logic             job_consumed;
+  logic             job_head_drop;
+  logic             job_dropped;
   logic             queue_empty;
 
   // scheduler and sequencer
@@ -231,6 +236,7 @@
     .head_started(head_started),
     .head_ready(head_ready),
     .head_blocked(head_blocked),
+    .head_unrequested(head_unrequested),
     .pop(pop),
     .tw_finished(tw_finished),
     .done_valid(done_valid),
@@ -259,6 +265,9 @@
     .prog_data_ready(prog_data_ready),
     .prog_data_ready_next(prog_data_ready_next),
     .data_ok(data_ok),
+    .job_head_drop(job_head_drop),
+    .job_dropped(job_dropped),
+    .arrival_room(desc_ready),
     .empty(queue_empty)
   );
 
@@ -274,6 +283,7 @@
     .head_started(head_started),
     .head_ready(head_ready),
     .head_blocked(head_blocked),
+    .head_unrequested(head_unrequested),
     .pop(pop),
     .tw_finished(tw_finished),
     .cancel_valid(cancel_valid),
@@ -466,6 +476,8 @@
     .rb_n_sync(rb_n_sync)
   );
 
+  assign rb_ready = rb_n_sync;
+
   nsq_buffer u_buf (
     .clk(clk),
     .rst_n(rst_n),
@@ -489,6 +501,9 @@
     .fo_take(fo_take),
     .prog_data_ready(prog_data_ready),
     .prog_data_ready_next(prog_data_ready_next),
+    .job_consumed(job_consumed),
+    .job_head_drop(job_head_drop),
+    .job_dropped(job_dropped),
     .fi_start(fi_start),
     .fi_tag(fi_tag),
     .fi_count(fi_count),
--- a/rtl/nsq_config.sv
+++ b/rtl/nsq_config.sv
@@ -18,6 +18,7 @@
   input  logic             ucode_invalidate,
   input  logic             mbist_active,
   input  logic [1:0]       channel_idle,
+  input  logic [1:0]       rb_ready,
   input  logic [1:0]       error_event,
   input  logic [2:0]       slot_id_pad,
 
@@ -29,7 +30,7 @@
   output logic             irq_n
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4E53_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4E53_0002;
   localparam logic [19:0] TIMING0_RESET = 20'h6_6666;
   localparam logic [31:0] TIMING1_RESET = 32'h2F18_0E18;
   localparam logic [31:0] TIMING2_RESET = 32'h0509_183A;
@@ -158,7 +159,7 @@
   always_comb begin
     case (reg_addr)
       A_ID:         reg_rdata = ID_VALUE;
-      A_STATUS:     reg_rdata = {14'd0, channel_idle, 5'd0, slot_id, 2'd0, error_waiting, ucode_rejected_flag, protocol_error_flag, mbist_active, ucode_valid};
+      A_STATUS:     reg_rdata = {12'd0, rb_ready, channel_idle, 5'd0, slot_id, 2'd0, error_waiting, ucode_rejected_flag, protocol_error_flag, mbist_active, ucode_valid};
       A_CONFIG:     reg_rdata = {27'd0, 5'(QUEUE_DEPTH)};
       A_IRQ_ENABLE: reg_rdata = {26'd0, irq_enable, 3'd0};
       8'h10:        reg_rdata = timing0[0];
@@ -173,4 +174,11 @@
     endcase
   end
 
+  // the memory test takes a request only once both channels read their microcode invalid
+  property invalid_while_mbist;
+    @(posedge clk) disable iff (!rst_n) mbist_active |-> (ucode_valid == 2'b00);
+  endproperty
+
+  assert property (invalid_while_mbist);
+
 endmodule
--- a/rtl/nsq_core.sv
+++ b/rtl/nsq_core.sv
@@ -79,6 +79,7 @@
   logic [1:0]        data_valid;
   logic [7:0]        data_byte;
   logic [1:0]        data_ready;
+  logic [1:0]        desc_ready;
   logic [1:0]        ucode_we;
   logic [7:0]        ucode_addr;
   logic [31:0]       ucode_wdata;
@@ -115,6 +116,7 @@
   logic [1:0][31:0]  timing2;
   logic [1:0][31:0]  control;
   logic [1:0]        channel_idle;
+  logic [1:0]        rb_ready;
   logic [1:0]        error_event;
   logic              mbist_active;
   logic              ucode_invalidate;
@@ -277,6 +279,7 @@
     .data_valid(data_valid),
     .data_byte(data_byte),
     .data_ready(data_ready),
+    .desc_ready(desc_ready),
     .ucode_we(ucode_we),
     .ucode_addr(ucode_addr),
     .ucode_wdata(ucode_wdata),
@@ -342,6 +345,7 @@
     .ucode_invalidate(ucode_invalidate),
     .mbist_active(mbist_active),
     .channel_idle(channel_idle),
+    .rb_ready(rb_ready),
     .error_event(error_event),
     .slot_id_pad(slot_id),
     .ucode_valid(ucode_valid),
@@ -385,6 +389,7 @@
     .data_valid(data_valid[0]),
     .data_byte(data_byte),
     .data_ready(data_ready[0]),
+    .desc_ready(desc_ready[0]),
     .ev_valid(ev_valid[0]),
     .ev_kind(ev_kind[0]),
     .ev_tag(ev_tag[0]),
@@ -421,7 +426,8 @@
     .dq_out(ch0_dq_out),
     .dq_oe(ch0_dq_oe),
     .dq_in(ch0_dq_in),
-    .rb_n(ch0_rb_n)
+    .rb_n(ch0_rb_n),
+    .rb_ready(rb_ready[0])
   );
 
   nsq_channel #(.QUEUE_DEPTH(QUEUE_DEPTH)) u_ch1 (
@@ -435,6 +441,7 @@
     .data_valid(data_valid[1]),
     .data_byte(data_byte),
     .data_ready(data_ready[1]),
+    .desc_ready(desc_ready[1]),
     .ev_valid(ev_valid[1]),
     .ev_kind(ev_kind[1]),
     .ev_tag(ev_tag[1]),
@@ -471,7 +478,8 @@
     .dq_out(ch1_dq_out),
     .dq_oe(ch1_dq_oe),
     .dq_in(ch1_dq_in),
-    .rb_n(ch1_rb_n)
+    .rb_n(ch1_rb_n),
+    .rb_ready(rb_ready[1])
   );
 
 endmodule
--- a/rtl/nsq_desc_queue.sv
+++ b/rtl/nsq_desc_queue.sv
@@ -28,6 +28,7 @@
   output logic [7:0]       head_started,
   output logic [7:0]       head_ready,
   output logic [7:0]       head_blocked,
+  output logic [7:0]       head_unrequested,
   input  logic [7:0]       pop,
   input  logic [3:0][1:0]  tw_finished,
 
@@ -60,6 +61,9 @@
   input  logic         prog_data_ready,
   input  logic         prog_data_ready_next,
   output logic         data_ok,
+  output logic         job_head_drop,
+  input  logic         job_dropped,
+  output logic         arrival_room,
 
   output logic         empty
 );
@@ -109,6 +113,8 @@
   logic [3:0]  done_fifo_slot [FIFO_DEPTH];
   logic [2:0]  done_fifo_status [FIFO_DEPTH];
   logic [4:0]  done_fifo_mark [FIFO_DEPTH];
+  logic [FIFO_DEPTH-1:0] done_fifo_reached;
+  logic [FIFO_DEPTH-1:0] mark_reached;
   logic [SLOT_BITS:0] done_wr;
   logic [SLOT_BITS:0] done_rd;
   logic        done_nonempty;
@@ -120,9 +126,11 @@
   /* verilator lint_on UNUSEDSIGNAL */
   logic [2:0]  done_head_status;
   logic [4:0]  done_head_mark;
+  logic        done_head_reached;
   logic [3:0]  head_slot_next [2];
   logic [2:0]  head_status_next [2];
   logic [4:0]  head_mark_next [2];
+  logic        head_reached_next [2];
   logic        take_done;
   logic        take_reject;
 
@@ -145,6 +153,7 @@
 
   // data job FIFO
   logic [3:0]  job_fifo [FIFO_DEPTH];
+  logic [FIFO_DEPTH-1:0] job_fifo_drop;
   logic [SLOT_BITS:0] job_wr;
   logic [SLOT_BITS:0] job_fill;
   logic [SLOT_BITS:0] job_cons;
@@ -156,6 +165,7 @@
   logic [3:0]  job_after_head;
   logic        data_ok_kept;
   logic        data_ok_consumed;
+  logic        job_pop;
 
   // first free entry
   always_comb begin
@@ -272,7 +282,8 @@
     assign head_op[l] = entry_op[lun_head[l][SLOT_BITS-1:0]];
     assign head_started[l] = started[lun_head[l][SLOT_BITS-1:0]];
     assign head_blocked[l] = blocked[lun_head[l][SLOT_BITS-1:0]];
-    assign head_ready[l] = ~job[lun_head[l][SLOT_BITS-1:0]] | (job_head_valid & (job_head_slot == lun_head[l]) & prog_data_ready);
+    assign head_ready[l] = ~job[lun_head[l][SLOT_BITS-1:0]] | (job_head_valid & ~job_head_drop & (job_head_slot == lun_head[l]) & prog_data_ready);
+    assign head_unrequested[l] = job[lun_head[l][SLOT_BITS-1:0]] & ~started[lun_head[l][SLOT_BITS-1:0]];
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -340,7 +351,7 @@
       if (job_start) begin
         started[job_fill_slot[SLOT_BITS-1:0]] <= 1'b1;
       end
-      if (job_consumed) begin
+      if (job_pop) begin
         job[job_head_slot[SLOT_BITS-1:0]] <= 1'b0;
       end
       if (take_done) begin
@@ -364,7 +375,13 @@
   assign job_two_planes = (entry_op[job_fill_slot[SLOT_BITS-1:0]] == 4'h9);
 
   assign job_write = ucode_valid & insert & new_prog;
-  assign job_cons_next = job_cons + (SLOT_BITS+1)'(job_consumed);
+  assign job_cons_next = job_cons + (SLOT_BITS+1)'(job_pop);
+
+  // A refused program's job stays in the FIFO, marked, and the buffer discards its data when
+  // the job is the oldest. The program's job bit stays set until the last byte is gone, and
+  // holds back its completion, so the slot stays in use and no two jobs in the FIFO share one.
+  assign job_head_drop = job_head_valid & job_fifo_drop[job_cons[SLOT_BITS-1:0]];
+  assign job_pop = job_consumed | job_dropped;
 
   always_comb begin
     if (!ucode_valid) begin
@@ -383,9 +400,11 @@
   // the running operation's data is ready: its job is the oldest and a segment is full; read_slot
   // is one cycle old, which holds when the data wait executes (descriptor_settled)
   assign data_ok_kept = (job_cons != job_wr_next)
-    & ((job_write & (job_wr[SLOT_BITS-1:0] == job_cons[SLOT_BITS-1:0])) ? (free_slot == read_slot) : (job_head_slot == read_slot));
+    & ((job_write & (job_wr[SLOT_BITS-1:0] == job_cons[SLOT_BITS-1:0])) ? (free_slot == read_slot)
+       : ((job_head_slot == read_slot) & ~job_fifo_drop[job_cons[SLOT_BITS-1:0]]));
   assign data_ok_consumed = ((SLOT_BITS+1)'(job_cons + 1'b1) != job_wr_next)
-    & ((job_write & (job_wr[SLOT_BITS-1:0] == SLOT_BITS'(job_cons[SLOT_BITS-1:0] + 1'b1))) ? (free_slot == read_slot) : (job_after_head == read_slot));
+    & ((job_write & (job_wr[SLOT_BITS-1:0] == SLOT_BITS'(job_cons[SLOT_BITS-1:0] + 1'b1))) ? (free_slot == read_slot)
+       : ((job_after_head == read_slot) & ~job_fifo_drop[SLOT_BITS'(job_cons[SLOT_BITS-1:0] + 1'b1)]));
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -393,13 +412,13 @@
     end else if (flush) begin
       data_ok <= 1'b0;
     end else begin
-      data_ok <= (job_consumed ? data_ok_consumed : data_ok_kept) & prog_data_ready_next;
+      data_ok <= (job_pop ? data_ok_consumed : data_ok_kept) & prog_data_ready_next;
     end
   end
 
   property data_ok_registered;
     @(posedge clk) disable iff (!rst_n)
-      $stable(read_slot) |-> (data_ok == (job_head_valid & (job_head_slot == read_slot) & prog_data_ready));
+      $stable(read_slot) |-> (data_ok == (job_head_valid & ~job_head_drop & (job_head_slot == read_slot) & prog_data_ready));
   endproperty
 
   assert property (data_ok_registered);
@@ -414,7 +433,7 @@
       job_head_valid <= (job_cons_next != job_wr_next);
       if (job_write & (job_wr[SLOT_BITS-1:0] == job_cons_next[SLOT_BITS-1:0])) begin
         job_head_slot <= free_slot;
-      end else if (job_consumed) begin
+      end else if (job_pop) begin
         job_head_slot <= job_after_head;
       end
     end
@@ -425,6 +444,7 @@
       job_wr <= '0;
       job_fill <= '0;
       job_cons <= '0;
+      job_fifo_drop <= '0;
       for (int k = 0; k < FIFO_DEPTH; k++) begin
         job_fifo[k] <= '0;
       end
@@ -436,6 +456,14 @@
       if (job_write) begin
         job_fifo[job_wr[SLOT_BITS-1:0]] <= free_slot;
       end
+      // a refusal marks the entry of its slot; an entry outside the FIFO is cleared when written
+      for (int k = 0; k < FIFO_DEPTH; k++) begin
+        if (job_write && job_wr[SLOT_BITS-1:0] == SLOT_BITS'(k)) begin
+          job_fifo_drop[k] <= 1'b0;
+        end else if (cancel_valid && job[cancel_slot[SLOT_BITS-1:0]] && job_fifo[k] == cancel_slot) begin
+          job_fifo_drop[k] <= 1'b1;
+        end
+      end
       job_wr <= job_wr_next;
       if (job_done) begin
         job_fill <= job_fill + 1'b1;
@@ -448,6 +476,16 @@
   assign done_nonempty = (done_wr != done_rd);
   assign done_lag = done_head_mark - seg_announced;
 
+  // A held head lets a read of another LUN announce more segments than the marks' range, so
+  // an entry remembers that the announced count has reached its mark.
+  always_comb begin
+    for (int k = 0; k < FIFO_DEPTH; k++) begin
+      logic [4:0] lag;
+      lag = done_fifo_mark[k] - seg_announced;
+      mark_reached[k] = done_fifo_reached[k] | (lag == 5'd0) | lag[4];
+    end
+  end
+
   // the oldest entry is registered from the FIFO's next state: for the entry at the read pointer
   // and the one after it, the value after this cycle's writes, selected by the late take
   always_comb begin
@@ -458,14 +496,17 @@
         head_slot_next[c] = cancel_slot;
         head_status_next[c] = cancel_refused ? ST_BAD : ST_INVALID;
         head_mark_next[c] = seg_closed;
+        head_reached_next[c] = 1'b0;
       end else if (done_valid && index == done_wr[SLOT_BITS-1:0]) begin
         head_slot_next[c] = done_slot;
         head_status_next[c] = {2'b00, done_fail};
         head_mark_next[c] = seg_closed;
+        head_reached_next[c] = 1'b0;
       end else begin
         head_slot_next[c] = done_fifo_slot[index];
         head_status_next[c] = done_fifo_status[index];
         head_mark_next[c] = done_fifo_mark[index];
+        head_reached_next[c] = mark_reached[index];
       end
     end
   end
@@ -475,27 +516,33 @@
       done_head_slot <= '0;
       done_head_status <= '0;
       done_head_mark <= '0;
+      done_head_reached <= 1'b0;
     end else if (flush) begin
       done_head_slot <= done_fifo_slot[0];
       done_head_status <= done_fifo_status[0];
       done_head_mark <= done_fifo_mark[0];
+      done_head_reached <= 1'b0;
     end else begin
       done_head_slot <= head_slot_next[take_done];
       done_head_status <= head_status_next[take_done];
       done_head_mark <= head_mark_next[take_done];
+      done_head_reached <= head_reached_next[take_done];
     end
   end
 
   property done_head_registered;
     @(posedge clk) disable iff (!rst_n)
       (done_head_slot == done_fifo_slot[done_rd[SLOT_BITS-1:0]]) & (done_head_status == done_fifo_status[done_rd[SLOT_BITS-1:0]])
-        & (done_head_mark == done_fifo_mark[done_rd[SLOT_BITS-1:0]]);
+        & (done_head_mark == done_fifo_mark[done_rd[SLOT_BITS-1:0]])
+        & (done_head_reached == done_fifo_reached[done_rd[SLOT_BITS-1:0]]);
   endproperty
 
   assert property (done_head_registered);
 
-  // a read completes only after its last data segment has been announced
-  assign done_eligible = done_nonempty & ((done_lag == 5'd0) | done_lag[4]);
+  // a read completes only after its last data segment has been announced, and a refused
+  // program only after its data has been discarded, which follows its last DATA_REQ
+  assign done_eligible = done_nonempty & ~job[done_head_slot[SLOT_BITS-1:0]]
+    & (done_head_reached | (done_lag == 5'd0) | done_lag[4]);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -506,10 +553,13 @@
         done_fifo_status[k] <= '0;
         done_fifo_mark[k] <= '0;
       end
+      done_fifo_reached <= '0;
     end else if (flush) begin
       done_wr <= '0;
       done_rd <= '0;
+      done_fifo_reached <= '0;
     end else begin
+      done_fifo_reached <= mark_reached;
       // a cancel goes behind a completion of the same cycle; the entry is chosen per entry, so
       // the late completion strobe only selects
       for (int k = 0; k < FIFO_DEPTH; k++) begin
@@ -517,10 +567,12 @@
           done_fifo_slot[k] <= cancel_slot;
           done_fifo_status[k] <= cancel_refused ? ST_BAD : ST_INVALID;
           done_fifo_mark[k] <= seg_closed;
+          done_fifo_reached[k] <= 1'b0;
         end else if (done_valid && SLOT_BITS'(k) == done_wr[SLOT_BITS-1:0]) begin
           done_fifo_slot[k] <= done_slot;
           done_fifo_status[k] <= {2'b00, done_fail};
           done_fifo_mark[k] <= seg_closed;
+          done_fifo_reached[k] <= 1'b0;
         end
       end
       done_wr <= done_wr + (SLOT_BITS+1)'(done_valid) + (SLOT_BITS+1)'(cancel_valid);
@@ -534,6 +586,16 @@
   assign reject_nonempty = (reject_wr != reject_rd);
   assign reject_room = ((reject_wr - reject_rd) != 3'd4);
 
+  // the decoder holds a descriptor until this queue has room. The flag is registered, which is
+  // safe because descriptors reach the queue at least sixteen cycles apart.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      arrival_room <= 1'b1;
+    end else begin
+      arrival_room <= reject_room;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       reject_wr <= '0;
@@ -592,6 +654,6 @@
   end
 
   assign err_pending = (err_count != 6'd0);
-  assign empty = (used == '0) & ~reject_nonempty;
+  assign empty = (used == '0) & (job_cons == job_wr) & ~reject_nonempty;
 
 endmodule
--- a/rtl/nsq_lun_scheduler.sv
+++ b/rtl/nsq_lun_scheduler.sv
@@ -12,6 +12,7 @@
   input  logic [7:0]       head_started,
   input  logic [7:0]       head_ready,
   input  logic [7:0]       head_blocked,
+  input  logic [7:0]       head_unrequested,
   output logic [7:0]       pop,
   output logic [3:0][1:0]  tw_finished,
   output logic             cancel_valid,
@@ -124,7 +125,9 @@
     assign can_resume[l] = active[l] & waiting[l] & (~data_wait[l] | (job_head_valid & (job_head_slot == active_slot[l]) & prog_data_ready));
     assign can_dispatch[l] = ~active[l] & head_valid[l] & (ucode_valid | head_started[l]) & head_ready[l] & in_turn[l] & ~refuse[l];
     assign can_cancel[l] = ~active[l] & head_valid[l] & ~ucode_valid & ~head_started[l] & in_turn[l];
-    assign can_refuse[l] = ~active[l] & ~suspended[l] & head_valid[l] & ucode_valid & in_turn[l] & refuse[l];
+    // a program is refused once its data requests have begun, and then even while the
+    // microcode is invalid, because it can no longer be cancelled
+    assign can_refuse[l] = ~active[l] & ~suspended[l] & head_valid[l] & (ucode_valid | head_started[l]) & ~head_unrequested[l] & in_turn[l] & refuse[l];
     assign eligible[l] = (can_suspend[l] | can_resume[l] | can_dispatch[l]) & ~(context_valid & (cur_lun == 3'(l))) & ~cancel_grant[l];
 
     // unknown LUNs start with the shared status poll
--- a/rtl/nsq_mbist.sv
+++ b/rtl/nsq_mbist.sv
@@ -44,6 +44,7 @@
   logic       request_seen;
   logic       abort_sync;
   logic       start;
+  logic       take;
 
   logic       write;
   logic       write_bit;
@@ -68,7 +69,6 @@
     .q(abort_sync)
   );
 
-  assign tap_ack = request_sync;
   assign start = request_sync & ~request_seen & (state == S_IDLE);
 
   // march c- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0
@@ -84,6 +84,8 @@
     if (!rst_n) begin
       state <= S_IDLE;
       request_seen <= 1'b0;
+      take <= 1'b0;
+      tap_ack <= 1'b0;
       settle <= '0;
       element <= '0;
       address <= '0;
@@ -95,11 +97,20 @@
     end else begin
       request_seen <= request_sync;
       ucode_invalidate <= start;
+      take <= ucode_invalidate;
       settle <= settle + 1'b1;
 
+      // a taken request is acknowledged a cycle after it shows in the status, so the TAP's
+      // synchronized status already holds it when the acknowledge arrives there
+      tap_ack <= request_sync & request_seen & ~ucode_invalidate & ~take;
+
       case (state)
+        // the request is taken two cycles after the invalidation, once the valid bits have
+        // cleared and a choice registered with valid microcode has been dispatched, so the
+        // registered idle flags read in the wait already show both
         S_IDLE: begin
-          if (start) begin
+          active <= 1'b0;
+          if (take) begin
             state <= S_WAIT;
             active <= 1'b1;
             done <= 1'b0;
@@ -157,10 +168,10 @@
           end
         end
 
+        // done rises a cycle before running falls, so a capture never reads both clear
         default: begin
           if (settle == 2'd1) begin
             state <= S_IDLE;
-            active <= 1'b0;
             done <= ~aborted;
           end
         end
@@ -223,7 +234,7 @@
         read_pipe <= {read_pipe[1:0], (state == S_RUN) & ~write & ~abort_sync};
         expect_pipe <= {expect_pipe[1:0], expect_bit};
         ucode_pipe <= {ucode_pipe[1:0], ~address[8]};
-        if (start) begin
+        if (take) begin
           fail[5*c +: 5] <= '0;
         end else if (read_pipe[2]) begin
           for (int m = 0; m < 5; m++) begin
--- a/rtl/nsq_packet_decoder.sv
+++ b/rtl/nsq_packet_decoder.sv
@@ -13,6 +13,7 @@
   output logic [1:0]  data_valid,
   output logic [7:0]  data_byte,
   input  logic [1:0]  data_ready,
+  input  logic [1:0]  desc_ready,
 
   output logic [1:0]  ucode_we,
   output logic [7:0]  ucode_addr,
@@ -90,9 +91,10 @@
   always_comb begin
     case (state)
       S_HEADER,
-      S_DESC,
       S_REG_WRITE,
       S_SKIP:    consume = 1'b1;
+      // a descriptor's last byte waits until its channel has room for an arrival completion
+      S_DESC:    consume = ~last | desc_ready[packet_channel];
       S_UCODE:   consume = ~mbist_active;
       S_DATA:    consume = data_ready[packet_channel];
       default:   consume = 1'b0;
--- a/rtl/nsq_tap.sv
+++ b/rtl/nsq_tap.sv
@@ -41,7 +41,7 @@
   localparam logic [3:0] I_IDCODE = 4'b0001;
   localparam logic [3:0] I_SAMPLE = 4'b0010;
   localparam logic [3:0] I_MBIST = 4'b1000;
-  localparam logic [31:0] IDCODE_VALUE = 32'h14E5_3001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h24E5_3001;
 
   state_t      state;
   state_t      state_next;
@@ -51,6 +51,7 @@
   logic        bsr_selected;
   logic        ack_sync;
   logic [11:0] status_sync;
+  logic [11:0] status_capture;
 
   // controller
   always_comb begin
@@ -118,7 +119,7 @@
     end else if (state == CAPTURE_DR) begin
       case (ir)
         I_IDCODE: dr_shift <= IDCODE_VALUE;
-        I_MBIST:  dr_shift <= {20'd0, status_sync};
+        I_MBIST:  dr_shift <= {20'd0, status_capture};
         default:  dr_shift <= '0;
       endcase
     end else if (state == SHIFT_DR) begin
@@ -162,6 +163,10 @@
     .q(status_sync)
   );
 
+  // until a request's acknowledge is seen, status_sync may still hold the previous run, so a
+  // capture reads the request as running with done and the fail bits clear
+  assign status_capture = (mbist_request & ~ack_sync) ? 12'b10 : status_sync;
+
   always_ff @(posedge tck or negedge rst_n) begin
     if (!rst_n) begin
       mbist_request <= 1'b0;
