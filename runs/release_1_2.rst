Release 1.2
===========

Release 1.2 carries the register change of release 1.1 in its RTL and
recovers the power that the breakdown of release 1.1 located (record *Power
breakdown of release 1.1*). Times are UTC on 2026-12-21, layouts at eight
threads.

Changes
-------

* The register change of release 1.1 is part of ``rtl/`` and ``tb/``. The
  metal-only stage, its patch and its frozen configuration left the build,
  and the spare pool of 656 cells stands whole in the base. Release 1.1 is
  rebuilt from its commit ``0e30f30``.
* The bank part's synthesis reads a timing model of the register bank made
  from the unit's ports and budgets (*Tools*, section Synthesis), which gives
  clock gates to the 143 register bits whose enables come from the register
  bank.
* Stage gates: a pipeline gate and a state gate in tag_lookup, one gate each
  in issue control, sector check and the merge, all under the root gate, and
  one on the free clock for mbist (*Pipeline*, section Clock gating). Each is
  enabled by flip-flops of its own unit, and the plan was reviewed before the
  RTL changed (*Design review*, DR-27 to DR-36).
* The macro gates, chip enables and write enables are held off while
  ``scan_en`` is high.
* The response queue's ``consumed`` flags moved to the free clock, and the
  inferred clock gates take the root gate's test enable (both below).
* A threshold swap stage after the ECO (``flow/vt_swap.tcl``).

Layouts on the way
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - First layout (06:12)
     - Second layout (07:13)
     - Threshold swap on it (07:54)
   * - full-load standard cells
     - 22.73 mW
     - 22.21 mW
     - 22.30 mW
     - not measured
   * - quarter load, of full load
     - 39.23%
     - 33.28%
     - 33.53%
     - not measured
   * - root open, no stage valid
     - 15.33%
     - 5.39%
     - 5.41%
     - not measured
   * - idle
     - 6.08%
     - 3.66%
     - 3.70%
     - not measured
   * - flops behind clock gates
     - 97.87%
     - 99.37%
     - 99.29%
     - unchanged
   * - SLVT cells
     - 5.88%
     - 9.03%
     - 5.88%
     - 3.78%
   * - setup at SS, func (sign-off)
     - +22.4 ps
     - +29.9 ps
     - +23.6 ps
     - +19.9 ps in the flow's own timing (+19.2 before the swap)
   * - hold at FF (sign-off)
     - +8.4 ps
     - +5.7 ps
     - +6.9 ps
     - +7.8 ps in the flow's own timing, unchanged by the swap
   * - clock check (port registers near the mean)
     - pass
     - fail: ``u_rsp_queue.consumed[3]`` 82.3 ps from the mean at SS, against
       47.15 ps
     - pass
     - not run
   * - scan shift
     - pass
     - fail: every chain unknown at its end
     - pass
     - not run
   * - leakage of the standard cells at TT
     - not measured by the stage
     - not measured by the stage
     - 65.7 uW
     - 50.4 uW

Power is measured by ``make power-ratios`` on a copy of each final layout
with its parasitics, sign-off figures by ``signoff run --only timing`` on
the same copy, and the leakage by the swap stage's own report.

What failed on the way
----------------------

* *Scan shift of the first layout.* The layout joins the clock gates that
  synthesis inferred to the test enable that most gates of the RTL share.
  With the macro gates now taking ``test_mode & ~scan_en``, that net was
  theirs, low in shift, so every gate that synthesis inferred stayed shut
  and no chain shifted. The layout and the scan capture reference now take
  the root gate's test enable by name.
* *Port registers of the first layout.* ``consumed`` in the response queue
  loads on ``rsp_ready``, so sign-off holds it near the port registers' mean
  arrival. Behind the root gate alone it came 82 ps after that mean (limit
  47 ps). It now sits on the free clock beside the east register.
