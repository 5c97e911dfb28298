Mutant runs after the wrong-slice updates
=========================================

The top's mutant 16 survived every sign-off mutant run up to release 1.0.
It holds bit 1 of the target at 0 in ``hit_route``'s compare for slice 0,
so slice 0 also takes every hit update that is named for slice 2. The
table of surviving mutants (Top-level testbench, section Surviving
mutants) gave no port that shows it, because a second slice drops an
update when no ray of its own waits with that dispatch number. That is
true of every update the triangle side sends in answer to a hand-off, but
not of a stray one. The interface names a ray by its ray number, slice
bits included, and drops an update whose slot does not wait with that
dispatch number (Paterna-RTU interface, section Hit update). An update that
carries the slot and dispatch number of a waiting ray of slice 0, under
slice 2's ray number, must therefore be dropped by the unit, and with the
mutant it reaches that ray.

The mutant can also keep ``hit_ready`` low for longer, but that is not
checked. The interface only says when the readies are low around
``rst_n``, and its Conventions let a ready change at any time, so no rule
bounds the low time of ``hit_ready``.

Change
------

``+test=ooo`` now sends half of its stray updates as wrong-slice updates.
Each is a copy of a queued answer to a leaf hand-off, with the slice field
of the ray number changed, the hit and terminate bits set and the distance
``00001000``. The other slice is taken in turn for each slice of the ray,
and the run fails unless each of the twelve pairs was sent at least five
times. The stray rate went from 5% to 8% of the cycles in which the hit
port is free, to keep enough pairs after the run was shortened. The RTL is
unchanged.

With the mutant put by hand into a copy of the RTL, a first version of the
run (all 160 rays, strays at 5%) failed at once::

   BENCH FAIL requester: completion of ray 52 is 3 00001000 243c1d15 0, the ray sent gives 0 40b18fd6 00000000 0 (cycle 928, 1059.205 ns)

In sign-off's mutant run, with the bench as committed, it failed in the
same way::

   16,all,caught,test=ooo,"rtl/top/hit_route.sv:43: u_hit.target[1] stuck at 0 in 'target == 2'(s)', ..."
   BENCH FAIL requester: completion of ray 8 is 3 00001000 808367c9 5, the ray sent gives 1 40b724fa 3043bed8 0 (cycle 4328, 4942.005 ns)

Bench time
----------

Sign-off asks that the twelve runs take under 40 s together, and they took
39.2 s at the top in the release run. ``+test=ooo`` now sends the first 64
of the case's 160 rays, which cuts it from 86,986 to 37,669 cycles and the
simulated time of all twelve runs from 439 us to 383 us. The workload's
measurement of 4,000 all-hit cycles is unchanged, and every other run is as
before. A first version asked for ten updates of every pair, and the
shorter run failed that check::

   BENCH FAIL 7 updates of slice 1 rays sent under slice 0, fewer than 10 (cycle 34675, 39598.300 ns)

The runs are ``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage
-j 4`` and ``signoff run signoff/LEVEL.toml --only mutants -j 4`` at
commit ``82e061d``, against release 1.0's sign-off runs at ``65b3ab0``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Level
     - Release 1.0
     - After
   * - Mutants caught, all modules
     - ``paterna_rtu``
     - 28 of 30
     - 29 of 30
   * - Mutants caught, control logic
     - ``paterna_rtu``
     - 19 of 20
     - 19 of 20
   * - Mutants caught, all modules
     - ``rtu_slice``
     - 29 of 30
     - 29 of 30
   * - Mutants caught, control logic
     - ``rtu_slice``
     - 19 of 20
     - 19 of 20
   * - Simulated time of the twelve runs
     - both
     - 439 us
     - 383 us
   * - Bench time (``rtl_simulation_s``)
     - ``paterna_rtu``
     - 39.2 s
     - 27.1 s
   * - Bench time (``rtl_simulation_s``)
     - ``rtu_slice``
     - 35.6 s
     - 27.4 s
   * - Lines and branches covered
     - both
     - 100%, 100%
     - 100%, 100%

The bench time is sign-off's sum of the twelve runs' wall times, and it
moves with the load of the shared machine by far more than the change
saves. In this session the bench at the parent commit ``9273ba2`` took
25.5 s at the top (``--only lock,design,bench``), and the new bench took
27.1 s with coverage and 31.7 s alone, a few minutes apart. The simulated
time is the figure that does not depend on the load. At the speed of the
release run (11.2 us of simulated time per second), the new bench takes
about 34 s, 6 s inside the limit. The whole bench command took 161 s at
the top and 100 s for the slice, and the mutant runs 807 s at the top and
231 s for the slice.

Sign-off's gate-level runs of the bench (``--only gatesim -j 4``) pass
all 24 runs at each level, on the synthesized and final netlists of the
release build.

Survivors
---------

