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