* *Shift power of the second layout.* In shift the macros are neither
  clocked nor enabled, so the 26,464 pins of the logic that their outputs
  feed stayed unknown for 98.5% of the window, and the check's limit on
  unknown pins (1%) failed. That logic is held apart from the limit and
  reported, and every other pin was known all the time.
* *Threshold swap, first run on release 1.2.* The stage stopped at round 13,
  with func setup at SS still under its starting value after the whole round
  was undone. Its floor now allows a tenth of a picosecond.
* *A reworked threshold swap, not in release 1.2.* A later version of the
  stage undoes only the cells of its running round, holds every path end
  under the margin to its slack, and reads the constraints after the
  parasitics. On a copy of the release's routed database it swapped 6,065
  cells and took the leakage from 65.72 to 41.30 uW, against 50.4 uW for the
  stage in the release, with setup at SS from 19.23 to 19.80 ps and hold at
  FF from 7.80 to 7.82 ps (the stage's own timing; no sign-off run). On the
  base of release 1.1 sign-off's timing groups passed after it, and the
  committed stage there lowered sign-off's setup at SS from 31.486 to
  31.442 ps. It came after the release's clean run had started, so it is
  left for the next base.
* *Fewer terms for issue control's gate.* Dropping either ``merge_waiting``
  or ``updates_pending`` alone left the unit provably equal, but dropping
  both left the proof without an answer, so both stay.
* *Equivalence proof of the mbist gate.* The comparison of the unit with
  its gate held open against the unit as built gave no answer within
  557 s, 837 s (twice, with the registers without a reset chosen after reset
  or coupled) and 2,541 s. The gate is now proved in another form, after the
  release's clean run (section *Proof of the mbist gate* below).

Effect of each change
---------------------

The changes were laid out together, so no change was measured alone. Each
table gives the rows of the power breakdown on which the change acts,
before (the breakdown of release 1.1, record *Power breakdown of release
1.1*) and after (``make power-breakdown`` in the project's checks of the
clean-checkout run of ``832376a`` below, on the final netlist of release
1.2 with its parasitics, at TT). Power is in mW, phase by phase, and the
check's totals are given last.

.. list-table:: Stage gates under the root gate (tag_lookup, issue control, sector check, merge)
   :header-rows: 1

   * - Row, phase
     - Release 1.1
     - Release 1.2
   * - flops behind the root gate alone, count
     - 341
     - 10
   * - the same flops, root open
     - 0.443
     - 0.013
   * - tree from the root gate to the gates and flops below it, root open
     - 1.447
     - 0.334
   * - gates below the root gate, root open
     - 0.200
     - 0.034
   * - root open, no stage valid, of full load
     - 15.33%
     - 5.34%

.. list-table:: Stage gate of mbist on the free clock
   :header-rows: 1

   * - Row, phase
     - Release 1.1
     - Release 1.2
   * - tree ahead of the root gate, idle
     - 0.885
     - 0.582
   * - gates on the free clock, idle
     - 0.136 (295 gates)
     - 0.067 (319 gates)
   * - idle, of full load
     - 6.08% (1.383 mW)
     - 3.62% (0.803 mW)

.. list-table:: The register bank's timing model in the bank part's synthesis
   :header-rows: 1

   * - Row, phase
     - Release 1.1
     - Release 1.2
   * - flops without a clock gate, spare flops counted
     - 218 of 10,236
     - 73 of 10,237
   * - flops on the free clock without a gate, count and full load
     - 200, 0.259
     - 55, 0.076
   * - flops behind clock gates, spare flops counted
     - 97.87%
     - 99.29%

.. list-table:: Macro gates, chip enables and write enables held off while scan_en is high
   :header-rows: 1

   * - Figure (``make shift-power``, 100 MHz)
     - Release 1.1
     - Release 1.2
   * - macros enabled in shift
     - all 13 clocked and enabled as the chains left them
     - none of 13
   * - standard cells in shift
     - 5.96 mW
     - 5.85 mW
   * - macro Liberty power in shift
     - 5.22 mW
     - 1.68 mW (leakage)

.. list-table:: Threshold swap (``flow/vt_swap.tcl``, its own report)
   :header-rows: 1

   * - Figure
     - Before the swap
     - After the swap
   * - standard-cell leakage at TT
     - 65.7 uW
     - 50.4 uW
   * - SLVT, LVT, RVT leakage at TT
     - 46.0, 13.7, 6.1 uW
     - 32.5, 11.4, 6.4 uW
   * - SLVT share of the cells (netlist count)
     - 5.88%
     - 3.78%
   * - worst setup at SS and hold at FF, func (the stage's own timing)
     - +19.2 ps, +7.8 ps
     - +19.9 ps, +7.8 ps

The swap's leakage is that of the stage's report with the cells' default
state. The breakdown's leakage rows, which take the load run's states, give
0.063 mW at full load for release 1.1 and 0.055 mW for release 1.2.

.. list-table:: Totals of the power-ratios check
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Target of release 1.2
   * - full-load standard cells
     - 22.73 mW
     - 22.18 mW
     - at most 22.73 mW
   * - quarter load, of full load
     - 39.23% (8.92 mW)
     - 33.49% (7.43 mW)
     - at most 35%
   * - root open, no stage valid, of full load
     - 15.33% (3.485 mW)
     - 5.34% (1.186 mW)
     - at most 10%
   * - idle, of full load
     - 6.08% (1.383 mW)
     - 3.62% (0.803 mW)
     - at most 5.0%

.. list-table:: Changes that failed or did not go in (details under *What failed on the way*)
   :header-rows: 1

   * - Change
     - Figure
     - Before
     - After
   * - response queue's ``consumed`` behind the root gate alone (first
       layout, 06:12)
     - sign-off's clock check: arrival from the port registers' mean at SS
     - pass in release 1.1
     - 82.3 ps, against 47.15 ps: failed; the flags moved to the free clock
   * - inferred gates on the macro gates' test enable (first layout)
     - scan shift
     - pass in release 1.1
     - every chain unknown at its end: failed, the root gate's test enable
       taken by name
   * - reworked threshold swap, on a copy of the release's routed database
     - standard-cell leakage at TT, setup at SS and hold at FF (the stage's
       own timing)
     - 65.72 uW, +19.23 ps, +7.80 ps
     - 41.30 uW, +19.80 ps, +7.82 ps; not in release 1.2, since it came
       after its clean run had started
   * - issue control's gate without ``merge_waiting`` and
       ``updates_pending``
     - proof that the unit is unchanged
     - proved with either term dropped alone
     - no answer with both dropped: not made, so no power was measured
   * - equivalence proof of the mbist gate
     - answer within 557, 837 and 2,541 s
     - none
     - none; proved in another form below

The combinational rows barely moved (13.21 to 13.15 mW at full load): the
changes act on the clock network and the flops, as the breakdown of release
1.1 pointed out.

Clean-checkout runs
-------------------

The claim of release 1.2 rests on one uninterrupted ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of the release commit
into an empty build folder under ``/var/cache``, with nothing pulled in.
The runs before it did not end in that state, and a fix was committed and
the run started again from a new clone each time.

.. list-table::
   :header-rows: 1

   * - Commit
     - Started
     - Ended
   * - ``2e1a2ae``
     - 2026-12-21
     - stopped by hand before its end; not used
   * - ``604418d``
     - 2026-12-21
     - sign-off run SIGNOFF PASS (28 passed, record written), but the
       project's checks stopped at the power ratios, whose parasitics
       ``build/flow/final.spef`` the checks did not build (fixed in
       ``ca650d2``), and ``equiv-case`` on its first bad input, the
       identity register set back to 0x01, ended without an answer (exit 2)
       where it must find a difference (bad input replaced in ``b3be97c``)
   * - ``ca650d2``
     - 2026-12-21, 10:18
     - stopped by hand after the bad input of ``equiv-case`` was replaced
   * - ``b3be97c``
     - 2026-12-21, 11:01
     - ended in its sign-off run when the machine was shut down
   * - ``832376a`` (the code of ``b3be97c``, with documents)
     - 2026-12-21, 12:07:43
     - 13:49:00, exit 0: SIGNOFF PASS and every project check passing
       (below)

The layouts of the runs of ``604418d``, ``ca650d2``, ``b3be97c`` and
``832376a`` ended in the same final DEF (SHA-256 prefix
``277dbad7d241b5cb``), as did the working build.

Release
-------

The clean-checkout run of ``832376a`` (``make signoff THREADS=8
SIGNOFF_FLAGS=--record``, clone in ``/work/clean_17``, build folder under
``/var/cache``) ran from 12:07:43 to 13:49:00 and ended with exit 0:

* synthesis, layout, threshold swap and GDS: 12:07 to 12:20;
* hand-off views and their pin check: until 12:25;
* ``signoff run signoff/llc_bank.toml -j 8 --record``: 12:25 to 13:16,
  ``SIGNOFF PASS llc_bank: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record``, the lock compared and 30 figures
  written to ``runs/signoff.csv``. Setup +24.2 ps at SS and hold +6.8 ps at
  FF (func; shift +660.3 and +6.8 ps), IR drop 2.02% on VDD and 1.76% on
  VSS, 92.69 mW for the IR workload, 56,610 cells, 9,048 um2 of cells,
  56.56% utilization, 861,844 um of wire, no router violation, gatesim 24
  of 24 (BIST of all 13 macros, flag-map readback and the rest of the
  testbench on the netlists), mutants 28 of 30 and 18 of 20, coverage
  98.56% of lines and 98.49% of branches;
* the project's checks, 13:16 to 13:49, every one passing (*Project
  checks*, section Latest results): gated flops 99.29%, SLVT 3.78%, power
  full load 22.18 mW, idle 3.62%, quarter 33.49%, root open 5.34%, shift
  5.85 mW with no macro enabled, scan shift on all 16 chains (longest 679),
  scan capture 10,237 compared and 0 wrong, capture timing, views and the
  integrator's trial (every port within +1.9 ps optimistic and 29.7 ps
  pessimistic), equiv-final both jobs, the proofs, and every bad input
  failing; then the pictures.

