module nsq_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,

  // program data from the host
  input  logic         data_valid,
  input  logic [7:0]   data_byte,
  output logic         data_ready,

  // data request generation
  input  logic         job_valid,
  input  logic [7:0]   job_tag,
  input  logic [15:0]  job_count,
  input  logic         job_two_planes,
  output logic         job_start,
  output logic         job_done,
  output logic         req_valid,
  output logic [7:0]   req_tag,
  output logic [15:0]  req_index,
  output logic [9:0]   req_count,
  input  logic         req_take,

  // program data to the flash
  output logic         fo_valid,
  output logic [7:0]   fo_byte,
  input  logic         fo_take,
  output logic         prog_data_ready,
  output logic         prog_data_ready_next,

  // read data from the flash
  input  logic         fi_start,
  input  logic [7:0]   fi_tag,
  input  logic [16:0]  fi_count,
  output logic         fi_ready,
  input  logic         fi_reserve,
  input  logic         fi_capture,
  input  logic [7:0]   fi_byte,
  output logic         fi_busy,

  // read data segments to the host
  output logic         seg_valid,
  output logic [7:0]   seg_tag,
  output logic [9:0]   seg_count,
  input  logic         seg_take,
  input  logic         seg_header_pop,
  output logic [4:0]   seg_closed,
  output logic [4:0]   seg_announced,
  output logic         rd_valid,
  output logic [7:0]   rd_byte,
  input  logic         rd_pop,
  output logic         empty,

  // memory test
  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_addr,
  input  logic [31:0]  bist_din,
  input  logic [3:0]   bist_sel,
  output logic [3:0][31:0] bist_dout
);

  localparam logic [9:0] SEGMENT = 10'd512;

  // program ring pointers, one slot per segment
  logic [3:0]  prog_reserve;
  logic [3:0]  prog_full;
  logic [3:0]  prog_consume;
  logic [3:0]  prog_filled;
  logic        prog_fill_step;
  logic        prog_consume_step;
  logic        prog_ready_kept;
  logic        prog_ready_consumed;
  logic [3:0]  pack_slot;
  logic [9:0]  prog_length [8];
  logic [3:0]  prog_used;
  logic [3:0]  prog_open;

  // request generation
  logic        job_active;
  logic [7:0]  job_tag_q;
  logic [16:0] job_left;
  logic [15:0] segment_index;
  logic [9:0]  segment_length;
  logic        request_new;
  logic        job_end;

  // host write packing
  logic [9:0]  pack_pos;
  logic [23:0] pack_bytes;
  logic        pack_open;
  logic        pack_last;
  logic        pack_word_end;
  logic [9:0]  length_here;
  logic [9:0]  length_after;
  logic        word_waits;
  logic        end_kept;
  logic        end_taken;
  logic        pack_take;
  logic [31:0] pack_word;
  logic        hw_valid;
  logic [10:0] hw_word;
  logic [31:0] hw_data;
  logic        hw_close;

  // flash side program reads
  logic        fo_request;
  logic [10:0] fo_word;
  logic [3:0]  fo_read_slot;
  logic [6:0]  fo_read_word;
  logic        fo_stage1;
  logic        fo_stage2;
  logic [1:0]  fo_stage1_bank;
  logic [1:0]  fo_stage2_bank;
  logic [31:0] fo_fifo [2];
  logic [1:0]  fo_count;
  logic        fo_head;
  logic [9:0]  fo_pos;
  logic        fo_issue;
  logic [6:0]  fo_last_word;
  logic        fo_push;
  logic        fo_pop;
  logic        fo_slot_end;

  // read ring pointers
  logic [4:0]  read_reserve;
  logic [4:0]  read_close;
  logic [4:0]  read_announce;
  logic [4:0]  read_header;
  logic [4:0]  read_drain;
  logic [9:0]  read_length [8];
  logic [7:0]  read_tag [8];
  logic [4:0]  read_used;

  // flash side read-data writes
  logic        fi_active;
  logic [7:0]  fi_op_tag;
  logic [9:0]  fi_reserve_pos;
  logic [16:0] fi_reserve_left;
  logic [9:0]  fi_capture_pos;
  logic [16:0] fi_capture_left;
  logic [23:0] fi_pack;
  logic        fi_last;
  logic [31:0] fi_word;
  logic        fw_valid;
  logic [10:0] fw_word;
  logic [31:0] fw_data;
  logic        fw_close;
  logic [9:0]  fw_length;

  // host side drain
  logic        dr_request;
  logic [10:0] dr_word;
  logic [4:0]  dr_read_slot;
  logic [6:0]  dr_read_word;
  logic [6:0]  dr_last_word;
  logic        dr_issue;
  logic        dr_stage1;
  logic        dr_stage2;
  logic [1:0]  dr_stage1_bank;
  logic [1:0]  dr_stage2_bank;
  logic [31:0] dr_fifo [2];
  logic [1:0]  dr_count;
  logic        dr_head;
  logic [9:0]  dr_pos;
  logic        dr_push;
  logic        dr_pop;
  logic        dr_slot_end;

  // bank ports
  logic        grant_fw;
  logic        grant_fo;
  logic        grant_hw;
  logic        grant_dr;
  logic [3:0]  bank_men;
  logic [3:0]  bank_wen;
  logic [3:0]  bank_ren;
  logic [8:0]  bank_addr [4];
  logic [31:0] bank_din [4];
  logic [31:0] bank_dout [4];

  assign prog_used = prog_reserve - prog_consume;
  assign prog_open = prog_reserve - prog_full;

  // segment requests over the whole data stream, both planes of a multi-plane program in one
  assign segment_length = (job_left > 17'(SEGMENT)) ? SEGMENT : job_left[9:0];
  assign job_end = (job_left <= 17'(SEGMENT));
  assign request_new = job_active & ~req_valid & (prog_open < 4'd2) & (prog_used < 4'd8);
  assign job_start = ~job_active & job_valid & ~flush;
  assign job_done = request_new & job_end & ~flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      job_tag_q <= '0;
      job_left <= '0;
      segment_index <= '0;
      req_valid <= 1'b0;
      req_tag <= '0;
      req_index <= '0;
      req_count <= '0;
      prog_reserve <= '0;
    end else if (flush) begin
      job_active <= 1'b0;
      req_valid <= 1'b0;
      prog_reserve <= '0;
    end else begin
      if (req_take) begin
        req_valid <= 1'b0;
      end
      if (job_start) begin
        job_active <= 1'b1;
        job_left <= job_two_planes ? {job_count, 1'b0} : {1'b0, job_count};
        segment_index <= '0;
        job_tag_q <= job_tag;
      end else if (request_new) begin
        req_valid <= 1'b1;
        req_tag <= job_tag_q;
        req_index <= segment_index;
        req_count <= segment_length;
        prog_reserve <= prog_reserve + 4'd1;
        segment_index <= segment_index + 16'd1;
        if (job_end) begin
          job_active <= 1'b0;
        end else begin
          job_left <= job_left - 17'(SEGMENT);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_new) begin
      prog_length[prog_reserve[2:0]] <= segment_length;
    end
  end

  // host bytes packed into words
  assign pack_open = (pack_slot != prog_reserve);
  assign pack_last = (pack_pos + 10'd1 == prog_length[pack_slot[2:0]]);
  assign pack_word_end = (pack_pos[1:0] == 2'd3) | pack_last;

  // data_ready is a register, loaded with the packing state's next value, because it crosses
  // the die to the decoder; the decoder's late byte strobe only selects between two answers
  assign length_here = (request_new & (prog_reserve[2:0] == pack_slot[2:0])) ? segment_length : prog_length[pack_slot[2:0]];
  assign length_after = (request_new & (prog_reserve[2:0] == 3'(pack_slot[2:0] + 3'd1))) ? segment_length : prog_length[3'(pack_slot[2:0] + 3'd1)];
  assign word_waits = hw_valid & ~grant_hw;
  assign end_kept = (pack_pos[1:0] == 2'd3) | (pack_pos + 10'd1 == length_here);
  assign end_taken = pack_last ? (length_after == 10'd1) : ((pack_pos[1:0] == 2'd2) | (pack_pos + 10'd2 == length_here));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_ready <= 1'b1;
    end else if (flush) begin
      data_ready <= 1'b1;
    end else if (pack_take) begin
      data_ready <= ~((word_waits | pack_word_end) & end_taken);
    end else begin
      data_ready <= ~(word_waits & end_kept);
    end
  end

  property data_ready_registered;
    @(posedge clk) disable iff (!rst_n) data_ready == ~(hw_valid & pack_word_end);
  endproperty

  assert property (data_ready_registered);
  assign pack_take = data_valid & data_ready & pack_open;

  always_comb begin
    pack_word = {data_byte, pack_bytes};
    case (pack_pos[1:0])
      2'd0: pack_word[7:0] = data_byte;
      2'd1: pack_word[15:8] = data_byte;
      2'd2: pack_word[23:16] = data_byte;
      default: pack_word[31:24] = data_byte;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_pos <= '0;
      pack_slot <= '0;
      pack_bytes <= '0;
      hw_valid <= 1'b0;
      hw_word <= '0;
      hw_data <= '0;
      hw_close <= 1'b0;
      prog_full <= '0;
    end else if (flush) begin
      pack_pos <= '0;
      pack_slot <= '0;
      hw_valid <= 1'b0;
      prog_full <= '0;
    end else begin
      if (grant_hw) begin
        hw_valid <= 1'b0;
        if (hw_close) begin
          prog_full <= prog_full + 4'd1;
        end
      end
      if (pack_take) begin
        pack_bytes <= pack_word[23:0];
        if (pack_word_end) begin
          hw_valid <= 1'b1;
          hw_word <= {1'b0, pack_slot[2:0], pack_pos[8:2]};
          hw_data <= pack_word;
          hw_close <= pack_last;
        end
        if (pack_last) begin
          pack_pos <= '0;
          pack_slot <= pack_slot + 4'd1;
        end else begin
          pack_pos <= pack_pos + 10'd1;
        end
      end
    end
  end

  // program words toward the flash
  assign fo_last_word = 7'((prog_length[fo_read_slot[2:0]] - 10'd1) >> 2);
  assign fo_issue = ~fo_request & (fo_read_slot != prog_full) & ({1'b0, fo_count} + {2'b00, fo_stage1} + {2'b00, fo_stage2} < 3'd2);
  assign fo_word = {1'b0, fo_read_slot[2:0], fo_read_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fo_request <= 1'b0;
      fo_read_slot <= '0;
      fo_read_word <= '0;
    end else if (flush) begin
      fo_request <= 1'b0;
      fo_read_slot <= '0;
      fo_read_word <= '0;
    end else begin
      if (grant_fo) begin
        fo_request <= 1'b0;
      end else if (fo_issue) begin
        fo_request <= 1'b1;
        if (fo_read_word == fo_last_word) begin
          fo_read_word <= '0;
          fo_read_slot <= fo_read_slot + 4'd1;
        end else begin
          fo_read_word <= fo_read_word + 7'd1;
        end
      end
    end
  end

  // the request register keeps its word address until granted
  logic [10:0] fo_request_word;
  logic [10:0] dr_request_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fo_request_word <= '0;
      dr_request_word <= '0;
    end else begin
      if (fo_issue) begin
        fo_request_word <= fo_word;
      end
      if (dr_issue) begin
        dr_request_word <= dr_word;
      end
    end
  end

  assign fo_push = fo_stage2;
  assign fo_valid = (fo_count != 2'd0);
  assign fo_slot_end = (fo_pos + 10'd1 == prog_length[prog_consume[2:0]]);
  assign fo_pop = fo_take & fo_valid & ((fo_pos[1:0] == 2'd3) | fo_slot_end);

  // a full slot waits, registered from the pointers' next values
  assign prog_filled = prog_full - prog_consume;
  assign prog_fill_step = grant_hw & hw_close;
  assign prog_consume_step = fo_take & fo_valid & fo_slot_end;

  // the flash side's late take strobe only selects between the two precomputed answers
  assign prog_ready_kept = prog_fill_step ? (prog_filled != 4'd15) : (prog_filled != 4'd0);
  assign prog_ready_consumed = prog_fill_step ? (prog_filled != 4'd0) : (prog_filled != 4'd1);

  assign prog_data_ready_next = ~flush & (prog_consume_step ? prog_ready_consumed : prog_ready_kept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prog_data_ready <= 1'b0;
    end else begin
      prog_data_ready <= prog_data_ready_next;
    end
  end

  always_comb begin
    case (fo_pos[1:0])
      2'd0: fo_byte = fo_fifo[fo_head][7:0];
      2'd1: fo_byte = fo_fifo[fo_head][15:8];
      2'd2: fo_byte = fo_fifo[fo_head][23:16];
      default: fo_byte = fo_fifo[fo_head][31:24];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fo_stage1 <= '0;
      fo_stage2 <= '0;
      fo_stage1_bank <= '0;
      fo_stage2_bank <= '0;
      fo_count <= '0;
      fo_head <= 1'b0;
      fo_pos <= '0;
      prog_consume <= '0;
    end else if (flush) begin
      fo_stage1 <= '0;
      fo_stage2 <= '0;
      fo_count <= '0;
      fo_head <= 1'b0;
      fo_pos <= '0;
      prog_consume <= '0;
    end else begin
      fo_stage1 <= grant_fo;
      fo_stage1_bank <= fo_request_word[1:0];
      fo_stage2 <= fo_stage1;
      fo_stage2_bank <= fo_stage1_bank;
      fo_count <= fo_count + {1'b0, fo_push} - {1'b0, fo_pop};
      if (fo_pop) begin
        fo_head <= ~fo_head;
      end
      if (fo_take & fo_valid) begin
        if (fo_slot_end) begin
          fo_pos <= '0;
          prog_consume <= prog_consume + 4'd1;
        end else begin
          fo_pos <= fo_pos + 10'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fo_push) begin
      fo_fifo[fo_head ^ fo_count[0]] <= bank_dout[fo_stage2_bank];
    end
  end

  // read data from the flash into the read ring
  assign read_used = read_reserve - read_drain;
  assign fi_ready = fi_active & ((fi_reserve_pos != 10'd0) | (read_used < 5'd8));
  assign fi_last = (fi_capture_pos == SEGMENT - 10'd1) | (fi_capture_left == 17'd1);
  assign fi_busy = fw_valid;

  always_comb begin
    fi_word = {fi_byte, fi_pack};
    case (fi_capture_pos[1:0])
      2'd0: fi_word[7:0] = fi_byte;
      2'd1: fi_word[15:8] = fi_byte;
      2'd2: fi_word[23:16] = fi_byte;
      default: fi_word[31:24] = fi_byte;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fi_active <= 1'b0;
      fi_op_tag <= '0;
      fi_reserve_pos <= '0;
      fi_reserve_left <= '0;
      fi_capture_pos <= '0;
      fi_capture_left <= '0;
      fi_pack <= '0;
      read_reserve <= '0;
      fw_valid <= 1'b0;
      fw_word <= '0;
      fw_data <= '0;
      fw_close <= 1'b0;
      fw_length <= '0;
    end else if (flush) begin
      fi_active <= 1'b0;
      fi_reserve_pos <= '0;
      fi_capture_pos <= '0;
      read_reserve <= '0;
      fw_valid <= 1'b0;
    end else begin
      fw_valid <= 1'b0;
      if (fi_start) begin
        fi_active <= 1'b1;
        fi_op_tag <= fi_tag;
        fi_reserve_pos <= '0;
        fi_reserve_left <= fi_count;
        fi_capture_pos <= '0;
        fi_capture_left <= fi_count;
      end else begin
        if (fi_reserve) begin
          fi_reserve_left <= fi_reserve_left - 17'd1;
          if ((fi_reserve_pos == SEGMENT - 10'd1) | (fi_reserve_left == 17'd1)) begin
            fi_reserve_pos <= '0;
            read_reserve <= read_reserve + 5'd1;
          end else begin
            fi_reserve_pos <= fi_reserve_pos + 10'd1;
          end
          if (fi_reserve_left == 17'd1) begin
            fi_active <= 1'b0;
          end
        end
        if (fi_capture) begin
          fi_capture_left <= fi_capture_left - 17'd1;
          fi_pack <= fi_word[23:0];
          if ((fi_capture_pos[1:0] == 2'd3) | fi_last) begin
            fw_valid <= 1'b1;
            fw_word <= {1'b1, read_close[2:0], fi_capture_pos[8:2]};
            fw_close <= fi_last;
            fw_length <= fi_capture_pos + 10'd1;
          end
          if (fi_last) begin
            fi_capture_pos <= '0;
          end else begin
            fi_capture_pos <= fi_capture_pos + 10'd1;
          end
        end
      end
      if (fi_capture) begin
        fw_data <= fi_word;
      end
    end
  end

  // closing a segment makes it visible to the host side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_close <= '0;
    end else if (flush) begin
      read_close <= '0;
    end else if (fw_valid & fw_close) begin
      read_close <= read_close + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fw_valid & fw_close) begin
      read_length[read_close[2:0]] <= fw_length;
      read_tag[read_close[2:0]] <= fi_op_tag;
    end
  end

  // segment announcements and headers
  assign seg_valid = (read_announce != read_close);
  assign seg_tag = read_tag[read_announce[2:0]];
  assign seg_count = read_length[read_announce[2:0]];
  assign seg_closed = read_close;
  assign seg_announced = read_announce;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_announce <= '0;
      read_header <= '0;
    end else if (flush) begin
      read_announce <= '0;
      read_header <= '0;
    end else begin
      if (seg_take & seg_valid) begin
        read_announce <= read_announce + 5'd1;
      end
      if (seg_header_pop) begin
        read_header <= read_header + 5'd1;
      end
    end
  end

  // host side drain of announced segments
  assign dr_last_word = 7'((read_length[dr_read_slot[2:0]] - 10'd1) >> 2);
  assign dr_issue = ~dr_request & (dr_read_slot != read_announce) & ({1'b0, dr_count} + {2'b00, dr_stage1} + {2'b00, dr_stage2} < 3'd2);
  assign dr_word = {1'b1, dr_read_slot[2:0], dr_read_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dr_request <= 1'b0;
      dr_read_slot <= '0;
      dr_read_word <= '0;
    end else if (flush) begin
      dr_request <= 1'b0;
      dr_read_slot <= '0;
      dr_read_word <= '0;
    end else begin
      if (grant_dr) begin
        dr_request <= 1'b0;
      end else if (dr_issue) begin
        dr_request <= 1'b1;
        if (dr_read_word == dr_last_word) begin
          dr_read_word <= '0;
          dr_read_slot <= dr_read_slot + 5'd1;
        end else begin
          dr_read_word <= dr_read_word + 7'd1;
        end
      end
    end
  end

  assign dr_push = dr_stage2;
  assign rd_valid = (dr_count != 2'd0) & (read_drain != read_header);
  assign dr_slot_end = (dr_pos + 10'd1 == read_length[read_drain[2:0]]);
  assign dr_pop = rd_pop & rd_valid & ((dr_pos[1:0] == 2'd3) | dr_slot_end);

  always_comb begin
    case (dr_pos[1:0])
      2'd0: rd_byte = dr_fifo[dr_head][7:0];
      2'd1: rd_byte = dr_fifo[dr_head][15:8];
      2'd2: rd_byte = dr_fifo[dr_head][23:16];
      default: rd_byte = dr_fifo[dr_head][31:24];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dr_stage1 <= 1'b0;
      dr_stage2 <= 1'b0;
      dr_stage1_bank <= '0;
      dr_stage2_bank <= '0;
      dr_count <= '0;
      dr_head <= 1'b0;
      dr_pos <= '0;
      read_drain <= '0;
    end else if (flush) begin
      dr_stage1 <= 1'b0;
      dr_stage2 <= 1'b0;
      dr_count <= '0;
      dr_head <= 1'b0;
      dr_pos <= '0;
      read_drain <= '0;
    end else begin
      dr_stage1 <= grant_dr;
      dr_stage1_bank <= dr_request_word[1:0];
      dr_stage2 <= dr_stage1;
      dr_stage2_bank <= dr_stage1_bank;
      dr_count <= dr_count + {1'b0, dr_push} - {1'b0, dr_pop};
      if (dr_pop) begin
        dr_head <= ~dr_head;
      end
      if (rd_pop & rd_valid) begin
        if (dr_slot_end) begin
          dr_pos <= '0;
          read_drain <= read_drain + 5'd1;
        end else begin
          dr_pos <= dr_pos + 10'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dr_push) begin
      dr_fifo[dr_head ^ dr_count[0]] <= bank_dout[dr_stage2_bank];
    end
  end

  assign empty = (read_drain == read_close) & (read_reserve == read_close) & (prog_consume == prog_reserve) & ~job_active & ~req_valid;

  // bank arbitration: flash side first, host side retries
  assign grant_fw = fw_valid;
  assign grant_fo = fo_request & ~(fw_valid & (fw_word[1:0] == fo_request_word[1:0]));
  assign grant_hw = hw_valid & ~(fw_valid & (fw_word[1:0] == hw_word[1:0])) & ~(fo_request & (fo_request_word[1:0] == hw_word[1:0]));
  assign grant_dr = dr_request & ~(fw_valid & (fw_word[1:0] == dr_request_word[1:0])) & ~(fo_request & (fo_request_word[1:0] == dr_request_word[1:0])) & ~(hw_valid & (hw_word[1:0] == dr_request_word[1:0]));

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic select_fw;
    logic select_fo;
    logic select_hw;
    logic select_dr;

    assign select_fw = grant_fw & (fw_word[1:0] == 2'(b));
    assign select_fo = grant_fo & (fo_request_word[1:0] == 2'(b));
    assign select_hw = grant_hw & (hw_word[1:0] == 2'(b));
    assign select_dr = grant_dr & (dr_request_word[1:0] == 2'(b));

    assign bank_men[b] = select_fw | select_fo | select_hw | select_dr;
    assign bank_wen[b] = select_fw | select_hw;
    assign bank_ren[b] = select_fo | select_dr;

    assign bank_din[b] = select_fw ? fw_data : hw_data;

    property bist_enable_quiet;
      @(posedge clk) disable iff (!rst_n)
        $changed(bist_en) |-> ~$past(bank_men[b]) & ~$past(bist_men & bist_sel[b])
          & ~bank_men[b] & ~(bist_men & bist_sel[b]);
    endproperty

    assert property (bist_enable_quiet);

    always_comb begin
      if (select_fw) begin
        bank_addr[b] = fw_word[10:2];
      end else if (select_fo) begin
        bank_addr[b] = fo_request_word[10:2];
      end else if (select_hw) begin
        bank_addr[b] = hw_word[10:2];
      end else begin
        bank_addr[b] = dr_request_word[10:2];
      end
    end
  end

  nsq_buffer_bank u_bank0 (
    .clk(clk),
    .men(bank_men[0]),
    .wen(bank_wen[0]),
    .ren(bank_ren[0]),
    .addr(bank_addr[0]),
    .din(bank_din[0]),
    .bist_en(bist_en),
    .bist_men(bist_men & bist_sel[0]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .dout_q(bank_dout[0])
  );

  nsq_buffer_bank u_bank1 (
    .clk(clk),
    .men(bank_men[1]),
    .wen(bank_wen[1]),
    .ren(bank_ren[1]),
    .addr(bank_addr[1]),
    .din(bank_din[1]),
    .bist_en(bist_en),
    .bist_men(bist_men & bist_sel[1]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .dout_q(bank_dout[1])
  );

  nsq_buffer_bank u_bank2 (
    .clk(clk),
    .men(bank_men[2]),
    .wen(bank_wen[2]),
    .ren(bank_ren[2]),
    .addr(bank_addr[2]),
    .din(bank_din[2]),
    .bist_en(bist_en),
    .bist_men(bist_men & bist_sel[2]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .dout_q(bank_dout[2])
  );

  nsq_buffer_bank u_bank3 (
    .clk(clk),
    .men(bank_men[3]),
    .wen(bank_wen[3]),
    .ren(bank_ren[3]),
    .addr(bank_addr[3]),
    .din(bank_din[3]),
    .bist_en(bist_en),
    .bist_men(bist_men & bist_sel[3]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .dout_q(bank_dout[3])
  );

  assign bist_dout[0] = bank_dout[0];
  assign bist_dout[1] = bank_dout[1];
  assign bist_dout[2] = bank_dout[2];
  assign bist_dout[3] = bank_dout[3];

endmodule
