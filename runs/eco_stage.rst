ECO stage after detailed routing
================================

The top's repair on extracted wires used to run inside the detailed-route
stage, so the route and the repair shared one log, one database and one
set of figures. It is now a stage of its own, ``11_eco``, between
``10_droute`` and the final stage, which becomes ``12_final``. Detailed
route only routes and checks antennas.

The stage reads ``10_droute.odb``, extracts and reports slack. A level
whose settings set ``routed_repair`` is then repaired in rounds. Each
round repairs only what is still missed: slews and loads with the held
``scan_en`` freed, setup at SS with the level's setup margin, and hold at
FF with its hold margin and the ``HB`` delay cells. The new and resized
cells are placed while every other cell is LOCKED, and the stage stops if
an unchanged cell moved anyway. Each net whose pins changed or moved loses its
wires, and the incremental global route and the detailed router route
those nets again. The stage then extracts, and another round follows
while a margin or limit is missed, at most three in all. The stage writes
``11_eco.odb`` and ``.def``, a record in ``11_eco.rpt`` (each added cell
with master and location, each resized cell with both masters, and the
figures before and after), and the list of rerouted nets in
``11_eco_nets.txt``. Its log ends with a one-line summary. The slice's
settings ask for no repair, so its stage reports, runs the router's check
and writes its database unchanged.

Run eco-1
---------

Run eco-1 built both levels from the floorplan with ``make route`` at 4
threads, at commit ``e8e1725`` with the ECO stage of ``e80dd52``. It took 7 minutes 10 seconds for both
levels, GDS merges and pictures included. After a later change to the
stage's handling of a failed route, both levels ran the stage again and
wrote byte-identical databases. The slice's netlist and
parasitics came out identical to those of the earlier build, so its views
and the top's synthesis stayed as they were. The top's summary line
reads:

::

   eco: 2 rounds, 1672 added, 378 resized, 0 removed, 3844 nets routed again, 0 router violations;
       setup SS WNS 23.4 -> 23.1 ps, hold FF WNS -6.7 -> 9.4 ps, slew violations 39 -> 0,
       capacitance violations 0 -> 0

.. list-table::
   :header-rows: 1

   * - Figure
     - top before
     - top after
     - slice before and after
   * - Setup WNS at SS (ps)
     - +23.4
     - +23.1
     - +48.9
   * - Setup TNS at SS (ps)
     - 0
     - 0
     - 0
   * - Hold WNS at FF (ps)
     - -6.7
     - +9.4
     - +9.0
   * - Slew violations
     - 39
     - 0
     - 0
   * - Capacitance violations
     - 0
     - 0
     - 0
   * - Cells added
     -
     - 1,672
     - 0
   * - Cells resized
     -
     - 378
     - 0
   * - Nets routed again
     -
     - 3,844
     - 0
   * - Router violations
     - 0
     - 0
     - 0

The first round added 1,666 hold buffers, all but one of them ``HB``
delay cells, and 5 buffers for slews. Most of the resized cells are input
port buffers (305) and hold buffers of the earlier stages (62) that became
``HB`` delay cells. That round left one slew miss on the scan enable
(``u_regs.visit_q[1]$_SDFF_PP0_/SE``, 337.4 ps against 320 ps), because
the new wires read slower than the repair had estimated them. The second
round added one buffer and resized one cell, and routed 3 nets. The
router's first pass after round 1 had 87 violations, and it ended with 0.
The final stage's check of the filled layout reports 0 router violations
at both levels, and the antenna check finds none.

We compared the DEF before and after the ECO to see which wires moved. Of
the 31,871 nets that the ECO left alone, 31 had some of their wiring moved
by the router to make way for the new wires, none of them a clock net.
The router moves neighbours on its own, so the stage cannot prevent this.

The top's final timing and the flat timing of the top across its slices
match those of run signoff-2:

.. list-table::
   :header-rows: 1

   * - Check
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - Final stage, SS
     - +23.1
     - +31.1
   * - Final stage, FF
     - +243.6
     - +9.4
   * - Flat, functional mode, SS
     - +23.1
     - +29.0
   * - Flat, functional mode, FF
     - +240.5
     - +9.0
   * - Flat, shift mode, SS and FF
     - +243.1 and +624.2
     - +29.0 and +9.0

The sign-off command's ``slack`` and ``electrical`` checks of the top
(``--only slack,electrical``) both pass, with +15.3 ps of setup and +10.6
ps of hold over both modes and all corners, against +14.4 ps and +10.6 ps
in run signoff-2. Every slew and capacitance item passes, the scan
enable's tree included. That run took 23 minutes beside other work on the
machine. The own clock skew check of the top still fails at SS with 45.7
ps of ``clk`` skew against 35 ps, as in run signoff-2 and as the pending
list says, and passes at FF with 24.6 ps. The ECO touches no clock net.
The scan shift simulation of the top's new netlist passes all 52 chains.

With the repair inside detailed routing, the same global route gave +23.1
ps of setup at SS and +9.4 ps of hold at FF, with 1,669 buffers and hold
cells added. That stage took 38 seconds at 4 threads. Now the top's
detailed route takes 28 seconds and the ECO stage 26, because the stage
reads the database and extracts once more. The slice's ECO stage takes 7
seconds.

Not checked
-----------

- No whole sign-off run was made on these layouts, so routing, DRC, LVS,
  antenna, power and IR were not judged by the sign-off command.
