// Min-star tree network

module hdm_minstar_network (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            valid3,
  input  logic            valid4,
  input  logic            valid5,
  input  logic [127:0]    word,
  output logic [3:0][8:0] m0,
  output logic [3:0][8:0] m1
);

  // Tree 2b+v reduces the eight points whose label bit b is v. A node is named
  // by the ordered points below it, and nodes with equal names share one operator.

  // Label a point with the Gray code of each level
  function automatic logic [3:0] point_label(input int point);
    logic [1:0] i_level;
    logic [1:0] q_level;
    i_level = 2'(point >> 2);
    q_level = 2'(point);
    return {i_level ^ (i_level >> 1), q_level ^ (q_level >> 1)};
  endfunction

  // List the points of each tree in ascending order
  function automatic logic [7:0][7:0][3:0] tree_members();
    logic [3:0] label;
    int         rank;
    tree_members = '0;
    for (int tree = 0; tree < 8; tree++) begin
      rank = 0;
      for (int point = 0; point < 16; point++) begin
        label = point_label(point);
        if (label[tree/2] == tree[0]) begin
          tree_members[tree][rank] = 4'(point);
          rank++;
        end
      end
    end
  endfunction

  localparam logic [7:0][7:0][3:0] MEMBERS = tree_members();

  // Name a node by its points
  function automatic logic [31:0] node_key(input int level, input int tree, input int position);
    node_key = '0;
    for (int rank = 0; rank < (1 << level); rank++) begin
      node_key[4*rank +: 4] = MEMBERS[tree][position*(1 << level) + rank];
    end
  endfunction

  // Check that no earlier node of the level has the same points
  function automatic logic first_use(input int level, input int tree, input int position);
    first_use = 1'b1;
    for (int earlier_tree = 0; earlier_tree <= tree; earlier_tree++) begin
      for (int earlier_position = 0; earlier_position < (8 >> level); earlier_position++) begin
        if (4*earlier_tree + earlier_position < 4*tree + position) begin
          if (node_key(level, earlier_tree, earlier_position) == node_key(level, tree, position)) begin
            first_use = 1'b0;
          end
        end
      end
    end
  endfunction

  // Count the distinct operators of a level
  function automatic int operator_count(input int level);
    operator_count = 0;
    for (int tree = 0; tree < 8; tree++) begin
      for (int position = 0; position < (8 >> level); position++) begin
        if (first_use(level, tree, position)) begin
          operator_count++;
        end
      end
    end
  endfunction

  // Map every node to its operator
  function automatic logic [7:0][3:0][3:0] operator_index(input int level);
    int count;
    count = 0;
    operator_index = '0;
    for (int tree = 0; tree < 8; tree++) begin
      for (int position = 0; position < (8 >> level); position++) begin
        if (first_use(level, tree, position)) begin
          for (int later_tree = tree; later_tree < 8; later_tree++) begin
            for (int later_position = 0; later_position < (8 >> level); later_position++) begin
              if (node_key(level, later_tree, later_position) == node_key(level, tree, position)) begin
                operator_index[later_tree][later_position] = 4'(count);
              end
            end
          end
          count++;
        end
      end
    end
  endfunction

  // Map every operator to the first node it computes, as 4*tree + position
  function automatic logic [15:0][4:0] operator_node(input int level);
    int count;
    count = 0;
    operator_node = '0;
    for (int tree = 0; tree < 8; tree++) begin
      for (int position = 0; position < (8 >> level); position++) begin
        if (first_use(level, tree, position)) begin
          operator_node[count] = 5'(4*tree + position);
          count++;
        end
      end
    end
  endfunction

  localparam int LEVEL1_COUNT = operator_count(1);
  localparam int LEVEL2_COUNT = operator_count(2);
  localparam int LEVEL3_COUNT = operator_count(3);

  localparam logic [7:0][3:0][3:0] LEVEL1_INDEX = operator_index(1);
  localparam logic [7:0][3:0][3:0] LEVEL2_INDEX = operator_index(2);
  localparam logic [7:0][3:0][3:0] LEVEL3_INDEX = operator_index(3);

  localparam logic [15:0][4:0] LEVEL1_NODE = operator_node(1);
  localparam logic [15:0][4:0] LEVEL2_NODE = operator_node(2);
  localparam logic [15:0][4:0] LEVEL3_NODE = operator_node(3);

  logic [15:0][8:0]             entry;
  logic [LEVEL1_COUNT-1:0][8:0] level1_next;
  logic [LEVEL1_COUNT-1:0][8:0] level1;
  logic [LEVEL2_COUNT-1:0][8:0] level2_next;
  logic [LEVEL2_COUNT-1:0][8:0] level2;
  logic [LEVEL3_COUNT-1:0][8:0] level3_next;
  logic [LEVEL3_COUNT-1:0][8:0] level3;
  logic                         level1_clk;
  logic                         level2_clk;
  logic                         level3_clk;

  // Widen the entries to signed
  for (genvar point = 0; point < 16; point++) begin : g_entry
    assign entry[point] = {1'b0, word[8*point +: 8]};
  end

  // Level 1 pairs
  for (genvar index = 0; index < LEVEL1_COUNT; index++) begin : g_level1
    localparam int TREE = int'(LEVEL1_NODE[index]) / 4;
    localparam int POSITION = int'(LEVEL1_NODE[index]) % 4;
    hdm_minstar u_minstar (
      .a (entry[MEMBERS[TREE][2*POSITION]]),
      .b (entry[MEMBERS[TREE][2*POSITION+1]]),
      .y (level1_next[index])
    );
  end

  hdm_clock_gate u_level1_gate (
    .clk         (clk),
    .enable      (valid3),
    .test_enable (scan_en),
    .gclk        (level1_clk)
  );

  always_ff @(posedge level1_clk) begin
    level1 <= level1_next;
  end

  // Level 2 quads
  for (genvar index = 0; index < LEVEL2_COUNT; index++) begin : g_level2
    localparam int TREE = int'(LEVEL2_NODE[index]) / 4;
    localparam int POSITION = int'(LEVEL2_NODE[index]) % 4;
    hdm_minstar u_minstar (
      .a (level1[LEVEL1_INDEX[TREE][2*POSITION]]),
      .b (level1[LEVEL1_INDEX[TREE][2*POSITION+1]]),
      .y (level2_next[index])
    );
  end

  hdm_clock_gate u_level2_gate (
    .clk         (clk),
    .enable      (valid4),
    .test_enable (scan_en),
    .gclk        (level2_clk)
  );

  always_ff @(posedge level2_clk) begin
    level2 <= level2_next;
  end

  // Level 3 tree results
  for (genvar index = 0; index < LEVEL3_COUNT; index++) begin : g_level3
    localparam int TREE = int'(LEVEL3_NODE[index]) / 4;
    hdm_minstar u_minstar (
      .a (level2[LEVEL2_INDEX[TREE][0]]),
      .b (level2[LEVEL2_INDEX[TREE][1]]),
      .y (level3_next[index])
    );
  end

  hdm_clock_gate u_level3_gate (
    .clk         (clk),
    .enable      (valid5),
    .test_enable (scan_en),
    .gclk        (level3_clk)
  );

  always_ff @(posedge level3_clk) begin
    level3 <= level3_next;
  end

  // Pick M(b=0) and M(b=1) per label bit
  for (genvar label_bit = 0; label_bit < 4; label_bit++) begin : g_metric
    assign m0[label_bit] = level3[LEVEL3_INDEX[2*label_bit][0]];
    assign m1[label_bit] = level3[LEVEL3_INDEX[2*label_bit+1][0]];
  end

endmodule
