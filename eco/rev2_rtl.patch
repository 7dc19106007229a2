--- a/rtl/nsq_channel.sv
+++ b/rtl/nsq_channel.sv
@@ -54,7 +54,8 @@
   output logic [7:0]   dq_out,
   output logic         dq_oe,
   input  logic [7:0]   dq_in,
-  input  logic         rb_n
+  input  logic         rb_n,
+  output logic         rb_ready
 );
 
   localparam logic [1:0] EV_COMPLETION = 2'd0;
@@ -466,6 +467,8 @@
     .rb_n_sync(rb_n_sync)
   );
 
+  assign rb_ready = rb_n_sync;
+
   nsq_buffer u_buf (
     .clk(clk),
     .rst_n(rst_n),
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
--- a/rtl/nsq_core.sv
+++ b/rtl/nsq_core.sv
@@ -115,6 +115,7 @@
   logic [1:0][31:0]  timing2;
   logic [1:0][31:0]  control;
   logic [1:0]        channel_idle;
+  logic [1:0]        rb_ready;
   logic [1:0]        error_event;
   logic              mbist_active;
   logic              ucode_invalidate;
@@ -342,6 +343,7 @@
     .ucode_invalidate(ucode_invalidate),
     .mbist_active(mbist_active),
     .channel_idle(channel_idle),
+    .rb_ready(rb_ready),
     .error_event(error_event),
     .slot_id_pad(slot_id),
     .ucode_valid(ucode_valid),
@@ -421,7 +423,8 @@
     .dq_out(ch0_dq_out),
     .dq_oe(ch0_dq_oe),
     .dq_in(ch0_dq_in),
-    .rb_n(ch0_rb_n)
+    .rb_n(ch0_rb_n),
+    .rb_ready(rb_ready[0])
   );
 
   nsq_channel #(.QUEUE_DEPTH(QUEUE_DEPTH)) u_ch1 (
@@ -471,7 +474,8 @@
     .dq_out(ch1_dq_out),
     .dq_oe(ch1_dq_oe),
     .dq_in(ch1_dq_in),
-    .rb_n(ch1_rb_n)
+    .rb_n(ch1_rb_n),
+    .rb_ready(rb_ready[1])
   );
 
 endmodule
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
