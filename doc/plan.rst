========================
Sheema-RST specification
========================

Sheema-RST is the range-based segment translator of one 400G fabric port. It takes a 48-bit fabric
address and returns a remote node and a remote address. The upper 32 bits of the address are the key
(a 64 KB granule) and the lower 16 bits are the offset. The key is searched in a table of up to 3,072
non-overlapping ranges, held as a pipelined B+-tree in 19 SRAM macros, at one lookup per cycle of the
1.1 GHz core clock. Two instances sit on the die. The block is built on ASAP7 with M8, M9, V7 and V8
removed, and signals and power share M1 to M7. Its ports and registers, and the outcome of requests that
meet, are given in the Sheema-RST interface specification.

Translation
===========

A range holds a base, an inclusive limit, a remote base, a remote node and four permission bits. A key
hits the range when base <= key <= limit, and the response then carries the remote node, the permission
bits and the remote address ``{remote_base + (key - base) mod 2^32, offset}``. A key that no range covers
returns a fault with node, address and permissions at zero. The permission bits are returned as stored.

A range whose four permission bits are all zero is a guard range. From release 1.1 a lookup whose key
falls in a guard range returns a fault, with node, address and permissions at zero, exactly as a key
that no range covers, and is counted in FAULTS. Updates treat a guard range as any other range, so
overlap, splits, merges, modify and delete are unchanged, and a guard range counts in ENTRIES. Release
1.0 lacks the guard range: there such a lookup hits and returns the remote node and address with
permission zero.

One lookup per cycle at 909 ps gives 1.1 G lookups/s. A 400G port carrying 64-byte requests needs
400 Gb/s / 512 b = 0.78 G lookups/s, which leaves a margin of 41%.

Table
=====

The table is a B+-tree of fixed height with four levels of internal nodes above the leaf entries. The
root is held in flip-flops and has up to 31 separator keys and 32 child pointers (``ROOT_KEYS`` = 31 in
the package). Levels 1, 2 and 3 hold nodes of up to five separators and six children, one node to a
256-bit SRAM row. A level-3 child pointer names one leaf entry, and each leaf entry is one range.

Child i of a node covers the keys from separator i-1 up to, but not including, separator i. A node
with c children holds c-1 valid separators, and its child count is stored with it. The child index at a
node is the number of valid separators that are less than or equal to the key. It lies between 0 and
c-1, and the pointer that it selects is always valid. No row is read unless a valid pointer names it.
A node on a path holds at least one child. The root alone may hold none, which is the empty table.

Each separator equals the first base in the subtree to its right. This is the separator invariant. A
descent therefore reaches the entry with the largest base not above the key, or the first entry of the
leftmost subtree when the key lies below the lowest base. The leaf check reports a hit only when
base <= key <= limit. That test also rejects the leftmost case and the short state inside a delete in
which a separator is still below the new first base of its subtree.

Node row
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - row bits
     - field
   * - 32i+31 : 32i, i = 0 to 4
     - separator i
   * - 160+12j+11 : 160+12j, j = 0 to 5
     - child pointer j
   * - 234 : 232
     - child count, 1 to 6
   * - 255 : 235
     - zero

Separators and pointers beyond the child count are written as zero.

Leaf entry
----------

============  ====================
entry bits    field
============  ====================
31 : 0        base
63 : 32       limit
95 : 64       remote base
107 : 96      remote node
111 : 108     permissions
127 : 112     zero
============  ====================

Root
----

The root holds separators 0 to 30 of 32 bits, pointers 0 to 31 of 6 bits, and a 6-bit child count from
0 to 32. The count is reset to zero. Separators and pointers need no reset, because none is used beyond
the count.

Pointers
--------

Pointers in SRAM rows are 12-bit fields, and the bits above the encoding are zero.

==============  =====================  ================================================
pointer in      names                  encoding
==============  =====================  ================================================
root            L1 row 0 to 63         bits 5:0
L1 row          L2 row 0 to 255        bits 7:0
L2 row          L3 row 0 to 511        bit 8 bank (0 = A, 1 = B), bits 7:0 row in bank
L3 row          leaf entry 0 to 3071   bits 11:8 leaf bank 0 to 11, bits 7:0 row
==============  =====================  ================================================

Free rows
---------

Free rows and free leaf entries of each level form a list threaded through the free rows themselves. A
free row holds the index of the next free row in bits 11:0 and a valid flag for it in bit 12, and zero
elsewhere. Each level also keeps a high-water mark, the number of rows that have been used since the
last reset or clear. A row is taken from the head of its free list when the list is not empty, and
otherwise from the high-water mark. Taking the head reads the head row to learn its successor. A freed
row receives the old head as its link and becomes the new head. Leaf entries are numbered 256 x bank +
row, and the high-water mark fills leaf bank 0 first. Because no row is read before it has
been written, no memory is cleared after reset and no result depends on the power-up contents of a
macro.

Lookup pipeline
===============

Edge n is the n-th rising edge of ``clk`` after the edge of the request handshake, which is edge 0. The
input register of each SRAM serves as the pipeline register for its address, and its read data is
captured in a row register one edge later. Each level thus compares from a registered row, and its
compare and child select fit in one cycle. The edges are fixed as ``EDGE_*`` constants in the package.

=====  ==========================================  ================================================
edge   loaded at the edge                          logic in the cycle before the edge
=====  ==========================================  ================================================
0      request register                            key from the port or the probe key
1      L1 address into ``l1_ram``                  root compares, one-hot, pointer and address mux
2      L1 row register                             L1 read
3      L2 address into both L2 macros              L1 compare and child select
4      L2 row register                             L2 read
5      L3 address register and bank select         L2 compare and child select
6      L3 address into bank A or B                 transport to the L3 macros
7      L3 row register                             L3 read and bank mux
8      leaf pointer register                       L3 compare and child select
9      leaf address into one of 12 banks           pointer broadcast along the leaf group
10     leaf entry register                         leaf read and 12 to 1 bank mux
11     result register                             bound check and offset add
12     response queue head or queue entry          queue write, or bypass into the head
=====  ==========================================  ================================================

The response handshake can take place at edge 13 at the earliest, and the latency without contention is
13 cycles, which is the limit. The plan had 12 cycles and one spare, and the spare cycle now carries the
L3 address from the L2 channel to the four L3 macros, which placed timing showed to be needed.

The root compares the registered key with its 31 separators at once in the cycle that ends at edge 1.
Each compare is a tree over 4-bit groups of greater and equal terms, and the thermometer code of the
results selects the child pointer through a one-hot AND-OR mux. Moving the compares ahead of the
request register was tried and dropped, because the key arrives at 40% of the period and fans out to
31 comparators, which left too little of the cycle (placement run 5 in ``runs/``).

Each separator has a clock gate of its own. An insert or a remove clocks the separators at and above
its position, and a separator update clocks one separator only. A single gate for the 992 separator
flops put four buffer levels behind it in the clock tree, and the tree builder delayed the rest of the
tree to match (run route 2 in ``runs/``).

Each slot carries a lookup flag, a probe flag and an empty flag down the pipeline. A slot that enters the
root compare while the root count is zero is marked empty. It enables no SRAM and returns a fault. At
L3 only the bank named by pointer bit 8 is enabled, and in the leaf group only the bank named by bits
11:8.

Leaf check
----------

The leaf check runs in the cycle that ends at edge 11. It forms the remote granule
``remote_base + key - base`` modulo 2^32 as one carry-save sum with a single carry-propagate adder,
and tests base <= key and key <= limit with two compares beside it. A hit needs a slot that is not
empty, a range with at least one permission bit set, and both bounds met. The permission term is the
registered empty flag ORed with a NOR of the four registered permission bits, so it leaves the compares
and the adder as they are. Release 1.0 lacks the permission term. The result
register holds the tag, the fault bit and, on a hit, the remote node, the remote address and the
permissions. On a fault these fields are zero.

