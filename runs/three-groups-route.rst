First route at three lane groups
================================

After the move to three lane groups (41,555 cells from synthesis), the same flow took the new netlist to a GDS, and
the sign-off command ran placement, electrical, slack, routing and clocks on it (``--only``).

.. code-block:: text

   PASS  placement, electrical, routing, clocks
   FAIL  slack   fail hold/func/FF: -0.002392 ns, u_sinr_buffer.write_data[36]$_DFF_P_/QN to
                 u_sinr_buffer.g_bank[1].g_macro[2].u_sram.u_macro/wd_in[36]; 1 of 17013 endpoints
                 (the same path in shift)
   figures: die_area_um2=31255 cell_area_um2=6926.8 setup_slack_ns=0.14453 hold_slack_ns=-0.002392

The SRAM clock pins had been hung on the leaf buffers after the tree, so the macros were clocked about 26 ps after
the write registers, and one write-data input missed hold at the fast corner. Hanging them one level above the
nearest leaf buffer removes that lateness: the next whole run met hold at +6.8 ps with no buffer added on the write
data. Setup kept its margin of about 145 ps, so the move to three groups cost no timing.

Stage figures of this flow (``make layout-figures``, the flow's own reports; final with SPEF per corner):

.. code-block:: text

   stage            setup ps  TNS  hold ps  overflow  DRC  cell area  instances
   placement          +102.4    0     -6.6         -    -    6,795.0     48,035
   clock tree         +109.7    0    +10.0         -    -    6,971.3     49,379
   global route       +132.9    0    +10.0         0    -    7,035.1     50,036
   detailed route          -    -        -         -    0    7,035.1     50,036
   final              +136.1    0     +8.3         -    -    7,035.1     50,036
