// Sending side of a four-phase request and acknowledge crossing.
// The data is loaded when the transfer starts and held until the far side
// has dropped its acknowledge, which it does only once it has finished.
// A request is raised only while the acknowledge is low, so a transfer
// left over from before a reset of this side is never taken for a new one.
module dbmd_handshake_send #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [WIDTH-1:0] data,
  input  logic             abandon,
  output logic             busy,
  output logic             done,
  output logic             req,
  output logic [WIDTH-1:0] data_held,
  input  logic             ack
);

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    REQUEST,
    RELEASE
  } state_t;

  state_t state;
  logic   ack_sync;

  dbmd_sync u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || abandon) begin
      state <= IDLE;
      req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          if (!ack_sync) begin
            state <= REQUEST;
            req <= 1'b1;
          end
        end
        REQUEST: begin
          if (ack_sync) begin
            state <= RELEASE;
            req <= 1'b0;
          end
        end
        default: begin
          if (!ack_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Held data takes no reset, so a reset of this side never changes data
  // that the far side may be reading
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      data_held <= data;
    end
  end

  assign busy = state != IDLE;
  assign done = state == RELEASE && !ack_sync && !abandon;

endmodule
