// Tree, rays and box answers of the four-state reset benches
package reset_x_pkg;

  // The tree is a chain of inner nodes at level * 1 KB, from ROOT = 0. Child 0
  // of every node is the next level, child 1 is a leaf, and the box tester
  // hits both above the ray's depth and only the leaf at it, so a ray of depth
  // d pushes d entries and hands off d + 1 leaves.
  localparam int LEVELS = 16;
  localparam int LEVEL_BYTES = 1024;
  localparam logic [31:0] STACK_BASE = 32'h0100_0000;

  function automatic logic [511:0] node_image(logic [31:0] address);
    logic [511:0] node;
    logic [31:0]  level;

    level = address / LEVEL_BYTES;
    node = {16{address ^ 32'hA5C3_0F1E}};
    node[7:0] = level >= LEVELS - 1 ? 8'hFF : 8'hFE;
    node[31:8] = 24'((level + 1) * LEVEL_BYTES / 256);
    node[39:32] = 8'(level);
    return node;
  endfunction

  // Ray word: the depth sits in origin y, the ray number in origin x
  function automatic logic [255:0] ray_word(int number, int depth);
    logic [255:0] word;

    word = {8{32'h3C00_0000 + 32'(number * 977)}};
    word[31:0] = 32'(number);
    word[63:32] = 32'(depth);
    word[223:192] = 32'h0000_0000;
    word[255:224] = 32'h4700_0000;
    return word;
  endfunction

  // Answer to a visit from its beat 0: keys rise with the child index
  function automatic logic [140:0] box_answer(logic [390:0] beat);
    logic [140:0] answer;
    logic [7:0]   level;
    logic [31:0]  depth;
    logic [7:0]   hits;

    level = beat[39:32];
    depth = beat[256 + 32 +: 32];
    hits = 32'(level) < depth ? 8'h03 : 8'h02;
    for (int child = 0; child < 8; child++) begin
      answer[17 * child +: 16] = 16'(16 + 32 * child);
      answer[17 * child + 16] = hits[child];
    end
    answer[140:136] = beat[388:384];
    return answer;
  endfunction

endpackage
