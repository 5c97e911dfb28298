Slice issue slots in the workload
=================================

The workload run printed 1.954 visits per cycle against the goal of 1.99.
The four slices together can issue at most 8,000 visits in its window of
4,000 cycles, so 186 issue slots were lost. We classified every cycle of the
window in each slice with a counter module bound into the slice, in a bench
build outside the repository. A cycle is a pick, the cycle after a pick, or a
cycle in which a pick was possible but none was made. Each of the last counts
as half a slot, and each pick whose lookup missed counts as a whole slot.

Cause
-----

The loss was almost all in the node cache. The window starts about 1,000
cycles after the first dispatch, while the rays are still reaching the lower
levels of the comb, so each slice met six or seven lines for the first time.
Rays of a slice are coherent. When the first ray missed a new line, the next
twenty or so that were picked for it missed as well and merged into the same
miss-table entry, and each of those lookups cost a slot. The fill of the line
then held every pick from the moment a beat arrived until the data macros
were free, which took about two cycles per beat where one is enough. Hit
updates and intake cost very little, there was always a ready ray (about 18
on average), and the tester port never stalled in this run.

Fix
---

All three changes are in ``node_fetch``, with the wiring in ``rtu_slice``.

* A next node address from the stack turn is compared with the miss table
  when it is written, and if its line is being filled, the ray waits for
  that fill at once instead of turning ready.
* A next node address also reads the tags in a cycle that the pick leaves
  free (the cycle after a pick never uses the tag port) and is compared in
  stage 2, which is empty in the following cycle. A hit makes the ray ready,
  and a miss allocates or joins a miss-table entry as a lookup miss does.
  An address that meets a busy tag port waits one cycle in a register and is
  made ready without a probe if the port is busy again. The pick still looks
  up the tags, so a line evicted after the probe is handled as before.
* A fill beat holds the pick only in a cycle whose pick would take the next
  free macro cycle (stage 2 valid), so a beat costs one cycle. A beat that
  has waited three cycles, which happens only with port stalls, holds every
  pick as before.

Lookups can now come in consecutive cycles, so a probe may see the victim of
an allocation in the previous cycle as still valid. That is harmless,
because the victim's data stays in place until the fill writes it and the
miss table keeps its way busy. The loop assertion in the slice treats a ray
that waits on an outstanding line at its address write like a lookup miss.
The probe adds one cycle to the loop from box result to next request. The
bench's lone-ray figure went from 9 to 10 cycles, within the budget of 12.

Results
-------

Lost slots in the window, summed over the four slices:

.. list-table::
   :header-rows: 1

   * - Cause
     - Before
     - After
   * - Lookup joined a line already being filled
     - 106
     - 3
   * - Lookup allocated a new line
     - 24
     - 6
   * - Lookup retried (fill ending in that cycle)
     - 4
     - 0
   * - Pick held for a fill beat
     - 45.5
     - 25
   * - Pick held for a hit update
     - 6
     - 0
   * - No ready ray, port stall
     - 0
     - 0
   * - Total
     - 186
     - 34

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``visits_per_cycle`` (workload)
     - 1.954
     - 1.992
   * - ``cycles`` (workload)
     - 19,293
     - 19,034
   * - Loop latency, lone ray (deep), cycles
     - 9
     - 10
   * - Worst setup slack after detailed placement, rtu_slice (ps)
     - +72
     - +91.5

The miss-table check alone, with the new fill hold, gave 1.984. The remaining
fill cost is one cycle per beat, since a visit keeps the data macros busy in
both of its cycles at full rate. All eleven bench runs pass in Verilator
after the change. The slice was synthesized and placed again with the
repository flow up to detailed placement (53.2% utilization). Its worst path
is still the stack turn, and the new paths into ``stage2_line`` and
``wait_entry`` have 108 ps or more.

Not checked: the slice was not routed, hold and the shift mode were not
looked at, the top was not placed again, the four-state run and sign-off were
not run, and equivalence of the netlist was not checked. The probe has no
bench run of its own beyond the existing cases, which include long L1
latencies, port stalls and back-pressure.
