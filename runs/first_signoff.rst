First whole sign-off run
========================

The first whole run of the sign-off command started at 08:22 on the layout of
the 08:15 netlist and ended at 09:25 (63 minutes at ``-j 10``). While it ran,
the final DEF, database and GDS were written again by a second layout run at
08:25 and 08:27, so the checks that read the layout late in the run (drc and
lvs) compared a GDS and a database from different runs, and their failures
below say nothing about the layout itself. The earlier layout of the same
flow had passed drc and lvs in a partial run.

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, size, design, structure, bench, placement, crossings, coverage,
       equiv, parasitics, slack, corners, power, gatesim, routing, macros,
       grid, exceptions, constrained, clocks, sdc, goals
   * - fail
     - electrical, ir, mutants, rtl, drc, lvs, record
   * - not applicable
     - frozen, antenna, rebuilt, levels, faults

The failures and what followed:

* electrical: 22 pins of the ``scan_en`` buffer tree at 0.335 ns of slew
  against 0.32 ns at SS. The flow held ``scan_en`` constant in its repair, so
  it never saw them. The routing and ECO stages now repair slew and load with
  ``scan_en`` and ``test_mode`` released; a partial run on the next layout
  passed electrical.
* ir: 3.24% on VDD and 3.61% on VSS against 2.4%. See *Static IR drop*.
* mutants: the control group caught 13 of 20 against 14. The survivors are
  listed in ``mutants/mutants.csv`` of the run; better tests followed.
* rtl: 83 registers of the BIST's tag March record had other next states in
  the netlist than in the RTL as Yosys reads it, because the first element
  of each BIST result array was combinational. The arrays now hold only
  registers.
* drc, lvs: the GDS did not match the database, as said above.
* record: ``runs/signoff.csv`` had no row yet.

Timing passed in both modes at both corners (36 items): worst setup +45.1 ps
at SS and worst hold +4.1 ps at FF, with the macros on
their typical-only views, so paths through them are estimates.
