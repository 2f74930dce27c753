Impatiens-QM specification
==========================

Impatiens-QM is the queue manager of a 25.6 Tb/s switch's shared packet buffer.
It keeps 512 egress queues (32 ports of 16 classes) as rings of 4 KB pages in
an external buffer (48 MB at the chosen page count), hands a cell address to
every admitted enqueue, and returns the address to read on every dequeue. A
page holds 16 cells of 256 bytes. The block is eight identical slices (``qm_slice``, one per group of four
egress ports) under a top level (``qm_top``), built in ASAP7 for 800 MHz. Ports
and registers are tabled in the interface document; this page gives the rules
behind them and the implementation plan.

Terms
-----

``PAGES``
  Pages per slice, a parameter of ``qm_slice`` and ``qm_top`` with the same
  default in both. The first synthesis set it to 1,536, the end of the
  accepted range nearest the 25,000-cell estimate, because the bitmap and its
  word summaries cost about 290 cells per 32 pages (see Sizes below). Buffer
  capacity is ``8 * PAGES`` pages of 4 KB, 48 MB at 1,536, and every address
  fits 19 bits.

  The usable range is 1,536 to 2,048, although sizes up to 2,560 were
  accepted at the start. A slice's 64 queues hold at most 32 pages each, so
  pages above 2,048 would never be granted and their bitmap words would only
  cost area. At exactly 2,048 a full slice has every ring full, yet it can
  still run out of free pages for a cycle. A dequeue that takes a page's last
  cell lowers ``P`` in D1, a cycle before D2 frees the page, so after two
  such dequeues in consecutive cycles both queues have ring room while only
  the first one's page is free. If both queues need a page in E1 in that
  cycle, the even lane takes the page and the odd enqueue is dropped for want
  of one. At 1,536 the no-free-page drop and the even lane's claim on the
  last page happen once the slice holds all its pages, and bench ``full``
  reaches the two-dequeue case at both sizes.

queue ``q``
  9 bits: slice ``q[8:6]``, port ``q[5:4]``, class ``q[3:0]``. A slice owns 64
  queues, 32 of each parity. Even classes are even queues.

ring slot
  Each queue has a ring of 32 slots, each naming one page. The queue's cells
  run from its head (slot, offset) to its tail (slot, offset) in ring order.

pages held ``P[q]``, cells held ``N[q]``
  Occupancy registers of each queue. ``P`` is 0 to 32, ``N`` 0 to 512.

Normal operation
----------------

Enqueue
~~~~~~~

An ingress lane sends a queue number. The top steers it to the slice
``q[8:6]`` and to that slice's even or odd enqueue port, so a slice takes at
most one even and one odd enqueue per cycle. The slice decides admission,
allocates a new page when the tail's page is full, and returns the cell
address or a drop.

For an admitted enqueue the slice's tail state moves on by one cell:

* If the queue has never been enqueued since reset, a page is opened in ring
  slot 0 and the cell is offset 0 of that page.
* Otherwise, if the last cell written was offset 15 of the tail page, a page
  is opened in the next ring slot (slot + 1 modulo 32) and the cell is offset
  0 of it.
* Otherwise the cell is the next offset of the tail page.

Opening a page takes a page from the slice's free bitmap, writes its number to
the ring slot, and adds one to ``P[q]``. Every admitted enqueue adds one to
``N[q]``.

Dequeue
~~~~~~~

An egress scheduler sends a 5-bit queue index on the lane of the queue's
parity. If ``N[q]`` is zero the response is ``empty`` and nothing changes.
Otherwise the cell at the head is returned:

* A queue that has never been dequeued since reset starts at slot 0, offset 0.
* The page is read from the ring slot at the head's slot, on every dequeue.
* If the offset was 15, the page is freed, ``P[q]`` falls by one and the head
  moves to offset 0 of the next slot. Otherwise the head moves to the next
  offset.

Every such dequeue subtracts one from ``N[q]``. A page is freed only when its
last cell leaves, so a queue that drains in mid-page keeps that page
(``N = 0``, ``P = 1``) and its next enqueue continues in it. An idle queue
holds at most one page.

Allocation
~~~~~~~~~~

The free bitmap of a slice holds one bit per page, set when the page is free.
In each cycle the even lane's request, if any, takes the lowest-numbered free
page, and the odd lane's request takes the lowest free page that the even
lane did not take. Pages freed by the two dequeue lanes in a cycle are free
from the next cycle on, and a page freed in cycle ``t`` can be granted in
cycle ``t + 1``. After reset every page is free.

The slice's free count is the number of set bits of its bitmap register. It is
registered, so the value seen at the slice's ``free_count`` port in cycle
``u`` is the number of free pages in cycle ``u``.

Admission
~~~~~~~~~

An enqueue of queue ``q`` of class ``c`` in cycle ``u`` (slice stage E1) is
admitted when all of these hold:

* ``P[q]`` is below the threshold of class ``c``;
* if it needs a page, ``P[q]`` is below 32 (the ring has room);
* if it needs a page, a page is free for it. When both lanes pass the first
  two conditions and need a page and only one is free, the even lane gets it
  and the odd enqueue is dropped.

The threshold is the free-page total ``T(u)`` scaled by the class's 4-bit code
``k``: ``T << (k - 8)`` for ``k >= 8`` and ``T >> (8 - k)`` for ``k < 8``, so
the multiple runs from 1/256 (code 0) to 128 (code 15). Code 8 (the reset
value) makes the threshold equal to the total. With code 0 and a total below
256 the threshold is 0 and every enqueue to the class is dropped.

