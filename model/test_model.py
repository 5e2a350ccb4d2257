import random

import pytest

from capacity import ascending, guaranteed_bound, worst_case_session
from sheema_model import (
    BAD_OPCODE,
    BAD_RANGE,
    DONE,
    FULL,
    NOT_FOUND,
    OP_CLEAR,
    OP_DELETE,
    OP_INSERT,
    OP_MODIFY,
    OVERLAP,
    ROOT_REMOVE,
    ROOT_SET_SEP,
    Entry,
    Link,
    Node,
    Table,
    TableError,
    encode_command,
    translate,
)

FAULT = (1, 0, 0, 0)


class Reference:
    def __init__(self):
        self.ranges = {}

    def overlaps(self, entry):
        return any(not (entry.limit < other.base or entry.base > other.limit) for other in self.ranges.values())

    def lookup(self, address):
        key = address >> 16
        for entry in self.ranges.values():
            if entry.base <= key <= entry.limit:
                return (0, entry.node, translate(entry, key, address & 0xFFFF), entry.perm)
        return FAULT


def random_entry(rng, span, size):
    base = rng.randrange(span)
    return Entry(base, base + rng.randrange(size), rng.getrandbits(32), rng.getrandbits(12), rng.getrandbits(4))


def probe_keys(table, rng, count):
    keys = set()
    for entry in table.ranges():
        keys.update((entry.base - 1, entry.base, entry.limit, entry.limit + 1))
    keys = sorted(key & 0xFFFFFFFF for key in keys)
    return rng.sample(keys, min(count, len(keys))) + [0, 0xFFFFFFFF]


def run_random(table, reference, rng, commands, span, size, lookups=3):
    for _ in range(commands):
        choice = rng.random()
        if choice < 0.5 or not reference.ranges:
            entry = random_entry(rng, span, size)
            status = table.insert(entry)
            if reference.overlaps(entry):
                assert status == OVERLAP
            else:
                assert status in (DONE, FULL)
                if status == DONE:
                    reference.ranges[entry.base] = entry
        elif choice < 0.9:
            base = rng.choice(list(reference.ranges)) if rng.random() < 0.9 else rng.randrange(span)
            assert table.delete(base) == (DONE if base in reference.ranges else NOT_FOUND)
            reference.ranges.pop(base, None)
        elif choice < 0.995:
            base = rng.choice(list(reference.ranges))
            old = reference.ranges[base]
            new = Entry(base, 0, rng.getrandbits(32), rng.getrandbits(12), rng.getrandbits(4))
            assert table.modify(new) == DONE
            reference.ranges[base] = Entry(base, old.limit, new.remote_base, new.node, new.perm)
        else:
            assert table.clear() == DONE
            reference.ranges.clear()
        for _ in range(lookups):
            address = (rng.randrange(span + size) << 16) | rng.getrandbits(16)
            assert table.lookup(address) == reference.lookup(address)


@pytest.mark.parametrize("seed", range(6))
def test_random_sequences_keep_invariants(seed):
    rng = random.Random(seed)
    table = Table()
    run_random(table, Reference(), rng, 1500, span=400 + 200 * seed, size=3)


def test_large_churn_merges_at_every_level():
    rng = random.Random(7)
    table = Table(check=False)
    reference = Reference()
    partner_reads = {"l1": 0, "l2": 0, "l3": 0}
    removes = 0
    for phase in range(4):
        target = 1900 if phase % 2 == 0 else 150
        while len(reference.ranges) != target:
            if len(reference.ranges) < target:
                entry = random_entry(rng, 1 << 24, 1)
                if not reference.overlaps(entry) and table.insert(entry) == DONE:
                    reference.ranges[entry.base] = entry
            else:
                base = rng.choice(list(reference.ranges))
                assert table.delete(base) == DONE
                del reference.ranges[base]
                for access in table.accesses:
                    if access.kind == "read":
                        partner_reads[access.level] += 1
                    if access.kind == "root" and access.value[0] == ROOT_REMOVE:
                        removes += 1
            if rng.random() < 0.02:
                table.check_invariants()
        table.check_invariants()
        for key in probe_keys(table, rng, 300):
            assert table.lookup(key << 16) == reference.lookup(key << 16)
    assert all(count > 0 for count in partner_reads.values())
    assert removes > 0


def test_every_state_between_accesses_answers_before_or_after():
    rng = random.Random(11)
    table = Table(check=False)
    reference = Reference()
    for step in range(700):
        before = table.clone()
        if step < 450 or rng.random() < 0.4:
            entry = random_entry(rng, 1 << 16, 4)
            expected_change = not reference.overlaps(entry)
            status = table.insert(entry)
            if status == DONE:
                reference.ranges[entry.base] = entry
        elif reference.ranges:
            base = rng.choice(list(reference.ranges))
            status = table.delete(base)
            del reference.ranges[base]
            expected_change = True
        if not expected_change:
            continue
        keys = probe_keys(before, rng, 24) + probe_keys(table, rng, 24)
        answers = {key: (before.lookup(key << 16), table.lookup(key << 16)) for key in keys}
        replay = before.clone()
        for access in table.accesses:
            replay.apply(access)
            for key, allowed in answers.items():
                assert replay.lookup(key << 16) in allowed, (step, access, hex(key))
    table.check_invariants()


