module rtu_csr #(
  parameter int ACC_LANES = 16
) (
  input  logic        axi_clk,
  input  logic        scan_en,
  input  logic        port_reset,
  input  logic        ctrl_reset,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        core_in_reset,
  input  logic [2:0]  queue_level,
  input  logic        push_seen,
  input  logic        busy,
  input  logic [31:0] done_count,
  input  logic [1:0]  flags,

  output logic        push_toggle,
  output logic        clear_toggle,
  output logic [1:0]  clear_mask,
  output logic [1:0]  desc_op,
  output logic        desc_transpose,
  output logic [2:0]  desc_stride,
  output logic [15:0] desc_rows,
  output logic [15:0] desc_segment,
  output logic [6:0]  desc_point
);

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONFIG = 10'h001;
  localparam logic [9:0] ADDR_DESC_CTRL = 10'h004;
  localparam logic [9:0] ADDR_DESC_ROWS = 10'h005;
  localparam logic [9:0] ADDR_DESC_SEGMENT = 10'h006;
  localparam logic [9:0] ADDR_DESC_POINT = 10'h007;
  localparam logic [9:0] ADDR_PUSH = 10'h008;
  localparam logic [9:0] ADDR_STATUS = 10'h009;
  localparam logic [9:0] ADDR_DONE = 10'h00A;
  localparam logic [9:0] ADDR_FLAGS = 10'h00B;

  localparam logic [31:0] ID_VALUE = 32'h4E52_5455;
  localparam logic [7:0] QUEUE_DEPTH = 8'd4;
  localparam logic [7:0] LANE_COUNT = ACC_LANES[7:0];

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [1:0] OP_TRANSPOSE = 2'd0;
  localparam logic [1:0] OP_ACCUMULATE = 2'd2;
  localparam logic [1:0] OP_INVALID = 2'd3;

  logic       aw_fire;
  logic       w_fire;
  logic       ar_fire;
  logic       aw_held;
  logic       w_held;
  logic [9:0] aw_word_held;
  logic [31:0] w_data_held;
  logic [3:0] w_strb_held;
  logic       aw_present;
  logic       w_present;
  logic       write_accept;
  logic       aw_held_next;
  logic       w_held_next;
  logic       bvalid_next;
  logic       rvalid_next;
  logic       write_open;

  logic [9:0] write_word;
  logic [31:0] write_data;
  logic [3:0] write_strb;
  logic       write_mapped;
  logic       write_push;
  logic       write_flags;
  logic       tile_read;
  logic       stride_bad;
  logic       queue_full;
  logic       push_error;
  logic       push_accept;
  logic [1:0] write_resp;

  logic [9:0] read_word;
  logic [31:0] read_data;
  logic       read_mapped;

  logic       aw_held_clk;
  logic       w_held_clk;
  logic       staged_clk;
  logic       read_clk;

  // handshakes
  assign aw_fire = s_axi_awvalid & s_axi_awready;
  assign w_fire = s_axi_wvalid & s_axi_wready;
  assign ar_fire = s_axi_arvalid & s_axi_arready;

  assign aw_present = aw_held | aw_fire;
  assign w_present = w_held | w_fire;
  assign write_accept = aw_present & w_present;

  assign aw_held_next = aw_present & !write_accept;
  assign w_held_next = w_present & !write_accept;
  assign bvalid_next = write_accept | (s_axi_bvalid & !s_axi_bready);
  assign rvalid_next = ar_fire | (s_axi_rvalid & !s_axi_rready);

  // a write stays closed while its response is pending or the core is in reset
  assign write_open = !core_in_reset & !bvalid_next;

  // write holding registers
  rtu_clock_gate u_aw_held_gate (
    .clk       (axi_clk),
    .enable    (aw_fire),
    .scan_en   (scan_en),
    .gated_clk (aw_held_clk)
  );

  always_ff @(posedge aw_held_clk) begin
    aw_word_held <= s_axi_awaddr[11:2];
  end

  rtu_clock_gate u_w_held_gate (
    .clk       (axi_clk),
    .enable    (w_fire),
    .scan_en   (scan_en),
    .gated_clk (w_held_clk)
  );

  always_ff @(posedge w_held_clk) begin
    w_data_held <= s_axi_wdata;
    w_strb_held <= s_axi_wstrb;
  end

  // write decode
  assign write_word = aw_held ? aw_word_held : s_axi_awaddr[11:2];
  assign write_data = w_held ? w_data_held : s_axi_wdata;
  assign write_strb = w_held ? w_strb_held : s_axi_wstrb;

  always_comb begin
    case (write_word)
      ADDR_ID,
      ADDR_CONFIG,
      ADDR_DESC_CTRL,
      ADDR_DESC_ROWS,
      ADDR_DESC_SEGMENT,
      ADDR_DESC_POINT,
      ADDR_PUSH,
      ADDR_STATUS,
      ADDR_DONE,
      ADDR_FLAGS: write_mapped = 1'b1;
      default: write_mapped = 1'b0;
    endcase
  end

  assign write_push = write_word == ADDR_PUSH;
  assign write_flags = write_word == ADDR_FLAGS;

  // push checks
  assign tile_read = (desc_op == OP_TRANSPOSE) | desc_transpose;
  assign stride_bad = (desc_stride == 3'd0) | (desc_stride > 3'd4);
  assign queue_full = ({1'b0, queue_level} + {3'b000, push_toggle != push_seen}) >= 4'd4;

  assign push_error = queue_full
                    | (desc_op == OP_INVALID)
                    | (tile_read & stride_bad)
                    | (desc_rows == 16'd0)
                    | ((desc_op == OP_ACCUMULATE) & (desc_segment == 16'd0));

  assign push_accept = write_accept & write_push & !push_error;

  always_comb begin
    if (!write_mapped)
      write_resp = RESP_SLVERR;
    else if (write_push & push_error)
      write_resp = RESP_SLVERR;
    else
      write_resp = RESP_OKAY;
  end

  // staged descriptor and toggles
  rtu_clock_gate u_staged_gate (
    .clk       (axi_clk),
    .enable    (write_accept | ctrl_reset),
    .scan_en   (scan_en),
    .gated_clk (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    if (ctrl_reset) begin
      desc_op <= 2'd0;
      desc_transpose <= 1'b0;
      desc_stride <= 3'd0;
      desc_rows <= 16'd0;
      desc_segment <= 16'd0;
      desc_point <= 7'd0;
      push_toggle <= 1'b0;
      clear_toggle <= 1'b0;
      clear_mask <= 2'd0;
    end
    else if (write_accept) begin
      if (write_word == ADDR_DESC_CTRL && write_strb[0]) begin
        desc_op <= write_data[1:0];
        desc_transpose <= write_data[4];
      end

      if (write_word == ADDR_DESC_CTRL && write_strb[1])
        desc_stride <= write_data[10:8];

      if (write_word == ADDR_DESC_ROWS && write_strb[0])
        desc_rows[7:0] <= write_data[7:0];

      if (write_word == ADDR_DESC_ROWS && write_strb[1])
        desc_rows[15:8] <= write_data[15:8];

      if (write_word == ADDR_DESC_SEGMENT && write_strb[0])
        desc_segment[7:0] <= write_data[7:0];

      if (write_word == ADDR_DESC_SEGMENT && write_strb[1])
        desc_segment[15:8] <= write_data[15:8];

      if (write_word == ADDR_DESC_POINT && write_strb[0])
        desc_point <= write_data[6:0];

      if (push_accept)
        push_toggle <= !push_toggle;

      if (write_flags && write_strb[0]) begin
        clear_toggle <= !clear_toggle;
        clear_mask <= write_data[1:0];
      end
    end
  end

  // read mux
  assign read_word = s_axi_araddr[11:2];

  always_comb begin
    read_data = 32'd0;
    read_mapped = 1'b1;
    case (read_word)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_CONFIG: read_data = {16'd0, QUEUE_DEPTH, LANE_COUNT};
      ADDR_DESC_CTRL: read_data = {21'd0, desc_stride, 3'd0, desc_transpose, 2'd0, desc_op};
      ADDR_DESC_ROWS: read_data = {16'd0, desc_rows};
      ADDR_DESC_SEGMENT: read_data = {16'd0, desc_segment};
      ADDR_DESC_POINT: read_data = {25'd0, desc_point};
      ADDR_PUSH: read_data = 32'd0;
      ADDR_STATUS: read_data = {23'd0, core_in_reset, 1'b0, queue_level, 3'd0, busy};
      ADDR_DONE: read_data = done_count;
      ADDR_FLAGS: read_data = {30'd0, flags};
      default: read_mapped = 1'b0;
    endcase
  end

  rtu_clock_gate u_read_gate (
    .clk       (axi_clk),
    .enable    (ar_fire),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    s_axi_rdata <= read_data;
  end

  // response and holding state
  always_ff @(posedge axi_clk) begin
    if (ctrl_reset) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
    end
    else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      s_axi_bvalid <= bvalid_next;
      s_axi_rvalid <= rvalid_next;

      if (write_accept)
        s_axi_bresp <= write_resp;

      if (ar_fire)
        s_axi_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // ready flops
  always_ff @(posedge axi_clk) begin
    if (port_reset) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end
    else begin
      s_axi_awready <= write_open & !aw_held_next;
      s_axi_wready <= write_open & !w_held_next;
      s_axi_arready <= !rvalid_next;
    end
  end

endmodule
