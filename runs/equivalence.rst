Equivalence of the netlists with their RTL
==========================================

Placed slice
------------

CI proves the slice's netlist after global placement (scan flops swapped
and stitched, repair buffers in) equal to the slice's RTL. The first four
jobs ended with no answer (exit 2) and the fifth passed.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Job settings that differ
     - Verdict
     - Time
   * - equiv-1
     - after global placement, commit ``5838b4e``
     - x in the reference matched exactly, no reset named
     - no answer: no relation between the registers was found
     - 14 min
   * - equiv-2
     - the same
     - reset ``rst = 1`` for two cycles
     - no answer: search budget used up (1,033 s)
     - 17 min
   * - equiv-3
     - synthesized netlist of the same commit
     - no reset named
     - no answer: "name the reset, which may be rst=1"
     - 16 min
   * - equiv-4
     - the same
     - reset named, registers without reset chosen after it
     - no answer: "a difference may rest on an open bit of the golden"
     - 16 min
   * - equiv-5
     - after global placement, commit ``373887c``
     - as equiv-4, with x in the reference taken as don't-care
     - equivalent, certificate accepted
     - 4 min

The reference writer reported ten x sources in the slice's RTL, all of the
same kind:

::

   warning rtl/slice/trav_stack.sv:190: this read of level0 can pass the end of [26:0]:
     simulation gives x there, the netlist any value, another synthesis another one

At ``RAYS = 27`` a 5-bit slot number can name five slots that do not exist.
The RTL reads its per-ray arrays with such a number in cycles where the
result is not used, and there the RTL has no defined value while the netlist
has some value. Taking these x as don't-care is what the equivalence tool
recommends for them, and it is the only relaxation in the job besides
``scan_en`` held at 0. The passing verdict reads:

::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
   with registers free (not paired one to one), assuming inputs held at constants: scan_en=0;
   the run starts from a reset, 2 ticks of clk: rst=1; ... golden_x: dont_care ...;
   unset_registers: chosen_after_reset ...; boxes, compared at their pins alone: 6

Not checked here: the shift mode (scan paths), which the scan shift
simulation covers. The top level and a planted fault came later (below).

Final netlists
--------------

Run equiv-final-1 proves the netlist that stage ``12_final`` writes
(``final.v``, routed, after the ECO stage and fill) equal to the RTL at both
levels, from the release 1.0 build (commit ``65b3ab0``). The job is the one
above with the clocks and resets taken from each level's design description.
The top is proved with its four slices and its four page banks as boxes,
whose input pins are compared like outputs. The slices' own logic is covered
by the slice's proof. We ran the targets ``make equiv-final-rtu_slice`` and
``make equiv-final-paterna_rtu`` at commit ``bf8c908`` with 4 threads, and
``make equiv-rtu_slice`` again to see that the CI job still passes.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Verdict
     - Compared
     - Time
   * - equiv-final-1
     - slice, ``final.v``
     - equivalent, certificate accepted
     - 635 outputs, 901 box pins
     - 9 s
   * - equiv-final-1
     - top, ``final.v``
     - equivalent, certificate accepted
     - 2,067 outputs, 3,892 box pins
     - 16 s
   * - equiv-6 (CI job)
     - slice, ``6_gplace.v``
     - equivalent, certificate accepted
     - 635 outputs, 901 box pins
     - 8 s
   * - equiv-final-cases
     - slice, ``final.v`` with one gate changed
     - not equivalent (exit 1), as it must be
     - a difference at the read enable of ``u_fetch.u_tags_low``
     - 12 min 53 s by hand, 21 min 18 s by the target
   * - equiv-final-plant-top
     - top, ``final.v`` with one gate changed
     - not equivalent (exit 1), as it must be
     - a difference at ``l1_req_addr[10]`` after 18 cycles
     - 24 s

Every proof assumes the following, and the tool's verdict line names each:

