--- a/tb/nashira_rtu_tb.sv
+++ b/tb/nashira_rtu_tb.sv
@@ -246,14 +246,19 @@
   endfunction
 
   task automatic load_case(input string name);
+    string case_folder;
     int in_position;
     int out_position;
     case_name = name;
     case_meta[0] = 32'hFFFFFFFF;
-    $readmemh({"tests/cases/", name, ".meta.hex"}, case_meta);
-    $readmemh({"tests/cases/", name, ".jobs.hex"}, case_jobs);
-    $readmemh({"tests/cases/", name, ".in.hex"}, case_in);
-    $readmemh({"tests/cases/", name, ".out.hex"}, case_out);
+
+    // the revision 1 cases come from the change's own copy of the sources
+    if (!$value$plusargs("cases=%s", case_folder))
+      case_folder = "tests/cases";
+    $readmemh({case_folder, "/", name, ".meta.hex"}, case_meta);
+    $readmemh({case_folder, "/", name, ".jobs.hex"}, case_jobs);
+    $readmemh({case_folder, "/", name, ".in.hex"}, case_in);
+    $readmemh({case_folder, "/", name, ".out.hex"}, case_out);
     case_job_count = int'(case_meta[0]);
     case_in_count = int'(case_meta[1]);
     case_out_count = int'(case_meta[2]);
@@ -423,6 +428,12 @@
   bit axi_present_now;
   int pushes_accepted;
   int clears_written;
+  int unsigned response_edge;
+  bit refused_expected;
+
+  // an AXI reset clears push_refused
+  always @(posedge axi_rst_n)
+    refused_expected = 1'b0;
 
   task automatic axi_step();
     @(negedge clk);