def test_insert_cascade_write_order():
    table = Table()
    for index in range(216):
        assert table.insert(Entry(0x10 * index, 0x10 * index)) == DONE
    assert table.insert(Entry(0x51, 0x51)) == DONE
    order = [(access.kind, access.level) for access in table.accesses]
    assert order == [
        ("probe", "root"),
        ("write", "leaf"),
        ("write", "l3"),
        ("write", "l2"),
        ("write", "l1"),
        ("root", "root"),
        ("write", "l1"),
        ("write", "l2"),
        ("write", "l3"),
    ]


def test_append_at_right_end_splits_six_and_one():
    table = Table()
    for index in range(7):
        table.insert(Entry(0x10 * index, 0x10 * index))
    l2 = table.memory[2][table.memory[1][table.root.pointers[0]].pointers[0]]
    counts = [table.memory[3][row].count for row in l2.pointers]
    assert counts == [6, 1]
    assert [access.kind for access in table.accesses] == ["probe", "write", "write", "write"]


def test_freed_rows_are_reused_last_in_first_out():
    table = Table()
    for index in range(12):
        table.insert(Entry(0x10 * index, 0x10 * index))
    table.delete(0x60)
    table.delete(0x50)
    freed = [access.row for access in table.accesses if access.kind == "write" and access.level == "leaf"]
    assert isinstance(table.memory[4][freed[0]], Link)
    table.insert(Entry(0x55, 0x55))
    assert table.accesses[1] == ("read", "leaf", freed[0], None)
    assert table.accesses[2].row == freed[0]


def test_r2_keys_below_bases_fault():
    table = Table()
    table.insert(Entry(0x1000, 0x1FFF, 0x7000, 0x12, 0x3))
    assert table.lookup(0x0800 << 16) == FAULT
    assert table.lookup(0x0FFF << 16 | 0xFFFF) == FAULT
    assert table.lookup(0x1000 << 16) == (0, 0x12, 0x7000 << 16, 0x3)
    assert table.insert(Entry(0x0800, 0x1000)) == OVERLAP
    assert table.insert(Entry(0x0100, 0x01FF)) == DONE
    assert table.insert(Entry(0x0080, 0x00FF)) == DONE
    assert table.insert(Entry(0x0200, 0x0FFF)) == DONE
    assert table.lookup(0x0050 << 16) == FAULT


def test_r2_insert_below_lowest_checks_the_leaf_it_reaches():
    table = Table()
    for base in (0x100, 0x200, 0x300):
        table.insert(Entry(base, base + 0xF))
    assert table.insert(Entry(0x80, 0x100)) == OVERLAP
    assert table.insert(Entry(0x80, 0xFF)) == DONE


def test_r3_separator_raise():
    table = Table()
    for base in (0x10, 0x20, 0x40, 0x50, 0x60, 0x70, 0x30, 0x14, 0x18):
        assert table.insert(Entry(base, base + 3)) == DONE
    l1 = table.memory[1][table.root.pointers[0]]
    assert table.memory[2][l1.pointers[0]].separators == [0x40]
    assert table.delete(0x40) == DONE
    assert [(access.kind, access.level) for access in table.accesses[1:]] == [
        ("read", "l3"),
        ("write", "l3"),
        ("write", "l2"),
        ("write", "leaf"),
    ]
    assert table.memory[2][l1.pointers[0]].separators == [0x50]
    assert table.insert(Entry(0x38, 0x48, 0x900, 0x7, 0x1)) == DONE
    assert table.lookup(0x44 << 16) == (0, 0x7, 0x90C << 16, 0x1)


def test_r3_raise_reaches_the_root():
    table = Table()
    for index in range(260):
        table.insert(Entry(0x1000 * (index + 1), 0x1000 * (index + 1) + 0x7FF))
    first_of_second = 0x1000 * 217
    assert table.root.separators[0] == first_of_second
    assert table.delete(first_of_second) == DONE
    assert ("root", "root", None, (ROOT_SET_SEP, 0, 0x1000 * 218, 0)) in table.accesses
    assert table.insert(Entry(first_of_second - 0x400, first_of_second + 0x3FF)) == DONE


def test_r4_ascending_load_fills_every_entry_and_refuses_cleanly():
    assert ascending(31) == 3072
    table = Table(check=False)
    for index in range(3072):
        assert table.insert(Entry(0x100 * (index + 1), 0x100 * (index + 1))) == DONE
    table.check_invariants()
    memory = {level: list(rows) for level, rows in table.memory.items()}
    root = table.root.copy()
    assert table.insert(Entry(0x100 * 3073, 0x100 * 3073)) == FULL
    assert [access.kind for access in table.accesses] == ["probe"]
    assert table.memory == memory and table.root == root and table.entries == 3072
    assert table.lookup((0x100 * 3073) << 16) == FAULT


