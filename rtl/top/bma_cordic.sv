// Vectoring CORDIC giving the phase of the fine correlation as a signed
// fraction of pi (32768 is pi). The vector is first turned into the right
// half-plane, then 12 iterations run one a cycle in 25-bit arithmetic, with
// the angle kept in 16 bits and left to wrap. The result is held until the
// output side takes it, and only then is the next correlation accepted.
module bma_cordic (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_mode,

  input  logic               corr_valid,
  output logic               corr_ready,
  input  logic signed [22:0] corr_re,
  input  logic signed [22:0] corr_im,
  input  logic signed [8:0]  corr_disp,
  input  logic [13:0]        corr_sad,
  input  logic               corr_zero,

  output logic               phase_valid,
  input  logic               phase_ready,
  output logic signed [15:0] phase,
  output logic signed [8:0]  phase_disp,
  output logic [13:0]        phase_sad,
  output logic               phase_zero
);

  localparam int STEPS = 12;

  // The iteration is kept as a one-hot step, so that the shifts below are a
  // flat AND-OR of register bits and not a barrel shifter behind a decoder.
  logic             busy;
  logic [STEPS-1:0] step;
  logic             load;
  logic             last_step;

  assign corr_ready = ~busy & ~phase_valid;
  assign load = corr_valid & corr_ready;
  assign last_step = busy & step[STEPS-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      phase_valid <= 1'b0;
    end else begin
      if (load) begin
        busy <= 1'b1;
      end else if (last_step) begin
        busy <= 1'b0;
      end
      if (last_step) begin
        phase_valid <= 1'b1;
      end else if (phase_ready) begin
        phase_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      step <= STEPS'(1);
    end else if (busy) begin
      step <= step << 1;
    end
  end

  // Turn into the right half-plane
  logic signed [24:0] start_re;
  logic signed [24:0] start_im;
  logic signed [24:0] start_x;
  logic signed [24:0] start_y;
  logic signed [15:0] start_z;

  assign start_re = 25'(corr_re);
  assign start_im = 25'(corr_im);

  always_comb begin
    if (~start_re[24]) begin
      start_x = start_re;
      start_y = start_im;
      start_z = 16'sd0;
    end else if (~start_im[24]) begin
      start_x = start_im;
      start_y = -start_re;
      start_z = 16'sd16384;
    end else begin
      start_x = -start_im;
      start_y = start_re;
      start_z = -16'sd16384;
    end
  end

  // Angle table, round(atan(2^-k) * 32768 / pi)
  localparam logic signed [15:0] ANGLE [STEPS] = '{
    16'sd8192, 16'sd4836, 16'sd2555, 16'sd1297, 16'sd651, 16'sd326,
    16'sd163, 16'sd81, 16'sd41, 16'sd20, 16'sd10, 16'sd5
  };

  logic signed [15:0] angle;

  // Iterations
  logic               cordic_clk;
  logic signed [24:0] x;
  logic signed [24:0] y;
  logic signed [24:0] x_shifted;
  logic signed [24:0] y_shifted;

  bma_clock_gate u_cordic_gate (
    .clk(clk),
    .enable(load | busy),
    .test_mode(test_mode),
    .gated_clk(cordic_clk)
  );

  always_comb begin
    angle = '0;
    x_shifted = '0;
    y_shifted = '0;
    for (int k = 0; k < STEPS; k++) begin
      angle = angle | (step[k] ? ANGLE[k] : 16'sd0);
      x_shifted = x_shifted | (step[k] ? (x >>> k) : 25'sd0);
      y_shifted = y_shifted | (step[k] ? (y >>> k) : 25'sd0);
    end
  end

  always_ff @(posedge cordic_clk) begin
    if (load) begin
      x <= start_x;
      y <= start_y;
      phase <= start_z;
    end else if (~y[24]) begin
      x <= x + y_shifted;
      y <= y - x_shifted;
      phase <= phase + angle;
    end else begin
      x <= x - y_shifted;
      y <= y + x_shifted;
      phase <= phase - angle;
    end
  end

  always_ff @(posedge cordic_clk) begin
    if (load) begin
      phase_disp <= corr_disp;
      phase_sad <= corr_sad;
      phase_zero <= corr_zero;
    end
  end

endmodule
