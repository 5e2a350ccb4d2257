Mutants of the first passing bench
==================================

``signoff run signoff/sheema_rst.toml --only mutants`` on the RTL of commit 3eead6c drew 30
mutants over all modules and 20 in control logic. The bench caught all 30 of the first draw
(bar 26) and 17 of the 20 in control logic (bar 14), in 194 s on four cores::

   PASS  mutants      2 of 2 items passed, 194 s
         note: survivor 91 (control): rtl/row_allocator.sv:42: 'high_water != (ADDR_W + 1)'(ROWS)' stuck at 1, in the logic of engine.l1_rows.available
         note: survivor 100 (control): rtl/update_engine.sv:734: 'access.level == LVL_L3' stuck at 1, in the logic of engine.row_l3
         note: survivor 102 (control): rtl/core_regs.sv:79: 'core_ack || decoded' stuck at 1, in the logic of ring.core.core_ack

No better test was found for the three survivors, for these reasons, which rest on reading the
RTL and were not proved:

- Survivor 91 makes the L1 allocator report a free row at all times. The root holds at most 32
  children and every L1 node is reachable from it, so at most 32 of the 64 L1 rows are ever in
  use and the flag is never low in a legal sequence.
- Survivor 100 loads the engine's L3 row buffer on the merge-partner reads of L2 and L1 as well.
  Those reads come after the L3 step of a delete, and the L3 row is not read again in that
  command, so the corrupted buffer is never used.
- Survivor 102 raises the core acknowledge as soon as the synchronized request is seen, three
  ``clk`` cycles before the reply data is written. The ring node samples the acknowledge through
  its own synchronizer, two to three ``ring_clk`` cycles (10 to 15 ns) later, by which time the
  data has long been written. At the stated clocks the mutant cannot change a reply; it would at
  a ``ring_clk`` faster than about 2.5 ns, which the specification does not allow.

Coverage on the same RTL, ``--only coverage``: 99.5% of lines and 99.5% of branches. The two
branches left are an allocator case that no legal sequence reaches (``!first_available``) and
the default arm of the engine's state decode.

On the RTL of commit 5d56949 (frozen) the first draw also left survivor 1, which loses a root
separator update at position 12 only (``rtl/root_node.sv``, the clock gate enable of one separator).
The vectors had raised root separator 1 alone. The vector section that raises every root separator
(commit 6e08979) catches it on a hand-applied copy of the mutant, and the following ``make ci`` run on
a clean checkout reported only the three survivors above, now numbered 91, 102 and 104.

Early acknowledge of the core registers
---------------------------------------

The two qualified crossings of the register ring rest on the handshake holding its data: the core
registers keep ``core_error`` and ``core_rdata`` while ``core_ack`` is high, and the ring node keeps
``core_write``, ``core_index`` and ``core_wdata`` while ``core_request`` is high. The mutant
``rtl/core_regs.sv:79: 'core_ack || decoded' stuck at 1`` breaks the first half, and the bench at the
stated clocks cannot see it.

Assertions on these signals in the testbench were tried first. A hierarchical reference into the
design fails the ``design`` check, whose item ``bench/inside`` reads::

   fail bench/inside: 2 places where the bench reaches inside the design: tb/sheema_rst_tb.sv:92 dut.ring, ...

The premise is therefore checked in two other ways:

- ``test=ring_collisions`` ends with the back-to-back reads of the core registers (a CONTROL write
  and the six registers in shuffled order, 12 rounds) at a ``ring_clk`` period of 0.5 ns. The ring
  then loads a reply within three ``clk`` edges of the acknowledge, so a reply that is not yet
  written, or request fields that move under ``core_request``, come out at ``ring_out`` as a wrong
  reply. The handshake makes no assumption on the clock ratio, as in the Murphi message model. The
  other runs keep ``ring_clk`` at 5 ns, and the bench check still reports 5.0 ns applied.
- ``make formal-handshake`` proves both halves of the premise as assertions on ``core_regs`` and
  ``ring_node``, each against free inputs, by k-induction (``tests/formal/handshake_premise.sby``,
  smtbmc with yices, about one second). It also runs the mutant as a second task, which must fail,
  and it does at step 3 on ``reply_rdata == held_rdata``. A ring node whose ``ring_in_ready``
  ignores a busy buffer fails the request-field assertion at step 4. The proof runs in CI.

