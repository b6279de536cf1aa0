Release 1.0
===========

The release bars of the sign-off command were applied to the build of the
clean-checkout ``make signoff`` at commit ``e223bc1`` (record *Sign-off from
a clean checkout*), in the same checkout, with::

    signoff run signoff/llc_bank.toml --release -j 8 --out build/signoff/release

It ran from 13:51:55 to 14:38:41 UTC on 2026-12-20 and ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  gatesim      24 of 24 items passed, 2180 s
    PASS  ir           2 of 2 items passed, 2445 s
    PASS  drc          3 of 3 items passed, 2666 s
    PASS  mutants      2 of 2 items passed, 2784 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS llc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``report.json`` has ``"release": true`` and no check left unrun. No row
stands in ``signoff/pending`` or ``tb/pending``, so no bar was open. The
figures equal those of the sign-off run of the same build: setup +30.1 ps at
SS, hold +9.4 ps at FF, IR drop 2.05% and 1.80%, mutants 28 of 30 and 18 of
20.

The checks that are not applicable have these reasons, as the command gives
them: nothing is frozen (no ECO configuration), the kit has no antenna rules,
no committed view is listed for a rebuild comparison, the bank holds no
hardened block, and the project lists no fault of its own.

The DRC deck judges 101 of the die's 504 windows in each run. Two more
draws were run on the same GDS with ``signoff run signoff/llc_bank.toml
--only drc --seed N -j 4``, seed 2 from 13:53 to 14:27 and seed 3 from 14:34
to 15:07. Both passed::

    PASS  drc          3 of 3 items passed, 2019 s
            note: 83816 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  drc          3 of 3 items passed, 1987 s
            note: 85499 markers lie in 13 rules that stock blocks break too, and are not judged

The draws may overlap, so three draws of 101 windows judge at most 303 of
the 504, and the windows that no draw reached were not checked.
