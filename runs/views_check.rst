Hand-off views and reports of both levels
=========================================

Run views-1 built the hand-off views and the reports of both levels from the
final databases (stage ``11_final``) in the build folder, at commit
``a02b637`` with a clean tree. The layouts were not run again: make was
given the databases, the GDS files and the slice's flow views as old
(``-o``), as the section Views and reports of the notes on the tools
describes. The whole run took 2 minutes 24 seconds with three sessions side
by side, one thread each:

.. code-block:: text

   make -j3 views reports views-compare VIEWS_RUN=views-1 TIMING_THREADS=1 -o ...

Every report passed. The top was timed by its slices' Liberty views, as the
flow times it, and we also ran the four flat runs of the top.

.. list-table::
   :header-rows: 1

   * - Report
     - rtu_slice
     - paterna_rtu
   * - Setup WNS, func SS (ps)
     - +48.9
     - +23.1 (flat +23.1)
   * - Hold WNS, func FF (ps)
     - +9.0
     - +11.7 (flat +9.0, inside a slice)
   * - Worst rail drop, static, TT
     - 0.26% (limit 1.0%)
     - 1.33% (limit 2.0%)
   * - RVT share of logic cells
     - 96.5%, no SLVT
     - 95.1% with the slices, 88.8% alone, no SLVT

Views
-----

Each level has its GDS, a scan-stitched netlist without taps and fill, a
netlist with supplies, taps and fill for LVS, SPEF and Liberty at SS, TT and
FF, a LEF and both modes' constraints. The listing names each file with its
hash and the commit:

.. code-block:: text

   Hand-off views of rtu_slice, paterna_rtu
   run views-1, layout stage 11_final, commit 009f366 (clean)

   file                         level        corner/mode         bytes  sha256        view
   rtu_slice.lef                rtu_slice    -                  242679  8622017531d8  LEF abstract
   rtu_slice_SS.lib             rtu_slice    SS                4311498  984ad1cce3be  Liberty timing view
   rtu_slice_FF.lib             rtu_slice    FF                4406562  9282876ef5cd  Liberty timing view
   paterna_rtu.lef              paterna_rtu  -                  544865  320f06ff319d  LEF abstract
   paterna_rtu.v                paterna_rtu  -                 3790434  e4f5d7eeb93d  scan-stitched netlist
   paterna_rtu_SS.lib           paterna_rtu  SS                9120183  103fda1ef983  Liberty timing view
   paterna_rtu_FF.lib           paterna_rtu  FF                9331867  a816ccc6c55d  Liberty timing view

   views: 24 files of 2 levels, run views-1, commit 009f366 (clean)

Each Liberty view was written in a session with one corner loaded, from a
copy of the functional constraints without ``set_driving_cell``. The slice's
three views came out byte for byte equal to the ones that the flow writes
for the top's layout, so the slice's flow views already followed both rules.

The top's LEF carries the L on the ``OVERLAP`` layer and 20 obstructions cut
to the L, one for each layer, so the notch is free for the L1 cache. All
3,402 signal pins have the layout's shapes and layers, and each lies on an
edge of the L. The 597 L1 pins stand 0.1 um back from the notch's edges, as
the floorplan puts them. We read the LEF back with a copy of the kit's
technology LEF in which the ``OVERLAP`` layer is defined, and the macro had
the L as two rectangles on that layer. With the kit's own technology LEF,
where the layer is commented out, the reader warned ``undefined layer
(OVERLAP)`` and dropped every obstruction of the macro. The chip must
therefore read a technology LEF that defines the layer.

Liberty view against flat timing
--------------------------------

We timed the top's Liberty view, as one cell in a netlist with the top's
ports, against the flat run of the top with both levels' netlists and
parasitics. Both read the functional constraints with every port budget set
to 0 against the ideal clock edge, so that a slack reads directly as the
room that the arc leaves, and both keep the BUFx4 driver, the 5 fF load and
the derates. The table lists the three worst ports of each port group and
kind of path, setup at SS and hold at FF. An input's arc is the view's setup
or hold time. An output's is its clock-to-output delay. The flat arc is the
value that would give the flat slack, and the gap is the Liberty slack minus
the flat slack, positive where the view is optimistic.