Response queue and credits
--------------------------

The response queue has 16 entries, and the response ports are driven from its head register. A credit
counter counts the lookups between their acceptance and their response handshake. A request is accepted
only while a credit is free. The queue can then take all lookups in flight, and the pipeline does not
stall. ``lk_rsp_ready`` low therefore only lowers ``lk_req_ready`` once the credits are used up.

``lk_req_ready`` is a register, gated by the synchronized core reset. The register is set when a credit
remains after the accept and dequeue of the current cycle, no engine access is being held off and
``lookup_stop`` is low.

With ``lk_rsp_ready`` high, a lookup holds its credit for 13 cycles. At full rate 13 of the 16 credits
are in use and three are spare. With ``lk_rsp_ready`` low, lookups are accepted until 16 are in flight,
and all of them fit in the queue when they reach it. Probe slots and empty engine slots hold no credit
and write nothing into the queue.

Update commands
===============

An update command is one 128-bit beat on ``upd_req_data``. Each command returns one response with its
tag and a status. Command bits that an opcode does not use are ignored.

============  ===================================
beat bits     field
============  ===================================
31 : 0        base
63 : 32       limit
95 : 64       remote base
107 : 96      remote node
111 : 108     permissions
115 : 112     opcode
127 : 116     tag
============  ===================================

.. list-table::
   :header-rows: 1
   :widths: 10 14 24 52

   * - opcode
     - command
     - fields used
     - action
   * - 1
     - insert
     - base to permissions
     - adds the range
   * - 2
     - delete
     - base
     - removes the range with the given base
   * - 3
     - modify
     - base, remote base, remote node, permissions
     - rewrites remote base, remote node and permissions of the range with the given base, and
       keeps its base and limit
   * - 4
     - clear
     - none
     - empties the table
   * - other
     - none
     - none
     - refused as bad opcode

========  ============  ===========================================
status    name          returned by
========  ============  ===========================================
0         done          a command that completes
1         overlap       insert
2         not found     delete, modify
3         full          insert
4         bad opcode    opcodes other than 1 to 4
5         bad range     insert with limit below base
========  ============  ===========================================

A refused command writes nothing and leaves the table unchanged.

Update engine
-------------

The update engine works on one command at a time. ``upd_req_ready`` is a register, gated by the
synchronized core reset. It is set when the engine is idle, no command is accepted in the current cycle,
no response waits beyond it and ``update_stop`` is low. The response is held in registers until it is
taken. The engine reaches the memories and the root only through the fence, one access at a time, in the
slots described under Fence. An access is a probe, a read or a write of one row at one level, or a root
operation.

A probe is an internal lookup of a key in an engine slot. It returns, for each level, the row that it
read and the child index that it took, the root index and count with the separators and pointers beside
that index, the L3 row, and the leaf entry at the L3 child index.

========  ==============================================================================
root op   effect
========  ==============================================================================
init      count 1, pointer 0 set to the given L1 row
insert    pointer inserted at position p >= 1 with the given key as separator p-1, count + 1
remove    child p removed with separator p-1, or separator 0 when p = 0, count - 1
set sep   separator p set to the given key
clear     count 0
========  ==============================================================================

The duration of a command follows from the engine's states. An access takes the cycle of the state that
issues it, up to two cycles until edge 0 of its slot, and the cycles from edge 0 to the slot edge at
which it completes (see Fence), after which the next state starts. A probe or a leaf read completes at
slot edge 11, so an access takes at most 1 + 2 + 11 = 14 cycles. A root operation and a write at L1 take
4 cycles, a write at L2, L3 or the leaf level 6, 9 or 12, and a read of a row 2 cycles more than a write
at its level. Each other state takes one cycle, and the engine assembles a row to be written one child
at a time, in two cycles a child. A command with n accesses thus takes 14 x n cycles, plus its other
states, less what its shorter accesses leave of their 14. That remainder is largest for a delete that
merges twice, at 30 cycles. The removed entry's L3 row keeps five entries and merges them into a left
sibling of one entry, the L2 row above does the same with its remaining five children, and the L1 row
above, the only child of the root, keeps five children and is rewritten. With each access waiting two
cycles for its slot, the delete takes these cycles.

=============================================================  ========  ======
states                                                         accesses  cycles
=============================================================  ========  ======
decode and probe                                               1         14
probe result and delete check                                  0         2
L3 removal (12), partner read (12) and merge with write (24)   2         48
L2 removal (12), partner read (9) and merge with write (21)    2         42
L1 removal (12) and write (4)                                  1         16
raise check                                                    0         1
frees of the leaf entry (13), L3 row (10) and L2 row (7)       3         30
end of the frees, count and response                           0         3
total, 30 + 14 x 9                                             9         156
=============================================================  ========  ======

The largest remainder of an insert is 23 cycles. It splits a full L3 row, which keeps three children and
gives four to the new row, takes its rows at the high-water marks rather than from the free lists, and
inserts the new row into an L2 row of five children, in 93 cycles for its 5 accesses.

No other command has a larger remainder, because the remainder adds up over the steps of a command. A
step in the table below includes its accesses, the assembly of its rows and the allocation or free of its
row, and its figure at a level is the most that it adds there.

=======================================================  ====  ====  ====
step                                                     L3    L2    L1
=======================================================  ====  ====  ====
delete, merge into the left sibling                      16    7     1
delete, rewrite, unlink or merge into the right sibling  7     4     2
delete, raise into a row of the level                    none  5     3
insert, split of a full row                              7     1     -3
insert, write of the parent                              8     5     3
=======================================================  ====  ====  ====

A root op takes back 10 cycles. The probe result, the checks, the free of the leaf entry and the
response add at most 5 cycles to a delete, and the probe result, the checks, the leaf entry, the walk
back down the levels and the response at most 11 to an insert. A raise into a row follows only a rewrite
at L3 or L2, and a merge into the left sibling takes the raise along, so a delete with a raise stays
within 5 + 7 + 4 + 5 = 21 cycles. A delete thus reaches at most 5 + 16 + 7 + 2 = 30, and an insert
11 + 7 + 5 = 23. A modify adds nothing and a refused command at most 4, whereas a clear and an insert
into an empty table take back 8 and 23. A command with n accesses therefore offers its response at most
30 + 14 x n cycles after its acceptance.

Table algorithm
===============

The reference model and the RTL follow this algorithm, and their results must agree at the ports. In
the text, B and L are the command's base and limit. A probe of B gives the root index i0, the L1, L2 and
L3 rows on the path and their indices i1, i2 and i3, and the counts of each node.

Insert
------

1. When L < B, the status is bad range. This is tested before anything else.
2. When the root count is zero, one leaf entry and one row each at L3, L2 and L1 are taken. They are
   written in the order leaf entry, L3 row with one child, L2 row with one child, L1 row with one child,
   and then the root with root op init. The status is done.
3. Otherwise B is probed. The predecessor is the entry at L3 index i3 if its base is at most B. The
   next base is then separator i of the deepest node on the path whose index i is below its count minus
   one, and there is no next base when no node on the path meets that condition. When the entry at i3
   has a base above B, which can happen only on the leftmost path with i3 = 0, there is no predecessor
   and the next base is the base of that entry.
4. The insert overlaps when the limit of the predecessor is at least B, or when a next base exists and L
   is at least the next base. An existing entry with base B is therefore an overlap.
5. The new entry goes into the L3 node at position p = i3 + 1 when there is a predecessor, and at p = 0
   otherwise.
6. Before any write, the capacity is checked. A free leaf entry is needed. Going up from L3, as long as
   the node on the path is full (six children), its level needs a free row for a new sibling and the
   check moves on to the parent. The status is full when no leaf entry is free, when a level that needs
   a row has none, or when the check reaches a full root (32 children).
