Third sign-off: one make signoff from a clean clone
===================================================

Run signoff-3 is ``make signoff THREADS=8 PNR_THREADS=4 TIMING_THREADS=4
SIGNOFF_RECORD=--record`` in a fresh clone of commit ``7ce2513``, with
``build/`` a link to an empty folder. It built both levels to GDS with the
ECO stage, ran each level's whole sign-off with ``--record``, the slice
first, and then every own script. It took 159 minutes: 21 minutes for the
slice's sign-off, 126 minutes for the top's and about 12 for the builds and
the own scripts. The layouts are the same as those of routes route-21
(slice) and route-22 (top): their DEFs are identical byte for byte.
``make views reports views-compare`` then ran in the same clone.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rtu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  ir           1 of 2 items passed, 6920 s
           fail drop/VSS: 2.1131 % (at most 2), 14.8 mV at slice[1].u_slice (270.441, 76.437)
   SIGNOFF FAIL paterna_rtu (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

Every own script passed:

.. code-block:: text

   floorplan_check rtu_slice: PASS (0 failed)
   floorplan_check paterna_rtu: PASS (0 failed)
   scan shift rtu_slice: PASS, 11 chains, ...
   scan shift paterna_rtu: PASS, 52 chains, ...
   FOURSTATE rtu_slice PASS: 12 control outputs known in all 1442 cycles from the first reset edge
   FOURSTATE paterna_rtu PASS: 16 control outputs known in all 2121 clk and 242 ring_clk cycles from reset
   flat timing func SS: PASS (setup WNS 38.5 ps, hold WNS 28.9 ps; ...)
   flat timing func FF: PASS (setup WNS 248.3 ps, hold WNS 8.1 ps; ...)
   flat timing shift SS: PASS (setup WNS 216.8 ps, hold WNS 28.9 ps; ...)
   flat timing shift FF: PASS (setup WNS 610.8 ps, hold WNS 8.1 ps; ...)
   clock skew rtu_slice SS: PASS (sink skew clk 15.2 ps, limit 25 ps; ...)
   clock skew rtu_slice FF: PASS (sink skew clk 13.9 ps, limit 25 ps; ...)
   clock skew paterna_rtu SS: PASS (sink skew clk 19.7 ps, ring_clk 2.4 ps, limit 35 ps; ...)
   clock skew paterna_rtu FF: PASS (sink skew clk 27.4 ps, ring_clk 4.9 ps, limit 35 ps; ...)

The Vt check passed on both GDS files in the flow (``PASS
build/rtu_slice/final.gds``, ``PASS build/paterna_rtu/final.gds``), and
its own cases and those of the floorplan check and the four-state runs
failed as they must. ``make signoff`` ended with status 2 because the
top's IR miss was not on the pending list when the run started; it is
listed now.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rtu_slice``
     - ``paterna_rtu``
   * - Setup slack at SS (sign-off, worst mode)
     - +45.7 ps
     - +54.0 ps (slices by their timing views)
   * - Hold slack at FF (sign-off)
     - +8.3 ps
     - +18.7 ps
   * - Flat across the hierarchy, setup SS / hold FF
     -
     - +38.5 / +8.1 ps
   * - Clock skew, own registers SS / FF (own script)
     - 15.2 / 13.9 ps
     - 19.5 / 20.2 ps (flat with slices 19.7 / 27.4 ps)
   * - Mean register clock arrival SS / TT / FF (sign-off)
     - 302 / 212 / 161 ps
     - 453 / 342 / 278 ps
   * - Static IR drop (sign-off)
     - 0.69% (share 1.0%)
     - VSS 2.11%, VDD 1.86% (share 2.0%)
   * - Power on the workload, TT (sign-off; SRAMs by the specification)
     - 37.9 mW
     - 171.5 mW with the slices at 37.7 mW each
   * - Cells after synthesis
     - 28,184
     - 17,582
   * - Placed cells without taps (sign-off) / with taps (``cell_classes.py``)
     - 37,205 / 39,656
     - 33,815 / 44,610 (203,234 with four slices)
   * - Die
     - 165.618 x 128.52 um, 21,285 um2 (goal 20,850 to 21,700)
     - 648.702 x 326.7 um box, 211,931 um2 (goal 207,600 to 216,000)
   * - Utilization at placement (floorplan check)
     - 52.2%
     - 54.0% of the L
   * - Utilization routed (sign-off: cells and macros over the core)
     - 54.8%
     - 54.1% of the L (44.8% of the core's bounding box)
   * - DRC (judged) / stock-class markers
     - 0 / 43,538 (45 of 221 windows)
     - 0 / 180,887 (429 of 2,145 windows)
   * - Router violations
     - 0
     - 0
   * - Mutants caught, all / control
     - 29 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - Line and branch coverage
     - 100% / 100%
     - 100% / 100%
   * - Workload
     - 1.99 visits per cycle
     - 1.99 visits per cycle

The sign-off's routed utilization of the top divides by the core's
bounding box. Over the L (171,378 um2, from the floorplan) the same report's
areas (cells 4,822 um2, page banks and slice outlines 87,950 um2) give
54.1%.

Worst paths
-----------

From ``make reports`` on the same databases, with extracted parasitics;
the dominant stage is the cell arc or net with the largest delay on the
path. The top is timed with the slices' Liberty views, as in the flow.

.. list-table:: ``rtu_slice``, five worst setup paths at SS (func)
   :header-rows: 1

   * - Slack
     - Start
     - End
     - Dominant stage
   * - 38.5
     - ``u_sort.first_valid``
     - ``u_stack.top_leaves``
     - launch flop CLK to QN, 92.4 ps
   * - 55.7
     - ``u_fetch.stage2_line[2]``
     - ``u_fetch.wait_entry[42]``
     - launch flop CLK to QN, 86.0 ps
   * - 56.8
     - ``u_fetch.stage2_line[2]``
     - ``u_fetch.wait_entry[91]``
     - launch flop CLK to QN, 86.0 ps
   * - 57.6
     - ``u_fetch.stage2_line[2]``
     - ``u_fetch.wait_entry[40]``
     - launch flop CLK to QN, 86.0 ps
   * - 58.1
     - ``u_fetch.stage2_line[2]``
     - ``u_fetch.wait_entry[43]``
     - launch flop CLK to QN, 86.0 ps

.. list-table:: ``rtu_slice``, five worst hold paths at FF (func)
   :header-rows: 1

   * - Slack
     - Start
     - End
     - Dominant stage
   * - 8.1
     - ``u_box.box_req_data[284]``
     - ``u_rays.g_ray[20].closest[12]`` (SI)
     - launch flop CLK to QN, 42.6 ps
   * - 8.4
     - ``u_box.box_req_data[278]``
     - ``u_rays.g_ray[19].closest[24]`` (SI)
     - launch flop CLK to QN, 41.5 ps
   * - 8.5
     - ``miss_rsp_data[104]``
     - ``u_fetch.fill_data[104]``
     - repair buffer ``rebuffer2191``, 25.2 ps
   * - 9.0
     - ``miss_rsp_data[114]``
     - ``u_fetch.fill_data[114]``
     - repair buffer ``rebuffer2199``, 22.2 ps
   * - 9.0
     - ``u_rays.g_ray[21].closest[0]``
     - ``u_rays.g_ray[20].closest[2]`` (SI)
     - launch flop CLK to QN, 38.5 ps

.. list-table:: ``paterna_rtu``, five worst setup paths at SS (func)
   :header-rows: 1

   * - Slack
     - Start
     - End
     - Dominant stage
   * - 47.6
     - ``u_pages.lookup_slot[3][3]``
     - ``u_pages.lane[3].addr_q[18]``
     - launch flop CLK to QN, 143.6 ps
   * - 48.9
     - ``slice[3].u_leaf_stage.out_data[113]``
     - ``u_leaf.u_stage.main_data[89]``
     - launch flop CLK to QN, 112.2 ps
   * - 50.2
     - ``slice[1].u_leaf_stage.out_data[113]``
     - ``u_leaf.u_stage.main_data[21]``
     - launch flop CLK to QN, 125.0 ps
   * - 51.0
     - ``slice[1].u_leaf_stage.out_data[113]``
     - ``u_leaf.u_stage.main_data[23]``
     - launch flop CLK to QN, 125.0 ps
   * - 51.1
     - ``slice[3].u_leaf_stage.out_data[113]``
     - ``u_leaf.u_stage.main_data[121]``
     - launch flop CLK to QN, 112.2 ps

.. list-table:: ``paterna_rtu``, five worst hold paths at FF (func)
   :header-rows: 1

   * - Slack
     - Start
     - End
     - Dominant stage
   * - 19.5
     - ``ring_in_data[15]``
     - ``u_ring.forward_data[15]``
     - port buffer ``input2772``, 21.2 ps
   * - 19.6
     - ``u_regs.read_data[27]``
     - ``u_regs.read_data[30]`` (SI)
     - launch flop CLK to QN, 37.2 ps
   * - 19.8
     - ``u_pages.lane[0].entry_q[23]``
     - ``u_pages.lane[0].entry_q[6]`` (SI)
     - launch flop CLK to QN, 36.9 ps
   * - 19.8
     - ``ring_in_data[8]``
     - ``u_ring.forward_data[8]``
     - port buffer ``input2796``, 20.7 ps
   * - 19.8
     - ``u_pages.lane[2].entry_q[8]``
     - ``u_pages.lane[2].entry_q[45]`` (SI)
     - launch flop CLK to QN, 37.9 ps

Every level meets setup by more than the 35 ps uncertainty again, and no
path is dominated by a wire. The slowest launch is a single-drive scan
flop with a large fanout (``first_valid`` of the sort, 92 ps, and the page
lookup's slot register at the top, 144 ps), so the next step, if margin were
wanted, would be to duplicate those registers or give them a stronger
scan flop. The hold paths are scan shifts between neighbouring flops and
inputs that the ECO padded to its 15 ps; the slice's 8.1 ps at FF is the
level's own margin and the top sees the same figure flat.

Liberty view against flat timing
--------------------------------

``make views-compare`` timed the worst port paths of the top by its own
Liberty view and flat. At FF the view's slack lay between 1.4 ps under and
2.6 ps over the flat slack on all 34 paths. At SS it lay between 1.0 ps
under and 10.0 ps over on the ports that carry a budget
(``box2_rsp_valid`` +10.0 ps), and the resets and ring ports differed by
up to 403 ps for the reasons that the run record Hand-off views and
reports of both levels gives. An earlier version of this paragraph gave
the FF range for both corners.

What failed or went unchecked
-----------------------------

- The top's static IR drop on VSS, 2.11% against its 2.0% share, is the
  only failed check. The worst node is the current point of slice 1, the
  lower right slice (14.8 mV); the top's own cells see at most 3.1 mV, so
  the drop lies in the path from the M8 and M9 grid through the M7 straps
  into the slice. signoff-2 gave 1.79% with the smaller outline and the M7
  straps at another offset, so the strap pair that now stands in the
  middle of the slice channel is the likely cause. It is listed in
  ``signoff/pending`` with the second attempt below.
- A second attempt at the IR drop was made after the run, on a copy of
  the layout (run check-ir-2): M8 and M9 straps at 10.8 um in place of
  21.6 um, which also doubles the M9 supply pins to 60 a rail. The power
  and IR checks alone then gave VSS 1.49% and VDD 1.31% (``PASS ir 2 of 2
  items``). The grid change moved the placement, though, and the own clock
  skew check failed at FF: the slices' registers came 18 ps before the
  top's, and the flat skew was 37.3 ps against 35 ps (26.3 ps at SS). The
  change was not adopted. The next attempt is that grid with the slice
  pins aligned at FF as well as at SS, since the clock tree script lines
  them up at SS only.
- The top's power check still takes each slice at 37.7 mW from the
  configuration; the slice's own run now gives 37.9 mW.
- DRC ran on a sample of windows at each level (45 of 221 and 429 of
  2,145).
- ``signoff run --release`` was not run, because an item is pending.
