// Reorder buffer lane writer

module dqb_rob_lane (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [31:0]   request,
  input  logic [3:0]    read_next,
  input  logic [3:0]    bank_read,
  input  logic [1023:0] head_data,
  input  logic [63:0]   head_word,
  input  logic [7:0]    head_drop,
  output logic [7:0]    granted,
  output logic [1:0]    steer_valid,
  output logic [3:0]    steer_group [2],
  output logic [7:0]    steer_word [2],
  output logic [1:0]    steer_drop,
  output logic [3:0]    write_bank [2],
  output logic [7:0]    write_word [2],
  output logic [127:0]  write_data [2]
);

  localparam int PORTS   = 8;
  localparam int GROUPS  = 4;
  localparam int WRITERS = 2;
  localparam int SLICES  = 4;
  localparam int WIDTH   = 128 / SLICES;

  logic [GROUPS-1:0]  open;
  logic [GROUPS-1:0]  request_group [PORTS];
  logic [GROUPS-1:0]  writer_groups [WRITERS];
  logic [WRITERS-1:0] may_stall;
  logic [PORTS-1:0]   writer_grant [WRITERS];
  logic [PORTS-1:0]   owner [WRITERS][SLICES];
  logic [WRITERS-1:0] owner_valid;
  logic [GROUPS-1:0]  owner_group [WRITERS];

  // Hold back a writer whose last grant may meet the read-out. The read of
  // the next cycle can only take the head's group, so the group is known
  // from flops here, and the other writer stays off that group so that a
  // held write never meets a new one at its bank.
  for (genvar writer = 0; writer < WRITERS; writer++) begin : gen_stall
    assign may_stall[writer] = owner_valid[writer] && (|(owner_group[writer] & read_next));
  end

  assign open = (|may_stall) ? ~read_next : '1;

  for (genvar port = 0; port < PORTS; port++) begin : gen_request
    assign request_group[port] = request[GROUPS*port +: GROUPS];
  end

  // Share the groups between the writers, two each, in a new pairing every
  // cycle, so that the writers never pick the same bank and every pair of
  // groups is split two cycles in three
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writer_groups[0] <= 4'b0011;
      writer_groups[1] <= 4'b1100;
    end else begin
      writer_groups[0] <= {writer_groups[0][2:1], writer_groups[0][3], 1'b1};
      writer_groups[1] <= {writer_groups[1][2:1], writer_groups[1][3], 1'b0};
    end
  end

  // Pick round robin for each writer among the ports of its groups
  for (genvar writer = 0; writer < WRITERS; writer++) begin : gen_arbiter
    logic [GROUPS-1:0] allowed;
    logic [PORTS-1:0]  requests;
    logic [PORTS-1:0]  priority_mask;
    logic [PORTS-1:0]  upper;
    logic [PORTS-1:0]  candidates;
    logic [PORTS-1:0]  ahead;
    logic [GROUPS-1:0] group;

    assign allowed = may_stall[writer] ? '0 : (open & writer_groups[writer]);

    for (genvar port = 0; port < PORTS; port++) begin : gen_request
      assign requests[port] = |(request_group[port] & allowed);
    end

    assign upper      = requests & priority_mask;
    assign candidates = (|upper) ? upper : requests;

    for (genvar port = 0; port < PORTS; port++) begin : gen_pick
      if (port == 0) begin : gen_lowest
        assign ahead[port] = 1'b0;
      end else begin : gen_higher
        assign ahead[port] = |candidates[port-1:0];
      end
      assign writer_grant[writer][port] = candidates[port] && !ahead[port];
    end

    always_comb begin
      group = '0;
      for (int port = 0; port < PORTS; port++) begin
        group = group | (writer_grant[writer][port] ? request_group[port] : '0);
      end
    end

    // Register the grant, with a copy of the owner for each slice of the data
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        priority_mask       <= '1;
        owner_valid[writer] <= 1'b0;
        owner_group[writer] <= '0;
        for (int slice = 0; slice < SLICES; slice++) begin
          owner[writer][slice] <= '0;
        end
      end else begin
        if (|requests) begin
          priority_mask <= ~((writer_grant[writer] << 1) - PORTS'(1));
        end
        owner_valid[writer] <= |requests;
        owner_group[writer] <= group;
        for (int slice = 0; slice < SLICES; slice++) begin
          owner[writer][slice] <= writer_grant[writer];
        end
      end
    end
  end

  logic [PORTS-1:0] grant;

  assign grant = writer_grant[0] | writer_grant[1];

  // Hold the grant here, next to the arbiters, for the pops of the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= '0;
    end else begin
      granted <= grant;
    end
  end

  // Steer the granted heads into the write registers
  for (genvar writer = 0; writer < WRITERS; writer++) begin : gen_writer
    logic [PORTS-1:0] drop_terms;
    logic [7:0]       word_terms [PORTS];
    logic [127:0]     data_terms [PORTS];
    logic [7:0]       word_or;
    logic [127:0]     data_or;
    logic             stall;
    logic             write_clock;
    logic [7:0]       word_held;
    logic [127:0]     data_held;

    for (genvar port = 0; port < PORTS; port++) begin : gen_term
      assign drop_terms[port] = owner[writer][0][port] && head_drop[port];
      assign word_terms[port] = owner[writer][0][port] ? head_word[8*port +: 8] : 8'd0;
      for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice
        assign data_terms[port][WIDTH*slice +: WIDTH] = owner[writer][slice][port] ? head_data[128*port+WIDTH*slice +: WIDTH] : '0;
      end
    end

    always_comb begin
      word_or = 8'd0;
      data_or = 128'd0;
      for (int port = 0; port < PORTS; port++) begin
        word_or = word_or | word_terms[port];
        data_or = data_or | data_terms[port];
      end
    end

    assign steer_valid[writer] = owner_valid[writer];
    assign steer_group[writer] = owner_group[writer];
    assign steer_word[writer]  = word_or;
    assign steer_drop[writer]  = |drop_terms;

    // A drop writes nothing. A write that meets a read-out waits one cycle,
    // since no group is read in two cycles running.
    assign stall = |(write_bank[writer] & bank_read);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_bank[writer] <= '0;
      end else if (owner_valid[writer]) begin
        write_bank[writer] <= steer_drop[writer] ? '0 : owner_group[writer];
      end else if (!stall) begin
        write_bank[writer] <= '0;
      end
    end

    // Load the write register under its own clock gate
    dqb_clock_gate u_gate (
      .clk     (clk),
      .enable  (owner_valid[writer]),
      .scan_en (scan_en),
      .gclk    (write_clock)
    );

    always_ff @(posedge write_clock) begin
      word_held <= word_or;
      data_held <= data_or;
    end

    assign write_word[writer] = word_held;
    assign write_data[writer] = data_held;

    property p_no_overwrite;
      @(posedge clk) disable iff (rst_n !== 1'b1)
        owner_valid[writer] |-> !stall;
    endproperty
    a_no_overwrite : assert property (p_no_overwrite);

    property p_one_owner;
      @(posedge clk) disable iff (rst_n !== 1'b1)
        $onehot0(owner[writer][0]);
    endproperty
    a_one_owner : assert property (p_one_owner);
  end

  property p_banks_apart;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      (write_bank[0] & write_bank[1]) == '0;
  endproperty
  a_banks_apart : assert property (p_banks_apart);

endmodule
