Runs
====

Every run that decided something, newest last. Times are slacks at the SS
corner in the functional mode, with the flow's estimated wires and ideal
clocks until the clock tree is built. Area is standard cells, taps and
macros (slices by their outline at the top). A dash means the stage was not
reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Utilization
     - Record
   * - synth-rays
     - ``ffa2d00``
     - rtu_slice
     - synthesis at RAYS 24 to 32
     - 
     - 
     - 
     - 
     - 
     - 
     - ``first_synthesis.rst``
   * - place-1
     - ``dbd7955``
     - rtu_slice
     - detailed placement
     - +67.3
     - 0
     - not run
     - none (global route estimate)
     - 
     - 53.1%
     - ``top_timing.rst``
   * - place-1
     - ``dbd7955``
     - paterna_rtu
     - detailed placement
     - -311.1
     - -4,588.5
     - not run
     - none (global route estimate)
     - 
     - 54.4%
     - ``top_timing.rst``
   * - place-2
     - ``9ae1506``
     - paterna_rtu
     - detailed placement
     - -3,274.4
     - -6,287.8
     - not run
     - 
     - 
     - 54.5%
     - ``scan_ports.rst``
   * - place-3
     - ``5838b4e``
     - rtu_slice
     - detailed placement
     - +72.0
     - 0
     - not run
     - 
     - 
     - 53.2%
     - this table
   * - place-3
     - ``5838b4e``
     - paterna_rtu
     - detailed placement
     - +10.7
     - 0
     - not run
     - 
     - 
     - 54.5%
     - this table

   * - throughput
     - ``4171b07``
     - rtu_slice
     - detailed placement
     - +91.5
     - 0
     - not run
     - 
     - 
     - 53.2%
     - ``throughput.rst``
   * - place-4
     - ``373887c``
     - rtu_slice
     - detailed placement
     - +81.2
     - 0
     - not run
     - 
     - 
     - 53.1%
     - ``equivalence.rst``
   * - place-4
     - ``373887c``
     - paterna_rtu
     - detailed placement
     - +64.6
     - 0
     - not run
     - 
     - 
     - 54.3%
     - this table
   * - route-1
     - uncommitted, on ``8166d3b``
     - rtu_slice
     - GDS (detailed route and fill)
     - +43.9
     - 0
     - +4.6 (FF)
     - none
     - 0
     - 55.8%
     - ``route.rst``
   * - route-1
     - uncommitted, on ``8166d3b``
     - paterna_rtu
     - global route, stopped on overflow
     - -72.4
     - -3,705.6
     - -3.1 (FF)
     - 10 gcell edges
     - 
     - 54.5% (clock tree)
     - ``route.rst``
   * - signoff-slice-2
     - uncommitted, on ``7a78bb6``; committed as ``44f2eac``
     - rtu_slice
     - whole sign-off: all pass but ``record``
     - +53.0
     - 0
     - +8.3 (FF)
     - none
     - 0
     - 56.3%
     - ``signoff_slice_2.rst``
   * - route-2
     - uncommitted, on ``7a78bb6``; committed as ``a87c1ed``
     - paterna_rtu
     - GDS (detailed route and fill)
     - +10.2
     - 0
     - +13.1 (FF)
     - none
     - 0
     - 54.9%
     - ``route_top.rst``
   * - signoff-1
     - ``12905a8``
     - rtu_slice
     - whole sign-off: SIGNOFF PASS
     - +53.0
     - 0
     - +8.3 (FF)
     - none
     - 0
     - 56.3%
     - ``signoff_1.rst``
   * - signoff-1
     - ``12905a8``
     - paterna_rtu
     - whole sign-off: fails structure, equiv, rtl, gatesim, crossings, lvs
     - +12.4 (flow)
     - 0
     - +12.6 (FF, flow)
     - none
     - 
     - 54.8%
     - ``signoff_1.rst``
   * - signoff-1b
     - ``aa32d84`` and the GDS merge fix
     - paterna_rtu
     - partial sign-off: fails electrical
     - +37.4 (flow)
     - 0
     - +13.0 (FF, flow)
     - none
     - 0 (router)
     - 54.7%
     - ``signoff_1.rst``
   * - route-3
     - ``e19e13d`` with the box output buffer and the scan-enable repair
     - paterna_rtu
     - GDS
     - -12.6
     - -12.6
     - +14.4 (FF)
     - none
     - 0 (router)
     - 
     - ``signoff_2.rst``
   * - route-4
     - as route-3, slice box inputs timed with the top's wire slew
     - paterna_rtu
     - global route
     - 
     - 
     - 
     - 2 edges
     - 
     - 
     - ``signoff_2.rst``
   * - route-5
     - as route-4, spine cap past the slices
     - paterna_rtu
     - GDS
     - +9.5
     - 0
     - -2.5 (FF)
     - none
     - 0 (router)
     - 
     - ``signoff_2.rst``
   * - route-6
     - ``1f6c240`` with the changes above
     - paterna_rtu
     - global route
     - 
     - 
     - 
     - 2 edges
     - 
     - 
     - ``signoff_2.rst``
   * - route-7
     - ``9b1fa50``
     - paterna_rtu
     - GDS; partial sign-off fails electrical
     - +16.6
     - 0
     - +8.8 (FF)
     - none
     - 0 (router)
     - 
     - ``signoff_2.rst``
   * - route-9
     - ``06e7f09``
     - rtu_slice
     - GDS
     - +48.9
     - 0
     - +9.0 (FF)
     - none
     - 0 (router)
     - 
     - ``signoff_2.rst``
   * - route-9
     - ``06e7f09``
     - paterna_rtu
     - GDS
     - +36.4
     - 0
     - +9.1 (FF)
     - none
     - 0 (router)
     - 
     - ``signoff_2.rst``
   * - route-10
     - ``eef7bf4``
     - paterna_rtu
     - GDS
     - +23.1
     - 0
     - +9.4 (FF)
     - none
     - 0 (router)
     - 54.5% placed
     - ``signoff_2.rst``
   * - signoff-2
     - ``eef7bf4`` (layouts of route-9 and route-10)
     - rtu_slice
     - whole sign-off: SIGNOFF PASS
     - +56.3
     - 0
     - +8.8 (FF)
     - none
     - 0
     - 56.5%
     - ``signoff_2.rst``
   * - signoff-2
     - ``eef7bf4``
     - paterna_rtu
     - whole sign-off: fails sdc and three stale pending rows
     - +23.1 (flow)
     - 0
     - +9.4 (FF, flow)
     - none
     - 0
     - 54.5% placed
     - ``signoff_2.rst``
   * - views-1
     - ``a02b637`` (layouts of route-9 and route-10)
     - rtu_slice
     - hand-off views and reports of stage 11_final
     - +48.9
     - 0
     - +9.0 (FF)
     - 
     - 
     - 
     - ``views_check.rst``
   * - views-1
     - ``a02b637`` (layouts of route-9 and route-10)
     - paterna_rtu
     - hand-off views and reports of stage 11_final
     - +23.1 (flat +23.1)
     - 0
     - +11.7 (FF, flat +9.0)
     - 
     - 
     - 
     - ``views_check.rst``
   * - route-11
     - ``e8e1725`` and the outline and tree changes of ``58d6a73``
     - rtu_slice
     - GDS
     - +40.2
     - 0
     - +7.9 (FF)
     - none
     - 0 (router)
     - 
     - ``clock_tree.rst``
   * - route-11
     - same
     - paterna_rtu
     - GDS
     - +36.3
     - 0
     - +13.4 (FF)
     - none
     - 0 (router)
     - 
     - ``clock_tree.rst``
   * - route-12
     - same
     - rtu_slice
     - GDS
     - +38.5
     - 0
     - +7.9 (FF)
     - none
     - 0 (router)
     - 52.2% placed
     - ``clock_tree.rst``
   * - route-12
     - same
     - paterna_rtu
     - global route, stopped on overflow
     - +31.5 (global route)
     - 0
     - -25.4 (FF, global route)
     - 453 edges
     - 
     - 
     - ``clock_tree.rst``
   * - route-13
     - ``58d6a73``
     - paterna_rtu
     - GDS
     - -3.2
     - -3.2
     - +13.5 (FF)
     - none
     - 0 (router)
     - 54.0% placed
     - ``clock_tree.rst``
   * - eco-1
     - ``e8e1725`` with the ECO stage of ``e80dd52``
     - rtu_slice
     - GDS, with the ECO stage (nothing to repair)
     - +48.9
     - 0
     - +9.0 (FF)
     - none
     - 0 (router)
     - 
     - ECO stage after detailed routing
   * - eco-1
     - ``e8e1725`` with the ECO stage of ``e80dd52``
     - paterna_rtu
     - GDS, with the ECO stage
     - +23.1
     - 0
     - +9.4 (FF)
     - none
     - 0 (router)
     - 
     - ECO stage after detailed routing
   * - route-14
     - ``e80dd52`` (ECO stage on the route-13 flow)
     - paterna_rtu
     - GDS
     - -3.3
     - -3.3
     - +13.1 (FF)
     - none
     - 2 (opens after fill)
     - 54.0% placed
     - ``route_closure.rst``
   * - route-15
     - working tree after ``d8d2a9f``
     - paterna_rtu
     - global route, stopped on overflow
     - 
     - 
     - 
     - 453 edges
     - 
     - 
     - ``route_closure.rst``
   * - route-16
     - working tree after ``d8d2a9f``
     - paterna_rtu
     - global route, stopped on overflow
     - 
     - 
     - 
     - 679 edges
     - 
     - 
     - ``route_closure.rst``
   * - route-17
     - working tree after ``d8d2a9f``
     - paterna_rtu
     - GDS
     - +44.3 (flat +38.5)
     - 0
     - +7.1 (FF; flat -3.1)
     - none
     - 0 (router)
     - 54.0% placed
     - ``route_closure.rst``
   * - route-18
     - working tree after ``d8d2a9f``
     - paterna_rtu
     - global route, stopped on overflow
     - 
     - 
     - 
     - 226 edges
     - 
     - 
     - ``route_closure.rst``
   * - route-19
     - working tree after ``d8d2a9f``
     - paterna_rtu
     - global route, stopped on overflow
     - 
     - 
     - 
     - 1 edge
     - 
     - 
     - ``route_closure.rst``
   * - route-20
     - working tree after ``d8d2a9f``
     - paterna_rtu
     - global route, stopped on overflow
     - +5.4 (global route)
     - 0
     - -13.7 (FF, global route)
     - 1 edge
     - 
     - 
     - ``route_closure.rst``
   * - route-21
     - ``97f194a``
     - rtu_slice
     - GDS
     - +38.5
     - 0
     - +7.9 (FF)
     - none
     - 0 (router)
     - 52.2% placed
     - ``route_closure.rst``
   * - route-21
     - ``97f194a``
     - paterna_rtu
     - GDS
     - +43.9 (flat +38.5)
     - 0
     - +19.3 (FF; flat +8.1)
     - none
     - 0 (router)
     - 54.0% placed
     - ``route_closure.rst``
   * - check-21
     - ``97f194a`` (layout of route-21)
     - paterna_rtu
     - sign-off, slack and electrical only: electrical fails (3 slews over)
     - +53.4
     - 0
     - +17.4 (FF)
     - 
     - 
     - 
     - ``route_closure.rst``
   * - route-22
     - ``7ce2513``
     - paterna_rtu
     - GDS
     - +47.7 (flat +38.5)
     - 0
     - +19.6 (FF; flat +8.1)
     - none
     - 0 (router)
     - 54.0% placed
     - ``route_closure.rst``
   * - check-22
     - ``7ce2513`` (layout of route-22)
     - paterna_rtu
     - sign-off, electrical only: pass
     - 
     - 
     - 
     - 
     - 
     - 
     - ``route_closure.rst``
   * - signoff-3
     - ``7ce2513`` (clean clone, ``make signoff``)
     - rtu_slice
     - whole sign-off: SIGNOFF PASS
     - +45.7
     - 0
     - +8.3 (FF)
     - none
     - 0
     - 52.2% placed, 54.8% routed
     - ``signoff_3.rst``
   * - signoff-3
     - ``7ce2513`` (clean clone, ``make signoff``)
     - paterna_rtu
     - whole sign-off: fails ir (VSS 2.11%)
     - +54.0 (flat +38.5)
     - 0
     - +18.7 (FF; flat +8.1)
     - none
     - 0
     - 54.0% placed, 54.1% routed
     - ``signoff_3.rst``
   * - views-2
     - ``7ce2513`` (same clone, after signoff-3)
     - both
     - hand-off views and reports of stage 12_final
     - +38.5 slice, +47.7 top
     - 0
     - +8.1 slice, +19.5 top (FF)
     - 
     - 
     - 
     - ``signoff_3.rst``
   * - check-ir-2
     - ``7ce2513`` with M8 and M9 straps at 10.8 um (not adopted)
     - paterna_rtu
     - sign-off, power and IR only: IR passes (VSS 1.49%); own clock skew fails at FF (37.3 ps)
     - +63.3 (flow)
     - 0
     - +19.7 (FF, flow)
     - none
     - 0 (router)
     - 
     - ``signoff_3.rst``
   * - route-24
     - ``535150b`` without the driver step (buffers of both Vt at the slice pins)
     - paterna_rtu
     - GDS
     - +75.0 (flow)
     - 0
     - +19.8 (FF, flow)
     - none
     - 0 (router)
     - 
     - ``top_ir.rst``
   * - route-25
     - ``535150b``
     - paterna_rtu
     - GDS
     - +73.5 (flat +38.5)
     - 0
     - +18.1 (FF, flow; flat +8.1)
     - none
     - 0 (router)
     - 
     - ``top_ir.rst``
   * - check-ir-3
     - ``535150b`` (layout of route-25)
     - paterna_rtu
     - sign-off, power, IR, slack and electrical only: pass (VSS 1.49%)
     - +70.5
     - 0
     - +16.2 (FF)
     - 
     - 
     - 
     - ``top_ir.rst``
   * - signoff-4
     - ``49ceba9`` (clean clone, ``make signoff``)
     - rtu_slice
     - whole sign-off: SIGNOFF PASS
     - +45.7
     - 0
     - +8.3 (FF)
     - none
     - 0
     - 52.2% placed, 54.8% routed
     - ``signoff_4.rst``
   * - signoff-4
     - ``49ceba9`` (clean clone, ``make signoff``)
     - paterna_rtu
     - whole sign-off: SIGNOFF PASS
     - +70.5 (flat +38.5)
     - 0
     - +16.2 (FF; flat +8.1)
     - none
     - 0
     - 54.0% placed, 54.1% routed
     - ``signoff_4.rst``
   * - release-1.0 (views)
     - ``65b3ab0`` (same clone, after signoff-4)
     - both
     - hand-off views and reports of stage 12_final
     - +38.5 slice, +76.8 top
     - 0
     - +8.1 slice, +15.9 top (FF)
     - 
     - 
     - 
     - ``signoff_4.rst``
   * - release-1.0
     - ``65b3ab0`` (same clone, ``signoff run --release``)
     - rtu_slice
     - release sign-off: SIGNOFF PASS
     - +45.7
     - 0
     - +8.3 (FF)
     - none
     - 0
     - 
     - ``release_1_0.rst``
   * - release-1.0
     - ``65b3ab0`` (same clone, ``signoff run --release``)
     - paterna_rtu
     - release sign-off: SIGNOFF PASS
     - +70.5
     - 0
     - +16.2 (FF)
     - none
     - 0
     - 
     - ``release_1_0.rst``
   * - libview-1
     - layouts of ``65b3ab0`` (release 1.0)
     - paterna_rtu
     - hand-off Liberty views with margins by port group, judged against
       flat timing on every port with a budget
     - 
     - 
     - 
     - 
     - 
     - 
     - ``liberty_view.rst``
   * - reports-agree
     - ``808d3de`` (release 1.0 build)
     - both
     - reports of stage 12_final, timed and analysed as sign-off does
     - +45.7 slice, +70.5 top
     - 0
     - +8.3 slice, +16.2 top (FF)
     - 
     - 
     - 
     - ``reports_agree.rst``
   * - equiv-final-1
     - ``bf8c908`` on the release 1.0 build
     - rtu_slice
     - equivalence of the final netlist with the RTL: equivalent (9 s)
     - 
     - 
     - 
     - 
     - 
     - 
     - Equivalence of the netlists with their RTL
   * - equiv-final-1
     - ``bf8c908`` on the release 1.0 build
     - paterna_rtu
     - equivalence of the final netlist with the RTL: equivalent (16 s)
     - 
     - 
     - 
     - 
     - 
     - 
     - Equivalence of the netlists with their RTL
   * - top-power-1
     - ``f9fd123`` on the release 1.0 build
     - paterna_rtu
     - sign-off's power and IR checks with the slice at its recorded
       37.9244 mW: 172.3 mW, drop 1.50% (VSS) and 1.31% (VDD)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``slice_power.rst``
   * - integ-2
     - ``90ba887`` and the views changes, release 1.0 build
     - both
     - views with sign-off's extraction, constraints and views check in
       OpenROAD: every port group within 0.1 ps (slice) and 1.0 ps (top)
       of the reports, which give sign-off's slack
     - +45.7 slice, +70.5 top
     - 
     - +8.3 slice, +16.2 top (FF)
     - 
     - 
     - 
     - ``view_constraints.rst``
   * - sliceview-1
     - ``efbe954``
     - paterna_rtu
     - synthesis to GDS on the slice's views with their margin; sign-off
       slack, electrical, power and IR
     - +73.0 (flat +38.5)
     - 0
     - +18.9 (FF; flat +8.1)
     - none
     - 0
     - 
     - ``liberty_view.rst``
   * - views-sdc-1
     - ``33656b1`` on the release 1.0 build
     - both
     - self-contained constraints in the views, timed from the views alone
       against the reports: every port group within 0.01 ps
     - 
     - 
     - 
     - 
     - 
     - 
     - ``view_constraints.rst``
   * - mutants-4
     - ``fe9c84e``
     - both
     - bench with wrong-slice hit updates and the hit_ready rule: mutants
       29 of 30 at both levels (19 of 20 in control), coverage 100%,
       bench 25.7 s (top) and 29.2 s (slice) of the 40 s time-out
     - 
     - 
     - 
     - 
     - 
     - 
     - ``mutants_4.rst``
   * - signoff-5
     - ``18e02a2`` (clean clone, ``make signoff``)
     - both
     - whole sign-off: SIGNOFF PASS at both levels, every own script
       passing; its figures were recorded at ``90c4a2a``, and its build
       was lost before its release runs ended
     - +45.7 slice, +73.0 top (flat +38.5)
     - 0
     - +8.3 slice, +18.9 top (FF; flat +8.1)
     - none
     - 0
     - 
     - ``release_1_0_1.rst``
   * - signoff-6
     - ``90c4a2a`` (clean clone, ``make signoff``)
     - rtu_slice
     - whole sign-off: SIGNOFF PASS
     - +45.7
     - 0
     - +8.3 (FF)
     - none
     - 0
     - 52.2% placed, 54.8% routed
     - ``release_1_0_1.rst``
   * - signoff-6
     - ``90c4a2a`` (clean clone, ``make signoff``)
     - paterna_rtu
     - whole sign-off: SIGNOFF PASS
     - +73.0 (flat +38.5)
     - 0
     - +18.9 (FF; flat +8.1)
     - none
     - 0
     - 54.0% placed, 54.1% routed
     - ``release_1_0_1.rst``
   * - rebuild-1.0
     - ``65b3ab0`` (clean clone, ``make route``)
     - both
     - release 1.0 built again to GDS; sign-off's slack check gave the
       recorded slacks, and the slice's DEF equals release 1.0.1's
     - +45.7 slice, +70.5 top
     - 
     - +8.3 slice, +16.2 top (FF)
     - 
     - 
     - 
     - ``release_1_0_1.rst``
   * - equiv-points-1
     - ``5809b52`` on the build of signoff-6
     - both
     - own compare points for the eight registers that sign-off's RTL
       check leaves to random cycles: undecided by the equivalence tool,
       equal by Yosys on the cut cones with its pessimistic x
     - 
     - 
     - 
     - 
     - 
     - 
     - Equivalence of the netlists with their RTL
   * - release-1.0.1 (views)
     - ``90c4a2a`` (same clone, after signoff-6)
     - both
     - hand-off views, reports and their checks: views-check within
       0.10 ps (slice) and 1.00 ps (top), views-compare at most -0.37 ps
       (SS) and -0.17 ps (FF) over flat
     - +45.7 slice, +73.0 top
     - 0
     - +8.3 slice, +18.9 top (FF)
     - 
     - 
     - 
     - ``release_1_0_1.rst``
   * - release-1.0.1
     - ``90c4a2a`` (same clone, ``signoff run --release``)
     - paterna_rtu
     - release sign-off: SIGNOFF PASS
     - +73.0
     - 0
     - +18.9 (FF)
     - none
     - 0
     - 
     - ``release_1_0_1.rst``
   * - release-1.0.1
     - ``90c4a2a`` (same clone, ``signoff run --release``)
     - rtu_slice
     - release sign-off: SIGNOFF PASS
     - +45.7
     - 0
     - +8.3 (FF)
     - none
     - 0
     - 
     - ``release_1_0_1.rst``

   * - trial-repairs
     - two earlier states of the repair on a branch that was not kept
       (trial clone)
     - both
     - routed; sign-off's crossing, structure and slack checks only:
       the first ring repair failed the crossing check, the second passed
     - +40.7 slice, +31.9 top (flow)
     - 0
     - +8.7 slice, +19.5 top (FF, flow)
     - none
     - 0
     - 
     - ``signoff_7.rst``
   * - repairs-1
     - ``bcb7d1b`` with the bench of ``b25c0ba``, and ``0e563a1``
     - both
     - bench: the new cases fail on the RTL of release 1.0.1 and all
       twelve runs pass on the repaired RTL (signoff-7's bench check)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``repairs_1.rst``
   * - signoff-7
     - ``0e563a1`` (clean clone, ``make signoff``)
     - rtu_slice
     - whole sign-off: SIGNOFF PASS
     - +49.3
     - 0
     - +8.1 (FF)
     - none
     - 0
     - 52.5% placed, 54.8% routed
     - ``signoff_7.rst``
   * - signoff-7
     - ``0e563a1`` (clean clone, ``make signoff``)
     - paterna_rtu
     - whole sign-off: SIGNOFF PASS
     - +34.3 (flat +35.2)
     - 0
     - +19.3 (FF; flat +8.8)
     - none
     - 0
     - 54.1% placed
     - ``signoff_7.rst``
   * - equiv-ladder-1
     - ``5585484`` and ``2a80309``
     - paterna_rtu
     - equivalence of the final netlist with the RTL: no answer with a
       600 s budget, equivalent in 15 to 24 s with 900 s or more; with the
       stages read, equivalent in 5 to 7 s
     - 
     - 
     - 
     - 
     - 
     - 
     - ``equivalence.rst``
   * - signoff-8
     - ``b67cd0e`` (clean clone, ``make signoff``)
     - rtu_slice
     - whole sign-off: SIGNOFF PASS, layout the same as signoff-7
     - +49.3
     - 0
     - +8.1 (FF)
     - none
     - 0
     - 52.5% placed, 54.8% routed
     - ``signoff_8.rst``
   * - signoff-8
     - ``b67cd0e`` (clean clone, ``make signoff``)
     - paterna_rtu
     - whole sign-off: SIGNOFF PASS, every own script passes, layout the
       same as signoff-7
     - +34.3 (flat +35.2)
     - 0
     - +19.3 (FF; flat +8.8)
     - none
     - 0
     - 54.1% placed
     - ``signoff_8.rst``
   * - views-3
     - ``b67cd0e`` (copy of the signoff-8 build)
     - both
     - hand-off views and reports; views-check within 0.10 ps (slice) and
       1.00 ps (top); views-compare at most -0.50 ps (SS) and -0.54 ps
       (FF) over flat at the top; the slice's view +1.70 ps optimistic on
       ``box_rsp_valid`` at SS
     - 
     - 
     - 
     - 
     - 
     - 
     - ``signoff_8.rst``
   * - sliceview-2 (trial)
     - ``48bb050`` with the slice's margin file written again
     - paterna_rtu
     - top laid out over the slice's views with 10.5 ps on
       ``box_rsp_valid``; slack and electrical checks only
     - +52.6
     - 0
     - +18.9 (FF)
     - 
     - 
     - 
     - ``signoff_8.rst``
   * - sliceview-3
     - ``4866ca8`` (the signoff-8 slice layout)
     - rtu_slice
     - ``make views-margins-slice``: view without margins +9.70 ps
       optimistic on ``box_rsp_valid`` setup at SS; margin 10.5 ps
       (``83f8820``)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``signoff_9.rst``
   * - signoff-9
     - ``83f8820`` (clean clone, ``make signoff``)
     - rtu_slice
     - whole sign-off: SIGNOFF PASS, layout the same as signoff-7
     - +49.3
     - 0
     - +8.1 (FF)
     - none
     - 0
     - 52.5% placed, 54.8% routed
     - ``signoff_9.rst``
   * - signoff-9
     - ``83f8820`` (clean clone, ``make signoff``)
     - paterna_rtu
     - whole sign-off: SIGNOFF PASS, every own script passes; top laid
       out again over the slice's views with the new margin
     - +52.6 (flat +40.7)
     - 0
     - +18.9 (FF; flat +8.8)
     - none
     - 0
     - 54.1% placed
     - ``signoff_9.rst``
   * - views-4
     - ``83f8820`` and ``6c159ce`` (copy of the signoff-9 build)
     - both
     - hand-off views and reports; top view's margins written again
       (``6c159ce``); views-check within 0.10 ps (slice) and 1.00 ps
       (top); views-compare at most -0.18 ps (SS) and -0.01 ps (FF) over
       flat at the top; views-compare-slice at most +0.04 ps
     - 
     - 
     - 
     - 
     - 
     - 
     - ``signoff_9.rst``
   * - release-check-9
     - ``c159563`` on the signoff-9 build
     - both
     - ``signoff run --release``: SIGNOFF PASS, 29 checks (slice) and
       30 (top), record checks pass
     - +49.3 / +52.6
     - 0
     - +8.1 / +18.9 (FF)
     - none
     - 0
     - 
     - ``signoff_9.rst``

Overflow and DRC columns stay empty until the flow routes. The bench
figures come from ``signoff run --only lock,design,bench``, which passes
all eleven runs at both levels; the workload gave 1.954 visits per cycle
before the throughput change and 1.992 after it (``throughput.rst``).
Mutants at commit ``08a9c29``: the top's draw caught 27 of 30 over all
modules and 19 of 20 in control logic, and the slice's run passed with four
survivors. With the three bench cases of ``mutants_3.rst`` the top's draw
caught 28 of 30 and 19 of 20. With the wrong-slice hit updates of run record
Mutant runs after the wrong-slice updates, it caught 29 of 30 and 19 of 20,
and the slice's draw again 29 of 30 and 19 of 20. ``tb/README.rst`` lists
every survivor with its test or the reason that no port shows it.

A whole sign-off run of the routed slice (run signoff-slice-1 at commit
``b3768ae``) passed timing in both modes at every corner, clocks, routing,
equivalence and coverage, and failed structure, parasitics, power, IR,
electrical and LVS (``signoff_slice_1.rst``).

``signoff.csv`` is written by ``signoff run --record`` (here from run
signoff-9 of both levels; the slice's rows are those of runs signoff-7 and
signoff-8) and holds the figures that the record check
compares later runs with.

Run signoff-1 (``make signoff`` from a clean clone) gave SIGNOFF PASS for
the slice and the first whole run of the top (``signoff_1.rst``). The RTL
was frozen at ``7a78bb6`` (``rtl_freeze.rst``). Line and branch coverage is
100% at both levels, judged with the bench in CI. The picture
``rtu_slice_routed.png`` is the slice of run signoff-9 (commit
``83f8820``, the slice layout of runs signoff-7 and signoff-8) after
global routing, as ``make route`` draws it with ``flow/picture.tcl`` from
``9_groute.def``, scaled to 435 pixels wide and reduced to 64 colours with
ImageMagick. ``paterna_rtu_routed.png`` is the top of run signoff-9 after
global routing, drawn the same way and committed as drawn; at this size
it is the same file as the drawing of the signoff-7 top.

The pictures ``rtu_slice_placed.png`` and ``paterna_rtu_placed.png`` are
from runs place-3 (slice) and place-4 (top), drawn by ``make pnr`` (``flow/picture.tcl``); the slice's
was scaled to half size with ImageMagick before it was committed.
