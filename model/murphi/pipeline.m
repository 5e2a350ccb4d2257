const
  -- Two SRAM levels of two children under a root of two is the smallest table in which a split, a split that
  -- reaches the root, a merge on either side, a raise and the reuse of a freed row all occur. Each range owns
  -- the leaf entry of its key, so that the entries add no layouts of their own.
  KEYS: 4;
  NODE_CHILDREN: 2;
  ROOT_CHILDREN: 2;
  WIDE: 3;
  KEEP_LEFT: 1;
  L1_ROWS: 2;
  L2_ROWS: 3;
  LEAVES: 4;
  PLAN_STEPS: 11;

  LEVEL_ROOT: 0;
  LEVEL_L1: 1;
  LEVEL_L2: 2;
  LEVEL_LEAF: 3;

  -- with no level 3 the leaf edges come two cycles earlier than in the block
  EDGE_L1: 1;
  EDGE_L1ROW: 2;
  EDGE_L2: 3;
  EDGE_L2ROW: 4;
  EDGE_LEAF: 6;
  EDGE_LEAFROW: 7;
  EDGE_RESULT: 8;

type
  key_t: 0..KEYS;
  base_t: 1..KEYS;
  index_t: 0..LEAVES - 1;
  position_t: 0..WIDE;
  level_t: 0..3;
  allocated_t: LEVEL_L1..LEVEL_L2;
  stage_t: 0..EDGE_RESULT;

  node_t: record
    count: 0..NODE_CHILDREN;
    separator: array [1..NODE_CHILDREN - 1] of base_t;
    pointer: array [0..NODE_CHILDREN - 1] of index_t;
    link_valid: boolean;
    link: index_t;
  end;

  wide_t: record
    count: 0..WIDE;
    separator: array [1..WIDE - 1] of base_t;
    pointer: array [0..WIDE - 1] of index_t;
  end;

  leaf_t: record
    used: boolean;
    base: base_t;
  end;

  table_t: record
    root_count: 0..ROOT_CHILDREN;
    root_separator: array [1..ROOT_CHILDREN - 1] of base_t;
    root_pointer: array [0..ROOT_CHILDREN - 1] of index_t;
    row: array [LEVEL_L1..LEVEL_L2] of array [index_t] of node_t;
    leaf: array [index_t] of leaf_t;
    head_valid: array [allocated_t] of boolean;
    head: array [allocated_t] of index_t;
    high_water: array [allocated_t] of 0..L2_ROWS;
  end;

  kind_t: enum { ACC_PROBE, ACC_READ, ACC_WRITE, ACC_ROOT };
  root_op_t: enum { ROOT_INIT, ROOT_INSERT, ROOT_REMOVE, ROOT_SET_SEP };
  shape_t: enum { SHAPE_PLAIN, SHAPE_SPLIT, SHAPE_CASCADE, SHAPE_MERGE, SHAPE_RAISE };

  step_t: record
    kind: kind_t;
    level: level_t;
    row: index_t;
    node: node_t;
    leaf: leaf_t;
    op: root_op_t;
    position: position_t;
    key: base_t;
    pointer: index_t;
  end;

  path_t: record
    row: array [LEVEL_L1..LEVEL_L2] of index_t;
    index: array [LEVEL_ROOT..LEVEL_L2] of position_t;
    leaf: index_t;
  end;

var
  memory: table_t;
  present: array [base_t] of boolean;
  after: array [base_t] of boolean;

  plan: array [0..PLAN_STEPS - 1] of step_t;
  steps: 0..PLAN_STEPS;
  current: 0..PLAN_STEPS;
  shape: shape_t;
  busy: boolean;
  waiting: boolean;
  wait_cycles: 0..3;
  slot_stage: stage_t;

  ready: boolean;

  lookup: record
    valid: boolean;
    stage: stage_t;
    key: key_t;
    empty: boolean;
    pointer: index_t;
    may_hit: boolean;
    may_fault: boolean;
  end;

-- node rows

function child_index(node: node_t; key: key_t): position_t;
var
  index: position_t;
begin
  index := 0;
  for i: 1..NODE_CHILDREN - 1 do
    if i < node.count then
      if node.separator[i] <= key then
        index := index + 1;
      end;
    end;
  end;
  return index;
end;

function root_index(table: table_t; key: key_t): position_t;
var
  index: position_t;
