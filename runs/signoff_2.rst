Second sign-off: register-file rows, box wires and the top's ports
=================================================================

This record covers the routes and sign-off runs that followed the second
review of the plan. The register-file models now return an unknown word
for a row that is read and written at one edge, which showed that a
node-cache fill wrote its tag row while a lookup read it (RTL change,
``rtl_freeze.rst``). The rest is layout work on the top's electrical misses
of run signoff-1b.

Runs route-3 to route-10 are ``make route`` of both levels at 8 threads
(6 for route-8) in a separate checkout, each on the commit named below or
its parent with the change under test. Run signoff-2 is the whole sign-off
of each level on the layouts of route-9 (slice) and route-10 (top), at
commit ``eef7bf4``, started by hand one level after the other with
``signoff run signoff/LEVEL.toml -D build=FOLDER --record`` rather than by
one ``make signoff`` from a clean clone. The own scripts ran with make on
the same layouts.

Slice
-----

The slice's box outputs now leave through ``BUFx12f``, and its flow times
the box inputs with the slew of the top's M7 run (250 ps for setup, 10 ps
for hold) and a 575 ps input budget. A first run of signoff-2 failed
``sdc`` on those 143 inputs, which had an input slew in place of the
``BUFx4`` driver that the limits ask for on every port::

   FAIL  sdc          19 of 20 items passed
         fail driver/func: box_req_ready, box_rsp_data[0], box_rsp_data[100] and 140 more:
         no set_driving_cell for both edges, min and max

