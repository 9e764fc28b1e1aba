// Channel state on bclk

module chan_bclk_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic chan_reset,
  input  logic reset_ack,
  input  logic drain_idle,
  output logic reset_req,
  output logic stop,
  output logic clear,
  output logic up,
  output logic down,
  output logic accept
);

  typedef enum logic [2:0] {
    WAIT_IDLE,
    REQUEST,
    RELEASE,
    RUNNING,
    DRAIN
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [3:0] dwell;
  logic       ack_seen;
  logic       lost;
  logic       lost_next;

  dqb_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reset_ack),
    .q     (ack_seen)
  );

  // Sequence the handshake. The stop flag tells the channel side at once to
  // take no more commands from the FIFO. The request is raised only after the acknowledge
  // has been seen low following 16 quiet cycles, so that an acknowledge left
  // over from an earlier round is never taken for this one. This holds while
  // cclk runs at more than a third of the bclk frequency.
  always_comb begin
    state_next = state;
    lost_next  = lost;
    if (chan_reset) begin
      state_next = DRAIN;
      lost_next  = 1'b1;
    end else begin
      case (state)
        DRAIN: begin
          if (drain_idle) begin
            state_next = WAIT_IDLE;
          end
        end
        WAIT_IDLE: begin
          if (dwell == 4'd15 && !ack_seen) begin
            state_next = REQUEST;
          end
        end
        REQUEST: begin
          if (ack_seen) begin
            state_next = RELEASE;
          end
        end
        RELEASE: begin
          if (!ack_seen) begin
            state_next = RUNNING;
            lost_next  = 1'b0;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= WAIT_IDLE;
      dwell     <= '0;
      lost      <= 1'b0;
      reset_req <= 1'b0;
      stop      <= 1'b1;
      up        <= 1'b0;
      accept    <= 1'b0;
    end else begin
      state     <= state_next;
      lost      <= lost_next;
      reset_req <= (state_next == REQUEST);
      stop      <= (state_next != RUNNING);
      up        <= (state_next == RUNNING);
      accept    <= (state_next == RUNNING) || lost_next;
      if (state != WAIT_IDLE) begin
        dwell <= '0;
      end else if (dwell != 4'd15) begin
        dwell <= dwell + 4'd1;
      end
    end
  end

  // Clear the bclk pointers while the channel side holds its synchronizers
  assign clear = (state == REQUEST) && (state_next == RELEASE);

  assign down = lost;

endmodule
