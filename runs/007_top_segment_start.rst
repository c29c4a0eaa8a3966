Top segments that start beside tile 4
=====================================

After the engine's state decode changed from unique to plain case
statements (a random start state before reset raised a unique-case error
in gate simulation), the top was synthesized and placed again with the
routed tile's views. Setup at SS fell to -210.6 ps, on one scan hop::

    u_tile_4/scan_out[6] (fall edge)             563.1
    rebuffer11071/Y ... rebuffer11078/Y (12 buffers)
    u_trace.rank3[354]/SI                       1093.6  slack -210.6

The stitch had cut the top's flops into bands by height across the whole
die. Chain 6's band held no spine flop near tile 4 below its middle, so its
segment started at the trace rank on the east edge, 440 um from tile 4's
chain output. The stitch now deals the spine's flops to the chains in turn
from west to east, so every segment starts beside tile 4, and keeps the
head's bands by height, so every segment still ends beside its port.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS at SS
     - Setup TNS at SS
     - Hold WNS at FF
   * - banded spine
     - -210.6 ps
     - -427.3 ps
     - 9.2 ps
   * - spine dealt west to east
     - -10.9 ps
     - -90.2 ps
     - 9.6 ps

The chain check passed on both: every chain runs through tiles 0, 1, 2, 3,
7, 6, 5 and 4 and the top's segment to its port, with all 8,735 scan flops
in a chain.
