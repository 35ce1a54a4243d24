// Memory BIST controller: runs March C- on every macro of every lane at once.
// A run starts on the rise of the synchronized BIST mode level or on a start
// command in BIST mode. It clears the lanes' fail bits, steps addresses 0 to
// 255 one operation a cycle through the six march elements, waits for the
// last compares to come back through the relays, then keeps the fail bits.
module dbmd_bist_controller #(
  parameter int DRAIN_CYCLES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mode,
  input  logic        start,
  input  logic [71:0] fail_bits,

  output logic        bist_mode,
  output logic        bist_valid,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_clear,

  output logic        busy,
  output logic        done,
  output logic        fail,
  output logic        done_event,
  output logic [71:0] results
);

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    MARCH,
    DRAIN
  } state_t;

  state_t     state;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic [5:0] drain_count;
  logic       run;

  // Element 0: up w0; 1: up r0 w1; 2: up r1 w0; 3: down r0 w1;
  // 4: down r1 w0; 5: up r0
  logic       pair;
  logic       down;
  logic       read_value;
  logic       op_we;
  logic       op_data;
  logic       last_op;
  logic       last_address;

  assign pair = element != 3'd0 && element != 3'd5;
  assign down = element == 3'd3 || element == 3'd4;
  assign read_value = element == 3'd2 || element == 3'd4;
  assign op_we = element == 3'd0 || second;
  assign op_data = second ? !read_value : (element == 3'd0 ? 1'b0 : read_value);
  assign last_address = down ? address == 8'd0 : address == 8'd255;
  assign last_op = !pair || second;

  assign run = (mode && !bist_mode) || (start && bist_mode && state == IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mode <= 1'b0;
      state <= IDLE;
      element <= 3'd0;
      address <= 8'd0;
      second <= 1'b0;
      drain_count <= 6'd0;
      done <= 1'b0;
      fail <= 1'b0;
      results <= 72'd0;
    end else begin
      bist_mode <= mode;
      if (!mode) begin
        state <= IDLE;
      end else if (run) begin
        state <= CLEAR;
        done <= 1'b0;
        fail <= 1'b0;
        results <= 72'd0;
      end else begin
        case (state)
          CLEAR: begin
            state <= MARCH;
            element <= 3'd0;
            address <= 8'd0;
            second <= 1'b0;
          end
          MARCH: begin
            if (!last_op) begin
              second <= 1'b1;
            end else begin
              second <= 1'b0;
              if (!last_address) begin
                address <= down ? address - 8'd1 : address + 8'd1;
              end else if (element == 3'd5) begin
                state <= DRAIN;
                drain_count <= 6'(DRAIN_CYCLES - 1);
              end else begin
                element <= element + 3'd1;
                address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
              end
            end
          end
          DRAIN: begin
            if (drain_count != 6'd0) begin
              drain_count <= drain_count - 6'd1;
            end else begin
              state <= IDLE;
              done <= 1'b1;
              fail <= |fail_bits;
              results <= fail_bits;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Operation registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_valid <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_valid <= state == MARCH && mode;
      bist_clear <= state == CLEAR && mode;
    end
    bist_we <= op_we;
    bist_addr <= address;
    bist_data <= op_data;
  end

  assign busy = state != IDLE;
  assign done_event = state == DRAIN && drain_count == 6'd0 && mode;

endmodule
