Paterna-RTU design review
=========================

The plan was read against the requirements by engineers who had no part in
it, who worked concrete cases through it step by step and recomputed its
budgets. Each row is a fault that they showed with its failing case, and
the Paterna-RTU plan carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Finding
     - Severity
     - Fix
     - Test or run
   * - R1
     - With slice 0 in ``MX`` and slice 2 in ``R0``, both box buses of the
       left column run down on M7 over the same 73.5 um half of slice 0,
       1,072 wires on about 1,150 tracks (93%) before power, and the right
       column is the same.
     - high
     - Orientations ``MX``, ``R180``, ``MY`` and ``R0`` for slices 0 to 3,
       so each half of a lower slice carries one bus (536 wires, 47%).
     - Floorplan check (orientations). Top global route with no overflow
       over the lower slices (run route-2, record Routing the top; again in
       route-22 at the fixed outline, with every box wire within 20 um of
       its straight run, record Routing the enlarged top with the ECO
       stage).
   * - R2
     - Tag rows hold two ways in a macro without a write mask, so two
       misses to one set, filled in either order, leave one way's tag over
       the other's data, and two rays that miss one line fill it into two
       ways.
     - high
     - Tags in ``fakeregfile_32x46``, written one way at a time through the
       bit mask, and a miss table per slice that merges misses to a line
       already requested.
     - ``+test=misses``. Assertion that at most one tag way matches.
   * - R3
     - A pick in every cycle collides on the single-port node-data macros,
       which a visit holds for two cycles (picks in cycles 5 and 6 meet in
       cycle 9).
     - medium
     - One issue slot every second cycle, with the pick kept at one cycle.
     - Assertion that no two node-data accesses collide.
       ``+test=workload`` (``FIGURE visits_per_cycle``, goal 1.99 or
       more).
   * - R4
     - ``rst_n`` alone in mid-traffic restarts the tag pools at 0 while box
       tags and an L1 miss are still out, so a new ray takes a stale result
       or line, and the 141-bit result has no spare bit for an epoch.
     - high
     - ``rst_n`` is the reset of the whole core's main clock domain, and
       the testers, the triangle side and the L1 return queue drop their
       outstanding work with it (Paterna-RTU interface, section Resets).
     - ``+test=reset_main``, with box tags and an L1 miss outstanding,
       checking the next rays' results.
   * - R5
     - The ring has no ready, so a packet sent in the first ring cycle
       after ``ring_rst_n`` rises is lost, as is every packet passing
       during reset, and the master waits forever.
     - high
     - The forwarding register has no reset and keeps forwarding. The node
       answers only after release, and the master retries an unanswered
       packet.
     - ``+test=reset_ring``, with an access in the first cycle after the
       reset ends.
   * - R6
     - With synchronous-reset flops only, reset takes two or three cycles
       to assert while the readies stay high and accepted transfers are
       dropped, and a pulse shorter than a cycle resets nothing.
     - medium
     - Reset synchronizers of ``DFFASRHQNx1`` (asynchronous clear), off the
       scan chains and held inactive in shift, with every ready gated by
       the synchronizer output.
     - ``+test=reset_main``, with a pulse shorter than a cycle and a
       transfer offered in the cycle reset asserts.
   * - R7
     - Memory gives each ray 64 stack entries, so a 77-entry stack writes
       its 73rd entry over the next ray's first memory entry, and that ray
       later walks the wrong subtree.
     - medium
     - A stack holds at most 76 entries (4 local, 8 in the pages and 64 in
       memory), and a push beyond
       that ends the ray with status overflow.
     - ``+test=deep``, with stacks of 76 and 77 entries.
   * - R8
     - A pop that empties the local levels waited for a fill before its
       child could go, and the fastest page answer already used the whole
       12-cycle budget, while a fill from memory takes hundreds.
     - high
     - The popped child goes ahead at once, the fill is asked for then,
       and only the ray's next stack turn waits for it.
     - Assertion of at most 12 cycles from result to next request on a hit,
       pops that empty the local levels included. ``make model`` for the
       spill and fill protocol. ``+test=deep``.
   * - R9
     - With levels fixed to rows, a push is three reads and three writes on
       a 1R1W file, so a deep workload runs at one visit in three cycles
       per slice (1.33 per cycle for the unit).
     - high
     - A 2-bit head per ray, with level ``n`` at row ``3 * slot + (head +
       n) mod 3``, so a push is one write and an emptying pop one read.
     - ``+test=workload``, deep-stack phase included.
   * - R10
     - Valid bits in the tag macro are not cleared by reset, so a lookup's
       hit is unknown after power-up, and after a tree rebuild the caches
       keep stale nodes.
     - high
     - Valid bits in flops, cleared by reset and by a ring invalidate that
       is accepted only with no ray in flight.
     - Four-state reset runs of both levels (``make fourstate``, benches
       in ``tb/reset_x``). ``+test=rebuild``.
   * - R11
     - ``ray_data`` is exactly the 256-bit ray word, so a completion could
       not tell the requester which ray finished.
     - medium
     - The top numbers accepted rays with a 16-bit count, kept per slot
       and returned in the completion.
     - Every bench run matches completions to dispatches by number,
       ``+test=ooo`` with completions out of dispatch order.
   * - R12
     - With the page banks in the spine, about 960 wires (dispatch, leaf
       and hit buses, node misses and returns) cross at the channel on
       about 850 remaining tracks.
     - high
     - Banks and crossbar move to the lower-right part beside the inner
       corner, with a register stage for the far column.
     - Top global route with no overflow in the spine (run route-2,
       record Routing the top; again in route-22 at the fixed outline).
   * - R13
     - The L was sized from slice cores, so with each slice's core margin
       the top comes out at about 57%, not 54%.
     - medium
     - The L is sized from slice outlines (about 142,000 um2) and set from
       measured areas at RTL freeze.
     - Floorplan check (utilization at both levels within one point of
       the target at placement; its case of a slice sized from the
       synthesized area fails). Run route-22: slice 52.2%, top 54.0%.
   * - Not adopted
     - The locked ``cells`` ceilings are twice the estimates (26,000 and
       16,000), so a level could grow far past its estimate and still pass
       the size check.
     - none
     - No change. ``cells`` is only the ceiling of the size check, and
       synthesis settings alone move a count by half. The outline and
       utilization are held by the die-area goal that joins the limits at
       RTL freeze and by the floorplan check.
     - Floorplan check (utilization at both levels within one point of
       the target at placement; its case of a slice sized from the
       synthesized area fails). Run route-22: slice 52.2%, top 54.0%. The die-area goal
       from RTL freeze.

