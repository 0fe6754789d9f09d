// Cancel phase and table lookup

module slsd_cncl_nco #(
  parameter int COPIES = 1
) (
  input  logic                    clk,
  input  logic                    load,
  input  logic [19:0]             phase_initial,
  input  logic [19:0]             frequency,
  output logic [COPIES-1:0][16:0] cosine,
  output logic [COPIES-1:0][16:0] sine_minus_cosine,
  output logic [COPIES-1:0][16:0] cosine_plus_sine
);

  // The frequency is copied beside the phase accumulator, because its source
  // register lies far away. The copy settles before the phase is loaded.
  logic [19:0] frequency_near;
  logic [19:0] phase;

  always_ff @(posedge clk) begin
    frequency_near <= frequency;
  end

  // advance the phase one sample a cycle
  always_ff @(posedge clk) begin
    if (load) begin
      phase <= phase_initial;
    end else begin
      phase <= phase + frequency_near;
    end
  end

  // fold the index onto the first quadrant
  // Sine is read as the cosine a quarter period earlier.
  logic [1:0] sector;
  logic [7:0] offset;
  logic [8:0] offset_up;
  logic [8:0] offset_down;
  logic [8:0] cosine_address;
  logic [8:0] sine_address;
  logic       cosine_negative;
  logic       sine_negative;

  assign sector      = phase[19:18];
  assign offset      = phase[17:10];
  assign offset_up   = {1'b0, offset};
  assign offset_down = 9'd256 - offset_up;

  always_ff @(posedge clk) begin
    cosine_address  <= sector[0] ? offset_down : offset_up;
    sine_address    <= sector[0] ? offset_up : offset_down;
    cosine_negative <= sector[1] ^ sector[0];
    sine_negative   <= sector[1];
  end

  // look up both magnitudes
  logic [14:0] cosine_lookup;
  logic [14:0] sine_lookup;
  logic [14:0] cosine_magnitude;
  logic [14:0] sine_magnitude;
  logic        cosine_negative_d;
  logic        sine_negative_d;

  slsd_cncl_table u_cosine_table (
    .address(cosine_address),
    .value  (cosine_lookup)
  );

  slsd_cncl_table u_sine_table (
    .address(sine_address),
    .value  (sine_lookup)
  );

  always_ff @(posedge clk) begin
    cosine_magnitude  <= cosine_lookup;
    sine_magnitude    <= sine_lookup;
    cosine_negative_d <= cosine_negative;
    sine_negative_d   <= sine_negative;
  end

  // apply the signs
  logic signed [15:0] cosine_positive;
  logic signed [15:0] sine_positive;
  logic signed [15:0] cosine_signed;
  logic signed [15:0] sine_signed;

  assign cosine_positive = signed'({1'b0, cosine_magnitude});
  assign sine_positive   = signed'({1'b0, sine_magnitude});

  always_ff @(posedge clk) begin
    cosine_signed <= cosine_negative_d ? -cosine_positive : cosine_positive;
    sine_signed   <= sine_negative_d ? -sine_positive : sine_positive;
  end

  // factors of the three-product rotation
  logic [16:0] cosine_shared;
  logic [16:0] difference_shared;
  logic [16:0] sum_shared;

  always_ff @(posedge clk) begin
    cosine_shared     <= 17'(cosine_signed);
    difference_shared <= 17'(sine_signed) - 17'(cosine_signed);
    sum_shared        <= 17'(cosine_signed) + 17'(sine_signed);
  end

  // Each user gets its own copy of the factors, to keep their fan-out and
  // wires short.
  always_ff @(posedge clk) begin
    for (int c = 0; c < COPIES; c++) begin
      cosine[c]            <= cosine_shared;
      sine_minus_cosine[c] <= difference_shared;
      cosine_plus_sine[c]  <= sum_shared;
    end
  end

endmodule
