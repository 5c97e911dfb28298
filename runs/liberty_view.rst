The top's Liberty view against flat timing
==========================================

Run libview-1 took the top's Liberty view of release 1.0 apart from flat
timing, port by port, to find where its optimism comes from. It read the
release's final databases, SPEF files and views, and no layout was run.

Three timings of each port path
-------------------------------

The comparison now times every port path three ways at SS and FF, with the
constraints of the comparison (every budget at 0 against the ideal edge):

- flat, with both levels' netlists and parasitics
- by blocks, with the top's layout and parasitics and the slices' Liberty
  views, as the flow times the top and as the top's abstract sees it
- by the top's Liberty view, as one cell

The top's view minus the block timing is the top's own model error. The
block timing minus flat timing is the slices' model error. At SS on the
box inputs of release 1.0:

.. code-block:: text

   port              flat     blocks   Liberty    top  slices  total
   box2_rsp_valid    1086.0   1095.0   1095.0    +0.0   +9.0   +9.0
   box3_rsp_valid    1090.0   1100.0   1099.0    -1.0  +10.0   +9.0
   box3_req_ready    1083.0   1084.0   1084.0    +0.0   +1.0   +1.0

So the 9 ps on the box response inputs come from the slice's view. The
top's own model error is at most 3.2 ps, on scan input hold at FF.

The slice's setup arc on a falling input
----------------------------------------

We timed the slice alone from its final database and SPEF at SS, with both
slews at 0, from ``box_rsp_valid`` to the register ``u_box.box_rsp_ready``.
The view's ``rise_constraint`` there is 119.42 ps, exactly what the slice's
own timing gives for a rising input (344.82 ps of data, 257.91 ps of
clock, 32.51 ps of setup). Its ``fall_constraint`` is 118.76 ps, while a
falling input reaches the register's D as a rise after 352.12 ps, which
needs 126.72 ps. The view is thus 8.0 ps short on a falling input, and
the same path at the slews of the flat run (84 ps at the pin, 36 ps on
the clock) gives the 9 ps of the comparison. The arrival at the slice pin
agrees to 0.2 ps between the flat and the block timing, so the boundary
wiring is not the cause. The worst falling path runs through the full
adder ``_47923_`` from its CON output to its SN output.

The slice's views are read by the top's synthesis and layout and can't be
changed without laying out the top again.