``T(u)`` is the sum of the eight slices' free counts of cycle ``u - 4``. It
passes the slice's free-count register, two adder stages and a broadcast
register, and in the slice the class threshold is formed from it in E0 and
registered, so a change of the bitmap at the end of cycle ``v`` reaches
admission in cycle ``v + 5``. A threshold above 63 is held at 63, which
changes no decision since ``P`` never exceeds 32. During reset and for the first
four cycles after it, the counts taken for the sum are ``PAGES`` per slice.

A dropped enqueue changes no state.

Same-cycle rules
~~~~~~~~~~~~~~~~

Occupancy is read at the start of a cycle and written at its end. Where two
operations meet, the outcome is:

============================================ ==================================================
case                                         outcome
============================================ ==================================================
enqueue (E1) and dequeue (D1) of one queue   each sees ``N`` and ``P`` as they stood at the start
in one cycle                                 of the cycle; both changes apply. A dequeue of an
                                             empty queue is empty even though a cell is admitted
                                             in that cycle.
same case, head taking offset 15 of the      the page is freed and, as the tail's last offset was
tail's page                                  15, the enqueue opens a new page in the next slot
                                             (``P`` goes 1 to 1)
same case, head in mid-page                  no page moves; the cell count stays unchanged
two enqueues, even and odd lane, both        the even lane takes the lowest free page; the odd
passing the first two conditions and         lane the second lowest, or is dropped if none is left
needing a page
dequeue frees page ``p`` in cycle ``t``      ``p`` can be granted in ``t + 1``, to either lane
enqueues of one queue in back-to-back        the second sees the first's tail state and
cycles                                       occupancy (write-through cache)
dequeues of one queue in back-to-back        the second sees the first's head state
cycles
dequeue reaching a slot opened in the last   the page comes from the ring-slot cache
few cycles
============================================ ==================================================

Two enqueues never meet on one queue in one cycle, since a queue has one
parity and each parity has one lane. The same holds for dequeues.

Latency and pipelines
---------------------

Each row names the register that holds the operation in that cycle, counted
from acceptance at the pin (the edge that ends cycle 0).

===== ======================================= ==========================================
cycle enqueue                                 dequeue
===== ======================================= ==========================================
1     top skid buffer; crossbar arbitration   top egress boundary register
2     crossbar slot register                  slice input register (D0), head-state read
3     transport register above the slice      D1: head state from bank or cache, empty
                                              check, occupancy update, page-table read
4     slice input register (E0), tail-state   D2: page from bank or ring-slot cache,
      read                                    address formed, page freed on offset 15
5     E1: tail state from bank or cache,      slice output register
      admission, grant, occupancy update
6     slice output register; page-table and   top boundary register, response at the pin
      tail-state writes
7     transport register above the slice,
      slice base added; enqueue notice at
      the egress pin
8     lane response register, response at
      the pin
===== ======================================= ==========================================

An enqueue therefore answers in 8 cycles and a dequeue in 6, against a limit
of 10. Both pipelines take one operation per lane in every cycle, so the block
moves 16 enqueues and 16 dequeues per cycle (12.8 G cells/s each way at
800 MHz) when no two lanes want one slot.

Crossbar and ordering
~~~~~~~~~~~~~~~~~~~~~

Each ingress lane has a two-entry buffer. In each cycle the oldest request of
every lane asks for its slot ``2 * q[8:6] + q[0]``. Each of the 16 slots grants
one lane by round robin: it takes the first requesting lane in the order
``ptr, ptr + 1, ... , ptr + 15`` (modulo 16), where ``ptr`` is the slot's
pointer, and then sets ``ptr`` to the granted lane plus one. A slot that grants
nothing keeps its pointer. Pointers are 0 after reset. A lane that is not
granted keeps its request for the next cycle. ``req_ready`` is high in a cycle
when the lane's buffer holds at most one request at the start of it.

Every slot has the same fixed latency, so each lane receives its responses in
request order, at most one per cycle, without a reorder buffer. The top keeps
for each slot the lane number of each operation in flight, and the slot's base
``slice * PAGES * 16`` is added to the slice's 16-bit address on the way back.

Free count path
~~~~~~~~~~~~~~~

================ ===============================================================
cycle            register
================ ===============================================================
``v``            bitmap updated at the end of the cycle
``v + 1``        slice free-count register
``v + 2``        top adder stage 1 (four pair sums)
``v + 3``        top adder stage 2 (the total)
``v + 4``        broadcast register
``v + 5``        slice threshold registers, used by admission
================ ===============================================================

Slice internals
---------------

Storage
~~~~~~~

================ ====================== ======= =================================================
storage          form                   count   contents
================ ====================== ======= =================================================
page table       ``fakeregfile_128x64`` 4       banks 0, 1 even queues, 2, 3 odd. Word address
                                                ``{qi[3:0], slot[4:2]}``, bank ``qi[4]`` within the
                                                parity, slot ``slot[1:0]`` in bits
                                                ``12j + 11 : 12j``, written through the bit mask
tail state       ``fakeregfile_32x46``  2       tail-even, tail-odd: slot (5), last offset (4),
                                                tail page (12), one word per queue index
head state       ``fakeregfile_32x46``  2       head-even, head-odd: slot (5), offset (4)
free bitmap      flops                  PAGES   words of 32 pages, each with a summary of
                                                its lowest and second-lowest free page
