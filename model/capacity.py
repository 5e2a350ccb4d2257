import argparse
import random
import statistics
import sys

from sheema_model import DONE, FULL, LEAF, NODE_CHILDREN, Entry, Table

KEY_STEP = 0x100


class Session:
    def __init__(self, root_keys, check=False):
        self.table = Table(root_keys=root_keys, check=check)
        self.commands = []

    def insert(self, base):
        status = self.table.insert(Entry(base, base, base, base & 0xFFF, base & 0xF))
        self.commands.append(("insert", base, status))
        return status

    def delete(self, base):
        status = self.table.delete(base)
        self.commands.append(("delete", base, status))
        if status != DONE:
            raise RuntimeError(f"delete {base:#x} gave status {status}")
        return status

    def node(self, level, row):
        return self.table.memory[level][row]

    def bases(self, level, row):
        if level == LEAF:
            return [self.node(LEAF, row).base]
        result = []
        for pointer in self.node(level, row).pointers:
            result.extend(self.bases(level + 1, pointer))
        return result

    def keep_first(self, level, row):
        for base in reversed(self.bases(level, row)[1:]):
            self.delete(base)

    def fill_after_last(self, level, row, count, step):
        while self.node(level, row).count < count:
            last = self.bases(level, row)[-1]
            if self.insert(last + step) != DONE:
                raise RuntimeError(f"insert after {last:#x} refused")


def load_until_full(root_keys, bases):
    table = Table(root_keys=root_keys, check=False)
    for base in bases:
        status = table.insert(Entry(base, base))
        if status == FULL:
            break
        if status != DONE:
            raise RuntimeError(f"insert {base:#x} gave status {status}")
    table.check_invariants()
    return table.entries


def ascending(root_keys):
    return load_until_full(root_keys, (KEY_STEP * (i + 1) for i in range(4096)))


def descending(root_keys):
    return load_until_full(root_keys, (KEY_STEP * (4096 - i) for i in range(4096)))


def random_load(root_keys, seed):
    rng = random.Random(seed)
    return load_until_full(root_keys, rng.sample(range(1 << 32), 4096))


def guaranteed_bound(root_keys):
    root_children = root_keys + 1
    through_root = (root_children - 1) + NODE_CHILDREN + 2 * (NODE_CHILDREN - 1)
    through_l3_rows = 512 + NODE_CHILDREN - 1
    return min(through_root, through_l3_rows)


def worst_case_session(root_keys):
    # Build the root full of single-entry level-1 subtrees beside one full path, growing the leftmost subtree by
    # descending inserts and emptying its right neighbour while the leftmost still holds six children, so that the
    # left-first merge never fires.
    session = Session(root_keys)
    table = session.table
    cursor = 0xF0000000

    def insert_below():
        nonlocal cursor
        if session.insert(cursor) != DONE:
            raise RuntimeError(f"insert {cursor:#x} refused")
        cursor -= 0x10000

    insert_below()
    while table.root.count < table.root_children:
        count = table.root.count
        while table.root.count == count:
            insert_below()
        while session.node(1, table.root.pointers[0]).count < NODE_CHILDREN:
            insert_below()
        session.keep_first(1, table.root.pointers[1])

    # shape the leftmost level-1 node
    frontier = session.node(1, table.root.pointers[0])
    for l2 in frontier.pointers[:-1]:
        session.fill_after_last(2, l2, NODE_CHILDREN, 0x100)
    for l2 in reversed(frontier.pointers[1:]):
        session.keep_first(2, l2)

    first_l2 = session.node(2, frontier.pointers[0])
    for l3 in first_l2.pointers[:-1]:
        session.fill_after_last(3, l3, NODE_CHILDREN, 1)
    for l3 in reversed(first_l2.pointers[1:]):
        session.keep_first(3, l3)

    table.check_invariants()
    stored = table.entries
    target = session.bases(3, first_l2.pointers[0])[0] + 1
    status = session.insert(target)
    return session, stored, status


def refused_key(table):
    if table.root.count == 0:
        return None
    entries = table.ranges()
    upper = {entry.base: following.base for entry, following in zip(entries, entries[1:])}
    leaf_free = table.allocators[LEAF].available()
    root_full = table.root.count >= table.root_children
    for l1_row in table.root.pointers:
        l1 = table.memory[1][l1_row]
        for l2_row in l1.pointers:
            l2 = table.memory[2][l2_row]
            for l3_row in l2.pointers:
                l3 = table.memory[3][l3_row]
                refused = not leaf_free
                for level, node in ((3, l3), (2, l2), (1, l1)):
                    if refused or node.count < NODE_CHILDREN:
                        break
                    if not table.allocators[level].available():
                        refused = True
                else:
                    refused = refused or root_full
                if not refused:
                    continue
                for pointer in l3.pointers:
                    entry = table.memory[LEAF][pointer]
                    if entry.limit + 1 < upper.get(entry.base, 1 << 32):
                        return entry.limit + 1
    return None


def greedy_search(table, order):
    # Delete entries one at a time, keeping a deletion only while some insert is still refused.
    rng = random.Random(order)
    improved = True
    while improved:
        improved = False
        bases = [entry.base for entry in table.ranges()]
        if order == "descending":
            bases.reverse()
        else:
            rng.shuffle(bases)
        for base in bases:
            trial = table.clone()
            trial.delete(base)
            if refused_key(trial) is not None:
                table = trial
                improved = True
    table.check_invariants()
    key = refused_key(table)
    if table.clone().insert(Entry(key, key)) != FULL:
        raise RuntimeError("greedy search ended on a table that accepts its candidate insert")
    return table.entries


def loaded_table(root_keys, bases):
    table = Table(root_keys=root_keys, check=False)
    for base in bases:
        if table.insert(Entry(base, base)) == FULL:
            return table
    raise RuntimeError("load never refused")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root-keys", type=int, nargs="+", default=[31, 15])
    parser.add_argument("--seeds", type=int, default=8)
    args = parser.parse_args()

    rows = []
    for root_keys in args.root_keys:
        loads = [random_load(root_keys, seed) for seed in range(args.seeds)]
        session, stored, status = worst_case_session(root_keys)
        if status != FULL:
            print(f"worst-case construction at {root_keys} root keys was not refused", file=sys.stderr)
            return 1
        starts = [
            loaded_table(root_keys, (KEY_STEP * (i + 1) for i in range(4096))),
            loaded_table(root_keys, (KEY_STEP * (4096 - i) for i in range(4096))),
            loaded_table(root_keys, random.Random(0).sample(range(1 << 32), 4096)),
        ]
        searched = min(greedy_search(start, order) for start in starts for order in ("descending", "random"))
        rows.append(
            (
                root_keys,
                ascending(root_keys),
                descending(root_keys),
                min(loads),
                round(statistics.mean(loads)),
                guaranteed_bound(root_keys),
                stored,
                len(session.commands),
                searched,
            )
        )

    header = (
        "root keys",
        "ascending",
        "descending",
        "random min",
        "random mean",
        "guaranteed",
        "constructed",
        "its updates",
        "search min",
    )
    widths = [max(len(header[i]), *(len(str(row[i])) for row in rows)) for i in range(len(header))]
    print("  ".join(name.rjust(width) for name, width in zip(header, widths)))
    for row in rows:
        print("  ".join(str(value).rjust(width) for value, width in zip(row, widths)))
    print(f"random loads over {args.seeds} seeds; greedy search from the ascending, descending and one random load")
    return 0


if __name__ == "__main__":
    sys.exit(main())
