Fourth sign-off: SIGNOFF PASS at both levels
============================================

Run signoff-4 is ``make signoff THREADS=12 PNR_THREADS=4 TIMING_THREADS=4
SIGNOFF_RECORD=--record`` in a fresh clone of commit ``49ceba9``, with
``build/`` a link to an empty folder. It built both levels to GDS with the
ECO stage, ran each level's whole sign-off with ``--record``, the slice
first, and then every own script. It took 142 minutes: 15 minutes for the
slice's sign-off, 116 minutes for the top's and about 11 for the builds
and the own scripts. ``make`` ended with status 0. The slice's layout is
that of route-21 and signoff-3, and the top's that of route-25: their DEFs
are identical byte for byte. The commit differs from signoff-3's by the
third attempt at the top's IR drop (``top_ir.rst``): M8 and M9 straps at
10.8 um, and the slices' clock pins lined up at SS and FF together.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rtu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  ir           2 of 2 items passed, 3680 s
           note: static, with ideal supplies: VDD over its 60 pin shapes on M9; VSS over its 60 pin shapes on M9
   PASS  routing      6 of 6 items passed, 6940 s
   SIGNOFF PASS paterna_rtu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every own script passed, and the bad cases of the four-state runs failed
as they must:

.. code-block:: text

   floorplan_check rtu_slice: PASS (0 failed)
   floorplan_check paterna_rtu: PASS (0 failed)
   scan shift rtu_slice: PASS, 11 chains, ...
   scan shift paterna_rtu: PASS, 52 chains, ...
   FOURSTATE rtu_slice PASS: 12 control outputs known in all 1442 cycles from the first reset edge
   FOURSTATE paterna_rtu PASS: 16 control outputs known in all 2121 clk and 242 ring_clk cycles from reset
   flat timing func SS: PASS (setup WNS 38.5 ps, hold WNS 28.9 ps; ...)
   flat timing func FF: PASS (setup WNS 251.8 ps, hold WNS 8.1 ps; ...)
   flat timing shift SS: PASS (setup WNS 223.7 ps, hold WNS 28.9 ps; ...)
   flat timing shift FF: PASS (setup WNS 612.6 ps, hold WNS 8.1 ps; ...)
   clock skew rtu_slice SS: PASS (sink skew clk 15.2 ps, limit 25 ps; ...)
   clock skew rtu_slice FF: PASS (sink skew clk 13.9 ps, limit 25 ps; ...)
   clock skew paterna_rtu SS: PASS (sink skew clk 30.8 ps, ring_clk 2.1 ps, limit 35 ps; ...)
   clock skew paterna_rtu FF: PASS (sink skew clk 29.1 ps, ring_clk 4.5 ps, limit 35 ps; ...)

The Vt check passed on both netlists after synthesis and on both GDS files
in the flow (``PASS build/rtu_slice/final.gds``, ``PASS
build/paterna_rtu/final.gds``). The run wrote both levels' figures to
``runs/signoff.csv``, committed as ``65b3ab0``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rtu_slice``
     - ``paterna_rtu``
   * - Setup slack at SS (sign-off, worst mode)
     - +45.7 ps
     - +70.5 ps (slices by their timing views)
   * - Hold slack at FF (sign-off)
     - +8.3 ps
     - +16.2 ps
   * - Flat across the hierarchy, setup SS / hold FF
     -
     - +38.5 / +8.1 ps
   * - Clock skew, own registers SS / FF (own script)
     - 15.2 / 13.9 ps
     - 22.3 / 21.9 ps (flat with slices 30.8 / 29.1 ps)
   * - Mean register clock arrival SS / TT / FF (sign-off)
     - 302 / 212 / 161 ps
     - 480 / 365 / 298 ps
   * - Static IR drop (sign-off)
     - VSS 0.69%, VDD 0.65% (share 1.0%)
     - VSS 1.49%, VDD 1.31% (share 2.0%)
   * - Power on the workload, TT (sign-off; SRAMs by the specification)
     - 37.9 mW
     - 171.5 mW with the slices at 37.7 mW each
   * - Cells after synthesis
     - 28,184
     - 17,582
   * - Placed cells without taps (sign-off) / with taps (``cell_classes.py``)
     - 37,205 / 39,656
     - 34,021 / 44,816 (203,440 with four slices)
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
     - 0 / 201,570 (429 of 2,145 windows)
   * - Router violations, opens, shorts
     - 0, 0, 0
     - 0, 0, 0
   * - Mutants caught, all / control
     - 29 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - Line and branch coverage
     - 100% / 100%
     - 100% / 100%
   * - Workload
     - 1.99 visits per cycle
     - 1.99 visits per cycle

