Sign-off of the functional repairs
==================================

Run signoff-7 is one ``make signoff THREADS=12 SIGNOFF_RECORD=--record``
in a fresh clone of commit ``0e563a1``, with ``build/`` a link to an empty
folder. It laid out both levels again from the repaired RTL of run record
Functional repairs at the ports, ran each level's whole sign-off and then
every own script. It took 242 minutes and ended with status 2, because
the equivalence tool's proof of the top's final netlist ended with no
answer (below). Every figure that ``--record`` wrote equals that of an
earlier run of the same content on a machine that was later replaced.

The slice has six more input pins (``leaf_release_valid`` and
``leaf_release_slot``), which the pin script placed with the leaf group.
No flow script, constraint budget or floorplan changed, and the layouts
came from the same stages and settings as run signoff-6.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rtu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=37.694 period_ns=1.1429 setup_slack_ns=0.049325 hold_slack_ns=0.008077 ...
   SIGNOFF PASS paterna_rtu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=171.34 period_ns=1.1429 setup_slack_ns=0.034261 hold_slack_ns=0.01926 ...

Among the slice's checks:

.. code-block:: text

   PASS  crossings    2 of 2 items passed, 185 s
   PASS  bench        15 of 15 items passed, 373 s
   PASS  coverage     3 of 3 items passed, 380 s
   PASS  slack        36 of 36 items passed, 392 s
   PASS  mutants      2 of 2 items passed, 1314 s
           note: survivor 20 (all): rtl/slice/node_fetch.sv:600: u_fetch.lru[28] inverted (Yosys's $dff, pin Q, bit 1 of 3)
   PASS  ir           2 of 2 items passed, 1307 s

and among the top's:

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 2577 s
   PASS  slack        39 of 39 items passed, 2893 s
   PASS  mutants      2 of 2 items passed, 749 s
   PASS  ir           2 of 2 items passed, 8885 s
   PASS  routing      6 of 6 items passed, 9833 s

The top's crossing check holds the ring node's new reset synchronizer to
its row: ``rst_n`` into ``u_ring.u_main_reset_hold``, and the ring node's
stretched view of the main reset into ``u_regs.u_ring_reset_sync``. A
first version of the repair, with a flag that the reset set and the ring
side cleared, failed this check on a trial layout (``stage 1 of 2
(u_ring.u_main_reset_flag.u_flag) must feed one flip-flop of its own
clock and nothing else``), and was replaced before this run.

The slice's draw of mutants changed with the RTL. Case ``sets`` of
``+test=misses`` catches two of its survivors, and the mutant check left
only the pseudo-LRU bit of set 28 at the slice and the pseudo-LRU bit of
set 37 in slice 2 at the top (19 of 20 in control logic there).

Own scripts
-----------

.. code-block:: text

   floorplan_check rtu_slice: PASS (0 failed)
   floorplan_check paterna_rtu: PASS (0 failed)
   scan shift rtu_slice: PASS, 11 chains, clk 11 (756 x5 non-inverting, 757 x6 inverting), ...
   scan shift paterna_rtu: PASS, 52 chains, clk 51 (...); ring_clk 1 (145 x1 inverting), ...
   FOURSTATE rtu_slice PASS: 12 control outputs known in all 1507 cycles from the first reset edge (112 ms)
   FOURSTATE paterna_rtu PASS: 16 control outputs known in all 2121 clk and 242 ring_clk cycles from reset (287 ms)
   bad case rtu_slice: failed on box_req_valid as expected
   bad case paterna_rtu: failed on box0_req_valid as expected
   flat timing func SS: PASS (setup WNS 35.2 ps, hold WNS 20.9 ps; ...)
   flat timing func FF: PASS (setup WNS 251.9 ps, hold WNS 8.8 ps; ...)
   flat timing shift SS: PASS (setup WNS 149.7 ps, hold WNS 20.9 ps; ...)
   flat timing shift FF: PASS (setup WNS 586.5 ps, hold WNS 8.8 ps; ...)
   clock skew rtu_slice SS: PASS (sink skew clk 22.9 ps, limit 25 ps; rtu_slice 12_final extracted)
   clock skew rtu_slice FF: PASS (sink skew clk 19.2 ps, limit 25 ps; rtu_slice 12_final extracted)
   clock skew paterna_rtu SS: PASS (sink skew clk 25.5 ps, ring_clk 5.4 ps, limit 35 ps; ...)
   clock skew paterna_rtu FF: PASS (sink skew clk 27.1 ps, ring_clk 8.2 ps, limit 35 ps; ...)
   equiv: rtu_slice exit 0 after 17 s
   equiv: paterna_rtu exit 2 after 1298 s
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1295 s
   build/rtu_slice/final.gds: 37404 logic cells (RVT 36431, LVT 973), RVT 97.4%, ...
   build/paterna_rtu/final.gds: 184266 logic cells (RVT 179081, LVT 5185), RVT 97.2%, ...

The top's worst setup path in sign-off runs from ``hit_valid`` (625 ps
outside) through its port buffer and two hold buffers to the enable of
the hit stage's clock gate, +34.3 ps. In run signoff-6 the top had
+73.0 ps. The repairs add no logic to that path, and why the new layout
lost 38.7 ps on it was not traced. The slice's own clock skew rose from
15.2 to 22.9 ps at SS, 2.1 ps under the plan's 25 ps, and the top's
``ring_clk`` skew fell from 20.1 to 8.2 ps at FF. Neither change was
traced.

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
     - +49.3 ps
     - +34.3 ps; flat +35.2 ps
   * - Hold at FF
     - met with 8 ps uncertainty
     - +8.1 ps
     - +19.3 ps; flat +8.8 ps
   * - Clock skew (plan)
     - 25 ps own, 35 ps flat
     - 22.9 / 19.2 ps (SS / FF)
     - flat 25.5 / 27.1 ps, ``ring_clk`` 5.4 / 8.2 ps
   * - Static IR drop
     - 3% per rail, 1.0% slice and 2.0% top
     - 0.69%
     - 1.49% (VSS), 1.31% (VDD)
   * - Utilization, placed
     - 52% slice, 54% top
     - 52.5%
     - 54.1% of the L
   * - Die area goal
     - 20,850 to 21,700 um2; 207,600 to 216,000 um2
     - 21,285 um2
     - 211,931 um2
   * - Vt
     - no SLVT, RVT at least 30%
     - SLVT 0, RVT 97.4%
     - SLVT 0, RVT 97.2% with the slices
   * - Throughput
     - 1.99 visits per cycle
     - 1.991
     - 1.991

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-6 (release 1.0.1)
     - signoff-7
   * - Slice setup and hold (SS, FF)
     - +45.7 ps, +8.3 ps
     - +49.3 ps, +8.1 ps
   * - Slice cells after synthesis
     - 28,184
     - 28,693
   * - Slice power on the workload
     - 37.92 mW
     - 37.69 mW
   * - Top setup and hold (SS, FF)
     - +73.0 ps, +18.9 ps
     - +34.3 ps, +19.3 ps
   * - Top IR drop (VSS)
     - 1.50%
     - 1.49%
   * - Top power with its slices
     - 172.4 mW
     - 171.3 mW
   * - Flat clock skew (SS, FF)
     - 31.4 ps, 29.3 ps
     - 25.5 ps, 27.1 ps

