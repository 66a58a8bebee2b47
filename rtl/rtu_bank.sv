module rtu_bank (
  input  logic        clk,
  input  logic        macro_clk,
  input  logic        scan_en,
  input  logic        reset,
  input  logic        advance,

  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,

  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic        write_clk;
  logic        control_clk;
  logic        capture_clk;
  logic        control_enable;
  logic        capture_enable;
  logic        macro_write_enable;
  logic [6:0]  macro_write_address;
  logic [63:0] macro_write_data;
  logic        read_request;
  logic [6:0]  macro_read_address;
  logic        macro_read_enable;
  logic        macro_write_clk;
  logic        macro_read_clk;
  logic        read_done;
  logic [63:0] macro_read_data;

  // write registers
  rtu_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    macro_write_address <= write_address;
    macro_write_data <= write_data;
  end

  // enables and read address
  assign control_enable = reset | write_enable | macro_write_enable | (advance & (read_enable | read_request | read_done));

  rtu_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (control_enable),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      macro_write_enable <= 1'b0;
      read_request <= 1'b0;
      read_done <= 1'b0;
    end
    else begin
      macro_write_enable <= write_enable;

      if (advance) begin
        read_request <= read_enable;
        read_done <= read_request;
      end
    end

    if (advance & read_enable)
      macro_read_address <= read_address;
  end

  // a held read side issues no read, so the macro output keeps the pending data
  assign macro_read_enable = read_request & advance;

  // the two clock gates may skew wclk against rclk, so one address is never
  // written and read at the same edge
  always_ff @(posedge clk) begin
    if (!reset) begin
      write_read_apart : assert (!(macro_write_enable && macro_read_enable && macro_write_address == macro_read_address));
    end
  end

  // register file clocks
  rtu_clock_gate u_macro_write_gate (
    .clk       (macro_clk),
    .enable    (macro_write_enable),
    .scan_en   (scan_en),
    .gated_clk (macro_write_clk)
  );

  rtu_clock_gate u_macro_read_gate (
    .clk       (macro_clk),
    .enable    (macro_read_enable),
    .scan_en   (scan_en),
    .gated_clk (macro_read_clk)
  );

  rtu_sram_128x64 u_sram (
    .write_clk     (macro_write_clk),
    .write_enable  (macro_write_enable),
    .write_address (macro_write_address),
    .write_data    (macro_write_data),
    .read_clk      (macro_read_clk),
    .read_enable   (macro_read_enable),
    .read_address  (macro_read_address),
    .read_data     (macro_read_data)
  );

  // read capture
  assign capture_enable = advance & read_done;

  rtu_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture_enable),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_read_data;
  end

endmodule
