--- a/dfa_beam.sv
+++ b/dfa_beam.sv
@@ -235,4 +235,8 @@
   assert property (@(posedge clk) disable iff (!rst_n)
     !(tag2_valid && tag2_step[2:0] == 3'd0) || ($past(window_read, 2) && tag2_step[11:3] == $past(window_read_addr, 2)));
 
+  // the sample select follows the same step tag
+  assert property (@(posedge clk) disable iff (!rst_n)
+    !tag2_valid || sample_next == 16'(window_read_data >> {tag2_step[2:0], 4'd0}));
+
 endmodule
--- a/dfa_covariance.sv
+++ b/dfa_covariance.sv
@@ -384,4 +384,16 @@
 
   assign store_read_data = pair_register[output_pair];
 
+  // window read sequence and store read path at their reset values when the reset ends. The gated
+  // clock stops through a reset, so the release edge is the only one that sees them.
+  assert property (@(posedge rst_n) !window_read && window_read_addr == '0 && read_group == '0);
+  assert property (@(posedge rst_n) !read_request && read_bank == '0 && read_addr == '0 && !read_pending
+                   && pending_bank == '0 && output_bank == '0 && !output_pair);
+  for (genvar b = 0; b < LANES; b++) begin : bank_reset_check
+    assert property (@(posedge rst_n) bank_register[b] == '0);
+  end
+  for (genvar p = 0; p < 2; p++) begin : pair_reset_check
+    assert property (@(posedge rst_n) pair_register[p] == '0);
+  end
+
 endmodule
--- a/dfa_eigen.sv
+++ b/dfa_eigen.sv
@@ -990,6 +990,19 @@
     !(phase == PHASE_LOAD && store_pipe[4] && load_count >= MAIN_READS_FIRST && load_count <= ROUND_READY))
     else $error("main read data before the load shift and rounding are set");
 
+  // load registers at their reset values when the reset ends, the only edge that sees them while
+  // the gated clock stops through a reset
+  a_load_phase_reset: assert property (@(posedge rst_n) phase == PHASE_IDLE && load_count == '0)
+    else $error("load phase not reset");
+  a_load_reset: assert property (@(posedge rst_n)
+    !store_read && store_read_entry == '0 && store_pipe == '0 && store_data == '0 && diagonal_entry == '0
+    && entry_count == '0 && trace == '0 && shift == '0 && applied_shift == '0 && round_constant == '0
+    && load_sum == '0 && load_q_held == '0 && !load_i_ready && !load_q_ready)
+    else $error("load registers not reset");
+  a_load_write_reset: assert property (@(posedge rst_n)
+    load_row == '0 && load_column == '0 && init_count == '0 && !init_active)
+    else $error("load write position not reset");
+
   // lane and angle latencies
   // the gated clock stops in reset, so the forward check looks only inside the sweeps
   a_lane_latency: assert property (@(posedge clk) disable iff (!rst_n)
--- a/dfa_window.sv
+++ b/dfa_window.sv
@@ -32,4 +32,9 @@
 
   assert property (@(posedge clk) disable iff (!rst_n) !(read && write));
 
+  // each port reaches the banks in its own cycle, and the read data register is the one stage after them
+  assert property (@(posedge clk) disable iff (!rst_n) !write || bank_addr == write_addr);
+  assert property (@(posedge clk) disable iff (!rst_n) !read || bank_addr == read_addr);
+  assert property (@(posedge clk) disable iff (!rst_n) read_data == $past(bank_data));
+
 endmodule
