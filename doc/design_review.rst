Design review
=============

The plan was read against the requirements before design work started, by
readers who had no part in it, looking for cases that break it. Each finding
below was checked against the plan and the plan was changed as stated. The
last column names the bench run (``+test=`` name) or the flow run that covers
it. A finding whose run has not yet passed says so.

==== ========== ============================================== ============================================== ==============================
id   severity   failing case                                   fix                                            covered by
==== ========== ============================================== ============================================== ==============================
R1   serious    The first enqueue of a queue writes only its   Never-enqueued and never-dequeued flags per    bench ``first_use``; Murphi
                tail word and the page table, so its first     queue in flops. The first enqueue opens slot   pipeline model
                dequeue reads an unwritten head word, forms    0 and the first dequeue starts at slot 0,
                an arbitrary address and frees an arbitrary    offset 0, and writes the head word.
                page. The same at every refill.
R2   serious    A head that kept a prefetched next page        The head word holds slot and offset only.      bench ``short_queue``; Murphi
                returns a stale page on a short queue, leaks   Every dequeue reads the page table at its      pipeline model
                the real page and frees the stale one while    slot, through the ring-slot cache. Dequeue
                it is in use.                                  latency is 6 cycles.
R3   moderate   A cache that held only written words missed    A cache entry is loaded with the next state    bench ``back_to_back``
                the write still in flight, so two back-to-back at the end of the cycle that computes it,
                cells of one queue got one address.            ahead of the bank write.
R4   serious    A dequeue draining a queue in mid-page freed   A page is freed only when the head takes its   bench ``same_cycle``; Murphi
                the page while a same-cycle enqueue was        last cell. A drained queue keeps its partial   pipeline model
                admitted into it.                              page. The specification gives the outcome of
                                                               every same-cycle pair.
R5   serious    One toggle loaded every copy of the            Configuration registers live in the ``clk``    bench ``core_reset``,
                configuration, so ``cfg_rst_n`` alone          domain under ``rst_n``. Each node moves an     ``ring_reset``
                reloaded defaults into the running core and    access by a synchronized request and
                writes made during ``rst_n`` were lost.        acknowledge, and returns ``retry`` while busy
                                                               or while its core is in reset.
R6   moderate   Frames sent during ``cfg_rst_n``, or before    ``ring_in_ready`` from a register in the top's bench ``ring_reset``
                every slice left it, were silently dropped.    node, low until every node has left reset.
R7   moderate   The address ``slice, page, cell`` ran past     The address is                                 every bench run checks each
                the buffer for slices 4 to 7 and was not       ``(slice * PAGES + page) * 16 + cell``, with   address against the model,
                dense at 1,536 or 2,560 pages.                 the slice base added per slot by the top.      at ``PAGES`` 1,536 only (the
                                                                                                              bench may not override
                                                                                                              parameters; no run at 2,560)
R8   serious    The per-word bitmap update may push the slice  The allocator is synthesized alone first,      run 01 (34,672 cells at 2,048
                to 33,000 to 44,000 cells, past its outline.   ``PAGES`` is then set, and the outline is      pages, so ``PAGES`` is 1,536)
                                                               derived from the first full synthesis.         and run 04 (outline)
R9   moderate   With each bump a single feed point the top's   The split is 0.5% in the slice and 2.5% in the ``signoff run`` ir at both
                grid reads about 2.2% of drop, over a 2.0%     top, and each bump is entered as points along  levels (both pass, run 29)
                share.                                         the straps under its pad.
==== ========== ============================================== ============================================== ==============================

A second reading of the plan and the requirements, with nothing run, gave
the cases below. Each was turned into a directed test or a timing figure and
run on the design as it stood.

==== ========== ============================================== ============================================== ==============================
id   severity   failing case                                   outcome                                        covered by
==== ========== ============================================== ============================================== ==============================
S1   serious    One never-used flag per queue cannot start     Already handled. The occupancy keeps separate  bench ``first_use`` (heads
                both the tail and the head after a reset. The  never-enqueued and never-dequeued flags, both  left at offset 1 by the first
                first enqueue clears it, so the first dequeue  set by reset and cleared by the first          pass) and ``core_reset``
                reads a stale head word (slot 5, offset 7)     admitted enqueue and the first dequeue.        (heads at slot 5, offset 7,
                left in the bank from before the reset.                                                       tails at slot 5)
