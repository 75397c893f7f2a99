// ----------------------------------------------------------------------------
// rau_find_first.sv
// Lowest set bit, balanced tree
// ----------------------------------------------------------------------------

module rau_find_first #(
  parameter  int WIDTH   = 32,
  localparam int INDEX_W = (WIDTH > 1) ? $clog2(WIDTH) : 1
) (
  input  logic [WIDTH-1:0]   request,
  output logic               found,
  output logic [INDEX_W-1:0] index
);

  localparam int LEVELS = INDEX_W;
  localparam int SIZE   = 1 << LEVELS;

  // Leaves padded to a power of two, then pairwise merge
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int NODES = SIZE >> level;

    logic [NODES-1:0]              any;
    logic [NODES-1:0][INDEX_W-1:0] position;

    if (level == 0) begin : g_leaf
      for (genvar node = 0; node < NODES; node++) begin : g_node
        if (node < WIDTH) begin : g_used
          assign any[node] = request[node];
        end else begin : g_pad
          assign any[node] = 1'b0;
        end
        assign position[node] = '0;
      end
    end else begin : g_merge
      for (genvar node = 0; node < NODES; node++) begin : g_node
        logic low_any;
        logic high_any;

        assign low_any        = g_level[level-1].any[2*node];
        assign high_any       = g_level[level-1].any[2*node+1];
        assign any[node]      = low_any | high_any;
        assign position[node] = low_any ? g_level[level-1].position[2*node]
                                        : g_level[level-1].position[2*node+1] | INDEX_W'(1 << (level - 1));
      end
    end
  end

  assign found = g_level[LEVELS].any[0];
  assign index = g_level[LEVELS].position[0];

endmodule
