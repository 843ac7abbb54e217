// ----------------------------------------------------------------
// tfe_nco.sv   Phase accumulator with sine and cosine outputs
// ----------------------------------------------------------------

module tfe_nco #(
  parameter bit EXCITATION = 1'b0
) (
  input  logic              clk,
  input  logic              rst_n,

  // sample at S3
  input  logic              start_s3,
  input  logic [23:0]       step_s3,
  input  logic              follow_s3,
  input  logic [9:0]        follow_index_s3,
  input  logic              hop_s3,
  output logic [9:0]        index_s3,

  // stage S4
  output logic signed [9:0] sine_s4,
  output logic signed [9:0] cosine_s4,
  output logic [7:0]        exc_phase,
  output logic              exc_hop
);

  logic [23:0]       phase_q;
  logic              running_q;
  logic [23:0]       phase_s3;
  logic [9:0]        index;
  logic signed [9:0] sine;
  logic signed [9:0] cosine;

  // Phase of the sample at S3
  // The register holds the phase of the next sample. It stays 0 until the
  // first start, so the phase is 0 before the tracker locks.
  assign phase_s3 = start_s3 ? 24'd0 : phase_q;
  assign index_s3 = phase_s3[23:14];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q   <= 24'd0;
      running_q <= 1'b0;
    end else if (start_s3 || running_q) begin
      phase_q   <= phase_s3 + step_s3;
      running_q <= 1'b1;
    end
  end

  // Sine and cosine
  // A listen mixer that measures the candidate in use follows the sense
  // oscillator's index instead of its own.
  assign index = follow_s3 ? follow_index_s3 : index_s3;

  tfe_sine_rom u_table (
    .index  (index),
    .sine   (sine),
    .cosine (cosine)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sine_s4   <= '0;
      cosine_s4 <= '0;
    end else begin
      sine_s4   <= sine;
      cosine_s4 <= cosine;
    end
  end

  // Excitation outputs, sense oscillator only
  if (EXCITATION) begin : g_excitation
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        exc_phase <= 8'd0;
        exc_hop   <= 1'b0;
      end else begin
        exc_phase <= phase_s3[23:16];
        exc_hop   <= hop_s3;
      end
    end
  end else begin : g_no_excitation
    assign exc_phase = 8'd0;
    assign exc_hop   = 1'b0;
  end

endmodule