occupancy        flops                  64      ``N`` (10), ``P`` (6), never-enqueued and
                                                never-dequeued flags
================ ====================== ======= =================================================

Here ``qi`` is the 5-bit queue index within the parity. Memory contents are
never initialised. Each enqueue lane reads and writes only its parity's tail
bank and page-table banks, and each dequeue lane only its head bank and reads
its page-table banks, so one read and one write port per bank suffice.

The macros are typical-only models, so every path that ends or starts at a
macro carries a 10% derate, and every figure resting on them is an estimate.

Write-through caches
~~~~~~~~~~~~~~~~~~~~

A state word is read in E0 (D0) and written two cycles after that read, so the
next operation on the same queue would read a stale word from the bank. Each
state bank has a fully associative cache of the four newest state words,
keyed by queue index. The next state is loaded into the cache at the end of the
cycle that computes it, ahead of the bank write, and a read takes the newest
matching valid entry, else the bank. Each parity also keeps the ring slots
written in the last four cycles, keyed by queue index and slot, because a head
that meets its tail reads the slot that the tail opened a cycle or two
earlier. The caches are emptied by reset. They change no result: a design
without them would return the same values if its banks were written and read
in one cycle.

Allocator
~~~~~~~~~

The allocation loop runs from the bitmap flops through the search and back in
one cycle. Each 32-page word forms a summary from its own bit register: any
page free, more than one free, and the indices of its lowest and second-lowest
free pages. A saturating prefix over the words' flags marks the word that holds
the slice's lowest free page and the word that holds the second lowest. Each
word then decodes its own clears from its own indices, so the two candidate
pages depend only on registers and the lane requests, which come late from
admission, only gate a few gates in front of each bit. The 48-way select of
the granted page numbers feeds the E1 output registers and stays out of the
loop. Freed pages are set in the same update.

Admission learns whether one or two pages are free from the free-count
register, which always equals the number of set bits of the bitmap.

The grants are exactly those of the rule above in every cycle, and the bench
compares each one with the reference model.

Configuration ring node
~~~~~~~~~~~~~~~~~~~~~~~

Each node is one ``cfg_clk`` register stage of the ring. When it takes a frame,
it holds the write flag, register number and data stable and raises a request
level. The ``clk`` side sees the request through a two-stage synchronizer,
carries out the access, holds the read data and raises an acknowledge level,
which returns through a two-stage synchronizer. The node then lowers its
request, waits until the acknowledge has fallen, and inserts the answer. Every
crossing is a synchronizer or data qualified by one. The core's reset reaches
the ring side through a synchronizer, and while it reads as asserted the node
answers frames with ``retry``.

A configuration write lands at one ``clk`` edge after the node takes the
frame and before its answer leaves the node. An enqueue that reaches
admission in that window may see either the old or the new class code, so
the order is free there. A read returns the value at one such edge.

Admission and the ring node of each slice sit side by side near the enqueue
pipeline, with free placement room around them, for the reserved-minimum
change.

Resets
------

``rst_n`` and ``cfg_rst_n`` are each synchronized by two stages in their own
domain at the top, then pass one distribution register, whose outputs drive
the top's logic and the slices' reset pins directly. All resets inside the RTL
are synchronous. Counting rising edges of the domain's clock, with the edge
that first samples the pin low as edge 1, registers take their reset values
from edge 4 on. With the edge that first samples the pin high as edge 1, they
take them for the last time at edge 3. In scan mode the pins bypass the two
synchronizer stages, so registers take their reset values from edge 2 on and
for the last time at edge 1.

================= ======================================================================
reset             effect
================= ======================================================================
``rst_n`` alone   every core port deasserts ``ready`` and ``valid``; requests in flight
                  are lost and get no response; the bitmap returns to all free, every
                  queue to never used with ``N = P = 0``, caches are emptied, pointers
                  return to 0 and configuration registers to their reset values. The
                  ring keeps running; frames to any node get ``retry`` while the core
                  reads as in reset on the ring side. An access that a node took
                  before the reset is carried out after it ends.
``cfg_rst_n``     only the ring's frame stages and the ring side of each node's
alone             handshake are reset. ``ring_in_ready`` is low, frames in the ring are
                  lost, and an access in flight may or may not have been made. The core
                  keeps its configuration and its traffic. A node whose access the
                  reset met may pass the frame accepted in the first cycle after the
                  reset with ``retry``.
================= ======================================================================

``req_ready`` and ``deq_ready`` are low while the core is in reset and rise at
the first edge after its last reset edge (edge 4 above), so a request can be
accepted at edge 5. ``ring_in_ready`` rises in the same way on ``cfg_clk``,
when every node has left its reset, since all nodes leave it at the same edge.
The free-count stage registers reset to the values that ``PAGES`` free pages
per slice give, so ``T`` is ``8 * PAGES`` until real counts arrive.

At power-up, and after scan shift, both clocks must run while both resets are
applied, and ``rst_n`` must stay low until ``cfg_rst_n`` has been sampled low
at four ``cfg_clk`` edges, because a ring node that has not been reset can
start an access. ``cfg_clk`` may stop while no access is outstanding.

Test and clock gating
---------------------

