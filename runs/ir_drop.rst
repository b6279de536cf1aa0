Static IR drop
==============

The first whole sign-off run (started 08:22) fed each rail at its 10 bumps,
each bump as five points over its 16 um pad on the M9 strap below it, at the
power of the ``test=rmw_flagged`` workload (93.5 mW with the macros' stated
power). Both rails missed the limit of 2.4%::

    FAIL  ir  drop/VDD: 3.2379 % (at most 2.4), 22.7 mV at g_tile[3].u_data_tile.u_sram_data.u_ram (184.727, 44.064)
              drop/VSS: 3.6069 % (at most 2.4), 25.2 mV at clkbuf_leaf_6_clk (26.622, 145.26)

The drop was spread over the whole die rather than held in one spot. Binned
in 50 um squares, the worst VDD drop lay between 17.5 and 22.7 mV in every
square, and even the cells under a bump dropped 6.5 mV. Most of the drop was
therefore in the lateral spread of the current from the bumps. The M8 and M9
straps were 1.6 um pairs on the bump lines only, 50 um apart, and the kit's
0.4 ohm a square on those layers makes a 1.6 um strap 6.3 ohm over 25 um.

The fix widened the M8 and M9 straps to 2 um, the largest width that the kit
allows on those layers (the grid generator refused 4 um with PDN-0107), and
placed a pair every 12.5 um instead of every 50 um. A trial in a scratch copy
of the flow, with the sources moved to the new strap centres, passed the ir
check of a partial sign-off run (``--only ir``, 09:35 to 09:54)::

    PASS  ir  drop/VDD: 2.0497 % (at most 2.4), 14.3 mV at g_tile[2].u_data_tile.u_sram_bch.u_ram (63.818, 23.328)
              drop/VSS: 1.7989 % (at most 2.4), 12.6 mV at clkbuf_leaf_6_clk (26.622, 145.26)


.. list-table::
   :header-rows: 1

   * - Rail
     - 1.6 um pairs every 50 um
     - 2 um pairs every 12.5 um
   * - VDD
     - 3.24% (22.7 mV)
     - 2.05% (14.3 mV)
   * - VSS
     - 3.61% (25.2 mV)
     - 1.80% (12.6 mV)

The change went into the grid for the next full run. M5, M6 and M7 were left
as they were, because they also carry signals.
