// Phasemeter channel

module cmcu_phasemeter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [13:0] sample,
  input  logic        sample_valid,
  input  logic        enable,
  input  logic [15:0] sin,
  input  logic [15:0] cos,
  input  logic        dump,
  input  logic        disturbed,
  output logic [23:0] i_word,
  output logic [23:0] q_word,
  output logic        meas_valid
);

  logic               taken;
  logic signed [13:0] sample_q;
  logic               sample_valid_q;
  logic signed [15:0] sin_q;
  logic signed [15:0] cos_q;
  logic signed [29:0] product_i;
  logic signed [29:0] product_q;
  logic signed [16:0] product_i_q;
  logic signed [16:0] product_q_q;
  logic               product_valid_q;
  logic               valid_1_q;
  logic               valid_2_q;
  logic [45:0]        rounded_i;
  logic [45:0]        rounded_q;
  logic [45:0]        integrator_1_i_q;
  logic [39:0]        integrator_2_i_q;
  logic [31:0]        integrator_3_i_q;
  logic [45:0]        integrator_1_q_q;
  logic [39:0]        integrator_2_q_q;
  logic [31:0]        integrator_3_q_q;
  logic               comb_run;
  logic [1:0]         comb_stage_q;
  logic [26:0]        minuend_i;
  logic [26:0]        minuend_q;
  logic [26:0]        comb_i_q;
  logic [26:0]        comb_q_q;
  logic [26:0]        delay_i_q [3];
  logic [26:0]        delay_q_q [3];
  logic               dump_bad;
  logic               epoch_bad_q;
  logic               bad_1_q;
  logic               bad_2_q;
  logic               pending_valid_q;
  logic [23:0]        i_word_q;
  logic [23:0]        q_word_q;
  logic               meas_valid_q;

  // Register the input, zero for a missing sample or a disabled channel
  assign taken = enable & sample_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_q <= '0;
      sample_valid_q <= 1'b0;
      sin_q <= '0;
      cos_q <= '0;
    end else begin
      sample_q <= taken ? sample : 14'd0;
      sample_valid_q <= taken;
      sin_q <= sin;
      cos_q <= cos;
    end
  end

  // Mix, keeping product bits 28 to 12
  assign product_i = sample_q * cos_q;
  assign product_q = sample_q * sin_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i_q <= '0;
      product_q_q <= '0;
      product_valid_q <= 1'b0;
      valid_1_q <= 1'b0;
      valid_2_q <= 1'b0;
    end else begin
      product_i_q <= product_i[28:12];
      product_q_q <= product_q[28:12];
      product_valid_q <= sample_valid_q;
      valid_1_q <= product_valid_q;
      valid_2_q <= valid_1_q;
    end
  end

  // Integrate at every edge, rounding through the carry input (Q = -sample * sin).
  // Stages 2 and 3 drop 6 and 14 low bits (all aligned to bit 45) because
  // the error stays far below the output LSB.
  assign rounded_i = {{30{product_i_q[16]}}, product_i_q[16:1]};
  assign rounded_q = ~{{30{product_q_q[16]}}, product_q_q[16:1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator_1_i_q <= '0;
      integrator_2_i_q <= '0;
      integrator_3_i_q <= '0;
      integrator_1_q_q <= '0;
      integrator_2_q_q <= '0;
      integrator_3_q_q <= '0;
    end else begin
      integrator_1_i_q <= integrator_1_i_q + rounded_i + {45'd0, product_i_q[0]};
      integrator_2_i_q <= integrator_2_i_q + integrator_1_i_q[45:6];
      integrator_3_i_q <= integrator_3_i_q + integrator_2_i_q[39:8];
      integrator_1_q_q <= integrator_1_q_q + rounded_q + {45'd0, ~product_q_q[0]};
      integrator_2_q_q <= integrator_2_q_q + integrator_1_q_q[45:6];
      integrator_3_q_q <= integrator_3_q_q + integrator_2_q_q[39:8];
    end
  end

  // Comb bits 45 to 19, one stage per edge after the dump. The delay line
  // rotates so that the subtrahend is always its head.
  assign comb_run = dump | (comb_stage_q == 2'd1) | (comb_stage_q == 2'd2);
  assign minuend_i = dump ? integrator_3_i_q[31:5] : comb_i_q;
  assign minuend_q = dump ? integrator_3_q_q[31:5] : comb_q_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_i_q <= '0;
      comb_q_q <= '0;
      for (int k = 0; k < 3; k++) begin
        delay_i_q[k] <= '0;
        delay_q_q[k] <= '0;
      end
    end else if (comb_run) begin
      comb_i_q <= minuend_i - delay_i_q[0];
      comb_q_q <= minuend_q - delay_q_q[0];
      delay_i_q[0] <= delay_i_q[1];
      delay_i_q[1] <= delay_i_q[2];
      delay_i_q[2] <= minuend_i;
      delay_q_q[0] <= delay_q_q[1];
      delay_q_q[1] <= delay_q_q[2];
      delay_q_q[2] <= minuend_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_stage_q <= 2'd0;
    end else if (dump) begin
      comb_stage_q <= 2'd1;
    end else if (comb_stage_q != 2'd0) begin
      comb_stage_q <= comb_stage_q + 2'd1;
    end
  end

  // Mark the epoch, then carry the mark over the two dumps that still hold it
  assign dump_bad = epoch_bad_q | disturbed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_bad_q <= 1'b1;
      bad_1_q <= 1'b1;
      bad_2_q <= 1'b1;
      pending_valid_q <= 1'b0;
    end else if (dump) begin
      epoch_bad_q <= ~valid_2_q;
      bad_1_q <= dump_bad;
      bad_2_q <= bad_1_q;
      pending_valid_q <= ~(dump_bad | bad_1_q | bad_2_q);
    end else begin
      epoch_bad_q <= epoch_bad_q | ~valid_2_q;
    end
  end

  // Hold the result until the next dump
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i_word_q <= '0;
      q_word_q <= '0;
      meas_valid_q <= 1'b0;
    end else if (comb_stage_q == 2'd3) begin
      i_word_q <= comb_i_q[26:3];
      q_word_q <= comb_q_q[26:3];
      meas_valid_q <= pending_valid_q;
    end
  end

  assign i_word = i_word_q;
  assign q_word = q_word_q;
  assign meas_valid = meas_valid_q;

endmodule
