First placement of the whole block
==================================

``make place`` with ``OUTLINE_SIDE=auto`` (S = 178.2 um) took the four-lane
netlist through the floorplan, scan swap, a first global placement, scan
stitching into 16 chains (731 or 732 flops on ``clk``, 140 on
``apb_pclk``), timing-driven placement and repair. Clocks are ideal, and
wires come from the placement estimate.

Setup slack at SS in ``func`` is +39.2 ps with no failing endpoint. The
worst path runs from ``g_lane[0].u_st0.u_mem`` (240 ps of read with the
10% derate) through the byte count of the pair into
``g_lane[0].u_lane.kept_add[7]``. The decode loop keeps 97 ps, worst at
``g_lane[1].u_lane.pointer[6]``. Hold is -6.2 ps before the clock tree.

Density by region (review R11), from ``3_place_density.txt``::

  region                  x from    x to  free um2 cells um2  density
  decode channel            9.71   47.79    6785.9    4569.9    67.3%
  symbol-table columns     47.79   81.25     344.7       0.0     0.0%
  back channel             81.25   89.10    1398.9     734.9    52.5%
  output section           89.10  178.20    5049.6    2991.9    59.3%

The decode channel sits near its planned 65%, and the east arm took the
APB block and back end as planned. Placed utilization is 58.9% of the
core, above the 52% target, because repair and taps add area after
synthesis. The clock tree and routing will add more, so the side will be
fixed at RTL freeze from the routed area.
