Placement after the pipeline timing changes
===========================================

Run place 6 placed the netlist of commit 3eead6c (34,757 standard cells after scan
replacement and repair, ``ROOT_KEYS`` = 31) with ``make place`` from an empty build folder.
It is the first run whose slow-corner slack after placement lies within the target of
-45 ps.

Runs place 1 to 4 missed the period on the root compare into the L1 address (-160 ps before
repair) and on the L2 compare into the four L3 macros (-113 ps), which spread over about
100 um. Three RTL changes followed. The L3 address got a transport register from the
plan's spare cycle, so the L2 compare ends in a register beside the L3 macros and the
uncontended latency became 13 cycles, the limit. Every key compare became a tree over 4-bit
groups. The leaf check forms the remote address as one carry-save sum beside its two bound
compares. A fourth change, the root compare moved into the request cycle, was taken back
after run place 5 showed it: the key arrives at 40% of the period and fans out to 31
comparators, which left 494 ps and -191 ps after repair.

Before timing repair the root compare into the L1 address is still the worst group, and
``repair_timing`` then takes it from -220 ps to a positive slack::

   group                                            endpoints   worst_ps       tns_ps
   lookup.l1_ram                                            6     -220.0      -1023.9
   lookup.stage1_l1_addr                                    6     -174.4       -772.9
   lookup.stage8_leaf_bank                                 12      -66.8       -708.2

   worst slack max -17.4
   tns max -282.3
   worst slack min -7.4

The worst path after repair runs from the L3 row register (``engine.tap_l3_row`` is the
name that flattening gave it) through the L3 compare into the leaf bank one-hot of the leaf
pointer register, 21 cells deep. The next one is the L1 compare into the L2 address at
-15.8 ps. Global routing has no overflow, M6 is 22.7% used, and the worst M6 cut is 55.1%
of the free tracks against the plan's 70%.

.. list-table::
   :header-rows: 1

   * - figure
     - place 4
     - place 6
   * - WNS after repair (ps)
     - -12.5
     - -17.4
   * - TNS after repair (ps)
     - -110
     - -282
   * - WNS before repair (ps)
     - -174.4
     - -220.0
   * - uncontended latency (cycles)
     - 12
     - 13
   * - worst M6 cut
     - 62.5%
     - 55.1%

Clocks are ideal, so neither the early macro clock of the plan nor clock skew is in these
figures, and every path into an SRAM rests on its typical-only view and is an estimate.
Hold, the fast corner, the shift mode and routing were not run here.

.. image:: place_6.png
