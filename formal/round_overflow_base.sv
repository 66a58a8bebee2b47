module round_overflow_base #(
  parameter int LOWEST = 111,
  parameter int HIGHEST = 238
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
  input  logic [6:0]   in_point
);

  logic started = 1'b0;

  rtu_accumulator accumulator (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset           (reset),
    .advance         (advance),
    .in_valid        (in_valid),
    .in_row          (in_row),
    .in_first        (in_first),
    .in_close        (in_close),
    .in_job_last     (in_job_last),
    .in_point        (in_point),
    .out_valid       (),
    .out_row         (),
    .out_job_last    (),
    .event_special   (),
    .event_saturated (),
    .active          ()
  );

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // the first edge comes with reset asserted
  always_comb begin
    if (!started) begin
      assume (reset);
    end
  end

  // base of every drain from then on
  always_comb begin
    if (started) begin
      base_range : assert (accumulator.normalize_exponent_base >= 10'(LOWEST) && accumulator.normalize_exponent_base <= 10'(HIGHEST));
    end
  end

endmodule