Later changes
-------------

These changes to the plan came from the protocol models and the bench after
the review above. They were not put through a separate review by engineers
outside the work; each is covered by the model or run named.

.. list-table::
   :header-rows: 1
   :widths: 33 8 33 26

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - A fill overtakes a spill of its own ray that still waits in the
       slice's queue or the top's stage, and reads the wrong depth.
     - high
     - The fill request waits while a spill of its ray is queued or held
       (Paterna-RTU interface, section Requests that meet).
     - ``make model`` (each rule switched off gives its counterexample).
       ``+test=deep``.
   * - Stack write tags count modulo 64 and are acknowledged out of order,
       so a tag is reused while its first use is outstanding.
     - medium
     - One busy bit per sequence number; a write waits while its number is
       busy.
     - ``make model`` (wide run). ``+test=ooo``.
   * - More rays than ways want one set: each fill is taken as a victim by a
       retrying ray before the woken ray looks it up, and the slice stops
       making progress.
     - high
     - A filled way stays fresh until a lookup hits it, and retried rays wait
       until the cache changes (Paterna-RTU plan, section Misses).
     - ``+test=misses`` with the fan-out phase.
   * - A lookup held by a stalled tester port compares a fill's new valid bit
       with a tag read before the fill and can hit on the wrong line.
     - high
     - A held lookup reads its set's tags again in every stalled cycle.
     - Four-state runs of the bench. ``+test=ooo``.
   * - A ray is taken while every slot's completion still waits in the top,
       so more rays are in flight than the slots allow.
     - medium
     - Credits return when a completion leaves the leaf port.
     - ``+test=ooo``.

Second review
-------------

A second reading of the plan against the requirements gave the cases
below. Each was worked through the design as it stood and given a check,
and the rows say what that check found.

