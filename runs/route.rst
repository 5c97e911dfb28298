Clock tree and routing of both levels
=====================================

The slice was taken from synthesis to GDS with ``make route-rtu_slice``, and
the top was then synthesized against the routed slice's slow view and taken
to global route with ``make route-paterna_rtu``. Both runs used 4 threads
and a build folder of their own. From the clock tree on, each session loads
the SS and FF corners together, so setup is repaired at SS and hold at FF in
one pass. Times are in ps in the functional mode, with 5% OCV and the
uncertainties of the constraints. Until the clock tree, clocks are ideal.
After it, the constraints are read again with the tree built, so that port
budgets count from the registers' mean clock arrival.

The slice routed without overflow and without a violation from the router,
and it meets setup and hold at both corners on extracted wires. The top
stopped at global route with overflow on 10 gcell edges and a setup miss of
72 ps, so it was not routed in detail and has no GDS yet.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Setup TNS (SS)
     - Hold WNS (SS)
     - Hold WNS (FF)
     - Area (um2)
     - Wires
   * - Detailed placement, ideal clocks
     - +97.6
     - 0
     - 
     - 
     - 10,276
     - estimated
   * - Clock tree, before repair
     - +57.7
     - 0
     - -65.8
     - -37.3
     - 
     - estimated
   * - Clock tree, repaired
     - +35.5
     - 0
     - +11.8
     - +10.0
     - 10,707
     - estimated
   * - Global route, before repair
     - -2.0
     - -2.0
     - +12.9
     - +5.5
     - 
     - global routes
   * - Global route, repaired
     - +27.4
     - 0
     - +24.3
     - +11.9
     - 10,785
     - global routes
   * - Detailed route and fill
     - +43.9
     - 0
     - +23.5
     - +4.6
     - 10,785
     - extracted

The tree has 809 buffers for 8,331 sinks. The tree builder reports an
insertion delay of 305 to 323 ps at SS and 17.6 ps of skew. With derates
the timer sees the registers between 263 and 338 ps at SS and between 136
and 175 ps at FF after routing. The ICGs are reached up to 208 ps ahead of
their registers, which the skew reports count as well. Hold repair added
3,839 buffers after the tree and 870 at global route. The worst misses
before repair ran from input ports, whose hold budget of 0 ps counts from
the mean clock arrival. Utilization rose from 53% to 56%.

The global route was 471 mm, and
the detailed route is 390 mm (M2 10%, M3 26%, M4 19%, M5 29%, M6 12%). The
router ended with 0 violations after 8 passes in 16 s. The stage reads that
count from the router's report, which gave 2,871 on a trial route stopped
after its first pass, the router's own count there. The antenna check
found nothing, as the kit has no antenna rules. The router's check of the
filled layout also found 0 violations. The Vt check of the GDS counts 35,692
logic cells, 96.3% of them RVT. The abstract (LEF and one Liberty view a
corner) is now written from the filled layout with extracted wires.

.. code-block:: text

   global_route: overflow on 0 gcell edges
   detailed_route: 0 violations, 0 antenna violations
   final: 0 router violations
   final SS: setup WNS 43.9 TNS 0.0, hold WNS 23.5 TNS 0.0 (ps)
   final FF: setup WNS 313.7 TNS 0.0, hold WNS 4.6 TNS 0.0 (ps)

From the floorplan to the abstract the slice took 3 minutes 10 seconds:
about 20 s to placement, 24 s for the tree, 18 s for the global route,
26 s for the detailed route, 11 s for fill, 42 s for the GDS merge and
12 s for each Liberty view.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Setup TNS (SS)
     - Hold WNS (SS)
     - Hold WNS (FF)
     - Overflow
   * - Detailed placement, ideal clocks
     - +39.1
     - 0
     - 
     - 
     - 
   * - Clock tree, before repair
     - -43.9
     - -235.3
     - -92.0
     - -56.8
     - 
   * - Clock tree, repaired
     - -37.6
     - -71.3
     - +5.3
     - +7.4
     - 
   * - Global route
     - -72.4
     - -3,705.6
     - -3.3
     - -3.1
     - 10 edges

