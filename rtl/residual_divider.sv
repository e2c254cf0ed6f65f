// Restoring divider for the interpolation fraction, one quotient bit per cycle
module residual_divider (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic [31:0] numerator,
  input  logic [31:0] divisor,
  output logic [16:0] quotient,
  output logic        done
);

  // The numerator must be below the divisor. The quotient of numerator * 2^17
  // then fits 17 bits and every partial remainder stays below the divisor.
  logic [31:0] remainder;
  logic [31:0] divisor_held;
  logic [4:0]  count;
  logic [32:0] shifted;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] trial;
  /* verilator lint_on UNUSEDSIGNAL */

  assign shifted = {remainder, 1'b0};
  assign trial = {1'b0, shifted} - {2'b00, divisor_held};

  // iteration count
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else if (start) begin
      count <= 5'd17;
    end else if (count != '0) begin
      count <= count - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
    end else begin
      done <= count == 5'd1;
    end
  end

  // remainder and quotient
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= numerator;
      divisor_held <= divisor;
    end else if (count != '0) begin
      if (trial[33]) begin
        remainder <= shifted[31:0];
      end else begin
        remainder <= trial[31:0];
      end
      quotient <= {quotient[15:0], ~trial[33]};
    end
  end

endmodule