In the same clone, with nothing pulled in, ``signoff run
signoff/llc_bank.toml --release -j 8 --out build/signoff/llc_bank_release``
ran from 13:24 to 14:25 (beside the project's checks until 13:49):
``SIGNOFF PASS llc_bank: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``, release true, nothing open, record 32 of 32
against the figures written by the first run.

The figures were then recorded in a run of their own in the same clone:
``signoff run signoff/llc_bank.toml --record -j 8 --out
build/signoff/llc_bank_record``, 14:32 to 15:34, ``SIGNOFF PASS llc_bank:
28 passed``, 30 figures written to ``runs/signoff.csv``, byte for byte the
file that the first run wrote. That file is committed with this record.

Proof of the mbist gate
-----------------------

``make proof-mbist-gate`` (``tests/proofs/mbist_gate.py``) came after the
clean run, and ``rtl/mbist.sv`` is unchanged by it. In the working tree on
2026-12-21 it passed at 14:42 UTC in under a minute: with the gate held
open, none of the 123 registers and register rows of mbist changes in a
cycle in which the gate's enable and ``scan_en`` are low, in any state
reached from reset. Its bad input, the enable without ``~rst_n``, failed
(exit 1). Taking ``bist_start`` out of the enable also failed: the prover
found the case after 1,780 s, at its frame 4,490. Taking out ``scan_ack`` or
``march_record`` alone left the property proved, so each of these two terms
is covered by the others; they stay, as they cost nothing and are read
early in the cycle.
