// Per-bank read queues

module chan_bank_queues #(
  parameter int BANK_QUEUE_DEPTH = 6
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              push,
  input  logic [3:0]        push_bank,
  input  logic [33:0]       push_addr,
  input  logic [9:0]        push_tag,
  input  logic              push_drop,
  input  logic [15:0]       pop,
  input  logic              drop_all,
  output logic [15:0]       full,
  output logic [15:0]       nonempty,
  output logic [15:0]       multiple,
  output logic [15:0]       head_drop,
  output logic [15:0][33:0] head_addr,
  output logic [15:0][9:0]  head_tag
);

  localparam int PTR_WIDTH   = (BANK_QUEUE_DEPTH > 1) ? $clog2(BANK_QUEUE_DEPTH) : 1;
  localparam int COUNT_WIDTH = $clog2(BANK_QUEUE_DEPTH + 1);
  localparam logic [PTR_WIDTH-1:0]   LAST_SLOT = PTR_WIDTH'(BANK_QUEUE_DEPTH - 1);
  localparam logic [COUNT_WIDTH-1:0] CAPACITY  = COUNT_WIDTH'(BANK_QUEUE_DEPTH);

  for (genvar b = 0; b < 16; b++) begin : g_bank
    logic                   write;
    logic                   gclk;
    logic [43:0]            slot [BANK_QUEUE_DEPTH];
    logic [BANK_QUEUE_DEPTH-1:0] drop_flag;
    logic [PTR_WIDTH-1:0]   write_ptr;
    logic [PTR_WIDTH-1:0]   read_ptr;
    logic [COUNT_WIDTH-1:0] count;
    logic [43:0]            head_slot;
    logic                   head_flag;

    assign write = push && (push_bank == 4'(b));

    // Clock the bank's storage only on its own writes
    dqb_clock_gate u_gate (
      .clk     (clk),
      .enable  (write),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      slot[write_ptr] <= {push_tag, push_addr};
    end

    // Mark entries dropped on arrival, and every entry while the channel is
    // disabled or down. The flags live outside the gated clock.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drop_flag <= '0;
      end else begin
        for (int s = 0; s < BANK_QUEUE_DEPTH; s++) begin
          if (write && write_ptr == PTR_WIDTH'(s)) begin
            drop_flag[s] <= push_drop || drop_all;
          end else if (drop_all) begin
            drop_flag[s] <= 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr <= '0;
        read_ptr  <= '0;
        count     <= '0;
      end else begin
        if (write) begin
          write_ptr <= (write_ptr == LAST_SLOT) ? '0 : write_ptr + 1'b1;
        end
        if (pop[b]) begin
          read_ptr <= (read_ptr == LAST_SLOT) ? '0 : read_ptr + 1'b1;
        end
        count <= count + COUNT_WIDTH'(write) - COUNT_WIDTH'(pop[b]);
      end
    end

    assign full[b]      = (count == CAPACITY);
    assign nonempty[b]  = (count != '0);
    assign multiple[b]  = (count > COUNT_WIDTH'(1));
    // Read the head. The pointer wraps at the last slot, so with a depth
    // that is not a power of two the codes above it never occur; they read
    // zero rather than an undefined value.
    assign head_slot    = (read_ptr <= LAST_SLOT) ? slot[read_ptr] : '0;
    assign head_flag    = (read_ptr <= LAST_SLOT) ? drop_flag[read_ptr] : 1'b0;
    assign head_drop[b] = head_flag || drop_all;
    assign head_addr[b] = head_slot[33:0];
    assign head_tag[b]  = head_slot[43:34];

    // Check queue bounds
    no_write_when_full : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(write && full[b]));
    no_pop_when_empty  : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pop[b] && !nonempty[b]));
  end

endmodule
