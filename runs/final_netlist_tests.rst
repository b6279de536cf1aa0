Tests on the final netlist
==========================

The memory BIST, the readback of the fault-flag map through the register ring
and the scan chains were simulated on the final netlist of the layout that
``make signoff`` built from a clean checkout on 2026-12-20 (ECO stage written
at 11:14 UTC). Its ``final.v`` has the sum ``31ba23b0``, and the netlist
written from its ``final.def`` has the sum ``ebc0a34e``, the same as that of
the layout recorded in *Sign-off of the frozen design*.

BIST and flag map
-----------------

The gatesim check of the sign-off command runs every testbench run of the
design description on the synthesized netlist and on the final netlist, each
from three random start states and from all ones, with ``scan_en`` and
``test_mode`` held at 0. The macros are the testbench's own models, so the
faults that a run plants reach the BIST through the netlist's macro pins.
Three runs exercise the BIST and the flag map:

.. list-table::
   :header-rows: 1

   * - Run
     - BIST
     - Flag map and results read through the ring
   * - ``test=bist``
     - power-on BIST on a fault-free array, six BIST requests through the
       ring (three refused for dirty or lost lines), and the BIST that
       follows a core reset
     - ``FLAG_MAP`` of all 64 sets after the fault-free BIST, then of sets
       0, 2, 3, 4, 45, 60 and 61, ``BIST_RESULT`` after each BIST, and
       ``ENTRY`` of the faulty tag entries
   * - ``test=basic``
     - power-on BIST with 18 disabled lines planted in sets 7, 8, 9 and 12
     - ``BIST_RESULT``, ``FLAG_MAP`` of sets 7 and 9
   * - ``test=core_reset``
     - BIST after a core reset in mid-traffic, with a weak line planted
       during the reset
     - ``FLAG_MAP`` of set 8, ``BIST_RESULT``

Every register reply is compared with the reference model, and any
difference fails the run.

The sign-off run of the clean build started at 11:18:18 UTC and passed
gatesim 2,009 s later::

    PASS  gatesim      24 of 24 items passed, 2009 s

All 96 simulations printed ``BENCH PASS`` with no error, and every start gave
the same counts:

.. list-table::
   :header-rows: 1

   * - Run on the final netlist
     - Starts
     - Checks
     - Requests
     - Errors
     - Time of one run
   * - ``test=bist``
     - seeds 1, 2, 3 and all ones
     - 1,159
     - 931
     - 0
     - 68 to 70 s
   * - ``test=basic``
     - seeds 1, 2, 3 and all ones
     - 1,133
     - 1,118
     - 0
     - 12 to 16 s
   * - ``test=core_reset +seed=3``
     - seeds 1, 2, 3 and all ones
     - 268
     - 226
     - 0
     - 19 to 27 s
   * - ``test=ring``
     - seeds 1, 2, 3 and all ones
     - 790
     - 674
     - 0
     - 18 to 22 s

The other eight runs passed on both netlists from all four starts as well.

Macros with a planted fault
---------------------------

In ``test=bist`` the March test runs over all 13 macros, and a macro that the
BIST read wrongly would flag lines in the fault-free pass, which reads all 64
sets back. Stuck bits that the BIST must find and classify are planted in
only 10 of the 13 macros, however:

.. list-table::
   :header-rows: 1

   * - Macro
     - Tiles with a stuck bit that BIST tests
     - Lines flagged by those bits
   * - data (256x256)
     - 0, 1, 2, 3
     - set 2 ways 0, 3, 5 and 6, set 60 ways 0 to 3 and 5, set 61
   * - SEC-DED (256x32)
     - 0, 1, 2, 3
     - set 2 ways 1 and 7, set 61
   * - BCH (256x64)
     - 1
     - set 2 ways 2 and 3
   * - tag (64x256)
     - the one macro
     - set 3 way 5 (entry disabled)

The stuck bits planted in the BCH macros of tiles 2 and 3 are bits 62 and 61
of their rows, which hold nothing and which the BIST must ignore. The run
shows that they are ignored (way 4 of set 2 stays clean and way 6 stays weak,
and ``BIST_RESULT`` reads 9 weak and 12 disabled lines). The BCH macro of
tile 0 gets no stuck bit at all. No other run plants a BCH fault before a
BIST. The path from a failing check bit to a flag is therefore shown for the
BCH macro of tile 1 alone.

The smallest addition is three lines in ``test_bist``, next to the other
planted faults. Each makes one line of set 0 weak through a stuck BCH check
bit in a tested position, in tiles 0, 2 and 3. Set 0 is already among the
sets whose ``FLAG_MAP`` is read after that BIST::

    plant_stuck(KIND_BCH, 0, row_of(1, 0, 1), 15 * 1 + 4, 1'b0);
    plant_stuck(KIND_BCH, 2, row_of(4, 0, 0), 15 * 3 + 2, 1'b1);
    plant_stuck(KIND_BCH, 3, row_of(7, 0, 1), 15 * 0 + 9, 1'b0);

These lines were tried on the RTL in a copy of the testbench that the clean
build used (11:47 UTC, simulator in four states, ``+test=bist
+period_ns=0.943``), and again in a copy of the testbench as it now stands
(12:16 UTC). Both runs passed with the same checks as without the lines, so
the model and the RTL agree that the three lines are weak. In a further copy
the first fault was planted in the model alone, and the run failed where it
should::

    ERROR 26023.217 ns cycle 27596: BIST_RESULT with faults: register 03 reads 000c0009, expected 000c000a (care ffffffff)
    ERROR 26283.217 ns cycle 27872: after BIST FLAG_MAP of set 0: register 11 reads 00000000, expected 00000004 (care ffffffff)

The addition has not been run on the netlists.

Scan shift
----------

The project's scan check traces every chain of the netlist from ``scan_in``
to ``scan_out``, then shifts a pseudo-random pattern through all 16 chains at
100 MHz with ``scan_en`` and ``test_mode`` at 1, first with both clocks, then
with each clock alone, and compares every bit that reaches ``scan_out``.

::

    make scan-shift CHECKS_DIR=build/power_work/checks CHECK_THREADS=1 \
        SCAN_NETLIST=/var/cache/llc_clean_A/flow/final.v

It ran from 11:16:23 to 11:16:30 UTC and again, with the harness of the
shift power run, from 12:15:54 to 12:16:00 UTC. Both runs passed::

    FIGURE scan_flops 10212
    FIGURE scan_flops_outside_chains 0
    FIGURE scan_chains_passed 16
    FIGURE scan_longest_chain 676
    scan shift: PASS

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops in each
     - Bits checked in each
     - Wrong bits
   * - 0, 2, 3, 4, 6, 7, 8, 10, 11, 12, 14
     - ``clk``
     - 675
     - 1,420
     - 0
   * - 1, 5, 9, 13
     - ``clk``
     - 676
     - 1,418
     - 0
   * - 15
     - ``ring_clk``
     - 83
     - 2,604
     - 0

The shift of the power run in *Power by mode* passed on the same layout as
well, with both clocks only.

What was not run
----------------

The scan check shifts only. Capture, and any ATPG pattern set, were not
simulated, and the equivalence of the netlist with the RTL is shown with
``scan_en`` and ``test_mode`` at 0 alone. The simulations run without delays,
so they show function and not timing. Shift timing is covered by the sign-off
timing of mode shift.
