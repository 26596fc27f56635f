ECO 2: stall flag in STATUS[2]

diff -ruN a/constraints/blonde_cfm_func.sdc b/constraints/blonde_cfm_func.sdc
--- a/constraints/blonde_cfm_func.sdc
+++ b/constraints/blonde_cfm_func.sdc
@@ -100,3 +100,13 @@
 set_max_delay -ignore_clock_latency 8.695 -from [get_cells u_xfer.configured_reg] -to $configured_sync
 # Drop the hold check into the configured flag's synchronizer, whose first stage may go metastable by design.
 set_false_path -hold -from [get_cells u_xfer.configured_reg] -to $configured_sync
+
+# Stall flag handshake
+set stall_request_sync [get_pins u_stall.u_request_sync.stage1_reg/D]
+set stall_acknowledge_sync [get_pins u_stall.u_acknowledge_sync.stage1_reg/D]
+# Bound the stall request into its register-side synchronizer and the acknowledge into its pixel-side synchronizer by one pixel clock period, to keep the handshake's turnaround.
+set_max_delay -ignore_clock_latency 8.695 -from [get_cells u_stall.request_reg] -to $stall_request_sync
+set_max_delay -ignore_clock_latency 8.695 -from [get_cells u_stall.acknowledge_reg] -to $stall_acknowledge_sync
+# Drop the hold checks into both synchronizers, whose first stages may go metastable by design.
+set_false_path -hold -from [get_cells u_stall.request_reg] -to $stall_request_sync
+set_false_path -hold -from [get_cells u_stall.acknowledge_reg] -to $stall_acknowledge_sync
diff -ruN a/constraints/blonde_cfm_shift.sdc b/constraints/blonde_cfm_shift.sdc
--- a/constraints/blonde_cfm_shift.sdc
+++ b/constraints/blonde_cfm_shift.sdc
@@ -73,3 +73,13 @@
 set_max_delay -ignore_clock_latency 8.695 -from [get_cells u_xfer.configured_reg] -to $configured_sync
 # Drop the hold check into the configured flag's synchronizer, whose first stage may go metastable by design.
 set_false_path -hold -from [get_cells u_xfer.configured_reg] -to $configured_sync
+
+# Stall flag handshake
+set stall_request_sync [get_pins u_stall.u_request_sync.stage1_reg/D]
+set stall_acknowledge_sync [get_pins u_stall.u_acknowledge_sync.stage1_reg/D]
+# Bound the stall request into its register-side synchronizer and the acknowledge into its pixel-side synchronizer by one pixel clock period, to keep the handshake's turnaround.
+set_max_delay -ignore_clock_latency 8.695 -from [get_cells u_stall.request_reg] -to $stall_request_sync
+set_max_delay -ignore_clock_latency 8.695 -from [get_cells u_stall.acknowledge_reg] -to $stall_acknowledge_sync
+# Drop the hold checks into both synchronizers, whose first stages may go metastable by design.
+set_false_path -hold -from [get_cells u_stall.request_reg] -to $stall_request_sync
+set_false_path -hold -from [get_cells u_stall.acknowledge_reg] -to $stall_acknowledge_sync
diff -ruN a/rtl/blonde_cfm.sv b/rtl/blonde_cfm.sv
--- a/rtl/blonde_cfm.sv
+++ b/rtl/blonde_cfm.sv
@@ -71,6 +71,8 @@
   logic busy;
   logic configured_status;
   logic update;
+  logic stall_flag;
+  logic stall_clear;
   logic [107:0] staging_coefficients;
   logic [1:0] staging_phase0;
   logic [1:0] staging_row_step;
@@ -96,7 +98,9 @@
     .cfg_rdata(cfg_rdata),
     .busy(busy),
     .configured(configured_status),
+    .stall_flag(stall_flag),
     .update(update),
+    .stall_clear(stall_clear),
     .coefficients(staging_coefficients),
     .phase0(staging_phase0),
     .row_step(staging_row_step),
@@ -141,6 +145,7 @@
   logic [10:0] slot_column;
   logic context_read;
   logic context_write;
+  logic stripe_open;
   logic [SLOT_TAG_W-1:0] slot_tag;
 
   cfm_input #(
@@ -173,7 +178,21 @@
     .slot_color(slot_color),
     .slot_column(slot_column),
     .context_read(context_read),
-    .context_write(context_write)
+    .context_write(context_write),
+    .stripe_open(stripe_open)
+  );
+
+  // Stall flag, set on pclk and read on reg_clk
+  cfm_stall_flag u_stall (
+    .pclk(pclk),
+    .pclk_rst_n(pixel_rst_n),
+    .reg_clk(reg_clk),
+    .reg_rst_n(register_rst_n),
+    .stripe_open(stripe_open),
+    .in_valid(in_valid),
+    .in_ready(in_ready),
+    .clear(stall_clear),
+    .flag(stall_flag)
   );
 
   assign slot_tag = {slot_color, slot_flush, slot_stripe_first, slot_last, slot_first, slot_valid};
