// ============================================================================
// c2c_node_map_search.sv  Reverse node map lookup of a link-side ID
// ============================================================================

module c2c_node_map_search
  import c2c_pkg::*;
(
  input  logic [MAP_ENTRIES*NODEID_W-1:0] node_map,
  input  logic [NODEID_W-1:0]             link_side_id,
  output logic                            hit,
  output logic [5:0]                      mesh_id
);

  logic [MAP_ENTRIES-1:0] match;

  always_comb begin
    for (int index = 0; index < MAP_ENTRIES; index++) begin
      match[index] = node_map[index*NODEID_W +: NODEID_W] == link_side_id;
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  c2c_lowest_one #(
    .WIDTH (MAP_ENTRIES)
  ) u_lowest (
    .request (match),
    .found   (hit),
    .onehot  (),
    .index   (mesh_id)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