Every flop is a scan flop. Clock gates (``qm_clock_gate``, the kit's ICG) sit on
the bitmap words, the occupancy registers and the caches, with ``scan_en`` on
their test pin. Chains hold at most about 1,200 flops, never mix ``clk`` and
``cfg_clk``, and never end on a synchronizer's first stage. ``scan_mode`` makes
the reset pins bypass their two synchronizer stages; each still passes its
distribution register, which is a scan flop. The modes are ``func`` and
``shift`` (``scan_en`` and ``scan_mode`` high, ``clk`` and ``cfg_clk`` at
10 ns).

Sizes and margins
-----------------

The outline comes from the synthesis that runs 01 to 04 record.

================================ =========================================================
item                             derivation
================================ =========================================================
slice cells                      33,853 cells at ``PAGES`` = 1,536 (run 04): allocator
                                 19,754, occupancy 10,069, the rest under 4,100
slice area at 54%                4,074 um2 of logic, 31 um2 of clock gates, 265 um2 for
                                 scan flops and 1,532 um2 of banks make 5,902 um2, so the
                                 core needs 10,930 um2
slice outline                    778 rows (210.06 um) tall, so 52.03 um wide, rounded to
                                 51.84 um on the 0.432 um track grid (54.2%); with a
                                 0.54 um margin the die is 52.92 x 211.14 um
slice row                        a 62.208 um pitch leaves 9.29 um channels (limit 12 um)
                                 and keeps each origin on the grid
top outline                      eight slices behind a 20.7 um west strip, a 17.3 um south
                                 strip and a 23.2 um north strip give 512.78 x 252.18 um
                                 (2.03 to 1)
core cycle                       1,250 ps less 35 ps of setup uncertainty leaves 1,215 ps;
                                 5% late derate on cells and wires leaves about 1,157 ps of
                                 nominal delay
bank read                        218 ps clock to output in the typical view, 240 ps with
                                 the 10% derate, 252 ps with OCV on top
ingress ports                    650 ps outside leaves 565 ps from the pin to the skid
                                 buffer register; 625 ps outside leaves 590 ps from the
                                 lane response register to the pin
egress ports                     480 ps and 500 ps outside leave 735 ps and 715 ps
slice ports                      40% of the period outside on inputs and 60% on outputs,
                                 since each faces a register of the top across the channel
================================ =========================================================

Floorplan
---------

The die is about 2:1, long side east-west. The eight slices stand in one row,
slice 0 at the west, with channels of at most 12 um between them. A north strip
holds the crossbar at the middle of the north edge, where the ingress pins are
grouped, and the transport registers above each slice. A south strip holds the
egress boundary registers under each slice and the clock trunk. A narrow west
strip holds the ring, scan, reset and clock pins.

Inside a slice the enqueue pins are on the north edge, the dequeue pins on the
south edge, the ring enters on the west edge and leaves on the east edge, and
the clock pin is at the middle of the south edge. The bitmap and allocator sit
in the middle. The page-table banks form two columns on the west and east
edges, pins turned inward, with the tail-state banks above them near the
enqueue pipeline and the head-state banks below near the dequeue pipeline.
Slices route to M5 and the top to M7.

The slice outline follows from the first full synthesis at 54% utilization and
is recorded in runs/ with the cell count that sets it.

Clocking
--------

The clock pin is at the southwest corner. The top's own trunk runs in the south
strip to the middle of the die and branches as a balanced tree to the eight
slice clock pins and the top's register groups. Every register of the block
must see its clock 595 ps after the pin at the slow corner on average, with a
spread of at most 100 ps. The slice tree's latency is measured first, and the
trunk makes up the rest. ``cfg_clk`` has its own small tree.

Power
-----

Static IR drop is held to 3% of each rail in total: 0.5% inside a slice and
2.5% in the top's grid from the bumps to the slice pins, at the slow corner,
with each 128x64 bank at 2.0 mW and each 32x46 bank at 0.8 mW. A slice draws
about 14 mW, 11.2 mW of it in its banks. The slice grid is M1 rails with straps
up to M6 and pins on M6. The top's grid rises to M9 and is fed at a bump
pattern, each bump given as feed points along the straps under its pad.

The grid's M4 to M5 vias over a bank land on the bank's M4 supply pins. The
kit's banks have no layout, so in the GDS each 0.216 x 0.096 um landing
would stand alone, and the deck reads a lone M4 shape of that height as an
M4.W.3 error wherever the slice is read with its banks nested (the top's
check does this, the slice's own does not). The final stage therefore draws
a strap of the grid along each bank supply pin, on the pin's rectangle and
0.1 um inside the bank's edge, and stops if a landing inside a bank lies on
no strap.

ECO revision: reserved minimum
------------------------------

The customer's buffer policy adds a reserved minimum to admission. Each slice
gets a 4-bit value ``R`` in register 5 of its ring node, and a queue that holds
fewer than ``R`` pages is admitted whatever its class threshold says. The
change waits for the customer's approval, so two revisions of the slice ship,
the base revision and the ECO revision. Only the slice master changes. Its
pins, its outline, its clock tree and the whole top level stay as they are,
so either slice fits the same top.

Both revisions build from one tree. The base RTL stays in ``rtl/`` and does
not change. The ECO's changes to ``qm_slice``, ``qm_slice_config`` and
``qm_admission`` are one patch, ``eco/reserved_min.patch``, and
``make eco-rtl`` (``eco/eco.mk``) applies it to a copy of ``rtl/`` in
``build/eco/rtl``. The target fails, and leaves no copy, when a hunk does not
apply without fuzz. ``designs/qm_slice_eco.json`` and ``design_eco.json`` list
the files of the ECO slice and of the top built with it, all from that copy,
so a later fix to a base module reaches both revisions and no module is
defined twice. ``qm_slice`` keeps its ports exactly.
``qm_slice_config`` and ``qm_admission`` keep all of theirs and gain one
4-bit port each, which carries ``R`` from the register to admission.

Admission with a reserved minimum
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the ECO revision an enqueue of queue ``q`` of class ``c`` in E1 is admitted
when all of these hold:

* ``P[q]`` is below the threshold of class ``c``, or ``P[q]`` is below ``R``;
* if it needs a page, ``P[q]`` is below 32 (the ring has room);
* if it needs a page, a page is free for it. When both lanes pass the first
  two conditions and need a page and only one is free, the even lane gets it
  and the odd enqueue is dropped.

Only the first condition differs from the base rule, and both of its
comparisons are strict. A queue that holds fewer than ``R`` pages passes it
even at a threshold of 0. A queue that holds exactly ``R`` pages passes it
only if ``R`` is below its class threshold, so at the boundary the threshold
decides. For example, with ``R = 6`` and a class threshold of 0, a queue at 5
pages takes cells until its tail page is full, opens its sixth page if one is
free, and is dropped from then on. ``R`` is at most 15, so a queue below it
always has ring room and the ring condition only ever stops queues admitted by
their threshold. At ``R = 0`` no queue is below ``R`` and the slice admits
exactly as the base revision.

``R`` is compared with the same ``P[q]`` as the threshold, the value at the
start of the E1 cycle, so the same-cycle rules above hold unchanged. For
example, of two enqueues in back-to-back cycles to a queue at ``R - 1``
pages, where the first opens a page, the second sees ``P = R`` and its
threshold decides.

Passing the first condition through ``R`` gives no claim on a page. The
allocator request of a lane is still an admitted enqueue that needs a page,
so the even lane keeps the last free page whenever its own enqueue passes the
first condition, by either comparison, has ring room and needs a page. When both lanes are
below ``R`` and need a page and one page is free, the even enqueue is
admitted with it and the odd enqueue is dropped. The odd lane gets an
ordinary drop response (``rsp_drop`` high, ``rsp_addr`` zero, no notice) and
no state changes. If the even enqueue fails the first or second condition it
asks for no page, and the odd lane takes the lowest free page.

When a write takes effect
~~~~~~~~~~~~~~~~~~~~~~~~~

A write to register 5 crosses the ring node as a class-code write does, and
admission keeps a registered copy of ``R`` beside its threshold registers, so
a value reaches admission through the same stages as a class code. Counting
``clk`` edges with the edge at which the request synchronizer's first stage
first holds the node's raised request as edge 1:

====== ======================================================================
edge   register
====== ======================================================================
1      request synchronizer, first stage
2      second stage (``request_sync``); ``reg_valid`` is high in the next
       cycle, since ``acknowledge`` is still low
3      register 5 in ``qm_slice_config`` takes the write data and
       ``acknowledge`` rises (a class-code write lands at this edge as well)
4      admission's copy of ``R`` (for a class-code write, the class threshold
       register formed from the new code)
====== ======================================================================

An enqueue whose E1 cycle starts at edge 4 is the first admitted under the
new value, and one whose E1 cycle starts at edge 3 still uses the old value.
In simulation edge 1 is the first ``clk`` edge after the ``cfg_clk`` edge at
which the node takes the frame. In silicon the synchronizer may resolve one
edge later. The answer leaves the node at least seven ``cfg_clk`` cycles
after it took the frame (five when a core reset clears the acknowledge),
because the acknowledge has to cross the
synchronizer twice, so edge 4 always falls inside the window that the base
plan gives a configuration write. The two lanes read the same copy, so the value that
governs admission switches exactly once per write and never back.

A read of register 5 is carried out at edge 3 of its own access, where
``read_hold`` is loaded, and returns ``R`` as held in the cycle that ends at
that edge.

Reset
~~~~~

``R`` and admission's copy are reset to 0 under ``rst_n``, at the edges given
in Resets, so after a core reset the slice admits as the base revision until
``R`` is written again. Unless a write that the node took before the reset
is carried out after it (below), an enqueue accepted at edge 5, the first one
that can be, meets ``R = 0`` and the reset threshold. ``cfg_rst_n`` alone
leaves ``R`` as it was.

A read or write of register 5 that reaches the node while its ring side reads
the core as in reset is passed with ``retry``, as for every register. The
ring side sees the core reset two or three ``cfg_clk`` edges after the
slice's ``rst_n`` falls, so a node can still take a frame early in a core
reset. A write that meets a core reset ends as follows:

================================================ ==========================================
write                                            outcome
================================================ ==========================================
reaches the node while the ring side reads the   passed with ``retry``; ``R`` stays 0 and the
core as in reset                                 master sends the frame again
taken, but not yet carried out when ``rst_n``    carried out after the reset, at the first
reaches the slice                                edge that samples the slice's ``rst_n`` high
                                                 (edge 4 counted from the pin, as in Resets)
                                                 if the request has crossed by then, and
                                                 otherwise at edge 3 of its own access; the
                                                 copy follows one edge later
carried out before ``rst_n`` reaches the slice,  the reset returns ``R`` and the node's
not yet answered                                 ``acknowledge`` to 0 at its edge 4. If no
                                                 ``cfg_clk`` edge sampled ``acknowledge``
                                                 before that, the request is still high when
                                                 the reset ends and the write is carried out
                                                 again at edge 4 after it, so ``R`` takes the
                                                 written value. Otherwise the node lowers its
                                                 request and ``R`` stays 0
================================================ ==========================================

``acknowledge`` is a ``clk`` register under ``rst_n``, so the reset clears it
at the same edge as ``R``. Edge 3 of an access comes at most 5 ns after the
take, so the first ``cfg_clk`` edge that can sample ``acknowledge`` is the one
that follows the take. A write carried out before the reset therefore ends at
the written value when the reset's edge 4 comes before that ``cfg_clk`` edge,
and at 0 when it comes after it and the reset lasts until the request has
crossed back (any reset of 40 cycles does). When the two edges lie within one
``clk`` period of each other, silicon may give either value, and the bench
keeps clear of that case. A read taken before the reset follows the same
rule. It returns 0 when the reset's edge 4 comes before that ``cfg_clk`` edge,
because it is carried out again, and the value before the reset otherwise.

Every such write is answered with exactly one ``ack``, so the master must read
``R`` back after a core reset that may have met a write.

Forming the term
~~~~~~~~~~~~~~~~

``qm_slice_config`` holds ``R`` as register 5 in the ``clk`` domain, written
when ``reg_valid`` and ``reg_write`` are high with register number 5, like
the class codes. ``qm_admission`` loads its copy of ``R`` in every cycle and
compares it with the forwarded pages-held value of each lane, ``e1_pages``,
which is the value that the threshold comparison reads. The even lane's
reserved test is ``even_pages < {2'b00, R}`` and its admit term becomes::

  even_admit = even_valid & (even_below | even_reserved)
               & (~even_needs_page | (even_room & first_found))

The OR2 of ``even_below`` and ``even_reserved`` is the one gate added to the
path. It sits in front of the AND that forms ``even_admit``, which feeds
``even_request`` into the allocator's ``request_even`` and into
``odd_page_free``. The odd lane gets its own OR2 in front of ``odd_admit`` and
``odd_request``. Both inputs of the reserved test are registers, and it is a
zero test of ``e1_pages[5:4]`` with a 4-bit compare, shallower than the 6-bit
threshold compare, so ``even_below`` remains the late input of the OR.

Physical plan of the ECO
~~~~~~~~~~~~~~~~~~~~~~~~

The ECO is a script applied to a fresh copy of the base revision's final
routed database, as run 09's repair is. It adds or moves at most 250 cells.
The copy is taken only once that database passes sign-off, hold included,
because run 11 left -8.4 ps of FF hold on scan paths that the patch never
touches and the ECO is held to the same targets on the whole slice.

The limits are checked, not only planned. ``signoff/qm_slice_eco.toml`` is
the ECO's sign-off configuration, with the base limits and a ``[frozen]``
table that starts from the base final database and keeps its pins, outline,
placement and clock tree, listing the eight new flops as added sinks. Our
own check (``make check-eco``, ``scripts/check_eco.tcl``) compares the ECO's
final database with the base one. It fails when more than 250 cells are
added, moved or resized, when any other cell is removed (fillers aside), when
a clock-tree cell is added, removed, moved, resized or rewired, or when a
clock leaf gains a sink that is not a new flop. The clock latency and the
admission path are compared in the run record from the sign-off reports of
both revisions.

Netlist patch
  The added logic is written as its own small module,
  ``eco/reserved_min_cells.v``, whose inputs are the inverted outputs (QN)
  of the registers it reads and whose outputs feed the new flops, the
  read-hold inputs and the reserved tests. The core reset gates each next
  value in an AND2 of its own, last before the register, because it
  reaches the ring node late. The module is synthesized with the base
  libraries and settings into 64 cells (``make eco-layout`` stage
  ``8_1_eco_cells``), and the ECO script connects each of its ports to the
  base nets that it finds by register name. The eight new flops are placed
  by the script as the base's scan flop, named as the resynthesized ECO RTL
  names them (``u_config.reserved_min[n]``, ``u_admission.reserved[n]``).

  Synthesis merged each lane's threshold compare into the gates of the admit
  term, so the netlist has no net for ``even_below``. The script finds the
  cone of gates that read only the compare's twelve registers (six pages
  held, six threshold), simulates it over all 4,096 values, and chooses the
  fewest inputs at the cone's edge that, held at one value, give what a
  count below the threshold gives. One AND2 or OR2 with the reserved test
  on that input does this, which is the one gate that the admission term
  gains. On run 13's netlist the even lane's edge is input ``B`` of an
  AOI211 (held at 0 through an AND2 with the inverted reserved test) and the
  odd lane's is input ``C`` of an AND3 (held at 1 through an OR2). The
  reserved term is true only below 16 pages, so ``e1_pages[5]``, which the
  ring-room term also reads, is never forced. The read of register 5 is ORed
  in front of each of the four low ``read_hold`` inputs, since the base read
  data is zero at register 5. No base cell is removed or resized. The
  equivalence of the patched netlist with the resynthesized ECO RTL is
  sign-off's ``equiv`` check.

Placement
  The script removes the filler cells, places each new flop on its
  neighbour's site and each patch cell, over a few rounds, at the centre of
  the pins that it connects, and legalizes only the new cells with every
  base cell locked. The final stage fills the rows again. On run 13 the 72
  new cells moved at most 1.8 um in legalization, between y = 192 and
  209 um, beside admission and the ring node.

Clock
  The new flops are free flops, as the class codes and thresholds are.
  Register 5 bit ``n`` takes the clock leaf of the ``n``-th remaining
  class-code flop, and admission's copy bit ``n`` the leaf of
  ``u_admission.even_threshold[n]``. No clock buffer is added or moved. On
  run 13 they join leaves ``clknet_leaf_9``, ``11``, ``13``, ``15`` and ``19``
  of ``clk_regs``.

Scan
  Each new flop follows its clock neighbour in that neighbour's scan chain
  and takes ``SE`` from the same ``scan_en`` buffer. The chain keeps its port
  and grows by the flops spliced into it. The scan shift check walks the
  chains from the netlist, so it follows the new order, and ``cfg_clk``'s
  chain is not touched.

Routing
  The wires of every net that the patch touched are removed and routed
  again through the global router's incremental mode, and the detailed
  route runs in a session of its own with the routed hold stage's script,
  so the router ends with no marker or the stage fails. Sign-off's routing,
  parasitics and DRC checks must find no open net and no marker.

Timing
  The run records give no routed figure for the admission request path, so
  we read run 11's final database at SS as ``route_eco.tcl`` times it
  (``5_3_eco.spef``, the slice SDC, propagated clocks, ``scan_en`` held low).
  This reading was made for the plan and is not a recorded run. The worst
  path from the ``e1_pages`` and threshold registers starts at
  ``lanes[0].u_enq.e1_pages[1]``, passes the threshold compare, the admit
  and request terms and the allocator's clears, and ends at
  ``u_alloc.bitmap[38].u_word.free_bits[17]`` (arrival 1,248 ps) with
  +195.9 ps. The same reading gives +27.5 ps for the whole slice, where
  sign-off gave +20.2 ps (run 11), so it is a little optimistic. Run 03 had
  put the request at the allocator at about 0.55 ns in synthesis. An OR2 on
  the same path takes 54.6 ps driving three loads, and the added OR2 drives
  one, so the ECO may take at most 60 ps of the slack. Less the 7.3 ps by
  which the reading exceeds sign-off, that leaves at least +128 ps on this
  path. Both the path figure and the free room are taken again, as recorded
  runs, before the patch goes in.
  The new short paths, from register 5 to the copy and through the scan
  joins, are checked for hold at FF, where run 11 left -8.4 ps on scan paths
  between flops. Hold buffers go in the same room wherever FF hold reads
  below the flow's 10 ps margin, and count towards the 250 cells.

Crossings and views
  The write data of register 5 is held on the ring side and used only while
  the synchronized request is high, as for the class codes. The ECO's
  sign-off configuration names the new register in the qualified crossing
  beside ``u_config.class_codes``. The slice's abstract is unchanged and its
  Liberty views are written again from the patched database. The top is not
  rebuilt. Its sign-off is run again with the ECO slice's views and GDS.

Bench runs for the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The twelve base runs also run on the ECO revision, against a reference
model that carries ``R``. Nine of them never write register 5, so their
responses must equal the base revision's. The two ``random`` runs write random
data to registers 0 to 5 during traffic, so on the ECO revision they change
``R`` while queues fill, and their responses are checked against the model
alone. The ``registers`` run writes every register from 0 to 6 with
``0x5a00 + 16n + r``, which on the ECO revision sets ``R = 5`` in every slice
and reads back ``0x0005`` where the base revision reads 0. The directed runs
below are added to the ECO design files only. The threshold-0 state that
several of them use is that of run ``full`` after its top-up, with class
code 0 written for the classes under test and a few pages of slice 0 freed
again, so that the total stays below 256 and the threshold is 0.

A slice owns 1,536 pages and its 64 rings have room for 2,048, so a full
slice 0 can hold queues at any page count. The runs build their states from
queues that ``full`` leaves at 32 pages and 512 cells, whose tail pages are
full. Such a queue is dequeued to ``n`` pages, so that its next enqueue needs
a page, and the pages freed are taken up again by enqueues to other slice-0
queues that still have ring room, of a class at code 15, until register 4
reads the free count wanted. Code 15 admits any queue below 32 pages while
the total is above 0.

======================= ========================================= ==============================================
run                     stimulus                                  expected outcome
======================= ========================================= ==============================================
``reserve_zero``        ``random +seed=1`` traffic, with ``R``    every response as in the base revision;
                        written 9 and then 0 before the traffic   register 5 reads 0 at the end
                        starts
``reserve_below``       threshold 0, ``R = 6``, a queue at 5      the cells are admitted; the cell that needs a
                        pages offered cells until it needs a      page gets the lowest free page and ``P`` goes
                        page, with pages free in slice 0          to 6; the next cell is dropped
``reserve_boundary``    total and class code steady, giving a     with ``R = h`` the queue is dropped; with
                        threshold ``h`` (a total of 200 at code   ``R = h + 1`` it is admitted
                        4 gives 12), and a queue at ``h`` pages;
                        other queues dequeued until the total is
                        200
``reserve_limits``      ``R = 15``; a queue at 32 pages with its  the first is dropped for ring room and the
                        tail page full and a threshold above 32;  second for want of a page; neither changes a
                        a queue at 3 pages needing a page with    count or the bitmap
                        register 4 at 0
``reserve_last_page``   threshold 0, ``R = 4``, register 4 at 1;  even lane admitted with the page, odd lane
                        an even and an odd queue at 2 pages, both dropped in the same cycle; then, with
                        needing a page, reach E1 in one cycle;    register 4 at 2, both admitted, the even
                        then a second such pair                   lane with the lower page
``reserve_write``       threshold 0 and traffic on queues at 1 to every enqueue before the switch is dropped,
                        7 pages; ``R`` written 8 (data            and every one after it is admitted until its
                        ``0xfff8``) and read back                 queue holds 8 pages; the switch comes once,
                                                                  inside the write's window, at edge 4 of the
                                                                  table above (found from the request
                                                                  synchronizer); the read returns ``0x0008``
``reserve_core_reset``  threshold 0, ``R = 9`` and traffic;       the read returns 0; the enqueue is admitted at
                        ``rst_n`` alone pulsed, with a read of    page 0, offset 0, and answers in cycle 8;
                        register 5 that reaches the node at the   register 5 reads 0 once the node stops
                        first ``cfg_clk`` edge after the slice's  answering ``retry``; a queue at 1 page is
                        ``rst_n`` fell; one enqueue, alone in     dropped
                        slice 0, accepted at edge 5 counted from
                        the pin; then the threshold-0 state built
                        again with code 0 written and ``R`` not
                        written
``reserve_ring_reset``  threshold 0, ``R = 9`` and traffic on     every response as the model gives with
                        queues at 1 to 12 pages; ``cfg_rst_n``    ``R = 9`` throughout; the first read after
                        alone pulsed; then a read of register 5   ``ring_in_ready`` rises returns ``0x0009``
``reserve_write_reset`` ``rst_n`` pulses of 40 cycles, each with  first: ``retry``, and ``R = 5`` when sent
                        a write of ``R = 5``: one that reaches    again; second: ``R = 5`` at edge 4, and the
                        the node while its ring side reads the    first enqueue after the reset is admitted
                        core as in reset; one that reaches it at  under it; third: ``R = 5`` again at edge 4
                        the first ``cfg_clk`` edge after the      after the reset; fourth: ``R`` reads 0; every
                        slice's ``rst_n`` fell; two taken before  write answered with exactly one ``ack``
                        the reset, with the pin first sampled
                        low at the write's edge 1, and at the
                        first ``clk`` edge after the ``cfg_clk``
                        edge that follows the take
======================= ========================================= ==============================================

Derivative: 2,048 pages per slice
---------------------------------

Release 1.0 sets ``PAGES`` to 1,536, so the eight slices address 48 MB of the
64 MB buffer. The derivative sets it to 2,048, the planned figure, so the
slices cover all 16,384 pages. Throughput, latency, ports, modes, clocks and
the pipeline are those of 1.0, and the derivative is signed off to the same
targets on an outline of its own. The reserved-minimum ECO is not applied to
it.

A hardened slice is instantiated without a parameter override, so ``PAGES``
takes its default from the define ``QM_PAGES`` in ``qm_slice`` and
``qm_top``, 1,536 when it is undefined. The derivative's design files
(``designs/qm_slice_p2048.json`` and ``design_p2048.json``), its bench runs
and its synthesis define it as 2,048. Its levels are ``qm_slice_p2048`` and
``qm_top_p2048``, built in folders of their own. Their settings
(``flow/qm_slice_p2048/config.tcl`` and ``flow/qm_top_p2048/config.tcl``)
start from 1.0's and change only what the page count moves: the outline, the
slice pitch, the bump pattern and the folder from which the top reads its
slice. The cell address is ``(slice * 2048 + page) * 16 + cell``, which uses
18 of the 19 bits, and the slice base is ``slice * 32768``. The widths were
already sized for 2,048: page 12 bits, free count 12, total 15.

The outline comes from the synthesis and placement of run 31.

================================ =========================================================
item                             derivation
================================ =========================================================
slice cells                      40,378 cells at ``PAGES`` = 2,048: allocator 26,273,
                                 occupancy 10,009, the rest 4,094 as at 1,536
slice area at 54%                5,155 um2 of cells with scan flops and clock gates and
                                 1,532 um2 of banks make 6,687 um2, so the core needs
                                 12,384 um2
slice outline                    both sides 6.6% over 1.0's: 830 rows (224.10 um) tall,
                                 so 55.26 um wide, rounded to 55.296 um on the 0.432 um
                                 grid (54.0%); the die is 56.376 x 225.18 um
slice row                        a 65.664 um pitch keeps 1.0's 9.29 um channels and each
                                 origin on the grid
top outline                      1.0's west, south and north strips around the row give a
                                 core of 539.352 x 265.14 um and a die of
                                 540.432 x 266.22 um (2.03 to 1)
bumps                            eleven columns and five rows of each rail at 1.0's 50 um
                                 pitch, 12 um further west and 6.25 um further north than
                                 1.0's pattern, which centres it on the die
================================ =========================================================

At 2,048 the allocator's prefix covers 64 word flags at the same depth as
48, and each word still takes its summary from its own bit register. Run 31
placed the slice at +7.6 ps, on the path from the bitmap through the search
and the page select to the odd lane's address register, with +59.2 ps on the
loop from the bitmap back into it and 0.1% SLVT, without any change of RTL,
so no grant moves. A summary reduced from the next bitmap value is ready
only at the end of the loop and is never used. Where routed timing misses,
SLVT on the loop comes first, as in 1.0.

At exactly 2,048 pages the one-free-page window described under Terms can
occur, and bench ``full`` reaches it at both page counts.
