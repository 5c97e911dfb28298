Bench cases for three surviving mutants
=======================================

Three mutants had no failing test in the testbench README (section
Surviving mutants): the replay of slot 17 in ``trav_stack`` forgotten after
one cycle, the lane compare of a completion's ray inverted in ``leaf_arb``,
and the pick in ``ray_state`` held also while a hit update is written. Each
now has a case that fails with the mutant in place. The RTL is unchanged.
Every mutant was put by hand into a copy of the RTL outside the repository,
and the bench was built against that copy in Verilator 5.046 as sign-off
builds it, and in the team's own simulator (tools README) for the quicker
trials.

Replay of slot 17
-----------------

A result that comes back while its ray waits for a stack fill is parked and
replayed once the fill is in. The mutant clears the replay of slot 17 in
every cycle but the fill's, so the replay is lost when the injected turn is
busy in the cycle after the fill, and the ray hangs. The new rounds of
``+test=deep`` keep every slice full of rays of 12 entries, which fill from
the pages, and put a ray of 30 entries in slot 1 of one slice. That ray's
stack writes are acknowledged 400 cycles late, so its first fill from
memory holds the page lane of slots 1, 5, 9 and so on up to 25, and the
rays of that lane park their results behind fills that wait. Box results
come in bursts on a grid of 32 cycles, which keeps the injected turn busy
when the held fills go. With the mutant in Verilator the second round hung
two rays in slot 17::

   in flight: dispatch 357 ray 115 slice 0 number 17 visits 17 leaves 1 parked 0
   in flight: dispatch 358 ray 116 slice 1 number 81 visits 21 leaves 2 parked 0
   BENCH FAIL no progress for 20000 cycles with 2 rays in flight (cycle 60011, 68531.991 ns)

The case is likely rather than certain. In the team's simulator the first
round already hung with seeds 1 to 4, and in trials with other latencies
each round alone caught it about half of the time. This mutant is in the
slice's draw, whose sign-off mutant run was not repeated here.

Clear behind a stalled spill
----------------------------

Taking a completion clears the ray's spill depth, so the completion must
wait while a spill or fill of its ray is still in the page pipeline. The
mutant waits for other rays in the lane's first stage instead of the ray's
own, so a last spill that waits there is written back after the clear, and
the slot's next ray starts one entry deep. The new phase of
``+test=stack`` runs an overflowing ray beside a ray of 13 entries that
shares its page lane. The L1 model holds the acknowledgement of the short
ray's one memory write and holds its box results until the overflowing ray
writes memory depth 62, so the short ray's fill from memory then holds the
lane's second stage. The overflowing ray's box results wait 300 cycles from
that write, so that its last spill reaches the lane's first stage after the
fill and the ray ends while the spill waits. Without the mutant the ray
must end within 200 cycles after the held write is acknowledged, which
shows that it waited for that spill. The bench then checks every memory
write of the slot's ray number, for the overflowed ray and the next ray in
its slot. With the compare inverted in slice 2, as sign-off's mutant 19
has it::

   BENCH FAIL stalled spill: write 63 of ray number 0x80 at memory depth 0, out of order for both rays of the slot

The compare stands once for each slice, and sign-off's mutant inverts one
of the four copies. Two earlier versions of the phase ran in slice 0 alone,
sending the short ray first at a fixed depth of the overflowing one and
then by the rays' own memory writes. Both caught a hand edit of all four
copies, and in both the sign-off mutant survived. The phase now runs once
in each slice, with rays of 12 entries sent first to put the overflowing
ray there, and a hand edit of each single copy fails in its own slice. An
acknowledgement held for 900 cycles instead of 1,500 let three of the four
single-copy edits pass, because the hold ended before the ray did. The
check of the ray's end was added for that, and was not seen to fail.

Hit update and issue rate
-------------------------

