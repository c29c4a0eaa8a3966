Tile outline from the routed area
=================================

The first routed tile filled 52.2% of its core (1,932 um2 of cells and taps
over 3,732.5 um2), against the specification's 50%. The outline had been
sized from the synthesized area times 1.35, and scan flops, the tree,
repair and the hold buffers for an 18 ps margin took it to 1.41 times. The
outline is now taken from 1.41 times the synthesized area: 112.59 x 37.53 um
in place of 110.16 x 36.72 um.

The first whole sign-off of the resized tile failed only power and ir, whose
workload was still named without the seed that the bench's runs now carry::

    ERROR power   error run: power.workload is plusargs, or one of the bench's runs: test=workload,seed=1, ...

With the name corrected, both passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - 110.16 x 36.72 um
     - 112.59 x 37.53 um
   * - utilization (cells and taps over the core)
     - 52.2%
     - 50.5%
   * - setup WNS at SS
     - 67.1 ps
     - 47.5 ps
   * - hold WNS (worst corner)
     - 13.4 ps at FF
     - 14.8 ps
   * - clock skew, latency
     - 31 ps, 194 ps
     - 21 ps, 194 ps
   * - static drop, worst rail
     - 0.50%
     - 0.585% (VSS; limit 0.6%)
   * - power in the workload run
     - 5.25 mW
     - 5.42 mW
   * - router and deck markers
     - 0, 0
     - 0, 0

The drop is judged with the tile fed over all four pairs of its M6 pins.
Judging it once for each pattern of top-grid feed points over an instance
has not been run.
