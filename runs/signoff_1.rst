First whole sign-off of both levels
===================================

Run signoff-1 was ``make signoff THREADS=8 PNR_THREADS=4
SIGNOFF_RECORD=--record`` on a clean clone of commit ``12905a8``, with the
scan shift script's path fix of the next commit copied in. It built both
levels from the RTL to GDS, the slice first, and ran the whole sign-off of
each level in both modes at every corner. The slice passed every check.
The top failed several, and the fixes that followed were judged by run
signoff-1b, a partial run on the top rebuilt at commit ``aa32d84`` with the
GDS merge fix of the next commit, against the same slice.

Slice
-----

::

   PASS  structure    7 of 7     PASS  lvs          7 of 7
   PASS  equiv        6 of 6     PASS  electrical   13 of 13
   PASS  slack        36 of 36   PASS  bench        15 of 15
   PASS  rtl          7 of 7     PASS  routing      6 of 6
   PASS  coverage     3 of 3     PASS  clocks       10 of 10
   PASS  drc          3 of 3     PASS  gatesim      24 of 24
   PASS  mutants      2 of 2     PASS  power        3 of 3
   PASS  ir           2 of 2
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rtu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup, func (ps)
     - +53.0
     - +229.4
     - +318.5
   * - Setup, shift (ps)
     - +2,367
     - +2,544
     - +2,633
   * - Hold, both modes (ps)
     - +15.0
     - +13.3
     - +8.3

Clock skew 20.0 ps and port skew 10.6 ps (sign-off), clock slew 27.5 ps,
IR drop 0.64% of the slice's 1.0% share, power 37.4 mW on the workload
(28.9 mW of it in the SRAMs, from the figures of the specification), wire
378 mm, 0 DRC violations (41,403 markers of rules that stock blocks also
break), lines and branches 100%, mutants 28 of 30 and 17 of 20. The slice
took 43 minutes at 8 threads.

Top
---

The top routed with setup at +12.4 ps (SS) and hold at +12.6 ps (FF) in the
flow's own report. Its run failed these checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Report line
     - Cause and fix
   * - structure
     - 5 constant outputs not listed: ``l1_req_addr[0]`` to ``[4]``
     - Every L1 request addresses a 32-byte beat. Listed under
       ``[[allow]]``.
   * - equiv, rtl
     - 44 of 3892 macro inputs differ: ``slice[3].u_slice/scan_in[0]`` ...
     - The RTL tied the slices' scan inputs low, and the stitched netlist
       joins them to the top's scan inputs. The top's RTL now passes them
       through (RTL change after the freeze, ``rtl_freeze.rst``).
   * - gatesim
     - ``ray_sched.sv:117`` assertion failed in slice 1 from random starts
     - At the first edge the registered slice reset still held a random
       value, so the scheduler's one-winner assertion judged random state.
       The bench now turns the unit's assertions on after its first reset.
   * - crossings
     - 257 crossings with no ``[[crossing]]`` entry
     - The top's configuration listed none. The ring handshake, the data it
       holds, both resets and the scan inputs are now listed with their
       schemes.
   * - lvs
     - slices 0, 1 and 2 not at their places in the GDS
     - The merge passed the slice's LEF by a relative path, which the
       reader takes from the DEF's folder, so it found no LEF, knew no size
       for the slice and placed the mirrored copies without their offsets.
       Every LEF path is now absolute.

Run signoff-1b on the rebuilt top (setup +37.4 ps at SS, hold +13.0 ps at
FF in the flow's report):

::

   PASS  structure    7 of 7     PASS  equiv        6 of 6
   PASS  rtl          7 of 7     PASS  gatesim      24 of 24
   PASS  crossings    9 of 9     PASS  bench        16 of 16
   PASS  slack        39 of 39   PASS  lvs          7 of 7
   FAIL  electrical   8 of 13
         slew/func/SS: 48 pins over; worst load_slew17630/A 0.4998 ns (at most 0.32)
         port_buffers: 9 ports meet logic with no buffer or pad between: scan_in[0], ...

The worst slew misses sit on the scan-enable tree. The top is repaired on
extracted wires after detailed routing, and that repair leaves the nets
behind ``scan_en``, which the functional constraints hold at 0, alone. The
slice frees its held ports while it repairs slews, and the top's repair
on routed wires needs the same. The others are box data runs from the
upper slices, whose ``BUFx4f`` outputs drive about 170 um of M7 to the
port buffers at the bottom edge (up to 382 ps at SS in run signoff-1). A
stronger slice output buffer or double-width M7 for those runs, as the
ready and valid inputs already have, would cure them. The nine scan inputs
go straight to slice pins. All of it stands in ``signoff/pending``.

Own scripts
-----------

Run on the layouts of signoff-1b:

::

   floorplan_check rtu_slice: PASS (0 failed)
   floorplan_check paterna_rtu: PASS (0 failed)
   scan shift rtu_slice: PASS, 11 chains, clk 11 (756 x5 non-inverting, 757 x6 inverting)
   scan shift paterna_rtu: PASS, 52 chains, clk 51 (756 x20, 757 x24, 790 x6, 791 x1); ring_clk 1 (142 x1)
   FOURSTATE rtu_slice PASS: 12 control outputs known in all 1518 cycles from the first reset edge
   FOURSTATE paterna_rtu PASS: 16 control outputs known in all 2121 clk and 242 ring_clk cycles from reset
   flat timing func SS: PASS (setup WNS 37.4 ps, hold WNS 30.7 ps)
   flat timing func FF: PASS (setup WNS 245.7 ps, hold WNS 9.5 ps)
   flat timing shift SS: PASS (setup WNS 205.9 ps, hold WNS 30.7 ps)
   flat timing shift FF: PASS (setup WNS 604.5 ps, hold WNS 9.5 ps)
   clock skew rtu_slice SS: PASS (sink skew clk 21.8 ps, limit 25 ps)
   clock skew rtu_slice FF: PASS (sink skew clk 14.4 ps, limit 25 ps)
   clock skew paterna_rtu SS: FAIL (sink skew clk 36.9 ps, ring_clk 4.0 ps, limit 35 ps)
   clock skew paterna_rtu FF: PASS (sink skew clk 27.9 ps, ring_clk 5.1 ps, limit 35 ps)

Flat hold at FF is +9.5 ps, against +8.3 ps for the slice alone at
sign-off, so the 5 ps of hold margin kept inside the slice for flat timing
was not used up here. The top's
flat skew at SS is 1.9 ps over its limit and stands in
``signoff/pending``. The Vt check passed on both GDS files (slice 96.1%,
top with its slices 95.5% RVT, of 36,941 and 179,719 logic cells).

After run signoff-1b the early sign-off of the synthesized top in CI failed
``exceptions``: the functional false path to the scan outputs matched no
path, because the scan outputs of a netlist without scan flops are tied
low. That false path now applies only where the netlist has scan flops,
which leaves the routed top's constraints as they were in signoff-1b.

Not judged
----------

The DRC of the top ran on the GDS with the misplaced slices, for 113
minutes over 696 windows, and failed 75 of 77 items (``gds/cells`` and
front-end rules such as ``ACTIVE.FIN.EX.1`` where a misplaced slice lay
over the top's rows). It says nothing of the corrected layout, and it was
not repeated. The top's IR analysis had not ended when this record was
written. The top's
routing check did not run on the rebuilt layout.
