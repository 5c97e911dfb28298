Static IR drop of the top
=========================

The statement of work allows 3% of drop on each rail, shared between the
levels because their drops add. The slice takes 1.0% and the top 2.0%
(Paterna-RTU plan, section Power). Sign-off feeds the top's rails at its
M9 supply pins and gives each slice instance its own sign-off power
(37.7 mW) as one current at the slice's centre. In run signoff-3 the top's
VSS dropped 2.11% and VDD 1.86%; the worst node was that current point of
slice 1, while the top's own cells saw at most 3.1 mV:

.. code-block:: text

   slice\[1\].u_slice,VSS,M1,270.4410,76.4370,0.014792
   slice\[3\].u_slice,VSS,M1,270.4410,250.1730,0.014778
   slice\[2\].u_slice,VSS,M1,92.8890,250.1730,0.012727
   slice\[0\].u_slice,VSS,M1,92.8890,76.4370,0.012659

About 54 mA enters the grid at each of these four points, so the drop is
set by the straps and vias around each slice's centre, not by the top's
own cells. The M8 and M9 straps stood 21.6 um apart.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Run
     - Change
     - VSS / VDD drop
     - Flat clock skew SS / FF
     - Outcome
   * - 1
     - signoff-3
     - the layout of route-22 (signoff-2 had 1.79% on a smaller outline
       with another M7 offset)
     - 2.11% / 1.86%
     - 19.7 / 27.4 ps
     - fails ir
   * - 2
     - check-ir-2
     - M8 and M9 straps at 10.8 um, which doubles the M9 supply pins to
       60 a rail
     - 1.49% / 1.31%
     - 26.3 / 37.3 ps
     - skew fails at FF, not adopted
   * - 3
     - route-25, check-ir-3
     - the grid of attempt 2, and the slices' clock pins lined up at SS
       and FF together
     - 1.49% / 1.31%
     - 30.8 / 29.1 ps
     - adopted

The grid change of attempt 2 moved the placement and so the clock tree.
At SS the slices' registers came 7.4 ps before the top's, at FF 17.9 ps
before. The tree script lined the slice pins up with the late arrival at
SS only, and the slices' own tree speeds up more from SS to FF than the
top's long clock wires do, by about 10 ps.

Attempt 3 keeps that grid and lines the slices up at both corners. The
slice abstract now writes the mean late and early arrival at its
registers for each corner, and the tree script takes, for each slice, the
larger of its error at SS (late arrivals) and at FF (early arrivals). A
buffer at a slice's pin was too coarse for that: in run route-24 it added
about 22 ps at SS and 10 ps at FF, so slices 0 and 2 got one each and came
9 to 15 ps late at SS, while slices 1 and 3 stayed 5 ps early. The
script now first resizes or changes the Vt of the driver of a leaf net
that feeds only slice clock pins. In route-25 both leaf drivers changed
(``clkbuf_leaf_0_clk`` to BUFx24 RVT, ``clkbuf_leaf_1_clk`` to BUFx16f
RVT), and every slice came within 9.5 ps at both corners by the tree's
estimate:

.. code-block:: text

   clock tree: clkbuf_leaf_0_clk drives 2 block pins, BUFx16f_ASAP7_75t_L off by up to 18.8 ps, BUFx24_ASAP7_75t_R by 10.1 ps
   clock tree: clkbuf_leaf_1_clk drives 2 block pins, BUFx16f_ASAP7_75t_L off by up to 14.8 ps, BUFx16f_ASAP7_75t_R by 9.5 ps
   clock tree: slice[0].u_slice registers off by +8.6 ps at SS and -8.9 ps at FF, +8.6 and -8.9 ps with 0 buffers

Figures of route-25
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3 (21.6 um)
     - route-25 (10.8 um)
   * - Setup WNS, flow, SS
     - +47.7 ps
     - +73.5 ps
   * - Hold WNS, flow, FF
     - +19.6 ps
     - +18.1 ps
   * - Flat timing, setup SS / hold FF
     - +38.5 / +8.1 ps
     - +38.5 / +8.1 ps
   * - Top's own registers, SS / FF
     - 19.5 / 20.2 ps
     - 22.3 / 21.9 ps
   * - Flat clock skew, SS / FF
     - 19.7 / 27.4 ps
     - 30.8 / 29.1 ps
   * - Global-route overflow, router violations
     - 0, 0
     - 0, 0

The flat skew has 4 ps left under the plan's 35 ps at either corner. The
slices' mean now comes 8.6 ps after the top's at SS and 9.9 ps before it
at FF (481.8 against 473.2 ps, 280.7 against 290.6 ps), which is as close
as one driver change a leaf net allows. The slice's layout is unchanged:
its DEF and netlist equal those of signoff-3.

Run check-ir-3 ran the power, IR, slack and electrical checks alone on the
layout of route-25 (two runs with ``--only``):

.. code-block:: text

   PASS  power        4 of 4 items passed, 470 s
   FAIL  ir           2 of 3 items passed, 1476 s
           fail pending/*: nothing fails under the pending row paterna_rtu:ir: remove the row
           note: static, with ideal supplies: VDD over its 60 pin shapes on M9; VSS over its 60 pin shapes on M9
   figures: power_mw=171.45
   PASS  slack        39 of 39 items passed, 1348 s
   figures: period_ns=1.1429 setup_slack_ns=0.070541 hold_slack_ns=0.016223

VSS dropped 1.49% and VDD 1.31%, so the row came off the pending list.
The whole sign-off of this layout is run signoff-4.
