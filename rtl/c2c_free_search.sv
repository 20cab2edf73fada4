// ============================================================================
// c2c_free_search.sv  Free index search with two prepared indices
// ============================================================================

module c2c_free_search #(
  parameter int ENTRIES = 256,
  parameter int GROUP   = 16,
  parameter int INDEX_W = $clog2(ENTRIES)
) (
  input  logic               clk,
  input  logic               rst,

  // Indices returned to the free pool
  input  logic [ENTRIES-1:0] release_mask,

  // Prepared index, used in the cycle take is 1
  output logic               ready,
  output logic [INDEX_W-1:0] index,
  input  logic               take
);

  localparam int GROUPS   = ENTRIES / GROUP;
  localparam int GROUP_W  = $clog2(GROUPS);
  localparam int OFFSET_W = $clog2(GROUP);

  localparam logic [GROUP-1:0]   FIRST_SNAPSHOT = {{(GROUP - 2){1'b1}}, 2'b00};
  localparam logic [ENTRIES-1:0] FIRST_AVAIL    = {{(ENTRIES - GROUP){1'b1}}, {GROUP{1'b0}}};
  localparam logic [GROUPS-1:0]  FIRST_FLAGS    = {{(GROUPS - 1){1'b1}}, 1'b0};

  // Free indices outside the snapshot and the candidates
  logic [ENTRIES-1:0] avail;
  logic [ENTRIES-1:0] avail_next;
  logic [GROUPS-1:0]  group_flag;
  logic [GROUPS-1:0]  group_flag_next;

  // One group taken over whole, picked from one index per cycle
  logic [GROUP-1:0]   snapshot;
  logic [GROUP-1:0]   snapshot_next;
  logic [GROUP_W-1:0] snapshot_group;

  // Prepared indices, candidate 0 is used first
  logic               cand0_valid;
  logic [INDEX_W-1:0] cand0_index;
  logic               cand1_valid;
  logic [INDEX_W-1:0] cand1_index;

  logic               pick;
  logic               snapshot_valid;
  logic [GROUP-1:0]   pick_onehot;
  logic [OFFSET_W-1:0] pick_offset;
  logic [INDEX_W-1:0] pick_index;
  logic [GROUP-1:0]   snapshot_left;
  logic               snapshot_drained;

  logic               grab;
  logic               group_found;
  logic [GROUPS-1:0]  grab_onehot;
  logic [GROUP_W-1:0] grab_group;
  logic [GROUP-1:0]   grab_vector;

  // --------------------------------------------------------------------------
  // Pick from the snapshot
  // --------------------------------------------------------------------------
  c2c_lowest_one #(
    .WIDTH (GROUP)
  ) u_pick (
    .request (snapshot),
    .found   (snapshot_valid),
    .onehot  (pick_onehot),
    .index   (pick_offset)
  );

  assign pick = !cand1_valid && snapshot_valid;

  assign pick_index    = {snapshot_group, pick_offset};
  assign snapshot_left = pick ? (snapshot & ~pick_onehot) : snapshot;

  // A snapshot with at most one index left is drained by this cycle's pick
  assign snapshot_drained = pick ? ((snapshot & (snapshot - 1'b1)) == '0) : (snapshot == '0);

  // --------------------------------------------------------------------------
  // Take over the lowest group with a free index
  // --------------------------------------------------------------------------
  c2c_lowest_one #(
    .WIDTH (GROUPS)
  ) u_grab (
    .request (group_flag),
    .found   (group_found),
    .onehot  (grab_onehot),
    .index   (grab_group)
  );

  assign grab = snapshot_drained && group_found;

  always_comb begin
    for (int offset = 0; offset < GROUP; offset++) begin
      logic [GROUPS-1:0] column;
      for (int group = 0; group < GROUPS; group++) begin
        column[group] = avail[group*GROUP + offset];
      end
      grab_vector[offset] = |(column & grab_onehot);
    end
  end

  // The grabbed group leaves the pool, and indices released in the same
  // cycle stay in it, because they are not in the snapshot.
  always_comb begin
    avail_next = avail | release_mask;
    for (int group = 0; group < GROUPS; group++) begin
      if (grab && grab_onehot[group]) begin
        avail_next[group*GROUP +: GROUP] = release_mask[group*GROUP +: GROUP];
      end
    end
  end

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_flag_next[group] = |avail_next[group*GROUP +: GROUP];
    end
  end

  assign snapshot_next = grab ? grab_vector : snapshot_left;

  always_ff @(posedge clk) begin
    if (rst) begin
      avail          <= FIRST_AVAIL;
      group_flag     <= FIRST_FLAGS;
      snapshot       <= FIRST_SNAPSHOT;
      snapshot_group <= '0;
    end else begin
      avail      <= avail_next;
      group_flag <= group_flag_next;
      snapshot   <= snapshot_next;
      if (grab) begin
        snapshot_group <= grab_group;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Candidate registers
  // --------------------------------------------------------------------------
  // A pick happens only while candidate 1 is empty, so a take and a pick in
  // one cycle always leave the new index in candidate 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      cand0_valid <= 1'b1;
      cand0_index <= INDEX_W'(0);
      cand1_valid <= 1'b1;
      cand1_index <= INDEX_W'(1);
    end else begin
      if (take) begin
        cand0_valid <= cand1_valid || pick;
        cand0_index <= cand1_valid ? cand1_index : pick_index;
        cand1_valid <= 1'b0;
      end else if (pick && !cand0_valid) begin
        cand0_valid <= 1'b1;
        cand0_index <= pick_index;
      end else if (pick) begin
        cand1_valid <= 1'b1;
        cand1_index <= pick_index;
      end
    end
  end

  assign ready = cand0_valid;
  assign index = cand0_index;

endmodule
