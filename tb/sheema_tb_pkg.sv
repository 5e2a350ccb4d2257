package sheema_tb_pkg;

  import sheema_pkg::*;

  typedef struct packed {
    logic [NODE_W-1:0] node;
    logic [PERM_W-1:0] perm;
    logic [KEY_W-1:0]  remote_base;
    logic [KEY_W-1:0]  limit;
    logic [KEY_W-1:0]  base;
  } range_entry;

  typedef struct packed {
    logic       hit;
    range_entry entry;
  } translation;

  typedef struct packed {
    logic              fault;
    logic [NODE_W-1:0] node;
    logic [ADDR_W-1:0] addr;
    logic [PERM_W-1:0] perm;
  } lookup_result;

  // command beat fields
  function automatic logic [CMD_W-1:0] command_beat(logic [TAG_W-1:0] tag, logic [OPCODE_W-1:0] opcode,
                                                     range_entry entry);
    logic [CMD_W-1:0] beat;
    beat = '0;
    beat[BASE_LSB +: KEY_W] = entry.base;
    beat[LIMIT_LSB +: KEY_W] = entry.limit;
    beat[RBASE_LSB +: KEY_W] = entry.remote_base;
    beat[RNODE_LSB +: NODE_W] = entry.node;
    beat[PERM_LSB +: PERM_W] = entry.perm;
    beat[ENTRY_USED_W +: OPCODE_W] = opcode;
    beat[ENTRY_USED_W + OPCODE_W +: TAG_W] = tag;
    return beat;
  endfunction

  function automatic range_entry beat_entry(logic [CMD_W-1:0] beat);
    range_entry entry;
    entry.base = beat[BASE_LSB +: KEY_W];
    entry.limit = beat[LIMIT_LSB +: KEY_W];
    entry.remote_base = beat[RBASE_LSB +: KEY_W];
    entry.node = beat[RNODE_LSB +: NODE_W];
    entry.perm = beat[PERM_LSB +: PERM_W];
    return entry;
  endfunction

  function automatic logic [OPCODE_W-1:0] beat_opcode(logic [CMD_W-1:0] beat);
    return beat[ENTRY_USED_W +: OPCODE_W];
  endfunction

  function automatic logic [TAG_W-1:0] beat_tag(logic [CMD_W-1:0] beat);
    return beat[ENTRY_USED_W + OPCODE_W +: TAG_W];
  endfunction

  function automatic range_entry make_range(logic [KEY_W-1:0] base, logic [KEY_W-1:0] limit,
                                            logic [KEY_W-1:0] remote_base, logic [NODE_W-1:0] node,
                                            logic [PERM_W-1:0] perm);
    range_entry entry;
    entry.base = base;
    entry.limit = limit;
    entry.remote_base = remote_base;
    entry.node = node;
    entry.perm = perm;
    return entry;
  endfunction

  // translation to port result
  function automatic lookup_result port_result(translation found, logic [ADDR_W-1:0] addr);
    lookup_result result;
    logic [KEY_W-1:0] key;
    logic [KEY_W-1:0] granule;
    result = '0;
    key = addr[ADDR_W-1:OFFSET_W];
    if (!found.hit) begin
      result.fault = 1'b1;
      return result;
    end
    granule = found.entry.remote_base + (key - found.entry.base);
    result.node = found.entry.node;
    result.addr = {granule, addr[OFFSET_W-1:0]};
    result.perm = found.entry.perm;
    return result;
  endfunction

  // an update seen from one lookup key
  function automatic translation after_update(translation previous, logic [ADDR_W-1:0] addr,
                                              logic [CMD_W-1:0] beat, logic [STATUS_W-1:0] status);
    translation after;
    range_entry command;
    logic [KEY_W-1:0] key;
    after = previous;
    if (status != ST_DONE) begin
      return after;
    end
    command = beat_entry(beat);
    key = addr[ADDR_W-1:OFFSET_W];
    case (beat_opcode(beat))
      OP_INSERT: begin
        if (command.base <= key && key <= command.limit) begin
          after.hit = 1'b1;
          after.entry = command;
        end
      end
      OP_DELETE: begin
        if (previous.hit && previous.entry.base == command.base) begin
          after = '0;
        end
      end
      OP_MODIFY: begin
        if (previous.hit && previous.entry.base == command.base) begin
          after.entry.remote_base = command.remote_base;
          after.entry.node = command.node;
          after.entry.perm = command.perm;
        end
      end
      OP_CLEAR: begin
        after = '0;
      end
      default: begin
      end
    endcase
    return after;
  endfunction

  class range_table;

    range_entry entries[$];

    function void clear();
      entries.delete();
    endfunction

    function int size();
      return entries.size();
    endfunction

    function void copy(range_table source);
      entries = source.entries;
    endfunction

    function int floor_index(logic [KEY_W-1:0] key);
      int low;
      int high;
      int found;
      low = 0;
      high = entries.size() - 1;
      found = -1;
      while (low <= high) begin
        int middle;
        middle = (low + high) / 2;
        if (entries[middle].base <= key) begin
          found = middle;
          low = middle + 1;
        end else begin
          high = middle - 1;
        end
      end
      return found;
    endfunction

    function int base_index(logic [KEY_W-1:0] base);
      int index;
      index = floor_index(base);
      if (index >= 0 && entries[index].base == base) begin
        return index;
      end
      return -1;
    endfunction

    function translation translate(logic [ADDR_W-1:0] addr);
      translation found;
      logic [KEY_W-1:0] key;
      int index;
      found = '0;
      key = addr[ADDR_W-1:OFFSET_W];
      index = floor_index(key);
      if (index >= 0 && key <= entries[index].limit) begin
        found.hit = 1'b1;
        found.entry = entries[index];
      end
      return found;
    endfunction

    function bit overlaps(logic [KEY_W-1:0] base, logic [KEY_W-1:0] limit);
      int index;
      index = floor_index(base);
      if (index >= 0 && entries[index].limit >= base) begin
        return 1'b1;
      end
      if (index + 1 < entries.size() && entries[index + 1].base <= limit) begin
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // Full depends on the tree shape, so it is never predicted here and comes only from vector files.
    function logic [STATUS_W-1:0] rule_status(logic [CMD_W-1:0] beat);
      range_entry command;
      command = beat_entry(beat);
      case (beat_opcode(beat))
        OP_INSERT: begin
          if (command.limit < command.base) begin
            return ST_BAD_RANGE;
          end
          if (overlaps(command.base, command.limit)) begin
            return ST_OVERLAP;
          end
          return ST_DONE;
        end
        OP_DELETE: begin
          return base_index(command.base) < 0 ? ST_NOT_FOUND : ST_DONE;
        end
        OP_MODIFY: begin
          return base_index(command.base) < 0 ? ST_NOT_FOUND : ST_DONE;
        end
        OP_CLEAR: begin
          return ST_DONE;
        end
        default: begin
          return ST_BAD_OPCODE;
        end
      endcase
    endfunction

    function void apply(logic [CMD_W-1:0] beat, logic [STATUS_W-1:0] status);
      range_entry command;
      int index;
      if (status != ST_DONE) begin
        return;
      end
      command = beat_entry(beat);
      case (beat_opcode(beat))
        OP_INSERT: begin
          index = floor_index(command.base);
          entries.insert(index + 1, command);
        end
        OP_DELETE: begin
          index = base_index(command.base);
          if (index >= 0) begin
            entries.delete(index);
          end
        end
        OP_MODIFY: begin
          index = base_index(command.base);
          if (index >= 0) begin
            entries[index].remote_base = command.remote_base;
            entries[index].node = command.node;
            entries[index].perm = command.perm;
          end
        end
        OP_CLEAR: begin
          entries.delete();
        end
        default: begin
        end
      endcase
    endfunction

  endclass

  class lookup_record;
    logic [ADDR_W-1:0] addr;
    logic [TAG_W-1:0]  tag;
    longint            accept_cycle;
    bit                uncontended;
    bit                from_file;
    lookup_result      file_result;
    translation        allowed[$];
  endclass

  class update_record;
    logic [CMD_W-1:0]    beat;
    logic [STATUS_W-1:0] status;
    longint              accept_cycle;
  endclass

endpackage