The plan gives the hit update's read-modify-write the free cycle of an
issue slot, and the mutant holds the pick through the write as well. The
workload's measurement window ends before the first leaves, so
``+test=workload`` now also counts issue cycles from the end of the window
until every ray is sent, about 35 hit updates in each slice. A visit takes
two cycles of its slice, and each slice may lose at most three cycles for
each of its updates. Without the mutant an update costs two, one issue
slot, because at full rate every cycle carries a tag lookup or a visit's
ray-state read and the update's read goes in only once a pick is held. In
the passing run of Verilator the four slices lost 278 cycles to 139
updates. The limit was first checked over the four slices together, where
the mutant in every slice gave 560 cycles for 140 updates, but a mutant in
one slice alone gave 354 for 141 in the team's simulator and would have
passed. The limit is now checked in each slice. With the mutant in every
slice, and in slice 0 alone, the team's simulator gives::

   BENCH FAIL slice 0 lost 116 issue cycles to 29 hit updates, more than three each (cycle 12553, 14336.097 ns)
   BENCH FAIL slice 0 lost 148 issue cycles to 37 hit updates, more than three each (cycle 12415, 14178.501 ns)

Like the replay, this mutant is in the slice's draw.

Runs
----

Without a mutant every run passes in sign-off (``signoff run
signoff/paterna_rtu.toml --only lock,design,bench``) at commit ``3e1d085``,
and ``make bench`` passes at both levels. The new cases print::

   deep: replay round 0, 4 rays in slot 17, 18 memory writes in slot 1
   deep: replay round 1, 4 rays in slot 17, 18 memory writes in slot 1
   stack: stalled spill, ray number 0x00 wrote memory depths 0 to 63, then 0 to 0
   stack: stalled spill, ray number 0x40 wrote memory depths 0 to 63, then 0 to 0
   stack: stalled spill, ray number 0x80 wrote memory depths 0 to 63, then 0 to 0
   stack: stalled spill, ray number 0xc0 wrote memory depths 0 to 63, then 0 to 0
   workload with hit updates: cycles 5586..12397, 13483 visits, 139 hit updates, 278 issue cycles lost, fewest rays in flight 107
   workload with hit updates: slice 0, 35 hit updates, 71 issue cycles lost
   workload with hit updates: slice 1, 29 hit updates, 57 issue cycles lost
   workload with hit updates: slice 2, 35 hit updates, 71 issue cycles lost
   workload with hit updates: slice 3, 40 hit updates, 79 issue cycles lost

The mutant check (``--only lock,design,bench,mutants -j 3``) ran at commit
``0bbf5fb``, which already had the phase in every slice. It caught 28 of 30
mutants drawn over all modules and 19 of 20 in control logic, against 27 of
30 and 19 of 20 before, and mutant 19, the ``leaf_arb`` compare, failed in
``test=stack``. The survivors are the three that the testbench README lists
with the reason that no port shows them: 6 (pseudo-LRU bit of set 37), 16
(``hit_route`` target compare) and 105 (node register of slot 26 written
while beat 0 is held).

Sign-off's run times, before at commit ``5316e39`` (only the workload's
counting added, which simulates nothing more) and after at ``3e1d085``:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles before
     - Cycles after
     - Seconds before
     - Seconds after
   * - ``+test=deep``
     - 34,737
     - 40,841
     - 3.6
     - 4.2
   * - ``+test=stack``
     - 57,766
     - 73,046
     - 5.7
     - 7.2
   * - ``+test=workload``
     - 19,780
     - 19,780
     - 1.9
     - 2.3
   * - All twelve runs
     - 
     - 
     - 35.7
     - 42

The machine was shared by several runs, and the same runs took about 20%
longer in the second measurement (``+test=ooo``, which did not change, went
from 8.6 s to 9.9 s). At the first run's speed the new cycles cost about
2.1 s (0.6 s in ``+test=deep`` and 1.5 s in ``+test=stack``), which puts
the bench near 38 s. Sign-off noted the 42 s as over its 40 s and passed the
bench. The final ``make bench`` took 38.0 s for the top and 41.3 s for the
slice, where sign-off again noted the excess. Line and branch coverage stays
at 100% at both levels (1,220 and 527 at the top, 760 and 360 in the slice).

Not checked: the slice's own mutant run, which draws the replay and hit
update mutants, was not repeated, so those two were seen to fail only as
hand edits of the RTL. The replay case is likely rather than certain. The
two last bench changes (the hit-update limit in each slice and the shorter
stalled-spill phase with its end check) came after the mutant run. Hand
edits of each of the four ``leaf_arb`` copies fail with them in the team's
simulator.
