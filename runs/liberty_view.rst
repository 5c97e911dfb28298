The top's Liberty view against flat timing
==========================================

Run libview-1 took the top's Liberty view of release 1.0 apart from flat
timing, port by port, found where each part of its optimism comes from,
and gave the hand-off view margins by port group so that it is no longer
optimistic on any port that carries a budget. It read the final databases,
SPEF files and views of release 1.0, and no layout was run. The slice's
flow views, which the top's synthesis and layout read, were left as they
were. Run sliceview-1 later gave them their own margin and rebuilt the top
on them (section The slice's margin, below).

.. code-block:: text

   make -j3 views views-compare views-compare-cases VIEWS_THREADS=1 VIEWS_RUN=libview-1 -o ...
   make -k -j3 views-compare VIEWS_DIR=<views of release 1.0> REPORTS_DIR=build/rel4-check -o ...
   make -k -j3 views-compare-slice VIEWS_THREADS=1 -o ...

The ``-o`` list held the layouts, netlists, SPEF files and the views that
were not rebuilt as old, as in run views-1.

How the comparison works now
----------------------------

Each port path is timed three ways at SS and FF, with the functional
constraints and every budget at 0 against the ideal clock edge:

- flat, with both levels' netlists and parasitics
- by blocks, with the top's layout and parasitics and the slices' Liberty
  views, as the flow times the top and as the top's abstract sees it
- by the top's Liberty view, as one cell in a netlist with the top's ports

The view's slack minus the block timing's is the top's own model error,
and the block timing minus flat timing is the slices' part. Each run
writes the worst setup and hold slack through every port to 0.01 ps. The
check takes every port of the budgeted groups (all but the resets) at
setup and hold at both corners, and fails where the view is optimistic
by more than 0.5 ps, where a port group or port is missing, or where a
line can't be read. The table still shows the three worst ports of each
group, now with the split.

The release's view fails it:

.. code-block:: text

   optimistic: box box3_rsp_valid setup flat 1089.86 Liberty 1099.35 gap +9.49
   optimistic: box box1_rsp_valid setup flat 1111.32 Liberty 1120.79 gap +9.47
   optimistic: scan scan_in[47] hold flat -294.47 Liberty -286.27 gap +8.20
   optimistic: 963 more
   views compare paterna_rtu SS: FAIL (973 budgeted port checks optimistic by more than 0.5 ps, up to +9.49)

   optimistic: box box1_req_data[282] latest output flat 639.88 Liberty 646.57 gap +6.69
   optimistic: scan scan_in[11] hold flat -110.96 Liberty -104.38 gap +6.58
   optimistic: 1616 more
   views compare paterna_rtu FF: FAIL (1626 budgeted port checks optimistic by more than 0.5 ps, up to +6.69)

The largest gap of each kind, split at the port where it lies (release
view, ps, positive where the view is optimistic):

.. list-table::
   :header-rows: 1

   * - Group and kind
     - Corner
     - Port
     - Gap
     - Slices' part
     - Top's part
   * - box, input setup
     - SS
     - ``box3_rsp_valid``
     - +9.49
     - +9.80
     - -0.31
   * - box, latest output
     - FF
     - ``box1_req_data[282]``
     - +6.69
     - +6.91
     - -0.22
   * - box, earliest output
     - SS
     - ``box1_rsp_ready``
     - +1.59
     - +1.77
     - -0.18
   * - scan, input hold
     - SS
     - ``scan_in[47]``
     - +8.20
     - 0.00
     - +8.20
   * - scan, earliest output
     - SS
     - ``scan_out[16]``
     - +1.73
     - +1.98
     - -0.25
   * - ray, input hold
     - SS
     - ``ray_data[249]``
     - +3.12
     - 0.00
     - +3.12
   * - leaf, input hold
     - SS
     - ``hit_data[62]``
     - +1.86
     - 0.00
     - +1.86
   * - ring, input setup
     - SS
     - ``ring_in_data[0]``
     - +1.39
     - 0.00
     - +1.39
   * - ring, earliest output
     - FF
     - ``ring_out_data[5]``
     - +1.57
     - 0.00
     - +1.57

Only the box ports and the scan chains reach registers inside the slices,
so elsewhere the slices' part is zero.

Causes
------

The slice's view misses a path through the full adder's two outputs.
We timed the slice alone from its final database and SPEF at SS, both
slews at 0, from ``box_rsp_valid`` to ``u_box.box_rsp_ready``. The view's
``rise_constraint`` there is 119.42 ps, exactly the slice's own timing of
a rising input (344.82 ps of data, 257.91 ps of clock, 32.51 ps of
setup). Its ``fall_constraint`` is 118.76 ps. A falling input reaches D
as a rise after 352.12 ps on the worst path, which needs 126.72 ps, and
after 344.16 ps on the second worst, which needs exactly the view's
118.76 ps. The worst path runs from CI to CON of the FAx1 ``_47923_`` and
on from CON to SN of the same cell, and the second takes CI straight to
SN. So the abstract leaves out the path through the cell's output to
output arc, and the view is 8.0 ps short on a falling box response
input, 9 to 10 ps at the slews of the top. The arrival at the slice pin
agrees to 0.2 ps between the flat and the block timing, so the boundary
plays no part on the inputs.

It is the only error of the slice's view itself. ``make
views-compare-slice`` times the slice alone against its view, both with
ideal input edges, and every port of every group agrees to 0.01 ps at
setup and hold, but ``box_rsp_valid``:

.. code-block:: text

   optimistic: box box_rsp_valid setup flat 981.14 Liberty 988.44 gap +7.30
   views compare rtu_slice SS: FAIL (1 budgeted port checks optimistic by more than 0.5 ps, up to +7.30)
   optimistic: box box_rsp_valid setup flat 1059.32 Liberty 1062.18 gap +2.86
   views compare rtu_slice FF: FAIL (1 budgeted port checks optimistic by more than 0.5 ps, up to +2.86)

The port's slack takes the worse edge, hence 7.30 ps where the falling
arc alone is 8.0 ps short. Since the view is otherwise exact on its own,
the rest of the slices' part at the top (the box outputs, 1.9 ps on
``box3_req_ready`` and 2 ps on the earliest scan outputs) must come from
the boundary.