7. The entry is inserted into its node as described under Node insert and split.

Node insert and split
---------------------

A child C with separator S is inserted at position p into a node N with c children.

* When c < 6, N is rewritten with C at position p. For p >= 1, S becomes separator p-1. Position 0 occurs
  only at L3 on the leftmost path, and then the old first base of N becomes separator 0.
* When c = 6, the seven children are split between N and a new row at the same level. If p = 6 and N is
  the rightmost node of its level (the index of each ancestor on the path equals its count minus one),
  N keeps its six children and is not rewritten, and the new row holds C alone. Otherwise N keeps
  children 0 to 2 and the new row takes children 3 to 6. The new row is then inserted into the parent at
  the position after N, with its first base as separator, by the same rule.
* The root takes an insertion with root op insert. The root does not split.

With the 6 and 1 split, an ascending load fills all rows except the last one of each level.

Delete
------

B is probed. The status is not found unless the entry at L3 index i3 exists and its base equals B.
Otherwise the entry is removed from its L3 node, and the removal climbs the path. It carries the node N,
the index j of the child to remove, a raise flag r and a raise value V. It starts at the L3 node with
j = i3, with r set when i3 = 0, and with V equal to separator 0 of the L3 node.

At a node N with c children, N' is N without child j. For j > 0 separator j-1 is dropped with it, and for
j = 0 separator 0 is dropped. jp is the index of N in its parent.

1. When N' has no children, N is unlinked. The removal continues at the parent with j = jp, r set when
   jp = 0, and V equal to separator 0 of the parent.
2. Otherwise one merge is tried. The partner is the left sibling when jp > 0, and otherwise the right
   sibling when jp is below the count of the parent minus one. The partner row is read. When the
   children of N' and of the partner number six or fewer:

   * With the left partner, the partner row is rewritten with its children followed by those of N'. The
     separator between them is V when r is set, and parent separator jp-1 otherwise. The removal
     continues at the parent with j = jp and r clear.
   * With the right partner, the partner row is rewritten with the children of N' followed by its own,
     with parent separator 0 between them. The removal continues at the parent with j = 0 and keeps r
     and V.

3. Otherwise N' is written to the row of N. When r is set, the deepest ancestor on the path whose index
   jA is above zero gets V as separator jA-1 (root op set sep at the root). When no ancestor has an index
   above zero, nothing is raised. The removal ends.

At the root, removing child j is root op remove. The root is not merged, and a root count of zero is the
empty table. Merges happen at L1, L2 and L3, always with a partner under the same parent.

Modify and clear
----------------

A modify probes B and returns not found unless the entry at L3 index i3 has base B. It then writes that
entry once, with the new remote base, remote node and permissions. On an empty table a delete or a
modify returns not found without a probe.

A clear sets the root count to zero with root op clear, returns the high-water marks to zero, empties
the free lists and sets the range count to zero. No row is written.

Write order
-----------

Lookups run between the writes of the engine, and each state between two writes must answer as the
table before or after the command. The writes are therefore made in this order.

* Insert: the reads of the free-list heads that the insert needs (leaf entry, then L3, L2 and L1), then
  the new leaf entry, then the new sibling rows from L3 upward, then the parent that takes the last
  insertion without splitting (a row or the root), and last the rewritten original rows from the
  highest level downward.
* Delete: from L3 upward, the read of the merge partner where one is tried and the write of the
  combined or shortened row, then the write or root op at which the removal stops, then the raise, and
  last the frees from the leaf entry upward. A combined row is thus written before the parent drops the
  node that was merged into it, and no row or entry is freed while a reachable row still points to it.
* A raise could be written at any point of the delete without harm. It only moves keys that no range
  covers, and such keys fault on either side of the separator.

The write that makes the change visible to a lookup is the effect point of the command. For an insert
it is the write that puts the pointer to the new entry into a reachable row. For a delete it is the first
write after which no reachable row leads a key of the range to its entry. A modify takes effect at its
leaf write, and a clear at its root op.

Fence
=====

The SRAMs have one port, and lookups may fill all cycles. The engine therefore uses a level only in an
empty slot of the pipeline. The access takes the first cycle without a request handshake, and the
request register loads an empty slot at the next edge, which is edge 0 of the engine slot. When a
request is accepted in a cycle in which an access waits, ``slot_hold`` holds ``lk_req_ready`` low for
the next cycle, so that the access waits at most two cycles. The access then drives the macro or the
root in the cycle in which its slot passes that level.

==========  =====  ===================================  ===========================
access      level  macro or root access at slot edge    row or tap valid in cycle
==========  =====  ===================================  ===========================
root op     root   1                                    none
read/write  L1     1                                    2 to 3
read/write  L2     3                                    4 to 5
read/write  L3     6                                    7 to 8
read/write  leaf   9                                    10 to 11
probe       all    0 to 1, then 1, 3, 6, 9              1 to 2 (root), 2 to 3,
                                                        4 to 5, 7 to 8, 10 to 11
==========  =====  ===================================  ===========================

A write or root op completes in the cycle of its access. A read completes in the cycle in which its row
is on the tap, and a probe in the cycle of its leaf entry. The engine starts the next access only after
the current one has completed.

A probe takes only a slot in which ``lk_req_ready`` is already low, so that the request register's
choice between the port key and the probe key follows a register. With an idle port this costs the
probe one cycle.

Slots do not overtake each other, and an engine access is made in the cycle in which its slot passes
its level. A lookup thus sees, at each level, the engine accesses of older slots and none of younger
slots. The engine accesses follow one another in slot order, and a lookup therefore sees the table
after some prefix of the engine writes. The write order makes each such prefix answer as the table
before or after the command, and a node being split needs no drain. The fence asserts in simulation
that the lookup side enables no access at a level in a cycle that an engine access holds.

Each engine access costs one lookup slot, a root op included. An insert without a split takes three
slots (the probe, the leaf write and the L3 write). Each level that splits adds up to two writes, and
each row taken from a free list adds the read of its link.

Capacities
==========

The table holds at most 3,072 ranges. How many fit before an insert is refused as full depends on the
order of the inserts and deletes. The reference model gives these figures (loads of single-granule
ranges, random loads over eight seeds, each until the first refusal as full).

==========  =========  ==========  ==================  ==========
root keys   ascending  descending  random, min / mean  guaranteed
==========  =========  ==========  ==================  ==========
31          3,072      2,050       2,191 / 2,213       47
15          3,072      1,066       1,235 / 1,329       31
==========  =========  ==========  ==================  ==========

An ascending load fills all leaf entries and all L3 rows. A descending load lands each insert at child
0 and splits 3 and 4, and at 31 keys it runs out of L3 rows with about four entries in each row
while the root is also full. A random load at 31 keys runs out of L3 rows.

The guaranteed figure is derived. An insert is refused as full only when no leaf entry is free, when a
level that the split cascade needs has no free row, or when the cascade reaches a full root. L3 runs out
of rows only with all 512 rows linked, which needs at least 512 ranges. L2 and L1 cannot run out, since
at most 32 x 6 = 192 L2 rows and 32 L1 rows are reachable. A full root with a full path below it needs
six ranges in the L3 node, one in each of its five siblings, one under each of the five other children
of the L2 node and one under each of the other 31 children of the root, which is ROOT_KEYS + 16 = 47
ranges. No insert is therefore refused as full while fewer than 47 ranges are stored, and the merges on
delete do not raise this bound. A command sequence of 4,198 updates reaches it, and random deletes from
a full table stay far above it (942 at the lowest).

Memories
========

