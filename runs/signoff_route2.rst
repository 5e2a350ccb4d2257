Whole sign-off of run route 2
=============================

``signoff run signoff/sheema_rst.toml`` was run in full on the routed database of run route 2
(RTL of commit 3eead6c), eight jobs, while the machine also ran synthesis, a bench build and
two flow experiments. The verdict was SIGNOFF FAIL, with 20 checks passed::

   SIGNOFF FAIL sheema_rst (not signed off): 20 passed; failed: mutants, equiv, rtl; open: gatesim, ir, slack, clocks, electrical, record

Equivalence of the RTL, the synthesized netlist and the routed netlist passed in both ``equiv``
and ``rtl``. They failed only because ``signoff/pending`` still listed them from the older
database of run backend 1, and the two rows were taken out. DRC (990 s), LVS, structure,
crossings, power (85.1 mW), bench (lookups_per_kcycle 1000, lookup_latency 13), sdc,
constrained and exceptions passed.

``mutants`` could not run. Its bench build was stopped by the tool's time limit under the
machine load::

   error run: make exited with 2: make: *** [...verilated.mk:286: Vbench___024root__0_long0.o] Terminated

The gate-level runs found one real miss. The routed netlist fails ``test=both_resets`` from
every start state, while the synthesized netlist passes it::

   fail final/test=both_resets: fails from seed1, seed2, seed3, ones: BENCH FAIL 19 errors, after: ERROR 56981.300 ns cycle 62669: ring message [reply 1 write 1 error 1 hop 14 addr fb data ffffffff] came out with nothing outstanding

The synthesized netlist's ``test=r4_full_ascending`` ran out of time once from seed 2 under the
same load.

Static IR drop, clock port skew, slack and the scan enable stayed open as in run route 2::

   fail drop/VDD: 3.3104 % (at most 3), 23.2 mV at wire12607 (98.118, 67.23)
   fail drop/VSS: 3.2484 % (at most 3), 22.7 mV at lookup.l1_ram.macro (62.017, 56.928)
   fail hold/func/SS: -0.00614 ns (at least 0), scan_in[0] to lookup.root.separators[1][427]$_DFFE_PP_/SI
   fail hold/func/FF: -0.009418 ns (at least 0), lookup.stage8_leaf_bank[0]$_DFF_P_/QN to lookup.leaf_ram_0.macro/ce_in

The clock report read a mean insertion delay of 660 ps at SS. One gate for all 992 root
separator flops had put four buffer levels behind it, the tree builder added up to five delay
buffers elsewhere to match, and the flow's tap balance raised its own target in every round and
added three to eight more ahead of each tap. The changes that followed are a clock gate for each
separator, a fixed target for the tap balance, a balance of the port registers, port buffers and
buffer trees for the scan controls (run route 3).