S2   serious    A request register in the allocation loop      Already handled. The loop closes in one cycle  runs 04 and 06; bench
                would move every grant by a cycle, and         without it (+5.6 ps placed, +2.3 ps after the  ``back_to_back`` (tail at slot
                back-to-back enqueues at offset 15 would both  tree), and the tail cache is loaded at the     3, last offsets 15 and 14,
                open a page.                                   end of the cycle that computes the next state. word in cache and in bank)
S3   moderate   A ring frame that moves on every cycle leaves  Already handled. A node takes the frame off    bench ``registers`` (read to
                its node before the acknowledge returns, and   the ring, lets later frames pass, and puts the node 3, then write to node 6
                a node that holds it blocks the next frame.    answer back in the first empty cycle. An       in the next cycle) and
                                                               access taken before a core reset is made once  ``core_reset``
                                                               the reset ends.
S4   moderate   The scheduler can read a notified cell before  Specified. A scheduler that follows its        every bench run measures the
                the ingress pipe has written it, since the     notices receives the address five cycles       window and fails below 5
                notice comes a cycle ahead of the ingress      after the ingress response, and the pipe must  cycles; ``same_cycle``
                response.                                      finish its write within those five cycles.     dequeues in the notice cycle
                                                                                                              (minimum 5)
S5   minor      Pages above 2,048 per slice can never be       Specified. The usable range is 1,536 to 2,048  bench ``full`` (689 page drops,
                granted, and at 2,048 the no-free-page drop    and ``PAGES`` is 1,536, where the drop and the the even lane's last page
                cannot happen.                                 even lane's last page are reached.             twice)
==== ========== ============================================== ============================================== ==============================

The readers also worked through, and found sound: in-order responses per lane
through the crossbar, the five-cycle free-count path, two grants and two frees
per cycle, the even lane taking the last free page, one read and one write per
bank, ring and occupancy widths, threshold shifts at codes 0 and 15,
synchronous resets for scan, chain lengths, macro fit in a 50 x 210 um slice,
die aspect and channels, pin counts per edge, port budgets with boundary
registers, the crossbar's transport cycle, SRAM paths, the reach of a 595 ps
insertion delay, and the top's own cell count.

The ECO plan for the reserved minimum was read by a reader who got only the
requirements and the plan. The reader assumed 2,048 pages per slice, where
``PAGES`` is 1,536, so E2 lost its ground. The plan was changed as stated
for every other finding.

==== ========== ============================================== ============================================== ==============================
id   severity   failing case                                   fix or reason for none                         covered by
==== ========== ============================================== ============================================== ==============================
E1   serious    The ECO starts from run 11's database, which   The ECO copies the base final database only    the base slice's routed hold
                has -8.4 ps of FF hold on scan paths, so its   after that database passes sign-off, hold      repair and sign-off (base
                own hold check fails on untouched paths.       included.                                      flow, SIGNOFF PASS in run 29)
E2   moderate   At 2,048 pages two queues at 2 pages leave     None needed. At 1,536 pages the 64 rings have  bench ``reserve_last_page``
                at least 60 pages free, so the last-page and   room for 2,048, so slice 0 can be full with    and ``reserve_limits`` (pass
                full-slice cases cannot be built.              queues at any count. The runs now say how the  on the ECO revision at both
                                                               states are built.                              levels)
E3   moderate   A write carried out just before a core reset   The reset clears ``acknowledge`` with ``R``.   bench ``reserve_write_reset``
                has no stated outcome, since the plan does     ``R`` ends at the written value when the       (passes on the ECO revision at
                not say what ``rst_n`` does to                 reset's edge 4 comes before the first          both levels)
                ``acknowledge``.                               ``cfg_clk`` edge after the take, else at 0.
                                                               The bench places one reset on each side.
E4   moderate   No run pulses ``cfg_rst_n`` with ``R`` set or  New run ``reserve_ring_reset`` and a read      bench ``reserve_ring_reset``
                reads register 5 across a core reset, so a     across the pulse in ``reserve_core_reset``.    and ``reserve_core_reset``
                mutant that clears ``R`` on either reset                                                      (pass on the ECO revision at
                passes.                                                                                       both levels)
E5   minor      ``reserve_boundary`` with ``R = h - 1`` admits The second half uses ``R = h + 1`` with the    bench ``reserve_boundary``
                through the threshold, so ``P + 1 < R``        queue at ``h``.                                (passes on the ECO revision at
                passes.                                                                                       both levels)
E6   moderate   Copies of three modules in ``rtl/eco/`` miss   One patch, ``eco/reserved_min.patch``, which   ``make eco-rtl`` fails when a
                later base fixes and define every module       ``make eco-rtl`` applies to a copy of          hunk does not apply; lint,
                twice.                                         ``rtl/``.                                      synthesis and equivalence of
                                                                                                              the copy
E7   moderate   Nothing fails an ECO that adds 251 cells or    ``[frozen]`` table in the ECO's sign-off       ``make check-eco``, which
                moves a clock leaf by 2 ps.                    configuration, and our own check of the ECO's  fails on a clock buffer moved
                                                               database against the base: cells added, moved, by one site with 251 cells
                                                               resized and removed, clock-tree cells and leaf added (``make
                                                               sinks. Leaf latency is compared from the       check-eco-bad``), and the
                                                               sign-off reports of both revisions.            ECO's sign-off
E8   moderate   The route step names no method that avoids     The patch nets' wires are removed and routed   the ECO route stage
                run 09's whole-slice reroute and 132 open      again through the incremental global route,    ``8_3_eco_route`` and the
                nets.                                          with the detailed route in a session of its    routing and DRC checks of the
                                                               own, as the routed hold stage does since run   ECO's sign-off
                                                               13 (12 buffers, no marker).
E9   minor      The +135 ps margin ignores the reading's       Margin quoted as +128 ps. Path slack and free  ECO timing run record and
                7.3 ps optimism, and the free room is from     room are taken again as recorded runs.         sign-off at SS (+5.3 ps, run
                run 04.                                                                                       29)
==== ========== ============================================== ============================================== ==============================

The 2,048-page derivative
-------------------------

The derivative's plan was read in the same way before its first synthesis.

==== ========== ============================================== ============================================== ==============================
id   severity   failing case                                   fix                                            covered by
==== ========== ============================================== ============================================== ==============================
D1   serious    A hardened slice takes no parameter override,  ``PAGES`` defaults from the define             bench start-up and resets in
                so with only the top at 2,048 each slice still ``QM_PAGES`` (1,536 when undefined) in         every run: each slice's free
                grants pages 0 to 1,535 while the top adds     ``qm_slice`` and ``qm_top``; the derivative's  count against the top's pages
                bases of ``slice * 32768`` and resets the      design files, bench and synthesis set it. The  register (a top at 2,048 over
                total to 16,384, so addresses, totals and      bench checks each slice's free count after     1,536-page slices fails at
                ``full`` disagree with the model.              reset against the pages register.              cycle 408); CI lanes of both
                                                                                                              derivative levels; 1.0's
                                                                                                              netlists unchanged (run 31)
D2   serious    1.0's die-area goals and flow settings (core,  The derivative has its own limits, settings,   ``signoff run`` on
                slice pitch, bump pattern) are keyed by level  build folders and die-area goals, and a top    ``qm_slice_p2048`` and
                and cannot hold a slice about 15% larger.      that reads its own slice's views; 1.0's files  ``qm_top_p2048`` (not yet
                                                               are not touched.                               run); ``make signoff`` of 1.0
                                                                                                              (run 30)
D3   serious    A loop fallback with group flags reduced from  Summaries only from registers that hold the    placed timing of the loop at
                the next bitmap value adds about 8 gate        current state; SLVT on the loop where needed,  SS at 2,048: +59.2 ps, and
                levels, the structure that missed by 460 ps    judged on a placed run at 2,048.               +7.6 ps on the grant to
                in run 01, and the allocator's span grows by                                                  address path (run 31)
                15 to 20%, not 7%.
D4   moderate   The specification said that at exactly 2,048   The specification describes the window at      bench ``full`` at 2,048
                pages the no-free-page drop and the even       2,048, and ``full`` runs at 2,048.             (cycle 20981: the even lane
                lane's claim on the last page cannot happen.                                                  takes the last page, the odd
                They can: ``P`` falls in D1 and the bitmap                                                    lane is dropped), compared
                bit is set in D2, so two page-ending dequeues                                                 with the model
                in consecutive cycles on a full slice leave
                one free page for two enqueues that need one.
==== ========== ============================================== ============================================== ==============================
