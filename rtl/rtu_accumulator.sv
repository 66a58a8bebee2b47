module rtu_accumulator #(
  parameter int ACC_LANES = 8
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset,
  input  logic         advance,
  input  logic         in_valid,
  input  logic [511:0] in_row,
  input  logic         in_first,
  input  logic         in_close,
  input  logic         in_job_last,
  input  logic [6:0]   in_point,
  output logic         out_valid,
  output logic [511:0] out_row,
  output logic         out_job_last,
  output logic         event_special,
  output logic         event_saturated,
  output logic         active
);

  if (ACC_LANES != 8) begin : lane_count_check
    $error("rtu_accumulator is built with two columns per lane, ACC_LANES must be 8");
  end

  logic control_clk;
  logic upper_pending;
  logic held_first;
  logic held_close;
  logic held_job_last;
  logic [6:0] held_point;
  logic convert_valid;
  logic convert_first;
  logic convert_close;
  logic convert_job_last;
  logic [6:0] convert_point;
  logic converted_valid;
  logic converted_upper;
  logic converted_close;
  logic converted_job_last;
  logic [6:0] converted_point;
  logic special_lower;
  logic accumulated_valid;
  logic accumulated_upper;
  logic accumulated_close;
  logic accumulated_job_last;
  logic [6:0] accumulated_point;
  logic saturated_lower;
  logic magnitude_valid;
  logic magnitude_upper;
  logic magnitude_job_last;
  logic [6:0] magnitude_point;
  logic normalize_valid;
  logic normalize_upper;
  logic normalize_job_last;
  logic [9:0] normalize_exponent_base;
  logic [ACC_LANES-1:0] lane_special;
  logic [ACC_LANES-1:0] lane_saturated;
  logic [47:0] lane_acc [ACC_LANES];
  logic [ACC_LANES-1:0] lane_nan;

  // a row takes two cycles, so the next one must leave a gap
  always_ff @(posedge clk) begin
    if (!reset) begin
      row_spacing : assert (!(upper_pending && in_valid));
    end
  end

  // lower columns from the input, upper columns from the held copy
  assign convert_valid = in_valid | upper_pending;
  assign convert_first = upper_pending ? held_first : in_first;
  assign convert_close = upper_pending ? held_close : in_close;
  assign convert_job_last = upper_pending ? held_job_last : in_job_last;
  assign convert_point = upper_pending ? held_point : in_point;

  // row tags
  assign active = upper_pending | converted_valid | accumulated_valid | magnitude_valid | normalize_valid | out_valid;

  rtu_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (reset | (advance & (in_valid | active))),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      upper_pending <= 1'b0;
      converted_valid <= 1'b0;
      accumulated_valid <= 1'b0;
      magnitude_valid <= 1'b0;
      normalize_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      upper_pending <= in_valid;
      converted_valid <= convert_valid;
      accumulated_valid <= converted_valid;
      magnitude_valid <= accumulated_valid & accumulated_close;
      normalize_valid <= magnitude_valid;
      out_valid <= normalize_valid & normalize_upper;
    end
  end

  always_ff @(posedge control_clk) begin
    converted_upper <= upper_pending;
    converted_close <= convert_close;
    converted_job_last <= convert_job_last;
    converted_point <= convert_point;
    special_lower <= |lane_special;
    accumulated_upper <= converted_upper;
    accumulated_close <= converted_close;
    accumulated_job_last <= converted_job_last;
    accumulated_point <= converted_point;
    saturated_lower <= |lane_saturated;
    magnitude_upper <= accumulated_upper;
    magnitude_job_last <= accumulated_job_last;
    magnitude_point <= accumulated_point;
    normalize_upper <= magnitude_upper;
    normalize_job_last <= magnitude_job_last;
    normalize_exponent_base <= 10'd174 - {{3{magnitude_point[6]}}, magnitude_point};
    out_job_last <= normalize_job_last;
  end

  // held tags of the upper half
  always_ff @(posedge control_clk) begin
    if (in_valid) begin
      held_first <= in_first;
      held_close <= in_close;
      held_job_last <= in_job_last;
      held_point <= in_point;
    end
  end

  // lanes and drains, lane k serves columns k and k + 8
  for (genvar lane = 0; lane < ACC_LANES; lane++) begin : lanes
    logic hold_clk;
    logic [31:0] held_upper;
    logic [31:0] convert_value;

    rtu_clock_gate u_hold_gate (
      .clk       (clk),
      .enable    (advance & in_valid),
      .scan_en   (scan_en),
      .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      held_upper <= in_row[256 + 32*lane +: 32];
    end

    // One copy of upper_pending for each lane, so that no single flop drives
    // the selects of all 256 columns.
    logic select_upper;

    (* keep *)
    always_ff @(posedge control_clk) begin
      if (reset)
        select_upper <= 1'b0;
      else
        select_upper <= in_valid;
    end

    assign convert_value = select_upper ? held_upper : in_row[32*lane +: 32];

    rtu_accum_lane u_lane (
      .clk               (clk),
      .scan_en           (scan_en),
      .advance           (advance),
      .in_valid          (convert_valid),
      .in_value          (convert_value),
      .in_first          (convert_first),
      .in_point          (convert_point),
      .converted_valid   (converted_valid),
      .converted_special (lane_special[lane]),
      .acc_value         (lane_acc[lane]),
      .acc_nan           (lane_nan[lane]),
      .acc_saturated     (lane_saturated[lane])
    );

    rtu_drain u_drain (
      .clk             (clk),
      .scan_en         (scan_en),
      .advance         (advance),
      .in_valid        (accumulated_valid & accumulated_close),
      .in_acc          (lane_acc[lane]),
      .in_nan          (lane_nan[lane]),
      .magnitude_valid (magnitude_valid),
      .normalize_valid (normalize_valid),
      .normalize_upper (normalize_upper),
      .exponent_base   (normalize_exponent_base),
      .out_lower       (out_row[32*lane +: 32]),
      .out_upper       (out_row[256 + 32*lane +: 32])
    );
  end

  // one event per row, raised with its upper half
  assign event_special = advance & converted_valid & converted_upper & (special_lower | (|lane_special));
  assign event_saturated = advance & accumulated_valid & accumulated_upper & (saturated_lower | (|lane_saturated));

endmodule
