`timescale 1ns/1ps

module nashira_rtu_tb;

  localparam int ROW_LIMIT = 2048;
  localparam int JOB_LIMIT = 32;
  localparam int ERROR_LIMIT = 8;
  localparam int AXI_TIMEOUT = 4000;
  // a pulse that spans fewer axi_clk edges than the reset synchronizer lets a write
  // slip in before the synchronized reset arrives, which then clears it
  localparam int AXI_RESET_SHORTEST = 3;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_DESC_CTRL = 12'h010;
  localparam logic [11:0] ADDR_DESC_ROWS = 12'h014;
  localparam logic [11:0] ADDR_DESC_SEGMENT = 12'h018;
  localparam logic [11:0] ADDR_DESC_POINT = 12'h01C;
  localparam logic [11:0] ADDR_PUSH = 12'h020;
  localparam logic [11:0] ADDR_STATUS = 12'h024;
  localparam logic [11:0] ADDR_DONE = 12'h028;
  localparam logic [11:0] ADDR_FLAGS = 12'h02C;

  localparam logic [31:0] ID_VALUE = 32'h4E525455;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int ORDER_TOGETHER = 0;
  localparam int ORDER_ADDRESS_FIRST = 1;
  localparam int ORDER_DATA_FIRST = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_NEVER = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_AFTER_VALID = 3;

  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;

  logic in_valid;
  logic in_ready;
  logic [511:0] in_data;
  logic out_valid;
  logic out_ready;
  logic [511:0] out_data;

  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  nashira_rtu dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks, axi_clk rises on every second clk rise

  real period_ns;
  real half_period_ns;

  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    half_period_ns = period_ns / 2.0;
    #(half_period_ns);
    forever begin
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(half_period_ns);
      clk = 1'b0;
      #(half_period_ns);
    end
  end

  int unsigned core_cycle;
  int unsigned axi_cycle;

  initial begin
    core_cycle = 0;
    forever begin
      @(posedge clk);
      core_cycle = core_cycle + 1;
    end
  end

  initial begin
    axi_cycle = 0;
    forever begin
      @(posedge axi_clk);
      axi_cycle = axi_cycle + 1;
    end
  end

  // error reporting

  int error_count;

  task automatic finish_run();
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
      $error("%0d errors", error_count);
    end
    $finish;

    // $finish only takes effect once this process waits
    forever
      @(posedge clk);
  endtask

  task automatic fail(input string message);
    $display("ERROR at %0t ns, core cycle %0d: %s", $realtime, core_cycle, message);
    error_count = error_count + 1;
    if (error_count >= ERROR_LIMIT)
      finish_run();
  endtask

  int unsigned watchdog_cycles;

  initial begin
    watchdog_cycles = 60000;
    @(posedge clk);
    while (core_cycle < watchdog_cycles)
      @(posedge clk);
    $display("watchdog expired after %0d core cycles", core_cycle);
    error_count = error_count + 1;
    finish_run();
  end

  // case files

  logic [31:0] case_meta [0:3];
  logic [31:0] case_jobs [0:4*JOB_LIMIT-1];
  logic [511:0] case_in [0:ROW_LIMIT-1];
  logic [511:0] case_out [0:ROW_LIMIT-1];
  string case_name;
  int case_job_count;
  int case_in_count;
  int case_out_count;
  logic [31:0] case_flags;

  bit job_valid [0:JOB_LIMIT-1];
  int job_rows [0:JOB_LIMIT-1];
  int job_in_first [0:JOB_LIMIT-1];
  int job_out_first [0:JOB_LIMIT-1];
  int job_out_count [0:JOB_LIMIT-1];
  int job_expect_first [0:JOB_LIMIT-1];

  function automatic bit tile_read(input logic [31:0] control);
    return control[1:0] == 2'd0 || control[4];
  endfunction

  function automatic bit descriptor_valid(input logic [31:0] control, input logic [31:0] rows, input logic [31:0] segment);
    if (control[1:0] == 2'd3)
      return 1'b0;
    if (tile_read(control) && (control[10:8] < 3'd1 || control[10:8] > 3'd4))
      return 1'b0;
    if (rows[15:0] == 16'd0)
      return 1'b0;
    if (control[1:0] == 2'd2 && segment[15:0] == 16'd0)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic int tile_count(input int rows, input int stride);
    int span;
    int tail;
    span = 16 * stride;
    tail = rows % span;
    if (tail > stride)
      tail = stride;
    return stride * (rows / span) + tail;
  endfunction

  function automatic int tile_cycles(input int stride);
    case (stride)
      2: return 32;
      4: return 64;
      default: return 16;
    endcase
  endfunction

  function automatic int output_rows(input logic [31:0] control, input logic [31:0] rows, input logic [31:0] segment);
    int stream;
    stream = int'(rows[15:0]);
    if (tile_read(control))
      stream = 16 * tile_count(stream, int'(control[10:8]));
    case (control[1:0])
      2'd0: return stream;
      2'd1: return (stream + 15) / 16;
      default: return (stream + int'(segment[15:0]) - 1) / int'(segment[15:0]);
    endcase
  endfunction

  task automatic load_case(input string name);
    int in_position;
    int out_position;
    case_name = name;
    case_meta[0] = 32'hFFFFFFFF;
    $readmemh({"tests/cases/", name, ".meta.hex"}, case_meta);
    $readmemh({"tests/cases/", name, ".jobs.hex"}, case_jobs);
    $readmemh({"tests/cases/", name, ".in.hex"}, case_in);
    $readmemh({"tests/cases/", name, ".out.hex"}, case_out);
    case_job_count = int'(case_meta[0]);
    case_in_count = int'(case_meta[1]);
    case_out_count = int'(case_meta[2]);
    case_flags = case_meta[3];
    if (case_job_count < 1 || case_job_count > JOB_LIMIT || case_in_count > ROW_LIMIT || case_out_count > ROW_LIMIT) begin
      fail({"case ", name, " is missing or too large"});
      finish_run();
    end

    in_position = 0;
    out_position = 0;
    for (int job = 0; job < case_job_count; job++) begin
      job_valid[job] = descriptor_valid(case_jobs[4*job], case_jobs[4*job+1], case_jobs[4*job+2]);
      job_rows[job] = job_valid[job] ? int'(case_jobs[4*job+1][15:0]) : 0;
      job_out_count[job] = job_valid[job] ? output_rows(case_jobs[4*job], case_jobs[4*job+1], case_jobs[4*job+2]) : 0;
      job_in_first[job] = in_position;
      job_out_first[job] = out_position;
      in_position = in_position + job_rows[job];
      out_position = out_position + job_out_count[job];
    end
    if (in_position != case_in_count || out_position != case_out_count)
      fail($sformatf("case %s row counts %0d in, %0d out do not match its jobs", name, case_in_count, case_out_count));
    $display("case %s: %0d jobs, %0d rows in, %0d rows out, flags %0h", name, case_job_count, case_in_count, case_out_count, case_flags);
  endtask

  // ingress stream

  logic [511:0] source_rows [0:ROW_LIMIT-1];
  int source_count;
  int source_limit;
  int source_index;
  int source_rate;
  bit source_junk;
  bit source_fire;

  initial begin
    in_valid = 1'b0;
    in_data = '0;
    source_count = 0;
    source_limit = 0;
    source_index = 0;
    source_rate = 100;
    source_junk = 1'b0;
    source_fire = 1'b0;
    forever begin
      @(negedge clk);
      if (source_fire) begin
        source_index = source_index + 1;
        in_valid = 1'b0;
      end
      if (!in_valid && source_index < source_limit && $urandom_range(99) < source_rate) begin
        in_valid = 1'b1;
        in_data = source_rows[source_index];
      end
      if (!in_valid && source_junk)
        in_data = {16{$urandom()}};
      source_fire = in_valid && in_ready;
    end
  end

  // egress stream

  logic [511:0] expect_rows [0:ROW_LIMIT-1];
  int unsigned accept_cycle [0:ROW_LIMIT-1];
  realtime accept_time [0:ROW_LIMIT-1];
  int expect_count;
  int expect_index;
  int sink_mode;
  int sink_rate;
  bit sink_protocol;
  bit sink_closed;
  int valid_seen;
  int valid_wait;
  bit held_valid;
  logic [511:0] last_data;

  task automatic report_row(input logic [511:0] actual, input logic [511:0] expected);
    for (int lane = 15; lane >= 0; lane--) begin
      if (actual[32*lane +: 32] !== expected[32*lane +: 32])
        $display("  lane %2d: got %08h, expected %08h", lane, actual[32*lane +: 32], expected[32*lane +: 32]);
    end
  endtask

  initial begin
    out_ready = 1'b0;
    expect_count = 0;
    expect_index = 0;
    sink_mode = READY_ALWAYS;
    sink_rate = 50;
    sink_protocol = 1'b0;
    sink_closed = 1'b0;
    valid_seen = 0;
    valid_wait = 1;
    held_valid = 1'b0;
    last_data = '0;
    forever begin
      @(negedge clk);
      case (sink_mode)
        READY_ALWAYS: out_ready = 1'b1;
        READY_NEVER: out_ready = 1'b0;
        READY_RANDOM: out_ready = $urandom_range(99) < sink_rate;
        default: begin
          valid_seen = out_valid ? valid_seen + 1 : 0;
          out_ready = valid_seen > valid_wait;
        end
      endcase

      if (sink_protocol) begin
        if (held_valid && !out_valid)
          fail("out_valid fell before its row was taken");
        if (held_valid && out_data !== last_data)
          fail("out_data changed while its row waited");
        if (!out_valid && out_data !== last_data)
          fail("out_data changed while out_valid was low");
        if (out_valid && expect_index >= expect_count)
          fail("out_valid with no row expected");
      end
      if (sink_closed && out_valid)
        fail("out_valid while the core is in reset");

      if (out_valid && out_ready && expect_index < expect_count) begin
        if (out_data !== expect_rows[expect_index]) begin
          fail($sformatf("case %s output row %0d differs", case_name, expect_index));
          report_row(out_data, expect_rows[expect_index]);
        end
        accept_cycle[expect_index] = core_cycle;
        accept_time[expect_index] = $realtime;
        expect_index = expect_index + 1;
        valid_seen = 0;
        valid_wait = 1 + $urandom_range(2);
      end
      held_valid = out_valid && !out_ready;
      last_data = out_data;
    end
  end

  task automatic clear_stream();
    in_valid = 1'b0;
    source_fire = 1'b0;
    source_count = 0;
    source_limit = 0;
    source_index = 0;
    expect_count = 0;
    expect_index = 0;
  endtask

  task automatic queue_job(input int job);
    job_expect_first[job] = expect_count;
    for (int index = 0; index < job_rows[job]; index++) begin
      source_rows[source_count] = case_in[job_in_first[job] + index];
      source_count = source_count + 1;
    end
    for (int index = 0; index < job_out_count[job]; index++) begin
      expect_rows[expect_count] = case_out[job_out_first[job] + index];
      expect_count = expect_count + 1;
    end
  endtask

  // axi4-lite master, driven between axi_clk edges

  int unsigned write_edge;
  int unsigned read_edge;
  logic [1:0] write_response;
  bit write_accepted;
  bit write_answered;
  bit axi_abort;
  bit axi_present_now;
  int pushes_accepted;
  int clears_written;

  task automatic axi_step();
    @(negedge clk);
    while (axi_clk !== 1'b1)
      @(negedge clk);
  endtask

  task automatic core_step(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input int order);
    bit address_done;
    bit data_done;
    bit address_fire;
    bit data_fire;
    int waited;
    if (axi_present_now)
      axi_present_now = 1'b0;
    else
      axi_step();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = order != ORDER_DATA_FIRST;
    s_axi_wvalid = order != ORDER_ADDRESS_FIRST;
    address_done = 1'b0;
    data_done = 1'b0;
    write_accepted = 1'b0;
    write_answered = 1'b0;
    write_response = 2'bxx;
    waited = 0;

    while (!(address_done && data_done)) begin
      address_fire = s_axi_awvalid && s_axi_awready;
      data_fire = s_axi_wvalid && s_axi_wready;
      axi_step();
      waited = waited + 1;
      if (address_fire) begin
        s_axi_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_fire) begin
        s_axi_wvalid = 1'b0;
        data_done = 1'b1;
      end
      if (address_done && data_done)
        write_edge = axi_cycle;
      if (address_done && !data_done && !s_axi_wvalid) begin
        axi_step();
        s_axi_wvalid = 1'b1;
      end
      if (data_done && !address_done && !s_axi_awvalid) begin
        axi_step();
        s_axi_awvalid = 1'b1;
      end
      if (axi_abort && !(address_done && data_done)) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write to %03h was never accepted", address));
        return;
      end
    end
    write_accepted = 1'b1;
    if (address == ADDR_FLAGS && strobe[0] && data[1:0] != 2'b00)
      clears_written = clears_written + 1;

    waited = 0;
    while (!s_axi_bvalid) begin
      axi_step();
      waited = waited + 1;
      if (axi_abort)
        return;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write to %03h got no response", address));
        return;
      end
    end
    write_response = s_axi_bresp;
    write_answered = 1'b1;
    if (address == ADDR_PUSH && write_response == RESP_OKAY)
      pushes_accepted = pushes_accepted + 1;
    axi_step();
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_fire;
    int waited;
    axi_step();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    data = 32'hxxxxxxxx;
    response = 2'bxx;
    waited = 0;
    do begin
      address_fire = s_axi_arready;
      axi_step();
      waited = waited + 1;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("read of %03h was never accepted", address));
        s_axi_arvalid = 1'b0;
        return;
      end
    end while (!address_fire);
    s_axi_arvalid = 1'b0;
    read_edge = axi_cycle;

    waited = 0;
    while (!s_axi_rvalid) begin
      axi_step();
      waited = waited + 1;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("read of %03h got no data", address));
        return;
      end
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    axi_step();
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    axi_write(address, data, 4'hF, ORDER_TOGETHER);
    if (write_response !== RESP_OKAY)
      fail($sformatf("write of %08h to %03h answered %0d", data, address, write_response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== RESP_OKAY)
      fail($sformatf("read of %03h answered %0d", address, response));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("register %03h reads %08h, expected %08h", address, data, expected));
  endtask

  task automatic expect_slverr_read(input logic [11:0] address);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== RESP_SLVERR || data !== 32'd0)
      fail($sformatf("read of unmapped %03h gave %08h, response %0d", address, data, response));
  endtask

  // jobs

  task automatic stage_job(input int job);
    write_register(ADDR_DESC_CTRL, case_jobs[4*job]);
    write_register(ADDR_DESC_ROWS, case_jobs[4*job+1]);
    write_register(ADDR_DESC_SEGMENT, case_jobs[4*job+2]);
    write_register(ADDR_DESC_POINT, case_jobs[4*job+3]);
  endtask

  task automatic push_until_taken(input int job);
    int tries;
    tries = 0;
    axi_write(ADDR_PUSH, 32'd1, 4'hF, ORDER_TOGETHER);
    while (write_response === RESP_SLVERR && tries < 2000) begin
      core_step(16);
      axi_write(ADDR_PUSH, 32'd1, 4'hF, ORDER_TOGETHER);
      tries = tries + 1;
    end
    if (write_response !== RESP_OKAY)
      fail($sformatf("job %0d of case %s was never queued", job, case_name));
  endtask

  int jobs_expected;
  int push_gap;

  // the last row of the newest job is held back until the next job is queued, so
  // that every pair of neighboring jobs meets back to back in the read pipeline
  task automatic run_jobs(input int first, input int last);
    for (int job = first; job <= last; job++) begin
      if (push_gap > 0)
        core_step($urandom_range(push_gap));
      stage_job(job);
      if (!job_valid[job]) begin
        axi_write(ADDR_PUSH, 32'd1, 4'hF, ORDER_TOGETHER);
        if (write_response !== RESP_SLVERR)
          fail($sformatf("job %0d of case %s has an invalid descriptor but was accepted", job, case_name));
        continue;
      end
      queue_job(job);
      if (job == first)
        source_limit = source_count - 1;
      push_until_taken(job);
      jobs_expected = jobs_expected + 1;
      source_limit = source_count - 1;
    end
    source_limit = source_count;
  endtask

  task automatic wait_outputs();
    int unsigned start;
    start = core_cycle;
    while (expect_index < expect_count || source_index < source_count) begin
      core_step(1);
      if (core_cycle - start > 30000) begin
        fail($sformatf("case %s stopped at output row %0d of %0d, input row %0d of %0d", case_name, expect_index, expect_count, source_index, source_count));
        finish_run();
      end
    end
    core_step(64);
  endtask

  task automatic check_idle(input logic [31:0] flags);
    expect_register(ADDR_DONE, jobs_expected, 32'hFFFFFFFF);
    expect_register(ADDR_STATUS, 32'd0, 32'hFFFFFFFF);
    expect_register(ADDR_FLAGS, flags, 32'hFFFFFFFF);
  endtask

  task automatic clear_flags();
    write_register(ADDR_FLAGS, 32'd3);
    expect_register(ADDR_FLAGS, 32'd0, 32'hFFFFFFFF);
  endtask

  task automatic run_case(input string name);
    load_case(name);
    clear_stream();
    run_jobs(0, case_job_count - 1);
    wait_outputs();
    check_idle(case_flags);
    if (case_flags != 0)
      clear_flags();
  endtask

  // resets

  task automatic reset_both();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    core_step(12);
    #(0.1);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    core_step(12);
    sink_protocol = 1'b1;
    check_idle(32'd0);
  endtask

  task automatic check_ports_closed(input int hold_cycles);
    core_step(3);
    if (in_ready || out_valid)
      fail("in_ready or out_valid high after edge 3 of a core reset");
    core_step(1);
    sink_closed = 1'b1;
    for (int cycle = 0; cycle < hold_cycles; cycle++) begin
      core_step(1);
      if (in_ready)
        fail("in_ready high while the core is in reset");
    end
    sink_closed = 1'b0;
  endtask

  task automatic core_reset_pulse(input int hold_cycles);
    logic [31:0] status;
    logic [1:0] response;
    bit seen;
    $display("core reset after %0d accepted pushes and %0d clears, output row %0d", pushes_accepted, clears_written, expect_index);
    sink_protocol = 1'b0;
    #(0.3);
    rst_n = 1'b0;
    fork
      check_ports_closed(hold_cycles);
      begin
        seen = 1'b0;
        for (int attempt = 0; attempt < 6 && !seen; attempt++) begin
          axi_read(ADDR_STATUS, status, response);
          seen = status[8];
        end
        if (!seen)
          fail("STATUS never showed the core in reset");
        axi_step();
        if (s_axi_awready || s_axi_wready)
          fail("write channel open while the core is in reset");
      end
    join
    clear_stream();
    core_step(4);
    #(0.2);
    rst_n = 1'b1;
    jobs_expected = 0;
    fork
      begin
        core_step(8);
        sink_protocol = 1'b1;
      end
    join_none
  endtask

  task automatic check_axi_closed(input int hold_cycles);
    repeat (3) axi_step();
    for (int cycle = 3; cycle < hold_cycles; cycle++) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        fail("AXI port active while the AXI domain is in reset");
      axi_step();
    end
  endtask

  task automatic axi_reset_pulse(input int hold_cycles);
    $display("AXI reset after %0d accepted pushes and %0d clears, output row %0d", pushes_accepted, clears_written, expect_index);
    axi_step();
    #(0.4);
    axi_rst_n = 1'b0;
    check_axi_closed(hold_cycles);
    #(0.3);
    axi_rst_n = 1'b1;
    axi_present_now = 1'b1;
    pushes_accepted = 0;
    clears_written = 0;
  endtask

  // runs

  task automatic test_workload();
    int transpose_first;
    int reduce_first;
    int accumulate_first;
    int tiles;
    int segments;
    int transpose_cycles;
    int reduce_cycles;
    int accumulate_cycles;
    realtime idle_start;

    load_case("workload");
    clear_stream();
    run_jobs(0, case_job_count - 1);
    wait_outputs();

    transpose_first = job_expect_first[0];
    tiles = job_out_count[0] / 16;
    transpose_cycles = int'(accept_cycle[transpose_first + 16 * (tiles - 1)] - accept_cycle[transpose_first + 32]);
    transpose_cycles = (transpose_cycles + tiles - 4) / (tiles - 3);
    reduce_first = job_expect_first[1];
    reduce_cycles = int'(accept_cycle[reduce_first + job_out_count[1] - 1] - accept_cycle[reduce_first + 2]);
    reduce_cycles = (reduce_cycles + job_out_count[1] - 4) / (job_out_count[1] - 3);

    // one output row for each 16-row segment
    accumulate_first = job_expect_first[2];
    segments = job_out_count[2];
    if (case_jobs[8][1:0] != 2'd2 || case_jobs[10][15:0] != 16'd16 || segments < 8)
      fail("the workload's third job is not an ACCUMULATE of at least eight 16-row segments");
    accumulate_cycles = int'(accept_cycle[accumulate_first + segments - 1] - accept_cycle[accumulate_first + 2]);
    accumulate_cycles = (accumulate_cycles + segments - 4) / (segments - 3);

    $display("FIGURE transpose_tile_cycles %0d", transpose_cycles);
    $display("FIGURE reduce_tile_cycles %0d", reduce_cycles);
    $display("FIGURE accumulate_tile_cycles %0d", accumulate_cycles);
    $display("FIGURE load_start_ns %0d", int'($ceil(accept_time[transpose_first])));
    $display("FIGURE load_end_ns %0d", int'($floor(accept_time[expect_count - 1])));
    check_idle(case_flags);

    core_step(20);
    idle_start = $realtime;
    core_step(400);
    $display("FIGURE idle_start_ns %0d", int'($ceil(idle_start)));
    $display("FIGURE idle_end_ns %0d", int'($floor($realtime)));
  endtask

  task automatic test_strides();
    int first;
    int stride;
    int gap;
    load_case("strides");
    clear_stream();
    run_jobs(0, case_job_count - 1);
    wait_outputs();
    check_idle(case_flags);

    for (int job = 0; job < case_job_count; job++) begin
      stride = int'(case_jobs[4*job][10:8]);
      first = job_expect_first[job];
      for (int tile = 1; tile < job_out_count[job] / 16; tile++) begin
        gap = int'(accept_cycle[first + 16 * tile] - accept_cycle[first + 16 * (tile - 1)]);
        if (gap != tile_cycles(stride))
          fail($sformatf("stride %0d, %0d rows: tile %0d took %0d cycles, expected %0d", stride, job_rows[job], tile - 1, gap, tile_cycles(stride)));
      end

      // a job of the same path follows with no wait for the drain, only the cycle
      // in which the sequencer takes it from the queue
      if (job > 0 && int'(case_jobs[4*(job-1)][10:8]) == stride) begin
        gap = int'(accept_cycle[first] - accept_cycle[first - 16]);
        if (gap > tile_cycles(stride) + 1)
          fail($sformatf("stride %0d, %0d rows: the job started %0d cycles after the last tile of the job before", stride, job_rows[job], gap));
      end
      $display("stride %0d, %0d rows: %0d tiles", stride, job_rows[job], job_out_count[job] / 16);
    end
  endtask

  task automatic test_arith();
    run_case("arith_clean");

    load_case("arith_reduce");
    clear_stream();
    run_jobs(0, case_job_count - 1);
    wait_outputs();
    check_idle(32'd1);
    write_register(ADDR_FLAGS, 32'd2);
    expect_register(ADDR_FLAGS, 32'd1, 32'hFFFFFFFF);
    write_register(ADDR_FLAGS, 32'd0);
    expect_register(ADDR_FLAGS, 32'd1, 32'hFFFFFFFF);
    write_register(ADDR_FLAGS, 32'd1);
    expect_register(ADDR_FLAGS, 32'd0, 32'hFFFFFFFF);

    load_case("arith_accumulate");
    clear_stream();
    run_jobs(0, case_job_count - 1);
    wait_outputs();
    check_idle(32'd3);
    axi_write(ADDR_FLAGS, 32'd3, 4'h0, ORDER_TOGETHER);
    expect_register(ADDR_FLAGS, 32'd3, 32'hFFFFFFFF);
    write_register(ADDR_FLAGS, 32'hFFFFFFFD);
    expect_register(ADDR_FLAGS, 32'd2, 32'hFFFFFFFF);
    write_register(ADDR_FLAGS, 32'd2);
    expect_register(ADDR_FLAGS, 32'd0, 32'hFFFFFFFF);

    // clears land while events keep arriving, so the flag must end set
    load_case("arith_events");
    clear_stream();
    run_jobs(0, 0);
    while (expect_index < 4)
      core_step(1);
    write_register(ADDR_FLAGS, 32'd1);
    core_step(5);
    write_register(ADDR_FLAGS, 32'd1);
    if (expect_index >= expect_count - 4)
      fail("the clears came too late to meet the events");
    wait_outputs();
    check_idle(32'd1);
    clear_flags();

    // the only specials lie in columns 0 to 7
    run_case("arith_lower_special");
  endtask

  task automatic test_backpressure();
    source_junk = 1'b1;
    sink_mode = READY_RANDOM;
    sink_rate = 50;
    source_rate = 60;
    run_case("backpressure_random");

    sink_rate = 85;
    source_rate = 100;
    push_gap = 40;
    run_case("backpressure_random");
    push_gap = 0;

    sink_mode = READY_AFTER_VALID;
    run_case("backpressure_wait");

    // the second job of each pair starts on its path before any of its rows is stored
    load_case("backpressure_late");
    clear_stream();
    source_rate = 25;
    for (int job = 0; job < case_job_count; job += 2) begin
      for (int index = job; index <= job + 1; index++) begin
        stage_job(index);
        queue_job(index);
        push_until_taken(index);
        jobs_expected = jobs_expected + 1;
      end
      source_limit = source_count - job_rows[job + 1];
      while (expect_index < job_expect_first[job + 1])
        core_step(1);
      core_step(20);
      source_limit = source_count;
      wait_outputs();
    end
    check_idle(case_flags);
    source_rate = 100;
  endtask

  task automatic test_long_stall();
    int unsigned stall_start;
    load_case("long_stall");
    clear_stream();
    run_jobs(0, 0);
    while (expect_index < 3)
      core_step(1);
    sink_mode = READY_NEVER;
    stall_start = core_cycle;
    for (int job = 1; job <= 3; job++) begin
      core_step(250);
      run_jobs(job, job);
      source_limit = source_count - 1;
    end
    while (core_cycle - stall_start < 1200)
      core_step(1);
    if (expect_index != 3)
      fail("rows left while out_ready was low");
    sink_mode = READY_ALWAYS;
    run_jobs(4, 4);
    wait_outputs();
    check_idle(case_flags);

    // the tree and accumulators hold rows in flight while out_ready is low
    load_case("long_stall_reduce");
    clear_stream();
    sink_mode = READY_NEVER;
    run_jobs(0, case_job_count - 1);
    stall_start = core_cycle;
    while (core_cycle - stall_start < 300)
      core_step(1);
    sink_mode = READY_RANDOM;
    sink_rate = 5;
    wait_outputs();
    sink_mode = READY_ALWAYS;
    check_idle(case_flags);
  endtask

  // edges of one change of rst_n, edge 1 being the first clk edge that samples it
  int unsigned reset_origin;
  int unsigned reset_axi_origin;
  bit reset_axi_first;

  task automatic drive_core_reset(input logic level, input bit axi_first);
    @(negedge clk);
    if (axi_clk == axi_first)
      @(negedge clk);
    #(0.3);
    reset_origin = core_cycle;
    reset_axi_origin = axi_cycle;
    reset_axi_first = axi_first;
    rst_n = level;
  endtask

  task automatic wait_reset_edge(input int edge_number);
    while (core_cycle < reset_origin + edge_number)
      @(negedge clk);
  endtask

  function automatic int reset_edge_of(input int unsigned axi_index);
    return 2 * int'(axi_index - reset_axi_origin) - int'(reset_axi_first);
  endfunction

  function automatic int first_axi_edge(input int edge_number);
    return edge_number % 2 == int'(reset_axi_first) ? edge_number : edge_number + 1;
  endfunction

  task automatic read_at_reset_edge(input logic [11:0] address, input int edge_number, output logic [31:0] data);
    wait_reset_edge(edge_number - 1);
    data = 32'hxxxxxxxx;
    if (axi_clk || !s_axi_arready) begin
      fail($sformatf("no read of %03h can complete at edge %0d of the core reset", address, edge_number));
      return;
    end
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    if (!s_axi_rvalid || s_axi_rresp !== RESP_OKAY)
      fail($sformatf("read of %03h at edge %0d of the core reset got no OKAY response", address, edge_number));
    data = s_axi_rdata;
    axi_step();
  endtask

  task automatic expect_in_reset(input int edge_number, input bit asserted, input bit expected);
    logic [31:0] status;
    read_at_reset_edge(ADDR_STATUS, edge_number, status);
    if (status[8] !== expected)
      fail($sformatf("STATUS read at edge %0d after rst_n %s gives core in reset %b", edge_number, asserted ? "asserted" : "released", status[8]));
  endtask

  task automatic expect_held_push(input string variant);
    if (!write_answered || write_response !== RESP_OKAY)
      fail({"push held through a core reset (", variant, ") did not complete with OKAY"});
    else if (reset_edge_of(write_edge) != first_axi_edge(5) + 2)
      fail($sformatf("push held through a core reset (%s) accepted at edge %0d after release, expected %0d", variant, reset_edge_of(write_edge), first_axi_edge(5) + 2));
  endtask

  // variants 0 and 1 first have a push accepted at the edge at which the write
  // readies fall, 2 holds the push behind an untaken response, and 3 has its
  // address taken before the readies fall
  task automatic held_push_reset(input int variant);
    logic [31:0] flags;
    int first_read;
    int last_accept;
    bit axi_first;
    first_read = variant + 1;
    axi_first = first_read % 2 == 1;

    // both core flags set, two jobs waiting for rows, the next descriptor staged
    load_case("arith_accumulate");
    clear_stream();
    run_jobs(3, 4);
    wait_outputs();
    expect_register(ADDR_FLAGS, 32'd3, 32'd3);
    stage_job(3);
    push_until_taken(3);
    push_until_taken(3);
    stage_job(4);
    if (variant == 2) begin
      s_axi_bready = 1'b0;
      write_register(ADDR_DESC_POINT, case_jobs[4*4+3]);
    end
    $display("core reset with a push held, variant %0d", variant);
    sink_protocol = 1'b0;

    fork
      begin
        drive_core_reset(1'b0, axi_first);
        if (variant == 2) begin
          wait_reset_edge(6);
          s_axi_bready = 1'b1;
        end
        wait_reset_edge(14);
        drive_core_reset(1'b1, axi_first);
      end
      begin
        wait (rst_n === 1'b0);
        for (int read = first_read; read <= first_read + 4; read += 4) begin
          read_at_reset_edge(ADDR_FLAGS, read, flags);
          if (flags[1:0] !== (read <= 5 ? 2'd3 : 2'd0))
            fail($sformatf("FLAGS read at edge %0d of a core reset gives %08h, bits 1 and 0 expected %0d", read, flags, read <= 5 ? 3 : 0));
        end
        expect_in_reset(first_read + 8, 1'b1, 1'b1);
        wait (rst_n === 1'b1);
        expect_in_reset(first_read, 1'b0, 1'b1);
        expect_in_reset(first_read + 4, 1'b0, 1'b0);
      end
      begin
        if (variant == 2) begin
          axi_present_now = 1'b1;
          axi_write(ADDR_PUSH, 32'd1, 4'hF, ORDER_TOGETHER);
        end
        else begin
          wait (rst_n === 1'b0);
          if (variant == 3) begin
            axi_present_now = 1'b1;
            axi_write(ADDR_PUSH, 32'd1, 4'hF, ORDER_ADDRESS_FIRST);
          end
          else begin
            last_accept = first_axi_edge(3);
            wait_reset_edge(last_accept - 2);
            axi_present_now = 1'b1;
            axi_write(ADDR_PUSH, 32'd1, 4'hF, ORDER_TOGETHER);
            if (write_response !== RESP_OKAY || reset_edge_of(write_edge) != last_accept)
              fail($sformatf("push at the edge at which the write readies fall answered %0d at edge %0d, expected OKAY at edge %0d", write_response, reset_edge_of(write_edge), last_accept));
            axi_present_now = 1'b1;
            axi_write(ADDR_PUSH, 32'd1, 4'hF, ORDER_TOGETHER);
          end
        end
      end
      begin
        wait (rst_n === 1'b0);
        check_ports_closed(8);
      end
    join
    expect_held_push($sformatf("variant %0d", variant));

    // only the held push is left, and it runs on rows sent after the reset
    clear_stream();
    jobs_expected = 0;
    core_step(4);
    sink_protocol = 1'b1;
    queue_job(4);
    jobs_expected = 1;
    source_limit = source_count;
    wait_outputs();
    check_idle(32'd1);
  endtask

  // pulse of the minimum three cycles, ports and STATUS at each edge
  task automatic short_core_reset(input int first_read);
    int fall;
    int rise;
    sink_protocol = 1'b0;
    drive_core_reset(1'b0, first_read % 2 == 1);
    fall = first_axi_edge(3);
    rise = first_axi_edge(8);
    fork
      begin
        wait_reset_edge(3);
        #(0.3);
        rst_n = 1'b1;
      end
      begin
        for (int read = first_read; read <= 12; read += 4)
          expect_in_reset(read, 1'b1, read >= 3 && read <= 7);
      end
      begin
        for (int count = 1; count <= 10; count++) begin
          wait_reset_edge(count);
          if (in_ready !== !(count >= 3 && count <= 7))
            fail($sformatf("in_ready %b after edge %0d of a three-cycle core reset", in_ready, count));
          if (s_axi_awready !== !(count >= fall && count < rise) || s_axi_wready !== !(count >= fall && count < rise))
            fail($sformatf("write readies %b%b after edge %0d of a three-cycle core reset", s_axi_awready, s_axi_wready, count));
        end
      end
    join
    core_step(4);
    sink_protocol = 1'b1;
  endtask

  task automatic test_core_reset();
    load_case("core_reset_traffic");
    clear_stream();
    run_jobs(0, 2);
    while (expect_index < 20)
      core_step(1);
    write_register(ADDR_FLAGS, 32'd3);
    core_reset_pulse(12);
    load_case("core_reset_clean");
    clear_stream();
    run_jobs(0, case_job_count - 1);
    wait_outputs();
    check_idle(case_flags);
    clear_flags();

    // out_ready held low across the reset
    load_case("core_reset_traffic");
    clear_stream();
    run_jobs(0, 1);
    while (expect_index < 10)
      core_step(1);
    sink_mode = READY_NEVER;
    core_step(40);
    core_reset_pulse(20);
    load_case("core_reset_clean");
    clear_stream();
    sink_mode = READY_ALWAYS;
    run_jobs(0, case_job_count - 1);
    wait_outputs();
    check_idle(case_flags);
    clear_flags();

    // reset with jobs queued and no rows yet
    load_case("core_reset_traffic");
    clear_stream();
    stage_job(0);
    push_until_taken(0);
    stage_job(1);
    push_until_taken(1);
    core_step(10);
    core_reset_pulse(8);
    core_step(30);
    check_idle(32'd0);
    run_case("core_reset_clean");

    // reads, ports and a held push at each edge of the reset
    for (int variant = 0; variant < 4; variant++)
      held_push_reset(variant);
    for (int first_read = 1; first_read <= 4; first_read++)
      short_core_reset(first_read);
    jobs_expected = 0;
    check_idle(32'd0);
  endtask

  task automatic sweep_push(input int job, input int reset_offset);
    logic [31:0] done;
    logic [1:0] response;
    stage_job(job);
    axi_abort = 1'b0;
    fork
      begin
        repeat (reset_offset) axi_step();
        #(0.5);
        axi_rst_n = 1'b0;
        repeat (8) axi_step();
        axi_abort = 1'b1;
      end
      begin
        repeat (3) axi_step();
        axi_write(ADDR_PUSH, 32'd1, 4'hF, ORDER_TOGETHER);
      end
    join
    axi_abort = 1'b0;
    #(0.3);
    axi_rst_n = 1'b1;
    axi_present_now = 1'b0;
    $display("push with reset at offset %0d: accepted %0d, answered %0d", reset_offset - 3, write_accepted, write_answered);
    if (write_answered && write_response !== RESP_OKAY)
      fail("push around the AXI reset answered with an error");
    if (write_accepted) begin
      queue_job(job);
      jobs_expected = jobs_expected + 1;
      source_limit = source_count;
    end
    wait_outputs();
    expect_register(ADDR_DONE, jobs_expected, 32'hFFFFFFFF);
    expect_register(ADDR_STATUS, 32'd0, 32'hFFFFFFFF);
  endtask

  task automatic test_axi_reset();
    logic [31:0] value;

    // odd pushes and clears, flags set before the reset
    write_register(ADDR_FLAGS, 32'd3);
    load_case("axi_reset_traffic");
    clear_stream();
    run_jobs(0, 2);
    while (expect_index < job_expect_first[1] + 8)
      core_step(1);
    axi_reset_pulse(6);
    axi_write(ADDR_DESC_ROWS, 32'h00001234, 4'hF, ORDER_TOGETHER);
    if (write_response !== RESP_OKAY)
      fail("write in the first cycle after the AXI reset failed");
    expect_register(ADDR_DESC_ROWS, 32'h00001234, 32'hFFFFFFFF);
    expect_register(ADDR_DESC_CTRL, 32'd0, 32'hFFFFFFFF);
    expect_register(ADDR_DESC_SEGMENT, 32'd0, 32'hFFFFFFFF);
    expect_register(ADDR_DESC_POINT, 32'd0, 32'hFFFFFFFF);
    if (expect_index >= expect_count)
      fail("the traffic ended before the AXI reset");
    wait_outputs();
    check_idle(case_flags);

    // even pushes and clears
    write_register(ADDR_FLAGS, 32'd3);
    write_register(ADDR_FLAGS, 32'd3);
    load_case("axi_reset_traffic");
    clear_stream();
    run_jobs(0, 1);
    while (expect_index < job_expect_first[1] + 8)
      core_step(1);
    axi_reset_pulse(9);
    wait_outputs();
    check_idle(case_flags);
    clear_flags();

    // pushes accepted at each edge around the reset
    load_case("axi_reset_sweep");
    clear_stream();
    for (int offset = 0; offset < 7; offset++)
      sweep_push(offset, offset);

    // shortest pulse, then an access in each early cycle
    for (int delay = 0; delay < 5; delay++) begin
      write_register(ADDR_DESC_ROWS, 32'h00000055);
      write_register(ADDR_DESC_SEGMENT, 32'h00000077);
      axi_step();
      #(0.2);
      axi_rst_n = 1'b0;
      repeat (AXI_RESET_SHORTEST) axi_step();
      #(0.2);
      axi_rst_n = 1'b1;
      repeat (delay) axi_step();
      axi_present_now = delay == 0;
      axi_write(ADDR_DESC_ROWS, 32'h00000100 + delay, 4'hF, ORDER_TOGETHER);
      if (write_response !== RESP_OKAY)
        fail($sformatf("write %0d cycles after the shortest AXI reset failed", delay));
      core_step(20);
      expect_register(ADDR_DESC_ROWS, 32'h00000100 + delay, 32'hFFFFFFFF);
      expect_register(ADDR_DESC_SEGMENT, 32'd0, 32'hFFFFFFFF);
    end
    value = jobs_expected;
    load_case("axi_reset_sweep");
    clear_stream();
    run_jobs(7, 7);
    wait_outputs();
    if (jobs_expected != value + 1)
      fail("job after the shortest AXI reset was not counted");
    check_idle(case_flags);
  endtask

  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [1:0] response;
    bit aligned;
    bit full_refused;
    int single_row_jobs [3] = '{3, 8, 11};

    // reset values and read-only registers
    expect_register(ADDR_ID, ID_VALUE, 32'hFFFFFFFF);
    expect_register(12'h003, ID_VALUE, 32'hFFFFFFFF);
    axi_read(ADDR_CONFIG, data, response);
    if (response !== RESP_OKAY || data[31:16] !== 16'd0 || data[15:8] !== 8'd4 || data[7:0] < 8'd8 || data[7:0] > 8'd16)
      fail($sformatf("CONFIG reads %08h", data));
    expect_register(ADDR_DESC_CTRL, 32'd0, 32'hFFFFFFFF);
    expect_register(ADDR_DESC_ROWS, 32'd0, 32'hFFFFFFFF);
    expect_register(ADDR_DESC_SEGMENT, 32'd0, 32'hFFFFFFFF);
    expect_register(ADDR_DESC_POINT, 32'd0, 32'hFFFFFFFF);
    expect_register(ADDR_PUSH, 32'd0, 32'hFFFFFFFF);
    write_register(ADDR_ID, 32'h12345678);
    write_register(ADDR_CONFIG, 32'hFFFFFFFF);
    write_register(ADDR_STATUS, 32'hFFFFFFFF);
    write_register(ADDR_DONE, 32'hFFFFFFFF);
    expect_register(ADDR_ID, ID_VALUE, 32'hFFFFFFFF);
    expect_register(ADDR_CONFIG, data, 32'hFFFFFFFF);
    check_idle(32'd0);

    // unmapped addresses
    expect_slverr_read(12'h008);
    expect_slverr_read(12'h00C);
    expect_slverr_read(12'h030);
    expect_slverr_read(12'h400);
    expect_slverr_read(12'hFFC);
    axi_write(12'h008, 32'hFFFFFFFF, 4'hF, ORDER_TOGETHER);
    if (write_response !== RESP_SLVERR)
      fail("write to unmapped 008 did not answer SLVERR");
    axi_write(12'h034, 32'hFFFFFFFF, 4'hF, ORDER_ADDRESS_FIRST);
    if (write_response !== RESP_SLVERR)
      fail("write to unmapped 034 did not answer SLVERR");

    // field widths
    write_register(ADDR_DESC_CTRL, 32'hFFFFFFFF);
    expect_register(ADDR_DESC_CTRL, 32'h00000713, 32'hFFFFFFFF);
    write_register(ADDR_DESC_ROWS, 32'hFFFFFFFF);
    expect_register(ADDR_DESC_ROWS, 32'h0000FFFF, 32'hFFFFFFFF);
    write_register(ADDR_DESC_SEGMENT, 32'hFFFFFFFF);
    expect_register(ADDR_DESC_SEGMENT, 32'h0000FFFF, 32'hFFFFFFFF);
    write_register(ADDR_DESC_POINT, 32'hFFFFFFFF);
    expect_register(ADDR_DESC_POINT, 32'h0000007F, 32'hFFFFFFFF);

    // byte strobes
    write_register(ADDR_DESC_ROWS, 32'd0);
    axi_write(ADDR_DESC_ROWS, 32'h5555ABCD, 4'b0001, ORDER_TOGETHER);
    expect_register(ADDR_DESC_ROWS, 32'h000000CD, 32'hFFFFFFFF);
    axi_write(ADDR_DESC_ROWS, 32'h55551200, 4'b0010, ORDER_TOGETHER);
    expect_register(ADDR_DESC_ROWS, 32'h000012CD, 32'hFFFFFFFF);
    axi_write(ADDR_DESC_ROWS, 32'hFFFFFFFF, 4'b0000, ORDER_TOGETHER);
    expect_register(ADDR_DESC_ROWS, 32'h000012CD, 32'hFFFFFFFF);
    axi_write(ADDR_DESC_CTRL, 32'h00000302, 4'b1110, ORDER_TOGETHER);
    expect_register(ADDR_DESC_CTRL, 32'h00000313, 32'hFFFFFFFF);

    // address and data in either order
    axi_write(ADDR_DESC_SEGMENT, 32'h00000A0B, 4'hF, ORDER_ADDRESS_FIRST);
    expect_register(ADDR_DESC_SEGMENT, 32'h00000A0B, 32'hFFFFFFFF);
    axi_write(ADDR_DESC_SEGMENT, 32'h00000C0D, 4'hF, ORDER_DATA_FIRST);
    expect_register(ADDR_DESC_SEGMENT, 32'h00000C0D, 32'hFFFFFFFF);

    // a read and a write of one register at the same edge
    aligned = 1'b0;
    for (int attempt = 0; attempt < 4 && !aligned; attempt++) begin
      old_value = 32'h00000100 + attempt;
      write_register(ADDR_DESC_ROWS, old_value);
      fork
        begin
          if (attempt == 2)
            axi_step();
          axi_write(ADDR_DESC_ROWS, 32'h00000200 + attempt, 4'hF, ORDER_TOGETHER);
        end
        begin
          repeat (attempt % 2) axi_step();
          axi_read(ADDR_DESC_ROWS, data, response);
        end
      join
      if (write_edge == read_edge) begin
        aligned = 1'b1;
        if (data !== old_value)
          fail($sformatf("read at the edge of a write returned %08h, expected the old %08h", data, old_value));
      end
      expect_register(ADDR_DESC_ROWS, 32'h00000200 + attempt, 32'hFFFFFFFF);
    end
    if (!aligned)
      $display("note: no read and write of one register met at one edge");

    // invalid descriptors queue nothing, then a full queue
    load_case("regs");
    clear_stream();
    for (int job = 0; job < 8; job++) begin
      if (job_valid[job])
        continue;
      stage_job(job);
      axi_write(ADDR_PUSH, 32'd1, 4'hF, ORDER_TOGETHER);
      if (write_response !== RESP_SLVERR)
        fail($sformatf("invalid descriptor %0d was accepted", job));
      expect_register(ADDR_STATUS, 32'd0, 32'hFFFFFFFF);
    end
    for (int job = 7; job < 11; job++) begin
      stage_job(job);
      axi_write(ADDR_PUSH, 32'hFFFFFFFF, 4'b0000, ORDER_TOGETHER);
      if (write_response !== RESP_OKAY)
        fail($sformatf("push of job %0d with no strobes answered %0d", job, write_response));
      queue_job(job);
      jobs_expected = jobs_expected + 1;
    end
    core_step(8);
    expect_register(ADDR_STATUS, 32'h00000031, 32'hFFFFFFFF);
    stage_job(11);
    axi_write(ADDR_PUSH, 32'd1, 4'hF, ORDER_TOGETHER);
    if (write_response !== RESP_OKAY)
      fail("a fifth push was refused while the sequencer held the first job");
    queue_job(11);
    jobs_expected = jobs_expected + 1;
    expect_register(ADDR_STATUS, 32'h00000041, 32'hFFFFFFFF);
    stage_job(11);
    axi_write(ADDR_PUSH, 32'd1, 4'hF, ORDER_TOGETHER);
    full_refused = write_response === RESP_SLVERR;
    if (!full_refused)
      fail("a sixth push was accepted");
    expect_register(ADDR_STATUS, 32'h00000041, 32'hFFFFFFFF);
    expect_register(ADDR_DONE, 32'd0, 32'hFFFFFFFF);
    source_limit = source_count;
    wait_outputs();
    check_idle(32'd0);
    run_jobs(12, 12);
    wait_outputs();
    check_idle(case_flags);

    // DONE past 1024 jobs, from one staged descriptor pushed again and again
    // (jobs 3, 8 and 11 of the case share the single-row REDUCE descriptor)
    load_case("back_to_back");
    stage_job(3);
    for (int batch = 0; batch < 2; batch++) begin
      clear_stream();
      for (int count = 0; count < 550; count++) begin
        queue_job(single_row_jobs[count % 3]);
        source_limit = source_count;
        push_until_taken(3);
        jobs_expected = jobs_expected + 1;
      end
      wait_outputs();
      expect_register(ADDR_DONE, jobs_expected, 32'hFFFFFFFF);
    end
    check_idle(case_flags);
  endtask

  task automatic test_overrun();
    int first;
    int gap;
    run_case("overrun");
    for (int job = 0; job < 2; job++) begin
      first = job_expect_first[job];
      for (int tile = 1; tile < job_out_count[job] / 16; tile++) begin
        gap = int'(accept_cycle[first + 16 * tile] - accept_cycle[first + 16 * (tile - 1)]);
        if (gap != 64)
          fail($sformatf("stride 4 tile %0d of job %0d took %0d cycles", tile - 1, job, gap));
      end
    end

    // a job of 1024 rows queued before any of its rows arrive
    load_case("overrun_late");
    clear_stream();
    run_jobs(0, 0);
    wait_outputs();
    stage_job(1);
    queue_job(1);
    push_until_taken(1);
    jobs_expected = jobs_expected + 1;
    core_step(40);
    source_limit = source_count;
    wait_outputs();
    check_idle(case_flags);

    // after a tile job whose last group is short, rows with no job queued fill the
    // store and the ingress buffer, 130 rows in all
    load_case("overrun_fill");
    clear_stream();
    run_jobs(0, 0);
    wait_outputs();
    queue_job(1);
    source_limit = source_count;
    core_step(200);
    if (source_index - job_rows[0] != 130 || in_ready)
      fail($sformatf("%0d rows were taken with no job queued, expected 130", source_index - job_rows[0]));
    stage_job(1);
    push_until_taken(1);
    jobs_expected = jobs_expected + 1;
    wait_outputs();
    check_idle(case_flags);
  endtask

  task automatic test_random(input int seed);
    load_case($sformatf("random_%0d", seed));
    source_junk = 1'b1;
    sink_mode = READY_RANDOM;
    push_gap = 60;
    clear_stream();
    fork
      begin
        run_jobs(0, case_job_count - 1);
        wait_outputs();
      end
      begin
        while (expect_index < expect_count || source_index < source_count) begin
          sink_rate = 10 + $urandom_range(90);
          source_rate = 20 + $urandom_range(80);
          core_step(50 + $urandom_range(200));
        end
        sink_rate = 100;
        source_rate = 100;
      end
    join
    check_idle(case_flags);
  endtask

  // main

  string test_name;
  int seed;

  initial begin
    error_count = 0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    axi_abort = 1'b0;
    axi_present_now = 1'b0;
    jobs_expected = 0;
    pushes_accepted = 0;
    clears_written = 0;
    push_gap = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    reset_both();
    case (test_name)
      "workload": test_workload();
      "strides": test_strides();
      "arith": test_arith();
      "backpressure": test_backpressure();
      "long_stall": test_long_stall();
      "back_to_back": run_case("back_to_back");
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "regs": test_regs();
      "overrun": test_overrun();
      "random": test_random(seed);
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
