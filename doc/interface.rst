==================================
Sheema-RST interface specification
==================================

Sheema-RST is one flat block, ``sheema_rst``, with a lookup channel on the north edge and an update
channel, a register ring and the scan ports on the south edge. The lookup and update channels run on
``clk`` and the ring on ``ring_clk``, which is asynchronous to it. The design behind these ports, the
encoding of update commands and the table algorithm are given in the Sheema-RST specification.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 11 9 46

   * - port
     - dir
     - bits
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 909 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - ring clock, 5 ns
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - south
     - ring reset, active low
   * - ``lk_req_valid``
     - in
     - 1
     - ``clk``
     - north
     - lookup request valid
   * - ``lk_req_ready``
     - out
     - 1
     - ``clk``
     - north
     - lookup request accepted when high with valid
   * - ``lk_req_addr``
     - in
     - 48
     - ``clk``
     - north
     - fabric address, key in bits 47:16, offset in bits 15:0
   * - ``lk_req_tag``
     - in
     - 12
     - ``clk``
     - north
     - request tag, returned with the response
   * - ``lk_rsp_valid``
     - out
     - 1
     - ``clk``
     - north
     - lookup response valid
   * - ``lk_rsp_ready``
     - in
     - 1
     - ``clk``
     - north
     - lookup response taken when high with valid
   * - ``lk_rsp_tag``
     - out
     - 12
     - ``clk``
     - north
     - tag of the request
   * - ``lk_rsp_fault``
     - out
     - 1
     - ``clk``
     - north
     - no range covers the key, or the key falls in a guard range (permission bits all zero; not in
       release 1.0)
   * - ``lk_rsp_node``
     - out
     - 12
     - ``clk``
     - north
     - remote node, zero on a fault
   * - ``lk_rsp_addr``
     - out
     - 48
     - ``clk``
     - north
     - remote address, zero on a fault
   * - ``lk_rsp_perm``
     - out
     - 4
     - ``clk``
     - north
     - permission bits of the range, zero on a fault
   * - ``upd_req_valid``
     - in
     - 1
     - ``clk``
     - south
     - update command valid
   * - ``upd_req_ready``
     - out
     - 1
     - ``clk``
     - south
     - update command accepted when high with valid
   * - ``upd_req_data``
     - in
     - 128
     - ``clk``
     - south
     - update command beat
   * - ``upd_rsp_valid``
     - out
     - 1
     - ``clk``
     - south
     - update response valid
   * - ``upd_rsp_ready``
     - in
     - 1
     - ``clk``
     - south
     - update response taken when high with valid
   * - ``upd_rsp_tag``
     - out
     - 12
     - ``clk``
     - south
     - tag of the command
   * - ``upd_rsp_status``
     - out
     - 4
     - ``clk``
     - south
     - status of the command
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - south
     - ring message from the previous node valid
   * - ``ring_in_ready``
     - out
     - 1
     - ``ring_clk``
     - south
     - ring message taken when high with valid
   * - ``ring_in_data``
     - in
     - 48
     - ``ring_clk``
     - south
     - ring message
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - south
     - ring message to the next node valid
   * - ``ring_out_ready``
     - in
     - 1
     - ``ring_clk``
     - south
     - ring message taken when high with valid
   * - ``ring_out_data``
     - out
     - 48
     - ``ring_clk``
     - south
     - ring message
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, 0 in the functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - south
     - test mode, 0 in the functional mode
   * - ``scan_in``
     - in
     - 9
     - chain
     - south
     - scan inputs, bits 7:0 on ``clk`` chains, bit 8 on the ``ring_clk`` chain
   * - ``scan_out``
     - out
     - 9
     - chain
     - south
     - scan outputs, in the same order

Port timing
-----------

The budgets give the share of the clock period that is taken outside the block, on inputs and on
outputs. Inputs are driven by a ``BUFx4_ASAP7_75t_L`` and outputs drive 8 fF.

=========================================  ============  ========================
ports                                      clock         outside share, in and out
=========================================  ============  ========================
``lk_req_*``, ``lk_rsp_*``                 ``clk``       40%
``upd_req_*``, ``upd_rsp_*``               ``clk``       50%
``ring_in_*``, ``ring_out_*``              ``ring_clk``  45%
all other ports                                          40%
=========================================  ============  ========================

Each output is driven from a register, or from a register gated by the synchronized reset of its
domain. ``rst_n`` and ``ring_rst_n`` are asynchronous and are synchronized inside the block.

Handshakes
==========

