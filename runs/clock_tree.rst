Clock tree of the top
=====================

The plan allows 25 ps of skew among each level's own registers and 35 ps
flat across the top with its slices, at SS and FF (Paterna-RTU plan,
section Clocks, resets and modes). Up to run route-10 the top's tree was
one stock call of the tree builder. It reported 11.6 ps at a limit of
15 ps, but the routed top spread over 40.8 ps among its own registers and
45.7 ps flat at SS. Runs route-11 to route-13 found where the spread came
from and fixed it. Every figure below is from ``flow/clock_skew.tcl``
(``make clock-skew``), which takes each register's arrival midway between
early and late, so the derates drop out.

Where the spread came from
--------------------------

We ran the skew script on the layout of route-10 after each stage, with the
estimate that the stage itself uses:

.. list-table::
   :header-rows: 1

   * - Stage of route-10 (SS)
     - Parasitics
     - Top's own registers
     - Flat with slices
   * - tree built, before repair
     - placement estimate, M5's values for clock wires
     - 12.3 ps (555.6 to 567.9)
     - 39.1 ps
   * - after the tree's setup and hold repair
     - same
     - 12.3 ps
     - 39.1 ps
   * - global route
     - global-route estimate
     - 54.9 ps
     - 84.6 ps
   * - detailed route with the repair on routed wires
     - extracted
     - 40.8 ps (497.7 to 538.5)
     - 45.7 ps

The repair after the tree moved no register and added nothing to the
spread. The routed repair runs inside detailed routing, so no snapshot
exists between the two. The spread was there as soon as real wires were
timed, and it had a clear pattern when each register's extracted arrival
was set against its estimate on the same tree: every register came
earlier once extracted, by 18 to 30 ps at the left end of the spine and by
50 to 66 ps under the notch. The estimate gave every clock wire M5's
resistance and capacitance, while the router takes the long runs to the
inner corner up to M6 and M7. The tree builder balanced those runs on a
delay they do not have, and held the near registers late to match.

The tool's help on ``-max_skew`` says that the limit covers the tree's own
skew and a reserve for what cells, legalizing and routing add (message
CTS-0911), and the builder reported that routing might add 32 ps to its
11.6 ps. With the rules-based estimate (``set_extraction_rules_file``),
the same route-10 tree read 27.8 ps, and the per-register error against
extraction fell from 9.6 ps to 5.1 ps (one sigma, correlation 0.976 to
0.994). The help on ``-apply_ndr`` says that a level whose blocks carry a
clock tree path in their models over a quarter of the core gets the rule
on every level of the tree, the nets into the blocks included, which is the
top's case; the settings now name ``full`` for the top and ``half`` for the
slice. Per the help on ``-no_insertion_delay``, the builder counts a
block's insertion delay from its model unless told otherwise. In route-10
each slice pin's arrival plus the model's latest clock tree path (270 ps)
met the mean of the top's registers, so the slice's registers, which lie
between its earliest and latest path, came early by about half the slice's
own skew.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Top's own registers, SS / FF
     - Flat, SS / FF
   * - route-10
     - stock tree, M5 estimate, limit 25 ps
     - 40.8 / not run
     - 45.7 / not run
   * - route-11
     - tree on the extraction rules' estimate, limit 25 ps, outlines at the
       die-area goals
     - 25.8 / 19.1
     - not judged (the flat run linked the previous slice)
   * - route-12
     - limit 15 ps for the top; the slice back on M5's values
     - not routed: global route overflowed on 453 gcell edges
     -
   * - route-13
     - closed channels kept to whole gcells
     - 13.1 / 16.2
     - 22.9 / 21.2

In route-11 the tree was built at 24.4 ps and came to 25.8 ps once routed,
so the estimate now followed the routes, and the limit was lowered to
15 ps. The slice's own tree, built the same way, spread over 28.6 ps at SS
against 21.9 ps before, so the slice keeps M5's values, with which its tree
on the new outline spreads 15.2 ps at SS and 13.9 ps at FF.

Route-12 stopped at global route. Every overflowed edge lay in one gcell
column at x = 175.56 to 176.13 um, which the right edge of slice 0
(175.698 um) cuts. The closed channel began at the slice edge, so that
gcell lost most of its capacity on every layer while the box wires of
slices 2 and 3 run down over it. The closed region now keeps to whole gcells
inside the channel.

Route-13 (commit ``58d6a73``) meets every limit. The top's registers lie at
430.0 to 443.1 ps at SS, the slices' at 437.0 to 452.9 ps, and the tree is
about 70 ps shorter than in route-10 (mean 443.5 ps against 511.9 ps).

.. code-block:: text

   clk        paterna_rtu  registers      5533    430.0    443.1    436.1     13.1
   clk        all          sinks         38849    430.0    452.9    443.5     22.9
   clock skew paterna_rtu SS: PASS (sink skew clk 22.9 ps, ring_clk 3.8 ps, limit 35 ps; ...)
   clk        paterna_rtu  registers      5533    257.7    273.9    267.8     16.2
   clk        all          sinks         38849    252.7    273.9    261.2     21.2
   clock skew paterna_rtu FF: PASS (sink skew clk 21.2 ps, ring_clk 9.6 ps, limit 35 ps; ...)

On route-13's layout the skew script gave, stage by stage at SS: 15.1 ps
(top) and 24.8 ps (flat) after the tree, 36.8 and 55.4 ps on the global
routes, and 13.1 and 22.9 ps extracted. The global-route estimate still
uses the platform's values and reads the clock slower than it is.

What the tree still leaves
--------------------------

The slices' registers come 9 ps later than the top's at the tree stage,
and the slice pin buffers that the clock tree script can add only delay a
slice, so none was added. The tree is still the builder's own: the script
names where each clock enters, the layers and rules of the tree, and the
slices' insertion delays, and it finds the slice clock pins by query, but
it does not place its own trunk along the spine. A designed trunk was not
tried, since the builder's tree now meets every limit with about 70 ps
less insertion delay than before.
