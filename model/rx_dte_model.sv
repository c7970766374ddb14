package rx_dte_model;

  // FORMAT CONSTANTS
  localparam int unsigned HANDLE_BYTES = 2048;
  localparam int unsigned BEAT_BYTES = 32;
  localparam int unsigned MAX_NODES = 63;
  localparam int unsigned MAX_DEPTH = 15;

  // HOST MEMORY OF 32-BYTE BEATS
  class host_memory;
    logic [255:0] beat [longint unsigned];

    function void write_beat(longint unsigned address, logic [255:0] data);
      beat[address >> 5] = data;
    endfunction

    function logic [255:0] read_beat(longint unsigned address);
      if (beat.exists(address >> 5))
        return beat[address >> 5];
      return '0;
    endfunction

    function bit holds(longint unsigned address);
      return beat.exists(address >> 5);
    endfunction
  endclass

  // ONE NODE AS STORED
  class node;
    int unsigned sum [4];
    int unsigned depth;
    int unsigned disp [4];
    int unsigned child [4];
    bit          leaf [4];

    function new();
      for (int k = 0; k < 4; k++) begin
        sum[k] = 0;
        disp[k] = 0;
        child[k] = 0;
        leaf[k] = 1;
      end
      depth = 0;
    endfunction

    function logic [255:0] encode();
      logic [255:0] data;
      data = '0;
      for (int k = 0; k < 4; k++) begin
        data[32*k +: 16] = sum[k][15:0];
        data[128 + 32*k +: 16] = disp[k][15:0];
        data[128 + 32*k + 16 +: 6] = child[k][5:0];
        data[128 + 32*k + 31] = leaf[k];
      end
      data[19:16] = depth[3:0];
      return data;
    endfunction

    function void decode(logic [255:0] data);
      for (int k = 0; k < 4; k++) begin
        sum[k] = int'(data[32*k +: 16]);
        disp[k] = int'(data[128 + 32*k +: 16]);
        child[k] = int'(data[128 + 32*k + 16 +: 6]);
        leaf[k] = data[128 + 32*k + 31];
      end
      depth = int'(data[19:16]);
    endfunction

    function int unsigned slot_start(int k);
      return (k == 0) ? 0 : sum[k-1];
    endfunction
  endclass

  // RECIPROCAL OF AN EXTENT
  function automatic bit [31:0] reciprocal(int unsigned extent);
    longint unsigned full;
    full = 64'hFFFF_FFFF;
    return 32'(full / longint'(extent));
  endfunction

  // HEADER BEAT
  function automatic logic [255:0] header_beat(bit [31:0] recip, bit [15:0] stride, int unsigned count,
                                               bit [7:0] list);
    logic [255:0] data;
    data = '0;
    data[31:0] = recip;
    data[47:32] = stride;
    data[53:48] = count[5:0];
    data[63:56] = list;
    return data;
  endfunction

  // ONE EXPECTED HOST BYTE
  typedef struct {
    longint unsigned address;
    byte unsigned    value;
    longint unsigned block;
  } host_byte_t;

  // DESCRIPTOR AS THE ENGINE READS IT
  class descriptor_view;
    bit [31:0]   recip;
    bit [15:0]   stride;
    int unsigned count;
    bit [7:0]    list;
    node         nodes [$];

    function new(host_memory memory, longint unsigned desc_base, int unsigned handle);
      longint unsigned start;
      logic [255:0] header;
      start = desc_base + longint'(handle) * HANDLE_BYTES;
      header = memory.read_beat(start);
      recip = header[31:0];
      stride = header[47:32];
      count = int'(header[53:48]);
      list = header[63:56];
      for (int n = 0; n < count; n++) begin
        node item;
        item = new();
        item.decode(memory.read_beat(start + longint'(n + 1) * BEAT_BYTES));
        nodes.push_back(item);
      end
    endfunction

    function int unsigned extent();
      return nodes[count - 1].sum[3];
    endfunction

    // First rule broken, or 0
    function int malformed();
      if (count == 0 || count > MAX_NODES)
        return 1;
      for (int n = 0; n < count; n++) begin
        if (nodes[n].depth > MAX_DEPTH)
          return 2;
        for (int k = 1; k < 4; k++)
          if (nodes[n].sum[k] < nodes[n].sum[k-1])
            return 6;
        for (int k = 0; k < 4; k++) begin
          if (nodes[n].leaf[k] || nodes[n].sum[k] == nodes[n].slot_start(k))
            continue;
          if (nodes[n].child[k] >= n)
            return 3;
          if (nodes[nodes[n].child[k]].depth != nodes[n].depth + 1)
            return 4;
          if (nodes[nodes[n].child[k]].sum[3] != nodes[n].sum[k] - nodes[n].slot_start(k))
            return 8;
        end
      end
      if (nodes[count - 1].depth != 0)
        return 5;
      if (nodes[count - 1].sum[3] == 0)
        return 7;
      return 0;
    endfunction

    // Builder's rule, not checked by the engine: each node but the root has exactly one parent slot
    function string inconsistent();
      int uses [$];
      for (int n = 0; n < count; n++)
        uses.push_back(0);
      for (int n = 0; n < count; n++)
        for (int k = 0; k < 4; k++)
          if (!nodes[n].leaf[k] && nodes[n].sum[k] != nodes[n].slot_start(k) && nodes[n].child[k] < count)
            uses[nodes[n].child[k]]++;
      for (int n = 0; n < count - 1; n++)
        if (uses[n] != 1)
          return $sformatf("node %0d is the child of %0d slots", n, uses[n]);
      return "";
    endfunction

    // Rows per walker level
    function void level_rows(int levels, ref int rows [$]);
      rows.delete();
      for (int l = 0; l < levels; l++)
        rows.push_back(0);
      for (int n = 0; n < count; n++)
        rows[nodes[n].depth % levels]++;
    endfunction

    // Walk of one message offset
    function void locate(bit [31:0] offset, output longint unsigned relative, output longint unsigned block,
                         output int unsigned run);
      longint unsigned element;
      int unsigned remainder;
      int unsigned index;
      longint unsigned path;
      element = longint'(offset) / longint'(extent());
      remainder = int'(longint'(offset) % longint'(extent()));
      path = element * longint'(stride);
      index = count - 1;
      relative = 0;
      block = 0;
      run = 0;
      for (int step = 0; step <= MAX_DEPTH; step++) begin
        int slot;
        int unsigned start;
        slot = -1;
        for (int k = 0; k < 4; k++)
          if (slot < 0 && remainder < nodes[index].sum[k])
            slot = k;
        if (slot < 0) begin
          $display("ERROR model: remainder %0d outside node %0d", remainder, index);
          return;
        end
        start = nodes[index].slot_start(slot);
        remainder = remainder - start;
        path = path + longint'(nodes[index].disp[slot]);
        if (nodes[index].leaf[slot]) begin
          block = path;
          relative = path + longint'(remainder);
          run = nodes[index].sum[slot] - start - remainder;
          return;
        end
        index = nodes[index].child[slot];
      end
      $display("ERROR model: walk deeper than %0d", MAX_DEPTH);
    endfunction

    // Host bytes of a run of message bytes
    function void place(bit [31:0] offset, longint unsigned base, byte unsigned data [$],
                        ref host_byte_t writes [$]);
      int unsigned done;
      done = 0;
      while (done < data.size()) begin
        longint unsigned relative;
        longint unsigned block;
        int unsigned run;
        locate(offset + 32'(done), relative, block, run);
        if (run == 0)
          return;
        for (int unsigned t = 0; t < run && done < data.size(); t++) begin
          host_byte_t item;
          item.address = base + relative + longint'(t);
          item.value = data[done];
          item.block = base + block;
          writes.push_back(item);
          done++;
        end
      end
    endfunction
  endclass

  // TREE UNDER CONSTRUCTION
  // Slots: empty (length 0), leaf block or child
  class tree_node;
    bit          leaf [4];
    int unsigned length [4];
    longint      position [4];
    tree_node    child [4];
    int unsigned number;
    longint      origin;

    function new();
      for (int k = 0; k < 4; k++) begin
        leaf[k] = 1;
        length[k] = 0;
        position[k] = 0;
        child[k] = null;
      end
    endfunction

    function int unsigned total();
      int unsigned sum;
      sum = 0;
      for (int k = 0; k < 4; k++)
        sum += leaf[k] ? length[k] : child[k].total();
      return sum;
    endfunction

    function int unsigned size();
      int unsigned nodes;
      nodes = 1;
      for (int k = 0; k < 4; k++)
        if (!leaf[k])
          nodes += child[k].size();
      return nodes;
    endfunction

    function int unsigned height();
      int unsigned deepest;
      deepest = 0;
      for (int k = 0; k < 4; k++)
        if (!leaf[k] && child[k].height() + 1 > deepest)
          deepest = child[k].height() + 1;
      return deepest;
    endfunction

    // Lowest host position in the subtree
    function longint lowest();
      longint low;
      low = -1;
      for (int k = 0; k < 4; k++) begin
        longint candidate;
        if (leaf[k] && length[k] == 0)
          continue;
        candidate = leaf[k] ? position[k] : child[k].lowest();
        if (low < 0 || candidate < low)
          low = candidate;
      end
      return low;
    endfunction

    // Host layout in message order
    function void lay_out(ref longint position, input int gap_max, input int align);
      for (int k = 0; k < 4; k++) begin
        if (leaf[k]) begin
          if (length[k] == 0)
            continue;
          if (gap_max > 0)
            position += $urandom_range(gap_max);
          if (align > 1)
            position = ((position + align - 1) / align) * align;
          this.position[k] = position;
          position += length[k];
        end
        else
          child[k].lay_out(position, gap_max, align);
      end
    endfunction

    // Random subtree of exactly this depth
    static function tree_node random(int depth, int unsigned length_min, int unsigned length_max,
                                     int child_percent, ref int budget, input bit spine = 1,
                                     input int unsigned unit = 1);
      tree_node item;
      int spine_slot;
      int used;
      item = new();
      budget--;
      spine_slot = (spine && depth > 0) ? $urandom_range(3) : -1;
      used = 0;
      for (int k = 0; k < 4; k++) begin
        bit make_child;
        make_child = (k == spine_slot) ||
                     (depth > 0 && budget > depth && $urandom_range(99) < child_percent);
        if (make_child && budget > 0) begin
          item.leaf[k] = 0;
          item.child[k] = random(depth - 1, length_min, length_max, child_percent, budget, k == spine_slot, unit);
          used++;
        end
        else if ($urandom_range(9) == 0 && k < 3) begin
          item.length[k] = 0;
        end
        else begin
          item.length[k] = unit * $urandom_range(length_max, length_min);
          used++;
        end
      end
      return item;
    endfunction
  endclass

  // DESCRIPTOR BUILDER
  class descriptor;
    node         nodes [$];
    bit [15:0]   stride;
    bit [7:0]    list;

    function int unsigned extent();
      return nodes[nodes.size() - 1].sum[3];
    endfunction

    function int unsigned depth();
      int unsigned deepest;
      deepest = 0;
      foreach (nodes[n])
        if (nodes[n].depth > deepest)
          deepest = nodes[n].depth;
      return deepest;
    endfunction

    // Post-order numbering
    local function int unsigned emit(tree_node item, longint prefix, int unsigned depth);
      node stored;
      int unsigned running;
      for (int k = 0; k < 4; k++)
        if (!item.leaf[k]) begin
          item.child[k].origin = item.child[k].lowest();
          void'(emit(item.child[k], item.child[k].origin, depth + 1));
        end
      stored = new();
      running = 0;
      for (int k = 0; k < 4; k++) begin
        if (item.leaf[k]) begin
          running += item.length[k];
          stored.leaf[k] = 1;
          stored.disp[k] = (item.length[k] == 0) ? 0 : int'(item.position[k] - prefix);
        end
        else begin
          running += item.child[k].total();
          stored.leaf[k] = 0;
          stored.child[k] = item.child[k].number;
          stored.disp[k] = int'(item.child[k].origin - prefix);
        end
        stored.sum[k] = running;
      end
      stored.depth = depth;
      item.number = nodes.size();
      nodes.push_back(stored);
      return item.number;
    endfunction

    function void build(tree_node root, bit [15:0] element_stride, bit [7:0] list_id);
      nodes.delete();
      stride = element_stride;
      list = list_id;
      void'(emit(root, 0, 0));
    endfunction

    function void store(host_memory memory, longint unsigned desc_base, int unsigned handle);
      longint unsigned start;
      start = desc_base + longint'(handle) * HANDLE_BYTES;
      memory.write_beat(start, header_beat(reciprocal(extent()), stride, nodes.size(), list));
      foreach (nodes[n])
        memory.write_beat(start + longint'(n + 1) * BEAT_BYTES, nodes[n].encode());
    endfunction
  endclass

  // TREE FROM A LIST OF BLOCKS
  function automatic tree_node tree_of_blocks(int unsigned lengths [$], longint positions [$], int fanout);
    tree_node level [$];
    tree_node upper [$];
    for (int b = 0; b < lengths.size(); b += fanout) begin
      tree_node item;
      item = new();
      for (int k = 0; k < fanout && b + k < lengths.size(); k++) begin
        item.length[k] = lengths[b + k];
        item.position[k] = positions[b + k];
      end
      level.push_back(item);
    end
    while (level.size() > 1) begin
      upper.delete();
      for (int n = 0; n < level.size(); n += fanout) begin
        tree_node item;
        item = new();
        for (int k = 0; k < fanout && n + k < level.size(); k++) begin
          item.leaf[k] = 0;
          item.child[k] = level[n + k];
        end
        upper.push_back(item);
      end
      level = upper;
    end
    return level[0];
  endfunction

endpackage
