Release 1.1 on a base synthesized in two parts
==============================================

The first base of release 1.1 was synthesized flat, and its changed layout left four registers of
``u_sector_check`` undecided in the sign-off's equivalence check (record *Release 1.1*). This record
gives the trials that led to a base synthesized in two parts, and the clean-checkout run that signed off
that base and release 1.1 made from it. Times are UTC on 2026-12-21, at eight threads unless named.

Why the flat synthesis moved unchanged logic
--------------------------------------------

Synthesis of the whole bank at once draws all its cells anew for a change of text anywhere. Two trials,
each a synthesis of release 1.0's RTL and of the changed RTL, compared the two netlists outside
``u_bank_regs``:

* The register bank kept as a module (``set_keep_hierarchy -ports bank_regs``), the changed RTL
  synthesized with the borders that the first synthesis wrote (``synthesize -borders``): the rest of the
  bank had 45,755 cells against 46,278, and the input cones of 7,155 of its 10,038 registers differed,
  262 of ``u_sector_check`` among them. A build cache (``set_build_cache``) did not help: it rebuilt the
  top module's cells because, by its report, its text had changed.
* The bank synthesized with ``bank_regs`` as a black box (``read_rtl -blackbox``), in a run of its own:
  the two netlists were equal, byte for byte.

The base is therefore synthesized in two parts, the bank with the register bank as a black box under
``constraints/func.sdc`` and the register bank alone under ``constraints/bank_regs.sdc``, and
``scripts/join_netlist.py`` joins them into one flat netlist with the register bank's cells named
``u_bank_regs.NAME`` (*Tools*, section Synthesis). The equivalence checker of ``tools/`` proved the joined
netlist of release 1.0 equal to its RTL (58 s) before any layout was made from it.

Trials in the working tree
--------------------------

The layout of the new base, its metal-only change and three checks of the sign-off command on them ran in
the working tree first (from 23:35 on 2026-12-20 to 00:08):

* ``make layout THREADS=8``: 12 minutes from synthesis to GDS, no router violation, setup +22.5 ps at SS
  and hold +8.6 ps at FF in the flow's own extraction.
* ``make metal-eco``: 45 spare cells, 172 nets routed again on M2 and M3 with no violation; old wires went
  on M4 (39 nets) and M5 (10 nets), and none above.
* ``signoff run signoff/llc_bank.toml --only equiv,rtl,frozen``: ``PASS equiv 6 of 6 items passed, 236 s``,
  frozen 11 of 11 and rtl 7 of 7; the base's equiv passed in 114 s.

The equivalence checker of ``tools/`` then took several trials on the changed layout:

* One job from the RTL to the layout, with the stages of the bank part as hints: inconclusive (745 s). The
  stages hold the register bank as an empty module, so the checker read no stage
  (``box u_bank_regs of type module:bank_regs has no partner``). The same stages with the register
  bank's own module put in were refused while the module kept its black-box mark (``module bank_regs
  has a body``), and without the mark the job was still inconclusive (779 s). A job with those stages
  flattened by Yosys was stopped after four minutes without an answer.
* Two jobs, the changed RTL against the synthesis of the changed RTL (equivalent) and that synthesis
  against the changed layout: inconclusive from any power-up (``no relation between the registers was
  found``), and again with the resets named, with a budget of 2,400 s and a search of 1,497 s. Its
  counter-example holds the data inputs of ``access_read_data[0]``, ``[1]`` and ``[5]`` different in a
  code of ``u_bank_regs.state`` that no reset reaches (a reading of the counter-example). With registers
  paired one to one, 3,271 registers had no partner, 234 clock gates of the synthesis among them.
* The same second job on the base, its synthesis against its layout, passed from the resets (about four
  minutes), and so did a job in mode settled.
