Self-contained constraints in the hand-off views
================================================

Cause
-----

Up to release 1.0, ``make views`` copied ``constraints/LEVEL.MODE.sdc``
into ``build/views``. Each copy sources the sign-off command's budget
helper by its install path and asks it for the register nearest the mean
clock arrival, so the views' constraints could be read only on the build
machine.

Fix
---

The views now carry one constraints file per level, mode and corner
(``LEVEL_CORNER.MODE.sdc``, SS, TT and FF), written by
``flow/views_sdc.tcl`` and ``scripts/views_sdc.py``. The script sources the
flow's own timing session (``flow/level_timing.tcl``) on the final
database and that corner's SPEF, so the project's constraints and the
session's settings are evaluated as the flow's report sees them. The timer
then writes the constraints out, and the script replaces each reference
pin by numbers of that corner:

- an input delay gets the reference register's late clock arrival added
  for ``-max`` and the early one for ``-min``
- an output delay gets the early arrival taken off for ``-max`` and the
  late one for ``-min``, and also the clock path credit (CRPR) that the
  timer gives the port's worst path, because the launching register and
  the reference register share part of the tree

For example, at the slice's SS corner the reference register is
``u_rays.g_ray[21].closest[24]$_DFF_P_/CLK`` at 279.46 ps early and
330.07 ps late. The box input budget of 575 ps is written as 905.07 ps and
its minimum of 0 as 279.46 ps. On ``box_req_valid`` the 555 ps budget
becomes 242.41 ps, which is 555 less 279.46 and a credit of 33.13 ps.
Clocks, uncertainty, derates, case analysis, port drive and load and the
exceptions (reset bounds, ring crossings, the scan setup paths of the
top's functional mode) are written as the timer holds them, and each
exception carries the comment that the project's constraints give for it.
The header names the level, mode, corner, layout stage, commit and run.
The five SRAM Liberty files that the flow reads are copied into the views
and listed.

Outputs written from the arrival alone, without the credit, came out 8.7
to 33.1 ps pessimistic against the flow's report on the slice at SS, which
is exactly the credit (a trial on this build before the first commit of
the generator). We then kept ``-reference_pin`` on the outputs (commit
``5bacd82``). That reproduced the flow's report, but the open timer
(``sta``, from OpenSTA 3.1.0) reads an output reference pin with its late
arrival and gives no credit, and its output groups on the slice at SS came
out 17.5 to 42.1 ps more optimistic than the flow's report. So the outputs
are now written as numbers with the credit in them.

Views check
-----------

``make views-check`` times each level from ``build/views`` alone (netlist,
SPEF, the slice's Liberty for the top, the SRAM copies and the view's
constraints) plus the kit's standard-cell Liberty, in both modes at SS and
FF (``flow/views_check.tcl``). ``scripts/views_check.py`` compares the worst
slack of each port group (``flow/port_groups.tcl``), in and out, setup and
hold, with the flow's raw reports from ``make reports``. It fails on a
group more than 1 ps apart, a group missing or timed on one side only, a
constraint line that is not a plain SDC command, a log warning that is not
listed in the make include, or a session that did not finish.

Run views-sdc-1, at commit ``33656b1`` with a clean tree, rebuilt the views
and reports with ``make -j2 views reports VIEWS_RUN=views-sdc-1
VIEWS_THREADS=1`` (34 s, databases and GDS given as old with ``-o`` as
described in the notes on the tools) and then ran ``make views-check``
(14 s) and ``make views-check-cases`` (4 s).

.. list-table::
   :header-rows: 1

   * - 
     - Release 1.0 views
     - Run views-sdc-1
   * - Constraint files
     - 4, copies of the project's by level and mode
     - 12, by level, mode and corner
   * - Files that they read
     - ``/opt/signoff/sdc.tcl``
     - none
   * - Reference pins
     - chosen by the helper in the reader's session
     - none, arrivals and credits written as numbers
   * - SRAM Liberty in the views
     - none
     - 5 copies, listed
   * - Port groups against the flow's report
     - not checked
     - 112 (slice) and 98 (top) compared, largest difference 0.00 and
       0.01 ps

.. code-block:: text

   func   SS     box      in   max       61.21     61.21   +0.00
   func   SS     box      out  max      140.30    140.30   +0.00
   func   SS     leaf     out  max       98.99     99.00   +0.01
   views-check rtu_slice: PASS (largest difference 0.00 ps, tolerance 1 ps, 0 problems)
   views-check paterna_rtu: PASS (largest difference 0.01 ps, tolerance 1 ps, 0 problems)

The first two lines are the slice's and the third the top's. The reset
inputs' hold and, in the shift mode, their setup are untimed on both
sides, because the constraints hold them false or constant, and the check
shows them as such.

Bad cases
---------

``make views-check-cases`` runs the slice's check at func SS on two
planted copies. Both failed as they should:

.. code-block:: text

   FAIL group box in max func SS is 61.21 in the flow's report and unconstrained from the views
   views-check-cases: no_box_budget failed as expected
   FAIL unparsed line rtu_slice_SS.func.sdc:1: source /opt/signoff/sdc.tcl
   views-check-cases: sourced failed as expected

The first copy has the 143 ``-max`` input delays of the box inputs
removed, and the second sources the helper again. Neither case runs in CI,
which has no routed layout.

What is left
------------

- The credit is taken from each output's worst path. Another path to the
  same port with a larger credit gets less slack from the views than from
  the flow. No group showed it, but a single port could.
- The TT files are written by the same session but not checked, because
  the flow reports only SS and FF.
- The open timer was run on the slice only, by hand, with
  ``flow/views_check.tcl`` on the files of run views-sdc-1. Every group
  came within 1 ps of the flow's report but four. The leaf and stack
  inputs' setup at SS came out 4.8 and 9.0 ps more optimistic in both
  modes. On the stack input's worst path the whole difference lies in one
  ``AO32x1`` arc, which the open timer computes 9 ps faster, so it is a
  difference of the timers, not of the constraints. The leaf input's path
  was not traced.
- The files hold the flow's session as it is. The slice's box inputs
  carry the 250 ps setup slew of the flow's settings, where sign-off keeps
  the port driver, and settings that SDC cannot express, such as the delay
  calculator or the CRPR mode, do not travel with the views.

One extraction and one timer (run integ-2)
------------------------------------------

Run reports-agree moved the reports to OpenROAD, on an extraction with
sign-off's settings, because the router's timer and extractor did not give
sign-off's figures. The views check then compared views built on the
router's SPEF with reports built on the other, so the views now hand off
that extraction as their SPEF (the same file at every corner, as sign-off
uses it), and the views' constraints are written and checked in the same
OpenROAD sessions as the reports. Three things had to change on the way:

- OpenROAD leaves ``with_output_to_variable`` empty for the timer's own
  reports, so the arrival of the reference register was missing and the
  generator stopped (``views_sdc: no rising clock arrival at reference
  pin``). The same capture had let the parasitic annotation check of the
  reports pass without reading anything. The scripts now take the timer's
  report stream, and stop where the annotation report is missing.
- OpenROAD times an output budget from the reference register's late
  arrival for the maximum and its early arrival for the minimum, and gives
  no clock path credit there, where the router took the early arrival and a
  credit. With the router's rule every output group came out 51 ps (SS)
  and 24 ps (FF) pessimistic. The generator now takes, for each output, the
  arrival that the timer used on the port's worst path.
- OpenROAD links a netlist only with a technology, so the views check reads
  the kit's LEF and the slices' LEF of the views.

.. code-block:: text

   func   SS     l1       out  max      186.70    186.60   -0.10
   shift  FF     scan     out  max     2453.00   2454.00   +1.00
   views-check rtu_slice: PASS (largest difference 0.10 ps, tolerance 1 ps, 0 problems)
   views-check paterna_rtu: PASS (largest difference 1.00 ps, tolerance 1 ps, 0 problems)

The timer's path report gives four significant figures, so slacks above
1 ns compare to the picosecond and the reference arrivals of the output
budgets are rounded to 0.1 ps. Both bad cases failed again as they should.
The run used the release 1.0 layouts in a copy of that build, with
``make -j3 views reports views-check views-check-cases VIEWS_THREADS=1``.