The slew is now a flow setting, and sign-off reads the constraints with
the driver on every port. The slice was routed again (route-9: setup
+48.9 ps at SS, hold +9.0 ps at FF in the flow's report) and passed::

   SIGNOFF PASS rtu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup, func (ps)
     - +56.3
     - +240.7
     - +315.1
   * - Setup, shift (ps)
     - +2,398
     - +2,571
     - +2,656
   * - Hold, both modes (ps)
     - +21.0
     - +16.2
     - +8.8

Clock skew 21.4 ps and port skew 11.7 ps (sign-off), clock slew 27.3 ps,
IR drop 0.64% of the slice's 1.0% share, power 37.7 mW on the workload
(29.0 mW of it in the SRAMs), 36,847 placed cells, cell area 5,998 um2,
utilization 56.5%, wire 368 mm, 0 DRC violations (41,529 markers of rules
that stock blocks also break), lines and branches 100%, mutants 29 of 30
and 17 of 20. The workload gave 1.99 visits per cycle (19,186 cycles).

Top routes
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Change under test
     - Result (flow's report)
   * - route-3
     - ``BUFx12f`` at the slice's box outputs; scan enable freed for the
       repair on routed wires
     - no overflow; setup -12.6 ps at SS on ``box2_req_ready`` into slice 2,
       whose pin saw 228 ps of slew after 110 ps of port buffer and wire,
       through the slice's clock-gate enable
   * - route-4
     - slice times its box inputs with 250 ps and a 575 ps budget
     - global route one track over on two edges at the inner corner (347.7,
       135.7 um), among the spill stages of the four slices
   * - route-5
     - spine density cap 12 um past the slices' right edge
     - no overflow; setup +9.5 ps, hold -2.5 ps at FF on ``box1_rsp_data``
       into the lower slice 1, whose inputs the slice had timed with the
       long slew for hold too
   * - route-6
     - hold at the box inputs timed with 10 ps; the node-cache RTL change
     - two box wires of slice 2 jogged over slice 0, where no horizontal
       track is free: overflow on two edges
   * - route-7
     - each box port on the free M7 track nearest its slice pin (median
       offset 23 nm, was up to a strap's width)
     - no overflow; setup +16.6 ps, hold +8.8 ps. Partial sign-off: slack
       39 of 39 (+4.0 ps, +10.8 ps), electrical 4 slews over and 7 scan
       inputs without a buffer; flat clock skew 38.2 ps at SS
   * - route-8, route-9
     - channels between the slice columns closed to global routing; scan
       stitch leaves the slices' scan inputs on their buffered nets; tree
       held to 15 ps; route-9 with the slice of signoff-2
     - no overflow; route-9 setup +36.4 ps, hold +9.1 ps, flat skew 41.4 ps
       at SS
   * - route-10
     - tree held to 25 ps again
     - no overflow, router DRC 0; setup +23.1 ps, hold +9.4 ps; flat skew
       45.7 ps at SS

In run signoff-1b 48 pins broke the 320 ps slew limit at SS. Freeing the
scan enable for the repair on routed wires cleared the scan-enable tree, and
``BUFx12f`` cleared most box outputs. Run route-7 left four::

   slice[2].u_slice/box_req_ready          0.318471    0.367715   -0.049245 (VIOLATED)
   box2_req_data_124_port1347/A            0.320000    0.365930   -0.045930 (VIOLATED)
   box2_req_data_183_port1288/A            0.320000    0.354081   -0.034081 (VIOLATED)
   box2_req_data_161_port1310/A            0.320000    0.324670   -0.004670 (VIOLATED)

Their wires were 298, 222, 237 and 230 um long against about 179 um
straight. Global routing had sent them along the bottom strip into the
plain channel between the slice columns and up it on M3 or M7, away from
the crowded via stacks of the port buffers. The channels now have no
global-routing capacity.

The nine scan inputs without a port buffer came from the scan stitch: it
joined each slice's scan inputs to the top's ports again, although the RTL
passes them through, and so took them off the buffers that ``buffer_ports``
had put there. A first fix that moved block pins after ``buffer_ports``
changed nothing and was taken out.

The top's flat clock skew moved between 38.2, 41.4 and 45.7 ps at SS over
runs route-7, route-9 and route-10, with the tree builder held to 25, 15
and 25 ps. The tree itself is built within its limit (11.6 ps at 15 ps);
the spread comes from the repairs and the routing after it, and the
tree's limit does not steer it. On route-10 the latest of the top's own
registers are the leaf stage's data flops in the spine (538 ps at SS), and
the earliest the L1 request flops at the inner corner (498 ps).

Top sign-off
------------

The whole run of the top on route-10 took 90 minutes at 8 threads::

   PASS  lock  design  bench  coverage  mutants  gatesim  size  equiv  rtl
   PASS  structure  crossings  placement  macros  grid  power  lvs  corners
   PASS  parasitics  slack (39 of 39)  clocks  constrained  exceptions  goals
   FAIL  routing, ir, drc, electrical, record
         fail pending/*: nothing fails under the pending row paterna_rtu:...: remove the row
   FAIL  sdc          19 of 21 items passed
         fail input_delay/func: scan_in[51]: no [[timing.port]] gives input_ns (the SDC has [0, 4] ns ...)
         fail output_delay/func: scan_out[51]: no [[timing.port]] gives output_ns (the SDC has [0, 4] ns ...)
   FAIL  levels       0 of 1 items passed
         fail rtu_slice: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL paterna_rtu (not signed off): 23 passed; failed: routing, ir, drc, electrical, sdc, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup, func (ps)
     - +14.4
     - +159.4
     - +232.1
   * - Setup, shift (ps)
     - +290.9
     - +518.2
     - +647.0
   * - Hold, both modes (ps)
     - +31.3
     - +19.2
     - +10.6

Routing, DRC (410 of 2,048 windows; 174,825 markers of rules that stock
blocks also break), electrical and record now pass, and failed only on
their rows in ``signoff/pending``, which are removed. Mutants 27 of 30
and 19 of 20 (each survivor is listed in ``tb/README.rst``), clock skew
of the top's own registers 32.8 ps and port skew 18.8 ps (sign-off),
wire 1,142 mm, router violations 0.

The ring clock's chain 51 has a budget of 40% of 10 ns in the functional
constraints, and the limits give the scan ports a budget only in shift;
the top's configuration now gives them 40% of their clock's period in the
functional mode too. The ``sdc`` check, run alone on the same layout with
that entry, then passed (21 of 21). ``levels`` failed because the slice's run was made
with its build folder outside the project, so its report held no digest of
the slice's GDS; the slice was run again from a checkout whose build folder
holds that GDS. That run (signoff-2b, the same layout, at commit
``6cd9c61``) passed again, with the record compared this time::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rtu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

and the top's ``levels`` check, run alone from that checkout at commit
``a5aa31b``, then passed (1 of 1).

Power and IR drop: the whole run gave each slice 0 W, so its drop of
0.99% (20.7 mW for the top) counted only the page banks and the top's own
cells. With each slice's 37.7 mW in the top's configuration, a run of the
power and IR checks alone on the same layout gave 171.5 mW and 1.79% of
the top's 2.0% share::

   PASS  power        4 of 4 items passed
   FAIL  ir           2 of 3 items passed
         fail pending/*: nothing fails under the pending row paterna_rtu:ir: remove the row
   figures: power_mw=171.46, ir_drop_pct 1.79

``runs/signoff.csv`` holds the top's figures of the whole run, with the
power of 20.7 mW from before the slices' power was added, so the next run
of the top must write the record again.

Own scripts on the layouts of signoff-2::

   floorplan_check rtu_slice: PASS (0 failed)
   floorplan_check paterna_rtu: PASS (0 failed)
   scan shift rtu_slice: PASS, 11 chains
   scan shift paterna_rtu: PASS, 52 chains (longest 791); ring_clk 1 (142)
   FOURSTATE rtu_slice PASS; FOURSTATE paterna_rtu PASS (on the RTL of eef7bf4)
   flat timing func SS: PASS (setup WNS 23.1 ps, hold WNS 29.0 ps)
   flat timing func FF: PASS (setup WNS 242.3 ps, hold WNS 9.0 ps)
   flat timing shift SS: PASS (setup WNS 243.9 ps, hold WNS 29.0 ps)
   flat timing shift FF: PASS (setup WNS 624.7 ps, hold WNS 9.0 ps)
   clock skew rtu_slice SS: PASS (sink skew clk 21.9 ps, limit 25 ps)
   clock skew rtu_slice FF: PASS (sink skew clk 14.8 ps, limit 25 ps)
   clock skew paterna_rtu SS: FAIL (sink skew clk 45.7 ps, ring_clk 5.8 ps, limit 35 ps)
   clock skew paterna_rtu FF: PASS (sink skew clk 24.6 ps, ring_clk 3.3 ps, limit 35 ps)

The Vt check passed on both GDS files (slice 96.5% RVT of 36,847 logic
cells, top with its slices 95.1% of 178,933). The top's flat skew stands
in ``signoff/pending``.

Not judged
----------

No single whole run of the top passed with every fix in place: the
``sdc`` and ``levels`` fixes and the slices' power were judged by runs of
those checks alone on the same layout. Runs signoff-2 and signoff-2b were
started by hand on layouts built in a separate checkout, not by one
``make signoff`` from a clean clone, and the top's settings file has since
changed in a comment only. The scan shift and four-state runs
and the slice's clock skew ran on route-9's slice, the same layout that
signoff-2 judged.