@pytest.mark.parametrize("root_keys", [31, 15])
def test_r4_guaranteed_capacity_is_reached(root_keys):
    session, stored, status = worst_case_session(root_keys)
    assert status == FULL
    assert stored == guaranteed_bound(root_keys) == root_keys + 16
    assert session.table.root.count == root_keys + 1


def test_bad_range_and_duplicate_base():
    table = Table()
    assert table.insert(Entry(0x100, 0x50)) == BAD_RANGE
    assert table.root.count == 0 and table.accesses == []
    assert table.insert(Entry(0x100, 0x200)) == DONE
    assert table.insert(Entry(0x100, 0x100)) == OVERLAP
    assert table.insert(Entry(0x100, 0x50)) == BAD_RANGE
    assert table.insert(Entry(0x201, 0x201)) == DONE


def test_merge_tries_left_sibling_first():
    table = Table()
    for index in range(18):
        table.insert(Entry(0x10 * index, 0x10 * index))
    l2 = table.memory[2][table.memory[1][table.root.pointers[0]].pointers[0]]
    assert [table.memory[3][row].count for row in l2.pointers] == [6, 6, 6]
    for base in (0x60, 0x70, 0x80):
        table.delete(base)
    left_row, middle_row, _ = l2.pointers
    assert table.accesses[1] == ("read", "l3", left_row, None)
    for base in (0xC0, 0xD0, 0xE0):
        table.delete(base)
    assert table.accesses[1] == ("read", "l3", middle_row, None)
    assert table.accesses[2].row == middle_row


def test_merge_choice_decides_full():
    session, _, status = worst_case_session(31)
    assert status == FULL
    other = Table(merge_first="right", check=False)
    for kind, base, expected in session.commands[:-1]:
        if kind == "insert":
            assert other.insert(Entry(base, base, base, base & 0xFFF, base & 0xF)) == expected
        else:
            assert other.delete(base) == expected
    other.check_invariants()
    assert other.root.count < 32
    last = session.commands[-1][1]
    assert other.insert(Entry(last, last)) == DONE


@pytest.mark.parametrize(
    "remote_base, base, key, granule",
    [
        (0xFFFFFFF0, 0x100, 0x120, 0x00000010),
        (0xFFFFFFFF, 0x0, 0x1, 0x00000000),
        (0x00000010, 0xFFFFFF00, 0xFFFFFFFF, 0x0000010F),
        (0x80000000, 0x7FFFFFFF, 0xFFFFFFFF, 0x00000000),
    ],
)
def test_translation_wraps_at_two_to_the_32(remote_base, base, key, granule):
    table = Table()
    table.insert(Entry(base, 0xFFFFFFFF, remote_base, 0xABC, 0x9))
    assert table.lookup(key << 16 | 0xC0DE) == (0, 0xABC, granule << 16 | 0xC0DE, 0x9)


def test_command_beats():
    table = Table()
    entry = Entry(0x1234, 0x2345, 0x55AA55AA, 0x3C3, 0x6)
    assert table.command(encode_command(OP_INSERT, entry, tag=0xFED)) == DONE
    assert table.lookup(0x1300 << 16 | 0x77) == (0, 0x3C3, (0x55AA55AA + 0xCC) << 16 | 0x77, 0x6)
    for opcode in [0x0] + list(range(0x5, 0x10)):
        assert table.command(encode_command(opcode, entry)) == BAD_OPCODE
        assert table.accesses == []
    modify = Entry(0x1234, 0x0001, 0x0, 0x001, 0x1)
    assert table.command(encode_command(OP_MODIFY, modify)) == DONE
    assert table.lookup(0x2345 << 16) == (0, 0x001, 0x1111 << 16, 0x1)
    assert table.command(encode_command(OP_DELETE, Entry(0x1234, 0x0, 0xFFFFFFFF, 0xFFF, 0xF))) == DONE
    assert table.command(encode_command(OP_DELETE, Entry(0x1234, 0x2345))) == NOT_FOUND
    assert table.command(encode_command(OP_INSERT, entry)) == DONE
    assert table.command(encode_command(OP_CLEAR, entry)) == DONE
    assert table.lookup(0x1234 << 16) == FAULT
    assert table.entries == 0 and table.root.count == 0


def test_invariant_check_fails_on_a_bad_table():
    table = Table()
    for index in range(20):
        table.insert(Entry(0x10 * index, 0x10 * index))
    l1 = table.memory[1][table.root.pointers[0]]
    l2_row = l1.pointers[0]
    broken = table.memory[2][l2_row].copy()
    broken.separators[0] += 1
    table.memory[2][l2_row] = broken
    with pytest.raises(TableError, match="separator 0"):
        table.check_invariants()

    table.memory[2][l2_row] = Node([], [])
    with pytest.raises(TableError, match="0 children"):
        table.check_invariants()
