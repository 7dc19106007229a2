module nsq_channel #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush,

  input  logic         desc_valid,
  input  logic [7:0]   desc_tag,
  input  logic [95:0]  desc_data,
  input  logic         data_valid,
  input  logic [7:0]   data_byte,
  output logic         data_ready,

  output logic         ev_valid,
  output logic [1:0]   ev_kind,
  output logic [7:0]   ev_tag,
  output logic [15:0]  ev_arg0,
  output logic [15:0]  ev_arg1,
  input  logic         ev_pop,
  output logic         rd_valid,
  output logic [7:0]   rd_byte,
  input  logic         rd_pop,

  input  logic         ucode_we,
  input  logic [7:0]   ucode_addr,
  input  logic [31:0]  ucode_wdata,
  input  logic         ucode_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  timing0,
  input  logic [31:0]  timing1,
  input  logic [31:0]  timing2,
  input  logic [31:0]  control,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         idle,
  output logic         err_event,

  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_addr,
  input  logic [31:0]  bist_din,
  input  logic [4:0]   bist_sel,
  output logic [159:0] bist_dout,

  output logic [3:0]   ce_n,
  output logic         cle,
  output logic         ale,
  output logic         we_n,
  output logic         re_n,
  output logic         wp_n,
  output logic [7:0]   dq_out,
  output logic         dq_oe,
  input  logic [7:0]   dq_in,
  input  logic         rb_n
);

  localparam logic [1:0] EV_COMPLETION = 2'd0;
  localparam logic [1:0] EV_REQUEST = 2'd1;
  localparam logic [1:0] EV_READ_DATA = 2'd2;

  // queue
  logic [7:0]       cur_opcode;
  logic             cur_last;
  logic [95:16]     cur_desc;
  logic [7:0]       cur_tag;
  logic [7:0]       head_valid;
  logic [7:0][3:0]  head_slot;
  logic [7:0][3:0]  head_op;
  logic [7:0]       head_started;
  logic [7:0]       head_ready;
  logic [7:0]       head_blocked;
  logic [3:0][1:0]  tw_finished;
  logic             cancel_refused;
  logic [7:0]       pop;
  logic             cancel_valid;
  logic [3:0]       cancel_slot;
  logic             cpl_valid;
  logic [7:0]       cpl_tag;
  logic [2:0]       cpl_lun;
  logic [2:0]       cpl_status;
  logic             cpl_take;
  logic             err_pending;
  logic             job_valid;
  logic [7:0]       job_tag;
  logic [15:0]      job_count;
  logic             job_two_planes;
  logic             job_start;
  logic             job_done;
  logic             job_head_valid;
  logic [3:0]       job_head_slot;
  logic             job_consumed;
  logic             queue_empty;

  // scheduler and sequencer
  logic             switch_valid;
  logic [2:0]       switch_lun;
  logic [3:0]       switch_slot;
  logic [7:0]       switch_addr;
  logic             same_valid;
  logic [3:0]       same_slot;
  logic [3:0]       same_op;
  logic             same_suspend;
  logic             suspend_same;
  logic             cur_suspended;
  logic [3:0]       cur_suspended_slot;
  logic [7:0]       cur_resume_addr;
  logic             cur_cache_open;
  logic             take_switch;
  logic             take_same;
  logic             yield;
  logic [7:0]       yield_addr;
  logic             yield_suspendable;
  logic             yield_data;
  logic             finish;
  logic             finish_cache_open;
  logic             ready_seen;
  logic             context_valid;
  logic [2:0]       cur_lun;
  logic [3:0]       cur_slot;
  logic             data_ok;
  logic             done_valid;
  logic [3:0]       done_slot;
  logic             done_fail;
  logic             sched_busy;
  logic             poll_continues;

  // buffer
  logic             req_valid;
  logic [7:0]       req_tag;
  logic [15:0]      req_index;
  logic [9:0]       req_count;
  logic             req_take;
  logic             fo_valid;
  logic [7:0]       fo_byte;
  logic             fo_take;
  logic             prog_data_ready;
  logic             prog_data_ready_next;
  logic             fi_start;
  logic [7:0]       fi_tag;
  logic [16:0]      fi_count;
  logic             fi_ready;
  logic             fi_reserve;
  logic             fi_capture;
  logic             fi_busy;
  logic             seg_valid;
  logic [7:0]       seg_tag;
  logic [9:0]       seg_count;
  logic             seg_take;
  logic [4:0]       seg_closed;
  logic [4:0]       seg_announced;
  logic             buffer_empty;

  // timing generator and flash I/O
  logic             op_valid;
  logic             op_hold;
  logic [2:0]       op_kind;
  logic [7:0]       op_byte;
  logic [7:0]       op_count;
  logic [15:0]      op_count_less;
  logic [1:0]       op_ce;
  logic             op_accept;
  logic             write_go;
  logic             write_buf_go;
  logic             read_go;
  logic             read_buf_go;
  logic             wait_go;
  logic             idle_now;
  logic             desc_in_valid;
  logic [7:0]       desc_in_tag;
  logic [95:0]      desc_in_data;
  logic             repoll;
  logic             ce_release;
  logic             status_valid;
  logic             bus_busy;
  logic             command_loaded;
  logic [3:0]       ce_n_next;
  logic             cle_next;
  logic             ale_next;
  logic             we_n_next;
  logic             re_n_next;
  logic             wp_n_next;
  logic [7:0]       dq_out_next;
  logic             dq_oe_next;
  logic             capture;
  logic [7:0]       dq_in_q;
  logic             rb_n_sync;

  // events
  logic [1:0]       ev_last;
  logic             ev_load;
  logic             pick_seg;
  logic             pick_req;
  logic             pick_cpl;

  // descriptors are registered at the port, because the decoder's byte lanes sit across the die
  // from channel 1; a descriptor with a flush in the same cycle is dropped, as the queue would
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_in_valid <= 1'b0;
      desc_in_tag <= '0;
      desc_in_data <= '0;
    end else begin
      desc_in_valid <= desc_valid & ~flush;
      desc_in_tag <= desc_tag;
      desc_in_data <= desc_data;
    end
  end

  nsq_desc_queue #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .scan_en(scan_en),
    .ucode_valid(ucode_valid),
    .desc_valid(desc_in_valid),
    .desc_tag(desc_in_tag),
    .desc_data(desc_in_data),
    .read_slot(cur_slot),
    .read_opcode(cur_opcode),
    .read_last(cur_last),
    .read_fields(cur_desc),
    .read_tag(cur_tag),
    .head_valid(head_valid),
    .head_slot(head_slot),
    .head_op(head_op),
    .head_started(head_started),
    .head_ready(head_ready),
    .head_blocked(head_blocked),
    .pop(pop),
    .tw_finished(tw_finished),
    .done_valid(done_valid),
    .done_slot(done_slot),
    .done_fail(done_fail),
    .cancel_valid(cancel_valid),
    .cancel_slot(cancel_slot),
    .cancel_refused(cancel_refused),
    .seg_closed(seg_closed),
    .seg_announced(seg_announced),
    .cpl_valid(cpl_valid),
    .cpl_tag(cpl_tag),
    .cpl_lun(cpl_lun),
    .cpl_status(cpl_status),
    .cpl_take(cpl_take),
    .err_pending(err_pending),
    .job_valid(job_valid),
    .job_tag(job_tag),
    .job_count(job_count),
    .job_two_planes(job_two_planes),
    .job_start(job_start),
    .job_done(job_done),
    .job_head_valid(job_head_valid),
    .job_head_slot(job_head_slot),
    .job_consumed(job_consumed),
    .prog_data_ready(prog_data_ready),
    .prog_data_ready_next(prog_data_ready_next),
    .data_ok(data_ok),
    .empty(queue_empty)
  );

  nsq_lun_scheduler u_sched (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .scan_en(scan_en),
    .ucode_valid(ucode_valid),
    .head_valid(head_valid),
    .head_slot(head_slot),
    .head_op(head_op),
    .head_started(head_started),
    .head_ready(head_ready),
    .head_blocked(head_blocked),
    .pop(pop),
    .tw_finished(tw_finished),
    .cancel_valid(cancel_valid),
    .cancel_slot(cancel_slot),
    .cancel_refused(cancel_refused),
    .job_head_valid(job_head_valid),
    .job_head_slot(job_head_slot),
    .prog_data_ready(prog_data_ready),
    .take_switch(take_switch),
    .take_same(take_same),
    .suspend_same(suspend_same),
    .yield(yield),
    .yield_addr(yield_addr),
    .yield_suspendable(yield_suspendable),
    .yield_data(yield_data),
    .finish(finish),
    .finish_cache_open(finish_cache_open),
    .ready_seen(ready_seen),
    .context_valid(context_valid),
    .cur_lun(cur_lun),
    .switch_valid(switch_valid),
    .switch_lun(switch_lun),
    .switch_slot(switch_slot),
    .switch_addr(switch_addr),
    .same_valid(same_valid),
    .same_slot(same_slot),
    .same_op(same_op),
    .same_suspend(same_suspend),
    .cur_suspended(cur_suspended),
    .cur_suspended_slot(cur_suspended_slot),
    .cur_resume_addr(cur_resume_addr),
    .cur_cache_open(cur_cache_open),
    .busy(sched_busy)
  );

  nsq_sequencer u_seq (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .ucode_we(ucode_we),
    .ucode_addr(ucode_addr),
    .ucode_wdata(ucode_wdata),
    .bist_en(bist_en),
    .bist_men(bist_men & bist_sel[0]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr[7:0]),
    .bist_din(bist_din),
    .bist_dout(bist_dout[31:0]),
    .t_wb(timing1[7:0]),
    .t_whr(timing1[15:8]),
    .t_adl(timing1[31:24]),
    .t_ccs(timing2[7:0]),
    .t_rr(timing2[31:24]),
    .switch_valid(switch_valid),
    .switch_lun(switch_lun),
    .switch_slot(switch_slot),
    .switch_addr(switch_addr),
    .same_valid(same_valid),
    .same_slot(same_slot),
    .same_op(same_op),
    .same_suspend(same_suspend),
    .cur_suspended(cur_suspended),
    .cur_suspended_slot(cur_suspended_slot),
    .cur_resume_addr(cur_resume_addr),
    .cur_cache_open(cur_cache_open),
    .take_switch(take_switch),
    .take_same(take_same),
    .suspend_same(suspend_same),
    .yield(yield),
    .yield_addr(yield_addr),
    .yield_suspendable(yield_suspendable),
    .yield_data(yield_data),
    .finish(finish),
    .finish_cache_open(finish_cache_open),
    .ready_seen(ready_seen),
    .context_valid(context_valid),
    .cur_lun(cur_lun),
    .cur_slot(cur_slot),
    .desc_opcode(cur_opcode),
    .desc_last(cur_last),
    .desc(cur_desc),
    .desc_tag(cur_tag),
    .data_ok(data_ok),
    .job_consumed(job_consumed),
    .done_valid(done_valid),
    .done_slot(done_slot),
    .done_fail(done_fail),
    .fi_start(fi_start),
    .fi_tag(fi_tag),
    .fi_count(fi_count),
    .fi_busy(fi_busy),
    .op_valid(op_valid),
    .op_kind(op_kind),
    .op_byte(op_byte),
    .op_count(op_count),
    .op_count_less(op_count_less),
    .op_ce(op_ce),
    .op_hold(op_hold),
    .op_accept(op_accept),
    .write_go(write_go),
    .write_buf_go(write_buf_go),
    .read_go(read_go),
    .read_buf_go(read_buf_go),
    .wait_go(wait_go),
    .repoll(repoll),
    .ce_release(ce_release),
    .status_valid(status_valid),
    .status_byte(dq_in_q),
    .bus_busy(bus_busy),
    .rb_ready(rb_n_sync),
    .poll_continues(poll_continues)
  );

  nsq_timing_gen u_timing (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .strobe_config(timing0[19:0]),
    .t_rhw_config(timing1[23:16]),
    .t_rhz_config(timing2[15:8]),
    .t_cs_config(timing2[23:16]),
    .poll_gap_config(control[15:8]),
    .wp_config(control[0]),
    .op_valid(op_valid),
    .op_kind(op_kind),
    .op_byte(op_byte),
    .op_count(op_count),
    .op_count_less(op_count_less),
    .op_ce(op_ce),
    .op_hold(op_hold),
    .op_accept(op_accept),
    .write_go(write_go),
    .write_buf_go(write_buf_go),
    .read_go(read_go),
    .read_buf_go(read_buf_go),
    .wait_go(wait_go),
    .repoll(repoll),
    .ce_release(ce_release),
    .status_valid(status_valid),
    .busy(bus_busy),
    .command_loaded(command_loaded),
    .fo_valid(fo_valid),
    .fo_byte(fo_byte),
    .fo_take(fo_take),
    .fi_ready(fi_ready),
    .fi_reserve(fi_reserve),
    .fi_capture(fi_capture),
    .ce_n(ce_n),
    .cle(cle),
    .ale(ale),
    .we_n(we_n),
    .re_n(re_n),
    .dq_out(dq_out),
    .dq_oe(dq_oe),
    .ce_n_next(ce_n_next),
    .cle_next(cle_next),
    .ale_next(ale_next),
    .we_n_next(we_n_next),
    .re_n_next(re_n_next),
    .wp_n_next(wp_n_next),
    .dq_out_next(dq_out_next),
    .dq_oe_next(dq_oe_next),
    .capture(capture)
  );

  nsq_flash_io u_io (
    .clk(clk),
    .rst_n(rst_n),
    .ce_n_next(ce_n_next),
    .cle_next(cle_next),
    .ale_next(ale_next),
    .we_n_next(we_n_next),
    .re_n_next(re_n_next),
    .wp_n_next(wp_n_next),
    .dq_out_next(dq_out_next),
    .dq_oe_next(dq_oe_next),
    .capture(capture),
    .ce_n(ce_n),
    .cle(cle),
    .ale(ale),
    .we_n(we_n),
    .re_n(re_n),
    .wp_n(wp_n),
    .dq_out(dq_out),
    .dq_oe(dq_oe),
    .dq_in(dq_in),
    .dq_in_q(dq_in_q),
    .rb_n(rb_n),
    .rb_n_sync(rb_n_sync)
  );

  nsq_buffer u_buf (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .data_valid(data_valid),
    .data_byte(data_byte),
    .data_ready(data_ready),
    .job_valid(job_valid),
    .job_tag(job_tag),
    .job_count(job_count),
    .job_two_planes(job_two_planes),
    .job_start(job_start),
    .job_done(job_done),
    .req_valid(req_valid),
    .req_tag(req_tag),
    .req_index(req_index),
    .req_count(req_count),
    .req_take(req_take),
    .fo_valid(fo_valid),
    .fo_byte(fo_byte),
    .fo_take(fo_take),
    .prog_data_ready(prog_data_ready),
    .prog_data_ready_next(prog_data_ready_next),
    .fi_start(fi_start),
    .fi_tag(fi_tag),
    .fi_count(fi_count),
    .fi_ready(fi_ready),
    .fi_reserve(fi_reserve),
    .fi_capture(fi_capture),
    .fi_byte(dq_in_q),
    .fi_busy(fi_busy),
    .seg_valid(seg_valid),
    .seg_tag(seg_tag),
    .seg_count(seg_count),
    .seg_take(seg_take),
    .seg_header_pop(ev_pop & ev_valid & (ev_kind == EV_READ_DATA)),
    .seg_closed(seg_closed),
    .seg_announced(seg_announced),
    .rd_valid(rd_valid),
    .rd_byte(rd_byte),
    .rd_pop(rd_pop),
    .empty(buffer_empty),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_sel(bist_sel[4:1]),
    .bist_dout(bist_dout[159:32])
  );

  // event register toward the encoder, round robin over the three kinds
  assign ev_load = (~ev_valid | ev_pop) & ~flush;

  always_comb begin
    pick_seg = 1'b0;
    pick_req = 1'b0;
    pick_cpl = 1'b0;
    case (ev_last)
      EV_COMPLETION: begin
        pick_req = req_valid;
        pick_seg = ~req_valid & seg_valid;
        pick_cpl = ~req_valid & ~seg_valid & cpl_valid;
      end
      EV_REQUEST: begin
        pick_seg = seg_valid;
        pick_cpl = ~seg_valid & cpl_valid;
        pick_req = ~seg_valid & ~cpl_valid & req_valid;
      end
      default: begin
        pick_cpl = cpl_valid;
        pick_req = ~cpl_valid & req_valid;
        pick_seg = ~cpl_valid & ~req_valid & seg_valid;
      end
    endcase
  end

  assign seg_take = ev_load & pick_seg;
  assign req_take = ev_load & pick_req;
  assign cpl_take = ev_load & pick_cpl;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
      ev_kind <= EV_COMPLETION;
      ev_tag <= '0;
      ev_arg0 <= '0;
      ev_arg1 <= '0;
      ev_last <= EV_COMPLETION;
    end else if (flush) begin
      ev_valid <= 1'b0;
    end else if (ev_load) begin
      ev_valid <= pick_seg | pick_req | pick_cpl;
      if (pick_seg) begin
        ev_kind <= EV_READ_DATA;
        ev_tag <= seg_tag;
        ev_arg0 <= '0;
        ev_arg1 <= {6'd0, seg_count};
        ev_last <= EV_READ_DATA;
      end else if (pick_req) begin
        ev_kind <= EV_REQUEST;
        ev_tag <= req_tag;
        ev_arg0 <= req_index;
        ev_arg1 <= {6'd0, req_count};
        ev_last <= EV_REQUEST;
      end else if (pick_cpl) begin
        ev_kind <= EV_COMPLETION;
        ev_tag <= cpl_tag;
        ev_arg0 <= {5'd0, cpl_lun, 5'd0, cpl_status};
        ev_arg1 <= '0;
        ev_last <= EV_COMPLETION;
      end
    end
  end

  assign err_event = err_pending | (ev_valid & (ev_kind == EV_COMPLETION) & (ev_arg0[2:0] != 3'd0));
  // idle leaves the channel registered, since the decoder, the configuration registers and the
  // memory test sit far from it; a descriptor reaches the queue at least five cycles before the
  // decoder checks idle for a microcode packet, so the cycle of delay is never seen there
  assign idle_now = queue_empty & ~sched_busy & ~context_valid & ~bus_busy & buffer_empty & ~ev_valid & ~cpl_valid & ~seg_valid & ~req_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= idle_now;
    end
  end

  // poll loop: the next command reaches the DQ output register within six cycles of the status byte
  property poll_loop_six_cycles;
    @(posedge clk) disable iff (!rst_n) ($past(poll_continues, 5) & ~flush & ~$past(flush, 1) & ~$past(flush, 2) & ~$past(flush, 3) & ~$past(flush, 4))
      |-> (command_loaded | $past(command_loaded, 1) | $past(command_loaded, 2) | $past(command_loaded, 3) | $past(command_loaded, 4));
  endproperty

  assert property (poll_loop_six_cycles);

endmodule