begin
  index := 0;
  for i: 1..ROOT_CHILDREN - 1 do
    if i < table.root_count then
      if table.root_separator[i] <= key then
        index := index + 1;
      end;
    end;
  end;
  return index;
end;

procedure widen(node: node_t; var wide: wide_t);
begin
  undefine wide;
  wide.count := node.count;
  for i: 0..NODE_CHILDREN - 1 do
    if i < node.count then
      wide.pointer[i] := node.pointer[i];
    end;
  end;
  for i: 1..NODE_CHILDREN - 1 do
    if i < node.count then
      wide.separator[i] := node.separator[i];
    end;
  end;
end;

procedure narrow(wide: wide_t; var node: node_t);
begin
  assert wide.count >= 1 & wide.count <= NODE_CHILDREN "row written with a child count out of range";
  undefine node;
  node.count := wide.count;
  for i: 0..NODE_CHILDREN - 1 do
    if i < wide.count then
      node.pointer[i] := wide.pointer[i];
    end;
  end;
  for i: 1..NODE_CHILDREN - 1 do
    if i < wide.count then
      node.separator[i] := wide.separator[i];
    end;
  end;
end;

procedure single(child: index_t; var node: node_t);
begin
  undefine node;
  node.count := 1;
  node.pointer[0] := child;
end;

-- separator i bounds child i from below; a new child at position 0 moves the old first base into separator 1
procedure wide_insert(var wide: wide_t; position: position_t; child: index_t; separator: base_t);
var
  i: position_t;
begin
  i := wide.count;
  while i > position do
    wide.pointer[i] := wide.pointer[i - 1];
    if i >= 2 then
      wide.separator[i] := wide.separator[i - 1];
    end;
    i := i - 1;
  end;
  wide.pointer[position] := child;
  if position = 0 then
    wide.separator[1] := separator;
  else
    wide.separator[position] := separator;
  end;
  wide.count := wide.count + 1;
end;

procedure wide_remove(var wide: wide_t; position: position_t);
var
  i: position_t;
begin
  if position = 0 then
    i := 1;
  else
    i := position;
  end;
  while i + 1 < wide.count do
    wide.separator[i] := wide.separator[i + 1];
    i := i + 1;
  end;
  i := position;
  while i + 1 < wide.count do
    wide.pointer[i] := wide.pointer[i + 1];
    i := i + 1;
  end;
  undefine wide.pointer[wide.count - 1];
  if wide.count >= 2 then
    undefine wide.separator[wide.count - 1];
  end;
  wide.count := wide.count - 1;
end;

procedure wide_join(first: wide_t; middle: base_t; second: wide_t; var joined: wide_t);
begin
  joined := first;
  for i: 0..WIDE - 1 do
    if i < second.count then
      joined.pointer[first.count + i] := second.pointer[i];
    end;
  end;
  joined.separator[first.count] := middle;
  for i: 1..WIDE - 1 do
    if i < second.count then
      joined.separator[first.count + i] := second.separator[i];
    end;
  end;
  joined.count := first.count + second.count;
end;

procedure wide_split(wide: wide_t; var left: wide_t; var right: wide_t; var raised: base_t);
begin
  undefine left;
  undefine right;
  left.count := KEEP_LEFT;
  right.count := wide.count - KEEP_LEFT;
  for i: 0..WIDE - 1 do
    if i < KEEP_LEFT then
      left.pointer[i] := wide.pointer[i];
      if i >= 1 then
        left.separator[i] := wide.separator[i];
      end;
    elsif i < wide.count then
      right.pointer[i - KEEP_LEFT] := wide.pointer[i];
      if i > KEEP_LEFT then
        right.separator[i - KEEP_LEFT] := wide.separator[i];
      end;
    end;
  end;
  raised := wide.separator[KEEP_LEFT];
end;

function parent_of(table: table_t; path: path_t; level: level_t): wide_t;
var
  wide: wide_t;
begin
  if level = LEVEL_ROOT then
    undefine wide;
    wide.count := table.root_count;
    for i: 0..ROOT_CHILDREN - 1 do
      if i < table.root_count then
        wide.pointer[i] := table.root_pointer[i];
        if i >= 1 then
          wide.separator[i] := table.root_separator[i];
        end;
      end;
    end;
  else
    widen(table.row[level][path.row[level]], wide);
  end;
  return wide;
