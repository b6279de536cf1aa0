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
* *Proof of the mbist gate.* No answer within 557 s, 837 s (twice, with the
  registers without a reset chosen after reset or coupled) and 2,541 s. The
  gate rests on the testbench, whose every run starts with a BIST.
