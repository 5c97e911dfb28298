The reports against sign-off
============================

In run release-1.0, ``make reports`` gave the top +76.8 ps of setup slack at
SS, where sign-off gives +70.5 ps, and static drops of 1.14% (top) and 0.25%
(slice), where sign-off gives 1.49% and 0.69%. A report for chip integration
must not read better than sign-off, so we traced each gap on the release
1.0 layouts and brought the reports to sign-off's settings. Run
reports-agree is ``make -j3 reports VIEWS_THREADS=1
SIGNOFF_RUNS=/var/cache/rel4-build/signoff`` on a copy of the release 1.0
build, with sign-off's run folders of that build (run signoff-4).

Causes
------

Timing. Both derates (5% on every cell and net, 10% on the typical-only
SRAMs) came from the constraints in both runs and were not the cause, nor
was clock propagation, since every clock of both levels is a real one. The
gaps came from four other places:

- Parasitics. The report read the hand-off SPEF, which the router
  extracts for timing alone and without the vias' resistance. Sign-off
  extracts in OpenROAD and gives each via layer the platform's resistance.
  On sign-off's own SPEF, the router's timer read the top at +71.5 ps and
  the slice at +45.1 ps. The router's own extraction with the vias'
  resistance still left the slice at +39.1 ps.
- Port budgets. The budgets count from the clock arrival at a reference
  pin chosen near the mean. The router's timer chose another pin than
  OpenSTA did (1.0 ps at the top in func), and it takes that pin's early
  arrival on the capture edge, where OpenSTA takes one arrival for both
  edges. The top's shift setup read +234.1 ps against sign-off's
  +258.6 ps on the same SPEF.
- Box input slew. The slice's settings give the box inputs the slew of
  the top's M7 run (``box_run_slew``, 250 ps), which the constraints use
  in place of the port driver whenever it is set. Sign-off keeps the
  driver, and the slice's func setup at FF read +288.7 ps against
  +311.9 ps.
- Analysis settings. Sign-off uses on-chip variation, recovery and removal
  checks and gated clock checks, and reads the parasitics again after the
  constraints. None of these moved a figure here, and the report now does
  the same.

IR drop. Four things differed:

- Resistance. The report gave M8 and M9 the extraction rules' value per
  micron. Sign-off sets a sheet resistance on every layer (0.401 ohm a
  square on M8 and M9) and a resistance on every via layer. We did not
  measure this part alone.
- Sources. The report fed each top-layer supply pin at a point every
  10.8 um. Sign-off feeds the whole pin shapes. On the slice, with the old
  currents, that alone took the drop from 0.25% to 0.18%.
- Currents. The report drew each cell's power at the timer's default
  activity and each SRAM at the specification's figure. Sign-off draws each
  cell's and SRAM's power on the workload, and adds the specification's
  figure to each SRAM and 37.7 mW to each slice. On the slice the drop went
  from 0.18% to 0.74%.
- Solver. With sign-off's resistance, sources and currents, the router's
  drop analysis gave the slice 0.51% (VDD) and 0.74% (VSS) and the top
  2.24% and 2.21%. OpenROAD gave 0.65%, 0.69%, 1.31% and 1.49% on the same
  inputs, which are sign-off's figures.

Fix
---

The reports extract, time and analyse each level's ``final.def`` in
OpenROAD, with the settings listed above. The drop analysis takes each
instance's power from sign-off's power table of the same layout, because
the report can't run the workload itself. Both reports now print
sign-off's figures first and fail where they differ by more than 1 ps
(timing, every mode and corner) or 0.05 points (drop). Both checks were
seen to fail on a ``report.json`` with a changed figure (setup func SS
+44.0 ps, drop 0.60%) and to stop without one. The drop analysis was also
seen to stop on a power table that lacked instances.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off (signoff-4)
     - Reports, release-1.0
     - Reports, reports-agree
   * - Slice setup, func SS
     - +45.7 ps
     - +38.5 ps
     - +45.7 ps
   * - Slice setup, shift SS
     - +2,387.3 ps
     - +2,385.6 ps
     - +2,387.3 ps
   * - Slice hold, func and shift FF
     - +8.3 ps
     - +8.1 ps
     - +8.3 ps
   * - Top setup, func SS
     - +70.5 ps
     - +76.8 ps
     - +70.5 ps
   * - Top setup, shift SS
     - +258.6 ps
     - +223.7 ps
     - +258.6 ps
   * - Top hold, func and shift FF
     - +16.2 ps
     - +15.9 ps
     - +16.2 ps
   * - Slice worst drop (VSS)
     - 0.69%
     - 0.25%
     - 0.69%
   * - Top worst drop (VSS)
     - 1.49%
     - 1.14%
     - 1.49%

Setup and hold of every mode and corner at both levels agree with
sign-off to within 0.001 ps, and both drops to the hundredth of a point
(VDD 0.65% and 1.31%, as in sign-off). The top's totals and the verdict
lines, from ``build/reports``:

.. code-block:: text

   mode   corner  sign-off  setup WNS  setup TNS  sign-off   hold WNS   hold TNS
   func   SS          70.5       70.5        0.0      49.1       49.1        0.0
   func   FF         250.7      250.7        0.0      16.2       16.2        0.0
   shift  SS         258.6      258.6        0.0      49.1       49.1        0.0
   shift  FF         630.3      630.3        0.0      16.2       16.2        0.0

   timing rtu_slice: PASS (sign-off setup 45.7 ps, hold 8.3 ps; here worst setup 45.7 ps, worst hold 8.3 ps)
   ir rtu_slice: PASS (worst rail 0.69% against 1%, sign-off 0.69%, static, workload power)
   timing paterna_rtu: PASS (sign-off setup 70.5 ps, hold 16.2 ps; here worst setup 70.5 ps, worst hold 16.2 ps)
   ir paterna_rtu: PASS (worst rail 1.49% against 2%, sign-off 1.49%, static, workload power)

The last make, which timed both levels again and wrote every report, took
3 minutes 12 seconds with three sessions side by side, one thread each. The
top's drop analysis ran before it, about 6 minutes a rail on one thread.

What failed or went unchecked
-----------------------------

- The drop report follows sign-off's power table and sees no more than
  that run did. A new layout needs sign-off's power check before
  ``make reports``.
- The hand-off SPEF in ``build/views`` is still the router's extraction
  and differs from sign-off's as described above. The reports no longer
  read it, and the chip should extract the unit itself or take these
  differences into account.
- The sign-off figures that the reports compare with are those of the
  same build. Nothing checks that the two were made from one layout.
