Second whole sign-off run of the slice
======================================

Run signoff-slice-2 took the slice from synthesis to GDS with the fixes
below and ran ``signoff run signoff/rtu_slice.toml`` on it. Every check
passed except ``record``, which had no row for the slice yet in
``runs/signoff.csv``. Six checks had nothing to judge (``rebuilt``,
``frozen``, ``antenna``, ``levels``, ``goals``, ``faults``). A second build
of the same commit in another folder gave the same timing at every stage
and a ``final.def`` that differed only in its header.

::

   PASS  structure    7 of 7     PASS  electrical   13 of 13
   PASS  ir           2 of 2     PASS  lvs          7 of 7
   PASS  drc          3 of 3     PASS  slack        36 of 36
   PASS  clocks       10 of 10   PASS  gatesim      24 of 24
   PASS  mutants      2 of 2     PASS  coverage     3 of 3
   FAIL  record       runs/signoff.csv has no row for rtu_slice

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-slice-1
     - signoff-slice-2
   * - Setup, func, SS / TT / FF (ps)
     - +43.9 / / +313.7 (flow)
     - +53.0 / +229.4 / +318.5
   * - Hold, both modes, SS / TT / FF (ps)
     - +23.5 / / +4.6 (flow)
     - +15.0 / +13.3 / +8.3
   * - IR drop, VDD / VSS
     - 1.83% / not read
     - 0.64% / 0.63% (limit 1.0%)
   * - Pins over the slew limit (320 ps)
     - 19, worst 339 ps
     - 0, worst 235 ps
   * - Ports that meet logic without a buffer
     - 65
     - 0
   * - LVS
     - GDS at a quarter of its size
     - 7 of 7 items
   * - Placed cells, cell area (um2), utilization
     - 35,692 logic cells, 55.8%
     - 36,941 cells, 5,958, 56.3%

Causes and fixes
----------------

LVS. The GDS merge read the DEF at its own unit of 1 nm and then the kit's
cell drawings at 0.25 nm. Reading a GDS sets the layout's unit but leaves
the shapes already read at their integer values, so the level's wires and
cell places came out at a quarter of their size while the cells kept
theirs. The merge now reads the DEF at the drawings' unit and stops if a
drawing would change it.

Structure. Fourteen inputs are unread by design and are now listed under
``[[allow]]`` with their reasons: ``cfg_root[5:0]``, because nodes are
64-byte aligned, the slice field of the ray number in ``hit_data``, which
the top uses to route the update, and the reserved bits of ``hit_data``.

Slew. All 19 pins were on two nets of the scan-enable tree. The functional
constraints hold ``scan_en`` at 0, and under that case analysis the timer
gave those nets 24 to 54 ps of slew, against 343 to 347 ps with the case
lifted on the same extracted layout, so repair never touched them. The
flow now lifts the case analysis while it repairs slews and loads, and the
repair keeps 10% of each limit in hand.

Port buffers. Sixty-five ports met logic gates directly. The flow now
buffers every port after scan stitching and before the first repair, so
timing sees the buffers. The box outputs get ``BUFx4f`` buffers for the
30 fF run to the top's bottom edge. Setup after the tree fell from +35.5
to +11.0 ps, and the routed result is +47.4 ps in the flow.

IR drop. A trial analysis of the placed slice put the drop in the M1 and
M2 rails between M5 straps, worst beside the tag SRAMs, where the rails
stop at the SRAM halo and only one VDD strap crossed each 6.08 um wide
macro. Worst drop in the trials (VDD / VSS):

.. list-table::
   :header-rows: 1

   * - M5 strap pitch
     - Worst drop (mV)
   * - 5.4 um (before)
     - 5.44 / 8.69
   * - 2.7 um
     - 2.44 / 3.96
   * - 2.7 um, M6 at 2.7 um too
     - 2.31 / 3.79
   * - 1.8 um (chosen)
     - 1.45 / 2.39
   * - 1.35 um
     - 1.23 / 1.55, with 27% of the M5 tracks lost

The M5 straps are now at 1.8 um, a third of the M6 pitch, so three VDD
straps cross each tag macro. The denser M5 left three global-route edges
one or two tracks over beside the ray-state SRAM after the repair's
reroute, and the layer adjustment went from 0.1 to 0.05, after which the
detailed route ended with 0 violations. The drop is judged from the slice's
own M6 pins, which is how the 1.0% share of the slice is defined. Feeding
each M6 strap only where the top's M7 straps cross it (10.8 um apart) raised
the worst drop in a trial by 0.06% of the supply.

Open
----

- ``record`` needs the slice's row in ``runs/signoff.csv``, written by a
  run with ``--record``.
- DRC markers of rules that stock blocks also break rose from 24,620 to
  41,403, nearly all of them via rules beside the denser M5 straps
  (``V4.M5.AUX.2`` and ``V2.M3.AUX.2``). Sign-off does not count them.
- Hold at FF inside the slice is +8.3 ps at sign-off, above the 5 ps that is
  kept for flat timing at the top.
