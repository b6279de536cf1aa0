Release 1.1
===========

Release 1.1 is the base of *Base with spare cells* changed in metal alone, as *Metal-only change of
release 1.1* describes. This record gives the trial runs in the working tree that decided the flow of the
change, and the clean-checkout run that signed it off. Times are UTC on 2026-12-20, at eight threads.

The metal-only stage
--------------------

``make metal-eco`` on the routed base takes under five minutes, most of it the GDS. Its log::

    metal ECO: 45 spare cells used, 176 nets to route
    eco: 59855 nets held with 1511114 shapes, 176 nets to route
    eco: router violations 0, antenna violations 0, unrouted nets 0
    added wires, layers and vias (nets): M2 (132) M3 (132) VIA12 (132) VIA23 (132)
    removed wires, layers and vias (nets): M2 (117) M3 (118) M4 (40) M5 (8) M6 (2) M7 (2) VIA12 (86) VIA23 (114) ...
    PASS 0 faults

The routing of the 176 nets took 22 s. The changed layout times as the base does in the flow's own
extraction (setup +2.1 ps at SS and hold +9.8 ps at FF, the flow reading about 14 ps of setup less than
sign-off), because the new logic lies on register read paths with most of a cycle to spare.

The sign-off's frozen check, run alone on the first trial (``--only equiv,frozen``, 18:29 to 18:34),
passed all eleven items with ``cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0
nets_rerouted=176``. A first table also held V3 to M7, and failed on 41 nets whose old wires on M4 to M7
were gone (``layer/M4: 41 changes: _000650_ (VIA34 gone from 87.381 82.188) ...``); the table now holds
the layers above M7 alone, and *Metal-only change of release 1.1*, section Routing, gives the reason and
the trial that would have kept the old wires.

Equivalence
-----------

The equivalence check of the same run failed::

    ERROR equiv        5 of 6 items passed, 492 s
        error registers: 4 of 10239 registers' next states are undecided: u_sector_check.c_checked,
        u_sector_check.c_replay, u_sector_check.c_status[0], u_sector_check.c_valid

It was run again with four times the time (333 s, the same four) and against a synthesis of the changed
RTL guided by the base's (``synthesize -like``, 436 s, the same four). The equivalence checker of
``tools/`` found no relation between the registers of the changed layout and the changed RTL, neither with
the hints of either synthesis nor with the resets named (each 900 s), nor with a budget of 3,600 s, where it
stopped after nine minutes. It proves the base against the frozen RTL in 44 s. The four
registers' logic is not part of the change, and ``make eco-cones`` shows that their input cones, of 3,675
to 3,703 cells, are the base's cell for cell::

    same u_sector_check.c_checked: 3703 cells, every pin on the same net
    same u_sector_check.c_status[0]: 3675 cells, every pin on the same net
    ECO CONES PASS

The row ``llc_bank:equiv:registers`` stands in ``signoff/pending`` with that reason.

Figures for the record
----------------------

``runs/signoff.csv`` holds the figures of release 1.1 from ``signoff run signoff/llc_bank.toml --only
design,bench,size,placement,routing,power,timing --record`` (19:04 to 19:41): setup +16.1 ps at SS, hold
+9.4 ps at FF, 93.45 mW, 46,682 cells after synthesis of the changed RTL.

Clean-checkout run
------------------

``make signoff THREADS=8`` ran in a fresh clone of commit ``0066008``, into an empty build folder under
``/var/cache``, with an empty HOME, from 19:41:50. Its layout stages gave the base the same final DEF as
the trials (sum ``206c32cb44f905cb``) and the metal-only stage the same changed DEF (``f959a40408f3a33c``).

* The sign-off run of the base (19:51 to 20:36) ended
  ``SIGNOFF PASS llc_bank_base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with
  the locked limits compared and the record of 32 figures met: setup +16.1 ps at SS, hold +9.4 ps at FF,
  IR drop 2.07% and 1.90%, 93.45 mW, mutants 28 of 30 and 18 of 20, coverage 98.5% and 98.5%. The
  project's checks on the base then passed, its equivalence with the frozen RTL included.
* Two later commits were pulled into that clone before its checks of release 1.1 ran: ``066187e`` lets the
  case of a short spare pool clear ``dont_touch`` before it takes the spares out (the case had stopped
  on ``ODB-0362`` in a trial), and ``877640a`` gives spare cells a colour of their own in the picture.
