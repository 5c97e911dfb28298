Paterna-RTU integration
=======================

Paterna-RTU comes to the chip as one hard macro, ``paterna_rtu``. It is an
L-shaped block with the four traversal slices in its left part and the
page banks under the notch. It routes signals on M1 to M7 over its whole
area and carries power on M8 and M9, so the chip places nothing and routes
nothing over it except its own grid, which joins the block's M9. The pins
are on three edges: the left edge for dispatch, leaf, hit, ring, scan,
clocks and resets, the bottom edge for the four box testers, and both
inner edges of the notch for the L1 port. The main clock ``clk`` runs at
875 MHz and the register ring's ``ring_clk`` at 100 MHz. Port behaviour,
fields and registers are in the Paterna-RTU interface document, and the
reasons for the floorplan in the Paterna-RTU plan.

Every figure below that comes from a layout is from run signoff-9
(``make signoff`` from a clean clone of commit ``83f8820``, with the
functional repairs), unless it names another run. In that run the slice
was laid out to the same files as in runs signoff-7 and signoff-8, and the
top was laid out again over the slice's Liberty views with the margins
that run sliceview-3 wrote from that slice. Both levels gave SIGNOFF PASS,
and every own script of ``make signoff`` passed. Run views-4 built the
hand-off views from a copy of its build at commit ``6c159ce``, which adds
the top view's margins for this layout. The tables
between the ``integration_tables.py`` comments are written by
``scripts/integration_tables.py`` from a build folder; after a new run we
write them again with::

   python3 scripts/integration_tables.py --build build --update doc/integration.rst

and name the new run in this paragraph.

Outline
-------

Coordinates are in microns from the lower left corner of the die, in the
block's own orientation (``R0``). The notch is the missing upper right
part of the L. The core is 2.16 um inside every edge, the notch's included.