.. list-table::
   :header-rows: 1

   * - Assumption
     - Slice
     - Top
   * - Inputs held
     - ``scan_en`` at 0
     - ``scan_en`` at 0
   * - Ports removed
     - ``scan_out`` (11 bits) from both designs
     - ``scan_out`` (52 bits) from both designs
   * - Boxes, compared at their pins
     - 6 SRAM macros
     - 4 slices and 4 SRAM macros
   * - Reset
     - ``rst`` at 1 for two clock cycles
     - ``rst_n`` and ``ring_rst_n`` at 0 together (asynchronous, no clock
       cycle counted)
   * - Registers
     - not paired: every run of the netlist from the reset must act as a run
       of the RTL at every output and box pin, and a register without reset
       may hold any value after it
     - the same
   * - x of the RTL
     - any value (reads past the end of per-ray arrays, as above)
     - any value (reads past row 27 of the stack pages' depth table)
   * - Cells left out
     - 285,012 fill and tap cells
     - 2,425,314 fill and tap cells
   * - Guards
     - glitches on clocks and resets looked for
     - off, because of the second clock (glitches and crossings unchecked
       here, the sign-off's crossing check covers them)

At the top the stages of synthesis could not guide the proof, because they
name ``rtu_slice`` without defining it. The proof passed without them.

Points that sign-off left to random cycles
------------------------------------------

The sign-off's RTL check of runs signoff-4 and release-1.0 compares
registers one by one and left four points at each level to 64 random runs of 20,000 cycles, where it
found no difference:

- slice: ``u_stack.pop_child[0]``, ``[1]`` and ``[2]`` (all of its three
  bits) and ``u_stack.pop_mask[0]``, 4 of 26,502 points
- top: ``u_pages.lane[0..3].addr_q[10]``, 4 of 22,990 points

Its solver stops at 3,000 conflicts a point. We did not find out which of
its limits held these points. Both cones read a per-ray array that can be
read past its end (``level0`` at ``prefetch_slot`` in the slice's stack and
the depth table at ``lookup_index`` in the top's pages), where the RTL gives
x. Our proofs take such an x as any value, and they do not stop on a limit
of conflicts.

Our proofs have no compare point of their own for these registers. They
prove every output and box pin over every run from the reset, so a wrong
value in one of them that reaches a pin fails the proof. To see that the
proofs do reach them, one gate behind the D pin of ``u_stack.pop_child[0]``
(a NOR2 changed to a NAND2) and one behind ``u_pages.lane[0].addr_q[10]``
(the sum's XOR2 changed to an XNOR2) were changed in copies of the final
netlists, and both proofs failed (the two planted runs in the table above).
The slice's case is the target ``make equiv-final-cases``. The top's was
run once by hand with the same two scripts, and it is not a target, because
the cases are kept to one proof that must fail. The slice's case took 13
and then 21 minutes for the same job, so it has a budget of an hour, and a
run with a budget of 5 s ended with no answer and failed the target as it
should.
A difference behind these registers that shows only where the RTL gives x
would pass, on purpose.

Own compare points for the eight registers
------------------------------------------

We made two more attempts to give the eight registers points of their own,
on copies of both levels' final netlists from the build of run signoff-6
(release 1.0.1).
Both are in ``make equiv-points-<level>``, and the planted gates are in
``make equiv-points-plant-<level>``. Neither target is part of ``make ci``,
``make checks`` or ``make signoff``. We ran all four targets with the
scripts of commit ``5809b52``, which were changed during the runs only in
comments and in the wording of ``points.tsv``, for example::

   make equiv-points-rtu_slice -o build/rtu_slice/12_final.odb KIT_DIR=<kit folder>

The ``-o`` option is needed because the build copy holds the netlists but
not the databases, and ``KIT_DIR`` named a kit description with the paths
of the copied libraries. Each job held ``scan_en`` at 0, took ``scan_out``
off both designs and ran on 3 threads with a budget of 900 s.

**Registers paired by name.** Pairing compares every register's next state
from any state, so it needs no reset, and the tool takes the RTL's x
strictly with it (an x must match every value). The earlier run of 163 s
found registers without a partner, and we found three causes:

.. list-table::
   :header-rows: 1

   * - Cause
     - What we saw
     - Handling
   * - Every register of the netlist holds the complement of the RTL's
     - The kit's flops store the inverse of D and drive it on QN. The
       synthesis register record marks all 8,322 registers of the slice as
       inverted.
     - Pairs may differ in polarity. The tool takes this only with plain
       controls, which it accepted for both netlists.
   * - The names never matched
     - The reference names each register after its cell (``_23111_`` holds
       the 391 bits of ``u_box.box_req_data``), the netlist after the signal
       with the kind of register added (``u_box.box_req_data[0]$_DFF_P_``).
       The tool then paired by behaviour and crossed the bits of wide
       registers (``box_req_data[0]`` with bit 198).
     - Both copies are renamed to the signal's name. All 8,322 bits of the
       slice then have a partner of the same name.
   * - Registers that synthesis removed
     - At the top, ``u_pages.lane[0..3].addr_q[2:0]`` and
       ``slice[0..3].u_leaf_stage.out_data[119:118]`` (20 bits) exist only in
       the reference. The tool reports them as dead.
     - Not handled, because the tool excuses unread registers only when
       registers are free. They drive nothing, and the slice has none.

We found no scan flops, merged registers or names changed by the ECO stage
or the scan stitch among the unpaired registers. Every flop of the slice's
``final.v`` carries the name that synthesis gave it. Note that a small test
design showed the tool pairing renamed registers by behaviour whenever a
pair fails, so a job can pass with registers paired by a guess.

Even so, both levels still ended with no answer. The tool finds clock gates
without a partner, although the same gate stands under the same name in both
designs, and then falls back to pairing by behaviour. These are
``u_rays.g_ray[1]``, ``[2]`` and ``[4].u_primitive_gate.u_cell`` in the
slice and ``u_regs.u_root_gate.u_cell`` at the top. We did not find why
these gates stay unpaired. In the slice's netlist the enable of ray 1's gate
decodes ``write_slot`` as the RTL does (we traced rays 1 and 3), and each
ray's gate clocks exactly the 32 ``closest`` registers of its ray. A slice
run that read the clock gates as enables used up its budget at 664 s with
the same diagnosis.

**Next-state cones cut at the registers.** ``tools/equiv_cut.py`` cuts both
designs at every register. Each register bit becomes an input named after
the register (in the netlist an inverter rebuilds QN from it), the D input
of each of the eight registers becomes an output, and the designs' own
outputs and the clock gates are removed. The boxes stay and are compared at
their pins (901 in the slice). No register is left, so no pairing is needed
beyond the names of the cut inputs. The proof assumes:

- every register may hold any value, not only the values that a run from
  the reset reaches
- ``scan_en`` at 0, and the scan multiplexer of each flop is cut away with it
- an x of the RTL may be any value (the equivalence tool's don't-care), so
  a difference that shows only where the RTL reads past the end of
  ``level0`` or of the depth table passes, on purpose

The equivalence tool left all eight points open, because a difference
rests on an x of the RTL. The cones hold 13,498 to 13,780 gates over 913
inputs in the slice and 4,391 to 4,481 gates over 212 inputs at the top.
The tool was seen to fail at this step, so we proved the same cut designs
with Yosys (``scripts/next_state_sat.py``: ``miter -equiv -ignore_gold_x``
and ``sat -enable_undef -set-def-inputs``, fill and tap cells dropped), in
one miter for the four points of each level. It found all eight points
equal. Note that Yosys carries an x through the gates
pessimistically (``x ^ x`` gives x), so it ignores the netlist wherever the
RTL's value comes out as x by that rule. That can be more cases than those
where the RTL really has no value, and the proof is weaker than the
equivalence tool's don't-care would be. It would also pass a point whose
RTL value came out as x in every case. The planted gates below show that
this is not so for ``pop_child[0]`` and ``lane[0].addr_q[10]``, and we did
not check it for the other six points. Without ``-ignore_gold_x`` the proof
fails, with the RTL at x and the netlist at a value (all four slice points
at x in the slice's model, ``lane[3]`` in the top's).

.. list-table::
   :header-rows: 1

   * - Point
     - Paired by name
     - Cut cone, equivalence tool
     - Cut cone, Yosys
   * - ``u_stack.pop_child[0]``, ``[1]``, ``[2]``, ``u_stack.pop_mask[0]``
     - no answer (clock gates without partner), 207 s
     - no answer (RTL's x), 177 s
     - equal, 42 s
   * - ``u_pages.lane[0..3].addr_q[10]``
     - no answer (clock gate without partner), 61 s
     - no answer (RTL's x), 6 s
     - equal, 34 s

**Planted gates.** The paired attempt gave no answer, so no planted run was
made for it. For the cut cones, ``scripts/plant_gate.py`` changed one gate
behind the first point of each level, and both tools found the change. The
equivalence tool thus answers on these cones where a difference does not
rest on the RTL's x. The top's gate is not the one of run
equiv-final-plant-top (``_23579_``), which was planted in the release 1.0
netlist.

.. list-table::
   :header-rows: 1

   * - Level
     - Gate changed
     - Equivalence tool
     - Yosys
   * - slice
     - ``_33377_``, NOR2x2 to NAND2x2, behind ``u_stack.pop_child[0]``
     - not equivalent (exit 1) at ``pop_child[0]`` and ``pop_mask[0]``,
       naming ``_33377_``, 193 s
     - not equal, RTL 1 and netlist 0 at ``pop_child[0]``, 36 s
   * - top
     - ``_23600_``, XOR2x1 to XNOR2x1, behind ``u_pages.lane[0].addr_q[10]``
     - not equivalent (exit 1) at ``lane[0].addr_q[10]``, 7 s
     - not equal, RTL 1 and netlist 0 at ``lane[0].addr_q[10]``, 16 s

By the equivalence tool alone, all eight points stay undecided. Paired by
name they wait on the unpaired clock gates, and cut they wait on the RTL's
x. They are equal only by the Yosys proof of the cut cones, with its
pessimistic x. Not checked here: the clock gates' enables of these
registers (``u_stack.u_turn_gate`` and the page lanes' access gates), which
only the proofs of the outputs cover. The tool's own log lines of these
runs are in Tools, section Equivalence. While setting up, we ran the top's proof of
the outputs once on 3 threads with a budget of 600 s, and it ended with no
answer after 434 s (no relation between the registers was found), where
run equiv-final-1 passed in 16 s on 4 threads. We left that alone.

The top's stages as hints
-------------------------

In run signoff-7 the top's proof ended with no answer after 1,298 s on 12
threads with its budget of 1,800 s, and again after 1,337 s alone on the
same build. On a faster machine we ran the same job on the final netlist
laid out from commit ``5585484`` (the same ``final.v`` as run signoff-8)
with several budgets and thread counts (run equiv-ladder-1):

.. list-table::
   :header-rows: 1

   * - Stages
     - Budget
     - Threads
     - Verdict
   * - as synthesis writes them
     - 600 s
     - 2, 3, 4, 8, 12
     - no answer after 435 to 518 s (no relation between the registers)
   * - as synthesis writes them
     - 900 to 1,800 s
     - 3, 4, 6, 8, 12
     - equivalent in 15 to 24 s
   * - with the box modules appended
     - 120 s, 600 s
     - 3, 12
     - equivalent in 5 to 7 s

Every job logged ``ladder left out: no stage is read``, because each stage
of the top's synthesis instantiates ``rtu_slice`` without defining it. The
tool then searches for the register relation without the stages' guide,
and how far it gets depends on the share of the budget that it gives that
search and on the speed of the machine. ``tools/equiv.py`` now appends the
reference's box modules to its copy of each stage, and the report reads
``ladder: it served``. The hints are only a guide, and nothing in them is
believed, so the claim of a pass is unchanged. Two planted gates in the
top's final netlist gave:

.. list-table::
   :header-rows: 1

   * - Gate changed
     - Verdict
   * - ``_28593_``, AND2x2 to OR2x2, behind ``slice[1].far_release.valid_q[0]``
     - not equivalent (exit 1) at ``slice[1].u_slice.leaf_release_valid``, 39 s
   * - ``_30788_``, NOR2x1 to NAND2x1, behind ``u_ring.held`` (``ring_clk``)
     - no answer (exit 2) after 1,792 s: "the designs differ if the clocks do
       not tick in step at first"

Both fail the script, since only exit 0 passes. The second shows that a
fault in the ring clock's logic can end without a named difference under
the top's two clocks, so such a fault is found by the exit code and not
by a counterexample.

Not checked: the shift mode (``scan_en`` at 1), glitches and crossings at the
top, and the netlist's values where the RTL gives x. The tool's own log
lines of these runs are in Tools, section Equivalence.
