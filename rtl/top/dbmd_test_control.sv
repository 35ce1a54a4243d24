// Scan test controller and group clock enables, on the ungated core clock.
// It samples scan_en every cycle and drives the scan enable of every flop from
// that sample. In shift the four group gates open in turn, one core cycle each.
// Around each change of the sample every gate closes for a cycle, and after
// shift all gates give exactly two capture pulses and then stay closed.
module dbmd_test_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic       scan_enable,
  output logic [3:0] gate_enable
);

  typedef enum logic [2:0] {
    FREE,
    SHIFT,
    CAPTURE_FIRST,
    CAPTURE_SECOND,
    HOLD
  } state_t;

  state_t     state;
  logic [1:0] phase;
  logic       sample;
  logic       sampled;
  logic       rise;
  logic       fall;
  logic       hold_reset;

  // Functional modes keep every gate open. In test mode the tester's reset
  // also opens them, so a reset capture reaches every flop.
  assign hold_reset = !(test_mode && rst_n);

  assign sample = test_mode && scan_en;
  // Shift held from before the reset counts as a rise, so the stagger starts
  // at phase 0 once the tester releases rst_n with scan_en already high.
  assign rise = sample && (!sampled || state == FREE);
  assign fall = !sample && sampled;

  always_ff @(posedge clk) begin
    sampled <= sample;
  end

  // Gated with the strap, so that the functional modes' case analysis holds
  // every scan enable low. The gate is a named cell, so that the constraints
  // can give its loads, and only them, the two cycles of a change.
  AND2x2_ASAP7_75t_R u_scan_enable_gate (
    .A (sampled),
    .B (test_mode),
    .Y (scan_enable)
  );

  always_ff @(posedge clk) begin
    if (hold_reset) begin
      state <= FREE;
      phase <= 2'd0;
      gate_enable <= 4'b1111;
    end else if (rise) begin
      state <= SHIFT;
      phase <= 2'd0;
      gate_enable <= 4'b0000;
    end else if (fall) begin
      state <= CAPTURE_FIRST;
      gate_enable <= 4'b0000;
    end else begin
      case (state)
        FREE: begin
          gate_enable <= 4'b1111;
        end
        SHIFT: begin
          gate_enable <= 4'b0001 << phase;
          phase <= phase + 2'd1;
        end
        CAPTURE_FIRST: begin
          state <= CAPTURE_SECOND;
          gate_enable <= 4'b1111;
        end
        CAPTURE_SECOND: begin
          state <= HOLD;
          gate_enable <= 4'b1111;
        end
        default: begin
          state <= HOLD;
          gate_enable <= 4'b0000;
        end
      endcase
    end
  end

endmodule