diff -ruN a/rtl/cfm_input.sv b/rtl/cfm_input.sv
--- a/rtl/cfm_input.sv
+++ b/rtl/cfm_input.sv
@@ -30,7 +30,8 @@
   output logic [1:0] slot_color,
   output logic [10:0] slot_column,
   output logic context_read,
-  output logic context_write
+  output logic context_write,
+  output logic stripe_open
 );
 
   localparam logic [2:0] MODE_IDLE = 3'd0;
@@ -224,6 +225,15 @@
     end
   end
 
+  // Mark a stripe's window, from the transfer of its column 0 to that of column W - 1
+  // Columns taken are the head column plus the held beats. Only up to one held beat is
+  // counted, which is exact whenever in_ready is high, because two held beats keep it low.
+  // The level is decoded from the registers that hold this cycle's state, so that it
+  // adds no gates behind the next-state logic. It equals the registered decode of the
+  // next state in every reachable cycle: the shadow width, and so last_column, loads
+  // only while idle with in_ready low, two cycles or more before a frame can start.
+  assign stripe_open = column_slot & ((count == 2'd0) ? (column != '0) : ~at_last);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       mode <= MODE_IDLE;
diff -ruN a/rtl/cfm_regs.sv b/rtl/cfm_regs.sv
--- a/rtl/cfm_regs.sv
+++ b/rtl/cfm_regs.sv
@@ -11,7 +11,9 @@
   output logic [15:0] cfg_rdata,
   input  logic busy,
   input  logic configured,
+  input  logic stall_flag,
   output logic update,
+  output logic stall_clear,
   output logic [107:0] coefficients,
   output logic [1:0] phase0,
   output logic [1:0] row_step,
@@ -41,6 +43,7 @@
   assign access = cfg_req & ~cfg_ack & rst_n;
   assign write_access = access & cfg_write;
   assign update = write_access & (cfg_addr == ADDR_CONTROL) & cfg_wdata[0];
