Routing the enlarged top with the ECO stage
===========================================

Runs route-14 to route-22 routed the top at its fixed outline (648.702 x
326.7 um, slices of 165.618 x 128.52 um) with the clock tree of run
route-13 (``clock_tree.rst``) and the new ECO stage after detailed routing
(``eco_stage.rst``). Every run used 4 threads. Three faults showed up in
turn: a box input that missed setup on a detour, global-route overflow at
the edge of the channel between the slice columns, hold at the top's
inputs once timed flat with the slices, and box outputs over the slew limit
on detours.

Box input on a detour
---------------------

In route-14 the top missed setup by 3.3 ps at SS, on the ready input of
slice 2, and the ECO stage could not mend it, since the box wires run over
the lower slices where no repeater may stand::

   box2_req_readyport9/Y (BUFx12f_ASAP7_75t_R)     1   56.9   20.0   34.7  966.4
   slice[2].u_slice/box_req_ready (rtu_slice)                388.7  129.6 1096.1
   slack (VIOLATED)                                                         -3.3

The wire went right along the bottom edge, up the edge of the channel on M5
in the 0.43 um sliver between slice 0 and the closed region, and back over
the spine, about 290 um in place of the straight 180 um on M7, with 389 ps
of slew against the 250 ps that the slice was timed with. The box ready and
valid inputs are now held to M7 (``held_nets``), where they were already
routed at double width. The final stage's check also found two opens on
M1 (``scan_en`` and one data net), which the ECO stage's incremental route
had left and its own report did not count. The stage now runs the router's
full check and routes nets with an open again.

Overflow at the channel's edge
------------------------------

The gcell columns on either side of the closed channel carry the box wires
of the upper slices, whose box pins lie on the halves next to the channel.
Those columns ran at their capacity, and small changes tipped one over:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route
   * - route-15
     - closed region widened to whole gcells on the layers the slices block
     - 453 edges over, on the columns at x = 175.0 to 176.1 um
   * - route-16
     - back to whole gcells inside the channel; box ready and valid on M7
     - 679 edges over, same columns, M3, M5 and M7
   * - route-17
     - the M7 strap pair moved into the middle of the channel
     - clean

With the slices 2.16 um wider, the M7 strap pair at the 10.8 um pitch had
come to lie at 175.96 to 177.6 um, on the edge of slice 0, and took the
tracks that the box wires of slice 2 need there. The floorplan now sets the
offset of the M7 straps so that a pair stands in the middle of the channel
(5.889 um from the core), and the pin placement and the grid both read it.

Hold at the inputs, flat
------------------------

Route-17 met setup (+44.3 ps at SS) and hold (+7.1 ps at FF) in the flow,
and the flat timing of the top with its slices failed hold at FF:

.. code-block:: text

   Startpoint: ray_data[10] (input port clocked by clk)
   Endpoint: u_dispatch.u_stage.out_data[10]$_DFF_P_
                      241.0  241.0   clock network delay (propagated)
                      284.5  284.5   clock network delay (propagated)
                               -3.1   slack (VIOLATED)

Port budgets count from the mean clock arrival at the registers. Flat, the
slices' 33,288 registers pull that mean to 259.9 ps at FF, while the top's
own registers lie at 268.9 ps on average, so an input starts about 9 ps
earlier than the top alone sees it. At SS both lie at 441 ps, and the
difference is at FF only. Route-18 repaired hold with 15 ps in hand from the
clock tree on, which took 2,465 delay cells before routing and overflowed
the column on the right side of the channel (226 edges on M7). Route-19
gave M7 more tracks in global routing and route-20 held every box wire to
M6 and M7, and each ended with one edge over, on M5 in the sliver beside
slice 0. Route-21 went back to route-17 and keeps the larger margin for the
ECO stage alone (``routed_hold_margin``), where extraction shows the real
paths.

Box wires on detours
--------------------

A sign-off run of route-21 with ``--only slack,electrical`` (check-21)
passed slack (+53.4 ps setup, +17.4 ps hold) and failed the slew limit on
three pins, all at port buffers of box outputs of the upper slices:

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst box2_req_data_312_port1159/A 0.3502 ns (at most 0.32),
        box3_req_data_331_port1672/A 0.3236 ns (at most 0.32)

The flow's own extraction had read them under the limit. Both wires were
detours: ``box2_req_data_312`` left its slice pin at x = 127.2 um, ran along
the spine on M6 to x = 175 um, down the column beside the channel on M7 and
back along the bottom edge, 279 um in place of 181 um. Over the route-21
layout, 84 of the 2,128 box wires had global-route guides more than 30 um
wide, and 198 were over 200 um long. More M7 for global routing (a layer
adjustment of 0.05 or 0) and holding every box wire to M6 and M7 changed
those counts little (72 to 79 guides over 30 um) and each left an edge over.
A length limit of the pin distance plus 20 um on every box wire, which the
router takes first, left none over 30 um and no overflow (route-22): the
longest box wire is now 191 um, and the sign-off's electrical check of
route-22 (check-22) passes.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-14
     - route-17
     - route-21
     - route-22
   * - Global route overflow
     - none
     - none
     - none
     - none
   * - ECO: cells added, resized
     - 1,741, 328
     - 2, 2
     - 4,086, 338
     - 4,064, 339
   * - Nets routed again by the ECO
     - 3,912
     - 6
     - 7,748
     - 7,736
   * - Router violations after fill
     - 2 (opens)
     - 0
     - 0
     - 0
   * - Setup WNS, SS (flow)
     - -3.3 ps
     - +44.3 ps
     - +43.9 ps
     - +47.7 ps
   * - Hold WNS, FF (flow)
     - +13.1 ps
     - +7.1 ps
     - +19.3 ps
     - +19.6 ps
   * - Flat timing, setup SS / hold FF
     - not run
     - +38.5 / -3.1 ps
     - +38.5 / +8.1 ps
     - +38.5 / +8.1 ps
   * - Clock skew flat, SS / FF
     - not run
     - 21.6 / 26.4 ps
     - 21.6 / 26.4 ps
     - 19.7 / 27.4 ps
   * - Slew at SS (sign-off electrical check)
     - not run
     - not run
     - 3 pins over, worst 350 ps (check-21)
     - pass (check-22)

The ECO of route-21 added 4,086 cells, nearly all hold delay cells on paths
that met hold by less than 15 ps, and rerouted 7,748 nets in one round with
no violation; route-22's added 4,064. Placed utilization is 54.0% for the top and 52.2% for the
slice (floorplan check).
