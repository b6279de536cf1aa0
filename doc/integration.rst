Integration notes
=================

The bank is delivered as a hard block with its GDS, an abstract LEF, Liberty
timing models for the slow, typical and fast corners, the routed netlist,
its parasitics and the constraints of both modes. ``make views`` writes them
into ``build/views/`` from the final layout.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - layout
     - ``llc_bank.gds``
     - the GDS merge of the final DEF with the kit's cells; the SRAMs are
       black boxes with the kit's abstracts
   * - abstract
     - ``llc_bank.lef``
     - ``write_abstract_lef`` on the final database
   * - timing
     - ``llc_bank_slow.lib``, ``llc_bank_typical.lib``, ``llc_bank_fast.lib``
     - ``write_timing_model``, one session for each corner, with extracted
       parasitics and no driving cell on the inputs
   * - netlist
     - ``llc_bank.v``
     - the final database without taps and fill
   * - parasitics
     - ``llc_bank.spef``
     - extraction of the final layout with the kit's rules
   * - constraints
     - ``llc_bank_func.sdc``, ``llc_bank_shift.sdc``
     - the project's constraints, with the shared part inlined

The SRAM timing is the kit's typical-only view, so every timing figure that
involves a macro is an estimate. The constraints use ``at_mean_arrival`` from
the sign-off command's SDC helper to count port budgets from the mean clock
arrival at the port registers. A slice that times the bank from its own
clock root must replace that call by its own latency.

Placement and pins
------------------

The bank is a rectangle with every pin on M4 to M7. Requests enter on the
west edge, responses leave on the east edge, the ring and the test ports are
on the south edge, and ``clk`` and ``rst_n`` are in the middle of the north
edge. M8 and M9 are not used for signals. They carry straps in pairs of VDD
and VSS under bump lines on a 50 um pitch, 25 um from the die's lower left
corner, and the bumps above them alternate between VDD and VSS.

Clocks and resets
-----------------

``clk`` and ``ring_clk`` are independent. Both must run while their reset is
asserted, and each reset must stay low for at least four cycles of its own
clock. At power-on both resets must be asserted together. The core does not
take a register access before the ring side has left reset, and the ring
side answers with an error while the core is in reset. After a core reset the
bank runs its BIST (about 4,500 cycles) and then raises ``req_ready``.

Register ring
-------------

Banks are chained from ``ring_out_*`` to the next bank's ``ring_in_*`` on
``ring_clk``, with the budgets of the specification (4.0 ns each way). A
bank is addressed by the hop count in the frame's first word, so no bank
needs an identity strap. The ring carries one frame at a time.

Power
-----

Standard-cell power at TT is reported per load phase by the project's power
check, as ratios of the power at a request every cycle. The static IR drop of
the bank's own grid, fed at its bumps, is judged by the sign-off run against
2.4% at the power of the ``test=rmw_flagged`` workload. The SoC grid above
the bumps adds its own drop, so the SoC's share of the 3% at 1.25 times that
power is what the bank leaves unused.