* The sign-off run of release 1.1 first stopped at once, because the Makefile had not built the patched
  sources and their synthesis ahead of it (``there is no file build/release_1_1/rtl/llc_pkg.sv``), which
  the trials had left in the working tree. Commit ``e5e3c31`` makes ``signoff-release`` build them, and
  ``make signoff-release THREADS=8`` was run again in the same clone from 20:54. The synthesis of the
  changed RTL gave the same netlist as in the trials (``97abc4ed7c3ed4c7``).

The sign-off run of release 1.1 (20:54 to 21:54) ended::

    PASS  frozen       11 of 11 items passed, 572 s
    PASS  slack        36 of 36 items passed, 576 s
    OPEN  equiv        5 of 6 items passed, 1323 s
        error registers: 4 of 10239 registers' next states are undecided: u_sector_check.c_checked, ...
    PASS  rtl          7 of 7 items passed, 2375 s
    PASS  gatesim      24 of 24 items passed, 2456 s
    PASS  ir           2 of 2 items passed, 2762 s
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF OPEN llc_bank (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults

================================  =====================  =====================
Figure                            Base                   Release 1.1
================================  =====================  =====================
setup at SS, func                 +16.1 ps               +16.1 ps
hold at FF, func and shift        +9.4 ps                +9.4 ps
IR drop, VDD and VSS              2.07%, 1.90%           2.07%, 1.90%
power at the workload             93.45 mW               93.45 mW
cells after synthesis             46,314                 46,682 (changed RTL)
wire length                       858,276 um             858,859 um
mutants, all and control          28 of 30, 18 of 20     28 of 30, 18 of 20
coverage, lines and branches      98.5%, 98.5%           98.6%, 98.5%
frozen                            not applicable         0 cells added, removed,
                                                         resized or moved;
                                                         176 nets rerouted
================================  =====================  =====================

The rtl check proved 9,581 of 10,239 registers' next states and 1,407 of 1,805 macro inputs of release 1.1
against the changed RTL, and found no difference in 64 random runs of 20,000 cycles for the rest. The
gate-level runs of the testbench passed on the changed layout's netlist from three random starts and from
all ones, ``test=bist`` (BIST of all 13 macros, BIST_RESULT and the flag map read through the ring) and
the new checks of ID, SATURATED and UE_PENDING in ``test=ecc``, ``test=ring`` and ``test=core_reset``
among them. The project's checks of release 1.1 followed in the same clone (*Checks*, section Latest
results); the scan shift passed through all 16 chains of the changed netlist and the scan capture
compared all 10,236 flops, ``u_bank_regs.ue_pending`` on its spare flop included.

The project's checks of release 1.1 first stopped at 21:55 in their bad-input cases, and a release run
started beside them at once, because the machine's disk had filled with older build folders
(``OSError: [Errno 28] No space left on device``). With those folders removed, ``make own-checks-release
THREADS=8`` ran again in the same clone from 22:00:39 to 22:15:46 and passed every check, with the figures
of *Checks*, section Latest results, and redrew the pictures in ``doc/``.

``.ci/run`` ran in a clean clone of ``877640a`` with an empty HOME from 19:46 to 20:01 (14.8 minutes) and
ended with exit 0: the testbench, coverage and mutants of release 1.1 (28 of 30 and 18 of 20), the unit
tests with that of the changed ``bank_regs``, the base's flow through placement with the floorplan check
and its damaged case, the equivalence of the placed netlist, the early sign-off and the netlist figures.

The release run (``signoff run signoff/llc_bank.toml --release -j 8 --out build/signoff/release``) ran
again in the same clone from 22:00:41 to 23:00:31. A release allows no open row, so the equivalence check
counted as failed::

    ERROR equiv        5 of 6 items passed, 922 s
    PASS  gatesim      24 of 24 items passed, 2747 s
    PASS  ir           2 of 2 items passed, 3003 s
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF FAIL llc_bank (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults

Every other bar of the release passed, with the figures of the sign-off run. Release 1.1 is therefore not
released: it stays open on the four undecided registers of ``u_sector_check``.



Afterwards
----------

The base was then synthesized in two parts, so that the change leaves the rest of the bank's netlist as
it was, and release 1.1 was made again from that base. Its runs are in the record *Release 1.1 on a base
synthesized in two parts*. The figures above are those of the first base and stay as they were measured.