The three channels use valid and ready. A transfer takes place at a rising edge of the channel clock at
which both are high. A source holds valid high and its data stable until the transfer. The block
follows the same rule on its outputs, except that a reset withdraws what it holds (see Resets). The
ready outputs of the block do not wait for valid.

Lookup channel
==============

A lookup carries a 48-bit address and a 12-bit tag. Tags are returned as given and need not be unique.
The response carries the tag, the fault bit and, on a hit, the remote node, the remote address and the
permission bits, computed as given in the specification, section Translation.

Responses return in the order in which the requests were accepted, one for each request. The response
to a request accepted at edge 0 is valid from edge 12, or from the handshake of the response before it
when that is later, until its own handshake. Without contention that handshake takes place at edge 13.
Updates do not delay a response in the queue.

At most 16 lookups are in flight, counted from the request handshake to the response handshake.
``lk_req_ready`` is high in a cycle when, after the transfers at the edge that starts it, fewer than 16
lookups are in flight, the cycle is not held for an engine access, ``lookup_stop`` is low and the
core is out of reset. With ``lk_rsp_ready`` held low, 16 requests are accepted, and the next one is
accepted at the edge after the first response handshake. With ``lk_rsp_ready`` high and no updates,
one request is accepted at each edge.

Each access of the update engine takes one lookup slot, the first cycle without a request handshake.
When a request is accepted in the cycle in which an access is waiting, ``lk_req_ready`` is held low for
the next cycle to make room. An access thus waits at most two cycles for its slot, and lookups cannot
starve the updates. A probe waits for a cycle in which ``lk_req_ready`` is already low, so a probe
holds ``lk_req_ready`` low for one cycle even when no request is offered.

Update channel
==============

An update command is one beat. Its encoding, the opcodes, the fields that each opcode uses and the
status codes are given in the specification, section Update commands. Each command returns one response
with its tag and status.

The block works on one command at a time. ``upd_req_ready`` is low from the acceptance of a command until
its response has been taken, and while ``update_stop`` is set or the core is in reset. The response holds
its tag and status until ``upd_rsp_ready`` takes it. Responses therefore return in command order. A
refused command (overlap, not found, full, bad opcode or bad range) leaves the table unchanged.

The engine carries out a command as a sequence of engine accesses, one at a time, as given in the
specification, section Table algorithm. An engine access is a probe, a read or a write of one row at
one level (a leaf entry at the leaf level), or a root operation. Every engine access of a command, the
frees at the end of a delete included, is made before its response is offered. A command with n engine
accesses offers its response at most 30 + 14 x n cycles after its acceptance, whatever the lookup
traffic. The specification derives this bound in section Update engine. A command without an access
(bad opcode, bad range, or a delete or modify on an empty table) offers its response 2 cycles after its
acceptance.

Register ring
=============

The ring is a daisy chain of nodes addressed by hop count. The master sends a request with a hop count
equal to the number of nodes between it and the target, and each node that forwards the request lowers
the count by one. The node with a count of zero executes the request and sends the reply on towards the
master. Replies pass the other nodes unchanged, and the master takes all replies.

Message
-------

========  =========================================================
bits      field
========  =========================================================
47        reply (1) or request (0)
46        write (1) or read (0)
45        error, in replies
44 : 40   hop count
39 : 32   register address
31 : 0    data
========  =========================================================

A reply has the reply bit set, the request's write bit and address, a hop count of zero and the error
bit. Its data is the value read, or the register's value after a write, and zero when the error bit is
set. A node that executes a request ignores its error bit and, in a read, its data. A node that forwards
a request changes only its hop count.

The node holds one message in its buffer and one on ``ring_out``, used in order, and messages leave the
node in the order in which they arrived. A reply or a forwarded message is driven onto ``ring_out`` only
when ``ring_out`` is empty or its message is being taken, and it stays there unchanged until it is
taken. A forwarded message that meets a reply of this node waits and is not lost. ``ring_in_ready`` falls
at the edge that fills the buffer and rises at the edge at which the buffer moves to ``ring_out``. The
node thus takes at most one message every two ``ring_clk`` cycles. A request whose hop count exceeds the
number of nodes returns to the master as a request, with its hop count lowered by the number of nodes.

