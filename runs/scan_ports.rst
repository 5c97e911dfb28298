Top scan port constraints after the chain count changed
=======================================================

Run place-2 (commit ``9ae1506``) moved the top to eight scan chains, with
chain 51 on ``ring_clk``. The functional constraints still put chain 45 on
``ring_clk``, so a ``clk`` chain was timed against the ring clock:

::

   Startpoint: slice[0].far_answer.data_q[32]$_DFF_P_
   Endpoint: scan_out[45] (output port clocked by ring_clk)
   -3274.4   slack (VIOLATED)
   Startpoint: scan_in[45] (input port clocked by ring_clk)
   Endpoint: slice[1].u_leaf_stage.out_data[41]$_DFF_P_/SI
   -3013.4   slack (VIOLATED)

Both modes' constraints now name chain 51 for the ring clock and chains 0 to
50 for ``clk``. Run place-3 (commit ``5838b4e``) then placed the top with
+10.7 ps of worst setup slack and no failing endpoint. Hold was not checked
at this stage.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
   * - place-2
     - -3,274.4
     - -6,287.8
   * - place-3
     - +10.7
     - 0
