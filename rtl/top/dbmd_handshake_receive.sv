// Receiving side of a four-phase request and acknowledge crossing.
// The acknowledge rises when a request is taken and falls once the user has
// finished and the request has dropped. The sender holds its data until
// then, so the user reads it straight from the far side.
module dbmd_handshake_receive (
  input  logic clk,
  input  logic rst_n,
  input  logic req,
  input  logic finish,
  output logic take,
  output logic active,
  output logic ack
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    FINISHED
  } state_t;

  state_t state;
  logic   req_sync;

  dbmd_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (req_sync) begin
            state <= RUN;
            ack <= 1'b1;
          end
        end
        RUN: begin
          if (finish) begin
            state <= FINISHED;
          end
        end
        default: begin
          if (!req_sync) begin
            state <= IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

  assign take = state == IDLE && req_sync;
  assign active = state == RUN;

endmodule
