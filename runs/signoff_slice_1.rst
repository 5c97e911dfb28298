First whole sign-off run of the slice
=====================================

Run signoff-slice-1 took the slice from commit ``b3768ae`` through
``make route-rtu_slice`` and ran ``signoff run signoff/rtu_slice.toml``
on it. It is the first run at either level with a routed database and a
GDS. The top does not route yet (see the run record Clock tree and routing of
both levels), so no whole run of the top was made.

Items that passed include setup and hold in both modes at every corner, the
clock tree, routing, equivalence, the RTL check, crossings, coverage, the
bench and the macros:

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing      6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  crossings    2 of 2 items passed
   PASS  coverage     3 of 3 items passed

Items that failed, with their cause as far as it is known:

.. list-table::
   :header-rows: 1

   * - Check
     - Report line
     - Cause and next step
   * - structure
     - 14 unread inputs not listed: ``cfg_root[0]`` to ``[4]`` and 9 more
     - The slice reads only the bits that a 64-byte aligned root uses and
       not the reserved hit-update bits. They need ``[[allow]]`` entries
       with that reason.
   * - parasitics, power, ir
     - 22 loaded nets without parasitics: ``scan_out[0]_driven`` ...;
       power: instance ``scan_out\[0\]_buffer:Y`` not found
     - Names that the scan stitch appended to a bus bit. Fixed at commit
       ``b3dd479``; run signoff-slice-1b on that layout passed parasitics
       and power.
   * - ir (run signoff-slice-1b)
     - ``drop/VDD: 1.8337 % (at most 1), 12.8 mV at u_fetch.u_tags_high.u_macro``
     - The slice's grid is M5 and M6 straps fed from its M6 pins only; the
       worst drop is at a tag macro at the far edge. The grid needs denser
       straps or more feed points, within the 1.0% share of the slice.
   * - electrical
     - 19 pins over the slew limit (worst 339 ps against 320); 65 ports
       meet logic with no buffer
     - Repair after routing missed a few long nets. The ports need input
       and output buffers inserted by the flow.
   * - lvs
     - 2,739,265 wires and 596,030 cells of the database missing from the
       GDS
     - The GDS merge writes cells and wires that sign-off does not find at
       their places, probably a scale or origin error in the merge. Not
       diagnosed yet.

Not judged in this record: gatesim, mutants, DRC, goals and faults, which
had not finished when the record was written.
