Impatiens-QM interface
======================

This page lists every port and configuration register of ``qm_top`` and of the
slice ``qm_slice``, with the cycle at which each response appears. The rules
behind the responses (allocation, admission, occupancy, resets) are in the
plan. Cycle numbers count rising edges of ``clk``. A request is *accepted* at
the edge where its ``valid`` and ``ready`` are both high, and that edge ends
cycle 0.

Top-level ports
---------------

Queue numbers are 9 bits: slice ``q[8:6]``, port within the slice ``q[5:4]``
and class ``q[3:0]``. The parity of a queue is ``q[0]``. Inside a slice a queue
is named by its 6-bit local number ``q[5:0]``, and within its parity by the
5-bit index ``q[5:1]``.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ==========================================================
port           dir   bits  function
============== ===== ===== ==========================================================
``clk``        in    1     core clock, 800 MHz, southwest corner
``rst_n``      in    1     core reset, active low, asynchronous at the pin
``cfg_clk``    in    1     ring clock, 100 MHz, asynchronous to ``clk``
``cfg_rst_n``  in    1     ring reset, active low, asynchronous at the pin
``scan_en``    in    1     scan shift enable; also forces every clock gate open
``scan_mode``  in    1     test mode; the reset pins bypass their synchronizers
``scan_in``    in    60    scan chain inputs
``scan_out``   out   60    scan chain outputs
============== ===== ===== ==========================================================

Chains 0 to 2 are the top's ``clk`` chains and chain 3 its ``cfg_clk`` chain.
Slice ``s`` owns chains ``4 + 7s`` to ``10 + 7s``, of which the last is its
``cfg_clk`` chain. No chain mixes the two clocks.

