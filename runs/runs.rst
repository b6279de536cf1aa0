Runs
====

One row for each run of the flow that decided something. Times are UTC on
2026-12-20. Slack is the worst setup slack at SS in mode func, with OCV and
uncertainty, on ideal clocks before the tree and propagated after it. Area is
the design area that the placer reports (cells and macros).

.. list-table::
   :header-rows: 1

   * - Run
     - Inputs
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 05:57 placement
     - synthesis of 44,253 cells
     - detailed placement
     - +50.6
     - 0
     - not timed
     - 0.096 (placer)
     - not routed
     - not recorded
     - *First placement*
   * - 06:52 placement
     - synthesis of 47,735 cells
     - detailed placement
     - +49.1
     - 0
     - not timed
     - 0.095 (placer)
     - not routed
     - 25,989 (56%)
     - *First placement*
   * - 08:15 layout, sign-off from 08:22
     - synthesis of 46,327 cells
     - ECO, GDS, whole sign-off
     - +45.1 (sign-off, SS)
     - 0
     - +4.1 (sign-off, FF)
     - 0 (router)
     - 0 (router, deck); GDS unmatched
     - 8,973 cells; 56.4%
     - *First whole sign-off run*
   * - 09:53 layout, sign-off from 10:01
     - synthesis of 46,314 cells
     - ECO, GDS, whole sign-off
     - +30.1 (sign-off, SS)
     - 0
     - +9.4 (sign-off, FF)
     - 0 (router)
     - 0 (router, deck)
     - 8,979 cells; 56.4%
     - *Sign-off of the frozen design*
