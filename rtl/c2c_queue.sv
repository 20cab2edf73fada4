// ============================================================================
// c2c_queue.sv      Flip-flop FIFO with a registered head
// ============================================================================

module c2c_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic                       push_valid,
  input  logic [WIDTH-1:0]           push_data,
  output logic                       push_ready,

  output logic                       pop_valid,
  output logic [WIDTH-1:0]           pop_data,
  input  logic                       pop_ready,

  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int BEHIND  = DEPTH - 1;

  localparam logic [COUNT_W-1:0] FULL_COUNT = COUNT_W'(DEPTH);

  // The oldest entry is held in its own register, so the consumer reads a
  // flop and the select of the entries behind it ends at that register.
  // Both pointers of the entries behind are one-hot.
  logic [BEHIND-1:0]  write_select;
  logic [BEHIND-1:0]  read_select;
  logic [WIDTH-1:0]   storage [BEHIND];
  logic [WIDTH-1:0]   oldest_behind;
  logic               behind_valid;

  logic               push;
  logic               pop;
  logic               push_behind;
  logic               pop_behind;
  logic               head_load;
  logic               head_clk;
  logic [COUNT_W-1:0] count_next;

  // --------------------------------------------------------------------------
  // Pointers and count
  // --------------------------------------------------------------------------
  // Empty, full and more than one entry are kept in their own flops.
  assign push = push_valid && push_ready;
  assign pop  = pop_valid && pop_ready;

  assign pop_behind  = pop && behind_valid;
  assign push_behind = push && pop_valid && (!pop || behind_valid);
  assign head_load   = (push && !pop_valid) || (pop && (behind_valid || push));

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end else if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= BEHIND'(1);
      read_select  <= BEHIND'(1);
      count        <= '0;
      pop_valid    <= 1'b0;
      push_ready   <= 1'b1;
      behind_valid <= 1'b0;
    end else begin
      if (push_behind) begin
        write_select <= (write_select << 1) | (write_select >> (BEHIND - 1));
      end

      if (pop_behind) begin
        read_select <= (read_select << 1) | (read_select >> (BEHIND - 1));
      end

      count        <= count_next;
      pop_valid    <= count_next != '0;
      push_ready   <= count_next != FULL_COUNT;
      behind_valid <= count_next > COUNT_W'(1);
    end
  end

  // --------------------------------------------------------------------------
  // Entries behind the head, one clock gate per entry
  // --------------------------------------------------------------------------
  for (genvar entry = 0; entry < BEHIND; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    c2c_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (push_behind && write_select[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
    end

    assign storage[entry] = entry_data;
  end

  always_comb begin
    oldest_behind = '0;
    for (int entry = 0; entry < BEHIND; entry++) begin
      oldest_behind = oldest_behind | (storage[entry] & {WIDTH{read_select[entry]}});
    end
  end

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------
  c2c_clock_gate u_head_clock_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    pop_data <= behind_valid ? oldest_behind : push_data;
  end

endmodule
