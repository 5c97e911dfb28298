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

We also tried to give these registers points of their own with the
registers paired by name, which the tool allows only with the RTL's x taken
strictly. On the slice's final netlist that run gave no answer after 163 s,
because the tool found registers without a partner. It was not pursued.

Not checked: the shift mode (``scan_en`` at 1), glitches and crossings at the
top, and the netlist's values where the RTL gives x. The tool's own log
lines of these runs are in Tools, section Equivalence.
