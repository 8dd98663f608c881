005: static IR estimate on the first floorplan
==============================================

We estimated the static IR drop of the power grid on the first placed design (NUM_TABLES = 7,
20 macros) to set the density of M8 and M9 over the table field. This is an estimate that guides
the grid, not the sign-off IR check, which runs on the routed layout with the workload's power.

The grid was read from the special nets of the detailed-placement DEF, which carries the grid of
the power-grid stage unchanged: the M1 and M2 rails, the M5 and M6 straps, the M8 and M9 straps
and every via array, each via with its cut count. The M1 rails, which lie under identical M2 rails
joined over their length, were taken as one conductor with the M2 rail. Sheet resistance is the
larger of the kit's extraction rules and its wire values for each layer. M8 and M9 take 0.4 ohm
a square (0.01 kohm/um at their 0.04 um minimum width), as sign-off does, rather than the
extraction rules' 0.34 and 0.36. Vias take the kit's resistance per cut divided by the cut count.

Each macro draws its stated power (2.0 mW for each fakeram_256x64, 1.2 mW for each
fakeram7_128x64 and fakeregfile_128x64, 35.2 mW in all), spread over the vias on its M4 supply
pins, and the pins' own M4 stripes join those vias. The standard cells draw 18.2 mW, from the
report_power of the placed design at TT with 10% input activity propagated and ideal clocks,
spread over the cells by area onto their rails. Each M9 strap is fed at points 50 um apart along
its length, as the level above would cross it.

.. list-table::
   :header-rows: 1

   * - Region
     - Area (um2)
     - Power (mW)
     - Density (W/mm2)
     - VDD drop (%)
     - VSS rise (%)
   * - Table field
     - 18,628
     - 39.4
     - 2.12
     - 1.52
     - 1.47
   * - North region
     - 13,933
     - 14.0
     - 1.00
     - 1.45
     - 4.69
   * - Whole block
     - 37,116
     - 53.4
     - 1.44
     - 1.52
     - 4.69

The table field stays under the 3% limit at a 50 um feed pitch with M9 at 10.8 um per net and
the added M8 straps over each table macro. It reaches 3.7% at a 100 um pitch and 1.3% at 25 um, so
the field's density is adequate only if the level above feeds the M9 straps every 50 um or closer.
The M8 straps over the field are short pieces over each macro that do not cross the channels, so
neighbouring M9 straps in the field are tied together only through them and M6. Continuous M8
straps across the field would make the result depend less on the feed pitch.

The worst point is on VSS at the queue macros in the north-west corner (4.7%, about 33 mV), and it
stays near 4.6% at every feed pitch from 25 to 100 um, so it is local. The queue macros' VSS pins
reach M8 through very few stacked vias, because the north region's M8 pitch is 21.6 um and the
queue tile gets no M8 straps of its own. The current runs along the M5 straps and M6 before it
reaches M8. Adding M8 straps over the queue tile, as over the table macros, is the fix to try next.

Not modelled: the clock tree's power (the clocks were ideal), the workload's activity, current
spread inside the macros beyond their M4 pin stripes, the parent level's own drop (the feed points
are ideal), and decap. Standard-cell power is spread by area, not by each instance's power.

The figures come from scripts/ir_estimate.py (make ir-estimate) on the detailed placement of run 003 (commit d080bd6).
