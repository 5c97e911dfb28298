Routing the top
===============

Run route-2 took the top from placement to GDS against the slice's view of
run route-1, at 4 threads. It ends with no global-route overflow, 0
violations in the router's own check of the filled layout, setup met at SS
and hold met at FF on extracted wires. The changes below were found one
at a time from the failing paths, the congestion reports and the pictures
of the global route, each judged at placement or global route before the
next detailed route.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
     - route-2
   * - Stage reached
     - global route, stopped on overflow
     - GDS
   * - Setup WNS at SS (ps)
     - -72.4 (global route)
     - +10.2 (extracted)
   * - Hold WNS at FF (ps)
     - -3.1 (global route)
     - +13.1 (extracted), +37.7 at the slice inputs
   * - Global-route overflow
     - 10 gcell edges
     - 0
   * - Router violations
     -
     - 0
   * - Standard cells (without taps and fill)
     - 28,073 placed
     - 33,896, of them 4,201 hold delay cells and 3,290 port buffers
   * - Utilization of the L
     - 54.5% (clock tree)
     - 54.9% (164,658 um2 core)

The ``clk`` tree has 5,541 sinks and 480 buffers. The tree builder reports
13.2 ps of skew among the top's registers, and the slice pins are clocked
from 209.8 ps at SS (116.5 ps at FF), ahead of the top's registers by
about the slices' own insertion delay. The ``ring_clk`` tree has 144 sinks
and 33 buffers at 205.7 to 208.5 ps. The detailed route is M2 9%, M3 9%,
M4 22%, M5 9%, M6 19% and M7 29% of 1,230 mm. The GDS holds 96.0% RVT
cells. From the floorplan to the GDS the top took 7 minutes 35 seconds,
3 minutes of it in the GDS merge. A second build from scratch gave a
byte-identical ``final.def`` and ``final.v``.

Causes and fixes
----------------

Box-tester inputs. ``box3_req_ready`` missed setup by 37.6 ps after the
tree: the port's budget of 455 ps counts from the registers' mean arrival,
and the slice's pin then took 117 ps over the unbuffered M7 run with a
slew of 376 ps. Each box port now gets a ``BUFx12f`` buffer in the bottom
rows of the core straight under its pin, which drives the M7 run into the
slice or takes the slice's run to the port, and every other port gets a
plain buffer. The box ready and valid inputs run on double-width M7. On
extracted wires ``box0_req_ready`` now meets by 71.4 ps, with 48 ps on the
run and a slew of 146 ps.

Crosstalk buffering. The router's repair buffers nets into and over hard
blocks against crosstalk, which no sign-off limit asks for. At global
route it marked 10,609 such nets and inserted 11,430 buffers, and 59
edges overflowed. It is off for the top.

Spine. The spine is now 49.59 um, 87 cells of the global router's 0.57 um
grid, and the lower row of slices starts 5.4 um above the core, so that
the slice edges lie on that grid and no cell along the pin edges is cut to
a sliver. The placement is routability-driven, and the part of the core
beside and between the slices is held to 33% density. Capping only the
spine pushed the dispatch logic into the narrow strip beside slice 2 and
gave 90 edges over. Together these took the overflow to 2 edges.

Power straps. The last overflows sat on the M5 strap columns, where the
stacked vias from the rails take an M4 track in every row. The top's M5
and M6 straps are now 10.8 um apart instead of 5.4 um, and global routing
keeps 0.08 of the M4 tracks in hand instead of 0.13 (0.13 on the other
layers).

Repair at global route. Even with hold met, hold repair on the global
routes added 1,600 to 1,900 delay cells, and any repair, however small,
overflowed the corner of slice 1 at the inner end of the spine in the
incremental route. The top now skips that repair and is repaired once on
extracted wires after detailed routing, which needed 8 hold endpoints and
5 repeaters. Hold repair takes the ``HB`` delay cells, which cut the hold
cells after the tree from 3,781 buffers to 2,451 cells.

L1 pins. The first GDS had 1,194 router violations: the router takes the
notch for an obstruction, so each L1 pin against it was a short. The pins
now stand 0.1 um inside the notch's edges.

Scan paths in the functional mode. Sixteen paths from the top's scan
inputs into the slices' chains missed setup by up to 63 ps at 875 MHz. The
functional constraints hold ``scan_en`` low, so the chains shift only in
the shift mode, which times them at 5 ns. Setup from the main clock's scan
inputs and to its scan outputs is now a false path in the functional mode,
and hold stays. The sign-off equivalence check, which holds ``scan_en`` at
0, proves that a scan input then reaches no register.

Open
----

- The sign-off run on this layout was not finished. Its slow and fast
  corners that did finish showed ``u_regs.miss_q[1]`` scan enable pin at
  371 ps of slew against 320 ps, and box data port buffers at 335 ps, and
  its routing check found 25 markers in one tile (end-of-line and spacing
  on M1 and M5) that the router's own check did not report.
- The top's IR drop was not analysed after the straps were thinned.