The bench change was run on two scratch copies of the worktree with
``signoff run ... --only design,bench``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - copy
     - result
   * - RTL as committed
     - ``PASS design 14 of 14``, ``PASS bench 16 of 16 items passed, 38 s``
   * - mutant applied by hand
     - ``FAIL bench 15 of 16``: ``run/test=ring_collisions: BENCH FAIL 70 errors``, first
       ``ring: for [reply 0 write 1 error 0 hop 0 addr 11 data f7cd593e] expected [reply 1 write 1
       error 0 hop 0 addr 11 data 00000002], got [reply 1 write 1 error 0 hop 0 addr 11 data 00000000]``

Mutants on the bench with the fast ring phase
---------------------------------------------

On commit 594d98c, from the worktree root::

   signoff run signoff/sheema_rst.toml -D build=build --only mutants --out build/so_mutants -j 4

::

   PASS  mutants      2 of 2 items passed, 210 s
         note: all: set aside by rule, without proof, and redrawn: 26. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
         note: survivor 91 (control): rtl/row_allocator.sv:42: 'high_water != (ADDR_W + 1)'(ROWS)' stuck at 1, in the logic of engine.l1_rows.available
         note: survivor 102 (control): rtl/update_engine.sv:734: 'access.level == LVL_L3' stuck at 1, in the logic of engine.row_l3

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - draw
     - caught
     - bar
     - survivors
   * - all modules
     - 30 of 30 (100%)
     - 26
     - none, 1 set aside by rule
   * - control logic
     - 18 of 20 (90%)
     - 14
     - ``row_allocator.sv:42`` and ``update_engine.sv:734``

The early-acknowledge mutant drew number 104 in this run and was caught by ``test=ring_collisions``.
The two survivors are those of the first record, argued there, with their numbers moved.

The two survivors
-----------------

Neither survivor was killed or proved, and both stay as argued in the first record.

``rtl/row_allocator.sv:42`` (survivor 91) would need the L1 free list, which lives in the L1 SRAM,
to show that at most 32 L1 rows are in use. A proof on the engine alone, with the SRAM taps as free
inputs, can empty the free list at will and would fail for no fault of the design. Each L1
allocation comes with an insert of some 50 cycles or more, so 64 of them take over 3,000 cycles
from reset, far beyond any bounded run here. No bench test
can kill the mutant if the argument holds, since no legal sequence runs the L1 allocator dry.

``rtl/update_engine.sv:734`` (survivor 102 here, 100 in the first record) was put to a miter
(``make formal-row-l3``, ``tests/formal/engine_row_l3.sby``). It holds two copies of the update
engine, each with its own split fence, with the mutant in one of them. Both copies start from zeros
and a reset, get the same commands and free SRAM taps, and must give equal outputs in every cycle.
The free taps make the miter cover every tap value that the real pipeline can give. Its refute task
puts in a mutant that no longer loads the L3 row on a probe, which ABC PDR refutes at step 83 in
88 s, so the miter does reach commands that read the L3 row. In a single-copy run of the same
engine, PDR reached a merge-partner read of L2 at step 74. PDR does not look for the shortest trace,
but such a read needs a table, the delete's own probe and its L3 step first, so a bounded run must
go about that deep before the survivor can change anything.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - run on the miter
     - time
     - result
   * - smtbmc with yices, bounded to depth 20
     - 226 s
     - pass, but the depth is well short of step 74, so it bounds nothing of the argument
   * - ABC ``bmc3``, bounded to depth 200
     - stopped after 3 min
     - frames 0 to 21 without a difference (135 s), each frame taking longer than the last
   * - ABC ``pdr``, unbounded (the committed task)
     - 60 min, limit
     - no result: neither a proof nor a difference when the limit stopped it at frame 78

A bounded proof deep enough to cover a delete with a merge at L2 and the command after it (well over
100 cycles) was not reached in the time given to these survivors, so the argument for survivor 102
remains unproved.
