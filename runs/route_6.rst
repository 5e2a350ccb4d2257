Route 6: the frozen RTL
=======================

Run route 6 built the frozen RTL (commit 5d56949, root separator valid flags as registers) from
synthesis with the flow of that commit: port buffers and scan control trees, the new grid, the clock
tree with the tap, clock gate and port register balances, clock nets on M5 to M7, routing and the
repair stage. It is the first run that the committed files rebuild. The repair stage had not
finished when the session ended, so the run has no repaired figures and no ``signoff`` run.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - setup TNS at SS (ps)
     - hold at FF (ps)
   * - placement, ideal clocks
     - -24.7
     - -191
     - not judged
   * - after the clock tree and repair
     - -0.5
     - -1
     - +1.9
   * - after global routing and repair
     - -35.5
     - -579
     - -3.0
   * - routed, extracted
     - -31.3
     - -625
     - -6.4

The probe taps from the root count into the engine, which missed by up to 63.6 ps in run route 5,
no longer appear among the failing paths. The detailed router took 13 passes to clear its last 69
violations. Before the repair stage the worst paths were the enables of the separator clock gates,
which the gates sample early because each gate sits ahead of its own clock branch, and the root
compare into the L1 address::

   acc_root_op[0]$_SDFFCE_PN0P_ -> lookup.root.key_gates[7].gate.gate  -31.3
   lookup.root.key[28]$_DFF_P_ -> lookup.l1_ram.macro  -28.2

The repair stage added its cells and rerouted the changed and neighbouring nets, and then stopped in
detailed routing on a pin of the response queue, as in run route 5::

   attempt 1: no access point on lookup.queue.entries\[608\]$_DFF_P_, its nets are routed again

The second start of the router was routing the whole design again, which takes about as long as the
first detailed route. The repair stage was started again on the same routed database with every new
and resized cell kept one site clear of its neighbours. It added the same 178 cells and stopped at
the same pin::

   [ERROR DRT-1231] Pin lookup.queue.entries\[608\]$_DFF_P_/D does not have access point

So the stop does not come from a new cell abutting the flop. The flop lies three rows below the north
edge of the core, and the router's pin access step at the start of the run had found an access point
for every pin (``#stdCellPinNoAp = 0``). The cause was not found. The repair stage now swaps Vt
first and routes only when it has to add or resize cells (run route 7), and run route 6 was left
without a repaired database.

The separator clock gates were clocked 190 ps before their registers, because placement left each
gate at the edge of its registers nearest its enable logic, up to 60 um from them, and its gated
branch began with that wire. The L1 SRAM led its registers by 27 ps in late arrivals at the tree
stage, but by 54 ps in the routed setup check, which derates the SRAM clock's own branch early. Run
route 7 takes up both.