.. begin integration_tables.py paterna_rtu outline

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - ``paterna_rtu`` (um)
   * - Die corners
     - (0, 0); (0, 326.7); (423.144, 326.7); (423.144, 165.51); (648.702, 165.51); (648.702, 0)
   * - Bounding box
     - 648.702 x 326.7
   * - Core corners
     - (2.16, 2.16); (646.542, 2.16); (646.542, 163.35); (420.984, 163.35); (420.984, 324.54); (2.16, 324.54)
   * - Notch (the die's upper right, outside it)
     - x 423.144 to 648.702, y 165.51 to 326.7, 225.558 x 161.19
   * - Die area (um2)
     - 175,573.2
   * - Core area (um2)
     - 171,378.2

.. end integration_tables.py paterna_rtu outline

The hard instances inside the block are placed as follows. The slices are
``rtu_slice`` macros of one outline, each turned so that its pin edge
faces the spine between the two rows.

.. begin integration_tables.py paterna_rtu placements

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Lower left (um)
     - Size (um)
     - Orientation
   * - ``slice[0].u_slice``
     - ``rtu_slice``
     - (10.08, 9.99)
     - 165.618 x 128.52
     - MX
   * - ``slice[1].u_slice``
     - ``rtu_slice``
     - (187.632, 9.99)
     - 165.618 x 128.52
     - R180
   * - ``slice[2].u_slice``
     - ``rtu_slice``
     - (10.08, 188.1)
     - 165.618 x 128.52
     - MY
   * - ``slice[3].u_slice``
     - ``rtu_slice``
     - (187.632, 188.1)
     - 165.618 x 128.52
     - R0
   * - ``u_pages.lane[0].u_bank.u_macro``
     - ``fakeram_256x64``
     - (440.964, 96.096)
     - 16.72 x 42
     - MY
   * - ``u_pages.lane[1].u_bank.u_macro``
     - ``fakeram_256x64``
     - (469.692, 96.096)
     - 16.72 x 42
     - R0
   * - ``u_pages.lane[2].u_bank.u_macro``
     - ``fakeram_256x64``
     - (506.412, 96.096)
     - 16.72 x 42
     - MY
   * - ``u_pages.lane[3].u_bank.u_macro``
     - ``fakeram_256x64``
     - (535.14, 96.096)
     - 16.72 x 42
     - R0

.. end integration_tables.py paterna_rtu placements

Pins
----

Every signal pin is a 0.4 um stub on the die edge. The table counts the
pins of each interface by edge and layer. The least pitch is the smallest
distance between two neighbouring pins of the row, and the extent runs
along the edge (x on the bottom and the notch's horizontal edge, y on the
left and the notch's vertical edge).

.. begin integration_tables.py paterna_rtu pins

.. list-table::
   :header-rows: 1
   :widths: 24 20 8 8 14 26

   * - Interface
     - Edge
     - Layer
     - Pins
     - Least pitch (um)
     - Extent along the edge (um)
   * - Box tester 0
     - bottom
     - M7
     - 536
     - 0.064
     - 12.112 to 91.856
   * - Box tester 1
     - bottom
     - M7
     - 536
     - 0.064
     - 271.504 to 351.184
   * - Box tester 2
     - bottom
     - M7
     - 536
     - 0.064
     - 93.904 to 173.648
   * - Box tester 3
     - bottom
     - M7
     - 536
     - 0.064
     - 189.712 to 269.392
   * - Clocks, resets and ties
     - left
     - M4
     - 2
     - 7.2
     - 151.788 to 158.988
   * - Clocks, resets and ties
     - left
     - M6
     - 2
     - 11.904
     - 147.088 to 158.992
   * - Hit update
     - left
     - M4
     - 57
     - 0.096
     - 151.98 to 158.892
   * - Hit update
     - left
     - M6
     - 41
     - 0.128
     - 151.824 to 158.864
   * - Leaf hand-off
     - left
     - M4
     - 79
     - 0.096
     - 159.18 to 168.492
   * - Leaf hand-off
     - left
     - M6
     - 51
     - 0.128
     - 159.248 to 168.464
   * - Ray dispatch
     - left
     - M4
     - 150
     - 0.096
     - 168.588 to 187.02
   * - Ray dispatch
     - left
     - M6
     - 108
     - 0.128
     - 168.72 to 187.024
   * - Register ring
     - left
     - M4
     - 37
     - 0.096
     - 147.276 to 151.692
   * - Register ring
     - left
     - M6
     - 29
     - 0.128
     - 147.216 to 151.696
   * - Scan
     - left
     - M4
     - 63
     - 0.096
     - 139.596 to 147.084
   * - Scan
     - left
     - M6
     - 42
     - 0.128
     - 139.536 to 159.12
   * - L1
     - notch, horizontal edge
     - M5
     - 200
     - 0.096
     - 425.193 to 444.681
   * - L1
     - notch, horizontal edge
     - M7
     - 131
     - 0.128
     - 425.232 to 444.56
   * - L1
     - notch, vertical edge
     - M4
     - 156
     - 0.096
     - 167.532 to 182.412
   * - L1
     - notch, vertical edge
     - M6
     - 110
     - 0.128
     - 167.568 to 182.288
   * - Total
     -
     -
     - 3,402
     -
     -

.. end integration_tables.py paterna_rtu pins

Each box tester's pins lie straight under the slice that it serves.
Box testers 0 and 1 serve the lower slices, and 2 and 3 the upper ones,
whose buses cross the lower slices (see `Box tester wires`_). The chip's
box testers should sit below the bottom edge in the same order, so that
their wires to these pins stay short.

Power
-----

The block has two supply nets, VDD and VSS, and no power domains. Its
supply pins are the M9 stripes, which run vertically over the whole L. M8
runs horizontally under them at the same pitch. M7 straps take the power
down to the slices' M6 pins and the top's M5 and M6 straps. The chip's
grid joins on M9, so it must either continue these stripes at the same
pitch and offsets or come down onto them from above.

.. begin integration_tables.py paterna_rtu grid M8 M9

.. list-table::
   :header-rows: 1
   :widths: 8 8 18 10 12 12 32

   * - Layer
     - Net
     - Direction
     - Stripes
     - Width (um)
     - Pitch (um)
     - Centres, x or y (um)
   * - M8
     - VDD
     - horizontal
     - 30
     - 1.6
     - 10.8
     - 7.36 to 320.56
   * - M8
     - VSS
     - horizontal
     - 30
     - 1.6
     - 10.8
     - 4.16 to 317.36
   * - M9
     - VDD
     - vertical
     - 60
     - 1.6
     - 10.8
     - 7.36 to 644.56
   * - M9
     - VSS
     - vertical
     - 60
     - 1.6
     - 10.8
     - 4.16 to 641.36
   * - M9
     - VDD
     - supply pin shapes
     - 60
     -
     -
     -
   * - M9
     - VSS
     - supply pin shapes
     - 60
     -
     -
     -

.. end integration_tables.py paterna_rtu grid M8 M9

Static IR drop is limited to 3% per rail, and the unit uses all of it. A
slice keeps 1.0% for itself, from its M6 pins to its cells, and the top
keeps 2.0%, from its M9 pins to the slices' pins and to its own cells.
Both were analysed with ideal supplies at their pins, so the chip's own
drop up to the M9 pins is not in these figures and must be budgeted apart.

The analysis takes the SRAM power from the specification, because the
kit's macro views have none: 2 mW per 256x128, 1.2 mW per 256x64 or
64x256, 0.8 mW per 128x64 and 0.3 mW per 32x46. That gives 6.6 mW for
the SRAMs of a slice and 4.8 mW for the page banks. The top's analysis
draws each slice's recorded sign-off power on the workload, 37.7 mW, at
its outline. The mean current per rail is the power over 0.7 V, about
245 mA for the whole unit in run signoff-9 (derived).

.. begin integration_tables.py paterna_rtu supply signoff/paterna_rtu signoff/rtu_slice

.. list-table::
   :header-rows: 1

   * - Level (report)
     - Power (mW)
     - In macros (mW)
     - Worst static drop
     - Drop (mV)
     - Share held to
   * - ``paterna_rtu`` (paterna_rtu)
     - 171.4
     - 165.5
     - 1.49%
     - 10.4
     - 2%
   * - ``rtu_slice`` (rtu_slice)
     - 37.7
     - 29.0
     - 0.69%
     - 4.8
     - 1%

.. end integration_tables.py paterna_rtu supply signoff/paterna_rtu signoff/rtu_slice

Both rows are from the whole runs of signoff-9. The top's worst node is
the current point of slice 3, where the analysis feeds in that slice's
whole current. The M8 and M9 straps stand 10.8 um apart for that reason;
at 21.6 um the same point dropped 2.11%, over the top's share (run record
Static IR drop of the top).

Clocks
------

.. begin integration_tables.py paterna_rtu clock-pins

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge
     - Layer
     - Centre (um)
     - Shape (um)
   * - ``clk``
     - left
     - M4
     - (0.2, 158.988)
     - 0.4 x 0.024
   * - ``ring_clk``
     - left
     - M6
     - (0.2, 147.088)
     - 0.4 x 0.032
   * - ``rst_n``
     - left
     - M6
     - (0.2, 158.992)
     - 0.4 x 0.032
   * - ``ring_rst_n``
     - left
     - M4
     - (0.2, 151.788)
     - 0.4 x 0.024
   * - ``scan_en``
     - left
     - M6
     - (0.2, 159.12)
     - 0.4 x 0.032

.. end integration_tables.py paterna_rtu clock-pins

``clk`` clocks the slices and the whole top but the ring node, and
``ring_clk`` clocks the ring node. The two are asynchronous and meet only
in the ring node's handshake. In scan shift both run at 200 MHz from
their own pins.

The insertion delay below runs from each clock pin to the clock pins of
the registers and SRAMs, counted flat with the slices' own trees and taken
midway between the early and the late arrival. The skew check measures
it at SS and FF. The last column is the mean arrival at the registers that
the sign-off uses as the reference of every port budget, with the slices
represented by their timing views.

.. begin integration_tables.py paterna_rtu clocks

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Least (ps)
     - Mean (ps)
     - Greatest (ps)
     - Skew (ps)
     - Sign-off mean arrival (ps)
   * - ``clk``
     - SS
     - 38,889
     - 407.4
     - 421.4
     - 437.6
     - 30.1
     - 426.5
   * - ``ring_clk``
     - SS
     - 149
     - 178.5
     - 180.2
     - 182.3
     - 3.8
     - 180.0
   * - ``clk``
     - TT
     -
     -
     -
     -
     -
     - 321.8
   * - ``ring_clk``
     - TT
     -
     -
     -
     -
     -
     - 127.4
   * - ``clk``
     - FF
     - 38,889
     - 232.7
     - 245.0
     - 261.4
     - 28.6
     - 262.1
   * - ``ring_clk``
     - FF
     - 149
     - 97.0
     - 98.8
     - 102.7
     - 5.8
     - 98.7

.. end integration_tables.py paterna_rtu clocks

The port budgets count from the unit's mean register arrival, not from the
clock pin. The chip's tree must therefore treat the ``clk`` pin as a sink
with the insertion delay of the last column, at each corner, in the same
way as the top's tree treats each slice's ``clk`` pin. The chip's registers on the other side of a port then
see the same mean arrival, and the budgets hold as written. The same
applies to ``ring_clk`` with its own figures.

Resets
------

Both resets are active low, may be asserted at any time for any length,
even shorter than a clock cycle, and are released through a two-flop
synchronizer in their own domain. The synchronizers are the only flops
with an asynchronous reset, and they are off the scan chains.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Domain
     - Port
     - Rule
   * - main
     - ``rst_n``
     - The main clock logic enters reset at once. ``ray_ready``,
       ``hit_ready``, ``boxK_rsp_ready`` and ``l1_rsp_ready`` are low from
       the first ``clk`` edge after ``rst_n`` falls, and ``leaf_valid``,
       ``boxK_req_valid`` and ``l1_req_valid`` from the third until they
       offer work of a ray taken after the reset, for a pulse of any length.
       The logic leaves reset on the second rising edge of ``clk`` after
       ``rst_n`` rises, and a transfer offered in the cycle after that is
       taken.
   * - main, outside the unit
     - ``rst_n``
     - The box testers, the triangle side and the L1 return queue of this
       unit must drop their outstanding work with the same reset, so that no
       result, hit update or L1 response of an earlier request arrives
       after it.
   * - requester
     - ``rst_n``
     - The unit's dispatch count restarts at 0, so the requester must take
       every ray that it sent and has not seen complete as dropped, and
       number the next accepted ray 0. After 1,000 accepted rays, the first
       ray after the reset is 0, not 1,000.
   * - ring
     - ``ring_rst_n``
     - The ring node forgets the access in flight and any held result,
       and a write in flight when ``ring_rst_n`` falls is done once or not
       at all. After the release, the node answers a packet whose header
       arrives in the cycle after the second rising edge of ``ring_clk``,
       and every later one. Words keep passing on the ring during
       the reset, because the forwarding register has none. The main-clock
       registers keep their values.

From at most three ``ring_clk`` cycles after ``rst_n`` falls until at
most six after the main clock logic leaves reset, ring accesses to
main-clock registers are answered with error 2. The exact effects are in
the Paterna-RTU interface, section Resets. Both resets must be held high (inactive) while the chains shift.

Port budgets
------------

Every input is timed as driven by ``BUFx4_ASAP7_75t_R`` and every output as
loaded with 5 fF. The budget is the part of the period that the chip may
use outside the block, as an input or output delay against the mean clock
arrival at the unit's registers. What is left inside is the period less the
budget and the 35 ps setup uncertainty. The minimum input and output delays
are 0 ps, so an input must not change before that mean arrival, and an
output can change just after it.

.. list-table::
   :header-rows: 1
   :widths: 42 18 20 20

   * - Ports
     - Clock
     - Budget outside (ps)
     - Left inside (ps)
   * - L1 (``l1_*``)
     - ``clk``
     - 400
     - 707.9
   * - Box testers (``boxK_*``)
     - ``clk``
     - 455
     - 652.9
   * - Ray dispatch (``ray_*``)
     - ``clk``
     - 515
     - 592.9
   * - Leaf hand-off and hit update (``leaf_*``, ``hit_*``)
     - ``clk``
     - 625
     - 482.9
   * - Register ring (``ring_in_*``, ``ring_out_*``)
     - ``ring_clk``
     - 4,000
     - 5,965
   * - Scan chains 0 to 50, in the functional mode
     - ``clk``
     - 457.1
     - 650.7
   * - Scan chain 51, in the functional mode
     - ``ring_clk``
     - 4,000
     - 5,965
   * - Every port in scan shift (5 ns)
     - own clock
     - 2,000
     - 2,965

Every data and handshake port but the box ports has a register in the top
behind it, and so does every ring port bit but the answer kind. The box
ports instead reach registers inside the slices through a port buffer and
a long wire (see `Box tester wires`_), which their budget already allows
for. The box request valid also passes an AND gate with the slice's
reset on its way out. The kind of an answer, ``ring_out_data[31:30]``,
depends on the data word that arrives in the same cycle (a write's data
is compared with the held request and checked for illegal bits), so
``ring_in_valid`` and ``ring_in_data`` reach those two bits without a
register. That path gets 10,000 - 4,000 - 4,000 - 35 = 1,965 ps inside the
unit, and the chip must keep the ring's own wires to the two budgets. ``rst_n`` and ``ring_rst_n`` are not timed
against a clock. Their path to the synchronizers is held under 500 ps.

The top's Liberty view (``make views``) carries margins by port group, so
that it is not optimistic on any port that carries a budget. Against flat
timing of both levels' netlists with extracted parasitics (run views-4,
``make views-compare``), the view's setup and hold slack on every such
port lies 0.18 ps or more under the flat slack at SS and 0.01 ps or more
at FF. Without the margins the view of this layout was up to 11.5 ps
optimistic on the scan inputs' hold, 7.5 ps on the latest box outputs,
3.2 ps on the box inputs' setup and 3.1 ps on the ray inputs' hold
(largest gaps over SS and FF). The views handed off with release 1.0 have
no margins and keep such gaps. The slice's own views carry 10.5 ps of
setup on ``box_rsp_valid``, where the slice's abstract leaves out a path
through a full adder, and the top was laid out on them (run sliceview-3
and the run record The top's Liberty view against flat timing, section
The slice's margin); ``make views-compare-slice`` finds the slice's view
at most 0.04 ps optimistic on any budgeted port. The top's margins are
4 ps of setup on the box ports, 8 ps on the latest box outputs, 12 ps of
hold on the scan inputs and from 1 to 4 ps elsewhere, as ``make
views-margins`` wrote them into ``flow/paterna_rtu.view_margins.tsv``.
The chip needs no margin of its
own for the view, as long as each input is driven at least as strongly as
by a BUFx4_ASAP7_75t_R, which the budgets assume. A weaker driver on a
long port net makes the view's hold more optimistic.

The view carries no derate, and the chip's own derate must apply to its
arcs. Its clock tree paths lie near the mean of the registers' arrivals
and not at their ends, so the chip takes the unit's insertion delay from
section `Clocks`_ above. The view does not hold the 500 ps bound on the
resets, which the chip must keep on ``rst_n`` and ``ring_rst_n`` itself.
The ring ports are judged like the others. The crossing bounds of the
ring node lie between registers inside the top, and no port path takes
them.

The views carry the constraints of each level as plain SDC, one file for
each mode and corner (``paterna_rtu_SS.func.sdc``, ``paterna_rtu_FF.shift.sdc``
and so on), which read no other file and name only the block's ports, its
clocks and library cells. They are written from the flow's timing session of that corner,
so every budget of the table above appears as a delay from the ideal clock
edge with the arrival of the block's reference register added in. At SS
(run views-4) that register sees ``clk`` 394.6 ps (early) to 458.3 ps (late) after the
pin, so the L1 input budget of 400 ps is written as 858.3 ps and its
minimum of 0 ps as 394.6 ps. An output delay takes the arrival that the
timer uses at that register for the check (the late one for the maximum,
the early one for the minimum) and the credit for any clock path that its
launching register shares with the reference register, which is zero at
both levels here, so the 400 ps budget of ``l1_req_valid`` is written as
-58.3 ps. Because the arrivals differ by corner, the chip must read the
file of the corner that it times. The files also hold the clocks,
uncertainty, derates, case analysis, port drive and load, the 500 ps bound
on the resets and the ring crossing bounds, each exception with its reason
as a comment.

The SPEF of each level is the extraction that sign-off times (OpenROAD's
extractor with the platform's rules and each via layer's resistance), and
the reports and the views' constraints are timed on it in OpenROAD.
Timed from the views alone (netlist, SPEF, the slices' Liberty views, the
SRAM Liberty copies and these files, with the kit's standard cells and
LEF), every port group of both levels came within 1 ps of the reports at
SS and FF in both modes (run views-4, ``make views-check``): within 0.1 ps
at the slice, and within 1.0 ps at the top, where the timer's path report
gives slacks above 1 ns to the picosecond only. The TT files are written
the same way but were not checked. Another timer may compute some cell
arcs differently, so its slacks can differ by a few picoseconds, as the run
record Self-contained constraints in the hand-off views shows for the open
timer on the slice.

Box tester wires
----------------

The top carries each slice's box bus straight down to the bottom edge on
M7, which the slices leave free. The two buses of a column run over
different halves of the lower slice, so each half carries 536 wires. An
upper slice's bus crosses the spine and the lower slice, about 170 um with
no repeater. At the bottom edge each box pin has a ``BUFx12f`` port buffer
straight above it, which drives an input's run up into the slice, and the
slice drives its outputs through ``BUFx12f`` too. The ready and valid
inputs run at double width.

In run route-3 an input into an upper slice took 110 ps at SS from the
port buffer to the slice pin (34 ps in the buffer and 76 ps in the wire),
with 228 ps of slew at the pin, and the slice's flow times its box inputs
with a 250 ps slew for that reason. Because M7 over the lower slices is
taken by these buses, the chip must not route over the block on any layer.

Scan
----

There are 52 chains. ``scan_in[k]`` and ``scan_out[k]`` are the two ends
of chain ``k``, and ``scan_en`` is high while they shift.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Flops
   * - 0 to 43
     - ``clk``
     - eleven chains in each slice, chains ``11s`` to ``11s+10`` in slice ``s``
   * - 44 to 50
     - ``clk``
     - the top's own logic
   * - 51
     - ``ring_clk``
     - the ring node, 142 flops

The longest chain has 791 flops, and no chain mixes clocks. For shifting,
``scan_en`` is high, ``clk`` and ``ring_clk`` run at 200 MHz from their
own pins, and ``rst_n`` and ``ring_rst_n`` stay high. While ``scan_en`` is
high the clock gates pass the clock, and the SRAM chip enables are held
low, so shifting never writes an SRAM.

In the functional mode ``scan_en`` must be held low. The sign-off's
equivalence proof and all of its functional timing assume it, and the
functional constraints hold it at 0 by case analysis. Inside the block
``scan_en`` drives a buffer tree, whose slews were repaired with it free.
The scan outputs are driven by the last flop of each chain after
stitching, so they toggle in the functional mode and must not be read
there.

Register ring
-------------

The unit is node 5 on the chip's register ring. Each word on ``ring_in``
appears on ``ring_out`` one ``ring_clk`` cycle later unless the node
answers it, including while the node is in reset. A packet is a header
word and a data word. The header format, the error codes and the register
map are in the Paterna-RTU interface, section Register ring.

Estimates
---------

The following figures rest on estimates rather than on models of the
real parts.

- The SRAM timing views are typical only. They give one access time
  (218 ps) and one setup time (50 ps) at every corner, and the constraints
  derate them by 10% each way. Every path through an SRAM at SS or FF is
  an estimate.
- The SRAM power is the specification's figure (see Power), because the
  views carry none, so the unit's power and IR drop are estimates.
- Power comes from an activity run without cell delays, so glitch power is
  left out.
- The kit has no layout of the SRAMs. They are empty cells in the GDS,
  and DRC takes them as their LEF pins.
- DRC ran on a sample of windows, 429 of the top's 2,145 and 45 of the
  slice's 221, drawn by seed (run signoff-9).

Open
----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - Sign-off
     - Nothing: both levels gave SIGNOFF PASS in run signoff-9, and every
       own script of ``make signoff`` passed. The pending list is empty.
       ``signoff run --release`` gave SIGNOFF PASS at both levels on the
       build of that run. The estimates above stay estimates.
   * - Flat clock skew
     - 30.1 ps at SS and 28.6 ps at FF against the plan's 35 ps (run
       signoff-9), and ``ring_clk`` 3.8 and 5.8 ps. The slice's own skew
       is 22.9 ps at SS against 25 ps, 2.1 ps under its limit. A change
       to either level's placement can use these margins up.
   * - Hand-off views
     - Built for this layout in run views-4 (commit ``6c159ce``), with the
       top view's margins written again for it;
       ``views-compare``, ``views-compare-slice`` and ``views-check``
       pass, and their bad cases fail as they must. A new layout of the
       slice needs ``make views-margins-slice`` and then a new layout of
       the top, and a new layout of the top needs ``make views-margins``.
   * - Equivalence
     - The sign-off's RTL check leaves some of eight register points to
       random cycles: in run signoff-9 three of the slice
       (``u_stack.pop_child[0..2]``) and three of the top
       (``u_pages.lane[0,1,3].addr_q[10]``); earlier runs also left
       ``u_stack.pop_mask[0]`` and ``u_pages.lane[2].addr_q[10]``. The final
       netlists of both levels have since been proved equal to the RTL at
       every output and box pin (runs equiv-final-1, signoff-6, signoff-8
       and signoff-9), with ``scan_en`` at 0
       and the RTL's x taken as any value. As compare points of their own
       the equivalence tool leaves the eight registers undecided, and a
       Yosys proof of their cut next-state cones finds them equal with a
       pessimistic x. The shift mode and, at the top, glitches on clocks
       and resets are not part of these proofs.
