// Cancel phase and factor digits

module slsd_cncl_nco #(
  parameter int COPIES = 1
) (
  input  logic                         clk,
  input  logic                         load,
  input  logic [19:0]                  phase_initial,
  input  logic [19:0]                  frequency,
  output logic [COPIES-1:0][3:0][2:0]  cosine_low,
  output logic [COPIES-1:0][3:0][2:0]  sine_low,
  output logic [COPIES-1:0][3:0][2:0]  cosine_high,
  output logic [COPIES-1:0][3:0][2:0]  sine_high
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

  // fold the phase onto the first octant
  logic [7:0] offset;
  logic [7:0] octant_address;
  logic       octant_swap;
  logic [1:0] octant_sector;

  assign offset = phase[17:10];

  always_ff @(posedge clk) begin
    octant_address <= offset[7] ? 8'(9'd256 - 9'(offset)) : offset;
    octant_swap    <= offset[7] ^ phase[18];
    octant_sector  <= phase[19:18];
  end

  // look up the octant
  logic [14:0] octant_cosine;
  logic [14:0] octant_sine;

  slsd_cncl_table u_table (
    .address(octant_address),
    .cosine (octant_cosine),
    .sine   (octant_sine)
  );

  // unfold the octant into magnitudes and signs
  logic [14:0] cosine_magnitude;
  logic [14:0] sine_magnitude;
  logic        cosine_negative;
  logic        sine_negative;

  always_ff @(posedge clk) begin
    cosine_magnitude <= octant_swap ? octant_sine : octant_cosine;
    sine_magnitude   <= octant_swap ? octant_cosine : octant_sine;
    cosine_negative  <= octant_sector[1] ^ octant_sector[0];
    sine_negative    <= octant_sector[1];
  end

  // Radix-4 Booth digits {negative, two, one} of four bit pairs. The sign of
  // the factor flips every digit, zero ones included, which the rows allow.
  function automatic logic [3:0][2:0] booth_digits(input logic [8:0] bits, input logic negative);
    logic [3:0][2:0] digits;
    for (int d = 0; d < 4; d++) begin
      digits[d][0] = bits[2*d+1] ^ bits[2*d];
      digits[d][1] = (bits[2*d+2] & ~bits[2*d+1] & ~bits[2*d]) | (~bits[2*d+2] & bits[2*d+1] & bits[2*d]);
      digits[d][2] = bits[2*d+2] ^ negative;
    end
    return digits;
  endfunction

  // hold the upper bits for the later step
  // They are held inverted, because the kit's flops have only an inverted
  // output and the copy then needs no inverters.
  logic [7:0] cosine_upper_inverted;
  logic [7:0] sine_upper_inverted;
  logic       cosine_upper_negative;
  logic       sine_upper_negative;

  always_ff @(posedge clk) begin
    cosine_upper_inverted <= ~cosine_magnitude[14:7];
    sine_upper_inverted   <= ~sine_magnitude[14:7];
    cosine_upper_negative <= cosine_negative;
    sine_upper_negative   <= sine_negative;
  end

  // Each antenna gets its own copy of the digits, to keep their fan-out and
  // wires short. The copies are held inverted, so that their users get the
  // digits straight from the flops' inverted outputs.
  logic [COPIES-1:0][3:0][2:0] cosine_low_inverted;
  logic [COPIES-1:0][3:0][2:0] sine_low_inverted;
  logic [COPIES-1:0][3:0][2:0] cosine_high_inverted;
  logic [COPIES-1:0][3:0][2:0] sine_high_inverted;

  always_ff @(posedge clk) begin
    for (int c = 0; c < COPIES; c++) begin
      cosine_low_inverted[c]  <= ~booth_digits({cosine_magnitude[7:0], 1'b0}, cosine_negative);
      sine_low_inverted[c]    <= ~booth_digits({sine_magnitude[7:0], 1'b0}, sine_negative);
      cosine_high_inverted[c] <= ~booth_digits({1'b0, ~cosine_upper_inverted}, cosine_upper_negative);
      sine_high_inverted[c]   <= ~booth_digits({1'b0, ~sine_upper_inverted}, sine_upper_negative);
    end
  end

  assign cosine_low  = ~cosine_low_inverted;
  assign sine_low    = ~sine_low_inverted;
  assign cosine_high = ~cosine_high_inverted;
  assign sine_high   = ~sine_high_inverted;

endmodule