=====  ===================  =====  ============  ===================================================  ==============
level  macro                count  words x bits  instances                                            size (um)
=====  ===================  =====  ============  ===================================================  ==============
L1     ``fakeram7_64x256``  1      64 x 256      ``l1_ram``                                           33.25 x 46.80
L2     ``fakeram_256x128``  2      256 x 128     ``l2_ram_0`` (bits 127:0), ``l2_ram_1`` (255:128)    16.72 x 84.00
L3     ``fakeram_256x128``  4      256 x 128     ``l3_ram_a0``, ``l3_ram_a1`` (bank A),               16.72 x 84.00
                                                 ``l3_ram_b0``, ``l3_ram_b1`` (bank B)
leaf   ``fakeram_256x128``  12     256 x 128     ``leaf_ram_0`` to ``leaf_ram_11``                    16.72 x 84.00
=====  ===================  =====  ============  ===================================================  ==============

In each L3 bank the ``0`` macro holds row bits 127:0 and the ``1`` macro bits 255:128. The macros cover
18 x 1,404.5 + 1,556.1 = 26,837 um2. Their signal pins lie on one long edge (84 um and 46.8 um) on M4, at
a pitch of 0.288 um and 0.048 um, and their obstructions cover M1 to M4 only. In the LEF orientation the
pins face west.

The macros are reached only through the wrappers ``sram_256x128`` and ``sram_64x256``, and clock gates
and synchronizers only through ``clock_gate`` (``ICGx1_ASAP7_75t_R`` with its test enable) and
``sync_2ff``. The Liberty of the macros charges 1.345 pJ on each clock edge. Each macro clock therefore
passes through a clock gate of its own, enabled by the chip enable of the macro.

The Liberty is a single typical view (218 ps clock to output, 50 ps setup and hold). Sign-off derates
the macros by 10%, and all timing and power figures that rest on them are estimates.

Macro models
------------

The ``fakeram_256x128`` model of the kit ORs a write into the old word and holds a specify block that
Icarus cannot read, and the kit ships no model of ``fakeram7_64x256``. The models in ``models/`` replace
both in all simulations and are named as the macro models for sign-off. A write replaces the
word. Read data is unknown after a write and after a clock edge at which the enable is low. An unknown
enable, write enable or address at a clock edge with the enable not low makes the whole array unknown.
The design uses read data only in the cycle after a read.

Register ring
=============

The register ring is a daisy chain of register nodes on ``ring_clk``, addressed by hop count. The two
instances on the die therefore need no strap. The node forwards requests for other nodes, executes the
requests addressed to it and passes replies on. It buffers one message, and it drives its reply or a
forwarded message onto ``ring_out`` only when ``ring_out`` is free. The ring master accepts all replies.
The message format and the registers are given in the interface specification.

The ID and SCRATCH registers are in the ring domain. The STATUS, CONTROL and counter registers are in
the core domain, and the node reaches them through a four-phase request and acknowledge handshake with
each direction synchronized by ``sync_2ff``.

1. A core-register request waits in the node buffer. The node raises its request only while the
   synchronized acknowledge is low. The request fields come straight from the buffer, which does not
   change until the handshake ends.
2. The core side sees the request through its synchronizer and captures the fields. The next cycle
   decodes the address, and the cycle after that performs the access. The error bit is set when the
   synchronized core reset is high at that edge, or when the core side had not seen the request low
   since the last core reset at the time of the capture, and CONTROL is then not written. An arm flag
   records this. The core reset clears it, and it is set at each edge at which the request is seen low.
   The acknowledge rises at the same edge.
3. When the node sees the acknowledge and ``ring_out`` is free, it builds the reply from the read data and
   the error bit, which the core holds while the acknowledge is high, empties its buffer and drops the
   request at the same edge.
4. The core drops the acknowledge at the first edge after it sees the request low.

Apart from the arm flag, the core side of the handshake has no reset. It returns to idle through the
handshake itself within four ``clk`` cycles of the request falling, as it does in a ring reset. It
therefore answers during a core reset with the error bit instead of losing the acknowledge. The counters
count one ``clk`` cycle after their events, which are registered first, and CONTROL drives
``lookup_stop`` and ``update_stop`` from the cycle after the write. CONTROL and the counters reset with
the core.

At the functional clocks the acknowledge rises at the fifth ``clk`` edge after the request (two
synchronizer stages, capture, decode and access), 3.64 to 4.55 ns after it and so within one ring
period. The node samples it at the next ring edge, sees it one edge later, moves the reply onto
``ring_out`` at the third edge after the request rose and hands it over at the fourth. The node raises
the request at the edge after it takes the message, which gives 5 ``ring_clk`` cycles from the take to
the reply's handshake. The request falls when the reply moves onto ``ring_out``, and the acknowledge
falls within three ``clk`` periods (2.73 ns), so the node sees it low two edges later and can raise the
next request at the third. A message taken at the edge after the previous core reply moved thus waits
one edge more, 6 cycles. Allowing one late edge at each synchronizer, as under Minimum reset lengths,
the acknowledge rises up to six periods (5.45 ns) after the request and can miss the first ring edge,
and each of the node's samples of the acknowledge, rising and falling, can take one edge more. The
falling acknowledge still comes within four periods (3.64 ns). That gives 7 cycles, and 9 behind another
core access.

Clocks, resets and modes
========================

============  ============  ==========  ===========  ==========
clock         port          func        shift        pin edge
============  ============  ==========  ===========  ==========
core          ``clk``       909 ps      10 ns        west
ring          ``ring_clk``  5 ns        10 ns        south
============  ============  ==========  ===========  ==========

The two clocks are asynchronous in both modes. Setup uncertainty is 27 ps and hold uncertainty 8 ps on
both clocks, with 5% on-chip variation on cells and nets and 10% on the macros.

=====  =============  =============  ===========================
mode   ``scan_en``    ``scan_mode``  clocks
=====  =============  =============  ===========================
func   0              0              909 ps and 5 ns
shift  1              1              both at 10 ns (100 MHz)
=====  =============  =============  ===========================

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are active low and asserted
asynchronously at the port. Each passes through ``reset_sync``, one ``sync_2ff`` (two flops) in its
domain, and then acts as a synchronous reset, because no ASAP7 scan flop has an asynchronous reset. The
synchronizer flops have no reset either. A reset therefore acts only while its clock runs. In
``scan_mode`` a mux after the synchronizer replaces its output by the port value, so that reset is
controllable in test.

Either reset can act alone. While a domain is in reset its ready outputs are low and its valid outputs
are low. Each of these outputs is its register ANDed with the inverse of the synchronized reset, so it
falls at the edge at which the synchronized reset rises, one edge before the register behind it clears.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - reset
     - clears
   * - ``rst_n``
     - The lookups in flight and the response queue with its credits, the command in flight and its
       response, the table (root count 0, high-water marks 0, free lists empty, range count 0), the
       fence, CONTROL, the counters and the arm flag of the ring handshake.
   * - ``ring_rst_n``
     - The ring node with its message buffer and output register, SCRATCH and the ring side of the
       handshake. Translation and updates go on.

A ring access to a core-domain register that is performed while the core is in reset, or whose request
the core side already saw when the core reset ended, completes with the error bit and writes nothing.
The second rule covers a request of random content that the unreset ring node has raised at power-up and
that the core side already sees when the short core reset ends. The arm flag is set at every edge at
which the request is seen low, so a request that the core side first sees after the core reset has ended
is performed. When both resets start together, the node can still raise a CONTROL write of random
content in its first ring cycles, before the ring reset clears it, and CONTROL can then hold
``lookup_stop`` or ``update_stop`` after both resets. Software therefore writes CONTROL after both
resets (Sheema-RST interface specification, Resets).

Minimum reset lengths
---------------------

The lengths hold with both clocks running at their functional periods, Tc = 909 ps and Tr = 5 ns. A
synchronizer stage that samples a changing pin may resolve one edge late, and each crossing below is
counted with that extra edge.