Reply times are counted in ``ring_clk`` cycles from the edge at which the request is taken to the
handshake of its reply, with ``ring_out_ready`` high. A forwarded message, a reply for a ring-domain
register and the error reply to an unknown address or to a write of any RO register, the core registers
included, leave after 2 cycles. A read of a core register and a write of CONTROL are answered through
the handshake with the core domain, during a core reset too. The node raises its request to the core at
the edge after it takes the message, or at the third edge after the previous core reply appeared on
``ring_out`` when that is later, and the reply's handshake follows 4 cycles after the request rises. At
the functional clocks such a reply therefore leaves after 5 cycles, or after 6 when the request is taken
at the edge after the previous core reply appeared. A synchronizer that resolves one edge late, as
counted in the specification, section Minimum reset lengths, can add one cycle each to the rise of the
acknowledge, to its sampling in the node and to the wait for the previous acknowledge to be seen low.
The reply then leaves after 5 to 7 cycles, and after up to 9 when the request is taken at one of the
two edges after the previous core reply appeared.

``clk`` must run while the ring carries traffic. A core-register request leaves the node's buffer only
when its acknowledge returns, so an access to a core register of an instance whose ``clk`` is stopped
is never answered. ``ring_in_ready`` of that node then stays low, and the whole ring stops, the other
instance included.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 9 12 9 9 61

   * - address
     - name
     - domain
     - access
     - contents
   * - 0x00
     - ID
     - ring
     - RO
     - 0x52535401
   * - 0x01
     - SCRATCH
     - ring
     - RW
     - 32 bits, zero after a ring reset
   * - 0x10
     - STATUS
     - core
     - RO
     - bit 0 table empty, bit 1 engine busy (high from the acceptance of a command until its response
       is offered, and low while a response waits to be taken), bits 31:2 read as zero
   * - 0x11
     - CONTROL
     - core
     - RW
     - bit 0 ``lookup_stop`` holds ``lk_req_ready`` low, bit 1 ``update_stop`` holds ``upd_req_ready``
       low, zero after a core reset. Bits 31:2 are ignored on a write and read as zero, so the reply
       to a write carries bits 1:0 of the written data.
   * - 0x12
     - ENTRIES
     - core
     - RO
     - number of ranges in the table, 0 to 3,072
   * - 0x13
     - LOOKUPS
     - core
     - RO
     - lookup request handshakes, 32 bits, wrapping
   * - 0x14
     - FAULTS
     - core
     - RO
     - lookup response handshakes with the fault bit, 32 bits, wrapping; from release 1.1 this
       includes the faults of guard ranges
   * - 0x15
     - UPDATES
     - core
     - RO
     - update response handshakes, 32 bits, wrapping

STATUS, ENTRIES and the counters are zero after a core reset, except that STATUS bit 0 reads one. An
access to any other address and a write to an RO register return the error bit and change nothing.
LOOKUPS wraps after 2^32 / 1.1 GHz = 3.9 s at full rate.

Requests that meet
==================

Lookups and updates
-------------------

Each update takes effect at one write, its effect point, between its acceptance and its response. A
lookup accepted at or before the edge at which the command is accepted sees the table before the
command. A lookup accepted after the response handshake sees it after the command. A lookup accepted
in between sees the table either before or after, and lookups accepted later see no earlier state than
lookups accepted before them. Lookups of keys that the command does not change return the same result
throughout, whatever splits, merges and raises the command makes. The leaf entry of a range is written
at once, so a modify that clears or sets its permission bits gives each lookup either the old range's
result or the new one's, a hit with the old fields or a fault, never a mix. The two rows for guard
ranges hold from release 1.1, and release 1.0 returns a hit with permission zero in their place.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - command
     - lookups accepted before it
     - lookups accepted while it runs
     - lookups accepted after its response
   * - insert, done
     - fault in the new range
     - fault, or hit in the new range
     - hit in the new range
   * - delete, done
     - hit in the old range
     - hit in the old range, or fault
     - fault in the old range
   * - modify, done
     - old remote fields
     - old or new remote fields, never a mix
     - new remote fields
   * - modify of a range to permission 0, done
     - hit with the old fields
     - hit with the old fields, or fault
     - fault
   * - modify of a guard range to permissions other than 0, done
     - fault
     - fault, or hit with the new fields
     - hit with the new fields
   * - clear
     - the table as it was
     - the table as it was, or fault everywhere
     - fault everywhere
   * - refused
     - unchanged
     - unchanged
     - unchanged

Updates and updates
-------------------

A command is accepted only after the response to the previous one has been taken, and each command
sees all earlier ones complete. An insert of a base that is already in the table returns overlap. A
delete or modify that follows the insert of its base finds it, and an insert that follows the delete of
the only range that it overlapped is not refused as overlap.