Ingress links (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~

There are four links, ``ing0_`` to ``ing3_``, each with four lanes. Lane ``i``
of link ``K`` is global lane ``4K + i`` and uses bit ``i`` of each 1-bit
signal and field ``i`` of each bus (``ingK_req_queue[9i+8:9i]``).

====================== ===== ===== ===================================================
port                   dir   bits  function
====================== ===== ===== ===================================================
``ingK_req_valid``     in    4     enqueue request present
``ingK_req_ready``     out   4     lane can take a request this cycle
``ingK_req_queue``     in    36    9-bit queue number per lane
``ingK_rsp_valid``     out   4     response present
``ingK_rsp_drop``      out   4     the cell was not admitted
``ingK_rsp_addr``      out   76    19-bit cell address per lane
====================== ===== ===== ===================================================

Each lane is its own valid/ready channel, and until its request is accepted a
lane may lower ``req_valid`` or change ``req_queue``. ``req_ready`` comes from
a register, depends only on the lane's own buffer and reset, and is high while
the lane's two-entry buffer holds at most one request. Responses have no back-pressure and
come back on the requesting lane in request order. Without contention a
response appears in cycle 8. When the lane's request has to wait ``w`` cycles
for its slot, the response appears in cycle ``8 + w``.

``rsp_drop`` and ``rsp_addr`` are zero while ``rsp_valid`` is low, and
``rsp_addr`` is zero on a drop. An admitted cell gets the address
``(s * PAGES + page) * 16 + cell``, where ``s`` is the slice, ``page`` the
slice's own page number and ``cell`` the offset within the page.

Egress links (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~

There are eight links, ``egr0_`` to ``egr7_``. Link ``J`` serves slice ``J``
only. Lane 0 carries the even queues of the slice and lane 1 the odd ones, so
a queue is named by its 5-bit index ``q[5:1]``. Field ``i`` of a bus belongs to
lane ``i``.

====================== ===== ===== ===================================================
port                   dir   bits  function
====================== ===== ===== ===================================================
``egrJ_deq_valid``     in    2     dequeue request present
``egrJ_deq_ready``     out   2     high whenever the core is out of reset
``egrJ_deq_queue``     in    10    5-bit queue index per lane
``egrJ_rsp_valid``     out   2     dequeue response present
``egrJ_rsp_empty``     out   2     the queue held no cell
``egrJ_rsp_addr``      out   38    19-bit cell address per lane
``egrJ_enq_valid``     out   2     a cell was admitted to a queue of this lane
``egrJ_enq_queue``     out   10    5-bit queue index per lane
====================== ===== ===== ===================================================

Each lane is likewise its own valid/ready channel, and until its request is
accepted a lane may lower ``deq_valid`` or change ``deq_queue``. A dequeue
response appears in cycle 6, in request order. A dequeue of an
empty queue returns ``rsp_empty`` and changes nothing. ``rsp_empty`` and
``rsp_addr`` are zero while ``rsp_valid`` is low, and ``rsp_addr`` is zero
when ``rsp_empty`` is high.

The enqueue notice tells the scheduler that a queue gained a cell. It appears
in cycle 7 after the enqueue request was accepted on its ingress lane (one
cycle before the ingress response) and only for admitted cells.
``enq_queue`` is zero while ``enq_valid`` is low.

The notice also bounds the time the ingress pipe has to write the cell. A
scheduler that dequeues a queue only for cells it has been notified of
issues the dequeue in cycle 7 at the earliest and receives the address in
cycle 13, five cycles after the ingress response. The ingress pipe must
therefore finish the cell's write to the buffer within five cycles of its
enqueue response, so that a read started with that address finds the new
contents. A dequeue can take the cell before its notice (accepted from cycle
3 on, when the admission in cycle 5 has updated the queue's count) and then
returns the address as early as cycle 9. A scheduler that dequeues ahead of
its notices must itself hold back such a read until the write has ended.

For example, an enqueue accepted in cycle 100 gives the notice in cycle 107
and the address to its lane in cycle 108. The scheduler dequeues the queue in
cycle 107, gets the same address in cycle 113, and starts its read then, by
which time the pipe's write must be complete.

Configuration ring (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================== ===== ===== =====================================================
port                 dir   bits  function
==================== ===== ===== =====================================================
``ring_in_valid``    in    1     frame present
``ring_in_ready``    out   1     ring can take a frame; low while any node is in reset
``ring_in_data``     in    30    frame
``ring_out_valid``   out   1     frame present
``ring_out_data``    out   30    frame; zero while ``ring_out_valid`` is low
==================== ===== ===== =====================================================

All ring signals are on ``cfg_clk``. A frame has these fields:

======= ========== =================================================================
bits    field      meaning
======= ========== =================================================================
29      write      1 for a write, 0 for a read
28:25   node       0 for the top, ``s + 1`` for slice ``s``
24:18   register   register number within the node
17:2    data       write data; read data in the answer
1       ack        set by the node in its answer
0       retry      set when the node could not take the frame
======= ========== =================================================================

The master sends frames with ``ack`` and ``retry`` clear. A frame passes the
nodes in the order top, slice 0 to slice 7; node ``n`` takes a frame
addressed to it at the ``cfg_clk`` edge ``n`` cycles after the edge that
accepted it. A frame leaves at ``ring_out`` 10 ``cfg_clk`` cycles after it was
accepted if no node took it. A node that takes
a frame removes it from the ring, carries out the access in the ``clk``
domain, and later puts the answer (``ack`` set, ``data`` holding the read data,
or the written data for a write, other fields unchanged) into the ring at the
first cycle in which no frame arrives at it. A node that is busy with an
earlier frame, or whose core is in reset, passes a frame addressed to it with
``retry`` set, and the master sends it again. A frame with ``ack`` or
``retry`` already set, or addressed to another node, passes unchanged. A frame
addressed to a node number above 8 leaves unchanged, with neither flag.

A master that keeps the ring full delays answers: an answer waits for a cycle
without an arriving frame. At most one access per node is outstanding.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

Registers are 16 bits on the ring. Reading an unused register number returns
zero, and writing one or a read-only register changes nothing. Both are
answered with ``ack``. The registers live in the ``clk`` domain and return to
their reset values under ``rst_n``.

Top node (node 0):

===== ============== ====== ===================================================== =========
reg   name           access contents                                              reset
===== ============== ====== ===================================================== =========
0     ``free_total`` RO     bits 14:0, the free-page total that admission uses    --
1     ``pages``      RO     bits 11:0, ``PAGES``, the pages per slice             ``PAGES``
===== ============== ====== ===================================================== =========

Slice node (node ``s + 1``):

===== ================= ====== ================================================== =========
reg   name              access contents                                           reset
===== ================= ====== ================================================== =========
0     ``class_code_0``  RW     codes of classes 0 to 3, class ``c`` in bits       ``0x8888``
                               ``4(c mod 4) + 3 : 4(c mod 4)``
1     ``class_code_1``  RW     classes 4 to 7                                     ``0x8888``
2     ``class_code_2``  RW     classes 8 to 11                                    ``0x8888``
3     ``class_code_3``  RW     classes 12 to 15                                   ``0x8888``
4     ``free_count``    RO     bits 11:0, the slice's free pages                  ``PAGES``
5     ``reserved_min``  RW     bits 3:0, the reserved minimum ``R``, in the ECO   0
                               revision only
===== ================= ====== ================================================== =========

Unused bits read as zero.

Register 5 exists in the ECO revision of the slice only. In the base revision
it is an unused number, so it reads as zero and ignores writes. In the ECO
revision a queue that holds fewer than ``R`` pages is admitted whatever its
class threshold, and at ``R = 0``, the reset value, the slice admits exactly
as the base revision. ``R`` returns to 0 under ``rst_n`` and keeps its value
under ``cfg_rst_n`` alone.

A write takes ``R`` from data bits 3:0 and ignores bits 15:4, and its answer
carries the data as written. A read returns ``R`` in bits 3:0 with zeros
above, so a write of ``0xfff8`` reads back as ``0x0008``. A write during
traffic changes only ``R``, and admission uses the new value from a fixed
cycle that the plan gives. Enqueues admitted or dropped before then keep their
outcome, no page moves and no count changes. A queue that already holds ``R``
pages or more when ``R`` is lowered keeps its pages and cells, and its later
enqueues depend on its threshold.

A read or write that reaches the node while its ring side reads the core as
in reset is answered with ``retry``, as for every register of the node. A
read that the node took before a core reset returns 0 if it had not yet been
carried out when the reset arrived, since it is then carried out after the
reset. If it had, it returns the value before the reset when the node's
``cfg_clk`` edge after the take comes before the reset clears the node's
acknowledge, and 0 otherwise, since the read is then carried out again. The
plan gives these edges and the outcome of a write that meets a core reset.

Slice ports
-----------

Every slice input is registered inside the slice before use, except the
clocks, the resets, ``slice_id`` and the scan pins, and every slice output
comes straight from a register. ``free_total`` passes the class threshold
shift before its register, so the slice registers the two lanes' thresholds
rather than the total. Lane 0 is the even parity and lane 1 the odd
parity throughout.

==================== ===== ===== ===================================================
port                 dir   bits  function
==================== ===== ===== ===================================================
``clk``              in    1     core clock
``rst_n``            in    1     core reset, synchronous, active low
``cfg_clk``          in    1     ring clock
``cfg_rst_n``        in    1     ring reset, synchronous to ``cfg_clk``, active low
``slice_id``         in    3     slice number, tied at the top
``enq_valid``        in    2     enqueue request, one per parity
``enq_queue``        in    10    5-bit queue index per lane
``enq_rsp_valid``    out   2     enqueue response
``enq_rsp_drop``     out   2     not admitted
``enq_rsp_addr``     out   32    16-bit slice address per lane, ``page * 16 + cell``
``enq_note_valid``   out   2     enqueue notice
``enq_note_queue``   out   10    5-bit queue index per lane
``deq_valid``        in    2     dequeue request
``deq_queue``        in    10    5-bit queue index per lane
``deq_rsp_valid``    out   2     dequeue response
``deq_rsp_empty``    out   2     queue was empty
``deq_rsp_addr``     out   32    16-bit slice address per lane
``free_count``       out   12    free pages in the slice, from a register
``free_total``       in    15    block free-page total from the top
``ring_in_valid``    in    1     frame from the west neighbour
``ring_in_data``     in    30    frame
``ring_out_valid``   out   1     frame to the east neighbour
``ring_out_data``    out   30    frame
``scan_en``          in    1     scan shift enable
``scan_in``          in    7     chains 0 to 5 on ``clk``, chain 6 on ``cfg_clk``
``scan_out``         out   7     chain outputs
==================== ===== ===== ===================================================

At the slice ports an enqueue request entering in slice cycle ``c`` gives its
response and its notice in cycle ``c + 3``. A dequeue request entering in cycle
``c`` gives its response in cycle ``c + 4``. The ``_addr``, ``_drop``,
``_empty`` and notice queue fields are zero whenever their ``valid`` is low.
