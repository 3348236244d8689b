Top grid trials
===============

Run top-09 read 38.1% (VDD) and 68.8% (VSS) of static drop against 1.6%
while the grid check passed. An IR map of that run by layer (the layout's
own analysis with sign-off's resistances and instance powers, on sign-off's
database of the run) put almost all of it in M9 and M8: on the VSS column
at x 125 um, M9 went from 0 mV at a bump to about 300 mV 40 um away, and
M7 over the lanes stood within 15 mV of M8. The 1.6 um straps every 50 um
(M8) and 100 um (M9) cover 6% and 3% of the layers.

Each trial below is a placed top (no tree, no routing) from the committed
flow of its step, analysed the same way: sign-off's resistances, the
instance powers of sign-off's run top-09, feed points from
``scripts/bump_sources.py`` on the trial's DEF. The figures are the worst
drop on each net, from the analysis's own report.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - VDD
     - VSS
     - where the worst drop was
   * - grid-1
     - M8 and M9 straps of 1.984 um, pairs every 6.25 um (31.7% a net)
     - 7.53%
     - 5.62%
     - the lanes, 53 and 39 mV
   * - grid-2
     - and the lane's M6 supply pins as segments on the top's M7 crossings
     - 3.11%
     - 3.70%
     - register files, 22 and 26 mV; lanes 5 to 6 mV
   * - grid-3
     - and M6 at a 2.7 um pair pitch and M7 at 5.4 um
     - 1.87%
     - 2.38%
     - register files, 13 and 17 mV
   * - grid-3 with checkerboard bumps
     - bumps alternate in both directions, VDD straps centred on bumps
     - 1.78%
     - 2.15%
     - register files, 12.4 and 15.1 mV
   * - grid-4
     - and M9 straps 1.5625 um off the bump centres (three a bump)
     - 1.77%
     - 1.96%
     - register files, 12.4 and 13.7 mV; cells under 9.2 mV
   * - grid-4, eight feed points a strap
     - the bump's 16 um footprint fed every 2 um along each strap
     - 1.72%
     - 1.88%
     - register files
   * - grid-5
     - and M5 straps of 0.216 um in place of 0.12 um, four points a strap
     - 1.55%
     - 1.58%
     - register files

In grid-1 each lane's current still entered each of its M6 straps at the
strap's middle, where the analysis puts a block's current, and the drop
along 0.288 um of M6 from the nearest via was most of the 53 mV; in grid-2
the lane's view gives the straps as 10.8 um segments, each centred on a
crossing with the top's M7 of its net. At grid-3 the VSS drop at the east
register-file column split as M9 11.2 mV, M7 11.5 mV, M6 13.2 mV, M5
14.4 mV and 16.7 mV at the macro's M4 pin: the mesh and the column's local
grid, which draws 83 mA from a strip 9 um wide (each register file counts
9.7 mW at sign-off). Grid-5 is the grid of run top-10, with eight feed points
a strap.

Not checked by these trials: routing over the denser M5, M6 and M7, and the
drop on the routed database with its tree, repair and fill; run top-10 and
its sign-off give those.