@@ -492,6 +503,8 @@
     write_accepted = 1'b1;
     if (address == ADDR_FLAGS && strobe[0] && data[1:0] != 2'b00)
       clears_written = clears_written + 1;
+    if (address == ADDR_FLAGS && strobe[0] && data[2])
+      refused_expected = 1'b0;
 
     waited = 0;
     while (!s_axi_bvalid) begin
@@ -506,15 +519,21 @@
     end
     write_response = s_axi_bresp;
     write_answered = 1'b1;
+    response_edge = axi_cycle + 1;
     if (address == ADDR_PUSH && write_response == RESP_OKAY)
       pushes_accepted = pushes_accepted + 1;
+    if (address == ADDR_PUSH && write_response == RESP_SLVERR)
+      refused_expected = 1'b1;
     axi_step();
   endtask
 
   task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
     bit address_fire;
     int waited;
-    axi_step();
+    if (axi_present_now)
+      axi_present_now = 1'b0;
+    else
+      axi_step();
     s_axi_araddr = address;
     s_axi_arvalid = 1'b1;
     data = 32'hxxxxxxxx;
@@ -632,15 +651,19 @@
     core_step(64);
   endtask
 
+  function automatic logic [31:0] expected_flags(input logic [31:0] core_flags);
+    return core_flags | {29'd0, refused_expected, 2'b00};
+  endfunction
+
   task automatic check_idle(input logic [31:0] flags);
     expect_register(ADDR_DONE, jobs_expected, 32'hFFFFFFFF);
     expect_register(ADDR_STATUS, 32'd0, 32'hFFFFFFFF);
-    expect_register(ADDR_FLAGS, flags, 32'hFFFFFFFF);
+    expect_register(ADDR_FLAGS, expected_flags(flags), 32'hFFFFFFFF);
   endtask
 
   task automatic clear_flags();
     write_register(ADDR_FLAGS, 32'd3);
-    expect_register(ADDR_FLAGS, 32'd0, 32'hFFFFFFFF);
+    expect_register(ADDR_FLAGS, expected_flags(32'd0), 32'hFFFFFFFF);
   endtask
 
   task automatic run_case(input string name);
@@ -826,11 +849,11 @@
     wait_outputs();
     check_idle(32'd1);
     write_register(ADDR_FLAGS, 32'd2);
-    expect_register(ADDR_FLAGS, 32'd1, 32'hFFFFFFFF);
+    expect_register(ADDR_FLAGS, expected_flags(32'd1), 32'hFFFFFFFF);
     write_register(ADDR_FLAGS, 32'd0);
-    expect_register(ADDR_FLAGS, 32'd1, 32'hFFFFFFFF);
+    expect_register(ADDR_FLAGS, expected_flags(32'd1), 32'hFFFFFFFF);
     write_register(ADDR_FLAGS, 32'd1);
-    expect_register(ADDR_FLAGS, 32'd0, 32'hFFFFFFFF);
+    expect_register(ADDR_FLAGS, expected_flags(32'd0), 32'hFFFFFFFF);
 
     load_case("arith_accumulate");
     clear_stream();
@@ -838,11 +861,11 @@
     wait_outputs();
     check_idle(32'd3);
     axi_write(ADDR_FLAGS, 32'd3, 4'h0, ORDER_TOGETHER);
-    expect_register(ADDR_FLAGS, 32'd3, 32'hFFFFFFFF);
+    expect_register(ADDR_FLAGS, expected_flags(32'd3), 32'hFFFFFFFF);
     write_register(ADDR_FLAGS, 32'hFFFFFFFD);
-    expect_register(ADDR_FLAGS, 32'd2, 32'hFFFFFFFF);
+    expect_register(ADDR_FLAGS, expected_flags(32'd2), 32'hFFFFFFFF);
     write_register(ADDR_FLAGS, 32'd2);
-    expect_register(ADDR_FLAGS, 32'd0, 32'hFFFFFFFF);
+    expect_register(ADDR_FLAGS, expected_flags(32'd0), 32'hFFFFFFFF);
 
     // clears land while events keep arriving, so the flag must end set
     load_case("arith_events");
@@ -1212,6 +1235,82 @@
     expect_register(ADDR_STATUS, 32'd0, 32'hFFFFFFFF);
   endtask
 
+  // responses taken from an AXI release on: a B or R handshake needs a write
+  // or a read accepted after the release and not yet answered
+  bit response_watch;
+  int watch_aw;
+  int watch_w;
+  int watch_ar;
+  int watch_b;
+  int watch_r;
+
+  always @(negedge axi_clk) begin
+    if (response_watch) begin
+      if (s_axi_bvalid && s_axi_bready) begin
+        watch_b = watch_b + 1;
+        if (watch_b > watch_aw || watch_b > watch_w)
+          fail($sformatf("write response %0d taken after an AXI reset with %0d addresses and %0d data accepted", watch_b, watch_aw, watch_w));
+      end
+      if (s_axi_rvalid && s_axi_rready) begin
+        watch_r = watch_r + 1;
+        if (watch_r > watch_ar)
+          fail($sformatf("read response %0d taken after an AXI reset with %0d reads accepted", watch_r, watch_ar));
+      end
+      if (s_axi_awvalid && s_axi_awready)
+        watch_aw = watch_aw + 1;
+      if (s_axi_wvalid && s_axi_wready)
+        watch_w = watch_w + 1;
+      if (s_axi_arvalid && s_axi_arready)
+        watch_ar = watch_ar + 1;
+    end
+  end
+
+  // a write and a read answered but not taken when an AXI reset begins; the
+  // master is reset with the target, holds both readies high from the
+  // release on, and makes its next requests after idle cycles
+  task automatic held_response_reset(input int hold_cycles, input int idle_cycles);
+    logic [31:0] data;
+    logic [1:0] response;
+    $display("AXI reset of %0d cycles with both responses held, next request %0d cycles after the release", hold_cycles, idle_cycles);
+    write_register(ADDR_DESC_CTRL, 32'h00000211);
+    s_axi_bready = 1'b0;
+    s_axi_rready = 1'b0;
+    axi_write(ADDR_DESC_ROWS, 32'h00000066, 4'hF, ORDER_TOGETHER);
+    axi_read(ADDR_DESC_CTRL, data, response);
+    if (!s_axi_bvalid || !s_axi_rvalid)
+      fail("write and read responses not held before the AXI reset");
+    #(0.2);
+    axi_rst_n = 1'b0;
+    for (int edge_number = 1; edge_number <= hold_cycles; edge_number++) begin
+      axi_step();
+      if (edge_number >= 3 && (s_axi_bvalid || s_axi_rvalid))
+        fail($sformatf("response valid high after edge %0d of an AXI reset", edge_number));
+    end
+    #(0.2);
+    axi_rst_n = 1'b1;
+    watch_aw = 0;
+    watch_w = 0;
+    watch_ar = 0;
+    watch_b = 0;
+    watch_r = 0;
+    response_watch = 1'b1;
+    s_axi_bready = 1'b1;
+    s_axi_rready = 1'b1;
+    repeat (idle_cycles) axi_step();
+    axi_present_now = 1'b1;
+    axi_write(ADDR_DESC_ROWS, 32'h00000100 + idle_cycles, 4'hF, ORDER_TOGETHER);
+    if (write_response !== RESP_OKAY)
+      fail($sformatf("write after an AXI reset with held responses answered %0d", write_response));
+    axi_read(ADDR_DESC_CTRL, data, response);
+    if (response !== RESP_OKAY || data !== 32'd0)
+      fail($sformatf("DESC_CTRL read after an AXI reset with held responses gives %08h, response %0d", data, response));
+    expect_register(ADDR_DESC_ROWS, 32'h00000100 + idle_cycles, 32'hFFFFFFFF);
+    axi_step();
+    response_watch = 1'b0;
+    if (watch_b != 1 || watch_r != 2)
+      fail($sformatf("after an AXI reset with held responses: %0d write and %0d read responses taken, expected 1 and 2", watch_b, watch_r));
+  endtask
+
   task automatic test_axi_reset();
     logic [31:0] value;
 
@@ -1281,6 +1380,12 @@
     if (jobs_expected != value + 1)
       fail("job after the shortest AXI reset was not counted");
     check_idle(case_flags);
+
+    // responses held across a reset of the minimum and of one cycle more
+    for (int hold = AXI_RESET_SHORTEST; hold <= AXI_RESET_SHORTEST + 1; hold++)
+      for (int idle = 0; idle <= 8; idle += 8)
+        held_response_reset(hold, idle);
+    check_idle(case_flags);
   endtask
 
   task automatic test_regs();
@@ -1295,7 +1400,7 @@
     expect_register(ADDR_ID, ID_VALUE, 32'hFFFFFFFF);
     expect_register(12'h003, ID_VALUE, 32'hFFFFFFFF);
     axi_read(ADDR_CONFIG, data, response);
-    if (response !== RESP_OKAY || data[31:16] !== 16'd0 || data[15:8] !== 8'd4 || data[7:0] < 8'd8 || data[7:0] > 8'd16)
+    if (response !== RESP_OKAY || data[31:24] !== 8'd0 || data[23:16] !== 8'd1 || data[15:8] !== 8'd4 || data[7:0] < 8'd8 || data[7:0] > 8'd16)
       fail($sformatf("CONFIG reads %08h", data));
     expect_register(ADDR_DESC_CTRL, 32'd0, 32'hFFFFFFFF);
     expect_register(ADDR_DESC_ROWS, 32'd0, 32'hFFFFFFFF);
@@ -1506,6 +1611,246 @@
     check_idle(case_flags);
   endtask
 
+  // push_refused
+
+  task automatic expect_flags(input logic [1:0] core_flags, input bit refused);
+    expect_register(ADDR_FLAGS, {29'd0, refused, core_flags}, 32'hFFFFFFFF);
+  endtask
+
+  task automatic refuse_push(input string cause);
+    axi_write(ADDR_PUSH, 32'd1, 4'hF, ORDER_TOGETHER);
+    if (write_response !== RESP_SLVERR)
+      fail({"push with ", cause, " was not refused"});
+  endtask
+
+  task automatic write_flags(input logic [31:0] data, input logic [3:0] strobe);
+    axi_write(ADDR_FLAGS, data, strobe, ORDER_TOGETHER);
+    if (write_response !== RESP_OKAY)
+      fail($sformatf("write of %08h to FLAGS with strobes %b answered %0d", data, strobe, write_response));
+  endtask
+
+  // refusal and clear on back-to-back writes, read at an offset
+  int read_windows [0:3];
+
+  task automatic pair_with_read(input bit clear_first, input int offset, input logic [1:0] core_flags);
+    logic [31:0] data;
+    logic [1:0] response;
+    int unsigned first_edge;
+    int unsigned second_edge;
+    int unsigned refusal_response;
+    int window;
+    bit expected;
+    string order;
+    order = clear_first ? "clear, then refused push" : "refused push, then clear";
+    if (clear_first)
+      refuse_push("op 3");
+    else
+      write_flags(32'd4, 4'hF);
+    expect_flags(core_flags, clear_first);
+
+    fork
+      begin
+        if (clear_first)
+          write_flags(32'd4, 4'hF);
+        else
+          refuse_push("op 3");
+        first_edge = write_edge;
+        refusal_response = response_edge;
+        axi_present_now = 1'b1;
+        if (clear_first)
+          refuse_push("op 3");
+        else
+          write_flags(32'd4, 4'hF);
+        second_edge = write_edge;
+        if (clear_first)
+          refusal_response = response_edge;
+      end
+      begin
+        repeat (offset) axi_step();
+        axi_read(ADDR_FLAGS, data, response);
+      end
+    join
+
+    if (read_edge <= first_edge)
+      window = 0;
+    else if (read_edge <= second_edge)
+      window = 1;
+    else
+      window = 2;
+    read_windows[window] = read_windows[window] + 1;
+    if (read_edge > refusal_response && (clear_first || read_edge <= second_edge))
+      read_windows[3] = read_windows[3] + 1;
+    expected = window == 1 ? !clear_first : clear_first;
+    if (offset == 0)
+      $display("%s on back-to-back writes accepted at AXI edges %0d and %0d", order, first_edge, second_edge);
+    if (response !== RESP_OKAY || data !== {29'd0, expected, core_flags})
+      fail($sformatf("%s at edges %0d and %0d: FLAGS read at edge %0d gives %08h, expected %08h", order, first_edge, second_edge, read_edge, data, {29'd0, expected, core_flags}));
+    axi_read(ADDR_FLAGS, data, response);
+    if (data !== {29'd0, clear_first, core_flags})
+      fail($sformatf("%s, on back-to-back writes as the target takes one write per edge, left FLAGS at %08h", order, data));
+  endtask
+
+  // core reset with no traffic, FLAGS read while it is held
+  task automatic quiet_core_reset(input bit refused);
+    sink_protocol = 1'b0;
+    #(0.3);
+    rst_n = 1'b0;
+    core_step(10);
+    expect_flags(2'd0, refused);
+    #(0.2);
+    rst_n = 1'b1;
+    jobs_expected = 0;
+    axi_present_now = 1'b1;
+    fork
+      begin
+        core_step(8);
+        sink_protocol = 1'b1;
+      end
+    join_none
+  endtask
+
+  task automatic test_refused();
+    logic [31:0] data;
+    logic [1:0] response;
+
+    axi_read(ADDR_CONFIG, data, response);
+    if (response !== RESP_OKAY || data[31:24] !== 8'd0 || data[23:16] !== 8'd1 || data[15:8] !== 8'd4 || data[7:0] < 8'd8 || data[7:0] > 8'd16)
+      fail($sformatf("CONFIG reads %08h, expected REVISION 1", data));
+    expect_flags(2'd0, 1'b0);
+
+    // each descriptor refusal
+    load_case("refused");
+    clear_stream();
+    for (int job = 0; job < 8; job++) begin
+      if (job_valid[job])
+        fail($sformatf("job %0d of case refused is valid", job));
+      stage_job(job);
+      refuse_push($sformatf("descriptor %08h %08h %08h", case_jobs[4*job], case_jobs[4*job+1], case_jobs[4*job+2]));
+      expect_flags(2'd0, 1'b1);
+      expect_register(ADDR_STATUS, 32'd0, 32'hFFFFFFFF);
+      write_flags(32'd4, 4'hF);
+      expect_flags(2'd0, 1'b0);
+    end
+
+    // accepted pushes and an unmapped write leave it
+    run_jobs(8, 10);
+    wait_outputs();
+    expect_register(ADDR_DONE, jobs_expected, 32'hFFFFFFFF);
+    expect_flags(2'd0, 1'b0);
+    axi_write(12'h030, 32'hFFFFFFFF, 4'hF, ORDER_TOGETHER);
+    if (write_response !== RESP_SLVERR)
+      fail("write to unmapped 030 did not answer SLVERR");
+    expect_flags(2'd0, 1'b0);
+
+    // full queue, with no rows yet
+    for (int job = 13; job < 18; job++) begin
+      stage_job(job);
+      axi_write(ADDR_PUSH, 32'd1, 4'hF, ORDER_TOGETHER);
+      if (write_response !== RESP_OKAY)
+        fail($sformatf("push %0d of five into an idle block answered %0d", job - 12, write_response));
+      queue_job(job);
+      jobs_expected = jobs_expected + 1;
+      expect_flags(2'd0, 1'b0);
+    end
+    expect_register(ADDR_STATUS, 32'h00000041, 32'hFFFFFFFF);
+    refuse_push("a full queue");
+    expect_flags(2'd0, 1'b1);
+    refuse_push("a full queue and the flag set");
+    expect_flags(2'd0, 1'b1);
+    expect_register(ADDR_STATUS, 32'h00000041, 32'hFFFFFFFF);
+    write_flags(32'd4, 4'hF);
+    expect_flags(2'd0, 1'b0);
+    source_limit = source_count;
+    wait_outputs();
+    expect_register(ADDR_DONE, jobs_expected, 32'hFFFFFFFF);
+
+    // clears beside nan_seen and acc_saturated
+    run_jobs(11, 12);
+    wait_outputs();
+    expect_flags(2'd3, 1'b0);
+    stage_job(0);
+    refuse_push("op 3");
+    expect_flags(2'd3, 1'b1);
+    write_flags(32'hFFFFFFFF, 4'b1110);
+    expect_flags(2'd3, 1'b1);
+    write_flags(32'd0, 4'hF);
+    expect_flags(2'd3, 1'b1);
+    write_flags(32'hFFFFFFFB, 4'b0001);
+    expect_flags(2'd0, 1'b1);
+    run_jobs(11, 12);
+    wait_outputs();
+    expect_flags(2'd3, 1'b1);
+    stage_job(0);
+    write_flags(32'd4, 4'b0001);
+    expect_flags(2'd3, 1'b0);
+
+    // reads around back-to-back writes in both orders
+    for (int window = 0; window < 4; window++)
+      read_windows[window] = 0;
+    for (int offset = 0; offset < 6; offset++) begin
+      pair_with_read(1'b0, offset, 2'd3);
+      pair_with_read(1'b1, offset, 2'd3);
+    end
+    if (read_windows[0] == 0 || read_windows[1] == 0 || read_windows[2] == 0 || read_windows[3] == 0)
+      fail($sformatf("reads before, between and after the two writes: %0d, %0d, %0d, after a refusal's response: %0d", read_windows[0], read_windows[1], read_windows[2], read_windows[3]));
+    write_flags(32'd7, 4'hF);
+    expect_flags(2'd0, 1'b0);
+
+    // core reset in mid-traffic with the flag set, read in the first cycle after
+    run_jobs(11, 11);
+    wait_outputs();
+    source_rate = 25;
+    run_jobs(18, 18);
+    while (expect_index < job_expect_first[18] + 1)
+      core_step(1);
+    write_register(ADDR_DESC_CTRL, 32'd3);
+    refuse_push("op 3");
+    expect_flags(2'd1, 1'b1);
+    if (source_index >= source_count)
+      fail("the traffic ended before the core reset");
+    core_reset_pulse(12);
+    source_rate = 100;
+    axi_present_now = 1'b1;
+    expect_flags(2'd0, 1'b1);
+
+    // quiet core resets, a clear and then a refused push in the first cycle after
+    run_jobs(11, 11);
+    wait_outputs();
+    write_register(ADDR_DESC_CTRL, 32'd3);
+    expect_flags(2'd1, 1'b1);
+    quiet_core_reset(1'b1);
+    write_flags(32'd4, 4'hF);
+    expect_flags(2'd0, 1'b0);
+    quiet_core_reset(1'b0);
+    refuse_push("op 3 kept across a core reset");
+    expect_flags(2'd0, 1'b1);
+    expect_register(ADDR_DESC_CTRL, 32'd3, 32'hFFFFFFFF);
+
+    // AXI reset in mid-traffic with the flag set, read in the first cycle after
+    run_jobs(11, 11);
+    wait_outputs();
+    source_rate = 25;
+    run_jobs(19, 19);
+    while (expect_index < job_expect_first[19] + 1)
+      core_step(1);
+    expect_flags(2'd1, 1'b1);
+    if (source_index >= source_count)
+      fail("the traffic ended before the AXI reset");
+    axi_reset_pulse(6);
+    expect_flags(2'd1, 1'b0);
+    source_rate = 100;
+    wait_outputs();
+    expect_register(ADDR_DONE, jobs_expected, 32'hFFFFFFFF);
+
+    // the cleared descriptor has no rows, so a push in the first cycle is refused
+    axi_reset_pulse(6);
+    refuse_push("the descriptor cleared by an AXI reset");
+    expect_flags(2'd1, 1'b1);
+    expect_register(ADDR_DESC_ROWS, 32'd0, 32'hFFFFFFFF);
+    write_flags(32'd5, 4'hF);
+    check_idle(32'd0);
+  endtask
+
   // main
 
   string test_name;
@@ -1531,6 +1876,7 @@
     jobs_expected = 0;
     pushes_accepted = 0;
     clears_written = 0;
+    refused_expected = 1'b0;
     push_gap = 0;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -1549,7 +1895,14 @@
       "back_to_back": run_case("back_to_back");
       "core_reset": test_core_reset();
       "axi_reset": test_axi_reset();
-      "regs": test_regs();
+      "regs": begin
+        test_regs();
+        jobs_expected = 0;
+        pushes_accepted = 0;
+        clears_written = 0;
+        reset_both();
+        test_refused();
+      end
       "overrun": test_overrun();
       "random": test_random(seed);
       default: fail({"unknown test ", test_name});
