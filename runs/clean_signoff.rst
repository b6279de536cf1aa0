Sign-off from a clean checkout
==============================

``make signoff`` was run twice on 2026-12-20, each time in a fresh clone
with an empty build folder at eight threads (``make signoff THREADS=8``). It
rebuilds synthesis, every layout stage, the ECO and the GDS, writes the
hand-off views, runs the sign-off command and then the project's own checks.

.. list-table::
   :header-rows: 1

   * - Step
     - First run, commit ``67e85cb``
     - Second run, commit ``e223bc1``
   * - start
     - 11:09:38
     - 12:53:26
   * - synthesis written
     - 11:10:06
     - 12:53:54
   * - final DEF, GDS
     - 11:14:25, 11:16:17
     - 12:57:43, 12:59:35
   * - views written
     - 11:18 (first views target)
     - 13:02:49, pin check passed
   * - sign-off command
     - 11:18 to 12:04, SIGNOFF PASS
     - 13:03 to 13:42, SIGNOFF PASS
   * - own checks
     - stopped at the bad-input cases, 12:08:59
     - all passed, 13:51:39
   * - exit of ``make signoff``
     - 2
     - 0

Both runs built the same layout: the final DEF has the sum ``bdbdf2e1`` in
both, and the netlist written from it the sum ``ebc0a34e``, which is also
that of the layout in *Sign-off of the frozen design*.

The first run
-------------

The first run passed the sign-off command, but three things in it needed
work before the second.

* ``lock`` was not applicable, because that clone stood where no locked
  limits could be found beside it. The second clone was made where the
  command finds them, and ``lock`` passed.
* The own checks stopped at the bad input of the scan check::

      scan-shift: a broken chain, a missing chain, mixed clocks and a gate shut in shift
      no netlist build/flow/4_place.v

  The bad-input target damaged the placed netlist, which only CI writes.
  ``make signoff`` now gives it the final netlist.
* ``make views`` finished, but its timing models had no wire delays (the
  script extracted parasitics and never read them back), kept the
  constraints' driving cells, had no shift-mode model, and its SDC still
  sourced the sign-off command's file. The views were rewritten and are
  described in *Hand-off views and the integrator's trial*.

The second run
--------------

The sign-off command ended::

    SIGNOFF PASS llc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Lines from its report::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 1255 s
    PASS  ir           2 of 2 items passed, 1762 s
    PASS  rtl          7 of 7 items passed, 1804 s
            note: not a full proof: 1057 of 32732 compare points rest on 20000 random cycles
    PASS  gatesim      24 of 24 items passed, 1844 s
    PASS  drc          3 of 3 items passed, 2253 s
            note: the deck ran on 101 of the die's 504 windows; --seed draws others
            note: 87695 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2368 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       32 of 32 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup slack, SS, func
     - +30.1 ps
   * - worst hold slack, FF, func and shift
     - +9.4 ps
   * - clock latency, skew, port skew at SS; clock slew at TT
     - 236 ps, 57 ps, 20 ps; 45 ps
   * - IR drop, VDD and VSS
     - 2.05% (14.3 mV) and 1.80% (12.6 mV), limit 2.4%
   * - power at the workload, TT
     - 93.65 mW (see *Power by mode*)
   * - die area
     - 48,138 um2, limit 48,140 um2
   * - mutants caught, all modules and control
     - 28 of 30 and 18 of 20
   * - coverage, lines and branches
     - 98.5% and 98.5%

