========================
Sheema-RST design review
========================

The plan was reviewed before design work, with only the statement of work and the plan to go on. R1 to
R7 come from the first review of the plan and S1 to S3 from the second. M1 was found when the reference
model was written, and P1 when the pipeline was changed after the first placement. C1 to C6 cover the
reset, crossing and scan parts, which the first review left to the specification, and were worked
through as the specification was written. Each fault was shown on a concrete case, and the plan or the
specification was changed to remove it. A fault is high when it gives a wrong result or misses a
sign-off limit, medium when a result depends on something that the plan did not fix, and low when
stating the behaviour is enough.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The ``fakeram_256x128`` model of the kit ORs a write into the old word. Modifying the remote
       node of a range from 0x001 to 0x002 returns 0x003, a split that rewrites a child count of 6 as 4
       reads back 6, and bits that power up unknown stay unknown when zero is written. Icarus cannot
       read the specify block of the model, and the kit has no model of ``fakeram7_64x256``.
     - high
     - Project models of both macros, in which a write replaces the word, read data is unknown after an
       edge with the enable low, and an unknown control with the enable high corrupts the array. They
       serve all simulations and are the macro models for sign-off.
     - ``test=r1_r2_r3_merge_vectors`` (split_rewrite.vec), and the four-state reset simulation, which loads the models,
       and the planted fault ``r1_sram_write_or``
   * - R2
     - With one range [0x1000, 0x1FFF], a lookup of key 0x0800 descends through child 0 to that entry,
       and with only key <= limit tested it hits with remote granule base - 0x800. The probe also takes
       that entry as predecessor and refuses an insert below the lowest base as overlap.
     - high
     - A hit needs base <= key <= limit, the lower test taken from the borrow of key - base. The probe
       treats an entry above the key as no predecessor.
     - ``test=r1_r2_r3_merge_vectors`` (below_base.vec), ``test=commands_r2`` and the planted
       fault ``r2_hit_below_base``
   * - R3
     - An L3 split leaves the L2 separator 0x40 over node Y. Deleting base 0x40 makes Y start at 0x50.
       An insert of [0x38, 0x48] is then refused as overlap against the stale separator, and if it were
       placed, a lookup of 0x44 would be led to Y and fault.
     - high
     - Each separator equals the first base to its right. A delete that removes the first entry of a
       subtree raises the bounding separator, in the deepest ancestor whose index is above zero, in any
       order. The probe returns a valid flag with the next separator, so a limit of 0xFFFFFFFF passes
       when there is none.
     - ``test=r1_r2_r3_merge_vectors`` (separator_raise.vec), and the reference model, which checks the invariant after each
       command. The run adds two ranges to the left node, because the merge rule would otherwise
       combine the two L3 nodes of this case and no raise would take place. The planted
       fault ``r3_no_separator_raise`` removes the raise
   * - R4
     - With 3 and 4 splits and no merges, inserts are refused at 1,066 ascending, 471 to 736 descending
       and about 1,300 random ranges at 15 root keys, and at about 2,200 random ranges at 31. After
       deletes only 31 ranges are guaranteed (47 at 31 keys), and the 3,072 entries cannot be filled.
     - high
     - A 6 and 1 split for an append after the rightmost child, a merge on delete when two siblings fit
       in one row, 31 root keys, and the four capacities measured by the reference model and stated
       in the specification.
     - the capacity runs of the reference model, and ``test=r4_full_ascending``
   * - R5
     - Sign-off adds 2.5 mW per ``fakeram_256x128`` and 3 mW for ``fakeram7_64x256`` to their Liberty
       power, which charges 1.345 pJ per clock edge (3.1 mW a macro at 909 ps). A 50 um tile over the
       leaves then draws 21.7 mA per rail and drops about 23.5 mV (3.4%) with the planned feed points,
       against 21 mV.
     - high
     - Each macro clock is gated by its chip enable, and the grid is sized for Liberty power plus the
       addition. M6 straps take at most 30% of the M6 tracks and M7 takes the heavier straps.
     - the sign-off ir check with the planned feed points
   * - R6
     - Only M6 runs lengthwise over the macros. At the cut between ``l3_ram_a1`` and ``l3_ram_b0`` the
       first floorplan needed about 920 wires (engine write bus, probe rows, the rows of the A pair, key
       and root writes) against the 918 M6 tracks that 30% straps leave.
     - medium
     - Rows are compared where their bits land, and only compare results cross channels. The L3 low
       and high halves get separate channels, and the engine sits beside L2 and L3 with its buses in
       the south band. Each cut keeps within 70% of the free M6 tracks.
     - the floorplan's cut report, and the global-route overflow at placement
   * - R7
     - The root synthesizes to 2,071 cells at 15 keys and 4,096 at 31, and the rest of the block is
       estimated at 32,000 to 39,000 cells. At 31 keys the block lands near 35,000 to 43,000 placed
       cells against the planned 50,000.
     - medium
     - Per-unit estimates in the plan. The first synthesis counts cells by unit, the root size is then
       set, and if the count still falls short the specification corrects the planned size. No logic
       is added to reach a size.
     - the run record of the first synthesis, with the count by unit at the chosen root size
   * - M1
     - An insert below the lowest base has no predecessor, and the plan's probe then takes the next
       separator above the key as the next base, which skips the first entry. With one range
       [0x1000, 0x1FFF], an insert of [0x0F00, 0x1000] finds no separator, is done, and leaves two
       overlapping ranges.
     - high
     - When the entry reached on the leftmost path has a base above the key, its base is the next base,
       and the insert is refused as overlap.
     - ``test=r1_r2_r3_merge_vectors`` (below_base.vec) and ``test=commands_r2``
   * - S1
     - The ring port had no ready. A forwarded message that meets this node's reply at ``ring_out`` is
       lost, and so is a message that arrives during a ring reset.
     - high
     - ``ring_in_ready`` and ``ring_out_ready`` added. Ready is low in ring reset, the node holds its
       reply until ``ring_out`` is free, and the master accepts all replies.
     - ``test=ring_collisions`` (collisions with ``ring_out_ready`` low), the Murphi message model, and
       the planted fault ``s1_ring_out_overwrite``
   * - S2
     - An insert of [0x100, 0x050] was done. A later insert of [0x100, 0x200] found it as predecessor,
       with a limit below 0x100, and was done too, leaving two entries with one base.
     - high
     - An insert with limit below base is refused as bad range (5). The test comes before the overlap
       test, and nothing is written.
     - ``test=commands_r2``, and the planted fault ``s2_limit_below_base``
   * - S3
     - Whether a delete merges a node with its left or its right sibling decides the shape of the tree,
       and with it whether a later insert returns full or done. The plan left the choice open, so the
       full status could not be predicted.
     - medium
     - A merge tries the left sibling when there is one and otherwise the right one. A split keeps three
       children in the left part, or six and one for an append at the right end of a level. The rule is
       stated for each level in the specification.
     - ``test=r1_r2_r3_merge_vectors`` (merge_choice.vec)
   * - C1
     - The plan asserts the resets asynchronously, but the synchronizer and the flops behind it are all
       reset synchronously. At power-up, with ``rst_n`` low while ``clk`` is stopped and released before
       ``clk`` has made two edges, the core never sees the reset. The root count, the credits and the
       valid flags keep their power-up values, and lookups read rows at random pointers.
     - medium
     - The minimum reset lengths hold with both clocks running, and both resets are applied at
       power-up with both clocks running.
     - the four-state reset simulation, which starts from unknown values, and the start of every bench
       run, which applies both resets at their minimum lengths with random port inputs from a random
       start of every flop in the local runs (``make bench``); signoff starts its runs from zero and its
       gate-level runs at random
   * - C2
     - ``lk_req_ready``, ``upd_req_ready`` and ``ring_in_ready`` are registers cleared by the
       synchronized reset. With ``rst_n`` first sampled low at edge S, the synchronized reset is high
       after S+1 but the readies stay high until S+2. A lookup or command handed over at S+2 is thus
       taken while the logic behind the port is in reset, and is lost. The ring port behaves the same
       way in a ring reset.
     - medium
     - Each ready output is gated by the synchronized reset of its domain. Transfers at S and S+1 take
       place before the reset and are discarded, as the interface specification states.
     - every bench run that applies a reset: the ready and valid outputs must be low from the third
       edge after the pin falls until two edges after it is seen high again, with random inputs during
       the reset. Checking one edge earlier fails, so the design meets the bound exactly
   * - C3
     - A core reset that clears the core side of the register handshake while the ring's request is high
       drops the acknowledge within two ``clk`` cycles. The 5 ns ring side can catch a runt acknowledge
       and take read data that the reset is clearing, or the core repeats the access when the reset
       ends.
     - medium
     - The core side of the handshake has no reset apart from an arm flag. It answers a request taken
       during a core reset, or one that it already saw when the reset ended, with the error bit and
       data zero, holds acknowledge and data until the ring drops its request, and is idle after that.
     - ``test=ring_collisions`` (core reset at the minimum length in each ``clk`` cycle of a core
       access, one reply each), and the Murphi message model, which shows the failing case when the
       core side is reset. The sign-off crossings check holds the two-flop request synchronizer of
       the core side, and the planted fault ``crossing_single_flop`` cuts it to one flop
   * - C4
     - A read of LOOKUPS has been acknowledged when a ring reset clears the node. If the next request, a
       read of FAULTS, is raised while the synchronized acknowledge of the old access is still high, the
       node returns the LOOKUPS count as FAULTS without error. A ring reset that ends before the core has
       seen the request fall also lets the core capture the next message in the buffer, so that a
       SCRATCH write is performed as a CONTROL write.
     - medium
     - The node raises a core request only while its synchronized acknowledge is low, and the ring reset
       lasts at least 40 ns, which covers the return of the core side to idle.
     - ``test=ring_reset`` (ring reset at the minimum length in each ``clk`` cycle of a read of LOOKUPS
       or ENTRIES, followed by reads and a non-zero CONTROL write and read back), and the Murphi message
       model
   * - C5
     - A ring reset during a CONTROL write clears the node after the core side has taken the write.
       ``lookup_stop`` or ``update_stop`` changes and no reply reaches the master. When a short core
       reset falls between the capture and the write, CONTROL even holds the value after the core
       reset.
     - low
     - None in logic, because the master has lost the reply either way. The interface specification
       states the outcome, and software rewrites CONTROL after a ring reset.
     - ``test=ring_reset`` and ``test=both_resets`` (a ring reset, alone or with a core reset, during a
       CONTROL write), and the Murphi message model
   * - C6
     - The clock gates take ``scan_en`` as test enable. During shift each macro is clocked with shift data
       on its controls, and afterwards the root count holds shift data. Lookups after a scan test return
       translations from rows that the shift wrote.
     - low
     - None in logic. The specification requires both resets after a scan test, and a core reset
       empties the table without clearing the macros.
     - ``test=core_reset``, in which every range held before a core reset faults after it, and
       ``test=both_resets``, which ends with 40 cycles of shift with random scan inputs and traffic,
       then ``rst_n`` at its minimum length, after which the old ranges fault and normal traffic
       passes
   * - P1
     - The first placement missed 909 ps at SS by 160 ps on the root compare into the L1 address and
       by 113 ps on the L2 compare into the four L3 macros, which span about 100 um. Compares mapped
       as ripple chains, and the L3 address crossed two channels in the compare cycle.
     - high
     - The L3 address gets a transport register from the spare cycle, so the latency without
       contention becomes 13 cycles, at the limit. Every key compare is a tree over 4-bit groups. A
       root compare ahead of the request register was tried, needed an empty slot after each root
       write, and left too little of the cycle after the input budget, so it was dropped.
     - placement run 6 in ``runs/`` (-17.4 ps after repair), ``test=workload``, which reports the
       latency as ``FIGURE lookup_latency``, and ``test=fence_split_merge``

