r04 Scan, clock trees and routing to GDS
========================================

``make final`` took the placed design through scan stitching, the clock trees,
timing repair at the slow and fast corners, global and detailed routing,
antenna repair and the GDS stream. The whole flow from synthesis takes about
two minutes on four threads (eight for the router).

Four runs changed the flow before the layout was clean:

* Tying the rails to Metal5 straps that lay over the logic gave full-length
  via arrays, 3,802 cuts a rail, which closed Metal2 to Metal4 under every
  strap. Single stacked vias every 15.36 um replaced them. Each Metal5 strap
  now lies over a rail of its own net, so it blocks no via stack of the other
  net, the cause of PDN-0179 in the placement-only flow.
* With 2.0 um Metal5 straps the router left 7,218 Minimum Cut markers on
  Via4, because the kit wants two cuts on wires of 1.4 um or more. At 1.2 um
  the count is 0.
* The first sign-off subset failed ``electrical`` on one memory output,
  ``u_est.u_sym.u_macro/A_DOUT[12]``, at 66.94 fF against 64 fF. Repair now
  keeps 10% in hand at both corners and runs again after placement is
  improved; the next subset passed.
* The flow constraints bounded ``test_mode`` statically, which met the 10 ns
  output budget of ``scan_out``: the path needed -2.5 ns, and clock-tree
  repair resized 7,830 cells chasing it. Leaving that path to shift mode
  brought the resized cells to 1,297.

.. list-table:: Stages of the final run (slow corner setup, fast corner hold, func)
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Other
   * - Placed (ideal clocks)
     - +0.451
     - -0.265
     - utilization 58.3%
   * - Clock tree
     - +0.655
     - +0.099
     - clk insertion 1.18 to 1.43 ns
   * - Global route
     - +0.615
     - +0.100
     - overflow 0
   * - Routed, extracted
     - +0.672
     - +0.062
     - router markers 0, antenna violations 0

The sign-off subset on that layout (slack, electrical, clocks, placement,
routing, antenna, macros, grid) passed all eight checks, with setup slack
1.023 ns in ``func`` at the slow corner, hold slack 0.045 ns at the fast
corner, clock skew 0.094 ns and a clock slew of 55.8 ps.
