`timescale 1ps/1ps

module reset_x_tb;

  localparam int CORE_PERIOD = 1176;
  localparam int RESET_AXI_CYCLES = 3;
  localparam int CHECK_CYCLES = 400;
  localparam int REPORT_LIMIT = 10;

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

  // axi_clk rises with every other clk edge
  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD / 2) clk = !clk;
  end

  initial begin
    axi_clk = 1'b0;
    forever #(CORE_PERIOD) axi_clk = !axi_clk;
  end

  // idle inputs at known values
  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
  end

  int errors = 0;
  int checked = 0;
  logic checking = 1'b0;

  task automatic expect_known(input string name, input logic [7:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= REPORT_LIMIT) begin
        $display("unknown %s = %b at %0t ps", name, value, $time);
      end
    end
  endtask

  // outputs are sampled between clk edges
  always @(negedge clk) begin
    if (checking) begin
      checked++;
      expect_known("in_ready", in_ready);
      expect_known("out_valid", out_valid);
      expect_known("s_axi_awready", s_axi_awready);
      expect_known("s_axi_wready", s_axi_wready);
      expect_known("s_axi_bvalid", s_axi_bvalid);
      expect_known("s_axi_bresp", s_axi_bresp);
      expect_known("s_axi_arready", s_axi_arready);
      expect_known("s_axi_rvalid", s_axi_rvalid);
      expect_known("s_axi_rresp", s_axi_rresp);
      expect_known("scan_out", scan_out);
    end
  end

  // both resets held for the interface's minimum of three axi_clk cycles and
  // released together, and every control output checked from the release on
  initial begin
    repeat (RESET_AXI_CYCLES) @(posedge axi_clk);
    #(CORE_PERIOD / 4);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    checking = 1'b1;
    repeat (CHECK_CYCLES + 1) @(posedge clk);
    checking = 1'b0;
    $display("checked %0d cycles, %0d unknown control outputs", checked, errors);
    if (errors == 0 && checked >= CHECK_CYCLES) begin
      $display("RESULT PASS");
    end else begin
      $display("RESULT FAIL");
    end
    $finish;
  end

endmodule
