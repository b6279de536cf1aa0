Power breakdown of release 1.1
==============================

The standard-cell power of release 1.1 was broken down on its final netlist
(DEF netlist SHA-256 prefix ``c0ffc52dfc53474d``) with the router's
parasitics, at TT, from the four phases of the testbench run ``test=load``
that the power-ratios check records. ``make power-ratios`` was run on a copy
of the final DEF and parasitics of release 1.1 into
``build/analysis/power_1_1`` (2026-12-21, 05:52 to 05:56, ``POWER PASS`` with
the figures of the release: idle 6.08%, quarter 39.23%, root open 15.33%).
``scripts/power_breakdown.tcl`` then read the same libraries, layout,
constraints, parasitics and activity as the check, and took each cell's
power alone. Its rows add up to ``report_power``'s totals and to the
check's figures in every phase (0.000% apart).

The clock network was traced from the ``clk`` and ``ring_clk`` ports
through buffers and inverters to the gates and registers. Each dynamic row
is internal plus switching power, a cell's switching power being that of
the net that it drives.

.. list-table:: Standard cells of release 1.1, mW at TT
   :header-rows: 1

   * - Row
     - Cells
     - Full
     - Quarter
     - Idle
     - Root open
   * - clock tree ahead of the root gate
     - 43
     - 0.885
     - 0.885
     - 0.885
     - 0.885
   * - root gate
     - 1
     - 0.016
     - 0.016
     - 0.001
     - 0.016
   * - gates on the free clock
     - 295
     - 0.364
     - 0.213
     - 0.136
     - 0.136
   * - clock tree from the root gate to the gates and registers below it
     - 91
     - 1.445
     - 1.447
     - 0
     - 1.447
   * - gates below the root gate (branch, RTL leaf, inferred)
     - 1,329
     - 1.127
     - 0.479
     - 0
     - 0.200
   * - clock tree below those gates
     - 169
     - 0.864
     - 0.264
     - 0
     - 0
   * - ``ring_clk`` tree and gates
     - 34
     - 0.015
     - 0.015
     - 0.015
     - 0.015
   * - flops on the free clock without a gate
     - 200
     - 0.259
     - 0.265
     - 0.260
     - 0.260
   * - flops behind a gate on the free clock
     - 1,518
     - 0.977
     - 0.270
     - 0
     - 0
   * - flops behind the root gate alone
     - 341
     - 0.540
     - 0.466
     - 0
     - 0.443
   * - flops behind the root gate and another gate
     - 8,092
     - 2.968
     - 0.779
     - 0
     - 0
   * - flops on ``ring_clk``
     - 85
     - 0.002
     - 0.002
     - 0.002
     - 0.002
   * - combinational logic
     - 44,772
     - 13.210
     - 3.753
     - 0
     - 0
   * - leakage, LVT / RVT / SLVT
     - 8,011 / 45,617 / 3,350
     - 0.011 / 0.007 / 0.045
     - 0.011 / 0.008 / 0.046
     - 0.014 / 0.008 / 0.061
     - 0.014 / 0.008 / 0.059
   * - total
     - 56,978
     - 22.733
     - 8.917
     - 1.383
     - 3.485

Of the 10,236 flops, 200 sat on the free clock without a gate (request
stage 73, the lost bits of tag_lookup 66, mbist 22, spare flops 22), 341
behind the root gate alone (tag_lookup 263, of them 200 bits of
``h_entries``; issue control 58; response queue 18), 1,518 behind gates on
the free clock (mbist 746 behind 177 gates, request stage 329, response
queue 257, register bank 172) and 8,092 behind the root gate and a gate
below it.

What the table points to
------------------------

* **Idle** (1.383 mW). The clock tree ahead of the root gate draws 0.885 mW,
  64% of the phase. Most of that tree feeds the 177 gates and 22 flops of
  mbist, which run at every edge while BIST is idle: about 0.50 mW with
  their share of the tree. The 200 ungated flops on the free clock draw
  0.260 mW. Leakage is 0.084 mW, three quarters of it in the 3,350 SLVT
  cells.
* **Root open, no stage valid** (3.485 mW, 2.10 mW above idle). The tree
  from the root gate down draws 1.447 mW and the 1,329 gates below it
  0.200 mW, clocked whether a stage holds anything or not. tag_lookup's 334
  inferred gates and 263 flops behind the root gate alone take an estimated
  1.38 mW of the 2.10 mW; issue control, sector check and the merge take
  most of the rest.
* **Quarter load** (8.917 mW). The root gate stays open between requests,
  so the tree below it (1.447 mW) and the root-only flops (0.466 mW) cost
  as much as at full load.
* **Two-part synthesis.** The 143 flops more without a gate than in the
  flat synthesis are those whose enables come from the register bank, which
  the bank part's synthesis saw as a black box without timing (*Tools*,
  section Synthesis).

These confirm the causes that the changes of release 1.2 address: stage
gates under the root gate for tag_lookup (one for stages T and H, one for
the state bits of the 64 sets), issue control, sector check and the merge,
a stage gate on the free clock for mbist, the register bank's timing model
for the bank part's synthesis, and the threshold swap for leakage. The
trunk from the ``clk`` pin to the root gate is two buffers (0.034 mW), so
moving the root gate would gain nothing, and it was not moved. The effect
of each change is in record *Release 1.2*.
