Planted faults
==============

Six faults of the design review are planted by the ``faults`` check of ``signoff``. Each is a patch
under ``tests/faults/`` that the check applies to a copy of the project and its build, and each names
the check item that must then fail. The five functional faults need only the bench. The crossing fault
needs a netlist, so its build synthesizes the patched RTL with ``make -B synth`` and links the netlist
into the database that the crossings check reads (``tests/faults/link_netlist.tcl``), without a layout.
The RTL in ``rtl/`` and the build folder are not changed by either.

.. list-table::
   :header-rows: 1
   :widths: 8 26 34 32

   * - review
     - patch
     - fault
     - caught by
   * - R1
     - ``r1_sram_write_or.patch``
     - the model of ``fakeram_256x128`` ORs a write into the old word
     - ``bench``, run ``test=r1_r2_r3_merge_vectors`` (every run fails)
   * - R2
     - ``r2_hit_below_base.patch``
     - the leaf check hits on key <= limit alone
     - ``bench``, run ``test=r1_r2_r3_merge_vectors`` (11 of 12 runs fail)
   * - R3
     - ``r3_no_separator_raise.patch``
     - no separator raise after a delete of a subtree's first entry
     - ``bench``, run ``test=r1_r2_r3_merge_vectors`` alone, in ``separator_raise.vec``
   * - S1
     - ``s1_ring_out_overwrite.patch``
     - the ring node moves a message into its output register while ``ring_out`` is busy
     - ``bench``, run ``test=ring_collisions`` (and ``test=random,seed=11``)
   * - S2
     - ``s2_limit_below_base.patch``
     - an insert with its limit below its base is not refused
     - ``bench``, run ``test=commands_r2`` (and two others)
   * - C3
     - ``crossing_single_flop.patch``
     - ``core_request`` enters the core side through one flop instead of ``sync_2ff``
     - ``crossings``, item ``synchroniser/ring.core.core_request``

The runs that fail besides the named one come from ``make bench`` on a patched scratch copy of the
worktree, which starts every flop at random. It was run for each functional patch before the check.
The crossing patch was first synthesized and linked in a scratch copy, where ``--only crossings``
failed on the same item, and a copy that linked the unpatched netlist in the same way passed all 9
items.

Run
---

On commit 594d98c, from the worktree root (the edits of the design review that followed in c9fdb6a
were already in the worktree and are no input of the check)::

   signoff run signoff/sheema_rst.toml -D build=build --only faults --out build/so_faults -j 4

::

   PASS  faults       6 of 6 items passed, 253 s

The check's own lines, one for each fault:

::

   r1_sram_write_or       caught by bench:run/test=r1_r2_r3_merge_vectors: BENCH FAIL 200 errors, stopped, after:
                          ERROR 148.622 ns cycle 163: lookup 000002801111 tag 090 accepted at cycle 150: expected
                          fault 0 node 002 addr aaaaab2a1111 perm a, got fault 0 node 003 addr 0000007f1111 perm f
   r2_hit_below_base      caught by bench:run/test=r1_r2_r3_merge_vectors: BENCH FAIL 24 errors, after:
                          ERROR 71397.860 ns cycle 78545: lookup 000001ffc5f2 tag 2be accepted at cycle 78532:
                          expected fault 1 node 000 addr 000000000000 perm 0, got fault 0 node 001 addr 55555554c5f2 perm 5
   r3_no_separator_raise  caught by bench:run/test=r1_r2_r3_merge_vectors: BENCH FAIL 200 errors, stopped, after:
                          ERROR 70141.622 ns cycle 77163: lookup 00400e10000f tag d58 accepted at cycle 77150: expected
                          fault 0 node 24b addr 56a71727000f perm e, got fault 1 node 000 addr 000000000000 perm 0
   s1_ring_out_overwrite  caught by bench:run/test=ring_collisions: BENCH FAIL 200 errors, stopped, after:
                          ERROR 26488.800 ns cycle 29141: ring_out message dropped or changed while ring_out_ready was low
   s2_limit_below_base    caught by bench:run/test=commands_r2: BENCH FAIL 4 errors, after: ERROR 130.442 ns cycle 143:
                          update 00c1af8d1d8e441100001fff00002000 accepted at cycle 100: expected tag 00c status 5,
                          got tag 00c status 0
   crossing_single_flop   caught by crossings:synchroniser/ring.core.core_request: ring.core.core_request to
                          ring.core.request_seen: stage 1 of 2 (ring.core.request_seen) must feed one flip-flop of its
                          own clock and nothing else, and feeds ring.core.armed, ring.core.captured, ring.core.core_ack
                          and 7 more

A first run on an uncommitted worktree, whose ``Makefile`` included a file that the copy did not
carry, ended in an error for the crossing fault only (``the fault's build failed, which is no
catch``). The run above followed on the committed tree. The build folder's own netlist and database
kept their times, so the fault's build wrote only to the copy.