end;

-- root operations, applied by the engine slot at EDGE_L1

procedure apply_root(var table: table_t; step: step_t);
var
  i: position_t;
begin
  switch step.op
  case ROOT_INIT:
    undefine table.root_separator;
    undefine table.root_pointer;
    table.root_count := 1;
    table.root_pointer[0] := step.pointer;
  case ROOT_INSERT:
    assert table.root_count < ROOT_CHILDREN "root insert into a full root";
    i := table.root_count;
    while i > step.position do
      table.root_pointer[i] := table.root_pointer[i - 1];
      if i >= 2 then
        table.root_separator[i] := table.root_separator[i - 1];
      end;
      i := i - 1;
    end;
    table.root_pointer[step.position] := step.pointer;
    table.root_separator[step.position] := step.key;
    table.root_count := table.root_count + 1;
  case ROOT_REMOVE:
    if step.position = 0 then
      i := 1;
    else
      i := step.position;
    end;
    while i + 1 < table.root_count do
      table.root_separator[i] := table.root_separator[i + 1];
      i := i + 1;
    end;
    i := step.position;
    while i + 1 < table.root_count do
      table.root_pointer[i] := table.root_pointer[i + 1];
      i := i + 1;
    end;
    undefine table.root_pointer[table.root_count - 1];
    if table.root_count >= 2 then
      undefine table.root_separator[table.root_count - 1];
    end;
    table.root_count := table.root_count - 1;
  case ROOT_SET_SEP:
    table.root_separator[step.position] := step.key;
  end;
end;

-- engine plan, built on a copy of the table when a command is accepted

procedure append(step: step_t);
begin
  assert steps < PLAN_STEPS "plan longer than PLAN_STEPS";
  plan[steps] := step;
  steps := steps + 1;
end;

procedure emit_probe(key: base_t);
var
  step: step_t;
begin
  undefine step;
  step.kind := ACC_PROBE;
  step.key := key;
  append(step);
end;

procedure emit_read(table: table_t; level: level_t; row: index_t);
var
  step: step_t;
begin
  undefine step;
  step.kind := ACC_READ;
  step.level := level;
  step.row := row;
  if level = LEVEL_LEAF then
    step.leaf := table.leaf[row];
  else
    step.node := table.row[level][row];
  end;
  append(step);
end;

procedure emit_node(var table: table_t; level: level_t; row: index_t; node: node_t);
var
  step: step_t;
begin
  undefine step;
  step.kind := ACC_WRITE;
  step.level := level;
  step.row := row;
  step.node := node;
  append(step);
  table.row[level][row] := node;
end;

procedure emit_leaf(var table: table_t; row: index_t; leaf: leaf_t);
var
  step: step_t;
begin
  undefine step;
  step.kind := ACC_WRITE;
  step.level := LEVEL_LEAF;
  step.row := row;
  step.leaf := leaf;
  append(step);
  table.leaf[row] := leaf;
end;

procedure emit_root(var table: table_t; op: root_op_t; position: position_t; key: base_t; pointer: index_t);
var
  step: step_t;
begin
  undefine step;
  step.kind := ACC_ROOT;
  step.op := op;
  if op = ROOT_INSERT | op = ROOT_REMOVE | op = ROOT_SET_SEP then
    step.position := position;
  end;
  if op = ROOT_INSERT | op = ROOT_SET_SEP then
    step.key := key;
  end;
  if op = ROOT_INIT | op = ROOT_INSERT then
    step.pointer := pointer;
  end;
  append(step);
  apply_root(table, step);
end;

function available(table: table_t; level: allocated_t): boolean;
begin
  if level = LEVEL_L1 then
    return table.head_valid[level] | table.high_water[level] < L1_ROWS;
  else
    return table.head_valid[level] | table.high_water[level] < L2_ROWS;
  end;
end;

procedure allocate(var table: table_t; level: allocated_t; var row: index_t);
begin
  if table.head_valid[level] then
    row := table.head[level];
    emit_read(table, level, row);
    cover "a freed row is allocated again" true;
    assert table.row[level][row].count = 0 "free-list head is a linked row";
    table.head_valid[level] := table.row[level][row].link_valid;
    if table.row[level][row].link_valid then
      table.head[level] := table.row[level][row].link;
    else
      undefine table.head[level];
    end;
  else
    row := table.high_water[level];
    table.high_water[level] := table.high_water[level] + 1;
  end;
