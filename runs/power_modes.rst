Power by mode
=============

The bank's power was taken on the final layout that ``make signoff`` built
from a clean checkout on 2026-12-20 (ECO stage written at 11:14 UTC, netlist
of its DEF with the sum ``ebc0a34e``). Every figure comes from the activity
of a simulation of that netlist, at the typical corner (TT, 0.7 V, 25 C),
with the parasitics that the ECO stage extracted (``9_eco.spef``) and
propagated clocks. Standard cells and macros are given apart, because the
SRAM Liberty is typical-only and its power is not the memories' own.

Figures by mode
---------------

The functional rows are the phases of the testbench's ``test=load`` run, each
simulated again with its activity recorded from the phase's start to its end.
The shift row is a shift of pseudo-random patterns through all 16 chains with
both clocks at 100 MHz and ``scan_en`` and ``test_mode`` at 1, recorded from
16 cycles after the longest chain (676 flip-flops) has filled.

.. list-table::
   :header-rows: 1

   * - Mode
     - Run and window
     - Standard cells (mW)
     - Ratio to full load
     - Macros, stated power at their enables (mW)
     - Macros, Liberty (mW)
   * - Functional, full load (a request every cycle)
     - ``test=load``, 4,766.9 to 6,659.5 ns
     - 22.79
     - 100%
     - 14.69
     - 11.36
   * - Functional, quarter load (a request every fourth cycle)
     - ``test=load``, 6,659.5 to 8,545.5 ns
     - 8.62
     - 37.8%
     - 3.69
     - 4.12
   * - Functional, idle (clock running, no request)
     - ``test=load``, 8,568.1 to 10,454.1 ns
     - 1.263
     - 5.54%
     - 0
     - 1.68
   * - Functional, root gate held open, no stage valid
     - ``test=load``, idle window, root gate forced open
     - 3.110
     - 13.6%
     - 0
     - 1.68
   * - Scan shift at 100 MHz
     - scan shift, 6,920 to 13,845 ns
     - 5.97
     - 26.2%
     - 1.70
     - 5.22

Both targets of the specification are met, idle at 5.54% against at most 15%
and quarter load at 37.8% against at most 40%. The functional rows were made
by::

    make power-ratios CHECKS_DIR=build/power_work/checks CHECK_THREADS=2 CHECK_LAYOUT=1 \
        LAYOUT_DEF=/var/cache/llc_clean_A/flow/final.def POWER_SPEF=/var/cache/llc_clean_A/flow/9_eco.spef

which ran from 12:06:37 to 12:10:06 UTC and ended with ``POWER PASS``. The
netlist and the ratios are the same as in *Sign-off of the frozen design*.
The shift row was made from 12:10:06 to 12:10:57 UTC by ``make shift-power``
with the same arguments, which printed::

    SHIFT WINDOW 6920.0 to 13845.0 ns at 100.0 MHz
    pins 248371, without activity 0 (0.00%), unknown 0.000% of the time
    FIGURE shift_clock_period_ns 10.0000
    FIGURE stated_macro_power_shift_mw 1.701
    FIGURE power_shift_mw 5.9727
    FIGURE macro_power_shift_mw 5.2153

The shift ratio compares power at 100 MHz with power at 1.06 GHz, so it only
says that shift needs no more supply than functional operation.

The same two rules were run again from 12:11:13 to 12:14:55 UTC with
``POWER_SPEF`` set to the sign-off run's typical extraction
(``parasitics/TT.spef``). The standard-cell figures came out 0.6% to 1.9%
lower, and both ratios stayed within their targets:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO stage extraction
     - Sign-off extraction
   * - Full load
     - 22.79 mW
     - 22.39 mW
   * - Quarter load
     - 8.62 mW (37.8%)
     - 8.49 mW (37.9%)
   * - Idle
     - 1.263 mW (5.54%)
     - 1.255 mW (5.61%)
   * - Root gate open
     - 3.110 mW (13.6%)
     - 3.086 mW (13.8%)
   * - Scan shift
     - 5.97 mW
     - 5.86 mW

Macro power
-----------

The macros' stated power holds for a macro enabled in every cycle at 943 ps,
so one enabled cycle costs 7.54 pJ in a data macro (256x256), 3.77 pJ in the
tag macro (64x256), 2.83 pJ in a BCH macro (256x64) and 1.89 pJ in a SEC-DED
macro (256x32). The stated column multiplies these by the cycles in which
each macro's ``ce_in`` is high in the window. At full load the tag macro is
enabled in 99.6% of the cycles and each data tile in 24% to 26%. At idle and
with the root gate open no macro is enabled.

