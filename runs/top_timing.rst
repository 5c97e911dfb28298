Placed timing of the top
========================

Both levels were synthesized and placed with the repository flow at
``RAYS = 27``, the slice first so that the top was synthesized and timed
against the slice's slow Liberty view. Timing is at SS with the functional
constraints, ideal clocks, scan flops, clock gates, 5% OCV and the setup
uncertainty, on wires estimated from the placement. The first placement
missed the clock at the top by 311 ps with 162 failing endpoints, while the
slice met it.

Causes
------

Every bus from a slice to the top's arbiters returned its ready in the same
cycle. The near slices were wired straight to the crossbar, the leaf
arbiter and the L1 arbiter, and the register stage of the far column
registered data and valid but passed the ready through. Each ready into a
slice was therefore a function of the slice's own outputs and of the page
lanes' state, after the lane compare, the round-robin and the grant. The
slice's view wants ``leaf_ready`` 457 ps before the edge and
``spill_ready`` 376 ps, so these paths had far less time than the top used:

.. code-block:: text

   slice[2].u_slice/leaf_data[113]   -> u_leaf -> slice[2].u_slice/leaf_ready      -311.1
   slice[3].u_slice/fill_req_slot[4] -> u_xbar -> slice[2].u_slice/spill_ready     -150.3
   slice[3].u_slice/fill_req_slot[4] -> u_xbar -> slice[2].u_slice/fill_req_ready  -145.8
   ray_valid -> u_dispatch.target[1]                                                -120.5

The leaf port's skid buffer took the slices' ``leaf_data`` through the
winner mux, which gave 64 failing endpoints at ``u_leaf.u_stage.main_data``
and 19 at its spare. The ray port reached the dispatch target through the
credit update and the compare of four credits. The other 61 failing
endpoints were the page banks' address and depth registers, which passed
once the readies were cut, with no change of their own.

The slice's box outputs drove the unbuffered M7 run to the top's bottom
edge with drivers sized for 5 fF, and the top counted 1,508 slew
violations on the ``box_req_data`` pins.

Fixes
-----

Each bus from a slice (leaf, node miss, spill and fill) now enters the top
through a one-entry stage whose ready is its own empty flag, so every ready
into a slice is a register output. The stage takes a beat every second
cycle, the rate of a slice's visits. A skid buffer would keep full rate, but
its second register on these 232 bits per slice raised the top's
registers to 6,556, more than the seven ``clk`` chains of 800 flops can
hold. With one register the top has 5,620 registers, 5,478 of them on
``clk``. The completion hold in the leaf arbiter now watches the spill and
fill stages of every slice, not only those of the far column.

The dispatch takes a ray's credit one cycle after the accept, from the
stage's target. The stage holds that ray in the cycle between, so
``ray_ready`` is low then, and the choice and ``ray_ready`` are the same as
before in every cycle.

The slice's box outputs are loaded with 30 fF in both modes: the kit's M7
capacitance of 0.147 fF/um over 170 um (25 fF) and the 5 fF port load.

With these fixes the top missed the clock by 7.8 ps on ``box_req_ready``
into the upper slices. The port arrives at 455 ps and the run adds 140 ps
with a 328 ps slew at the slice pin, and inside the slice the ready chose
the ray-state read address through 13 cells, since it drove the pipeline's
``advance``. We first gave the box inputs 615 ps in the slice's
constraints, which only moved the failure into the slice (-27.1 ps on
``u_rays.u_rays.u_macro/addr_in[0]``), and took it back. The box interface
of the slice now has a spare register beside its request port. A beat that
meets a stalled port waits there, so ``advance`` is the spare's empty flag
and ``box_req_ready`` only enables the port and spare registers. A beat
goes straight to the port when the tester is ready, so the 12-cycle loop is
unchanged. The slice gained 392 registers and its outline grew by 1.7%.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Slice WNS (ps)
     - Slice TNS (ps)
     - Top WNS (ps)
     - Top TNS (ps)
     - Top failing endpoints
   * - Committed RTL and constraints
     - 67.3
     - 0
     - -311.1
     - -4,588.5
     - 162
   * - Skid buffers on the slice buses, late dispatch credit, box load
     - 39.2
     - 0
     - -7.8
     - -15.2
     - 2
   * - Box inputs at 615 ps in the slice (taken back)
     - -27.1
     - -61.5
     - not run
     - not run
     -
   * - One-entry stages instead of skid buffers
     - 39.2
     - 0
     - -7.6
     - -14.6
     - 2
   * - Spare register at the slice's box request port
     - 70.4
     - 0
     - 3.4
     - 0
     - 0

The final top's worst paths are ``slice[3].u_slice/scan_out[9]`` to
``scan_out[39]`` (3.4 ps) and a spill stage to the lane 1 round-robin (9.3
ps), whose last inverter drives 22.9 fF with a 359 ps slew that placement
did not repair. The data and handshake pins of the slices have at least 65
ps (``box_rsp_valid``), and the readies into the slices at least 167 ps. The
slice's own worst path is the stack turn (``u_sort.first_valid`` to
``u_stack.top_leaves``, 70.4 ps).

Latency and rate
----------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Added latency
     - Rate per slice
   * - Leaf and completion, slice to leaf port
     - one cycle for slices 0 and 2, none for 1 and 3
     - one beat in two cycles
   * - Node miss, spill and fill requests
     - one cycle for slices 1 and 3, none for 0 and 2
     - one beat in two cycles
   * - Box request port of the slice
     - none, a stall reaches the pipeline one cycle later
     - unchanged
   * - Ray dispatch, hit update, node beats, fill answers, L1, ring
     - none
     - unchanged

Not checked
-----------

Hold, the shift mode, the FF and TT corners, routed parasitics and
electrical limits beyond a count were not checked. The placed top still has
30 slew violations, 28 of them on the box input pins of the upper slices,
where the unbuffered run from the bottom edge arrives with up to 367 ps. The
inbound box wires are timed with the flow's average wire resistance, which
is about 2.6 times that of M7. No equivalence check was run. The floorplan
check fails on the scan chain count and length at both levels, because the
flow still stitches ten chains in a slice and six at the top. At eleven and
eight the chains hold at most 740 and 783 flops. The top's directed
self-check with a stand-in slice, run with two more cases for the dispatch
order and for a completion behind its spills, and the slice's own regression
pass. Neither is part of the repository. Both new cases and the regression's
stall cases were seen to fail on a broken copy of the RTL. In the unit
testbench, misses, rebuild and three random seeds pass before and after the
change. Five cases fail on both, because the testbench waits for 128 free
slots where the unit has 108. The main-reset case failed before on a ray
dispatched twice and fails now earlier, because at that reset slice 1 held a
box beat against a stalled tester and ``box1_req_valid`` was still high when
the testbench sampled the third edge. The far column's reset reaches the
slice one edge later than the near column's, and the committed box port
holds a stalled beat the same way.
