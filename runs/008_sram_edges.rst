008: Routing at the SRAM edges
==============================

The first detailed route ended with 16 spacing markers on met3, all 0.58 to 0.62 um inside the
data edge of the three model tables in the upper row:

::

    Metal Spacing   (76.86, 957.94) - (77.24, 957.98)   met3
    Metal Spacing   (213.48, 957.94) - (213.86, 957.98) met3
    ...             (16 in all, one row across the die)

The SRAM views close met3 with a ring obstruction from 0.62 to 0.76 um inside every edge, and the
data pins are met4 rectangles from the edge to 1.06 um inside. The router reached such a pin with a
via to met3 on the met3 track 0.42 um inside the edge, and its met3 pad came within 0.05 um of the
ring, where 0.3 um is needed.

A via to met3 is legal at an edge pin only where a met3 track passes between 0.24 um outside and
0.16 um inside the data edge (within 0.16 um of the port-1 edge), and only if the met4 pin can run
about 0.3 um beyond the edge. The met4 grid straps stopped 0.6 um from the SRAMs, so a pin under
a strap end had no legal via at all.

We tried, in order:

- closing met3 between each SRAM edge and its ring in the route stage: 47 markers, now met4
  spacing and shorts at the same pins, since the vias could no longer land inside the pins
- moving the upper row so that a track passes just inside the data edge (top 1.18 um above the
  6.9 um grid): one marker left, on the ``clk1`` tie of ``u_lane[1]`` under a strap end at the
  port-1 edge
- pulling those strap ends back in the route stage: the grid's own pin shapes no longer matched
  the straps, and the router reported 62 undrawn supply ports

The fix went into the floorplan settings and the grid. The grid stage keeps the met4 straps 2.0 um
off the north and south edges of every SRAM, and the upper row's top now lies 1.42 um above the
6.9 um grid, which puts met3 tracks 0.20 um outside the data edge and 0.10 um outside the port-1
edge.

.. list-table::
   :header-rows: 1

   * - Run
     - Markers after detailed route
     - Nets over the antenna ratio after detailed route
   * - first route (top 0.8 um above the grid)
     - 16
     - 450
   * - met3 closed at the edges
     - 47
     - 458
   * - top 1.18 um above the grid
     - 1
     - 444
   * - straps 2.0 um off the SRAMs, top 1.42 um above the grid
     - 0
     - 0

Antennas
--------

The global-route repair put in 40 diodes, and the first detailed routes still left 400 to 460 nets
over the ratio, nearly all long met3 and met4 wires into single small gates. The route stage now
checks after detailed route, repairs and routes again, up to three rounds; one round cleared all
but ``test_clk``, which carries ``set_dont_touch`` and runs unbuffered to the four clock muxes at
the die edges (ratio 2,627 against 400). The route stage frees it for the antenna repair alone.

With the straps kept off the SRAM edges, the first detailed route of the last run already had no
antenna violation and no marker. The SRAM LEFs are run-time copies with an antenna gate area of
0.06 um2 on each input pin, so these nets are checked too.
