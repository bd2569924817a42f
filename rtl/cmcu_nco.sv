// Shared NCO

module cmcu_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] ftw,
  input  logic [10:0] epoch_count,
  output logic [15:0] sin,
  output logic [15:0] cos
);

  logic        even_cycle;
  logic [31:0] phase_q;
  logic [1:0]  quadrant;
  logic [9:0]  offset;
  logic [9:0]  address_q;
  logic        negate_q;
  logic [14:0] table_magnitude;
  logic [14:0] magnitude_q;
  logic        magnitude_negate_q;
  logic [15:0] value;
  logic [15:0] sin_hold_q;
  logic [15:0] sin_q;
  logic [15:0] cos_q;

  // Step once per mclk_d2 period. Everything here changes at the mclk edge
  // between two mclk_d2 edges, so the phasemeters never sample a word that
  // moves on their own edge, in silicon or in a zero-delay simulation.
  assign even_cycle = ~epoch_count[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
    end else if (even_cycle) begin
      phase_q <= phase_q + ftw;
    end
  end

  // Fold the 12-bit index, sine in odd cycles and cosine in even ones
  assign quadrant = phase_q[31:30] + {1'b0, even_cycle};
  assign offset = quadrant[0] ? ~phase_q[29:20] : phase_q[29:20];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_q <= '0;
      negate_q <= 1'b0;
    end else begin
      address_q <= offset;
      negate_q <= quadrant[1];
    end
  end

  // Look up the magnitude, one table for both words
  cmcu_sine_rom u_table (
    .address   (address_q),
    .magnitude (table_magnitude)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_q <= '0;
      magnitude_negate_q <= 1'b0;
    end else begin
      magnitude_q <= table_magnitude;
      magnitude_negate_q <= negate_q;
    end
  end

  // Apply the sign and release both words together
  assign value = magnitude_negate_q ? -{1'b0, magnitude_q} : {1'b0, magnitude_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sin_hold_q <= '0;
    end else if (!even_cycle) begin
      sin_hold_q <= value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sin_q <= '0;
      cos_q <= '0;
    end else if (even_cycle) begin
      sin_q <= sin_hold_q;
      cos_q <= value;
    end
  end

  assign sin = sin_q;
  assign cos = cos_q;

endmodule
