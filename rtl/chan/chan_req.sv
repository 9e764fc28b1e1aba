// Request port and bank select

module chan_req (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [33:0] req_addr,
  input  logic [9:0]  req_tag,
  input  logic [1:0]  cfg_bank_map,
  input  logic        accept,
  input  logic        drop_mode,
  input  logic [15:0] bank_full,
  output logic        push,
  output logic [3:0]  push_bank,
  output logic [33:0] push_addr,
  output logic [9:0]  push_tag,
  output logic        push_drop
);

  typedef struct packed {
    logic        drop;
    logic [3:0]  bank;
    logic [9:0]  tag;
    logic [33:0] addr;
  } request_t;

  request_t   slot [2];
  request_t   slot_next [2];
  request_t   arriving;
  logic [1:0] slot_valid;
  logic       take;
  logic [3:0] bank;

  // Select the bank
  always_comb begin
    case (cfg_bank_map)
      2'd0:    bank = req_addr[12:9];
      2'd1:    bank = req_addr[13:10];
      2'd2:    bank = req_addr[14:11];
      default: bank = req_addr[12:9] ^ req_addr[16:13];
    endcase
  end

  assign arriving.drop = drop_mode;
  assign arriving.bank = bank;
  assign arriving.tag  = req_tag;
  assign arriving.addr = req_addr;

  assign req_ready = accept && !slot_valid[1];
  assign take      = req_valid && req_ready;

  assign push      = slot_valid[0] && !bank_full[slot[0].bank];
  assign push_bank = slot[0].bank;
  assign push_addr = slot[0].addr;
  assign push_tag  = slot[0].tag;
  assign push_drop = slot[0].drop || drop_mode;

  // Two-entry buffer, so that req_ready comes from registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      case ({take, push})
        2'b10:   slot_valid <= {slot_valid[0], 1'b1};
        2'b01:   slot_valid <= {1'b0, slot_valid[1]};
        default: slot_valid <= slot_valid;
      endcase
    end
  end

  always_comb begin
    slot_next[0] = push ? slot[1] : slot[0];
    slot_next[1] = slot[1];
    if (take && (push ? slot_valid[1] : slot_valid[0])) begin
      slot_next[1] = arriving;
    end else if (take) begin
      slot_next[0] = arriving;
    end
  end

  // Mark waiting requests dropped too while the channel is disabled or down
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      slot[i]      <= slot_next[i];
      slot[i].drop <= slot_next[i].drop || drop_mode;
    end
  end

endmodule
