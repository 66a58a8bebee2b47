module round_overflow_drain (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        in_valid,
  input  logic [47:0] in_acc,
  input  logic        in_nan,
  input  logic        magnitude_valid,
  input  logic        normalize_valid,
  input  logic        normalize_upper,
  input  logic [6:0]  point
);

  logic [9:0] exponent_base;
  logic [31:0] original_lower;
  logic [31:0] original_upper;
  logic [31:0] mutated_lower;
  logic [31:0] mutated_upper;
  logic started = 1'b0;

  // the accumulator loads its base register from this expression only
  assign exponent_base = 10'd174 - {{3{point[6]}}, point};

  rtu_drain original (
    .clk             (clk),
    .scan_en         (scan_en),
    .advance         (advance),
    .in_valid        (in_valid),
    .in_acc          (in_acc),
    .in_nan          (in_nan),
    .magnitude_valid (magnitude_valid),
    .normalize_valid (normalize_valid),
    .normalize_upper (normalize_upper),
    .exponent_base   (exponent_base),
    .out_lower       (original_lower),
    .out_upper       (original_upper)
  );

  rtu_drain_mutated mutated (
    .clk             (clk),
    .scan_en         (scan_en),
    .advance         (advance),
    .in_valid        (in_valid),
    .in_acc          (in_acc),
    .in_nan          (in_nan),
    .magnitude_valid (magnitude_valid),
    .normalize_valid (normalize_valid),
    .normalize_upper (normalize_upper),
    .exponent_base   (exponent_base),
    .out_lower       (mutated_lower),
    .out_upper       (mutated_upper)
  );

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // both copies power up in the same state
  always_comb begin
    if (!started) begin
      assume (original.magnitude_stage == mutated.magnitude_stage);
      assume (original.sign_stage == mutated.sign_stage);
      assume (original.nan_stage == mutated.nan_stage);
      assume (original.significant_stage == mutated.significant_stage);
      assume (original.sticky_stage == mutated.sticky_stage);
      assume (original.leading_zeros_stage == mutated.leading_zeros_stage);
      assume (original.zero_stage == mutated.zero_stage);
      assume (original.sign_normalized == mutated.sign_normalized);
      assume (original.nan_normalized == mutated.nan_normalized);
      assume (original.u_magnitude_gate.u_icg.enable_latch == mutated.u_magnitude_gate.u_icg.enable_latch);
      assume (original.u_normalize_gate.u_icg.enable_latch == mutated.u_normalize_gate.u_icg.enable_latch);
      assume (original.u_lower_gate.u_icg.enable_latch == mutated.u_lower_gate.u_icg.enable_latch);
      assume (original.u_upper_gate.u_icg.enable_latch == mutated.u_upper_gate.u_icg.enable_latch);
      assume (original_lower == mutated_lower);
      assume (original_upper == mutated_upper);
    end
  end

  // ports
  always_comb begin
    lower_equal : assert (original_lower == mutated_lower);
    upper_equal : assert (original_upper == mutated_upper);
  end

  // pipeline state too, since a closed clock gate can hold a difference for any number of cycles
  always_comb begin
    assert (original.magnitude_stage == mutated.magnitude_stage);
    assert (original.sign_stage == mutated.sign_stage);
    assert (original.nan_stage == mutated.nan_stage);
    assert (original.significant_stage == mutated.significant_stage);
    assert (original.sticky_stage == mutated.sticky_stage);
    assert (original.leading_zeros_stage == mutated.leading_zeros_stage);
    assert (original.zero_stage == mutated.zero_stage);
    assert (original.sign_normalized == mutated.sign_normalized);
    assert (original.nan_normalized == mutated.nan_normalized);
    assert (original.u_magnitude_gate.u_icg.enable_latch == mutated.u_magnitude_gate.u_icg.enable_latch);
    assert (original.u_normalize_gate.u_icg.enable_latch == mutated.u_normalize_gate.u_icg.enable_latch);
    assert (original.u_lower_gate.u_icg.enable_latch == mutated.u_lower_gate.u_icg.enable_latch);
    assert (original.u_upper_gate.u_icg.enable_latch == mutated.u_upper_gate.u_icg.enable_latch);
  end

endmodule