.. code-block:: text

   group  path                       port                   flat slack  Lib slack  Lib arc flat arc     gap
   box    setup                      box3_req_ready             1096.0     1100.0     22.9     26.9    +4.0
   box    setup                      box1_req_ready             1111.0     1116.0      7.8     12.8    +5.0
   box    setup                      box2_req_ready             1113.0     1117.0      7.0     11.0    +4.0
   box    clock to output, latest    box2_rsp_ready               85.1       81.4   1001.8    998.1    -3.6
   box    clock to output, latest    box0_rsp_ready               87.5       83.9    999.8    996.1    -3.6
   box    clock to output, latest    box1_rsp_ready              125.4      118.7    964.9    958.2    -6.7
   l1     setup                      l1_req_ready               1160.0     1162.0    -42.6    -40.6    +2.0
   l1     setup                      l1_rsp_valid               1247.0     1249.0   -127.9   -125.9    +2.0
   l1     setup                      l1_rsp_data[16]            1278.0     1280.0   -153.1   -151.1    +2.0
   l1     clock to output, latest    l1_rsp_ready                -10.8      -14.1   1097.8   1094.4    -3.3
   l1     clock to output, latest    l1_req_addr[28]             222.2      218.7    865.0    861.5    -3.5
   l1     clock to output, latest    l1_req_be[21]               239.4      235.3    848.4    844.3    -4.1
   leaf   setup                      leaf_ready                 1200.0     1201.0    -89.7    -88.7    +1.0
   leaf   setup                      hit_valid                  1222.0     1224.0   -111.3   -109.3    +2.0
   leaf   setup                      hit_data[46]               1240.0     1243.0   -115.2   -112.2    +3.0
   leaf   clock to output, latest    leaf_data[102]              181.0      178.4    905.3    902.7    -2.6
   leaf   clock to output, latest    hit_ready                   190.1      186.8    896.9    893.6    -3.3
   leaf   clock to output, latest    leaf_data[76]               191.2      188.4    895.2    892.4    -2.8
   ray    setup                      ray_valid                  1166.0     1168.0    -60.6    -58.6    +2.0
   ray    setup                      ray_data[90]               1335.0     1337.0   -211.6   -209.6    +2.0
   ray    setup                      ray_data[13]               1336.0     1338.0   -215.2   -213.2    +2.0
   ray    clock to output, latest    ray_ready                   113.3      110.1    973.5    970.3    -3.2
   reset  setup                      rst_n                       277.2      755.3   -275.5    202.6  +478.1
   reset  setup                      ring_rst_n                  505.5      709.4   -212.0     -8.1  +203.9
   ring   setup                      ring_in_data[1]            9279.0     9317.0    658.1    696.1   +38.0
   ring   setup                      ring_in_data[12]           9579.0     9332.0    640.0    393.0  -247.0
   ring   setup                      ring_in_valid              9641.0     9641.0      0.0      0.0    +0.0
   ring   clock to output, latest    ring_out_data[30]          8883.0     8879.0   1064.0   1060.0    -4.0
   ring   clock to output, latest    ring_out_data[31]          9259.0     9255.0    687.6    683.6    -4.0
   ring   clock to output, latest    ring_out_data[3]           9383.0     9380.0    562.9    559.9    -3.0
   scan   setup                      scan_in[51]               10020.0    10020.0    -44.2    -44.2    +0.0
   scan   clock to output, latest    scan_out[51]               9469.0     9465.0    477.6    473.6    -4.0
   
   gap: Liberty slack minus flat slack, positive where the Liberty view is optimistic
   views compare: 32 port paths, Liberty slack minus flat slack from -247.0 to +478.1 ps

