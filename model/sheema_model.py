from bisect import bisect_right
from dataclasses import dataclass, field
from typing import NamedTuple, Optional

KEY_MASK = 0xFFFFFFFF
OFFSET_BITS = 16

DONE = 0
OVERLAP = 1
NOT_FOUND = 2
FULL = 3
BAD_OPCODE = 4
BAD_RANGE = 5

OP_INSERT = 0x1
OP_DELETE = 0x2
OP_MODIFY = 0x3
OP_CLEAR = 0x4

ROOT_INIT = 0
ROOT_INSERT = 1
ROOT_REMOVE = 2
ROOT_SET_SEP = 3
ROOT_CLEAR = 4

NODE_CHILDREN = 6
ROOT_KEYS_DEFAULT = 31

LEAF = 4
LEVEL_NAMES = {0: "root", 1: "l1", 2: "l2", 3: "l3", LEAF: "leaf"}
LEVEL_INDEX = {name: level for level, name in LEVEL_NAMES.items()}
LEVEL_ROWS = {1: 64, 2: 256, 3: 512, LEAF: 3072}


class TableError(AssertionError):
    pass


@dataclass(frozen=True)
class Entry:
    base: int
    limit: int
    remote_base: int = 0
    node: int = 0
    perm: int = 0


@dataclass
class Node:
    separators: list = field(default_factory=list)
    pointers: list = field(default_factory=list)

    @property
    def count(self):
        return len(self.pointers)

    def copy(self):
        return Node(list(self.separators), list(self.pointers))


@dataclass(frozen=True)
class Link:
    next_row: Optional[int]


class Access(NamedTuple):
    kind: str
    level: str
    row: Optional[int]
    value: object


class Step(NamedTuple):
    level: int
    row: int
    node: Node
    index: int


def encode_node(node):
    word = 0
    for i, separator in enumerate(node.separators):
        word |= (separator & KEY_MASK) << (32 * i)
    for j, pointer in enumerate(node.pointers):
        word |= (pointer & 0xFFF) << (160 + 12 * j)
    word |= node.count << 232
    return word


def encode_entry(entry):
    word = entry.base & KEY_MASK
    word |= (entry.limit & KEY_MASK) << 32
    word |= (entry.remote_base & KEY_MASK) << 64
    word |= (entry.node & 0xFFF) << 96
    word |= (entry.perm & 0xF) << 108
    return word


def encode_link(link):
    if link.next_row is None:
        return 0
    return (link.next_row & 0xFFF) | (1 << 12)


def decode_node(word):
    count = (word >> 232) & 0x7
    if count == 0:
        return Link((word & 0xFFF) if word >> 12 & 1 else None)
    separators = [(word >> (32 * i)) & KEY_MASK for i in range(count - 1)]
    pointers = [(word >> (160 + 12 * j)) & 0xFFF for j in range(count)]
    return Node(separators, pointers)


def decode_entry(word):
    return Entry(
        base=word & KEY_MASK,
        limit=(word >> 32) & KEY_MASK,
        remote_base=(word >> 64) & KEY_MASK,
        node=(word >> 96) & 0xFFF,
        perm=(word >> 108) & 0xF,
    )


def encode_command(opcode, entry=None, tag=0):
    word = encode_entry(entry) if entry is not None else 0
    word |= (opcode & 0xF) << 112
    word |= (tag & 0xFFF) << 116
    return word


def decode_command(beat):
    entry = decode_entry(beat)
    opcode = (beat >> 112) & 0xF
    tag = (beat >> 116) & 0xFFF
    return opcode, entry, tag


def translate(entry, key, offset):
    granule = (entry.remote_base + key - entry.base) & KEY_MASK
    return (granule << OFFSET_BITS) | offset


class Allocator:
    def __init__(self, rows):
        self.rows = rows
        self.head = None
        self.high_water = 0

    def available(self):
        return self.head is not None or self.high_water < self.rows