* Two jobs through the change replayed on the base's synthesized netlist (``scripts/eco_replay.py``): the
  changed RTL against that netlist and that netlist against the changed layout from the resets, both
  equivalent. ``make equiv-case`` found the changed layout different
  from the RTL of release 1.0 (``NOT-EQUIVALENT (exit 1)`` in the first job).

With the old wires now lifted up to M5 only, the frozen table holds every layer from V5 up; the frozen
check passed on the changed layout with that table, 15 of 15 items (``--only frozen``, 334 s).

Clean-checkout run
------------------

``make -k signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit ``120d36e``, into an
empty build folder under ``/var/cache``, from 01:47:29.

* Synthesis at 01:48 (47,253 cells, 24,087 um2 by the synthesis's own count), the layout stages to 01:54.
  The final DEF of the base has the sum ``6cf871ec6d460898``, equal to the working tree's.
* The sign-off run of the base, from about 02:01 to 02:55, ended
  ``SIGNOFF PASS llc_bank_base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
  record``, with the locked limits compared; the record check is not applicable in a run that writes the
  record.
* The project's checks of the base stopped at the scan capture: the capture reference left the register
  bank's inferred clock gates on their tie, since their tie net has an escaped name, and 49 bits of
  ``u_bank_regs`` differed (``FAIL chain 1: u_bank_regs.access_read_data[15]$_DFFE_PP_ captured 0, 1
  expected``). Commit ``8135000`` joins such gates to the test enable; it was pulled into the clone, and
  ``make own-checks-base THREADS=8`` ran again in it from 03:15:41 and passed every check (below).
* The sign-off run of release 1.1 stopped at once: the sign-off command does not write the record in a
  release run (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of
  your own``). The figures of release 1.1 were recorded by ``signoff run signoff/llc_bank.toml --only
  design,bench,size,placement,routing,power,timing --record`` in the same clone from 03:15.

Figures of the base (sign-off run, and the project's checks that followed):

=====================================  ==========================================
Figure                                 Base
=====================================  ==========================================
setup at SS, func                      +31.5 ps
hold at FF, func and shift             +8.4 ps
IR drop, VDD and VSS                   2.05%, 1.77%
power at the workload                  93.82 mW
cells after synthesis (sign-off)       47,240
placed cells, cell area, utilization   56,978, 9,106 um2, 56.7%
wire length                            845,165 um
mutants, all and control               28 of 30, 18 of 20
coverage, lines and branches           98.5%, 98.5%
idle, quarter load, root open          6.08%, 39.23%, 15.33%
flops behind clock gates, SLVT         97.87%, 5.88%
scan shift, scan capture               16 chains, longest 677; 10,236 compared,
                                       4,990 changed, 0 wrong
capture timing, least slack            4,592.6 ps setup (``clk`` to ``ring_clk``),
                                       4,919.0 ps hold (``ring_clk`` to ``clk``)
equiv-final                            both jobs equivalent
=====================================  ==========================================

Release 1.1
-----------

The figures of release 1.1 were recorded by ``signoff run signoff/llc_bank.toml --only
design,bench,size,placement,routing,power,timing --record`` in the clone (03:15 to 03:59; ``SIGNOFF
PARTIAL``, 14 passed, 28 figures written). The clone then took the commits up to ``7cf9df9`` (the frozen
table holding every layer from V5 up, the replayed change for the team's equivalence check and its
bad-input case), which change no layout, and ``make signoff-release THREADS=8`` ran from 04:00. Its
metal-only stage, views and the synthesis of the changed RTL were those already built in the clone: the
bank part of that synthesis equals the base's (``dd44e615c3bf77d3`` for both), and the changed DEF has the
sum ``180bc95c4c3ce8eb``, equal to the working tree's. The sign-off run with the release bars (04:00 to
04:55) ended::

    PASS  frozen       15 of 15 items passed, 554 s
    PASS  equiv        6 of 6 items passed, 932 s
    PASS  slack        36 of 36 items passed, 1090 s
    PASS  rtl          7 of 7 items passed, 1568 s
    PASS  gatesim      24 of 24 items passed, 2442 s
    PASS  ir           2 of 2 items passed, 2911 s
    PASS  mutants      2 of 2 items passed, 3192 s
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS llc_bank: 30 passed; not applicable: antenna, rebuilt, levels, faults

The report has ``"release": true``. The equivalence check proved all 10,238 registers' next states, 277
outputs and every register's clock and reset of the changed layout against the synthesis of the changed
RTL. The rtl check proved 31,685 of 32,746 compare points against the changed RTL and left 1,061 (the
check bits of the macros' write data and the registers behind the decoders) to 64 random runs of 20,000
cycles, which found no difference.

===================================  =====================  =====================
Figure                               Base                   Release 1.1
===================================  =====================  =====================
setup at SS, func                    +31.5 ps               +22.4 ps
hold at FF, func and shift           +8.4 ps                +8.4 ps
IR drop, VDD and VSS                 2.05%, 1.77%           2.05%, 1.77%
power at the workload                93.82 mW               93.82 mW
cells after synthesis                47,240                 47,317 (changed RTL)
wire length                          845,165 um             845,841 um
mutants, all and control             28 of 30, 18 of 20     28 of 30, 18 of 20
coverage, lines and branches         98.5%, 98.5%           98.6%, 98.5%
frozen                               not applicable         0 cells added, removed,
                                                            resized or moved;
                                                            172 nets rerouted
===================================  =====================  =====================

The change costs 9.1 ps of setup at SS. The worst path of release 1.1 (+22.4 ps) runs from the tag
macro into ``u_bank_regs.access_read_data[5]``, whose data input now passes the change's ``AO21x1``, and
the next (+24.2 ps) from ``u_bank_regs.request_address[1]``, which now drives the change's gates too,
into the tag macro (``timing/func/SS/setup.rpt`` of the release run).

The project's checks of release 1.1 followed in the same clone (04:55 to 05:11) and all passed, with the
figures of *Project checks*, section Latest results: four-state, macro enables, power ratios (idle 6.08%,
quarter load 39.23%, root open 15.33%), shift power (5.96 mW), scan shift (16 chains, longest 677), scan
capture (10,236 flops compared, 4,989 changed, 23 spare flops capturing 0, ``u_bank_regs.ue_pending``
held by ``spare_registers_flop_0``, no bit unknown or wrong), capture timing, every bad-input case, the
views with their trial and damaged case, ``proof-strobe`` and its case, ``equiv-final`` (both jobs
equivalent), the short-pool case of the metal-only stage, the damaged comparison and ``equiv-case``
(``equivalence final (rtl_synth) exit 1``). ``make signoff-release`` ended with exit 0 at 05:11, and the
pictures in ``doc/`` were drawn again from that layout and its sign-off run.

``runs/signoff.csv`` holds the figures written by the base's sign-off run and by the recording run of
release 1.1 in that clone; the release run compared its figures with them (``record 32 of 32``).

CI
--

``.ci/run`` ran in a clean clone of ``7cf9df9`` with an empty HOME from 03:45:14 to 04:02:16 (17 minutes)
and ended with exit 0: the testbench, coverage and mutants of release 1.1, the unit tests, the base's flow
through placement with the floorplan check and its damaged case, the team's equivalence check of the placed
netlist (both jobs equivalent), the early sign-off and the netlist figures.

Open
----

* The quarter-load power ratio is 39.23% against the target of 40%, 1.8 points higher than on the first
  base; the base in two parts leaves 218 flops without a clock gate against 75.
* The team's equivalence check of release 1.1 goes through the change replayed on the base's synthesis;
  against the synthesis of the changed RTL its second job stays inconclusive (see above).
* The release part of the clean run took commits made after the clone (the scan capture's reference for
  escaped tie nets, the replayed equivalence, the frozen table), so the run was not one uninterrupted pass
  of one commit; none of them changed a layout, and the layouts equal those of the working tree.