.. code-block:: text

   group  path                       port                   flat slack  Lib slack  Lib arc flat arc     gap
   box    hold                       box0_rsp_data[52]          -229.6     -233.3   -216.8   -220.5    -3.7
   box    hold                       box0_rsp_data[99]          -228.5     -232.2   -215.6   -219.3    -3.7
   box    hold                       box0_rsp_data[38]          -227.2     -230.9   -214.3   -218.0    -3.7
   box    clock to output, earliest  box1_req_data[220]          349.9      352.5    351.0    348.4    +2.6
   box    clock to output, earliest  box1_req_data[218]          350.1      352.5    351.0    348.6    +2.4
   box    clock to output, earliest  box1_req_data[217]          350.3      352.8    351.3    348.8    +2.5
   l1     hold                       l1_rsp_data[22]            -239.6     -242.1   -224.9   -227.4    -2.5
   l1     hold                       l1_rsp_data[88]            -239.6     -242.0   -225.8   -228.2    -2.4
   l1     hold                       l1_rsp_data[72]            -239.6     -241.9   -226.1   -228.4    -2.3
   l1     clock to output, earliest  l1_req_tag[3]               322.5      324.7    323.2    321.0    +2.2
   l1     clock to output, earliest  l1_req_addr[8]              323.7      325.8    324.3    322.2    +2.1
   l1     clock to output, earliest  l1_req_wdata[158]           323.7      325.7    324.2    322.2    +2.0
   leaf   hold                       hit_data[78]               -229.3     -231.5   -216.3   -218.5    -2.2
   leaf   hold                       hit_data[86]               -228.9     -231.0   -216.2   -218.3    -2.1
   leaf   hold                       hit_data[89]               -228.7     -231.1   -215.1   -217.5    -2.4
   leaf   clock to output, earliest  leaf_data[120]              357.7      359.9    358.4    356.2    +2.2
   leaf   clock to output, earliest  leaf_data[17]               361.9      363.8    362.3    360.4    +1.9
   leaf   clock to output, earliest  leaf_data[19]               362.4      364.5    363.0    360.9    +2.1
   ray    hold                       ray_data[133]              -229.1     -231.5   -214.4   -216.8    -2.4
   ray    hold                       ray_data[155]              -228.9     -231.2   -214.8   -217.1    -2.3
   ray    hold                       ray_data[164]              -228.8     -231.2   -213.8   -216.2    -2.4
   ray    clock to output, earliest  ray_ready                   430.0      431.9    430.4    428.5    +1.9
   ring   hold                       ring_in_data[28]           -100.7     -102.5    -90.4    -92.2    -1.8
   ring   hold                       ring_in_data[24]            -99.5     -101.8    -87.0    -89.3    -2.3
   ring   hold                       ring_in_data[0]             -99.1     -101.7    -84.9    -87.5    -2.6
   ring   clock to output, earliest  ring_out_data[31]           104.1      104.1    111.5    111.5    +0.0
   ring   clock to output, earliest  ring_out_data[30]           130.5      130.4    137.8    137.9    -0.1
   ring   clock to output, earliest  ring_out_data[24]           180.3      182.6    182.0    179.7    +2.3
   scan   hold                       scan_in[0]                 -229.0     -229.9   -219.3   -220.2    -0.9
   scan   hold                       scan_in[10]                -224.5     -224.9   -215.4   -215.8    -0.4
   scan   hold                       scan_in[7]                 -223.4     -224.0   -214.0   -214.6    -0.6
   scan   clock to output, earliest  scan_out[51]                198.6      200.9    200.3    198.0    +2.3
   scan   clock to output, earliest  scan_out[50]                350.7      352.9    351.4    349.2    +2.2
   scan   clock to output, earliest  scan_out[1]                 374.2      377.4    375.9    372.7    +3.2
   
   gap: Liberty slack minus flat slack, positive where the Liberty view is optimistic
   views compare: 34 port paths, Liberty slack minus flat slack from -3.7 to +3.2 ps

For the chip's timing, the view stands in for the layout within 5 ps on
every port that carries a budget. Its input setup times are 1 to 5 ps
shorter than the layout needs, and its earliest outputs come 2 to 3 ps
late, so a parent that uses the view should hold about 5 ps of margin on
the L1, box, ray and leaf ports. The input hold times err the safe way by
up to 4 ps and the latest outputs by 3 to 7 ps. We take the gaps to come
mostly from the slices, which the view holds as their own Liberty views
and the flat run as netlists, but we did not check that. The view's delay
arcs carry no derate, and the parent's derate must apply to them: held at
a derate of 1, its latest outputs read 40 to 50 ps early. Two kinds of path
are not modelled. The two resets are bounded at 500 ps without the clock's
latency, while the view's reset arcs hold the top's clock latency, so it
shows 478 ps (``rst_n``) and 204 ps (``ring_rst_n``) more slack than the
layout has. The chip must keep that bound on the two pins itself, with the
flat run's slack of 277.2 ps and 505.5 ps. The ring ports cross between
``clk`` and ``ring_clk``, and their gaps of up to 247 ps either way
probably come from the crossing bounds, because the tool warned that the
view leaves out exceptions given with ``-to``. Every ring port has more
than 8.8 ns of slack in both.