Register accesses and traffic
-----------------------------

A read of LOOKUPS, FAULTS or UPDATES counts all events up to the edge at which the request entered
``ring_in`` and no event after its reply appeared on ``ring_out``. Events in between may or may not be
counted. ENTRIES and STATUS bit 0 give their value at one edge between the request entering
``ring_in`` and its reply appearing on ``ring_out``, and STATUS bit 1 reads one when the access is
performed while a command is in progress. Once the reply to a CONTROL write that sets ``lookup_stop``
has appeared on ``ring_out``, no lookup is accepted. After the reply to a write that sets
``update_stop``, no command is accepted, and a command that was accepted earlier completes and returns
its response. Clearing either bit lets the channel run again.

Both response channels held
---------------------------

With ``lk_rsp_ready`` and ``upd_rsp_ready`` both low, lookups are accepted until 16 are in flight, and
the command in progress completes and holds its response. The accesses of the engine need no queue
entry, and an update completes while the lookup responses are held. When either ready rises, its channel
delivers its responses in order, with none lost and none repeated. Holding one channel does not delay
the other, apart from the short holds of ``lk_req_ready`` for engine accesses.

Resets
======

Each reset must last at least the minimum length given in the specification, section Minimum reset
lengths, with its clock running, and it may start again at any time after the previous one has ended.
It passes through a two-stage synchronizer in its domain. Let S be the first rising edge of the domain
clock at which the reset port is sampled low, and T the first edge at which it is sampled high again.
The domain is in reset from edge S+1 until edge T+1, and its logic is cleared at edge S+2. A sample
taken while the port changes may move S or T by one edge.

While a domain is in reset, its ready outputs are low and its valid outputs are low. Each of them is
gated by the synchronized reset, so it is forced low when the synchronized reset rises after edge S+1,
before the registers behind it clear. A transfer at edge S or S+1 is accepted and then discarded by the
reset without a response. The ready outputs rise at edge T+2 at the earliest, so the first transfer
after a reset can take place at edge T+3. A request offered from the first cycle after the reset is
accepted as soon as ready rises.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - reset during
     - outcome
   * - lookups in flight or in the queue
     - ``rst_n`` discards them without responses, and ``lk_rsp_valid`` falls without a handshake.
   * - a command in progress
     - ``rst_n`` discards it without a response. The table is empty after the reset, whatever part of
       the command was written.
   * - a held update response
     - ``rst_n`` withdraws it, and ``upd_rsp_valid`` falls without a handshake.
   * - a ring access to a core register
     - There is one reply. When ``rst_n`` is low from the edge at which the request is taken until the
       reply appears, the reply carries the error bit and data zero and nothing is written. When
       ``rst_n`` has risen before the request is taken and stays high until the reply appears, the
       access is done. Otherwise either outcome is possible, and a write that is done before the reset
       is then cleared by it.
   * - a message in the ring node or on ``ring_out``
     - ``ring_rst_n`` discards it, and ``ring_out_valid`` falls without a handshake. The master gets no
       reply for it. A CONTROL write that was in progress may or may not take effect, and software
       rewrites CONTROL after a ring reset.
   * - lookups and updates
     - ``ring_rst_n`` leaves them running, and CONTROL keeps its value unless a CONTROL write was in
       progress.
   * - any traffic, with both resets
     - Both sets of outcomes apply, and the block starts with an empty table.

After a core reset the table is empty, all lookups fault, and CONTROL, ENTRIES and the counters are
zero. After a ring reset SCRATCH is zero, and CONTROL holds either its old value or the value of a
CONTROL write that the ring reset dropped. At power-up and after a scan test, both resets must be
applied for at least their minimum lengths with both clocks running, and software writes CONTROL once
both have ended. Until the ring reset clears the ring node, its buffer can hold a CONTROL write of
random content, which is performed when the core side first sees it after the core reset has ended. The
assertions in the RTL hold only once both resets have been applied, because before that the flops that
they read hold their power-up values.

Scan
====

In the functional mode ``scan_en`` and ``scan_mode`` are held at 0. In the shift mode both are held at 1
and both clocks run at 100 MHz. Chains 0 to 7 are clocked by ``clk`` and chain 8, which holds every
flop of the ring domain, by ``ring_clk``. The macros are written with shift data during shift. After a
scan test the ring node can offer a message of random content on ``ring_out`` or raise a core request,
so both resets must then be applied as at power-up (see Resets). In ``scan_mode`` the resets follow
their ports without synchronization.
