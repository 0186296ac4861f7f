Tile placement spread over the whole core
=========================================

The routed tile showed its cells gathered into an oval, with about a sixth of
the core empty at the corners, mostly the northern ones. The placement density
of 0.60 against 45% of the core placed lets the placer pack the cells near
60% locally. One run at a density of 0.52, which spreads them over nearly the
whole core, was compared with the kept setting at global route and after
routing. Both runs used the same netlist, fixed core and seed, 4 threads, at
commit 2948ebb with only the density changed (``make eco-tile``, 39 s and
40 s).

.. list-table::
   :header-rows: 1

   * - figure
     - density 0.60 (kept)
     - density 0.52
   * - WNS at placement, ideal clock
     - +38.3 ps
     - +44.6 ps
   * - global route edges over the adjusted capacity, real overflow
     - 14, 0
     - 2, 0
   * - WNS at global route (SS)
     - +42.2 ps
     - +33.0 ps
   * - hold at global route (FF)
     - +10.2 ps
     - +13.3 ps
   * - legalized HPWL
     - 218,211 um
     - 233,780 um
   * - routed wire length
     - 262,033 um
     - 277,011 um
   * - routed setup, hold
     - +53.7 ps, +8.5 ps
     - +54.7 ps, +2.9 ps
   * - routed cells
     - 51.2%
     - 51.1%

The congestion report of the kept run lists 14 gcell edges one track over
the adjusted capacity and none over the real capacity, scattered over the
register file's read buses (M2 to M4 around x = 65 um). The spread run
clears most of them but lengthens the wires by 5.7%. Its worst path at global
route runs from the core_rst_n port on the south edge to the decoder's lane
flags, 9 ps worse than the kept run's worst (register file to lane operand
register), because the decoder moves away from the south pins. The tile's
worst static drop in its last sign-off run was 1.99 mV on VSS (0.28%, at
y = 66 um in the dense northern part), well inside the tile's 0.6% share at
peak power, so the local density gives no IR reason to spread either.

Spreading was not kept: it costs wire length and slack at global route, and
the routed hold margin fell to +2.9 ps, while the congestion it removes was
never real overflow. The density stays at 0.60. IR drop and sign-off were
not run on the spread layout.
