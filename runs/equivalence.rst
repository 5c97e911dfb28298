Equivalence of the placed slice with its RTL
============================================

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
simulation will cover, the top level, and a netlist with a planted fault to
see the job fail.