Over the L (171,378 um2) the top's routed areas (cells 4,847 um2, page
banks and slice outlines 87,950 um2) give 54.1%. The stock-class DRC
markers of the top rose from 180,887 in signoff-3 to 201,570 with the
denser M8 and M9 grid. signoff does not judge those classes.

Worst paths
-----------

From ``make reports`` in the same clone (run release-1.0 of the views,
commit ``65b3ab0``, whose build is that of signoff-4), with extracted
parasitics. The dominant stage is the cell arc or net with the largest
delay on the path. The top is timed with the slices' Liberty views, as in
the flow. This report reads +76.8 ps at SS where sign-off reads +70.5 ps;
we did not trace where the two timers differ.
The slice's report is the one of signoff-3, line for line, since its
layout did not change.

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
   * - 76.8
     - ``leaf_ready``
     - ``u_leaf.u_stage.gated.u_spare_gate.u_cell`` (ENA)
     - AND2x6 LVT ``remap14268``, 40.0 ps
   * - 86.2
     - ``u_regs.rays_done[0]``
     - ``u_regs.rays_done[31]``
     - launch flop CLK to QN, 136.0 ps
   * - 86.6
     - ``u_pages.lookup_slice[3][0]``
     - ``u_pages.lane[3].addr_q[29]``
     - launch flop CLK to QN, 134.3 ps
   * - 87.7
     - ``u_pages.lookup_slice[3][0]``
     - ``u_pages.lane[3].addr_q[28]``
     - launch flop CLK to QN, 134.3 ps
   * - 88.1
     - ``u_pages.lookup_slot[2][3]``
     - ``u_pages.lane[2].addr_q[23]``
     - launch flop CLK to QN, 100.0 ps

.. list-table:: ``paterna_rtu``, five worst hold paths at FF (func)
   :header-rows: 1

   * - Slack
     - Start
     - End
     - Dominant stage
   * - 15.9
     - ``scan_in[51]``
     - ``u_ring.forward_data[15]`` (SI)
     - hold buffer ``hold16658``, 23.7 ps
   * - 19.6
     - ``u_hit.u_stage.spare_data[31]``
     - ``u_hit.u_stage.spare_data[27]`` (SI)
     - launch flop CLK to QN, 36.8 ps
   * - 19.9
     - ``u_l1.u_response.spare_data[20]``
     - ``u_l1.u_response.spare_data[109]`` (SI)
     - launch flop CLK to QN, 37.0 ps
   * - 19.9
     - ``u_pages.answer[0].data_q[61]``
     - ``u_pages.answer[0].data_q[52]`` (SI)
     - launch flop CLK to QN, 38.0 ps
   * - 20.0
     - ``slice[1].u_leaf_stage.out_data[64]``
     - ``slice[1].u_leaf_stage.out_data[71]`` (SI)
     - launch flop CLK to QN, 36.9 ps

The slice's worst paths are unchanged and start at single-drive scan
flops with a large fanout. At the top the page lookup registers moved
from first to third, and the worst path is now the ``leaf_ready`` input,
which after its 625 ps budget drives the enables of the leaf stage's clock
gates through one remapped gate. If margin were wanted there, the next
step would be to duplicate that gate for each enable, or to take
``leaf_ready`` through a register at the port. The
hold paths are scan shifts between neighbouring flops and one scan input
that the ECO padded to its 15 ps.

Liberty view against flat timing
--------------------------------

``make views-compare`` timed the worst port paths of each group by the
top's Liberty view and flat. On the ports that carry a budget (box, L1,
leaf, ray and scan) the view's slack lay from 3.0 ps under to 9.0 ps over
the flat slack at SS (``box2_rsp_valid`` and ``box3_rsp_valid`` +9.0 ps)
and from 1.4 ps under to 2.6 ps over at FF. The resets and the ring ports
differ by up to 438 ps, for the reasons that the run record Hand-off views
and reports of both levels gives (the resets' 500 ps bound and the
crossing exceptions, which the view does not hold).

What failed or went unchecked
-----------------------------

- Nothing failed. signoff/pending was empty for the run.
- The top's power and IR checks take each slice at 37.7 mW from the
  configuration, while the slice's own run gives 37.9 mW.
- The flat clock skew has 4 ps left under the plan's 35 ps at each
  corner (``top_ir.rst``).
- DRC ran on a sample of windows at each level (45 of 221 and 429 of
  2,145).
- The SRAM views are typical only and the SRAM power is the
  specification's figure, so paths through the SRAMs, the power and the
  IR drop are estimates.