The top's draw leaves mutant 6 (pseudo-LRU bit of set 37 in slice 2) and
mutant 105 (node register of slot 26 written while beat 0 is held), and
sets aside 2, 10 and 23 by rule. The slice's draw is the same as in
release 1.0. It again leaves mutants 20 (pseudo-LRU bit of set 28) and 100
(the pseudo-LRU update repeated every cycle), and sets aside mutant 0.
Top-level testbench, section Surviving mutants, gives the reason why no
port shows each of them.

Not checked
-----------

The wrong-slice updates are sent only in ``+test=ooo``, and the random runs
keep the strays with wrong dispatch numbers alone. Only the survivors'
reasons were read again, and none of them was put into the RTL by hand
for this record. The bench times before and after were not taken under the
same machine load, so the 34 s above is an estimate from simulated time.
The four-state and scan shift runs do not use this bench and were not
repeated.

The hit_ready rule
------------------

The interface gave no rule for when ``hit_ready`` may be low outside
reset, so the timing part of mutant 16 went unchecked. The Paterna-RTU
interface, section Hit update, now states one as the port's promise. Slices
0 and 2 each have a path of their own from the hit port, and slices 1 and 3
share one (the far column's register stage). ``hit_ready`` falls only at
the edge after an update is taken, only when the two updates taken before
that one name slices on one path or an applied update is still open on the
middle one's path, and then for one cycle unless such an update is open.
The bench checks the rule in every run. ``+test=ooo`` also sends bursts of
eight strays, each naming another slice than the one before, and fails
unless every ordered pair of slices was taken at consecutive edges, with a
third update right behind, at least five times. The RTL is unchanged.

A first version of the check let only updates for one slice hold each
other up. It failed on the unchanged RTL, because updates for slices 1 and
3 pass through one register stage::

   BENCH FAIL hit_ready fell after updates for slices 1, 3 and 0, with no hit write open in the middle one's slice (cycle 6923, 7905.495 ns)

With the mutant put by hand into a copy of the RTL outside the repository,
``+test=ooo`` failed at the new check during a burst, well before the
wrong-slice updates had caught it (cycle 928 in the first version of those)::

   BENCH FAIL hit_ready fell after updates for slices 2, 0 and 3, with no hit write open on the middle one's path (cycle 439, 500.767 ns)

In sign-off's mutant run the first run to fail was now ``+test=random
+seed=2``, which has no bursts, and it failed at the same check::

   16,all,caught,"test=random,seed=2","rtl/top/hit_route.sv:43: u_hit.target[1] stuck at 0 in 'target == 2'(s)', ..."
   BENCH FAIL hit_ready fell after updates for slices 2, 0 and 3, with no hit write open on the middle one's path (cycle 818, 933.585 ns)

The runs are ``signoff run signoff/LEVEL.toml --only
lock,design,bench,coverage -j 4 --out build/signoff/LEVEL.bench2`` at both
levels and ``signoff run signoff/paterna_rtu.toml --only mutants -j 4 --out
build/signoff/paterna_rtu.mutants2``, at commit ``0c3fa64``. The earlier
figures are those of the table above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Level
     - Before
     - After
   * - Mutants caught, all modules
     - ``paterna_rtu``
     - 29 of 30
     - 29 of 30
   * - Mutants caught, control logic
     - ``paterna_rtu``
     - 19 of 20
     - 19 of 20
   * - Bench time (``rtl_simulation_s``)
     - ``paterna_rtu``
     - 27.1 s
     - 25.7 s
   * - Bench time (``rtl_simulation_s``)
     - ``rtu_slice``
     - 27.4 s
     - 29.2 s
   * - Cycles of ``+test=ooo``
     - both
     - 37,669
     - 37,573
   * - Lines and branches covered
     - both
     - 100%, 100%
     - 100%, 100%

Both bench times are inside the 40 s limit by more than 10 s, and the
difference between the levels again follows the machine's load more than
the bench. The whole bench command took 157 s at the top and 117 s for the
slice, and the mutant run 778 s. The survivors are the same as above
(mutants 6 and 105, with 2, 10 and 23 set aside). In ``+test=ooo``
``hit_ready`` fell 35 times, 27 of them with an applied update open.

The rule's other two parts were each seen to fail on a fault put into a
copy of the bench, which forgot the updates for slice 0 and took every fall
as one with no applied update open::

   BENCH FAIL hit_ready fell with no hit update taken at the edge before (cycle 1131, 1291.031 ns)
   BENCH FAIL hit_ready low for a second cycle behind an update for slice 2 with no hit write open on its path (cycle 1096, 1251.061 ns)

Two more faults in copies of the RTL failed the second part in
``+test=ooo``. One lowered ``hit_ready`` while the held update waited for
its slice (cycle 1084), and one kept every slice's ``hit_ready`` low for a
second cycle after each update (cycle 204).

Not checked: the check holds at the top's port only,
and the slice's own ``hit_ready`` is not checked against its rule. A low
that continues from reset is not checked. The slice's mutant run and
sign-off's gate-level runs were not repeated.