end;

procedure allocate_leaf(var table: table_t; key: base_t; var row: index_t);
begin
  row := key - 1;
  if !isundefined(table.leaf[row].used) then
    emit_read(table, LEVEL_LEAF, row);
    assert !table.leaf[row].used "allocated entry holds a stored range";
  end;
end;

procedure release(var table: table_t; level: allocated_t; row: index_t);
var
  node: node_t;
begin
  undefine node;
  node.count := 0;
  node.link_valid := table.head_valid[level];
  if table.head_valid[level] then
    node.link := table.head[level];
  end;
  emit_node(table, level, row, node);
  table.head_valid[level] := true;
  table.head[level] := row;
end;

procedure release_leaf(var table: table_t; row: index_t);
var
  leaf: leaf_t;
begin
  undefine leaf;
  leaf.used := false;
  emit_leaf(table, row, leaf);
end;

procedure descend(table: table_t; key: key_t; var path: path_t);
var
  pointer: index_t;
begin
  path.index[LEVEL_ROOT] := root_index(table, key);
  pointer := table.root_pointer[path.index[LEVEL_ROOT]];
  for level: LEVEL_L1..LEVEL_L2 do
    path.row[level] := pointer;
    path.index[level] := child_index(table.row[level][pointer], key);
    pointer := table.row[level][pointer].pointer[path.index[level]];
  end;
  path.leaf := pointer;
end;

function count_at(table: table_t; path: path_t; level: level_t): position_t;
begin
  if level = LEVEL_ROOT then
    return table.root_count;
  else
    return table.row[level][path.row[level]].count;
  end;
end;

procedure plan_insert(var table: table_t; key: base_t);
var
  path: path_t;
  found: base_t;
  split: array [LEVEL_L1..LEVEL_L2] of boolean;
  rewrite: array [LEVEL_L1..LEVEL_L2] of boolean;
  new_row: array [LEVEL_L1..LEVEL_L2] of index_t;
  sibling: array [LEVEL_L1..LEVEL_L2] of node_t;
  rewritten: array [LEVEL_L1..LEVEL_L2] of node_t;
  new_leaf: index_t;
  wide: wide_t;
  left: wide_t;
  right: wide_t;
  parent_level: level_t;
  parent_node: node_t;
  child: index_t;
  separator: base_t;
  position: position_t;
  rightmost: boolean;
  level: level_t;
  placed: boolean;
  node: node_t;
  leaf: leaf_t;