The box outputs lose time at the boundary. At FF, on
``box1_req_data[282]``, the slice's output buffer drives the top's box
wire to the port buffer at the bottom edge (38.4 fF). Flat timing gives
the port buffer's input a 129.5 ps edge at 432.7 ps. With the slice's
view driving the same wire, the edge comes at 429.0 ps with 101.2 ps of
slew, and the port buffer is 3.2 ps faster, 6.9 ps in all. A Liberty
output arc drives the parent's wire as a table at its pin, and it can't
give the slew that the slice's buffer gives through the slice's own part
of the net.

The top's own error comes from the port drivers. The constraints drive
every input, the clocks included, with a BUFx4. In the view that driver
sees the port's whole net lumped as the pin's capacitance, and the
view's arc holds the wire's delay again, so an input edge reaches the
registers later than in the layout. That is pessimistic for setup and
optimistic for hold, and through the clock pins it also moves the
outputs. With an ideal input edge (no driver, slew 0) in both runs, the
top's part fell to at most 0.01 ps on every input at both corners, and
to at most 0.17 ps on the outputs but the leaf outputs, which keep 1.1 ps
at SS. We did not trace those. The margins below therefore hold for a
driver at least as strong as the BUFx4 of the budgets.

The ring ports' gaps of up to 247 ps came from the table, not from the
view or the crossing bounds. The table kept the last path that the view's
run listed for a port, where it needed the worst, and a ring input has
two in the view: its setup arc and the path through to ``ring_out``. So
``ring_in_valid`` showed +66 ps at SS and +200.6 ps of hold at FF. The
flat run keeps the worst path to each endpoint, and a port whose
endpoints another port reaches later is missing there, so the table took
one of its lesser paths: ``ring_in_data[25]`` showed 9450 ps of flat
slack against 9250.79 ps through the port, hence its -198 ps. Taken port
by port, the ring gaps lie between -2.4 and +1.57 ps, and with ideal
input edges the top's part on them is at most +0.08 ps. The crossing exceptions that the
view leaves out bound the register to register paths between ``clk``
and ``ring_clk`` inside the top, which no port path takes.

The resets carry no budget. The view still holds their arcs with the
clock's latency, 437.9 ps (``rst_n``) and 134.5 ps (``ring_rst_n``) over
flat timing at SS, and the chip keeps the 500 ps bound itself.

Clock arrival
-------------

The views' clock tree paths against flat timing at the same registers
(``build/reports/compare/clocks_SS.txt``, ps). A slice's is counted from
the top's driver of its clock pin, and the top's from its clock port:

.. code-block:: text

   part               from       view late   flat late min/mean/max view early   flat early min/mean/max
   slice[0].u_slice   driver         311.4    308.7   317.1   326.0      276.9     262.6   270.0   279.2
   paterna_rtu        clk port       502.3    491.2   515.4   527.6      450.2     429.4   445.7   457.0

   slice[0].u_slice   driver         173.9    168.2   176.1   182.4      152.6     145.3   151.3   158.9
   paterna_rtu        clk port       305.2    290.3   301.8   321.7      266.4     253.2   262.4   280.1

The first two lines are SS and the last two FF, and the other slices
differ by up to 2.1 ps. The views' maximum and minimum clock tree paths
lie inside the spread of the registers' arrivals, near its mean, and not
at its ends: at SS the slice's maximum is 14.6 ps under its latest
register and its minimum 14.3 ps over its earliest. No port path reads
them, because each setup, hold and output arc carries its own register's
arrival, so they play no part in the gaps above. The slice's insertion
file, which the top's tree reads, holds the mean at an ideal edge.
Moved to the pin's slew by the view's own tables, it agrees with the
flat mean to about 1 ps. A chip should take the
unit's insertion delay from Paterna-RTU integration, section Clocks, and
not from the view's clock tree paths.

Fix
---

The hand-off view of the top now takes margins by port group and kind of
arc, at all three corners. ``scripts/views_compare.py margins`` writes
them from the view without margins against flat timing at SS and FF:
each group's largest gap rounded up to half a picosecond, and half a
picosecond more. ``scripts/liberty_margin.py`` adds them to the setup and
hold times and to the late delays, and takes them off the early delays.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup
     - Hold
     - Latest output
     - Earliest output
   * - box
     - 10
     - 0
     - 7.5
     - 2.5
   * - scan
     - 1
     - 9
     - 0
     - 2.5
   * - ray
     - 0
     - 4
     - 0
     - 0
   * - leaf
     - 1
     - 2.5
     - 1.5
     - 1
   * - ring
     - 2
     - 0
     - 0
     - 2.5
   * - l1
     - 1
     - 1.5
     - 0
     - 1