class Table:
    def __init__(self, root_keys=ROOT_KEYS_DEFAULT, merge_first="left", check=True):
        self.root_keys = root_keys
        self.root_children = root_keys + 1
        self.merge_first = merge_first
        self.check = check
        self.memory = {level: [None] * rows for level, rows in LEVEL_ROWS.items()}
        self.allocators = {level: Allocator(rows) for level, rows in LEVEL_ROWS.items()}
        self.root = Node()
        self.entries = 0
        self.accesses = []

    # accesses

    def _read(self, level, row):
        self.accesses.append(Access("read", LEVEL_NAMES[level], row, None))
        return self.memory[level][row]

    def _write(self, level, row, value):
        if isinstance(value, Node):
            word = encode_node(value)
            value = value.copy()
        elif isinstance(value, Entry):
            word = encode_entry(value)
        else:
            word = encode_link(value)
        self.accesses.append(Access("write", LEVEL_NAMES[level], row, word))
        self.memory[level][row] = value

    def _root_op(self, op, position=0, key=0, pointer=0):
        self.accesses.append(Access("root", "root", None, (op, position, key, pointer)))
        self._apply_root(op, position, key, pointer)

    def apply(self, access):
        if access.kind == "root":
            self._apply_root(*access.value)
        elif access.kind == "write":
            level = LEVEL_INDEX[access.level]
            decode = decode_entry if level == LEAF else decode_node
            self.memory[level][access.row] = decode(access.value)

    def _apply_root(self, op, position, key, pointer):
        root = self.root
        if op == ROOT_INIT:
            root.separators = []
            root.pointers = [pointer]
        elif op == ROOT_INSERT:
            root.pointers.insert(position, pointer)
            root.separators.insert(position - 1, key)
        elif op == ROOT_REMOVE:
            del root.pointers[position]
            if root.separators:
                del root.separators[max(position - 1, 0)]
        elif op == ROOT_SET_SEP:
            root.separators[position] = key
        elif op == ROOT_CLEAR:
            root.separators = []
            root.pointers = []

    # allocation

    def _allocate(self, level):
        allocator = self.allocators[level]
        if allocator.head is not None:
            row = allocator.head
            link = self._read(level, row)
            if not isinstance(link, Link):
                raise TableError(f"free-list head {LEVEL_NAMES[level]} {row} holds no link")
            allocator.head = link.next_row
            return row
        row = allocator.high_water
        allocator.high_water += 1
        return row

    def _free(self, level, row):
        allocator = self.allocators[level]
        self._write(level, row, Link(allocator.head))
        allocator.head = row

    # descent

    def _node(self, level, row, who):
        node = self.memory[level][row]
        if not isinstance(node, Node):
            raise TableError(f"{who} reached {LEVEL_NAMES[level]} row {row} holding {node!r}")
        return node

    def _descend(self, key, who):
        path = []
        index = bisect_right(self.root.separators, key)
        pointer = self.root.pointers[index]
        path.append(Step(0, 0, self.root.copy(), index))
        for level in (1, 2, 3):
            node = self._node(level, pointer, who)
            index = bisect_right(node.separators, key)
            path.append(Step(level, pointer, node.copy(), index))
            pointer = node.pointers[index]
        entry = self.memory[LEAF][pointer]
        if not isinstance(entry, Entry):
            raise TableError(f"{who} reached leaf {pointer} holding {entry!r}")
        return path, pointer, entry

    def _probe(self, key):
        self.accesses.append(Access("probe", "root", None, key))
        return self._descend(key, "probe")

    def lookup(self, address):
        key = (address >> OFFSET_BITS) & KEY_MASK
        offset = address & 0xFFFF
        if self.root.count == 0:
            return (1, 0, 0, 0)
        _, _, entry = self._descend(key, "lookup")
        if entry.base <= key <= entry.limit:
            return (0, entry.node, translate(entry, key, offset), entry.perm)
        return (1, 0, 0, 0)

    # commands

    def command(self, beat):
        opcode, entry, _ = decode_command(beat)
        if opcode == OP_INSERT:
            return self.insert(entry)
        if opcode == OP_DELETE:
            return self.delete(entry.base)
        if opcode == OP_MODIFY:
            return self.modify(entry)
        if opcode == OP_CLEAR:
            return self.clear()
        self.accesses = []
        return BAD_OPCODE

    def insert(self, entry):
        self.accesses = []
        if entry.limit < entry.base:
            return BAD_RANGE
        if self.root.count == 0:
            status = self._insert_empty(entry)
        else:
            status = self._insert(entry)
        self._after()
        return status

    def _insert_empty(self, entry):
        leaf = self._allocate(LEAF)
        rows = {level: self._allocate(level) for level in (3, 2, 1)}
        self._write(LEAF, leaf, entry)
        self._write(3, rows[3], Node([], [leaf]))
        self._write(2, rows[2], Node([], [rows[3]]))
        self._write(1, rows[1], Node([], [rows[2]]))
        self._root_op(ROOT_INIT, pointer=rows[1])
        self.entries += 1
        return DONE

    def _insert(self, entry):
        base = entry.base
        path, _, found = self._probe(base)
        has_predecessor = found.base <= base
        if not has_predecessor and any(step.index != 0 for step in path):
            raise TableError(f"leaf above key {base:#x} off the leftmost path")

        # Below the lowest base the leaf that the probe reached is itself the next range, not separator 0.
        next_base = None if has_predecessor else found.base
        for step in reversed(path if has_predecessor else []):
            if step.index < step.node.count - 1:
                next_base = step.node.separators[step.index]
                break
        if has_predecessor and found.limit >= base:
            return OVERLAP
        if next_base is not None and entry.limit >= next_base:
            return OVERLAP

        if not self.allocators[LEAF].available():
            return FULL
        splitting = []
        for step in reversed(path[1:]):
            if step.node.count < NODE_CHILDREN:
                break
            if not self.allocators[step.level].available():
                return FULL
            splitting.append(step.level)
        else:
            if self.root.count >= self.root_children:
                return FULL

        leaf = self._allocate(LEAF)
        new_rows = {level: self._allocate(level) for level in splitting}

        siblings = []
        rewrites = []
        parent_write = None
        child = leaf
        separator = base
        position = path[3].index + 1 if has_predecessor else 0
        for depth in (3, 2, 1):
            step = path[depth]
            node = step.node.copy()
            if position == 0:
                node.pointers.insert(0, child)
                node.separators.insert(0, found.base)
            else:
                node.pointers.insert(position, child)
                node.separators.insert(position - 1, separator)
            if node.count <= NODE_CHILDREN:
                parent_write = (depth, step.row, node)
                break
            rightmost = all(up.index == up.node.count - 1 for up in path[:depth])
            if position == NODE_CHILDREN and rightmost:
                right = Node([], [child])
                up_separator = separator
            else:
                left = Node(node.separators[:2], node.pointers[:3])
                right = Node(node.separators[3:], node.pointers[3:])
                up_separator = node.separators[2]
                rewrites.append((depth, step.row, left))
            siblings.append((depth, new_rows[depth], right))
            child = new_rows[depth]
            separator = up_separator
            position = path[depth - 1].index + 1

        self._write(LEAF, leaf, entry)
        for depth, row, node in siblings:
            self._write(depth, row, node)
        if parent_write is not None:
            self._write(*parent_write)
        else:
            self._root_op(ROOT_INSERT, position=position, key=separator, pointer=child)
        for depth, row, node in reversed(rewrites):
            self._write(depth, row, node)
        self.entries += 1
        return DONE

    def delete(self, base):
        self.accesses = []
        if self.root.count == 0:
            return NOT_FOUND
        path, leaf, found = self._probe(base)
        if found.base != base:
            return NOT_FOUND

        freed = [(LEAF, leaf)]
        root_separator = None
        level = 3
        index = path[3].index
        raise_pending = index == 0
        raise_value = path[3].node.separators[0] if path[3].node.separators else None
        while level > 0:
            step = path[level]
            parent = path[level - 1]
            node = step.node.copy()
            del node.pointers[index]
            if node.separators:
                del node.separators[max(index - 1, 0)]
            parent_index = parent.index

            if node.count == 0:
                freed.append((level, step.row))
                index = parent_index
                raise_pending = parent_index == 0
                raise_value = parent.node.separators[0] if parent.node.separators else None
                level -= 1
                continue

            partner = self._merge_partner(parent)
            if partner is not None:
                side, partner_row = partner
                other = self._read(level, partner_row)
                if not isinstance(other, Node):
                    raise TableError(f"merge partner {LEVEL_NAMES[level]} {partner_row} holds {other!r}")
                if node.count + other.count <= NODE_CHILDREN:
                    if side == "left":
                        middle = raise_value if raise_pending else parent.node.separators[parent_index - 1]
                        merged = Node(other.separators + [middle] + node.separators, other.pointers + node.pointers)
                        raise_pending = False
                        index = parent_index
                        self._write(level, partner_row, merged)
                        freed.append((level, step.row))
                    elif parent_index == 0:
                        middle = parent.node.separators[0]
                        merged = Node(node.separators + [middle] + other.separators, node.pointers + other.pointers)
                        index = 0
                        self._write(level, partner_row, merged)
                        freed.append((level, step.row))
                    else:
                        # Only the right-first comparison model gets here. The combined row stays in the node's
                        # own row and the right sibling is unlinked, so the parent keeps its left separator.
                        middle = parent.node.separators[parent_index]
                        merged = Node(node.separators + [middle] + other.separators, node.pointers + other.pointers)
                        index = parent_index + 1
                        self._write(level, step.row, merged)
                        freed.append((level, partner_row))
                        if raise_pending and level == 1:
                            root_separator = (parent_index - 1, raise_value)
                        elif raise_pending:
                            parent.node.separators[parent_index - 1] = raise_value
                        raise_pending = False
                    level -= 1
                    continue

            self._write(level, step.row, node)
            if raise_pending:
                self._raise(path[:level], raise_value)
            break
        else:
            self._root_op(ROOT_REMOVE, position=index)
            if root_separator is not None:
                self._root_op(ROOT_SET_SEP, position=root_separator[0], key=root_separator[1])

        for freed_level, row in freed:
            self._free(freed_level, row)
        self.entries -= 1
        self._after()
        return DONE

    def _merge_partner(self, parent):
        left = ("left", parent.node.pointers[parent.index - 1]) if parent.index > 0 else None
        right = None
        if parent.index < parent.node.count - 1:
            right = ("right", parent.node.pointers[parent.index + 1])
        if self.merge_first == "right":
            return right or left
        return left or right

    def _raise(self, ancestors, value):
        for step in reversed(ancestors):
            if step.index == 0:
                continue
            if step.level == 0:
                self._root_op(ROOT_SET_SEP, position=step.index - 1, key=value)
            else:
                node = step.node.copy()
                node.separators[step.index - 1] = value
                self._write(step.level, step.row, node)
            return

    def modify(self, entry):
        self.accesses = []
        if self.root.count == 0:
            return NOT_FOUND
        _, leaf, found = self._probe(entry.base)
        if found.base != entry.base:
            return NOT_FOUND
        updated = Entry(found.base, found.limit, entry.remote_base, entry.node, entry.perm)
        self._write(LEAF, leaf, updated)
        self._after()
        return DONE

    def clear(self):
        self.accesses = []
        self._root_op(ROOT_CLEAR)
        for allocator in self.allocators.values():
            allocator.head = None
            allocator.high_water = 0
        self.entries = 0
        self._after()
        return DONE

    def clone(self):
        other = Table(self.root_keys, self.merge_first, self.check)
        other.memory = {level: list(rows) for level, rows in self.memory.items()}
        for level, allocator in self.allocators.items():
            other.allocators[level].head = allocator.head
            other.allocators[level].high_water = allocator.high_water
        other.root = self.root.copy()
        other.entries = self.entries
        return other

    # inspection

    def ranges(self):
        if self.root.count == 0:
            return []
        result = []
        for l1 in self.root.pointers:
            for l2 in self.memory[1][l1].pointers:
                for l3 in self.memory[2][l2].pointers:
                    for leaf in self.memory[3][l3].pointers:
                        result.append(self.memory[LEAF][leaf])
        return result

    # invariants

    def _after(self):
        if self.check:
            self.check_invariants()

    def check_invariants(self):
        linked = {level: set() for level in LEVEL_ROWS}
        root = self.root
        if not 0 <= root.count <= self.root_children:
            raise TableError(f"root count {root.count}")
        if root.count and len(root.separators) != root.count - 1:
            raise TableError("root separator count")
        if root.count == 0 and root.separators:
            raise TableError("empty root keeps separators")
        bases = []

        def walk(level, row):
            if row in linked[level]:
                raise TableError(f"{LEVEL_NAMES[level]} row {row} linked twice")
            linked[level].add(row)
            item = self.memory[level][row]
            if level == LEAF:
                if not isinstance(item, Entry):
                    raise TableError(f"leaf {row} holds {item!r}")
                bases.append(item)
                return item.base
            if not isinstance(item, Node):
                raise TableError(f"{LEVEL_NAMES[level]} row {row} holds {item!r}")
            return check_node(item, level + 1, LEVEL_NAMES[level], row)

        def check_node(node, child_level, name, row):
            if not 1 <= node.count <= (NODE_CHILDREN if child_level > 1 else self.root_children):
                raise TableError(f"{name} row {row} has {node.count} children")
            if len(node.separators) != node.count - 1:
                raise TableError(f"{name} row {row} separator count")
            firsts = [walk(child_level, pointer) for pointer in node.pointers]
            for i, separator in enumerate(node.separators):
                if separator != firsts[i + 1]:
                    raise TableError(
                        f"{name} row {row} separator {i} is {separator:#x}, first base to its right {firsts[i + 1]:#x}"
                    )
            return firsts[0]

        if root.count:
            check_node(root, 1, "root", 0)

        for previous, current in zip(bases, bases[1:]):
            if not previous.base <= previous.limit < current.base:
                raise TableError(f"ranges out of order at {previous.base:#x} and {current.base:#x}")
        for entry in bases:
            if entry.limit < entry.base:
                raise TableError(f"range {entry.base:#x} has limit below base")
        if len(bases) != self.entries:
            raise TableError(f"entry count {self.entries}, {len(bases)} linked")

        for level, allocator in self.allocators.items():
            free = set()
            row = allocator.head
            while row is not None:
                if row in free:
                    raise TableError(f"{LEVEL_NAMES[level]} free list loops at {row}")
                if row >= allocator.high_water:
                    raise TableError(f"{LEVEL_NAMES[level]} free row {row} above high water")
                free.add(row)
                link = self.memory[level][row]
                if not isinstance(link, Link):
                    raise TableError(f"{LEVEL_NAMES[level]} free row {row} holds {link!r}")
                row = link.next_row
            both = free & linked[level]
            if both:
                raise TableError(f"{LEVEL_NAMES[level]} rows both free and linked: {sorted(both)}")
            if any(row >= allocator.high_water for row in linked[level]):
                raise TableError(f"{LEVEL_NAMES[level]} linked row above high water")
            if len(free) + len(linked[level]) != allocator.high_water:
                raise TableError(f"{LEVEL_NAMES[level]} rows lost below high water")
