Sign-off of the frozen design
=============================

The second whole run of the sign-off command started at 10:01 on
2026-12-20 on the layout that ``make layout`` built from the 09:53
synthesis of the frozen RTL, with the widened M8 and M9 straps, and ended at
10:37 (36 minutes at ``-j 12``, with ``--record``). It ended::

    SIGNOFF PASS llc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines from its report::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
          drop/VDD: 2.0497 % (at most 2.4), 14.3 mV at g_tile[2].u_data_tile.u_sram_bch.u_ram
          drop/VSS: 1.7989 % (at most 2.4), 12.6 mV at clkbuf_leaf_6_clk
    PASS  drc          3 of 3 items passed
          note: 87695 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
          note: not a full proof: 1057 of 32732 compare points rest on 20000 random cycles

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (08:22)
     - This run (10:01)
   * - worst setup slack, SS
     - +45.1 ps
     - +30.1 ps
   * - worst hold slack, FF
     - +4.1 ps
     - +9.4 ps
   * - IR drop, VDD and VSS
     - 3.24%, 3.61%
     - 2.05%, 1.80%
   * - slew violations
     - 22
     - 0
   * - mutants caught, control group
     - 13 of 20
     - 17 of 20
   * - GDS against the database
     - unmatched (rewritten during the run)
     - matched, drc and lvs pass
   * - power at the workload (macros' stated power included)
     - 93.5 mW
     - 93.6 mW
   * - placed cells, cell area
     - 55,861, 8,973 um2
     - 56,060, 8,979 um2

Clock latency is 236 ps, skew 57 ps, port skew 20 ps and clock slew at TT
45 ps. The figures of the run are in ``runs/signoff.csv``.

The project's own checks passed on the same final layout (netlist sum
``ebc0a34e``): idle standard-cell power 5.54% and quarter load 37.8% of full
load, 13.7% with the root gate open and no stage valid, 3.000 macros for each
of 512 clean reads, 99.5% of flip-flops behind clock gates, 8.7% SLVT cells,
no unknown control output after reset in four-state simulation of the RTL and
the netlist, and a shift through all 16 scan chains.

What this does not cover: the macros' timing and power are the kit's
typical-only abstracts and stated power, so figures that touch them are
estimates; the drc deck ran on 101 of the die's 504 windows; the equivalence
of the netlist with the RTL rests on random cycles for 1,057 compare points.
``make signoff`` was not run from a clean checkout in this form; the layout
was built by ``make layout`` in the working tree from the committed files.
