Slice power in the top's analysis
=================================

The top's power and static IR runs take each hardened slice at a fixed
power from ``signoff/paterna_rtu.toml``, because the slice is a macro
there. Up to release 1.0 that figure was typed in by hand from run
signoff-2 (37.7 mW), while the slice's own sign-off of run signoff-4, the
one recorded in ``runs/signoff.csv``, gives 37.9244 mW.

``scripts/slice_power.py`` now writes the figure from the record into the
configuration (``update``), and ``make slice-power`` fails where the two
differ (``check``). ``make signoff`` runs the update between the slice's
sign-off and the top's, so a recorded slice figure reaches the top's run
in the same build. The check and its bad cases (``make slice-power-cases``:
the stale value, the line left out, a record without the slice's power)
run in ``make checks``, which CI runs.

The check on the configuration of release 1.0:

.. code-block:: text

   slice power: FAIL, signoff/paterna_rtu.toml takes rtu_slice at 37.7 mW, its recorded sign-off gives 37.9244 mW

The top's power and IR checks were run again on the layouts of release
1.0 with the new figure (``signoff run signoff/paterna_rtu.toml --only
power,ir -j 2``, 26 minutes):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (37.7 mW a slice)
     - Run top-power-1 (37.9244 mW a slice)
   * - Power of the top, workload, TT
     - 171.5 mW
     - 172.3 mW
   * - Static drop, VSS
     - 1.49%
     - 1.50% at ``slice[3].u_slice``
   * - Static drop, VDD
     - 1.31%
     - 1.31% at ``u_pages.lane[3].u_bank.u_macro``

Both stay within the top's 2.0% share. The IR report of ``make reports``
reads the same line of the configuration, so it follows the figure too.
