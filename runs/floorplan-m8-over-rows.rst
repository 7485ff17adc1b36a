Floorplan: M8 straps over the rows
==================================

The first power grid followed the plan to the letter: M1 and M2 rails, M8 horizontal and M9 vertical straps over
the whole core (1.6 um wide, a pair every 21.6 um), and stacks from M9 to the rails. pdngen stopped:

::

   [WARNING PDN-0178] Remaining channel (2.1600, 5.3910) - (270.0000, 9.7290) on M2 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (2.1600, 16.1910) - (270.0000, 20.5290) on M2 for nets: VDD, VSS
   ...
   [ERROR PDN-0179] Unable to repair all channels.

There were 35 such bands, one under each M8 strap. A stack from M9 to a rail crosses the M8 level, and pdngen
drops none that would pass through an M8 strap, of either net. The rails in a band about 4.3 um tall under
each strap were therefore joined to nothing. Narrowing the M8 straps to 0.08 um, each centred on a rail of its
own net, shrank the bands to about 1.1 um, but the rails of the strap's own net there stayed open and the error
remained.

The M8 straps now stand only over the SRAMs, in the SRAMs' own grid (two pairs per macro, 23.4 um pitch), where
no rails run. They join the M9 straps that cross each macro. The core grid keeps its M9 straps and their stacks
to every rail. The plan's grid is otherwise unchanged, and the document on the floorplan gives the reason.

.. list-table::
   :header-rows: 1

   * - Grid
     - pdngen
     - Channels left
   * - M8 and M9 straps over the whole core
     - PDN-0179
     - 35
   * - M9 over the core, M8 over the SRAMs
     - passes; check_power_grid joins all shapes of VDD and VSS
     - 0

Not checked: the static drop, which only sign-off measures once the workload's power is known.
