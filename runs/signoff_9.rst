Sign-off of the top over the slice's corrected views
====================================================

Run signoff-9 is one ``make signoff THREADS=12 SIGNOFF_RECORD=--record``
in a fresh clone of commit ``83f8820``, with ``build/`` a link to an empty
folder. Since run signoff-8 only the margins of the slice's Liberty views
changed (and the interface document): run sliceview-3 (``make
views-margins-slice`` on the signoff-8 slice layout, at commit
``4866ca8``) found that view without margins 9.70 ps optimistic on
``box_rsp_valid`` setup at SS against the slice's own timing, where the
8 ps margin left ``views-compare-slice`` failing by 1.7 ps, and wrote a
margin of 10.5 ps. The top is synthesized and laid out over that view, so
the top had to be laid out again. The run took 97 minutes and ended with
status 0: both levels gave SIGNOFF PASS and every own script passed.

The slice's final DEF and netlist are byte for byte those of runs
signoff-7 and signoff-8 (its GDS differs only in its time stamps), and the
slice's recorded figures are unchanged. The top's synthesized netlist is
the same file as in signoff-8; its layout differs from global placement
on, as in the trial run sliceview-2, and gave the same slacks as that
trial.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rtu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS paterna_rtu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=4825.3 ... power_mw=171.39 period_ns=1.1429 setup_slack_ns=0.052644 hold_slack_ns=0.018881 ...

The top's mutant check left the same survivors as in runs signoff-7 and
signoff-8 (number 6, ``slice[2].u_slice.u_fetch.lru[37]`` inverted, among
all mutants, and number 105, ``u_box.advance`` stuck at 1 in slice 2,
among the control mutants). The RTL check left three compare points of
the top to random cycles (``u_pages.lane[0].addr_q[10]``,
``lane[1]`` and ``lane[3]``; signoff-8 also left ``lane[2]``) and the
same three of the slice (``u_stack.pop_child[0..2]``).

Own scripts
-----------

.. code-block:: text

   floorplan_check rtu_slice: PASS (0 failed)
   floorplan_check paterna_rtu: PASS (0 failed)
   scan shift rtu_slice: PASS, 11 chains, clk 11 (756 x5 non-inverting, 757 x6 inverting), ...
   scan shift paterna_rtu: PASS, 52 chains, clk 51 (...); ring_clk 1 (145 x1 inverting), ...
   FOURSTATE rtu_slice PASS: 12 control outputs known in all 1507 cycles from the first reset edge (81 ms)
   FOURSTATE paterna_rtu PASS: 16 control outputs known in all 2121 clk and 242 ring_clk cycles from reset (189 ms)
   bad case rtu_slice: failed on box_req_valid as expected
   bad case paterna_rtu: failed on box0_req_valid as expected
   flat timing func SS: PASS (setup WNS 40.7 ps, hold WNS 20.9 ps; ...)
   flat timing func FF: PASS (setup WNS 253.1 ps, hold WNS 8.8 ps; ...)
   flat timing shift SS: PASS (setup WNS 182.2 ps, hold WNS 20.9 ps; ...)
   flat timing shift FF: PASS (setup WNS 599.1 ps, hold WNS 8.8 ps; ...)
   clock skew rtu_slice SS: PASS (sink skew clk 22.9 ps, limit 25 ps; rtu_slice 12_final extracted)
   clock skew rtu_slice FF: PASS (sink skew clk 19.2 ps, limit 25 ps; rtu_slice 12_final extracted)
   clock skew paterna_rtu SS: PASS (sink skew clk 30.1 ps, ring_clk 3.8 ps, limit 35 ps; ...)
   clock skew paterna_rtu FF: PASS (sink skew clk 28.6 ps, ring_clk 5.8 ps, limit 35 ps; ...)
   equiv: hints: data only. With them: ladder: it served
   equiv: rtu_slice exit 0 after 6 s
   equiv: hints: data only. With them: ladder: it served
   equiv: paterna_rtu exit 0 after 5 s

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure of the top
     - signoff-8 (``b67cd0e``)
     - signoff-9 (``83f8820``)
   * - Setup slack, sign-off (SS)
     - +34.3 ps
     - +52.6 ps
   * - Hold slack, sign-off (FF)
     - +19.3 ps
     - +18.9 ps
   * - Flat setup (SS) and hold (FF)
     - +35.2 and +8.8 ps
     - +40.7 and +8.8 ps
   * - Flat clock skew, SS and FF
     - 25.5 and 27.1 ps
     - 30.1 and 28.6 ps
   * - Mean ``clk`` arrival at the top's registers (SS, sign-off)
     - 469.9 ps
     - 426.5 ps
   * - Placed cells of the top, taps included
     - 45,445
     - 44,770 (hold buffers 6,394 to 5,443)
   * - Cell area (sign-off)
     - 4,893.5 um2
     - 4,825.3 um2
   * - RVT share of the top's own logic cells
     - 96.3%
     - 90.8% (3,139 LVT cells)
   * - Power on the workload (TT)
     - 171.34 mW
     - 171.39 mW
   * - Worst static drop
     - 1.49% (VSS)
     - 1.49% (VSS)