The first review also found that the plan placed the macro pins on a short edge. They lie on the
84 um and 46.8 um edges, and the plan was corrected. It worked the cascaded split's write order, the
12-cycle latency, the response queue credits, the pointer encodings, the translation arithmetic, the
reuse of freed rows, clear, back-pressure on both response channels and bad opcodes through the plan
without finding a fault.

After the first review the fence lost the drain counter of the first plan. An engine access uses the
cycle in which its slot passes its level, and slots do not overtake. A lookup therefore sees the writes
of older slots and none of younger ones. The Murphi pipeline model finds no error without the drain,
and ``test=fence_split_merge`` covers the change.

Guard ranges
============

Release 1.1 adds the guard range as an ECO on the database of release 1.0. The plan of the change was
reviewed once, with the statement of work, the released repository and the plan to go on, and was
changed as E1 to E5 give before the work began.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - With the RTL, bench and vectors edited in place, a clean checkout synthesizes the base with the
       new term already in, and the ECO has nothing to change. Built from release 1.0's RTL in the same
       checkout instead, the base fails ``rtl`` (the fault bit differs) and ``gatesim``
       (``below_base.vec`` expects a hit on a range with permission 0), and a frozen table in the main
       configuration stops the base's own run.
     - high
     - Release 1.0's RTL, bench, vectors and configuration stay as they are. The change is a set of
       patches in ``eco/`` that make applies to a copy, and the ECO has a sign-off configuration of its
       own with the frozen table.
     - ``make signoff``, which builds release 1.0's database and then the ECO and signs off the ECO
       with ``signoff/sheema_rst_guard.toml``, and ``make signoff-1.0`` on the same database
   * - E2
     - Spare cells placed into the routed layout find no free site, since fill is placed before detailed
       routing and again in each repair round, and about 400 added cells make the repair stage route
       every net again.
     - high
     - No spare cells. The ECO adds the cells that it needs in sites freed from fill and moves no other
       cell.
     - the ``frozen`` check of the ECO's sign-off (placement and clock tree kept, the removed fill cells
       listed as the only exception)
   * - E3
     - Synthesis flattens the design and keeps names on flops only, so no net ``hit`` is left to cut,
       and its readers may be copies. A gate at the hit would also lengthen every compare path, whose
       slack in the leaf check group is +52.6 ps.
     - high
     - Cut at flops: the registered empty flag is ORed with "no permission bit set" from the registered
       leaf entry, and the compare and offset-add paths are left as they are.
     - ``equiv`` against the netlist of the patched RTL, and the changed paths before and after in the
       ECO's run record
   * - E4
     - The planted fault R2 deletes the line that the change edits, so its patch no longer applies to
       the patched copy and ``faults`` fails. The vector generator gives 1 range in 16 permission 0,
       so 88 of 95 expected hits in ``merge_choice.vec`` turn into faults, which hide a wrong entry.
     - medium
     - R2 is rebased onto the ECO's patch. The review vectors keep a permission of 1 to 15, and guard
       ranges come in cases of their own (``guard_ranges.vec``) and at a stated rate in the random runs.
     - the ``faults`` check of the ECO's sign-off, and the bench runs of the patched copy
   * - E5
     - The bench already has the twelve runs that the bench rules allow, and its vector files can
       express neither a modify under traffic nor a FAULTS read.
     - medium
     - The new cases go into existing runs, the modify under traffic and the FAULTS read as tasks.
     - the runs in the table below

