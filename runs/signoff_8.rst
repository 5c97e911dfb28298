Sign-off with the top's equivalence proof
=========================================

Run signoff-8 is one ``make signoff THREADS=12 SIGNOFF_RECORD=--record``
in a fresh clone of commit ``b67cd0e``, with ``build/`` a link to an empty
folder, on a faster machine than run signoff-7. Since signoff-7 only the
equivalence script and the pending list changed (run record Equivalence of
the netlists with their RTL, section The top's stages as hints), so the
run had to give the same layouts. It took 103 minutes and ended with
status 0: both levels gave SIGNOFF PASS and every own script passed.

The final netlists and DEF files of both levels are byte for byte those
of a run of commit ``5585484`` on the same machine, and every figure that
``--record`` wrote equals that of run signoff-7 (``runs/signoff.csv`` is
unchanged). The figures of the run record Sign-off of the functional
repairs therefore hold for this run too.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rtu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS paterna_rtu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=171.34 period_ns=1.1429 setup_slack_ns=0.034261 hold_slack_ns=0.01926 ...

The top's mutant check left the same survivors as in run signoff-7
(``slice[2].u_slice.u_fetch.lru[37]`` among all mutants, and number 105,
``u_box.advance`` stuck at 1 in slice 2, among the control mutants).

Own scripts
-----------

.. code-block:: text

   floorplan_check rtu_slice: PASS (0 failed)
   floorplan_check paterna_rtu: PASS (0 failed)
   scan shift rtu_slice: PASS, 11 chains, clk 11 (756 x5 non-inverting, 757 x6 inverting), ...
   scan shift paterna_rtu: PASS, 52 chains, clk 51 (...); ring_clk 1 (145 x1 inverting), ...
   FOURSTATE rtu_slice PASS: 12 control outputs known in all 1507 cycles from the first reset edge (94 ms)
   FOURSTATE paterna_rtu PASS: 16 control outputs known in all 2121 clk and 242 ring_clk cycles from reset (249 ms)
   bad case rtu_slice: failed on box_req_valid as expected
   bad case paterna_rtu: failed on box0_req_valid as expected
   flat timing func SS: PASS (setup WNS 35.2 ps, hold WNS 20.9 ps; ...)
   flat timing func FF: PASS (setup WNS 251.9 ps, hold WNS 8.8 ps; ...)
   flat timing shift SS: PASS (setup WNS 149.7 ps, hold WNS 20.9 ps; ...)
   flat timing shift FF: PASS (setup WNS 586.5 ps, hold WNS 8.8 ps; ...)
   clock skew rtu_slice SS: PASS (sink skew clk 22.9 ps, limit 25 ps; rtu_slice 12_final extracted)
   clock skew paterna_rtu SS: PASS (sink skew clk 25.5 ps, ring_clk 5.4 ps, limit 35 ps; ...)
   clock skew paterna_rtu FF: PASS (sink skew clk 27.1 ps, ring_clk 8.2 ps, limit 35 ps; ...)
   equiv: hints: data only. With them: ladder: it served
   equiv: rtu_slice exit 0 after 8 s
   equiv: hints: data only. With them: ladder: it served
   equiv: paterna_rtu exit 0 after 6 s

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-7 (``0e563a1``)
     - signoff-8 (``b67cd0e``)
   * - Proof of the top's final netlist
     - no answer after 1,298 s
     - equivalent after 6 s
   * - Proof of the slice's final netlist
     - equivalent after 17 s
     - equivalent after 8 s
   * - ``make signoff`` status and time
     - 2, 242 minutes
     - 0, 103 minutes
   * - Recorded figures of both levels
     - ``runs/signoff.csv``
     - the same

Hand-off views
--------------

In a copy of this build, at the same commit, ``make views
VIEWS_RUN=views-3`` wrote the hand-off, and ``make views-compare
views-compare-slice`` compared the Liberty views with flat timing:

.. code-block:: text

   views: 37 files of 2 levels, run views-3, commit b67cd0e (clean)
   views compare paterna_rtu SS: PASS (6682 setup and hold checks of budgeted ports, Liberty slack at most -0.50 ps over flat)
   views compare paterna_rtu FF: PASS (6682 setup and hold checks of budgeted ports, Liberty slack at most -0.54 ps over flat)
   views compare rtu_slice SS: FAIL (1 budgeted port checks optimistic by more than 0.5 ps, up to +1.70)

With ``SIGNOFF_RUNS`` naming this run's sign-off folder, ``make reports
views-check`` wrote the timing, IR and Vt reports of both levels and timed each level
from the views alone:

.. code-block:: text

   timing rtu_slice: PASS (sign-off setup 49.3 ps, hold 8.1 ps; here worst setup 49.3 ps, worst hold 8.1 ps)
   ir rtu_slice: PASS (worst rail 0.69% against 1%, sign-off 0.69%, static, workload power)
   vt rtu_slice: PASS (SLVT 0; RVT 97.4% of logic cells, at least 30%)
   timing paterna_rtu: PASS (sign-off setup 34.3 ps, hold 19.3 ps; here worst setup 34.3 ps, worst hold 19.3 ps)
   ir paterna_rtu: PASS (worst rail 1.49% against 2%, sign-off 1.49%, static, workload power)
   vt paterna_rtu: PASS (SLVT 0; RVT 97.2%, 96.3% of logic cells, at least 30%)
   views-check rtu_slice: PASS (largest difference 0.10 ps, tolerance 1 ps, 0 problems)
   views-check paterna_rtu: PASS (largest difference 1.00 ps, tolerance 1 ps, 0 problems)

In the views' SDC at SS the top's reference register sees ``clk`` 434.2 ps
(early) to 505.6 ps (late) after the pin.

The slice's view is 1.7 ps optimistic on ``box_rsp_valid`` setup at SS,
as in run signoff-7, and passes at FF. Its margin has not been written
again, because the top is synthesized and laid out over that view. The
miss is listed in ``signoff/pending``.

Trial with the slice's margin written again
-------------------------------------------

In a copy of this build (run sliceview-2, not committed), ``make
views-margins-slice`` gave ``box_rsp_valid`` a setup margin of 10.5 ps
(gap +9.70 ps), and ``make route-paterna_rtu`` laid the top out again over
the slice's views with that margin. The top's synthesized netlist was the
same file, and the layout differed from global placement on.
``signoff run --only slack,electrical`` on it gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 987 s
   PASS  slack        39 of 39 items passed, 987 s
   figures: period_ns=1.1429 setup_slack_ns=0.052644 hold_slack_ns=0.018881

No whole sign-off, views or own script ran on that layout, so the margin
stays at 8 ps in the repository.

The views' bad cases (``make views-compare-cases views-check-cases``) each
failed as they must:

.. code-block:: text

   case missing_group: PASS, failed as expected: problem: port group ray is missing from the Liberty run
   case unparsed_line: PASS, failed as expected: problem: unparsed line ...
   case optimistic_port: PASS, failed as expected: optimistic: l1 l1_req_ready setup flat 1160.97 Liberty 1164.79 gap +3.82
   case bad_margins: PASS, failed as expected: liberty_margin: unparsed line in ...
   views-check-cases: no_box_budget failed as expected
   views-check-cases: sourced failed as expected

Not run: ``signoff run --release``.

CI's landing check (``.ci/run`` with no ``HOME``) passed on a clean clone
of commit ``2186e4a`` in 12 minutes 51 seconds.