.. list-table::
   :header-rows: 1
   :widths: 33 8 33 26

   * - Failing case
     - Severity
     - Outcome
     - Test or run
   * - A spilling push writes the old level 0 over the row that held level
       3, so the oldest entry is read from the row that the push
       overwrites. If the read and write met at one edge, the 1R1W macro
       would give no defined data, while a model that returns the old word
       hides it.
     - high
     - The stack file never meets it: the turn reads that row in its
       prefetch stage, one edge before the push writes it. The tag file did:
       a fill's last beat wrote its tag row at the edge at which a pick, a
       probe or a stalled lookup read the same set, and the row's other way
       could then compare falsely. Fixed: the last beat waits while any of
       those reads may meet its set (Paterna-RTU plan, section Memories).
     - Both register-file models return an unknown word and stop the run on
       a row read and written at one edge; every bench run failed on the tag
       file before the fix. Assertion in ``node_fetch``. ``+test=deep``
       requires spilling pushes at all three head values.
   * - A ray that ends with stack overflow could leave its spill depth in
       the top, so the next ray in its slot reports a false overflow or
       writes past its memory region, and a late acknowledgement of the old
       ray's memory writes could release the new ray's fill early.
     - high
     - Fixed. The slice freed the slot when it handed the completion to the
       top, which can hold the completion behind a spill or fill of that
       slice before taking it and clearing the depth. With a fill from
       memory holding the page pipeline, an overflowed ray's last spill
       wrote back depth 72 after the next ray got its slot, and that ray's
       first entry would have gone to memory depth 64, the next ray
       number's area. The slice now frees a slot only when the leaf port
       has taken its completion (Paterna-RTU interface, section Slice
       ports), and a stack read still waits until every stack write is
       acknowledged.
     - ``+test=deep``: an overflowed ray's completion waits behind its
       last spill while a held fill from memory blocks the page pipeline,
       and the next ray must not get its slot before the leaf port takes
       that completion. ``+test=stack``: the same with a terminated ray,
       and an overflowed ray's 64 memory writes held 3,000 cycles while the
       next ray of its slot spills to memory. The bench checks every
       memory write against its own ray's pushes.
   * - The top's IR analysis could leave out the four slices' current,
       which feeds through the top's grid, since only the page banks have a
       power in the top's limits.
     - high
     - Fixed. The top's analysis gave each slice 0 W. The top's sign-off
       configuration now gives each slice the power of its own sign-off
       run on the workload (37.7 mW, of which 29.0 mW in its SRAMs) as the
       instance's power in the analysis, and the top's drop is 1.79% of
       its 2.0% share.
     - Top power and IR checks of run signoff-2, run again with the slices'
       power (``runs/signoff_2.rst``). The whole run signoff-3 draws the
       slices' power too; at the fixed outline it gave 2.11% on VSS, over
       the share (``runs/signoff_3.rst``). With the top's M8 and M9 straps
       at 10.8 um it is 1.49% (run check-ir-3, ``runs/top_ir.rst``, and
       the whole run signoff-4). Since release 1.0.1 a script takes the
       slice's figure from its recorded sign-off (37.9244 mW), and the
       whole run signoff-6 gives 1.50% (run record Slice power in the
       top's analysis).
   * - After ``rst_n`` the unit numbers rays from 0 again while a requester
       that keeps counting names its next ray 1,000, so every later
       completion is matched to the wrong ray.
     - high
     - The interface now requires the requester to take its outstanding
       rays as dropped and to restart its count at 0 with ``rst_n``
       (Paterna-RTU interface, section Resets). The design was right.
     - ``+test=reset_main`` with a requester model that numbers its own
       rays and is cleared only by ``rst_n``, reset after 257 rays.
   * - No unit was seen to keep the nearer of two hits, so a farther hit
       that arrives after a nearer one could replace it.
     - medium
     - Already settled in the interface: the unit does not compare
       distances, each leaf hand-off carries the ray's current ``t_hit``,
       and the triangle side reports only hits nearer than that
       (Paterna-RTU interface, section Traversal). A triangle side
       that broke the rule would make the unit keep the farther hit.
     - Every bench run asserts that each hit is nearer than the ``t_hit`` of
       its hand-off and checks the ``t_hit`` of every hand-off and
       completion. ``+test=workload`` requires hand-offs that follow a hit.
