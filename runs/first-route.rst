First route at two lane groups
==============================

The two-group netlist went from placement through the clock tree, routing and fill to a GDS, and the sign-off
command ran its layout and timing groups on it (``--only``, one run of the development flow). This was the first
figure for every timing check in both modes.

Figures
-------

.. code-block:: text

   PASS  placement, grid, macros, parasitics, corners, routing, exceptions, constrained, clocks, sdc
   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: sinr_valid
   FAIL  slack        fail hold/shift/SS: -0.031417 ns, rst_n to u_reset_sync.sync_first$_DFF_P_/D
                      (TT -0.026 ns, FF -0.024 ns; 1 of 14716 endpoints)
   figures: die_area_um2=28456 cell_area_um2=5626.6 setup_slack_ns=0.14372 hold_slack_ns=-0.031417

Global routing overflowed at first: the read-back select was placed at the foot of the macro channels, so the read
buses of bank 0 ran along the row over the macros on M6. Soft blockages over the channels made it worse (12
overflowed edges), because the repair steps moved the cells back in. Hard placement blockages over the channels,
placed after the taps and removed before fill, gave no overflow and raised setup at global route from +57 to +105 ps.
Abutting macros stood 0.02 um apart and left four M4 spacing markers between their obstructions; the floorplan now
keeps the wide-metal spacing there.

Causes and fixes
----------------

- ``sinr_valid`` had no input buffer, because the placer's port buffering passed it over. A hook now buffers every
  read input that lacks one.
- The shift mode times ``rst_n`` as a clocked input, since ``scan_mode`` routes it past the synchronizer, but the
  flow's constraints had no hold check on it, so nothing repaired the path into the synchronizer's first stage. The
  flow's constraints now give ``rst_n`` a minimum input delay, and the flow repairs that hold.
