ECO 2 on release 2.1: the decoder mask register DEC_MASK at 0x030.

The register is written through the core domain's write select and cleared
by the core reset. Each set bit takes its header decoder out of the
assignment request, so a precinct already held or offered finishes as
before. Applied by make to a copy of rtl/ (patch -p1).

--- a/rtl/sacile_t2p.sv
+++ b/rtl/sacile_t2p.sv
@@ -131,6 +131,7 @@
   logic                  start_ready;
   logic [31:0]           start_addr;
   logic                  stop;
+  logic [3:0]            dec_mask;
   logic                  frame_busy;
   logic                  desc_sent;
 
@@ -376,6 +377,7 @@
     .prec_valid         (prec_valid),
     .prec_ready         (prec_ready),
     .prec_info          (prec_info),
+    .dec_mask           (dec_mask),
     .bprec_valid        (bprec_valid),
     .bprec_ready        (bprec_ready),
     .bprec              (bprec),
@@ -569,6 +571,7 @@
     .start_ready        (start_ready),
     .start_addr         (start_addr),
     .stop               (stop),
+    .dec_mask           (dec_mask),
     .busy               (frame_busy),
     .parse_busy         (parse_busy),
     .last_packets       (last_packets),
--- a/rtl/t2p_apb_core.sv
+++ b/rtl/t2p_apb_core.sv
@@ -30,6 +30,7 @@
   input  logic                    start_ready,
   output logic [31:0]             start_addr,
   output logic                    stop,
+  output logic [3:0]              dec_mask,
 
   // status levels
   input  logic                    busy,
@@ -70,6 +71,7 @@
   localparam logic [11:0] ADDR_FRAME_COUNT     = 12'h01C;
   localparam logic [11:0] ADDR_PACKET_COUNT    = 12'h020;
   localparam logic [11:0] ADDR_DESC_COUNT      = 12'h024;
+  localparam logic [11:0] ADDR_DEC_MASK        = 12'h030;
   localparam logic [11:0] ADDR_PERF_CTRL       = 12'h040;
   localparam logic [11:0] ADDR_DEC_BUSY        = 12'h044;
   localparam logic [11:0] ADDR_DEC_RECORDS     = 12'h048;
@@ -99,6 +101,7 @@
   logic                write_irq_enable;
   logic                write_frame_addr;
   logic                write_frame_start;
+  logic                write_dec_mask;
   logic                perf_clear;
 
   logic [5:0]          irq_status;
@@ -227,6 +230,10 @@
         hit_read_only = 1'b1;
         read_data     = desc_count;
       end
+      ADDR_DEC_MASK: begin
+        hit_writable = 1'b1;
+        read_data    = {28'd0, dec_mask};
+      end
       ADDR_PERF_CTRL: begin
         hit_write_only = 1'b1;
       end
@@ -285,6 +292,7 @@
   assign write_irq_enable  = write_ok & (req_addr == ADDR_IRQ_ENABLE);
   assign write_frame_addr  = write_ok & (req_addr == ADDR_FRAME_ADDR);
   assign write_frame_start = write_ok & (req_addr == ADDR_FRAME_START) & start_accept;
+  assign write_dec_mask    = write_ok & (req_addr == ADDR_DEC_MASK);
   assign perf_clear        = write_ok & (req_addr == ADDR_PERF_CTRL) & req_wdata[0];
 
   // Response, held until the next request
@@ -302,6 +310,7 @@
     if (!rst_n) begin
       enable     <= 1'b0;
       irq_enable <= '0;
+      dec_mask   <= '0;
     end else begin
       if (write_ctrl) begin
         enable <= req_wdata[0];
@@ -309,6 +318,9 @@
       if (write_irq_enable) begin
         irq_enable <= req_wdata[5:0];
       end
+      if (write_dec_mask) begin
+        dec_mask <= req_wdata[3:0];
+      end
     end
   end
 
--- a/rtl/t2p_apb_regs.sv
+++ b/rtl/t2p_apb_regs.sv
@@ -28,6 +28,7 @@
   input  logic                    start_ready,
   output logic [31:0]             start_addr,
   output logic                    stop,
+  output logic [3:0]              dec_mask,
 
   // status levels
   input  logic                    busy,
@@ -120,6 +121,7 @@
     .start_ready        (start_ready),
     .start_addr         (start_addr),
     .stop               (stop),
+    .dec_mask           (dec_mask),
     .busy               (busy),
     .parse_busy         (parse_busy),
     .last_packets       (last_packets),
--- a/rtl/t2p_dispatcher.sv
+++ b/rtl/t2p_dispatcher.sv
@@ -36,6 +36,7 @@
   output logic [NUM_DECODERS-1:0] prec_valid,
   input  logic [NUM_DECODERS-1:0] prec_ready,
   output prec_t                   prec_info,
+  input  logic [NUM_DECODERS-1:0] dec_mask,
 
   // precincts to the back end
   output logic                    bprec_valid,
@@ -951,7 +952,7 @@
 
   assign all_assigned = ~geo_valid_q & ~assign_valid_q & (walk_state_q == W_IDLE);
 
-  assign assign_request = prec_ready & slot_free &
+  assign assign_request = prec_ready & slot_free & ~dec_mask &
                           {N{assign_valid_q & ~(|offer_q) & ~assign_fire & (bprec_count_q != 2'(BPREC_DEPTH))}};
   assign assign_pick    = round_robin(assign_request, assign_after_q);
 
@@ -1383,6 +1384,9 @@
   a_offer_one_hot : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     $onehot0(offer_q | taken_q));
 
+  a_pick_unmasked : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    (assign_pick & dec_mask) == '0);
+
   a_offer_held : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     ((offer_q != '0) && ((offer_q & prec_ready) == '0)) |=> ($stable(offer_q) && $stable(assign_prec_q)));
 