The Liberty column is what the kit's SRAM Liberty gives, which is 1.345 pJ on
each edge of the macro clock pin, 128.9 uW of leakage for every macro
(1.68 mW for the 13) and almost nothing for the other pins. It does not
depend on reads or writes, and it is given only to show what the power check
counts.

In shift the chains drive the macro enables and write enables with
whatever they hold, so each macro is enabled in 28% to 45% of the shift
cycles, with random write enables and data. ``test_mode`` opens every clock
gate, so the macro clocks run in every shift cycle, which is why their
Liberty power in shift (5.22 mW) is higher than at idle.

Power at the sign-off workload
------------------------------

The sign-off command's power check runs ``test=rmw_flagged`` on the final
netlist for its whole length (10,307.9 ns, 10,930 cycles of ``clk``), which
holds the power-on BIST and the stream of masked writes to weak lines across
all four data macros from 4,766.9 to 8,723.7 ns. It computes power at TT with
its own extraction. The sign-off run of the clean build, started at 11:18:18
and ended at 12:04:19 UTC with ``SIGNOFF PASS``, reported::

    PASS  power        4 of 4 items passed, 2385 s
          total: 93.65 mW on the run test=rmw_flagged, mode func, corner TT

Its figures, with the macros split by ``power/instances.tsv``:

.. list-table::
   :header-rows: 1

   * - Part
     - mW
     - Share of the total
   * - Clock network
     - 5.21
     - 5.6%
   * - Sequential cells
     - 2.89
     - 3.1%
   * - Combinational cells
     - 8.46
     - 9.0%
   * - Macros, from their Liberty
     - 21.08
     - 22.5%
   * - Macros, stated power added by the check
     - 56.00
     - 59.8%
   * - Total
     - 93.65
     - 100%
   * - Leakage, contained in the rows above
     - 1.76
     - 1.9%

Of the leakage, 1.68 mW is the 13 macros' Liberty leakage and 0.08 mW that of
the standard cells. The standard cells draw 16.57 mW in all.

The macro figure of 77.08 mW (``macro_power_mw``) is not the stated power
alone. The check first takes every macro's power from its Liberty with the
workload's activity, and then adds the stated figure of the sign-off
configuration to each instance, whatever the activity. The stated figures
add to 56 mW (four data macros at 8 mW, the tag macro at 4 mW, four BCH
macros at 3 mW and four SEC-DED macros at 2 mW). The Liberty part adds
21.08 mW, of which 19.11 mW is the energy of the macro clock pins (the data
and BCH macros are clocked in 52% of the cycles, the SEC-DED macros in 47%
and the tag macro in 67%), 0.30 mW the switching of their inputs and 1.68 mW
leakage. *Sign-off of the frozen design* gives the total as including the
macros' stated power, which is true but leaves out these 21 mW of Liberty
power that come with it.

The workload therefore counts each access twice, once as Liberty clock
energy and once as the stated power of a macro enabled in every cycle. In
the workload each data and BCH macro is enabled in 43% of the cycles, each
SEC-DED macro in 38% and the tag macro in 35%, so the stated power at those
enables would be 23.5 mW and not 56 mW. The total of 93.65 mW is thus a
bound above the workload's power rather than an estimate of it. It is the
power at which the static IR drop was judged (2.05% on VDD against 2.4%), so
that margin holds.

.. list-table::
   :header-rows: 1

   * - Figure
     - As recorded in *Sign-off of the frozen design*
     - Reconciled from this run
   * - Power at the workload
     - 93.6 mW, macros' stated power included
     - 93.65 mW
   * - Macro power in it
     - not given
     - 77.08 mW, which is 21.08 mW from Liberty plus 56.00 mW stated
   * - Standard cells in it
     - not given
     - 16.57 mW

Estimates
---------

Every macro figure is an estimate. The SRAM Liberty is typical-only and its
power tables are nominal, and the stated power is a figure given for each
macro type, not a characterization. The standard-cell figures rest on the
kit's typical Liberty and on activity without glitches, since the simulation
has no delays.

The functional windows are those of one testbench run with one seed, and the
shift window holds one pseudo-random pattern, with the macro rows filled at
random before the shift because the models start unknown. Capture cycles of
a scan test were not simulated, so their power is not known. The
``shift-power`` rule now runs among the own checks of ``make signoff``, and
the clean-checkout run at commit ``e223bc1`` gave the same figures on the
same layout (5.97 mW of standard cells, 5.22 mW of macro Liberty power and
1.70 mW of stated macro power at 100 MHz).