The table is committed, so that a later layout that needs more fails the
check until the margins are written again (``make views-margins``). The
box margins cover the slices' view. Without the response valid inputs the
largest box input setup gap is 1.6 ps (``box3_rsp_data[38]`` at SS), so
once the slice's own views carry the full adder's path, the box input
margin can come down to what the box wires need. Run sliceview-1 did
that (section The slice's margin, below).

After
-----

.. code-block:: text

   views compare paterna_rtu SS: PASS (6682 setup and hold checks of budgeted ports, Liberty slack at most -0.03 ps over flat)
   views compare paterna_rtu FF: PASS (6682 setup and hold checks of budgeted ports, Liberty slack at most -0.02 ps over flat)
   case missing_group: PASS, failed as expected: problem: port group ray is missing from the Liberty run
   case unparsed_line: PASS, failed as expected: problem: unparsed line .../unparsed_line/ports.tsv:3401: 'ray ray_data[0] input'
   case optimistic_port: PASS, failed as expected: optimistic: l1 l1_req_ready setup flat 1165.11 Liberty 1168.79 gap +3.68
   case bad_margins: PASS, failed as expected: liberty_margin: unparsed line in .../bad_margins.tsv: 'box\tbox*\tten\t0\t0\t0'

The price is pessimism, up to 10.8 ps on the latest box outputs at SS,
9.9 ps on the box inputs' setup at FF and 9.5 ps on the scan inputs'
hold at FF.

.. list-table:: Largest gap of each group over setup and hold, ps
   :header-rows: 1

   * - Group
     - SS before
     - SS after
     - FF before
     - FF after
   * - box
     - +9.49
     - -0.51
     - +6.69
     - -0.38
   * - scan
     - +8.20
     - -0.65
     - +6.58
     - -0.80
   * - ray
     - +3.12
     - -0.03
     - +2.78
     - -0.05
   * - leaf
     - +1.86
     - -0.64
     - +1.78
     - -0.72
   * - ring
     - +1.47
     - -0.20
     - +1.57
     - -0.02
   * - l1
     - +0.54
     - -0.19
     - +0.49
     - -0.09

What failed or went unchecked
-----------------------------

- The release's view failed the new check at both corners, as above.
- The TT view takes the same margins and was not compared.
- The margins hold for the BUFx4 driver and the 5 fF load of the
  budgets. A weaker driver on a long port net makes the view's hold more
  optimistic.
- ``make views-compare-slice`` failed in this run, as above. It is not
  part of ``make views-compare``, and it passes since run sliceview-1.
- The full adder's path was traced on the one port that it affects, and
  the box wires' effect on one output at FF.
- The leaf outputs' 1.1 ps at SS, left with an ideal edge, and the
  slices' 2 ps on the earliest scan outputs were not traced.
- The slice's own hand-off views were copies of its flow views and kept
  their error until run sliceview-1. Only the top's view is meant for the
  chip.
- The resets are not judged, as they carry no budget.

The slice's margin
------------------

Run sliceview-1 gave the slice's own views the setup that the full
adder's path needs, rebuilt the top from synthesis to GDS on them, timed
and checked the new top, and wrote the top view's margins again.

.. code-block:: text

   make views-margins-slice VIEWS_RUN=sliceview-1 -o ...
   make route-paterna_rtu PNR_THREADS=4
   make flat-timing clock-skew-paterna_rtu TIMING_THREADS=4
   signoff run signoff/paterna_rtu.toml --only slack,electrical -j 4 --out build/signoff/paterna_rtu.slack
   signoff run signoff/paterna_rtu.toml --only power,ir -j 4 --out build/signoff/paterna_rtu.ir
   make -j4 views VIEWS_THREADS=1 VIEWS_RUN=sliceview-1
   make -j4 views-margins VIEWS_THREADS=1 VIEWS_RUN=sliceview-1
   make -k -j4 views-compare views-compare-slice VIEWS_THREADS=1 VIEWS_RUN=sliceview-1

The ``-o`` list held the slice's layout, netlist, SPEF files and hand-off
netlist as old. The slice itself was not laid out again.

``make views-margins-slice`` times the slice's view without margins
against the slice's own timing with ideal input edges, as ``make
views-compare-slice`` does, and gives a margin by the rule above only to
the ports whose gap passes 0.5 ps. That is ``box_rsp_valid`` alone, with
8 ps of setup from its 7.30 ps gap at SS. The margin is written to
``flow/rtu_slice.view_margins.tsv``, and ``scripts/liberty_margin.py``
adds it to the abstract's output for the slice's flow views (which the
top's synthesis, layout and sign-off read) and for its hand-off views, so
both stay equal. The table holds one figure for every corner, so the FF
view is 5.1 ps pessimistic on that port, where 3.5 ps would do, and the TT
view takes 8 ps as well.

The slice laid out with the functional repairs (runs signoff-7 to
signoff-9) has a gap of 9.70 ps on that port at SS, so run sliceview-3
wrote 10.5 ps by the same rule, and the top was laid out again over it
(run record Sign-off of the top over the slice's corrected views).

The top's layout stamps already hashed the slice's Liberty views of all
three corners, and every layout stage reads them, so a changed view
reruns the top from its floorplan, and synthesis reruns on a changed SS
view. The views used to come out of the rule that writes the slice's LEF.
Now that they have a rule of their own, they are also prerequisites of
every stage's stamp, so that make builds them before the stamps are
taken.

The top's synthesis changed: 17,614 cells against 17,590, with 1,378 LVT
cells against 1,315, and an estimated 6 ps to spare against 1 ps. Every
layout stage changed after it. Detailed placement kept 44.6%
utilization, and the router left no violation and no antenna fault.

.. list-table:: The top, release 1.0 against run sliceview-1 (ps unless stated)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - sliceview-1
   * - Flow's final report, SS setup and hold
     - +73.5, +52.2
     - +62.8, +54.9
   * - Flow's final report, FF setup and hold
     - +255.1, +18.1
     - +252.5, +19.7
   * - Flat, functional SS, setup and hold
     - +38.5, +28.9
     - +38.5, +28.9
   * - Flat, functional SS, top's own paths, setup
     - +64.6
     - +62.8
   * - Flat, functional FF, setup and hold
     - +251.8, +8.1
     - +259.3, +8.1
   * - Flat, shift SS and FF, setup
     - +223.7, +612.6
     - +212.9, +605.5
   * - Flat sink skew of ``clk``, SS and FF (limit 35)
     - 30.8, 29.1
     - 31.4, 29.3
   * - Flat sink skew of ``ring_clk``, SS and FF
     - 2.1, 4.5
     - 7.7, 20.1
   * - Sign-off setup at SS, hold at FF
     - +70.5, +16.2
     - +73.0, +18.9
   * - Sign-off IR drop, VSS and VDD
     - 1.49%, 1.31%
     - 1.50%, 1.31%
   * - Sign-off power
     - 171.45 mW
     - 172.39 mW

The flat worst paths at SS lie inside the slices, whose layout is
unchanged. The top's own worst setup path runs through the page logic
(``u_pages.lookup_slot[2][2]`` to ``u_pages.lane[2].addr_q[24]``), which
the margin does not reach, so we take its 1.8 ps loss for the
difference of a new synthesis and placement. The sign-off run now takes
each slice at 37.9244 mW, where release 1.0 took 37.7 mW, which accounts
for 0.9 mW of the power and for the small change in drop. The skew of
``ring_clk`` grew from 4.5 ps to 20.1 ps at FF over its 144 registers,
still under the limit. We did not trace it.

.. code-block:: text

   flat timing func SS: PASS (setup WNS 38.5 ps, hold WNS 28.9 ps; paterna_rtu 12_final extracted, rtu_slice 12_final extracted)
   clock skew paterna_rtu SS: PASS (sink skew clk 31.4 ps, ring_clk 7.7 ps, limit 35 ps; ...)
   clock skew paterna_rtu FF: PASS (sink skew clk 29.3 ps, ring_clk 20.1 ps, limit 35 ps; ...)
   PASS  slack        39 of 39 items passed, 1284 s
   PASS  electrical   13 of 13 items passed, 1284 s
   PASS  ir           2 of 2 items passed, 1442 s

With the slice's margin in its views, ``make views-compare-slice``
passes, and the top's view was judged again on the new layout:

.. code-block:: text

   views compare rtu_slice SS: PASS (3056 setup and hold checks of budgeted ports, Liberty slack at most +0.01 ps over flat)
   views compare rtu_slice FF: PASS (3056 setup and hold checks of budgeted ports, Liberty slack at most +0.01 ps over flat)
   views compare paterna_rtu SS: PASS (6682 setup and hold checks of budgeted ports, Liberty slack at most -0.37 ps over flat)
   views compare paterna_rtu FF: PASS (6682 setup and hold checks of budgeted ports, Liberty slack at most -0.17 ps over flat)

``make views-margins`` wrote the top's margins from the new layout. The
box inputs' largest setup gap without margins fell from +9.49 ps to
+1.68 ps, and their margin from 10 ps to 2.5 ps. The other groups moved by
the new layout alone.

.. list-table:: The top view's margins, ps, libview-1 and sliceview-1
   :header-rows: 1

   * - Group
     - Setup
     - Hold
     - Latest output
     - Earliest output
   * - box
     - 10, 2.5
     - 0, 0
     - 7.5, 7.5
     - 2.5, 1.5
   * - scan
     - 1, 0
     - 9, 6.5
     - 0, 0
     - 2.5, 2.5
   * - ray
     - 0, 1
     - 4, 4.5
     - 0, 1
     - 0, 0
   * - leaf
     - 1, 1
     - 2.5, 2.5
     - 1.5, 1.5
     - 1, 1
   * - ring
     - 2, 2.5
     - 0, 0
     - 0, 0
     - 2.5, 2.5
   * - l1
     - 1, 1
     - 1.5, 1.5
     - 0, 1
     - 1, 1

At the top's own input slews the slices' part on the box response valid
inputs is still up to +1.8 ps at SS (``box3_rsp_valid``), because the
slice's 8 ps were measured with ideal input edges, where the top's
slews lengthen the missing arc. The top's box margin covers that, but the
slice's flow views that the top's synthesis and layout read remain that
much optimistic there.

What failed or went unchecked in run sliceview-1:

- Nothing failed. The comparison's bad cases still fail as they should,
  and the margins script stops on a missing report
  (``views_compare: missing port slacks ...``).
- Only the sign-off command's slack, electrical, power and IR steps ran
  on the new top. DRC, LVS, equivalence and the rest of sign-off, the
  floorplan, scan and four-state checks were not run on it.
- The slice's TT views and the top's TT view were not compared.
- The growth of ``ring_clk`` skew and the top's 1.8 ps at the page logic
  were not traced.