==============  ========  =====================================================================
reset           minimum   set by
==============  ========  =====================================================================
``rst_n``       4 ns      ports stop accepting before the pin rises, 3 Tc = 2.73 ns
``ring_rst_n``  40 ns     the core side of the handshake is idle and seen idle, 38.64 ns
==============  ========  =====================================================================

The synchronized core reset rises at most 3 Tc after ``rst_n`` falls (the first edge, one edge for a
metastable sample, and the second stage), and the ready outputs, which it gates, are low from that edge
on. The pin must stay low until then. Otherwise a transfer offered in the first cycle after the pin
rises could be accepted and then discarded by a late reset. One edge in reset clears all core registers,
and the core reset clears no handshake with the ring domain. The requirement is therefore 3 Tc, and the
minimum of 4 ns leaves more than one ``clk`` period of margin.

``ring_rst_n`` clears the request of the node at most 4 Tr = 20 ns after the pin falls. The core sees
the request low within 3 Tc and drops the acknowledge at the next edge, 3.64 ns later. The synchronizer
of the node shows the acknowledge low within 3 Tr = 15 ns after that. With the pin low for
20 + 3.64 + 15 = 38.64 ns the core side is idle and seen idle before the node leaves reset, and the
release adds at least 2 Tr of margin. A shorter ring reset can leave the core side still capturing the
old request, so that a later message in the buffer is taken as a core access, or can let the
acknowledge of the dropped access answer the next one.

After either reset, a request offered in the first cycle is taken as soon as the ready output rises, 3 or
4 edges after the pin rises. A core-register access sent in the first ``ring_clk`` cycle after ``rst_n``
rises is performed at least Tr + 2 Tc after the pin, when the core reset has ended and the arm flag is
set, and returns the reset values without error.

Scan
----

The design is full scan with clock gating. Each clock domain has separate chains, eight on ``clk`` and
one on ``ring_clk``, stitched by location after placement. No chain crosses a domain or ends on the
first stage of a synchronizer. The clock gates take ``scan_en`` as their test enable, and all gated
clocks, the macro clocks included, run during shift. The macros are written with shift data during
shift. Chain 8 holds the whole ring domain, 136 flops: the node's buffer and output register with their
valid flags, the registered ready, the core request, SCRATCH and the two synchronizers. After shift the
node can therefore offer a message of random content on ``ring_out`` or raise a core request, and both
resets are needed after a scan test, as at power-up. The scan ports stand in the RTL, with ``scan_out``
tied low until stitching. ``scan_en`` reaches about 6,300 scan enables and ``scan_mode`` the reset
bypass muxes through buffer trees that placement builds. Both are constant under the case analysis of
either mode, so the repair that builds them runs with the case analysis lifted. Every other port that
switches meets one buffer at its pin. The chains exist only after those port buffers, so the stitch step
puts a buffer of its own at each ``scan_out`` pin.

Partition
=========

The block is one flat level, ``sheema_rst``. Its critical paths run between neighbouring macro groups
along the whole strip. A partition boundary would cut the node rows and the engine's write bus, and would
add port budgets to the single-cycle compare paths.

Floorplan
=========

Core size
---------

The core area is the standard-cell area after scan replacement plus the macro area, divided by the
starting utilization of 0.52, at an aspect ratio of 5:1 with the long axis east-west. The first
synthesis gives 4,987 um2 of cells after scan replacement, against the 7,000 um2 that the plan had
estimated.

* core area = (4,987 + 26,837) / 0.52 = 61,200 um2
* core width = sqrt(5 x 61,200) = 553 um, core height = 553 / 5 = 111 um
* band height = (111 - 84) / 2 = 13.5 um north and south of the 84 um macros
* macro length along the row = 18 x 16.72 + 33.25 = 334.2 um, leaving 219 um for ten channels (22 um
  each on average)

The floorplan script computes these figures from the netlist and rounds the core to whole rows and
sites. The die adds a margin of 2.16 um for the power grid. At RTL freeze (commit 5d56949) the netlist
has 5,002 um2 of cells after scan replacement, and the outline is:

* core 555.552 x 110.160 um (61,200 um2), utilization 52.0%
* die 559.872 x 114.480 um (64,094 um2)

Macro row and channels
----------------------

The macros stand in one row, west to east in pipeline order, with their pin edges (84 um and 46.8 um)
along the north-south axis. Pin edges face channels and pinless edges stand back to back. Each channel
holds the logic for the two macros that face it. A macro whose pins face east is mirrored about its
vertical axis.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - channel
     - west side
     - east side
     - contents
   * - west end
     - none
     - ``l1_ram``, pins west
     - request register, root and its compare, L1 row register and compare
   * - L2
     - ``l2_ram_0``, pins east
     - ``l2_ram_1``, pins west
     - L2 row register and compare
   * - L3 low
     - ``l3_ram_a0``, pins east
     - ``l3_ram_b0``, pins west
     - bits 127:0 of the selected L3 row, compares of separators 0 to 3
   * - L3 high
     - ``l3_ram_a1``, pins east
     - ``l3_ram_b1``, pins west
     - bits 255:128 of the selected L3 row, compare of separator 4, child select, leaf pointer register
   * - leaf i, i = 0 to 5
     - ``leaf_ram_2i``, pins east
     - ``leaf_ram_2i+1``, pins west
     - bank enables, address, two-bank mux stage

A row is compared where its bits land, and only compare results cross between channels. The request
register and the root lie at the west end under the ``lk_req_`` pins. The leaf check and the response
queue lie in the middle of the leaf group under the ``lk_rsp_`` pins, and the bank mux reaches half of
the group each way. The leaf group is 200.6 um of macros plus six channels. The update engine lies in
the south band beside the L2 and L3 channels, which its full-row reads and writes serve. Its 256-bit bus
to the internal levels and its 128-bit leaf bus run in the south band, and the ``upd_`` and ``ring_``
pins lie under it.

Pins
----

=====  ==========================================  =====
edge   ports                                       pins
=====  ==========================================  =====
north  ``lk_req_*``, west end                      62
north  ``lk_rsp_*``, middle of the leaf group      79
south  ``upd_req_*``, ``upd_rsp_*``                148
south  ``ring_*``, ``ring_clk``, ``ring_rst_n``    102
south  ``scan_*``                                  20
west   ``clk``, ``rst_n``                          2
=====  ==========================================  =====

The L2 and L3 macros with their three channels span about 160 um of the south edge. The 270 south pins
need 52 um of it at a pitch of 0.192 um (four M5 tracks).

Routing budget at the cuts
--------------------------

M5 and M7 run north-south and the macros block M1 to M4, so M6 is the only layer that runs lengthwise
over the macros. The bands add M2, M4 and M6.

* M6 tracks over an 84 um macro: 84 / 0.064 = 1,312
* left free by M6 straps at 30% of the tracks: 918
* lengthwise wires allowed over the macros at any cut, 70% of the free tracks: 642

The signal groups that run lengthwise are the slot fields carried from the west end to the leaf check
(key, offset, tag and flags, 63 bits), the pointer and enables from each compare to the next level, the
engine's 256-bit row bus and the root operation west of the engine, the read and probe taps from the L1
row register and the leaf entry register back to the engine (256 and 128 bits), and the engine's 128-bit
leaf bus east of it. The cut report of the floorplan lists the wires at each cut between macros against
the figures above, and the global-route congestion map must show no overflow.

Cycle budgets
-------------

The budgets were planned with the macro clocks 40 ps ahead of the flops that drive the macros (see
Clock distribution). As the setup check sees them at SS on the signed-off layout, the leads run from
40 to 100 ps, so the budgets below take the lead of each level (run route 20, ``make paths``,
Sheema-RST run records, Paths of run route 20 by group). The macro figures are the typical view with
the 10% derate, which the SDC applies to delays only, so the macros' setup and hold checks are 50 ps.
The last column is the worst setup slack at SS in ``func`` in run route 20.