Equivalence of the top
----------------------

The top's final netlist was not proved equal to its RTL: the proof ended
with no answer after 1,298 s in the run and after 1,337 s when run alone
on the same build (``make equiv-final-paterna_rtu THREADS=12``). The row
is in ``signoff/pending``. Sign-off's own equivalence and RTL checks of
the top passed. Why the search finds no relation on this netlist was not
traced.

Hand-off views and reports
--------------------------

In a copy of this build, ``make views reports views-compare views-check
views-compare-slice VIEWS_RUN=signoff-7`` ran at commit ``87b87fe``:

.. code-block:: text

   views compare paterna_rtu SS: FAIL (1209 budgeted port checks optimistic by more than 0.5 ps, up to +5.77)
   (margins written again by make views-margins, commit 87b87fe)
   views compare paterna_rtu SS: PASS (6682 setup and hold checks of budgeted ports, Liberty slack at most -0.50 ps over flat)
   views compare paterna_rtu FF: PASS (6682 setup and hold checks of budgeted ports, Liberty slack at most -0.54 ps over flat)
   views compare rtu_slice SS: FAIL (1 budgeted port checks optimistic by more than 0.5 ps, up to +1.70)
   views-check rtu_slice: PASS (largest difference 0.10 ps, tolerance 1 ps, 0 problems)
   views-check paterna_rtu: PASS (largest difference 1.00 ps, tolerance 1 ps, 0 problems)
   timing rtu_slice: PASS (sign-off setup 49.3 ps, hold 8.1 ps; here worst setup 49.3 ps, worst hold 8.1 ps)
   ir rtu_slice: PASS (worst rail 0.69% against 1%, sign-off 0.69%, static, workload power)
   vt rtu_slice: PASS (SLVT 0; RVT 97.4% of logic cells, at least 30%)

The slice's view is 1.7 ps optimistic on ``box_rsp_valid`` setup at SS
against the slice's own timing: its margin of 8 ps (run sliceview-1) is
short on this layout. Writing it again would change the views that the
top's synthesis and layout read, so the top would have to be laid out
again; that was not done. Flat timing, which does not use the views,
passes. The top's timing, IR and Vt reports had not ended when this
record was written. The bad cases of the views checks were not run.

What was not run
----------------

``signoff run --release`` was not run. The
invalidate latency with the last completion in slice 1 or 3 (the fourth
edge) comes from the RTL's register stages; the bench measured only
completions of slices 0 and 2 before an invalidate (the third edge).
