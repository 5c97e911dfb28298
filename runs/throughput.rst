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

Account at 1.990
----------------

Since the change after the freeze in which a fill's last beat waits while a
read may meet its set (run record RTL freeze and measured areas), the
workload prints 1.990, against 1.992 before it, so 40 of the window's 8,000
issue slots are lost. We counted every free issue slot of the run by cause
with the monitor
``tb/account/issue_account.sv``, which is bound into each slice and reads
the scheduler, the node fetch, the ray state and the stack. It is built
with the bench for this account only, because sign-off does not let the
bench reach inside ``dut``, so it costs the sign-off runs no time. A cycle
in which no pick was made and none was in flight counts half a slot under
the first cause that holds: box port stall, fill beat (split by whether the
last beat waited for a read of its set), hit update, and, with no ready ray,
rays waiting for a line, for a stack fill, at a leaf or for its hit update,
or slots not yet taken. A pick whose lookup missed counts a whole slot. The
counts add up to the visits that the bench counts at the box ports.

The run was ``+test=workload`` in Verilator 5.046, the sign-off simulator,
at commit ``c149892``. It gave the same 1.990 and 19,186 cycles as the
sign-off bench.

.. list-table:: Lost slots in the measurement window (4,000 cycles, 7,960 visits)
   :header-rows: 1

   * - Cause
     - Slots
     - Share of the loss
   * - Fill beat waiting for a free data-macro cycle
     - 26
     - 65%
   * - Pick whose lookup missed
     - 12
     - 30%
   * - Last fill beat held while a read may meet its set
     - 2
     - 5%
   * - Hit update, box port stall, no ready ray
     - 0
     - 0%
   * - Total
     - 40
     - 100% (0.50% of 8,000)

The window has no hit updates at all. It starts 1,000 cycles after the
slots are full, while the rays are still walking down the comb, and the
first leaves come after it. Every slot that it loses goes to lines that a
slice meets for the first time: their fill beats take the data macros and
the first rays to reach them miss. The hold of the last beat costs two
slots directly. The other six of the eight slots lost since 1.992 come
through fills that now end a cycle later, but the RTL before the hold
cannot be run against the current register-file models, which return X for
a row read and written at one edge, so that split was not measured.

The rest of the run looks different:

.. list-table:: Lost slots in each part of the run
   :header-rows: 1

   * - Part
     - Cycles
     - Visits
     - Lost slots
     - Main causes (slots)
   * - From the first dispatch to the window
     - 1,228
     - 1,826
     - 626
     - rays waiting for a line 292.5, hit updates 155, fill beats 66.5, leaves 53.5, misses 35
   * - Window
     - 4,000
     - 7,960
     - 40
     - as above
   * - From the window to the last dispatch
     - 6,812
     - 13,484
     - 141
     - hit updates 141
   * - Drain
     - 7,158
     - 11,560
     - 2,759
     - slots not taken 2,524, stack fills 124.5, hit updates 105

Between the window and the last dispatch, with every slot full and every
line cached, the only loss is the hit update, one slot (two cycles) for each
update that carries a hit (141 slots for 139 updates). At full rate every
cycle carries either a tag lookup or a visit's ray-state read, so the
update's read goes in only once a pick is held, and the next pick comes two
cycles late. This part runs at 1.979 visits per cycle. The start is the cold
cache and the drain is the end of the ray supply, neither of which RTL work
would change.

So no RTL change is justified for the figure. The window meets the goal
exactly, and what it loses is cold-line fill and miss work that a warmer or
later window would not see. If the goal were meant for a workload with
leaves, the hit update would be the cause worth working on. Letting the
update wait for the free cycle of a later issue slot instead of holding a
pick would recover about 1% there (141 of 13,624 slots). The bench now fails
a slice that loses more than three issue cycles for each hit update
(testbench README, section Runs).