.. list-table::
   :header-rows: 1
   :widths: 28 30 17 25

   * - path
     - budget
     - left for logic and wire
     - worst slack, run route 20
   * - row register to next macro input
     - 909 - lead - 27 - 50 (setup)
     - 732 to 792 ps
     - +11.6 ps (request register to L1)
   * - row register to flop, and flop to flop
     - 909 - 27
     - 882 ps
     - +12.5 ps (in the engine)
   * - macro output to row register
     - 909 - lead - 27 - 240 (clock to output)
     - 618 to 670 ps
     - +145.6 ps (leaf)
   * - ``lk_`` input to register, register to ``lk_`` output
     - 909 - 364 (40%) - 27
     - 518 ps
     - +42.1 ps (``lk_rsp_ready``)
   * - ``upd_`` input or output
     - 909 - 455 (50%) - 27
     - 427 ps
     - +39.6 ps (``upd_req_valid``)
   * - ``ring_`` input or output
     - 5,000 - 2,250 (45%) - 27
     - 2,723 ps
     - +2,305.8 ps (``ring_out_ready``)

The lead is that of the capturing clock over the launching one as the setup check sees it, with the
pessimism removed: into a macro the macro clock's lead over the launching register's, out of a macro
the row register's lead over the macro's. The table gives it on the worst path into each level's macros
(setup at SS, run route 20). The L1 clock leads the request register by 57 ps, well over the planned
20 ps. The root separators are clocked 10 ps after the request register, but their gated branches
share more of the tree with the L1 clock, so 27 ps more pessimism is removed and their lead is 40 ps.
The tree placed the L2, L3 and leaf macro clocks 85 to 100 ps ahead.

.. list-table::
   :header-rows: 1

   * - macro inputs
     - from
     - lead
     - left for logic and wire
     - worst slack
   * - L1
     - request register
     - 57 ps
     - 775 ps
     - +11.6 ps
   * - L1
     - root separators
     - 40 ps
     - 792 ps
     - +17.4 ps
   * - L2
     - key register of the L1 stage
     - 98 ps
     - 734 ps
     - +12.8 ps
   * - L2
     - L1 row register
     - 100 ps
     - 732 ps
     - +27.3 ps
   * - L3
     - L3 address register
     - 100 ps
     - 732 ps
     - +415.1 ps
   * - leaf
     - leaf pointer register
     - 85 ps
     - 747 ps
     - +225.1 ps

Into a macro, the budget covers the clock to output of the row register, the compare of all separators
in parallel, the child select and the address mux into L1 and L2. The L2 compare ends in the L3 address
register within the 882 ps, less the clock to output and setup of the flops, at +22.2 ps, and the
following cycle carries the address to the L3 macros with 415 ps to spare. The L3 compare ends in the
leaf pointer register at +35.8 ps, and the leaf check in the result register at +52.6 ps.

Out of a macro, the budget covers the transport of the read data and the bank mux, less the setup of
the row register. The L2 and L3 macro clocks lead their row registers by 28 and 22 ps, and the L1 and
leaf macro clocks lag theirs by 24 and 17 ps. The leaf group is the tightest, at +145.6 ps.

The root compares run from the request register, in the cycle after the handshake (see Lookup
pipeline). The ``lk_`` input budget carries the handshake into the ``lk_req_ready`` register
(+72.9 ps) and ``lk_rsp_ready`` into the queue head (+42.1 ps). An input delay counts from the mean
register clock at its late arrival (477 ps at SS), and the capturing register's clock is taken early
(412 ps at the ``lk_req_ready`` register) with no pessimism removed, which takes 37 to 73 ps from the
``lk_`` and ``upd_`` input budgets. The tightest port path is ``upd_req_valid`` into the engine's
command register, at +39.6 ps.

In run route 20 the worst setup path of the block is the update engine's enable of a root separator
clock gate, at +10.7 ps, since the gate's clock leads the engine register's by 156 ps. The root
compare into the L1 address follows at +11.6 ps, then a path inside the engine (``engine.cmd_limit``
to ``acc_key``) at +12.5 ps and the key register of the L1 stage into the L2 address at +12.8 ps.

Clock distribution
==================

``clk`` enters at the west end and is distributed as a spine along the strip with a tap in each
channel. The SRAM clock pins hang on the same tree as the flops and arrive about 40 ps ahead of the
flops that drive them. Each macro input needs 50 x 1.1 = 55 ps of hold plus 8 ps of uncertainty, on about
2,750 inputs (18 x 138 + 264). The early macro clock covers 40 ps of that, the launching flop and wire
cover the rest, and hold buffers are the fallback. The 40 ps is taken from the compare paths, which have
the margin shown under Cycle budgets. The L1 macro is the exception. Its address comes from the root
compare, the longest path of the block, so its clock leads by 20 ps and hold buffers cover its write
inputs. That lead is taken as the setup check sees it, with the SRAM clock's own branch below its tap
derated early. Taken in late arrivals alone, a 20 ps lead became 54 ps in the routed setup check (run
route 6), and on the signed-off layout of run route 20 the setup check sees 57 ps (see Cycle budgets). ``ring_clk`` enters on the south edge and serves the ring node under the ``ring_`` pins.

Every register clock gate is placed at the centre of its registers before the tree is built, so that
the gated branch below it is short and the gate is clocked late. Left where placement put it, at the
edge of its registers nearest its enable logic, a root separator gate drove its branch over 55 um of wire
and was clocked 190 ps before its registers, which took that time from its enable (run route 6).
Every clock buffer that drives only registers is likewise moved to the centre of its registers once
the tree is built. The tree builder places the leaf buffers of a small gated branch on its H-tree,
and the separators' registers are spread over up to 124 x 53 um, so those buffers lay up to 40 um
from their registers and broke the 60 ps clock pin slew limit at TT (run route 7).

The tree builder makes the tree below each tap. The taps hang on a spine of BUFx16f buffers, one beside
each tap, that runs from the ``clk`` pin east along the row of taps, so a tap's clock has come no
further than the tap itself. The flow then balances the taps. Each tap whose mean register arrival lies
more than 12 ps before that of the latest tap gets delay buffers ahead of it, against the latest tap as
first measured, so the taps near the pin carry the delay and the deepest branch carries none. A register clock gate whose registers lie more than 15 ps
from the mean of all registers is moved to a tree driver within 30 um that brings them nearer. Sign-off
holds every register on a port path within 5% of the period (45 ps) of the mean of those registers, so
each such register on the ungated tree that lies more than 20 ps from the mean is moved in the same way.
The clock nets are routed on M5 to M7, the layers for which the tree is estimated. On M4 the trunk wire
to the west tap took 88 ps at FF instead of the 25 ps estimated (run route 3).

Insertion delay and skew
------------------------

The insertion delay of ``clk`` falls into parts, which the own clock check writes for every sink
(Sheema-RST run records, Clock tree: where the insertion delay goes). At SS in run route 11, with mean
figures over each tap's registers:

==================================================  ===========  =========================================
part                                                SS (ps)      why it is there
==================================================  ===========  =========================================
pin to the root at the middle of the taps           140          280 um of wire from the west end
root to the channel taps                            119 to 157   up to 275 um, the west tap the farthest
balancing buffers ahead of the taps                 94 to 241    every branch held to the deepest
tap, branches, clock gate and leaves                126 to 190   about 1,200 registers a tap, four levels
==================================================  ===========  =========================================