begin
  undefine leaf;
  leaf.used := true;
  leaf.base := key;

  if table.root_count = 0 then
    allocate_leaf(table, key, new_leaf);
    allocate(table, LEVEL_L2, new_row[LEVEL_L2]);
    allocate(table, LEVEL_L1, new_row[LEVEL_L1]);
    emit_leaf(table, new_leaf, leaf);
    single(new_leaf, node);
    emit_node(table, LEVEL_L2, new_row[LEVEL_L2], node);
    single(new_row[LEVEL_L2], node);
    emit_node(table, LEVEL_L1, new_row[LEVEL_L1], node);
    emit_root(table, ROOT_INIT, 0, key, new_row[LEVEL_L1]);
    after[key] := true;
    return;
  end;

  emit_probe(key);
  descend(table, key, path);
  found := table.leaf[path.leaf].base;
  if found = key then
    return;
  end;

  -- capacity before any write
  split[LEVEL_L2] := table.row[LEVEL_L2][path.row[LEVEL_L2]].count = NODE_CHILDREN;
  split[LEVEL_L1] := split[LEVEL_L2] & table.row[LEVEL_L1][path.row[LEVEL_L1]].count = NODE_CHILDREN;
  if split[LEVEL_L2] & !available(table, LEVEL_L2) then
    return;
  end;
  if split[LEVEL_L1] & !available(table, LEVEL_L1) then
    return;
  end;
  if split[LEVEL_L1] & table.root_count = ROOT_CHILDREN then
    return;
  end;

  allocate_leaf(table, key, new_leaf);
  if split[LEVEL_L2] then
    allocate(table, LEVEL_L2, new_row[LEVEL_L2]);
  end;
  if split[LEVEL_L1] then
    allocate(table, LEVEL_L1, new_row[LEVEL_L1]);
  end;

  -- new contents, bottom-up
  child := new_leaf;
  separator := key;
  if found < key then
    position := path.index[LEVEL_L2] + 1;
  else
    position := 0;
  end;
  parent_level := LEVEL_ROOT;
  placed := false;
  level := LEVEL_L2;
  while level >= LEVEL_L1 & !placed do
    widen(table.row[level][path.row[level]], wide);
    if position = 0 then
      wide_insert(wide, 0, child, found);
    else
      wide_insert(wide, position, child, separator);
    end;
    if wide.count <= NODE_CHILDREN then
      parent_level := level;
      narrow(wide, parent_node);
      placed := true;
    else
      rightmost := true;
      for above: LEVEL_ROOT..LEVEL_L1 do
        if above < level then
          if path.index[above] + 1 != count_at(table, path, above) then
            rightmost := false;
          end;
        end;
      end;
      if position = NODE_CHILDREN & rightmost then
        undefine right;
        right.count := 1;
        right.pointer[0] := child;
        rewrite[level] := false;
        cover "append at the right end splits 2 and 1" true;
      else
        wide_split(wide, left, right, separator);
        narrow(left, rewritten[level]);
        rewrite[level] := true;
      end;
      narrow(right, sibling[level]);
      child := new_row[level];
      position := path.index[level - 1] + 1;
      level := level - 1;
    end;
  end;

  -- writes: record, siblings bottom-up, parent, rewritten rows top-down
  emit_leaf(table, new_leaf, leaf);
  if split[LEVEL_L2] then
    emit_node(table, LEVEL_L2, new_row[LEVEL_L2], sibling[LEVEL_L2]);
  end;
  if split[LEVEL_L1] then
    emit_node(table, LEVEL_L1, new_row[LEVEL_L1], sibling[LEVEL_L1]);
  end;
  if parent_level = LEVEL_ROOT then
    emit_root(table, ROOT_INSERT, position, separator, child);
  else
    emit_node(table, parent_level, path.row[parent_level], parent_node);
  end;
  for level: LEVEL_L1..LEVEL_L2 do
    if split[level] then
      if rewrite[level] then
        emit_node(table, level, path.row[level], rewritten[level]);
      end;
    end;
  end;

  if split[LEVEL_L1] then
    shape := SHAPE_CASCADE;
  elsif split[LEVEL_L2] then
    shape := SHAPE_SPLIT;
  end;
  after[key] := true;
end;

procedure plan_raise(var table: table_t; path: path_t; level: level_t; value: base_t);
var
  above: level_t;
  node: node_t;
  raised: boolean;
begin
  raised := false;
  for candidate: LEVEL_ROOT..LEVEL_L1 do
    if candidate < level & path.index[candidate] > 0 then
      above := candidate;
      raised := true;
    end;
  end;
  if !raised then
    return;
  end;
  shape := SHAPE_RAISE;
  if above = LEVEL_ROOT then
    emit_root(table, ROOT_SET_SEP, path.index[LEVEL_ROOT], value, 0);
  else
    node := table.row[above][path.row[above]];
    node.separator[path.index[above]] := value;
    emit_node(table, above, path.row[above], node);
  end;
end;

procedure plan_delete(var table: table_t; key: base_t);
var
  path: path_t;
  freed_level: array [1..2] of allocated_t;
  freed_row: array [1..2] of index_t;
  freed: 0..2;
  level: level_t;
  index: position_t;
  raising: boolean;
  value: base_t;
  wide: wide_t;
  parent: wide_t;
  partner: wide_t;
  joined: wide_t;
  node: node_t;
  partner_row: index_t;
  from_left: boolean;
  has_partner: boolean;
  merged: boolean;
  stopped: boolean;
  middle: base_t;
  parent_index: position_t;
