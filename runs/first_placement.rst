First placement
===============

The first runs of the layout stages took the whole bank from synthesis to
detailed placement with scan flops swapped in, chains stitched by location,
port buffers and timing repair on ideal clocks. Both met the placement
target of a worst setup slack no worse than -47 ps (5% of the period) at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - 05:57 netlist
     - 06:52 netlist
   * - cells after synthesis
     - 44,253
     - 47,735
   * - instances after detailed placement
     - 56,741
     - 60,471 (54,545 cells, 5,913 taps, 13 macros)
   * - utilization after detailed placement
     - 55.7%
     - 56%
   * - worst setup slack (func, SS)
     - +50.6 ps
     - +49.1 ps
   * - total negative slack
     - 0
     - 0

The worst paths run from the tag macro through the entry check, the tag
compare and the hit logic into the H registers, and from the H set register
back into the tag macro's address. In the 06:52 run::

    Startpoint: u_tag_lookup.h_set[4]$_DFFE_PP_
    Endpoint: u_tag_lookup.u_sram_tag.u_ram
                                  49.1   slack (MET)

The scan chains came out as 15 chains of 634 or 635 flip-flops on ``clk`` and
one of 83 on ``ring_clk``, and every synchronizer's first stage is followed by
its second stage on its chain. The floorplan check passed all seven rules on
the placed design, and failed the damaged copy on macro orientation, pin
edges and scan chains, as it should. The placed netlist was proved equal to
the RTL with the scan inputs held at 0.

Not checked in these runs: hold, the shift mode, the clock tree, routing.
Global routing was tried once outside the flow on the 05:57 placement (no
overflow, 3.8% of the die above full at the south-west SEC-DED pins).
