Tests on the final netlist
==========================

The memory BIST, the readback of the fault-flag map through the register ring
and the scan chains were simulated on the final netlist of the layout that
``make signoff`` built from a clean checkout of commit ``e223bc1`` on
2026-12-20 (run started at 12:53 UTC, final DEF written at 12:57). That layout
is the same, byte for byte, as the one of the first clean-checkout run (DEF
sum ``bdbdf2e1``), and the netlist written from its DEF has the sum
``ebc0a34e``, the same as that of the layout recorded in *Sign-off of the
frozen design*.

BIST and flag map
-----------------

The gatesim check of the sign-off command runs every testbench run of the
design description on the synthesized netlist and on the final netlist, each
from three random start states and from all ones, with ``scan_en`` and
``test_mode`` held at 0. The macros are the testbench's own models, so the
faults that a run plants reach the BIST through the netlist's macro pins.
Four runs exercise the BIST and the flag map:

.. list-table::
   :header-rows: 1

   * - Run
     - BIST
     - Flag map and results read through the ring
   * - ``test=bist``
     - power-on BIST on a fault-free array, six BIST requests through the
       ring (three refused for dirty or lost lines), the BIST that follows a
       core reset, and two BISTs with one stuck bit in each of 352 lines
       (88 in each tile) in the data, SEC-DED and BCH macros of all four
       tiles
     - ``FLAG_MAP`` of all 64 sets after the fault-free BIST and after each
       of the two stuck-bit BISTs, of sets 0, 2, 3, 4, 45, 60 and 61 after
       the others, ``BIST_RESULT`` and ``STATUS`` after each BIST, and
       ``ENTRY`` of the faulty tag entries
   * - ``test=basic``
     - power-on BIST with 18 disabled lines planted in sets 7, 8, 9 and 12
     - ``BIST_RESULT``, ``FLAG_MAP`` of sets 7 and 9
   * - ``test=core_reset``
     - BIST after a core reset in mid-traffic, with a weak line planted
       during the reset
     - ``FLAG_MAP`` of set 8, ``BIST_RESULT``
   * - ``test=ring``
     - none
     - register reads and writes, with the reply time of every read on an
       idle bank checked against the specification

Every register reply is compared with the reference model, and any
difference fails the run.

The sign-off run of that build started at 13:03 UTC and passed gatesim
1,844 s later::

    PASS  gatesim      24 of 24 items passed, 1844 s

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
     - 1,916
     - 931
     - 0
     - 89 to 102 s
   * - ``test=basic``
     - seeds 1, 2, 3 and all ones
     - 1,148
     - 1,118
     - 0
     - 10 to 14 s
   * - ``test=core_reset +seed=3``
     - seeds 1, 2, 3 and all ones
     - 311
     - 226
     - 0
     - 19 to 20 s
   * - ``test=ring +ring_period_ns=6.601``
     - seeds 1, 2, 3 and all ones
     - 889
     - 674
     - 0
     - 14 to 17 s

The other eight runs passed on both netlists from all four starts as well.

Macros with a planted fault
---------------------------

In ``test=bist`` the March test runs over all 13 macros, and stuck bits that
the BIST must find and classify are planted in every one of them. The tag
macro gets a damaged entry that BIST disables (set 3, way 5). In each of the
two stuck-bit BISTs at the end of the run, each of the 12 macros of the four
tiles holds lone stuck bits, one in a line, placed so that every pair of
compared bits of words 0 to 3 has a failing bit of its own. BIST must then
flag exactly those lines weak, and the run compares ``BIST_RESULT`` and the
flag map of all 64 sets with the reference model.

An earlier version of the run planted BIST-detectable bits in only 10 of the
13 macros: the BCH macros of tiles 0, 2 and 3 had none (their stuck bits lay
in bit positions that hold nothing). The two stuck-bit BISTs were added to
close that gap, and they also catch a mutant of the compare tree in tile 0
that the earlier run missed (see *Verification*, section Surviving mutants).

Scan shift
----------

The project's scan check traces every chain of the netlist from ``scan_in``
to ``scan_out``, then shifts a pseudo-random pattern through all 16 chains at
100 MHz with ``scan_en`` and ``test_mode`` at 1, first with both clocks, then
with each clock alone, and compares every bit that reaches ``scan_out``.

It ran in the own checks of that ``make signoff`` run (between 13:42 and
13:51 UTC, ``make scan-shift SCAN_NETLIST=build/flow/final.v``, netlist sum
``31ba23b0``), and in the first clean-checkout run on the same layout. Both
passed::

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