The deepest branch is that of the west tap: its trunk is the longest and its root separators sit behind
clock gates, which add about 60 ps. No other branch needs to come later than this one, so it needs no
balancing of its own. The target for the latest register is therefore the sum of the parts on that
branch without balancing: 140 + 160 + 25 (tap) + 55 (branch to the gate) + 60 (gate) + 95 (leaves),
about 535 ps, with 25 ps for the spread of the leaves, so 560 ps at SS. The spread between the earliest
and the latest register is held to 70 ps, the 60 ps of the clock gate between the gated and ungated
registers of one tap and 10 ps. At FF the same parts give 102 + 122 + 15 + 30 + 31 + 60, about 360 ps,
so 370 ps, and a spread of 45 ps. The own clock check holds ``clk`` in ``func`` to these targets at both
corners.

Up to run route 16 the tree builder built the trunk itself, from a root in the middle of the taps, and
the tree did not meet these targets. In run route 11 the latest register came 614.8 ps after the pin at
SS (65.6 ps of spread), because the tree builder and the flow's tap balance both put delay buffers on the
deepest branch as well: 94 ps at SS on the west tap. Estimated with M6 for its lengthwise wires and M5
across, the tree came out 58 ps earlier at the tree stage, but once routed it reached 627.5 ps with
108.1 ps of spread (run route 12), so the flow keeps the M5 estimate. With the spine the west tap's
clock no longer travels to the middle and back, and on the placement of run route 16 the latest
register came 507.7 ps after the pin at SS at the tree stage (45.3 ps of spread), against 609.4 ps with
the tree builder's trunk. Routed and extracted (run route 18, after the first repair round) it came
508.4 ps after the pin with 67.5 ps of spread at SS, and 317.0 ps with 41.9 ps at FF. On the signed-off
layout of run route 20 it comes 509.7 ps after the pin with 65.7 ps of spread at SS, and 316.9 ps with
41.7 ps at FF, which meets the targets at both corners.

Power grid
==========

The grid uses M1 and M2 rails, M5 straps (also over every macro, reaching its M4 supply pins), M6
straps and M7 straps. The M6 straps take at most 30% of the M6 tracks, because M6 is the only lengthwise
layer over the macros, and M7, which carries few signals, takes the heavier straps.

VDD and VSS are fed at points on their M7 straps. The points lie at a pitch of 50 um along the length,
in two rows at one quarter and three quarters of the core height, with the VSS points offset by 25 um
from the VDD points. They stand for the bump plan of the package.

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - reason
   * - M5
     - 0.12 um, one of each net every 2.7 um
     - a row end at a macro halo lies at most 2.6 um of rail from a strap of its net
   * - M6
     - 0.288 um at a pitch of 4.352 um, 17.8% of the tracks
     - the lengthwise signals over the macros keep the rest
   * - M6 at the feed points
     - one more strap of each net in each of the two gaps next to a feed row, cut to a stub of 8 um
       centred on each feed point of its net
     - the fed M7 strap carried each point's current alone to M6 crossings 4.35 um apart, and full-length
       straps took 48 free M6 tracks over every macro
   * - M7
     - 0.544 um, two sets a quarter pitch apart, each with one strap of each net every 9.984 um
     - every feed point lies within 1 um of a strap of its net, and the run between the feed rows is halved
   * - M7 at the feed points
     - two more straps of the net, 1.152 um to each side of the fed strap
     - a single fed strap carried the whole feed current to the M6 crossings
   * - V6
     - cuts on a 78 nm pitch, 4 by 7 at each crossing
     - the default array stands 34 nm apart against the 45 nm of the deck

With one strap at each feed point, 3 by 2 V6 cuts and M5 every 5.4 um, sign-off read 3.31% on VDD and
3.25% on VSS (run route 2). Setting the resistance of one layer at a time to nearly zero showed M7
(13.5 mV of 23.2 mV) and M6 (10.0 mV) as the largest parts. The grid above read 2.35% and 2.42% with
the project's own IR report on the same placement and power. At SS, with the cell power of the workload
computed from the SS libraries, the route 11 layout still read 18.32 mV on VSS, and nearly all of it lay
between the feed point and the M7 straps around it (Sheema-RST run records, IR drop at SS on SS power). The
M6 stubs at the feed points and the second M7 set take it to 14.60 mV on the same layout (full-length
M6 straps at the feed rows: 13.71 mV).

IR budget
---------

The static drop is judged at the typical corner (0.70 V), where 3% allows 21 mV on each rail, with the
workload's cell power at TT. The project's own check also judges it at SS (0.63 V), the corner of the
statement of work's targets, with the cell power of the same workload window computed from the SS
libraries. There the project holds each rail to 2.7% (17.0 mV), a tenth under the 3% limit, because the
macro power is an estimate. A chip that places the block takes its drop on top of its own grid's, so the
block's share of the chip's budget is the figure that the own check reports.
Sign-off adds 2.5 mW to each ``fakeram_256x128`` and 3 mW to the ``fakeram7_64x256`` on top of their Liberty
power.

* Liberty power of a macro clocked in each cycle: 2 x 1.345 pJ / 909 ps + 0.129 mW leakage = 3.09 mW
* added by sign-off: 18 x 2.5 + 3.0 = 48 mW for the block
* macros clocked in each cycle at full rate: ``l1_ram``, both L2 macros, one L3 pair and one leaf bank,
  6 x 2.96 = 17.8 mW, plus 19 x 0.129 = 2.5 mW leakage
* macro power of the block at full rate: 48 + 17.8 + 2.5 = 68 mW

The worst tile is a 50 um stretch over a pair of leaf macros. With all macros clocked in each cycle it
draws 21.7 mA per rail and drops about 23.5 mV with the planned feed points (Sheema-RST design review,
finding R5), which is over the budget. Gating each macro clock by its chip enable removes the clock
power of the unselected banks. With all lookups in the same leaf bank, the tile carries 2 x 2.5 + 2.96 +
2 x 0.129 = 8.2 mW of macro power instead of 11.2 mW. That is 4.3 mA less, and the drop scaled in
proportion is about 18.8 mV (2.7%), a margin of about 2 mV. The grid is sized for Liberty power plus the
sign-off addition with the macro clocks gated. These figures rest on the typical macro view and are
estimates.

Reduced stack
=============

A script builds the reduced technology from the installed ASAP7 platform into the build folder. The
technology LEF is written without M8, M9, V7 and V8, and the RC and layer settings without them. The
flow, extraction and sign-off use that LEF, routing stops at M7, and a check of the project fails on any
shape on M8, M9, V7 or V8 in the GDS.

Size
====

``ROOT_KEYS`` sets both the root size and the capacity. It may be set from 15 to 31 to bring the placed
cell count nearest the planned 50,000. The first synthesis counted the cells by unit at 31 keys (run
record First synthesis by unit).

==============================================================  ==================  ===============
part                                                            planned cells       first synthesis
==============================================================  ==================  ===============
root and its compare                                            4,100               14,193
level stages, leaf mux and check, pipeline registers            5,000               6,815
response queue                                                  2,200               2,388
update engine with splits and merges                            8,000 to 10,000     11,171
fence, ring, crossings, clock gates, macro wrappers             1,600               1,316
repeaters, repair, hold and clock buffers                       10,000 to 15,000    after placement
==============================================================  ==================  ===============

The units add up to 35,883 cells, and the flat netlist has 33,100 cells with 6,255 flops. The root is
3.5 times its planned size, because its separators and pointers are flops and it holds the shift
network for the engine's root operations and the taps on both sides of the selected child. At 15 keys
the flat netlist has 26,361 cells, so the knob spans about 6,700 cells. With 10,000 to 15,000 cells of
repeaters, repair and buffers, 31 keys puts the placed count near 43,000 to 48,000 and 15 keys near
36,000 to 41,000. Both lie below 50,000, 31 keys is nearest and also gives the larger capacity, and
``ROOT_KEYS`` stays at 31. No logic is added to reach a size.