The placed top meets setup by 39 ps against the routed slice's view, against
65 ps with the placed slice's view in run place-4. The tree builder balanced
the slices' own insertion delay of about 300 ps at SS: it clocks the slice
pins at about 250 ps and the top's registers at about 550 ps (5,541 sinks,
512 buffers). Among the top's registers the tree builder reports 25.9 ps of
skew. The ``ring_clk`` tree has 144 sinks and 38 buffers, at 241 to
243 ps. Hold repair added 4,566 buffers.

After the tree the misses are on the box-tester inputs into the slices.
``box3_req_ready`` leaves 455 ps after a reference register at 579 ps (the
mean arrival with the late derate), takes 117 ps over the unbuffered M7 run
with a slew of 376 ps at the slice pin, and misses by 37.6 ps. At global
route the page-bank lanes and the spill stages join them: the worst paths
run from ``u_pages.lane[3].slot_q`` to the far leaf stage (-72.4), from the
spill stages of slices 1 and 2 to ``u_pages.lane[2].entry_q`` and
``u_pages.lookup_slot`` (-71.9 and -68.5), and from ``box1_req_ready`` into
slice 1 (-54.4).

The global route is 1,203 mm. Its 10 edges over capacity lie in the spine
above slice 1, between x = 239 and 267 um, each one track over the adjusted
capacity and all with free tracks. The tightest area lies along the bottom
edge of slice 1, at 129% of what detailed routing can fill, and 3.7% of the
die is above 100%.

.. code-block:: text

   global route SS: setup WNS -72.4 TNS -3705.6, hold WNS -3.3 TNS -6.1 (ps)
   global route FF: setup WNS 222.0 TNS 0.0, hold WNS -3.1 TNS -22.2 (ps)
   global_route: overflow on 10 gcell edges
   global_route: stopped, see 9_groute_congestion.rpt

A trial outside the flow, from the same database with the overflow stop
left out, ran the repair on the global routes. It reached -23.6 ps of setup
(TNS -126.6) and met hold at both corners, but its 2,756 further hold
buffers raised the overflow to 256 edges.

The top took 54 s from placement to the stop at global route, with the
tree at 32 s and the global route and its report at 23 s.

Changes found on the way
------------------------

- The first detailed route of the slice stopped because 1,561 SRAM pins had
  no access point. The floorplan placed the macros on the row grid, and their
  M4 pins, 12 nm past each 48 nm step from the macro origin, fell between
  the M4 tracks. The floorplan now also puts each SRAM origin on the 48 nm
  grid.
- Taking the SRAM clock pins off the clock net for the tree and hanging them
  on the nearest register leaf afterwards, a cure for tree builders that
  give macros a tree of their own, clocked the node-data SRAMs 144 ps after
  the registers at FF and raised the hold buffers from 3,668 to 6,607. The
  tree builder balanced them with the registers without help (176 ps
  against 135 to 180 ps at FF), so they stay on the clock net.
- Timing on routed wires needs ``extract_parasitics -for_timing``. Without it
  the first slice report showed setup at +146 ps and hold at -36 ps, on no
  wires at all.
- The global router ends a crowded route with a warning only, so the stage
  reads its congestion report and stops on any entry. With the platform's
  layer adjustment of 0.25 the slice ended with 7 edges one track over, and
  with 0.15 still 1 edge, in front of the ray-state pins. It routes clean
  at 0.1, and the router cleared the same spots at 0.25 as well. The top
  ran its first route at 0.25 with the router's early end: 8,924 tracks over
  on 7,974 edges. With 0.15 and 100 rounds it has 10 edges, and with 0.1 it
  had 25, so it is left at 0.15.

Open items
----------

- The top's box-tester budget into the slices does not hold once the tree
  is built. The reference register arrives at 579 ps with the late derate,
  and the M7 run takes over 100 ps.
- The page-bank and spill paths at the top lose over 100 ps from placement
  to global route.
- The spine above slice 1 and the bottom edge of slice 1 are the top's
  crowded areas.
- Sign-off was not run on these layouts.