The worst setup path of the top is now ``leaf_ready`` to the enable of
the leaf stage's spare clock gate (+52.6 ps), and the next is ``hit_valid``
to the hit stage's clock gate (+58.1 ps), which was the worst in
signoff-8. Why the new layout has a shorter clock tree and more LVT cells
was not traced. The flat clock skew moved closer to its 35 ps limit.

Hand-off views
--------------

In a copy of this build, at commit ``83f8820``, ``make views
VIEWS_RUN=views-4`` wrote the hand-off, and ``make views-compare
views-compare-slice reports views-check`` ran on it. The slice's view now
passes; the top's view, with the margins written for the signoff-7
layout, failed:

.. code-block:: text

   views compare rtu_slice SS: PASS (3068 setup and hold checks of budgeted ports, Liberty slack at most +0.01 ps over flat)
   views compare rtu_slice FF: PASS (3068 setup and hold checks of budgeted ports, Liberty slack at most +0.04 ps over flat)
   optimistic: scan scan_in[19] hold flat -95.31 Liberty -91.33 gap +3.98
   views compare paterna_rtu SS: FAIL (47 budgeted port checks optimistic by more than 0.5 ps, up to +3.98)
   optimistic: box box0_req_data[256] latest output flat 674.15 Liberty 676.35 gap +2.20

``make views-margins`` wrote the top's margins again from this layout
(commit ``6c159ce``; largest gaps of the view without margins: scan hold
+11.48 ps, box output late +7.45 ps, box setup +3.22 ps, ray hold
+3.12 ps). In the same copy, moved to that commit, ``make views
views-compare views-compare-slice views-check`` then gave:

.. code-block:: text

   views: 37 files of 2 levels, run views-4, commit 6c159ce (clean)
   views compare rtu_slice SS: PASS (3068 setup and hold checks of budgeted ports, Liberty slack at most +0.01 ps over flat)
   views compare rtu_slice FF: PASS (3068 setup and hold checks of budgeted ports, Liberty slack at most +0.04 ps over flat)
   views compare paterna_rtu SS: PASS (6682 setup and hold checks of budgeted ports, Liberty slack at most -0.18 ps over flat)
   views compare paterna_rtu FF: PASS (6682 setup and hold checks of budgeted ports, Liberty slack at most -0.01 ps over flat)
   views-check rtu_slice: PASS (largest difference 0.10 ps, tolerance 1 ps, 0 problems)
   views-check paterna_rtu: PASS (largest difference 1.00 ps, tolerance 1 ps, 0 problems)

The reports, from this run's sign-off folder:

.. code-block:: text

   timing rtu_slice: PASS (sign-off setup 49.3 ps, hold 8.1 ps; here worst setup 49.3 ps, worst hold 8.1 ps)
   ir rtu_slice: PASS (worst rail 0.69% against 1%, sign-off 0.69%, static, workload power)
   vt rtu_slice: PASS (SLVT 0; RVT 97.4% of logic cells, at least 30%)
   timing paterna_rtu: PASS (sign-off setup 52.6 ps, hold 18.9 ps; here worst setup 52.6 ps, worst hold 18.9 ps)
   ir paterna_rtu: PASS (worst rail 1.49% against 2%, sign-off 1.49%, static, workload power)
   vt paterna_rtu: PASS (SLVT 0; RVT 96.2%, 90.8% of logic cells, at least 30%)

In the views' SDC at SS the top's reference register sees ``clk`` 394.6 ps
(early) to 458.3 ps (late) after the pin.

The views' bad cases (``make views-compare-cases views-check-cases``) each
failed as they must:

.. code-block:: text

   case missing_group: PASS, failed as expected: problem: port group ray is missing from the Liberty run
   case unparsed_line: PASS, failed as expected: problem: unparsed line ...
   case optimistic_port: PASS, failed as expected: optimistic: l1 l1_req_ready setup flat 1145.12 Liberty 1148.96 gap +3.84
   case bad_margins: PASS, failed as expected: liberty_margin: unparsed line in ...
   views-check-cases: no_box_budget failed as expected
   views-check-cases: sourced failed as expected

The pending row ``views-compare-slice`` is removed, and ``signoff/pending``
is empty.

The release bars
----------------

On this run's build, with the clone moved to commit ``c159563`` (which
adds the records above, the top view's margins, which only the hand-off
views read, and the empty pending list, and changes no RTL, constraint,
layout script or setting since ``83f8820``),
``signoff run signoff/LEVEL.toml --release -D build=build -j 12``, each
into a folder of its own, gave:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=37.694 period_ns=1.1429 setup_slack_ns=0.049325 hold_slack_ns=0.008077 ...
   SIGNOFF PASS rtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   (10 minutes 39 seconds)

   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=171.39 period_ns=1.1429 setup_slack_ns=0.052644 hold_slack_ns=0.018881 ...
   SIGNOFF PASS paterna_rtu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   (74 minutes 51 seconds)

Their record checks held every figure to ``runs/signoff.csv``. DRC ran on
the same sample of windows as in ``make signoff`` (45 of 221 and 429 of
2,145). No release number is given to this commit.

CI's landing check (``.ci/run`` with no ``HOME``) passed on a clean clone
of commit ``c159563`` in 11 minutes 43 seconds.
