Trial placement at two lane groups
==================================

The first layout took the two-group netlist (29,439 cells) through the floorplan, scan swap and stitch, global and
detailed placement, to see whether the floorplan and the 943 ps clock hold before the RTL froze.

Floorplan
---------

Cell area after the scan swap was 4,543.8 um2, of which 429 um2 came from swapping 5,886 flops to SDFH. With an
estimated 3,719 taps and end caps (108 um2) and the ten macros (7,022.4 um2), 46% utilization gives a core of
25,379 um2. At 2.5 to 1 with a 2.16 um margin the die came to 259.74 x 103.68 um and the core to 255.42 x 99.36 um
(368 rows). The macro row stood as five mirrored pairs with 14 um channels on the south edge of the core, and the
logic band ran from y = 45.24 um to the top. The floorplan check measured 46.03% utilization.

Result
------

.. code-block:: text

   setup at SS (flow constraints, estimated wires, ideal clock)   WNS +10.6 ps, TNS 0
   worst path                                                     slice accumulator into wb_pass
   hold at FF before repair                                       -2.8 ps, scan_in[3] into an SI pin
   instances after placement                                      34,286 (3,706 taps and end caps)
   global route trial                                             no overflow
   scan                                                           8 chains of 735 and 736 flops

The placement met the -47 ps bound with margin, but the whole design came to about 34,000 instances against the
required 50,000, which led to the size decision in the size record. Placement gathered the logic into the middle of
the band, with the ingress near x = 150 um rather than at the west end, and no region steered it.
