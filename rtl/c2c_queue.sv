// ============================================================================
// c2c_queue.sv      Flip-flop FIFO with clock-gated entries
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

  localparam logic [COUNT_W-1:0] FULL_COUNT = COUNT_W'(DEPTH);

  // Both pointers are one-hot, so the head mux needs no decoder
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [WIDTH-1:0] storage [DEPTH];

  logic               push;
  logic               pop;
  logic [COUNT_W-1:0] count_next;

  // --------------------------------------------------------------------------
  // Pointers and count
  // --------------------------------------------------------------------------
  // Empty and full are kept in their own flops, so that the consumer's
  // valid and the producer's ready leave a register.
  assign push = push_valid && push_ready;
  assign pop  = pop_valid && pop_ready;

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
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      count        <= '0;
      pop_valid    <= 1'b0;
      push_ready   <= 1'b1;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end

      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end

      count      <= count_next;
      pop_valid  <= count_next != '0;
      push_ready <= count_next != FULL_COUNT;
    end
  end

  // --------------------------------------------------------------------------
  // Storage, one clock gate per entry
  // --------------------------------------------------------------------------
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    c2c_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (push && write_select[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
    end

    assign storage[entry] = entry_data;
  end

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------
  always_comb begin
    pop_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      pop_data = pop_data | (storage[entry] & {WIDTH{read_select[entry]}});
    end
  end

endmodule