+  assign stall_clear = write_access & (cfg_addr == ADDR_STATUS) & cfg_wdata[2];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -104,7 +107,7 @@
     end else if (cfg_addr == ADDR_WIDTH) begin
       read_value = {4'd0, width};
     end else if (cfg_addr == ADDR_STATUS) begin
-      read_value = {14'd0, configured, busy};
+      read_value = {13'd0, stall_flag, configured, busy};
     end
   end
 
diff -ruN a/rtl/cfm_stall_flag.sv b/rtl/cfm_stall_flag.sv
--- a/rtl/cfm_stall_flag.sv
+++ b/rtl/cfm_stall_flag.sv
@@ -0,0 +1,97 @@
+// Stall flag
+
+module cfm_stall_flag (
+  input  logic pclk,
+  input  logic pclk_rst_n,
+  input  logic reg_clk,
+  input  logic reg_rst_n,
+  input  logic stripe_open,
+  input  logic in_valid,
+  input  logic in_ready,
+  input  logic clear,
+  output logic flag
+);
+
+  logic stall;
+  logic third;
+  logic [1:0] run;
+  logic pending;
+  logic raise;
+  logic request;
+  logic request_seen;
+  logic acknowledge;
+  logic acknowledge_seen;
+  logic set;
+
+  // Count consecutive stall edges up to 3
+  assign stall = stripe_open & in_ready & ~in_valid;
+  assign third = stall & (run == 2'd2);
+
+  always_ff @(posedge pclk or negedge pclk_rst_n) begin
+    if (!pclk_rst_n) begin
+      run <= 2'd0;
+    end else if (!stall) begin
+      run <= 2'd0;
+    end else if (run != 2'd3) begin
+      run <= run + 2'd1;
+    end
+  end
+
+  // Keep a run's set pending until a request rises
+  assign raise = pending & ~request & ~acknowledge_seen;
+
+  always_ff @(posedge pclk or negedge pclk_rst_n) begin
+    if (!pclk_rst_n) begin
+      pending <= 1'b0;
+    end else if (third) begin
+      pending <= 1'b1;
+    end else if (raise) begin
+      pending <= 1'b0;
+    end
+  end
+
+  // Raise the request once the last handshake has ended, drop it on the acknowledge
+  always_ff @(posedge pclk or negedge pclk_rst_n) begin
+    if (!pclk_rst_n) begin
+      request <= 1'b0;
+    end else if (acknowledge_seen) begin
+      request <= 1'b0;
+    end else if (raise) begin
+      request <= 1'b1;
+    end
+  end
+
+  cfm_sync u_request_sync (
+    .clk(reg_clk),
+    .d(request),
+    .sync_q(request_seen)
+  );
+
+  // Set the flag once per request, the set winning over a clear at the same edge
+  assign set = request_seen & ~acknowledge;
+
+  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
+    if (!reg_rst_n) begin
+      acknowledge <= 1'b0;
+    end else begin
+      acknowledge <= request_seen;
+    end
+  end
+
+  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
+    if (!reg_rst_n) begin
+      flag <= 1'b0;
+    end else if (set) begin
+      flag <= 1'b1;
+    end else if (clear) begin
+      flag <= 1'b0;
+    end
+  end
+
+  cfm_sync u_acknowledge_sync (
+    .clk(pclk),
+    .d(acknowledge),
+    .sync_q(acknowledge_seen)
+  );
+
+endmodule
diff -ruN a/tb/blonde_cfm_tb.sv b/tb/blonde_cfm_tb.sv
--- a/tb/blonde_cfm_tb.sv
+++ b/tb/blonde_cfm_tb.sv
@@ -37,6 +37,7 @@
   localparam int GAP_NONE = 0;
   localparam int GAP_RANDOM = 1;
   localparam int GAP_STRIPES = 2;
+  localparam int GAP_PLANNED = 3;
   localparam int OUT_HIGH = 0;
   localparam int OUT_RANDOM = 1;
 
@@ -774,7 +775,7 @@
 
   task automatic read_status(output logic [15:0] status);
     reg_read(ADDR_STATUS, status);
-    if (status[15:2] != 0)
+    if (status[15:3] != 0)
       fail($sformatf("STATUS %h has reserved bits set", status));
   endtask
 
@@ -816,6 +817,8 @@
   int gap_mode = GAP_NONE;
   int valid_percent = 100;
   int stripe_gaps [$];
+  int planned_beats [$];
+  int planned_gaps [$];
   logic [PIXEL_BITS-1:0] data_flip = '0;
   int beats_taken = 0;
 
@@ -831,12 +834,23 @@
     end
     if (gap_mode == GAP_STRIPES && next_beat % width == 0 && stripe_gaps.size() > 0)
       return stripe_gaps.pop_front();
+    if (gap_mode == GAP_PLANNED && planned_beats.size() > 0 && planned_beats[0] == next_beat) begin
+      void'(planned_beats.pop_front());
+      return planned_gaps.pop_front();
+    end
     return 0;
   endfunction
 
+  // Beats that open and close a window, for the stall flag model
+  bit columns_offered = 1'b0;
+  bit offer_opens = 1'b0;
+  bit offer_closes = 1'b0;
+
   task automatic present_beat(input int case_frame, input int beat);
     logic [127:0] word;
     word = beat_memory[case_beat_base[case_frame] + beat];
+    offer_opens = columns_offered && beat % case_width[case_frame] == 0;
+    offer_closes = columns_offered && beat % case_width[case_frame] == case_width[case_frame] - 1;
     in_data = word[PIXEL_BITS-1:0] ^ data_flip;
     in_first = word[FLAG_BIT];
     in_frame = word[FLAG_BIT + 1];
@@ -864,6 +878,9 @@
     previous_handshake = 0;
     steady = 1'b0;
     complete = 1'b0;
+
+    // Beats of a checked frame, or of any frame in scan mode, are the columns of its stripes
+    columns_offered = record >= 0 || scan_mode;
     while (beat < last) begin
       @(negedge pclk);
       if (!pclk_rst_n) begin
@@ -932,6 +949,143 @@
     complete = 1'b1;
   endtask
 
+  // Stall flag model
+  // It follows the registers of the stall flag in the specification and checks bit 2 of
+  // every STATUS read. The fetch driver tells it which beats open and close a window.
+  bit flag_tracked = 1'b1;
+  bit stall_window = 1'b0;
+  int stall_run = 0;
+  bit stall_pending = 1'b0;
+  bit stall_request = 1'b0;
+  bit [1:0] pixel_release = '0;
+  bit [1:0] acknowledge_sync = '0;
+  bit [1:0] register_release = '0;
+  bit [1:0] request_sync = '0;
+  bit stall_acknowledge = 1'b0;
+  bit stall_flag = 1'b0;
+  bit status_read_due = 1'b0;
+  bit status_read_flag = 1'b0;
+  int stall_runs = 0;
+  int broken_length = 0;
+  int split_runs = 0;
+  int status_reads_checked = 0;
+  real third_edge_ns = 0.0;
+  real request_rise_ns = 0.0;
+  real flag_set_ns = 0.0;
+  real pixel_reset_ns = 0.0;
+  real register_reset_ns = 0.0;
+  real set_before_reset_ns = 0.0;
+
+  // Count stall edges inside a window and send a set, as the pixel side does
+  always @(posedge pclk or negedge pclk_rst_n) begin
+    if (!pclk_rst_n) begin
+      pixel_release <= '0;
+      stall_window <= 1'b0;
+      stall_run <= 0;
+      stall_pending <= 1'b0;
+      stall_request <= 1'b0;
+      broken_length <= 0;
+    end
+    else begin
+      bit stall;
+      bit third;
+      pixel_release <= {pixel_release[0], 1'b1};
+      if (pixel_release[1] || scan_mode) begin
+        stall = stall_window && in_ready === 1'b1 && in_valid === 1'b0;
+        third = stall && stall_run == 2;
+        stall_run <= stall ? (stall_run == 3 ? 3 : stall_run + 1) : 0;
+        if (third) begin
+          stall_runs++;
+          third_edge_ns = now_ns();
+        end
+
+        // Count runs that in_ready low splits into parts of under three edges, with three in all
+        if (stall_window && in_ready !== 1'b1 && stall_run > 0) begin
+          broken_length <= stall_run;
+        end
+        else if (stall && broken_length > 0) begin
+          if (stall_run + 1 + broken_length == 3 && stall_run < 2)
+            split_runs++;
+        end
+        else if (!stall && in_ready === 1'b1)
+          broken_length <= 0;
+
+        if (stall_pending && !stall_request && !acknowledge_sync[1]) begin
+          stall_request <= 1'b1;
+          stall_pending <= third;
+          request_rise_ns = now_ns();
+        end
+        else begin
+          if (third)
+            stall_pending <= 1'b1;
+          if (stall_request && acknowledge_sync[1])
+            stall_request <= 1'b0;
+        end
+        if (in_valid === 1'b1 && in_ready === 1'b1) begin
+          if (offer_opens)
+            stall_window <= 1'b1;
+          if (offer_closes)
+            stall_window <= 1'b0;
+        end
+      end
+    end
+  end
+
+  always @(posedge pclk)
+    acknowledge_sync <= {acknowledge_sync[0], stall_acknowledge};
+
+  always @(posedge reg_clk)
+    request_sync <= {request_sync[0], stall_request};
+
+  // Set, clear and read the flag, as the register side does
+  always @(posedge reg_clk or negedge reg_rst_n) begin
+    if (!reg_rst_n) begin
+      register_release <= '0;
+      stall_acknowledge <= 1'b0;
+      stall_flag <= 1'b0;
+      status_read_due <= 1'b0;
+    end
+    else begin
+      bit access;
+      bit clear;
+      register_release <= {register_release[0], 1'b1};
+
+      // Check the read acknowledged in this cycle against the flag before its access edge
+      if (status_read_due) begin
+        status_read_due <= 1'b0;
+        if (flag_tracked && cfg_ack === 1'b1) begin
+          status_reads_checked++;
+          if (cfg_rdata[2] !== status_read_flag)
+            fail($sformatf("STATUS[2] reads %b, the stall flag model holds %b", cfg_rdata[2], status_read_flag));
+        end
+      end
+
+      if (register_release[1] || scan_mode) begin
+        access = cfg_req === 1'b1 && cfg_ack === 1'b0;
+        clear = access && cfg_write && cfg_addr == ADDR_STATUS && cfg_wdata[2];
+        stall_acknowledge <= request_sync[1];
+        if (request_sync[1] && !stall_acknowledge) begin
+          stall_flag <= 1'b1;
+          flag_set_ns = now_ns();
+        end
+        else if (clear)
+          stall_flag <= 1'b0;
+        if (access && !cfg_write && cfg_addr == ADDR_STATUS) begin
+          status_read_due <= 1'b1;
+          status_read_flag <= stall_flag;
+        end
+      end
+    end
+  end
+
+  always @(negedge pclk_rst_n)
+    pixel_reset_ns = now_ns();
+
+  always @(negedge reg_rst_n) begin
+    register_reset_ns = now_ns();
+    set_before_reset_ns = flag_set_ns;
+  end
+
   // Stream one checked frame
   task automatic stream_frame(input int case_frame, input bit timed, input bit keep_valid, output bit complete);
     int record;
@@ -1942,6 +2096,8 @@
       in_first = chance(10);
       in_frame = chance(40);
       in_last = chance(30);
+      offer_opens = 1'b0;
+      offer_closes = 1'b0;
     end
     in_valid = 1'b0;
   endtask
@@ -1970,6 +2126,7 @@
       monitor_ignore = 1'b1;
       out_mode = OUT_RANDOM;
       out_percent = random_range(30, 90);
+      flag_tracked = 1'b0;
       $display("%0.3f ns: both_resets: round %0d, random traffic", now_ns(), round);
       fork
         random_input_traffic();
@@ -1977,6 +2134,7 @@
         begin
           #(random_range(1000, 4000) * 1ns);
           pulse_resets(1'b1, 1'b1);
+          flag_tracked = 1'b1;
           out_mode = OUT_HIGH;
 
           // Read STATUS in the first cycle after release while beats are still offered
@@ -2184,6 +2342,484 @@
         repeat (random_range(1, 30)) @(negedge pclk);
       end
     check_fixed_latency("gaps");
+    wait_flag_idle();
+    expect_flag(1'b0, "gaps: stalls between stripes and frames");
+  endtask
+
+  // Stall flag helpers
+  task automatic expect_flag(input bit expected, input string what);
+    logic [15:0] status;
+    read_status(status);
+    if (status[2] !== expected)
+      fail($sformatf("%s: STATUS %h, stall flag expected %b", what, status, expected));
+  endtask
+
+  // Wait until no set is pending or crossing in either direction
+  task automatic wait_flag_idle();
+    int waited;
+    waited = 0;
+    while ((stall_pending || stall_request || stall_acknowledge || request_sync != '0 || acknowledge_sync != '0)
+           && waited < 1000) begin
+      @(negedge pclk);
+      waited++;
+    end
+    if (waited >= 1000)
+      fail("stall flag handshake still busy after 1000 cycles");
+    repeat (2) @(negedge reg_clk);
+  endtask
+
+  task automatic clear_flag(input string what);
+    wait_flag_idle();
+    reg_write(ADDR_STATUS, 16'h0004);
+    expect_flag(1'b0, what);
+  endtask
+
+  function automatic void plan_gap(int width, int stripe, int column, int cycles);
+    planned_beats.push_back(stripe * width + column);
+    planned_gaps.push_back(cycles);
+  endfunction
+
+  // Stream one checked frame with the planned gaps and let it drain
+  task automatic stream_gaps(input int case_frame, output bit complete);
+    gap_mode = GAP_PLANNED;
+    stream_frame(case_frame, 1'b0, 1'b0, complete);
+    if (complete && planned_beats.size() != 0)
+      fail($sformatf("%0d planned gaps not reached in frame %0d", planned_beats.size(), case_frame));
+    planned_beats.delete();
+    planned_gaps.delete();
+    gap_mode = GAP_NONE;
+    wait_drain(STALL_LIMIT, "frame with planned gaps");
+  endtask
+
+  // Stream a frame with the planned gaps and check the flag once every set has arrived
+  task automatic check_gaps(input int case_frame, input bit expected, input string what);
+    bit complete;
+    stream_gaps(case_frame, complete);
+    if (!complete)
+      fail($sformatf("%s: frame %0d not fully taken", what, case_frame));
+    wait_flag_idle();
+    expect_flag(expected, what);
+    $display("%0.3f ns: stall_flag: %s checked", now_ns(), what);
+  endtask
+
+  // Check window edges, run lengths and the clear at one width
+  task automatic test_flag_window(input int frame);
+    int width;
+    int stripes;
+    int runs;
+    real third;
+    real last_zero;
+    real first_one;
+    logic [15:0] status;
+    bit complete;
+    width = case_width[frame];
+    stripes = case_height[frame] / LANES;
+    configure_frame(frame);
+    clear_flag($sformatf("W = %0d: flag cleared", width));
+
+    // Stall one and two cycles at both ends of every stripe
+    for (int stripe = 0; stripe < stripes; stripe++) begin
+      plan_gap(width, stripe, 1, 2);
+      plan_gap(width, stripe, 2, 2);
+      plan_gap(width, stripe, 3, 1);
+      plan_gap(width, stripe, width / 2, 2);
+      plan_gap(width, stripe, width - 2, 2);
+      plan_gap(width, stripe, width - 1, 2);
+    end
+    check_gaps(frame, 1'b0, $sformatf("W = %0d: gaps of one and two cycles", width));
+
+    // Stall between stripes
+    plan_gap(width, 1, 0, 3);
+    check_gaps(frame, 1'b0, $sformatf("W = %0d: a stall of 3 cycles between stripes", width));
+    plan_gap(width, 1, 0, 64);
+    check_gaps(frame, 1'b0, $sformatf("W = %0d: a stall of 64 cycles between stripes", width));
+
+    // Stall two cycles before the last column and two after it
+    plan_gap(width, 0, width - 1, 2);
+    plan_gap(width, 1, 0, 2);
+    plan_gap(width, 1, 1, 2);
+    check_gaps(frame, 1'b0, $sformatf("W = %0d: two edges each side of a stripe boundary", width));
+
+    // Stall three cycles and poll the flag from the third stall edge on
+    plan_gap(width, stripes - 1, width / 2, 3);
+    runs = stall_runs;
+    fork
+      stream_gaps(frame, complete);
+      begin
+        wait (stall_runs > runs);
+        third = third_edge_ns;
+        last_zero = third;
+        first_one = -1.0;
+        while (first_one < 0.0 && now_ns() < third + 400.0) begin
+          read_status(status);
+          if (status[2])
+            first_one = access_edge_ns;
+          else
+            last_zero = access_edge_ns;
+        end
+      end
+    join
+    if (first_one < 0.0)
+      fail($sformatf("W = %0d: stall flag not set within 400 ns of a gap of three cycles", width));
+    else if (first_one <= third + 48.7 || last_zero > third + 97.4)
+      fail($sformatf("W = %0d: stall flag read 0 at %0.1f ns and 1 at %0.1f ns after the third stall edge, expected a set between 48.7 and 97.4 ns",
+                     width, last_zero - third, first_one - third));
+    $display("%0.3f ns: stall_flag: W = %0d: set seen between %0.1f and %0.1f ns after the third stall edge", now_ns(),
+             width, last_zero - third, first_one - third);
+
+    // Write 0 and other bits, then 1, to STATUS[2]
+    reg_write(ADDR_STATUS, 16'h0000);
+    expect_flag(1'b1, "a write of 0 to STATUS");
+    reg_write(ADDR_STATUS, 16'hFFFB);
+    expect_flag(1'b1, "a write of FFFB to STATUS");
+    reg_write(ADDR_STATUS, 16'h0004);
+    expect_flag(1'b0, "a write of 0004 to STATUS");
+    reg_write(ADDR_STATUS, 16'h0004);
+    expect_flag(1'b0, "a second write of 0004 to STATUS");
+
+    // Stall three cycles after column 0, and before the last column of the first and last stripes
+    plan_gap(width, 0, 1, 3);
+    check_gaps(frame, 1'b1, $sformatf("W = %0d: a stall of 3 cycles after column 0", width));
+    clear_flag("cleared");
+    plan_gap(width, 0, width - 1, 3);
+    check_gaps(frame, 1'b1, $sformatf("W = %0d: a stall of 3 cycles before the last column of the first stripe", width));
+    clear_flag("cleared");
+    plan_gap(width, stripes - 1, width - 1, 3);
+    check_gaps(frame, 1'b1, $sformatf("W = %0d: a stall of 3 cycles before the last column of the last stripe", width));
+    clear_flag("cleared");
+
+    // Leave the input idle between frames, then offer discarded beats with gaps
+    repeat (100) @(negedge pclk);
+    gap_mode = GAP_RANDOM;
+    valid_percent = 30;
+    drive_beats(-1, frame, 1, 40, 1'b0, complete);
+    gap_mode = GAP_NONE;
+    wait_flag_idle();
+    expect_flag(1'b0, $sformatf("W = %0d: idle input and discarded beats between frames", width));
+  endtask
+
+  // Clear the flag while a long run goes on, then check it is not set again
+  task automatic test_flag_long_run(input int frame);
+    int runs;
+    bit complete;
+    logic [15:0] status;
+    clear_flag("cleared");
+    plan_gap(case_width[frame], 0, 20, 60);
+    runs = stall_runs;
+    fork
+      stream_gaps(frame, complete);
+      begin
+        wait (stall_runs > runs);
+        @(negedge pclk);
+        status = '0;
+        while (!status[2] && stall_run == 3)
+          read_status(status);
+        reg_write(ADDR_STATUS, 16'h0004);
+        if (stall_run != 3)
+          fail("long run: the run ended before the clear");
+      end
+    join
+    wait_flag_idle();
+    expect_flag(1'b0, "a run of 60 stall edges cleared while it lasts");
+    $display("%0.3f ns: stall_flag: a run of 60 edges sets the flag once", now_ns());
+  endtask
+
+  // Stall twice with third edges 4 to 42 cycles apart, and clear the first set as soon as it is seen
+  task automatic test_flag_close_runs(input int frame);
+    int spacings [12];
+    int runs;
+    real clear_ns;
+    real second_ns;
+    bit complete;
+    logic [15:0] status;
+    spacings = '{1, 1, 2, 3, 4, 6, 9, 13, 18, 24, 31, 39};
+    foreach (spacings[index]) begin
+      clear_flag("cleared");
+      plan_gap(case_width[frame], 0, 10, 3);
+      plan_gap(case_width[frame], 0, 10 + spacings[index], 3);
+      runs = stall_runs;
+      clear_ns = -1.0;
+      fork
+        stream_gaps(frame, complete);
+        if (index > 0) begin
+          wait (stall_runs > runs);
+          status = '0;
+          while (!status[2] && now_ns() < third_edge_ns + 400.0)
+            read_status(status);
+          reg_write(ADDR_STATUS, 16'h0004);
+          clear_ns = access_edge_ns;
+        end
+      join
+      if (stall_runs != runs + 2)
+        fail($sformatf("close runs: %0d runs counted, expected 2", stall_runs - runs));
+      second_ns = third_edge_ns;
+      wait_flag_idle();
+      if (index == 0) begin
+        // Check both sets read as one 1 and one clear removes them
+        expect_flag(1'b1, "two close runs without a clear");
+        reg_write(ADDR_STATUS, 16'h0004);
+        wait_flag_idle();
+        expect_flag(1'b0, "two close runs after one clear");
+      end
+      else begin
+        read_status(status);
+        if (clear_ns < second_ns && !status[2])
+          fail($sformatf("close runs %0d cycles apart: a clear %0.1f ns before the second run's third edge hid it",
+                         spacings[index] + 3, second_ns - clear_ns));
+      end
+      $display("%0.3f ns: stall_flag: third edges %0d cycles apart checked", now_ns(), spacings[index] + 3);
+    end
+  endtask
+
+  // Clear or read one edge before, at and after the edge at which a set arrives, with the flag 0 and 1
+  task automatic test_flag_set_edge(input int frame);
+    int coincident [2];
+    logic [15:0] data;
+    bit done;
+    bit complete;
+    real access_ns;
+    real set_ns;
+    coincident = '{0, 0};
+    for (int initial_flag = 0; initial_flag < 2; initial_flag++)
+      for (int kind = 0; kind < 2; kind++)
+        for (int delay = 1; delay <= 3; delay++) begin
+          clear_flag("cleared");
+          if (initial_flag == 1) begin
+            plan_gap(case_width[frame], 0, 5, 3);
+            check_gaps(frame, 1'b1, "flag set before the next set");
+          end
+          plan_gap(case_width[frame], 0, 12, 3);
+          fork
+            stream_gaps(frame, complete);
+            begin
+              @(posedge stall_request);
+              repeat (delay) @(posedge reg_clk);
+              cfg_access(kind == 0, ADDR_STATUS, 16'h0004, data, done);
+              access_ns = access_edge_ns;
+            end
+          join
+          wait_flag_idle();
+          set_ns = flag_set_ns;
+          if (access_ns > set_ns - 1.0 && access_ns < set_ns + 1.0)
+            coincident[kind]++;
+          if (kind == 0)
+            expect_flag(access_ns < set_ns + 1.0, $sformatf("clear %0.1f ns after a set arrives on flag %0d",
+                                                            access_ns - set_ns, initial_flag));
+          else begin
+            if (data[2] !== (access_ns < set_ns + 1.0 ? initial_flag[0] : 1'b1))
+              fail($sformatf("read %0.1f ns after a set arrives on flag %0d returns %b", access_ns - set_ns,
+                             initial_flag, data[2]));
+            expect_flag(1'b1, "read after the set");
+          end
+        end
+    $display("stall_flag: %0d clears and %0d reads met a set at its own edge", coincident[0], coincident[1]);
+    if (coincident[0] == 0 || coincident[1] == 0)
+      fail("stall_flag: no clear or no read met a set at its own edge");
+  endtask
+
+  // Stall both streams at random and clear every set that is read
+  task automatic test_flag_random(input int frame);
+    bit complete;
+    bit stop;
+    logic [15:0] status;
+    int clears;
+    int splits;
+    configure_frame(frame);
+    clear_flag("cleared");
+    gap_mode = GAP_RANDOM;
+    out_mode = OUT_RANDOM;
+    valid_percent = 60;
+    out_percent = 35;
+    stop = 1'b0;
+    clears = 0;
+    splits = split_runs;
+    fork
+      begin
+        for (int repeat_count = 0; repeat_count < 8; repeat_count++)
+          stream_frame(frame, 1'b0, repeat_count < 7, complete);
+        wait_drain(STALL_LIMIT, "frames with random gaps");
+        stop = 1'b1;
+      end
+      while (!stop) begin
+        read_status(status);
+        if (status[2]) begin
+          reg_write(ADDR_STATUS, 16'h0004);
+          clears++;
+        end
+      end
+    join
+    gap_mode = GAP_NONE;
+    out_mode = OUT_HIGH;
+    $display("%0.3f ns: stall_flag: random gaps, %0d sets cleared, %0d runs split by in_ready low", now_ns(), clears,
+             split_runs - splits);
+    if (clears == 0 || split_runs == splits)
+      fail("stall_flag: random gaps set no flag or split no run");
+  endtask
+
+  task automatic test_stall_flag();
+    int resets;
+    int odd;
+    load_case("resets", resets);
+    load_case("width_odd", odd);
+    gap_mode = GAP_NONE;
+    out_mode = OUT_HIGH;
+    wait_drain(STALL_LIMIT, "stalls");
+    test_flag_window(resets);
+    test_flag_window(odd);
+    configure_frame(resets);
+    test_flag_long_run(resets);
+    test_flag_close_runs(resets);
+    test_flag_set_edge(resets);
+    test_flag_random(resets);
+    $display("stall_flag: %0d STATUS reads checked against the model", status_reads_checked);
+  endtask
+
+  // Reset the pixel domain alone with the flag set, in a run, and over a set that is sent
+  task automatic test_flag_pixel_reset();
+    int first;
+    int runs;
+    bit complete;
+    bit sent;
+    real sent_ns;
+    logic [15:0] status;
+    load_case("resets", first);
+    out_mode = OUT_HIGH;
+    gap_mode = GAP_NONE;
+    configure_frame(first);
+    clear_flag("cleared");
+
+    // Keep the flag over the reset
+    plan_gap(case_width[first], 0, 20, 3);
+    check_gaps(first, 1'b1, "flag set before the pixel reset");
+    pulse_resets(1'b1, 1'b0);
+    expect_flag(1'b1, "flag after the pixel reset");
+    configure_frame(first);
+    clear_flag("cleared");
+
+    // Reset after two stall edges, then stall one cycle in the next window
+    plan_gap(case_width[first], 1, 10, 40);
+    fork
+      stream_gaps(first, complete);
+      begin
+        wait (stall_run == 2);
+        @(negedge pclk);
+        #(1ns);
+        $display("%0.3f ns: pixel reset asserted for %0.0f ns after two stall edges", now_ns(), RESET_NS);
+        pclk_rst_n = 1'b0;
+        #(RESET_NS * 1ns);
+        pclk_rst_n = 1'b1;
+      end
+    join
+    configure_frame(first);
+    plan_gap(case_width[first], 0, 5, 1);
+    check_gaps(first, 1'b0, "one stall edge after a pixel reset that cut a run of two");
+    plan_gap(case_width[first], 0, 5, 3);
+    check_gaps(first, 1'b1, "a run of three in the first window after the pixel reset");
+
+    // Sweep the reset over the send and crossing of a set
+    for (int step = 0; step < 18; step++) begin
+      clear_flag("cleared");
+      plan_gap(case_width[first], 0, 20, 3);
+      runs = stall_runs;
+      fork
+        stream_gaps(first, complete);
+        begin
+          wait (stall_runs > runs);
+          #(step * 6.1ns);
+          pulse_resets(1'b1, 1'b0);
+        end
+      join
+      sent = request_rise_ns > third_edge_ns && request_rise_ns < pixel_reset_ns;
+      sent_ns = pixel_reset_ns - request_rise_ns;
+      wait_flag_idle();
+      read_status(status);
+      if (!sent && status[2])
+        fail($sformatf("pixel reset %0.1f ns after the third stall edge: a set not yet sent arrived",
+                       pixel_reset_ns - third_edge_ns));
+      if (sent && sent_ns >= 60.0 && !status[2])
+        fail($sformatf("pixel reset %0.1f ns after a set was sent: the set was lost", sent_ns));
+      configure_frame(first);
+    end
+    $display("%0.3f ns: stall_flag: pixel reset swept over a set", now_ns());
+  endtask
+
+  // Reset the register domain alone with the flag set and over a set that crosses
+  task automatic test_flag_register_reset();
+    int first;
+    int runs;
+    bit complete;
+    bit arrived;
+    real arrived_ns;
+    logic [15:0] status;
+    load_case("resets", first);
+    out_mode = OUT_HIGH;
+    gap_mode = GAP_NONE;
+    configure_frame(first);
+    clear_flag("cleared");
+
+    // Clear a set flag by the reset
+    plan_gap(case_width[first], 0, 20, 3);
+    check_gaps(first, 1'b1, "flag set before the register reset");
+    pulse_resets(1'b0, 1'b1);
+    check_status_after_register_reset();
+    expect_flag(1'b0, "flag after the register reset");
+
+    // Sweep the reset over the send, crossing and handshake of a set
+    for (int step = 0; step < 24; step++) begin
+      clear_flag("cleared");
+      plan_gap(case_width[first], 0, 20, 3);
+      runs = stall_runs;
+      fork
+        stream_gaps(first, complete);
+        begin
+          wait (stall_runs > runs);
+          #(step * 7.3ns);
+          pulse_resets(1'b0, 1'b1);
+          check_status_after_register_reset();
+        end
+      join
+      arrived = set_before_reset_ns > third_edge_ns;
+      arrived_ns = register_reset_ns - set_before_reset_ns;
+      wait_flag_idle();
+      read_status(status);
+      if (!arrived && !status[2])
+        fail($sformatf("register reset %0.1f ns after the third stall edge: the set crossing was lost",
+                       register_reset_ns - third_edge_ns));
+      if (arrived && arrived_ns >= 34.8 && status[2])
+        fail($sformatf("register reset %0.1f ns after a set arrived: the set arrived again", arrived_ns));
+    end
+    $display("%0.3f ns: stall_flag: register reset swept over a set", now_ns());
+  endtask
+
+  // Reset both domains over a set and check the next run sets the flag
+  task automatic test_flag_both_resets();
+    int first;
+    int runs;
+    bit complete;
+    load_case("resets", first);
+    out_mode = OUT_HIGH;
+    gap_mode = GAP_NONE;
+    for (int step = 0; step < 4; step++) begin
+      configure_frame(first);
+      clear_flag("cleared");
+      plan_gap(case_width[first], 0, 20, 3);
+      runs = stall_runs;
+      fork
+        stream_gaps(first, complete);
+        begin
+          wait (stall_runs > runs);
+          #(step * 25.0ns);
+          pulse_resets(1'b1, 1'b1);
+        end
+      join
+      wait_flag_idle();
+      expect_flag(1'b0, "flag after both resets");
+      configure_frame(first);
+      expect_flag(1'b0, "flag after both resets and an update");
+      plan_gap(case_width[first], 0, 20, 3);
+      check_gaps(first, 1'b1, "a run of three after both resets");
+    end
+    $display("%0.3f ns: stall_flag: both resets checked", now_ns());
   endtask
 
   // Main sequence
@@ -2195,16 +2831,26 @@
     $display("blonde_cfm_tb: test %s, seed %0d, pclk period %0.3f ns", test_name, seed, pclk_period);
     case (test_name)
       "workload": test_workload();
-      "stalls": test_stalls();
+      "stalls": begin
+        test_stalls();
+        test_stall_flag();
+      end
       "regs": test_regs();
       "width64", "width_odd", "width2048", "edges": test_data(test_name);
       "saturate": test_saturate();
-      "pclk_reset": test_pclk_reset();
+      "pclk_reset": begin
+        test_pclk_reset();
+        test_flag_pixel_reset();
+      end
       "reg_reset": begin
         test_reg_reset();
         test_reg_reset_update();
+        test_flag_register_reset();
+      end
+      "both_resets": begin
+        test_both_resets();
+        test_flag_both_resets();
       end
-      "both_resets": test_both_resets();
       "gaps": test_gaps();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
