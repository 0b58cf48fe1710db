diff --git a/rtl/lane/cdm_lane.sv b/rtl/lane/cdm_lane.sv
index e8c3fa5..9b235b9 100644
--- a/rtl/lane/cdm_lane.sv
+++ b/rtl/lane/cdm_lane.sv
@@ -53,6 +53,7 @@ module cdm_lane (
 
   // CONFIGURATION
   logic [127:0] code;
+  logic [127:0] gain;
   logic         run_written;
 
   cdm_lane_config u_config (
@@ -67,7 +68,8 @@ module cdm_lane (
     .sample_valid (sample_valid),
     .sample_gate  (sample_gate),
     .run_written  (run_written),
-    .code         (code)
+    .code         (code),
+    .gain         (gain)
   );
 
   // DESPREADING
@@ -133,6 +135,7 @@ module cdm_lane (
     .value_channel (spectrum_channel),
     .value_index   (spectrum_index),
     .value         (spectrum_value),
+    .gain          (gain),
     .pwr_valid     (pwr_valid),
     .pwr_bin       (pwr_bin),
     .pwr_sum       (pwr_sum)
diff --git a/rtl/lane/cdm_lane_config.sv b/rtl/lane/cdm_lane_config.sv
index 47f5b1a..d3e83e7 100644
--- a/rtl/lane/cdm_lane_config.sv
+++ b/rtl/lane/cdm_lane_config.sv
@@ -1,4 +1,4 @@
-// Configuration window of the lane: code words and the loop and gate interval monitors.
+// Configuration window of the lane: code words, gain table and the loop and gate interval monitors.
 module cdm_lane_config (
   input  logic         clk,
   input  logic         reset_n,
@@ -11,7 +11,8 @@ module cdm_lane_config (
   input  logic         sample_valid,    // at the smp_ input register
   input  logic         sample_gate,
   input  logic         run_written,     // last spectrum word of a run written this cycle
-  output logic [127:0] code
+  output logic [127:0] code,
+  output logic [127:0] gain
 );
 
   localparam logic [4:0] LOOP_WORD = 5'd4;
@@ -63,6 +64,20 @@ module cdm_lane_config (
     assign code[32*w +: 32] = word;
   end
 
+  // GAIN TABLE
+  logic [7:0] gain_read_data;
+
+  cdm_lane_gain_table u_gain_table (
+    .clk        (clk),
+    .reset_n    (reset_n),
+    .scan_en    (scan_en),
+    .write      (write && address[4]),
+    .address    (address[3:0]),
+    .write_data (write_data[7:0]),
+    .gain       (gain),
+    .read_data  (gain_read_data)
+  );
+
   // LOOP MONITOR
   // Counts from the cycle of a run's last spectrum write to the next sample at the input
   // register, and keeps the largest count seen before a cancellation pass.
@@ -122,16 +137,17 @@ module cdm_lane_config (
   end
 
   // READ DATA
-  // Words 6 to 31 read zero; 16 to 31 are kept for a per-channel gain table.
+  // Words 6 to 15 read zero.
   always_ff @(posedge clk) begin
     if (read) begin
-      case (address)
+      casez (address)
         5'd0:      cfg_rdata <= code[31:0];
         5'd1:      cfg_rdata <= code[63:32];
         5'd2:      cfg_rdata <= code[95:64];
         5'd3:      cfg_rdata <= code[127:96];
         LOOP_WORD: cfg_rdata <= {16'd0, loop_max};
         GATE_WORD: cfg_rdata <= {16'd0, gate_max};
+        5'b1????:  cfg_rdata <= {24'd0, gain_read_data};
         default:   cfg_rdata <= 32'd0;
       endcase
     end
diff --git a/rtl/lane/cdm_lane_gain_scale.sv b/rtl/lane/cdm_lane_gain_scale.sv
new file mode 100644
index 0000000..15bbb9c
--- /dev/null
+++ b/rtl/lane/cdm_lane_gain_scale.sv
@@ -0,0 +1,103 @@
+// Scaling of each channel's power by its gain, rounded half up, in two register stages.
+module cdm_lane_gain_scale (
+  input  logic         clk,
+  input  logic         reset_n,
+  input  logic [127:0] gain,
+  input  logic [31:0]  power,
+  input  logic         power_valid,
+  input  logic [3:0]   power_channel,
+  input  logic [6:0]   power_index,
+  input  logic [35:0]  stored,
+  output logic [31:0]  scaled_power,
+  output logic         scaled_valid,
+  output logic [3:0]   scaled_channel,
+  output logic [6:0]   scaled_index,
+  output logic [35:0]  scaled_stored
+);
+
+  // p * g + 64 is below 2^40 for any 32-bit p, so 40-bit rows are exact.
+  localparam int WIDTH = 40;
+  localparam int ROWS = 9;
+  localparam logic [WIDTH-1:0] HALF = WIDTH'(64);
+
+  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
+                                                  input logic [WIDTH-1:0] c);
+    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
+  endfunction
+
+  // PARTIAL PRODUCTS
+  logic [7:0]       selected;
+  logic [WIDTH-1:0] rows [ROWS];
+
+  assign selected = gain[8*power_channel +: 8];
+
+  always_comb begin
+    for (int b = 0; b < 8; b++) begin
+      rows[b] = selected[b] ? (WIDTH'(power) << b) : '0;
+    end
+    rows[8] = HALF;
+  end
+
+  // COMPRESSION, 9 ROWS TO 2
+  logic [WIDTH-1:0] level1 [6];
+  logic [WIDTH-1:0] level2 [4];
+  logic [WIDTH-1:0] level3 [3];
+  logic [WIDTH-1:0] level4 [2];
+
+  always_comb begin
+    for (int k = 0; k < 3; k++) begin
+      {level1[2*k+1], level1[2*k]} = compress(rows[3*k], rows[3*k+1], rows[3*k+2]);
+    end
+    for (int k = 0; k < 2; k++) begin
+      {level2[2*k+1], level2[2*k]} = compress(level1[3*k], level1[3*k+1], level1[3*k+2]);
+    end
+    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
+    level3[2] = level2[3];
+    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
+  end
+
+  // FIRST STAGE
+  logic [WIDTH-1:0] product_sum;
+  logic [WIDTH-1:0] product_carry;
+  logic             product_valid;
+  logic [3:0]       product_channel;
+  logic [6:0]       product_index;
+  logic [35:0]      product_stored;
+
+  always_ff @(posedge clk) begin
+    product_sum <= level4[0];
+    product_carry <= level4[1];
+    product_channel <= power_channel;
+    product_index <= power_index;
+    product_stored <= stored;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      product_valid <= 1'b0;
+    end else begin
+      product_valid <= power_valid;
+    end
+  end
+
+  // SECOND STAGE
+  logic [WIDTH-1:0] product;
+
+  assign product = product_sum + product_carry;
+
+  always_ff @(posedge clk) begin
+    scaled_power <= product[38:7];
+    scaled_channel <= product_channel;
+    scaled_index <= product_index;
+    scaled_stored <= product_stored;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      scaled_valid <= 1'b0;
+    end else begin
+      scaled_valid <= product_valid;
+    end
+  end
+
+endmodule
diff --git a/rtl/lane/cdm_lane_gain_table.sv b/rtl/lane/cdm_lane_gain_table.sv
new file mode 100644
index 0000000..c949834
--- /dev/null
+++ b/rtl/lane/cdm_lane_gain_table.sv
@@ -0,0 +1,41 @@
+// Gain table of the lane, one 8-bit entry for each receive channel.
+module cdm_lane_gain_table (
+  input  logic         clk,
+  input  logic         reset_n,
+  input  logic         scan_en,
+  input  logic         write,          // configuration write to words 16 to 31
+  input  logic [3:0]   address,
+  input  logic [7:0]   write_data,
+  output logic [127:0] gain,           // entry c in bits 8c+7:8c
+  output logic [7:0]   read_data
+);
+
+  localparam logic [7:0] UNITY = 8'h80;
+
+  // ENTRIES
+  // All entries share one clock gate, opened by a table write and forced open in reset.
+  logic             gated_clk;
+  logic [15:0][7:0] entry;
+
+  cdm_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (write || !reset_n),
+    .test_enable (scan_en),
+    .gated_clk   (gated_clk)
+  );
+
+  always_ff @(posedge gated_clk) begin
+    for (int c = 0; c < 16; c++) begin
+      if (!reset_n) begin
+        entry[c] <= UNITY;
+      end else if (write && address == 4'(c)) begin
+        entry[c] <= write_data;
+      end
+    end
+  end
+
+  // OUTPUTS
+  assign gain = entry;
+  assign read_data = entry[address];
+
+endmodule
diff --git a/rtl/lane/cdm_lane_power.sv b/rtl/lane/cdm_lane_power.sv
index 4817ff8..96b55e1 100644
--- a/rtl/lane/cdm_lane_power.sv
+++ b/rtl/lane/cdm_lane_power.sv
@@ -1,4 +1,4 @@
-// Power of each spectrum value and its integration over the 16 channels of a run.
+// Power of each spectrum value, scaled by its channel's gain and integrated over the 16 channels of a run.
 module cdm_lane_power (
   input  logic        clk,
   input  logic        reset_n,
@@ -6,6 +6,7 @@ module cdm_lane_power (
   input  logic [3:0]  value_channel,
   input  logic [6:0]  value_index,     // FFT output order
   input  logic [31:0] value,
+  input  logic [127:0] gain,
   output logic        pwr_valid,
   output logic [6:0]  pwr_bin,
   output logic [35:0] pwr_sum
@@ -149,13 +150,18 @@ module cdm_lane_power (
   end
 
   // INTEGRATION
-  // The sum of a bin is read when its spectrum value arrives and is written back three
+  // The sum of a bin is read when its spectrum value arrives and is written back five
   // cycles later; the same bin comes back only after 128 values, so no hazard arises.
   logic [63:0] stored_word;
   logic [35:0] stored;
   logic [35:0] total;
   logic        integrate_write;
   logic [6:0]  integrate_index;
+  logic [31:0] scaled_power;
+  logic        scaled_valid;
+  logic [3:0]  scaled_channel;
+  logic [6:0]  scaled_index;
+  logic [35:0] scaled_stored;
 
   cdm_regfile_128x64 u_integrator (
     .clk           (clk),
@@ -171,7 +177,24 @@ module cdm_lane_power (
     stored <= (partial_channel == 4'd0) ? 36'd0 : stored_word[35:0];
   end
 
-  assign total = stored + 36'(power);
+  // The stored sum is delayed with the power, so both meet at the adder.
+  cdm_lane_gain_scale u_gain_scale (
+    .clk            (clk),
+    .reset_n        (reset_n),
+    .gain           (gain),
+    .power          (power),
+    .power_valid    (power_valid),
+    .power_channel  (power_channel),
+    .power_index    (power_index),
+    .stored         (stored),
+    .scaled_power   (scaled_power),
+    .scaled_valid   (scaled_valid),
+    .scaled_channel (scaled_channel),
+    .scaled_index   (scaled_index),
+    .scaled_stored  (scaled_stored)
+  );
+
+  assign total = scaled_stored + 36'(scaled_power);
 
   // FINAL SUMS
   // pwr_sum also feeds the write-back, so it changes with every channel; it is only
@@ -181,14 +204,14 @@ module cdm_lane_power (
       integrate_write <= 1'b0;
       pwr_valid <= 1'b0;
     end else begin
-      integrate_write <= power_valid;
-      pwr_valid <= power_valid && power_channel == 4'd15;
+      integrate_write <= scaled_valid;
+      pwr_valid <= scaled_valid && scaled_channel == 4'd15;
     end
   end
 
   always_ff @(posedge clk) begin
     pwr_sum <= total;
-    integrate_index <= power_index;
+    integrate_index <= scaled_index;
   end
 
   always_comb begin
@@ -198,15 +221,15 @@ module cdm_lane_power (
   end
 
   // ASSERTION START
-  // Registers hold random values until the first reset. The check below starts four edges after
-  // the first with reset low, so that a look back of up to three cycles sees only reset values.
+  // Registers hold random values until the first reset. The check below starts six edges after
+  // the first with reset low, so that a look back of up to five cycles sees only reset values.
   // Only the assertion reads this register, so synthesis removes it.
-  logic [3:0] checked = 4'd0;
+  logic [5:0] checked = 6'd0;
 
   always_ff @(posedge clk)
-    checked <= {checked[2:0], checked[0] | !reset_n};
+    checked <= {checked[4:0], checked[0] | !reset_n};
 
-  one_bin_a_cycle: assert property (@(posedge clk) disable iff (!reset_n || !checked[3])
-    integrate_write == $past(value_valid, 3));
+  one_bin_a_cycle: assert property (@(posedge clk) disable iff (!reset_n || !checked[5])
+    integrate_write == $past(value_valid, 5));
 
 endmodule