The cases of the change and the runs of the patched bench that hold them:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - case
     - run and task
   * - guard range as the first, a middle and the last entry of the table, each looked up at base - 1,
       base, middle, limit and limit + 1, then a modify of a guard to a hit, of a hit to a guard and the
       delete of a guard
     - ``test=commands_r2``, task ``guard_layout``
   * - guard ranges first, between two hits and last, overlap against a guard, modify both ways, delete,
       and 240 ranges (one in four a guard) through splits, merges and raises
     - ``test=r1_r2_r3_merge_vectors``, vector file ``guard_ranges.vec``
   * - a modify that clears a range's permission bits and one that sets them again, each with new remote
       fields, with lookups of the range offered in every cycle; every answer is the old hit, a fault or
       the new hit, in order of acceptance, and each is seen
     - ``test=fence_split_merge``, task ``guard_modify_under_traffic``
   * - FAULTS read over the ring before and after 64 lookups (32 into a guard, 16 hits, 16 into a gap),
       with the lookups quiet, against the bench's count of 48 faults
     - ``test=ring_collisions``, task ``guard_fault_count``
   * - guard ranges at one range in 8, inserted or modified with permission 0
     - ``test=random`` and the mixed part of ``test=workload``
   * - the patched copy without the new term
     - the ECO's planted fault ``no_guard_term``, which must fail ``bench``