The project's own checks then passed on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - netlist figures
     - 99.5% of flip-flops behind clock gates (10,161 of 10,212), SLVT 8.7%
   * - four-state
     - no unknown control output on RTL and netlist (``basic``,
       ``core_reset``)
   * - macro-enables
     - 3.000 macros per clean read over 512 reads, RTL and netlist
   * - power-ratios
     - idle 5.54%, quarter load 37.82%, root open 13.65% of 22.79 mW
   * - shift-power
     - 5.97 mW of standard cells at 100 MHz
   * - scan-shift
     - all 16 chains shift, longest 676, no flip-flop outside a chain
   * - checks-cases
     - every check failed on its bad input
   * - views pin check
     - names, directions, buses, abstract, supplies and GDS pass
   * - views-trial, views-case
     - both modes at three corners timed from the views; the damaged views
       fail five pin rules and the trial at 700 ps
   * - equiv-final
     - the final netlist equal to the RTL's reference, exit 0
   * - proof-strobe, proof-strobe-case
     - the stuck strobe enable proved equal, the dropped term found
       different (exit 1)

Worst paths
-----------

The five worst setup paths at SS in mode func, from the run's
``timing/func/SS/setup.rpt``, with the unit of each start and end point::

    Startpoint: req_valid (input port clocked by clk)                 port
    Endpoint: u_req_stage.ready$_SDFF_PP0_                            request stage   30.1 ps
    Startpoint: u_tag_lookup.u_sram_tag.u_ram                         tag macro
    Endpoint: u_tag_lookup.h_match$_DFFE_PP_                          tag lookup      31.8 ps
    Startpoint: u_tag_lookup.u_sram_tag.u_ram                         tag macro
    Endpoint: u_tag_lookup.h_hit$_DFFE_PP_                            tag lookup      33.4 ps
    Startpoint: u_tag_lookup.u_sram_tag.u_ram                         tag macro
    Endpoint: u_tag_lookup.h_weak$_DFFE_PP_                           tag lookup      34.4 ps
    Startpoint: req_mask[13] (input port clocked by clk)              port
    Endpoint: u_req_stage.capture[3]$_DFFE_PP_                        request stage   41.8 ps

The worst hold paths at FF are the same in modes func and shift
(``timing/func/FF/hold.rpt`` and ``timing/shift/FF/hold.rpt``). Each ends at
the scan input of the next flip-flop of its chain::

    Startpoint: g_tile[2].u_data_tile.read_data[149]$_DFFE_PP_        data tile 2
    Endpoint: g_tile[2].u_data_tile.read_data[181]$_DFFE_PP_ (SI)     data tile 2     9.4 ps
    Startpoint: u_tag_lookup.h_present[6]$_DFFE_PP_                   tag lookup
    Endpoint: u_tag_lookup.h_present[3]$_DFFE_PP_ (SI)                tag lookup      9.7 ps
    Startpoint: u_mbist.bist_active$_SDFFE_PP0P_                      memory test
    Endpoint: u_mbist.bist_data_addr[4]$_DFFE_PP_ (SI)                memory test     10.0 ps

In mode shift the worst setup path at SS runs from the register bank's read
data to the ring node (740 ps of slack at 10 ns). What would be tried first on
each group if its margin had to grow is given in *Floorplan and power grid*,
section Worst paths.

The figures of ``runs/signoff.csv`` were renewed from the same checkout with
``signoff run signoff/llc_bank.toml --only design,bench,coverage,mutants
--record`` (13:44 to 13:51), which wrote the 15 figures of the testbench.
They equal those already in the file, and the run's ``record`` check had
compared every other figure within 2%.

CI
--

``make ci`` (through ``.ci/run``) was run in one go on a clean clone with an
empty HOME twice: at commit ``0b85446`` from 12:22 to 12:34 (730 s) and at
commit ``7b681ef``, whose design, flow and tests are those of ``e223bc1``,
from 14:44 to 14:58 (835 s, with a DRC draw of four threads running beside
it). Both exited 0: design, bench, coverage and mutants passed, the flow
reached detailed placement, the floorplan check passed and failed its
damaged copy on its three rules, the equivalence checker proved the placed
netlist, the early sign-off passed and the netlist figures passed. The
``lock`` check had nothing to compare in that clone and was not applicable.

Not run: capture in scan mode, ATPG, the DRC deck on the 403 windows that
the run did not draw, and timing of the SRAMs beyond their typical-only
views.