begin
  if table.root_count = 0 then
    return;
  end;
  emit_probe(key);
  descend(table, key, path);
  if table.leaf[path.leaf].base != key then
    return;
  end;

  freed := 0;
  level := LEVEL_L2;
  index := path.index[LEVEL_L2];
  raising := index = 0;
  widen(table.row[LEVEL_L2][path.row[LEVEL_L2]], wide);
  if wide.count >= 2 then
    value := wide.separator[1];
  else
    undefine value;
  end;
  stopped := false;

  while level >= LEVEL_L1 & !stopped do
    widen(table.row[level][path.row[level]], wide);
    wide_remove(wide, index);
    parent := parent_of(table, path, level - 1);
    parent_index := path.index[level - 1];

    if wide.count = 0 then
      freed := freed + 1;
      freed_level[freed] := level;
      freed_row[freed] := path.row[level];
      index := parent_index;
      raising := parent_index = 0;
      if parent.count >= 2 then
        value := parent.separator[1];
      else
        undefine value;
      end;
      level := level - 1;
    else
      has_partner := false;
      merged := false;
      if parent_index > 0 then
        partner_row := parent.pointer[parent_index - 1];
        from_left := true;
        has_partner := true;
      elsif parent_index + 1 < parent.count then
        partner_row := parent.pointer[1];
        from_left := false;
        has_partner := true;
      end;
      if has_partner then
        emit_read(table, level, partner_row);
        widen(table.row[level][partner_row], partner);
        if wide.count + partner.count <= NODE_CHILDREN then
          if from_left then
            if raising then
              middle := value;
            else
              middle := parent.separator[parent_index];
            end;
            wide_join(partner, middle, wide, joined);
            index := parent_index;
            raising := false;
            cover "merge into the left sibling" true;
          else
            wide_join(wide, parent.separator[1], partner, joined);
            index := 0;
            cover "merge into the right sibling" true;
          end;
          narrow(joined, node);
          emit_node(table, level, partner_row, node);
          freed := freed + 1;
          freed_level[freed] := level;
          freed_row[freed] := path.row[level];
          shape := SHAPE_MERGE;
          merged := true;
          level := level - 1;
        end;
      end;
      if !merged then
        narrow(wide, node);
        emit_node(table, level, path.row[level], node);
        if raising then
          plan_raise(table, path, level, value);
        end;
        stopped := true;
      end;
    end;
  end;

  if !stopped then
    emit_root(table, ROOT_REMOVE, index, key, 0);
  end;
  release_leaf(table, path.leaf);
  for i: 1..2 do
    if i <= freed then
      release(table, freed_level[i], freed_row[i]);
    end;
  end;
  after[key] := false;
end;

-- functional lookup on the table at rest

function stored(table: table_t; key: key_t): boolean;
var
  path: path_t;
begin
  if table.root_count = 0 then
    return false;
  end;
  descend(table, key, path);
  return table.leaf[path.leaf].used & table.leaf[path.leaf].base = key;
end;

-- pipeline

procedure finish_access();
begin
  undefine plan[current];
  current := current + 1;
  undefine slot_stage;
  if current = steps then
    busy := false;
    undefine waiting;
    undefine wait_cycles;
    undefine shape;
    undefine steps;
    undefine current;
    present := after;
    undefine after;
  else
    waiting := true;
    wait_cycles := 0;
  end;
end;

procedure engine_edge();
var
  step: step_t;
begin
  slot_stage := slot_stage + 1;
  step := plan[current];
  switch step.kind
  case ACC_PROBE:
    if slot_stage = EDGE_RESULT then
      finish_access();
    end;
  case ACC_ROOT:
    if slot_stage = EDGE_L1 then
      apply_root(memory, step);
      finish_access();
    end;
  case ACC_WRITE:
    if step.level = LEVEL_L1 & slot_stage = EDGE_L1 | step.level = LEVEL_L2 & slot_stage = EDGE_L2 then
      memory.row[step.level][step.row] := step.node;
      finish_access();
    elsif step.level = LEVEL_LEAF & slot_stage = EDGE_LEAF then
      memory.leaf[step.row] := step.leaf;
      finish_access();
    end;
  case ACC_READ:
    if step.level = LEVEL_L1 & slot_stage = EDGE_L1 | step.level = LEVEL_L2 & slot_stage = EDGE_L2 then
      assert memory.row[step.level][step.row] = step.node "engine read does not see the rows it planned on";
    elsif step.level = LEVEL_LEAF & slot_stage = EDGE_LEAF then
      assert memory.leaf[step.row] = step.leaf "engine read does not see the entry it planned on";
    end;
    if step.level = LEVEL_L1 & slot_stage = EDGE_L1ROW + 1 | step.level = LEVEL_L2 & slot_stage = EDGE_L2ROW + 1 then
      finish_access();
    elsif step.level = LEVEL_LEAF & slot_stage = EDGE_LEAFROW + 1 then
      finish_access();
    end;
  end;