The placement that first met its target (run place 6, commit 3eead6c) holds 34,757 standard cells
after scan replacement, electrical and timing repair, without its 7,879 taps. The planned size is
corrected to that count, about 35,000 placed cells. After the clock tree, routing and the repair
after extraction, run route 3 holds 39,297 standard cells. The frozen RTL places 35,773 (run
route 6), and after its repair stage run route 7 holds 39,722. Run route 11 placed 35,792 and held
39,757 after its repair stage. The signed-off layout of release 1.0, run route 20, places 35,776 and
holds 40,119 after the clock tree and the three repair rounds.

Sign-off targets
================

Timing is signed off at SS (0.63 V, 100 C) with on-chip variation, hold also at FF. Power and IR drop
are taken at TT, and the project script judges IR drop at SS as well. The ``signoff`` configuration ``signoff/sheema_rst.toml`` includes the locked limits,
with the modes ``func`` and ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - target
     - limit
     - measured by
   * - clock periods, uncertainty and variation in both modes
     - as under Clocks, resets and modes
     - ``signoff`` timing
   * - port budgets
     - as in the interface specification, section Port timing
     - ``signoff`` timing
   * - lookups accepted per 1,000 cycles
     - at least 1,000 (1.1 G/s)
     - bench, ``FIGURE lookups_per_kcycle``
   * - lookup latency without contention
     - at most 13 cycles
     - bench, ``FIGURE lookup_latency``
   * - SLVT share of instances
     - at most 35%
     - project script
   * - utilization at floorplan, outline
     - 52%, 5:1, long axis east-west
     - project script
   * - static IR drop per rail
     - at most 3%
     - ``signoff`` ir at TT, project script at TT and SS
   * - signal and supply layers
     - M1 to M7
     - ``signoff`` routing
   * - shapes on M8, M9, V7, V8 in the GDS
     - none
     - project script
   * - scan shift through each chain, reset to known outputs
     - all chains, no unknown control output
     - project scripts

The lookups per 1,000 cycles are counted in the lookup-only window of the workload run, and the latency
is the longest distance from request to response handshake without contention. Scripts of the project
also report clock skew and insertion delay.

Protocol models
===============

``make model`` runs two Murphi models outside CI, each on one thread.

.. list-table::
   :header-rows: 1
   :widths: 16 24 16 44

   * - model
     - states, rules
     - time
     - result
   * - messages
     - 3,056,004, 14,035,290
     - 51 s
     - no error, all requests and commands can still be answered from any state
   * - pipeline
     - 2,559,154, 4,863,238
     - 32 s
     - no error, each update completes from any state, all covers reached

The message model holds a ring master with up to two requests outstanding, this node with its buffer,
output register, registered ready, core request and acknowledge synchronizer, a next node, the core
side of the handshake with ``update_stop``, one ring reset and one core reset at any point, and the update
channel with its registered ready and a response held until taken. Synchronizers pass a level after any
delay and may miss a pulse, and the interleaving of rules stands for any clock ratio and any
back-pressure. It checks that each returning message answers the oldest outstanding request with no
duplicate and nothing after a reset dropped it, that a request past the last node comes back, that a
core reply belongs to the request in the buffer, that ready is low in reset, and that each response
belongs to the accepted command. It leaves out data values other than the ``update_stop`` bit, the lookup
port and ``lookup_stop``, resets of the next node and of the master, more than two outstanding requests
(three ran past five minutes without an error and are not claimed), exact clock ratios and synchronizer
depths (the model allows more than the RTL does), and the work of the engine.

The pipeline model follows the pipeline cycle by cycle. The request register loads a lookup, the engine
slot or nothing at each edge, ``lk_req_ready`` is a register set from the previous ``slot_hold``, and
each engine access acts at the edge of its level with one access at a time. The engine plans each insert
and delete with the table algorithm, scaled to two children a row (an append keeps the full node and
puts the new child alone, otherwise one child stays). It checks that a lookup returns the table before
or after the update in progress when it entered, that no lookup reads a freed or unwritten row, that an
engine read sees the rows that its plan was built on, that an access waits at most two cycles for its
slot, and that every update completes. Its size is keys 1 to 4 with single-key ranges, two SRAM levels
without L3, two children a row, a root of two children, two L1 rows, three L2 rows and four leaf entries,
with the leaf edges earlier than in the block. It leaves out the leaf free list (each range
uses the entry of its key), clear, modify, bad opcode and bad range, lookups other than one tracked
lookup, which only occupy slots, and the response queue with its credits, which can only give the engine
more empty slots. It follows the pipeline before the timing change of the first placement, with the root
compare after the request register and no empty slot after a root op.

The models fixed these points of the design.

* A ring reset must last until the core side is idle and seen idle, which the 40 ns minimum gives.
* The core side of the register handshake is not reset by the core reset.
* The node raises a core request only while it sees the acknowledge low.
* A ring reset drops the messages that the node holds, and the system that resets the ring knows which
  replies it has lost. Software rewrites CONTROL after a ring reset.
* The fence needs no drain with the write order of the table algorithm. Consistency rests on slot order
  and on one engine access at a time, and moving one level's engine write by one or two cycles within
  its slot still passes, because two engine slots are never adjacent.

Each counterexample is a case of a bench run. The first was found in the message model as first
written. The others were found on copies of the models with one of the points above reversed.

.. list-table::
   :header-rows: 1
   :widths: 48 52

   * - counterexample
     - bench case
   * - A ring reset drops a CONTROL write that the core has captured, and a core reset starts and ends
       before the core performs it. CONTROL holds the written value after the core reset, and no reply
       is sent.
     - ``test=ring_reset`` and ``test=both_resets``: a ring reset, alone or with a core reset, during a
       CONTROL write. CONTROL then reads the old or the written value after a ring reset alone, and zero
       or the written value with both resets, and is then written and read back.
   * - A ring reset shorter than the minimum drops the request before the core sees it fall. The core
       captures the next message in the buffer as a core access, or the old acknowledge answers the
       next request with the old data.
     - ``test=ring_reset``: ring reset at the minimum length started in each ``clk`` cycle of a read of
       LOOKUPS or ENTRIES. The first access as the reset ends reads a different register, and reads of
       STATUS and SCRATCH, a read of CONTROL, a non-zero CONTROL write and a read back follow. Each reply
       must carry the value of its own register, and the stop bits are checked on the ready outputs.
   * - A request raised before the acknowledge of the previous one has fallen takes that acknowledge
       as its reply.
     - ``test=ring_collisions``: back-to-back reads of the six core registers with ``ring_out_ready``
       high, then twelve rounds of the six in shuffled order, each after a random CONTROL write, with
       ``ring_out_ready`` high 40% of the time. Every reply is checked in full.
   * - A core reset that clears the core side drops the acknowledge after the node has seen it. The
       node takes data that the core no longer holds, and the core performs the request again.
     - ``test=ring_collisions``: core reset at 4 ns and at 400 ns started in each ``clk`` cycle of a
       core access (a STATUS read or a CONTROL write of 1 to 3), with CONTROL read after each reset.
       There is exactly one reply, the expected
       one or an error reply with data zero. Core-register accesses sent during a 400 ns core reset
       return the error bit, and a CONTROL write of one among them does not take effect.
   * - Rewritten rows written before the new siblings: after inserts of 2 and 3, an insert of 1 splits
       their node, and a lookup of 2 during it misses a stored range.
     - ``test=fence_split_merge``, with a lookup offered in each cycle during the update.
   * - Rows freed before the unlinking write, or engine writes made outside their slot: a lookup during
       the delete of the last range reaches the freed entry and reads its free-list link as a range.
     - ``test=fence_split_merge``
   * - ``lk_req_ready`` not lowered by ``slot_hold``: with a request in each cycle the engine gets no
       slot.
     - ``test=fence_split_merge``, whose waits for each group of updates run with a request offered in
       each cycle and fail when no update is answered for 5,000 cycles.
