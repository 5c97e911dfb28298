RTL freeze and measured areas
=============================

The RTL is frozen at commit ``7a78bb6``, the last commit that changed
``rtl/``. Its last change masked the L1 write strobe with its valid, after
the four-state reset run of the top found ``l1_req_write`` unknown from
reset until the first L1 request (the skid buffer's data has no reset).
Later RTL changes need a reason from a report, a review or a failing test,
and a line in this folder.

The areas below are from run signoff-1 (``make signoff`` at commit
``12905a8``), measured on the placed and the routed DEF by the floorplan
check. Standard cells include taps and exclude fill. The slice counts at
the top with its whole outline.

.. list-table::
   :header-rows: 1

   * - Area (um2)
     - ``rtu_slice``
     - ``paterna_rtu``
   * - Standard cells, placed
     - 5,550
     - 4,685
   * - Standard cells, routed (clock tree and hold repair included)
     - 6,026
     - 5,081
   * - SRAM macros
     - 4,850 (six macros)
     - 2,809 (four page banks)
   * - Slice outlines
     -
     - 82,265 (4 x 163.458 x 125.82 um)
   * - Core
     - 19,335 (159.14 x 121.50 um)
     - 164,658 (the L)
   * - Utilization, placed / routed
     - 53.8% / 56.3%
     - 54.5% / 54.8%
   * - Outline (die)
     - 163.46 x 125.82 um (20,566)
     - 636.1 x 320.2 um bounding box

Outlines at the target utilization, with the 2.16 um core margin on each
side, a slice of 1.3:1 and the top's L of 1.65 H\ :sup:`2` (W = 2H):

.. list-table::
   :header-rows: 1

   * - Level
     - Target
     - From placed cells
     - From routed cells
   * - ``rtu_slice``
     - 52%
     - core 20,001 um2, outline 165.6 x 128.4 um
     - core 20,916 um2, outline 169.2 x 131.2 um
   * - ``paterna_rtu``, slices as now
     - 54%
     - L 166,221 um2, box 639.1 x 321.7 um
     - L 166,954 um2, box 640.5 x 322.4 um
   * - ``paterna_rtu``, slices at the 52% outline from placed cells
     - 54%
     - L 171,297 um2, box 648.7 x 326.5 um
     -

The flow sizes each core from the synthesized area with its own allowance
for scan flops, port buffers and taps, which came out 1.8 points short for
the slice: the placed slice is at 53.8%, and the outline that gives 52% at
placement is 165.6 x 128.4 um, 2.1 by 2.6 um larger than now. The top's L
is 0.5 points over its target at placement. Both stay within the floorplan
check's allowance at placement (6 points), and the outlines were left as
they are for this run.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The top passes each slice's scan inputs to its pins in the RTL
       instead of tying them low
     - Run signoff-1 at the top: ``equiv`` and ``rtl`` found 44 slice
       scan inputs that differ between the stitched netlist and the RTL.
       The netlist joins ``scan_in[11s+c]`` to chain ``c`` of slice ``s``.
   * - The bench turns the unit's assertions on only after its first reset
       (``tb/rtu_tb.sv``, no RTL change)
     - Run signoff-1 at the top: ``gatesim`` failed from random starts on
       the scheduler's one-winner assertion at the first clock edge, when
       the registered slice reset still held a random value.
   * - A node-cache fill's last beat, which writes the tag row, waits while
       a pick, a probe or a stalled lookup may read the same set
       (``rtl/slice/node_fetch.sv``)
     - With the register-file models returning an unknown word for a row
       read and written at one edge, every bench run failed on the tag
       file: the row holds two ways, and the macro gives no defined data
       for the way that the fill does not write. The workload's
       ``visits_per_cycle`` went from 1.992 to 1.990.
   * - The slice frees a slot only when the top's leaf port has taken its
       completion: the top sends each slice a slot release (new slice inputs
       ``leaf_release_valid`` and ``leaf_release_slot``, one register in the
       top, two for slices 1 and 3), and ``leaf_if`` no longer frees the
       slot when it hands the completion to the top
       (``rtl/slice/leaf_if.sv``, ``rtl/slice/rtu_slice.sv``,
       ``rtl/top/paterna_rtu.sv``)
     - A completion can wait in the top behind a spill or fill of its
       slice after the slice has handed it over, and the depth clear comes
       only when the top takes it. A new ray given the slot in between
       spilled at the old ray's depth, and the clear then set the depth to
       0 under the new ray's spilled entries (run repairs-1, bench cases of
       a terminated and an overflowed ray, and random traffic that writes
       a new ray's entry at the wrong memory depth).
   * - ``boxK_req_valid`` is gated with the slice's registered reset, like
       every other port of a slice (``rtl/top/paterna_rtu.sv``)
     - Slices 1 and 3 take the main reset two edges after the top, so after
       a pulse shorter than about two cycles their box port register still
       offered a request from before the reset once the top and the
       testers had left reset (run repairs-1).
   * - The ring node takes the main reset through a reset synchronizer of
       its own on ``ring_clk`` (asserted at once, released on ``ring_clk``),
       then two more stages and one that stretches it to two cycles. While
       it is seen, the access under way and any held result are marked
       spoiled, so their repeat gets error 2, and ``ring_regs`` carries out
       no access from the reset until the ring node's view of it has come
       back to the main clock and gone (``rtl/top/ring_node.sv``,
       ``rtl/top/ring_regs.sv``, ``rtl/top/paterna_rtu.sv``)
     - The ring side sampled the synchronized main reset as a level, which
       a pulse of a few ns passes between ``ring_clk`` edges at most
       phases. A ring access under way across a short main reset was then
       answered with its result while ``ROOT`` or ``STACK_BASE`` had been
       reset, and ``STATUS[0]`` did not rise (run repairs-1).
   * - The ring node's answer no longer includes the ring reset
       (``rtl/top/ring_node.sv``)
     - ``ring_out_data`` used the asynchronously asserted ring reset
       combinationally, so a ring reset just before an edge changed a
       header already on its way to the next node, which could then take
       an answer header with the request's own data word (run repairs-1).