end;

procedure read_row(level: level_t);
var
  row: node_t;
begin
  row := memory.row[level][lookup.pointer];
  assert !isundefined(row.count) "lookup reached a row never written";
  assert row.count != 0 "lookup reached a freed row";
  lookup.pointer := row.pointer[child_index(row, lookup.key)];
end;

procedure lookup_edge();
var
  hit: boolean;
begin
  lookup.stage := lookup.stage + 1;
  if lookup.stage = EDGE_L1 then
    lookup.empty := memory.root_count = 0;
    if !lookup.empty then
      lookup.pointer := memory.root_pointer[root_index(memory, lookup.key)];
      read_row(LEVEL_L1);
    end;
  elsif lookup.stage = EDGE_L2 & !lookup.empty then
    read_row(LEVEL_L2);
  elsif lookup.stage = EDGE_LEAF then
    if lookup.empty then
      hit := false;
    else
      assert !isundefined(memory.leaf[lookup.pointer].used) "lookup reached an entry never written";
      assert memory.leaf[lookup.pointer].used "lookup reached a freed entry";
      hit := memory.leaf[lookup.pointer].base = lookup.key;
    end;
    assert hit -> lookup.may_hit "lookup hit a range stored neither before nor after the update";
    assert !hit -> lookup.may_fault "lookup missed a range stored both before and after the update";
    undefine lookup;
    lookup.valid := false;
  end;
end;

ruleset request: 0..2; key: key_t do
  rule "clock"
    (request = 0 | ready) & (request = 2 -> !lookup.valid & busy) & (request != 2 -> key = 0)
  ==>
  var
    hold: boolean;
    take: boolean;
  begin
    hold := busy & waiting;
    take := hold & request = 0;

    if lookup.valid then
      lookup_edge();
    end;
    if busy & !waiting then
      engine_edge();
    end;

    if take then
      waiting := false;
      slot_stage := 0;
      undefine wait_cycles;
    elsif hold then
      wait_cycles := wait_cycles + 1;
    end;

    if request = 2 then
      lookup.valid := true;
      lookup.stage := 0;
      lookup.key := key;
      if key = 0 then
        lookup.may_hit := false;
        lookup.may_fault := true;
      elsif busy then
        lookup.may_hit := present[key] | after[key];
        lookup.may_fault := !present[key] | !after[key];
        cover "lookup enters between two accesses of a cascaded split" shape = SHAPE_CASCADE & current >= 2;
        cover "lookup enters between two accesses of a merge" shape = SHAPE_MERGE & current >= 2;
        cover "lookup enters between two accesses of a raise" shape = SHAPE_RAISE & current >= 2;
      else
        lookup.may_hit := present[key];
        lookup.may_fault := !present[key];
      end;
    end;

    ready := !hold;
  end;
end;

ruleset operation: 0..1; key: base_t do
  rule "update command"
    !busy
  ==>
  var
    table: table_t;
  begin
    table := memory;
    after := present;
    steps := 0;
    current := 0;
    shape := SHAPE_PLAIN;
    if operation = 0 then
      plan_insert(table, key);
    else
      plan_delete(table, key);
    end;
    memory.head_valid := table.head_valid;
    memory.head := table.head;
    memory.high_water := table.high_water;

    if steps = 0 then
      present := after;
      undefine after;
      undefine steps;
      undefine current;
      undefine shape;
    else
      busy := true;
      waiting := true;
      wait_cycles := 0;
    end;
  end;
end;

startstate
begin
  undefine memory;
  memory.root_count := 0;
  for level: LEVEL_L1..LEVEL_L2 do
    memory.head_valid[level] := false;
    memory.high_water[level] := 0;
  end;
  for k: base_t do
    present[k] := false;
  end;
  undefine after;
  undefine plan;
  undefine steps;
  undefine current;
  undefine shape;
  busy := false;
  undefine waiting;
  undefine wait_cycles;
  undefine slot_stage;
  ready := true;
  undefine lookup;
  lookup.valid := false;
end;

invariant "an access waits at most two cycles for its slot"
  busy & waiting -> wait_cycles <= 2;

invariant "the table at rest holds exactly the stored ranges"
  !busy -> forall k: base_t do stored(memory, k) = present[k] end;

liveness "every update completes"
  !busy;
