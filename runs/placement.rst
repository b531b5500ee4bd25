Placement on the L floorplan
============================

Runs 2 to 5 took the design through global placement with timing, scan stitching, repair and detailed
placement on the L outline, with the SRAM row on the south edge.

Run 2 (four lanes) stopped in detailed placement::

  [INFO DPL-0035]  load_slew11188
  [INFO DPL-0035]  load_slew11183
  [ERROR DPL-0036] Detailed placement failed.

Both were slew buffers that repair had put on the pins of a sine table while its pin channel was still a
hard blockage, and the nearest legal row was more than 100 rows away. The channel blockages keep logic off
the SRAM pins during global placement, but the buffers that drive those pins belong there. The blockages now
hold through global placement and the first resize only, and are released before repair and legalization.
Run 2b redid the resize and detailed placement and passed.

Runs 2b and 3 then left a few logic cells in the channels (9 in run 3, for example an AO221 in the channel of
the state memory), which the floorplan check rejects. A step after detailed placement now moves such cells
above the macro and legalizes again (``Moved 10 cells out of the macro pin channels``).

Run 3 was the first with three lanes, still on the four-lane outline, so utilization was 50%. Run 5 used
the outline derived from its synthesis: 9,790 um2 of cells, scan flops and macros at 54% gives an L-shaped
core of 18,076 um2, a 183.87 x 122.58 um box with a 73.55 x 42.93 um notch. The six macros stand mirrored
top to bottom from the east edge to x = 45.4 um, with 6 um pin channels.

=====================================  ===============  ===============
Figure                                 Run 3            Run 5
=====================================  ===============  ===============
die box (um)                           193.59 x 129.06  183.87 x 122.58
utilization in the L                   50%              55%
placed standard cells                  44,367           44,325
WNS at SS (ps)                         +75.2            +79.4
TNS                                    0                0
hold, slow and fast, before the tree   -1.7, -6.9       -0.3, -6.3
SLVT share                             6.9%             6.9%
=====================================  ===============  ===============

The worst setup path of run 5 is the network output ready (500 ps budget) into the write enables of the
five 96-bit output-queue entries, 8 cells and +79.4 ps. Then the multiplier's carry into the accumulate stage
(+81.7 ps, 22 cells) and the row register through the crossbar to the state memory's write data (about
+91 ps). The accumulate loop, accumulator to accumulator through the 3:2 compressor, the carry chain and the
saturation select, has +152.8 ps (lane 1), +157.3 ps (lane 2) and +226.3 ps (lane 0), with no timing
exception. Runs 4 and 5 gave identical figures at 8 threads.

Not yet checked: the clock tree and its skew between gated branches, which will eat into these margins,
global routing and overflow, and hold after the tree's repair.

.. image:: vbr_engine_placed.png
