Release 1.0
===========

Release 1.0 is commit ``65b3ab0``. It holds the design of commit
``49ceba9`` and the sign-off figures that run signoff-4 recorded from it
(``runs/signoff.csv``), and nothing else changed between the two. The run
went in four steps in one fresh clone, with ``build/`` a link to an empty
folder:

1. ``make signoff THREADS=12 PNR_THREADS=4 TIMING_THREADS=4
   SIGNOFF_RECORD=--record`` at ``49ceba9`` (run signoff-4,
   ``signoff_4.rst``): both levels built to GDS, each level's whole
   sign-off with ``--record``, and every own script. 142 minutes, status 0.
2. The clone was moved to ``65b3ab0``, which adds only the recorded
   figures. A release compares its figures with that record and cannot
   write it, so the record had to be committed first.
3. ``make -j3 views reports views-compare VIEWS_RUN=release-1.0
   VIEWS_THREADS=4``: the hand-off views, the reports and the comparison of
   the top's Liberty view with flat timing, 1 minute 50 seconds.
4. ``signoff run signoff/LEVEL.toml --release -j 12`` on the slice and then
   on the top, each into a folder of its own under ``build/release``.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rtu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS paterna_rtu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   (make signoff, run signoff-4)

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   (signoff run --release, 1,134 s)

.. code-block:: text

   PASS  ir           2 of 2 items passed, 3822 s
   PASS  routing      6 of 6 items passed, 6716 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=171.45 period_ns=1.1429 setup_slack_ns=0.070541 hold_slack_ns=0.016223 ...
   SIGNOFF PASS paterna_rtu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   (signoff run --release, 6,733 s)

The release runs gave the same figures as signoff-4, and their record
checks held them to ``runs/signoff.csv``. The slice's release took 19
minutes and the top's 112. The landing check (``.ci/run``) ran on a clean
clone of ``6931290``, a later commit that changes only documents, while
the top's release ran beside it, and passed in 20 minutes 11 seconds
(15.5 minutes on a quiet machine for commit ``502062c``).

Every own script of step 1 passed (the lines are in ``signoff_4.rst``).

Figures against the targets
---------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - ``rtu_slice``
     - ``paterna_rtu``
   * - Setup at SS, 875 MHz
     - met with 35 ps uncertainty
     - +45.7 ps
     - +70.5 ps; flat +38.5 ps
   * - Hold at FF
     - met with 8 ps uncertainty
     - +8.3 ps
     - +16.2 ps; flat +8.1 ps
   * - Clock skew (plan)
     - 25 ps own, 35 ps flat
     - 15.2 / 13.9 ps (SS / FF)
     - own 22.3 / 21.9 ps, flat 30.8 / 29.1 ps
   * - Static IR drop
     - 3% per rail, 1.0% slice and 2.0% top
     - 0.69%
     - 1.49% (VSS), 1.31% (VDD)
   * - Utilization, placed
     - 52% slice, 54% top
     - 52.2%
     - 54.0% of the L
   * - Die area goal
     - 20,850 to 21,700 um2; 207,600 to 216,000 um2
     - 21,285 um2
     - 211,931 um2
   * - Vt
     - no SLVT, RVT at least 30%
     - SLVT 0, RVT 93.5%
     - SLVT 0, RVT 93.7% with the slices, 94.3% alone
   * - Throughput
     - 1.99 visits per cycle
     - 1.99
     - 1.99
   * - Coverage, lines and branches
     - 90%
     - 100% / 100%
     - 100% / 100%
   * - DRC, LVS
     - no class beyond a stock block's
     - pass
     - pass
   * - Power, TT workload
     - 
     - 37.9 mW
     - 171.5 mW

Report excerpts
---------------

From ``build/reports`` of step 3:

.. code-block:: text

   Timing of paterna_rtu, layout stage 12_final, extracted parasitics of the hand-off
   mode   corner  setup WNS  setup TNS   hold WNS   hold TNS
   func   SS           76.8        0.0       51.0        0.0
   func   FF          255.5        0.0       15.9        0.0
   shift  SS          223.7        0.0       51.0        0.0
   shift  FF          612.6        0.0       15.9        0.0

   timing rtu_slice: PASS (worst setup 38.5 ps, worst hold 8.1 ps)
   ir rtu_slice: PASS (worst rail 0.25% against 1%, static, estimated currents)
   ir paterna_rtu: PASS (worst rail 1.14% against 2%, static, estimated currents)
   vt rtu_slice: PASS (SLVT 0; RVT 93.5% of logic cells, at least 30%)
   vt paterna_rtu: PASS (SLVT 0; RVT 93.7%, 94.3% of logic cells, at least 30%)
   views: 24 files of 2 levels, run release-1.0, commit 65b3ab0 (clean)

The IR report is the project's own analysis. It takes the extraction
rules' resistance for M8 and M9 and feeds the M9 pins at a point every
10.8 um, where sign-off takes its own sheet resistances and feeds the
whole pin shapes, and it reads lower (1.14% against 1.49%). We did not
break the difference down further. The figures of record are sign-off's.

What failed or went unchecked
-----------------------------

- Nothing failed.
- DRC ran on a sample of windows (45 of 221 and 429 of 2,145), as sign-off
  draws them.
- The SRAM views are typical only and the SRAM power is the
  specification's figure, so paths through the SRAMs, the power and the IR
  drop are estimates.
- The top's power and IR checks take each slice at 37.7 mW from the
  configuration; the slice's own run gives 37.9 mW.
- The flat clock skew has 4 ps left under the plan's limit.