Run libview-1 later traced these gaps (the run record The top's Liberty
view against flat timing). The box inputs' gap comes from the slice's
view, and the ring ports' large gaps came from this table, which kept the
wrong path of a port, not from the crossing bounds.

Reports
-------

The timing report of each level gives WNS, TNS and hold slack for both modes
at SS and FF, the ten worst setup and hold paths with the stage that
dominates each, and each port group's worst slack. From the top's:

.. code-block:: text

   mode   corner  setup WNS  setup TNS   hold WNS   hold TNS
   func   SS           23.1        0.0       35.0        0.0
   func   FF          243.5        0.0       11.7        0.0
   shift  SS          243.9        0.0       35.0        0.0
   shift  FF          624.7        0.0       11.7        0.0

   Port groups, func: worst slack from the group's inputs and to its outputs
   group     in setup SS  out setup SS   in hold FF  out hold FF
   box              95.0         128.6         32.1         60.6
   l1              211.5          87.7         23.4         40.5
   leaf             26.7          54.5         33.8         67.6
   ray             103.0          96.8         34.0        139.9
   reset           277.2             -            -            -
   ring           1244.0        1244.0         11.7         64.7
   scan           5763.0        5704.0         24.8         60.6

   timing paterna_rtu: PASS (worst setup 23.1 ps, worst hold 11.7 ps)

The IR report rests on a static analysis with estimated currents. Cells draw
the timer's power at its default activity, each SRAM the plan's figure and
each slice its sign-off power of 37.7 mW, and each rail is fed along the
level's own supply pins every 10.8 um (M9 at the top, M6 at the slice). The
top then draws 175.0 mW, near the 171.5 mW of the sign-off workload, and
its worst drop lies in the spine, just left of the notch's corner:

.. code-block:: text

   rail   power mW  worst mV  worst %  average mV  worst instance (pin, um)
   VDD       175.0      9.32     1.33       0.737  rebuffer12501 (349.1, 128.2)
   VSS       175.0      8.37     1.20       0.494  PHY_EDGE_ROW_461_right_2_Left_3287 (348.6, 126.9)
   ir paterna_rtu: PASS (worst rail 1.33% against 2%, static, estimated currents)

   rail   power mW  worst mV  worst %  average mV  worst instance (pin, um)
   VDD        27.2      1.58     0.23       0.192  _33383_ (73.8, 80.2)
   VSS        27.2      1.80     0.26       0.187  rebuffer2241 (152.4, 69.1)
   ir rtu_slice: PASS (worst rail 0.26% against 1%, static, estimated currents)

Sign-off read 1.79% at the top and 0.64% in the slice from the workload's
activity and its own feed points, so these figures are lower and do not
replace it. The Vt report counts the slice and the top alone from their
LVS netlists, and the top with its four slices from both, and searches each
GDS for SLVT masters and implants:

.. code-block:: text

   paterna_rtu with 4 x rtu_slice
     class             instances   share
     RVT                  170204   95.1%
     LVT                    8729    4.9%
     SLVT                      0    0.0%
     other/physical      3353058   94.9% of all 3531991
   paterna_rtu.gds: 6165866 placed cells under the top cell, 0 with an SLVT master or implant
   vt paterna_rtu: PASS (SLVT 0; RVT 95.1%, 88.8% of logic cells, at least 30%)

Not checked
-----------

The LVS netlists were not run through LVS, and the GDS files are copies of
the flow's. The three SPEF files of a level differ only in their headers,
because the kit has one set of extraction rules. The timer's path reports
give times to 1 ps, so gaps under 1 ps in the table are rounding.
