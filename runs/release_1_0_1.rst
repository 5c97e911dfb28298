Release 1.0.1
=============

Release 1.0.1 is commit ``90c4a2a``. It holds the code of commit
``18e02a2`` with the sign-off figures that run signoff-5 recorded from that
code (``runs/signoff.csv``), and otherwise only documents changed between
the two. It corrects the hand-off of release 1.0 (commit ``65b3ab0``) and
changes no target, no limit and no RTL. The slice's layout is the one of
release 1.0. The top was synthesized and laid out again over the slice's
Liberty views, which now carry a margin (run record The top's Liberty view
against flat timing, section The slice's margin).

The release ran in four steps in one fresh clone of ``90c4a2a``, with
``build/`` a link to an empty folder:

1. ``make signoff THREADS=12 SIGNOFF_RECORD=--record`` (run signoff-6):
   both levels built to GDS, each level's whole sign-off with
   ``--record``, and every own script. 139 minutes 43 seconds, status 0.
   The record was written again with the same figures, so the clone stayed
   clean and no new record commit was needed.
2. ``make -j3 views reports views-compare views-check views-compare-slice
   VIEWS_RUN=release-1.0.1 VIEWS_THREADS=2``: the hand-off views, the
   reports and the three checks of the views, 23 minutes 34 seconds, status
   0. It ran beside step 3's top run, after that run's bench.
3. ``signoff run signoff/paterna_rtu.toml --release -j 12`` and then the
   same for ``rtu_slice``, each into a folder of its own under
   ``build/release``.
4. ``make -k -j2 views-check-cases views-compare-cases slice-power-cases
   equiv-final-cases THREADS=2``: the bad cases of the release's new
   checks, each of which must fail, beside the top's release run.

Run signoff-5 had run step 1 at ``18e02a2`` in another clone (123 minutes,
status 0) and gave the figures now recorded. That machine was replaced
while the top's release run of that clone was going, and its build was
lost, so the release was run again from the start. Signoff-6 gave the same
figures at both levels.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rtu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS paterna_rtu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   (make signoff, run signoff-6)

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3286 s
   PASS  ir           2 of 2 items passed, 6523 s
   PASS  routing      6 of 6 items passed, 6979 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=172.39 period_ns=1.1429 setup_slack_ns=0.072972 hold_slack_ns=0.018928 ...
   SIGNOFF PASS paterna_rtu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   (signoff run --release, 6,997 s)

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=37.924 period_ns=1.1429 setup_slack_ns=0.045735 hold_slack_ns=0.008253 ...
   SIGNOFF PASS rtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   (signoff run --release, 1,188 s)

The release runs gave the same figures as signoff-6, and their record
checks held them to ``runs/signoff.csv``. The top's release took 117
minutes and the slice's 20. The slice's ran beside the landing check
(``.ci/run``) of a later commit, which changes no design file.

Own scripts of step 1:

.. code-block:: text

   floorplan_check rtu_slice: PASS (0 failed)
   floorplan_check paterna_rtu: PASS (0 failed)
   scan shift rtu_slice: PASS, 11 chains, clk 11 (756 x5 non-inverting, 757 x6 inverting), ...
   scan shift paterna_rtu: PASS, 52 chains, clk 51 (...); ring_clk 1 (142 x1 non-inverting), ...
   FOURSTATE rtu_slice PASS: 12 control outputs known in all 1442 cycles from the first reset edge (127 ms)
   FOURSTATE paterna_rtu PASS: 16 control outputs known in all 2121 clk and 242 ring_clk cycles from reset (333 ms)
   flat timing func SS: PASS (setup WNS 38.5 ps, hold WNS 28.9 ps; ...)
   flat timing func FF: PASS (setup WNS 259.3 ps, hold WNS 8.1 ps; ...)
   flat timing shift SS: PASS (setup WNS 212.9 ps, hold WNS 28.9 ps; ...)
   flat timing shift FF: PASS (setup WNS 605.5 ps, hold WNS 8.1 ps; ...)
   clock skew rtu_slice SS: PASS (sink skew clk 15.2 ps, limit 25 ps; rtu_slice 12_final extracted)
   clock skew rtu_slice FF: PASS (sink skew clk 13.9 ps, limit 25 ps; rtu_slice 12_final extracted)
   clock skew paterna_rtu SS: PASS (sink skew clk 31.4 ps, ring_clk 7.7 ps, limit 35 ps; ...)
   clock skew paterna_rtu FF: PASS (sink skew clk 29.3 ps, ring_clk 20.1 ps, limit 35 ps; ...)
   equiv: rtu_slice exit 0 after 10 s
   equiv: paterna_rtu exit 0 after 20 s
   build/rtu_slice/final.gds: 37205 logic cells (RVT 34804, LVT 2401), RVT 93.5%, ...
   build/paterna_rtu/final.gds: 182412 logic cells (RVT 170398, LVT 12014), RVT 93.4%, ...

Both equivalence runs ended EQUIVALENT, with ``scan_en`` at 0 and the
registers unpaired (run record Equivalence of the netlists with their
RTL). The four-state runs also failed their two planted resets as they
must.

Views, reports and their checks
-------------------------------

From step 2:

.. code-block:: text

   views: run release-1.0.1, layout stage 12_final, commit 90c4a2a (clean)
   timing rtu_slice: PASS (sign-off setup 45.7 ps, hold 8.3 ps; here worst setup 45.7 ps, worst hold 8.3 ps)
   ir rtu_slice: PASS (worst rail 0.69% against 1%, sign-off 0.69%, static, workload power)
   vt rtu_slice: PASS (SLVT 0; RVT 93.5% of logic cells, at least 30%)
   timing paterna_rtu: PASS (sign-off setup 73.0 ps, hold 18.9 ps; here worst setup 73.0 ps, worst hold 18.9 ps)
   ir paterna_rtu: PASS (worst rail 1.50% against 2%, sign-off 1.50%, static, workload power)
   vt paterna_rtu: PASS (SLVT 0; RVT 93.4%, 92.8% of logic cells, at least 30%)
   views compare rtu_slice SS: PASS (3056 setup and hold checks of budgeted ports, Liberty slack at most +0.01 ps over flat)
   views compare rtu_slice FF: PASS (3056 setup and hold checks of budgeted ports, Liberty slack at most +0.01 ps over flat)
   views compare paterna_rtu SS: PASS (6682 setup and hold checks of budgeted ports, Liberty slack at most -0.37 ps over flat)
   views compare paterna_rtu FF: PASS (6682 setup and hold checks of budgeted ports, Liberty slack at most -0.17 ps over flat)
   views-check rtu_slice: PASS (largest difference 0.10 ps, tolerance 1 ps, 0 problems)
   views-check paterna_rtu: PASS (largest difference 1.00 ps, tolerance 1 ps, 0 problems)

The timing report of the top, as it gives sign-off's figure first:

.. code-block:: text

   mode   corner  sign-off  setup WNS  setup TNS  sign-off   hold WNS   hold TNS
   func   SS          73.0       73.0        0.0      52.8       52.8        0.0
   func   FF         249.0      249.0        0.0      18.9       18.9        0.0
   shift  SS         250.1      250.1        0.0      52.8       52.8        0.0
   shift  FF         624.9      624.9        0.0      18.9       18.9        0.0

The bad cases of step 4:

.. code-block:: text

   views-check-cases: no_box_budget failed as expected
   views-check-cases: sourced failed as expected
   case missing_group: PASS, failed as expected: problem: port group ray is missing from the Liberty run
   case unparsed_line: PASS, failed as expected: problem: unparsed line .../ports.tsv:3401: 'ray ray_data[0] input'
   case optimistic_port: PASS, failed as expected: optimistic: l1 l1_req_ready setup flat 1158.38 Liberty 1162.10 gap +3.72
   case bad_margins: PASS, failed as expected: liberty_margin: unparsed line in .../bad_margins.tsv: 'box\tbox*\tten\t0\t0\t0'
   slice power: FAIL, build/slice_power/stale.toml takes rtu_slice at 37.7 mW, its recorded sign-off gives 37.9244 mW
   equiv: rtu_slice exit 1 after 2422 s
   equiv-final-cases: the planted gate failed as expected

Release 1.0 from its commit
---------------------------

Release 1.0 stays buildable from ``65b3ab0``. In a fresh clone of that
commit, ``make route`` built both levels to GDS in 13 minutes (run
rebuild-1.0). The slice's ``final.def`` is byte for byte the one of
release 1.0.1, and ``signoff run --only slack`` on each level gave the
slacks that release 1.0 recorded:

.. code-block:: text

   figures: period_ns=1.1429 setup_slack_ns=0.045735 hold_slack_ns=0.008253   (rtu_slice)
   figures: period_ns=1.1429 setup_slack_ns=0.070541 hold_slack_ns=0.016223   (paterna_rtu)

Only the slack check was run on that build, not a whole sign-off.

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
     - +73.0 ps; flat +38.5 ps
   * - Hold at FF
     - met with 8 ps uncertainty
     - +8.3 ps
     - +18.9 ps; flat +8.1 ps
   * - Clock skew (plan)
     - 25 ps own, 35 ps flat
     - 15.2 / 13.9 ps (SS / FF)
     - own registers 18.6 / 23.3 ps, flat 31.4 / 29.3 ps, ``ring_clk``
       7.7 / 20.1 ps
   * - Static IR drop
     - 3% per rail, 1.0% slice and 2.0% top
     - 0.69%
     - 1.50% (VSS), 1.31% (VDD)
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
     - SLVT 0, RVT 93.4% with the slices, 92.8% alone
   * - Throughput
     - 1.99 visits per cycle
     - 1.99
     - 1.99
   * - Coverage, lines and branches
     - 90%
     - 100% / 100%
     - 100% / 100%
   * - Mutants, all / control logic
     - 85% / 70% (sign-off's limits)
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - DRC, LVS
     - no class beyond a stock block's
     - pass
     - pass
   * - Power, TT workload
     - 
     - 37.9 mW
     - 172.4 mW

Against release 1.0 the top gained 2.5 ps of setup and 2.7 ps of hold in
sign-off and lost 0.6 ps of flat clock skew at SS. Its power rose by 0.9
mW, nearly all of it the slices' corrected figure, 4 x 0.22 mW (run
record Slice power in the top's analysis).

What changed against release 1.0
--------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.0.1
     - Run record
   * - Views' constraints
     - copies of the flow's SDC that source the sign-off command's budget
       helper by its install path
     - one file for each level, mode and corner, every budget a number;
       each port group within 1 ps of the reports when timed from the
       views alone
     - Self-contained constraints in the hand-off views
   * - Top's Liberty view
     - optimistic by up to 9.5 ps (SS) and 6.7 ps (FF) against flat
       timing, on 973 and 1,626 budgeted port checks by more than 0.5 ps
     - never optimistic by more than 0.5 ps on a budgeted port; the
       slice's views carry 8 ps of setup on ``box_rsp_valid``
     - The top's Liberty view against flat timing
   * - Reports
     - top setup +76.8 ps against sign-off's +70.5 ps, drops 1.14% (top)
       and 0.25% (slice) against 1.49% and 0.69%
     - sign-off's figures within 0.1 ps and 0.01 points
     - The reports against sign-off
   * - Equivalence
     - the slice after global placement only
     - both final netlists proved equal to the RTL in ``make signoff``,
       and a planted gate change fails
     - Equivalence of the netlists with their RTL
   * - Slice power at the top
     - 37.7 mW typed into the configuration
     - 37.9244 mW from the slice's record, checked in CI
     - Slice power in the top's analysis
   * - ``hit_ready``
     - top mutant 16 survived
     - the interface's rule is a bench check; 29 of 30 at both levels
     - Mutant runs after the wrong-slice updates

What failed or went unchecked
-----------------------------

- Nothing failed.
- DRC ran on a sample of windows (45 of 221 and 429 of 2,145), as sign-off
  draws them.
- The SRAM views are typical only and the SRAM power is the
  specification's figure, so paths through the SRAMs, the power and the IR
  drop are estimates.
- The TT views are written in the same way as the SS and FF views, but
  neither ``make views-check`` nor ``make views-compare`` looks at them.
- ``make views-check`` passed the top at a largest difference of 1.00 ps,
  the tolerance itself. The timer's path report gives slacks above 1 ns to
  the picosecond only, and the top's ``l1`` outputs in the shift mode at
  FF (2,705 ps of slack) differ by that rounding.
- The slice's views carry the 8 ps margin on ``box_rsp_valid`` at every
  corner, although the missing path needed it at SS only, so they are
  pessimistic at TT and FF.
- The IR report reads each instance's power from sign-off's run folder of
  the same build, so ``make reports`` must follow ``make signoff``. It
  does not check that this folder comes from the same layout.
- The equivalence proofs cover the eight registers that sign-off's RTL
  check left to random cycles at every output and box pin, not as compare
  points of their own. The shift mode is not proved. After the release,
  the equivalence tool left the eight registers undecided as points of
  their own, and Yosys proved their cut next-state cones equal with its
  pessimistic x (run record Equivalence of the netlists with their RTL,
  section Own compare points for the eight registers).
- The planted gate of ``make equiv-final-cases`` took 2,422 s on 2
  threads to be found, of the case's budget of 3,600 s (13 and 21 minutes
  in earlier runs). Once, on 3 threads with a budget of 600 s, the top's
  proof of the outputs ended with no answer after 434 s, where it passes
  in 20 s on 12 threads in ``make signoff``, so its outcome depends on the
  threads and budget that it is given.
- The flat clock skew is 31.4 ps at SS against the plan's 35 ps, so
  3.6 ps are left. The top's own registers with its SRAMs span 24.9 ps at
  FF, against the plan's 25 ps for a level's own registers.
- ``ring_clk``'s skew rose from 4.5 ps in release 1.0 to 20.1 ps at FF on
  the re-laid top. One register makes it, the first stage of the ring
  node's synchronizer of the main reset (``u_ring.u_main_reset_sync.first``).
  The placer put it at x = 237.9 um beside its source in the main domain,
  while the ring node's other registers lie between 19 and 82 um (90% of
  them), and the tree builder gave it a leaf of its own (``BUFx12f`` at
  x = 230 um, fed over 145 um of clock wire). Its clock arrives 10.8 ps
  after every other ``ring_clk`` sink at FF, and without it the sinks span
  9.3 ps. Its input is asynchronous and the path to the second stage has
  the 10 ns period, so no check is near its limit, but the two stages of
  the synchronizer stand 157 um apart. Keeping them together needs a
  placement constraint and a new layout, and this release leaves it as it
  is. These figures come from an ad hoc timing session on the final
  netlists and SPEF of signoff-6 and from the top's DEF, not from a
  script of the repository.
- The landing check ran beside sign-off runs, not on a quiet machine.
