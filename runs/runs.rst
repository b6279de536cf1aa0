Runs
====

One row for each run of the flow that decided something. Times are UTC on
2026-12-20 unless a row names another day. Slack is the worst setup slack at SS in mode func, with OCV and
uncertainty, on ideal clocks before the tree and propagated after it. Cell area
is the area of the standard cells without taps, fill and SRAMs, and
utilization counts cells, taps and SRAMs over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Inputs
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
     - Record
   * - 05:57 placement
     - synthesis of 44,253 cells
     - detailed placement
     - +50.6
     - 0
     - not timed
     - 0.096 (placer)
     - not routed
     - not recorded
     - 55.7%
     - *First placement*
   * - 06:52 placement
     - synthesis of 47,735 cells
     - detailed placement
     - +49.1
     - 0
     - not timed
     - 0.095 (placer)
     - not routed
     - 8,875 (1)
     - 56%
     - *First placement*
   * - 08:15 layout, sign-off from 08:22
     - synthesis of 46,327 cells
     - ECO, GDS, whole sign-off
     - +45.1 (sign-off, SS)
     - 0
     - +4.1 (sign-off, FF)
     - 0 (router)
     - 0 (router, deck); GDS unmatched
     - 8,973
     - 56.4%
     - *First whole sign-off run*
   * - 09:53 layout, sign-off from 10:01
     - synthesis of 46,314 cells
     - ECO, GDS, whole sign-off
     - +30.1 (sign-off, SS)
     - 0
     - +9.4 (sign-off, FF)
     - 0 (router)
     - 0 (router, deck)
     - 8,979
     - 56.4%
     - *Sign-off of the frozen design*
   * - 11:10 clean checkout, ``make signoff``
     - synthesis of 46,314 cells
     - ECO, GDS, views, whole sign-off, own checks but their bad-input cases
     - +30.1 (sign-off, SS)
     - 0
     - +9.4 (sign-off, FF)
     - 0 (router)
     - 0 (router, deck)
     - 8,979
     - 56.4%
     - *Sign-off from a clean checkout*
   * - 12:53 clean checkout, ``make signoff``
     - synthesis of 46,314 cells
     - ECO, GDS, views, whole sign-off, all own checks
     - +30.1 (sign-off, SS)
     - 0
     - +9.4 (sign-off, FF)
     - 0 (router)
     - 0 (router, deck)
     - 8,979
     - 56.4%
     - *Sign-off from a clean checkout*
   * - 16:21 base with spare cells, early sign-off
     - synthesis of 46,314 cells, spare flops behind shut gates
     - detailed placement, ``--early``
     - +43.1
     - 0
     - not timed
     - 0 (placer)
     - not routed
     - not recorded
     - 56%
     - *Base with spare cells*
   * - 16:35 base layout, sign-off from 16:45
     - synthesis of 46,314 cells, spare flops on their clocks
     - ECO, GDS, whole sign-off
     - +22.0 (sign-off, SS)
     - 0
     - -1.2 (sign-off, FF)
     - 0 (router)
     - 0 (router, deck)
     - 9,172
     - 56.8%
     - *Base with spare cells*
   * - 17:25 base layout, sign-off from 18:12
     - as above, port budgets per corner
     - ECO, GDS, whole sign-off
     - +16.1 (sign-off, SS)
     - 0
     - +9.4 (sign-off, FF)
     - 0 (router)
     - 0 (router, deck)
     - 9,134
     - 56.7%
     - *Base with spare cells*
   * - 19:04 release 1.1, partial sign-off
     - the base of 17:25 with 45 spare cells joined
     - metal-only ECO, GDS, timing, power
     - +16.1 (sign-off, SS)
     - 0
     - +9.4 (sign-off, FF)
     - 0 (router, 176 nets)
     - not run
     - 9,134
     - 56.7%
     - *Release 1.1*
   * - 19:41 clean checkout, ``make signoff``, base
     - synthesis of 46,314 cells, spare pool
     - ECO, GDS, views, whole sign-off, all own checks
     - +16.1 (sign-off, SS)
     - 0
     - +9.4 (sign-off, FF)
     - 0 (router)
     - 0 (router, deck)
     - 9,134
     - 56.7%
     - *Release 1.1*
   * - same run, release 1.1 (its sign-off from 20:54)
     - the base with 45 spare cells joined; changed RTL synthesized to 46,682 cells
     - metal-only ECO, GDS, views, whole sign-off (equivalence open), all own checks
     - +16.1 (sign-off, SS)
     - 0
     - +9.4 (sign-off, FF)
     - 0 (router, 176 nets)
     - 0 (router, deck)
     - 9,134
     - 56.7%
     - *Release 1.1*
   * - 23:35 base in two parts, working tree
     - synthesis in two parts, 47,253 cells, spare pool
     - GDS, metal-only ECO, sign-off's equiv, rtl and frozen on release 1.1
     - +22.5 (flow, SS)
     - 0
     - +8.6 (flow, FF)
     - 0 (router)
     - not run
     - 9,106
     - 56.7%
     - *Release 1.1 on a base synthesized in two parts*
   * - 01:47 (2026-12-21) clean checkout, ``make signoff``, base
     - synthesis in two parts, 47,253 cells, spare pool
     - ECO, GDS, views, whole sign-off with the record written, all own checks
     - +31.5 (sign-off, SS)
     - 0
     - +8.4 (sign-off, FF)
     - 0 (router)
     - 0 (router, deck)
     - 9,106
     - 56.7%
     - *Release 1.1 on a base synthesized in two parts*
   * - same run, release 1.1 (its release sign-off from 04:00)
     - the base with 45 spare cells joined; changed RTL synthesized to 47,330 cells
     - metal-only ECO, GDS, views, whole sign-off with the release bars (SIGNOFF PASS, release true), all own checks
     - +22.4 (sign-off, SS)
     - 0
     - +8.4 (sign-off, FF)
     - 0 (router, 172 nets)
     - 0 (router, deck)
     - 9,106
     - 56.7%
     - *Release 1.1 on a base synthesized in two parts*
   * - 06:12 (2026-12-21) first layout of release 1.2, working tree
     - synthesis in two parts with the register bank's model, stage gates, 46,998 cells
     - GDS, power ratios, sign-off's timing groups, views and trial
     - +29.9 (sign-off, SS)
     - 0
     - +5.7 (sign-off, FF)
     - 0 (router)
     - not run
     - 9,097
     - 56.7%
     - *Release 1.2*
   * - 07:13 second layout of release 1.2, working tree
     - ``consumed`` on the free clock, the root gate's test enable for inferred gates, 46,485 cells
     - GDS, power ratios, shift power, scan, sign-off's timing groups and most of the rest
     - +23.6 (sign-off, SS)
     - 0
     - +6.9 (sign-off, FF)
     - 0 (router)
     - not run
     - 9,048
     - 56.6%
     - *Release 1.2*

   * - 12:07 (2026-12-21) clean-checkout ``make signoff`` of ``832376a``, release 1.2
     - synthesis in two parts, 46,472 cells
     - GDS, views, whole sign-off (SIGNOFF PASS, record written), every project check, pictures; then ``--release``
     - +24.2 (sign-off, SS)
     - 0
     - +6.8 (sign-off, FF)
     - 0 (router)
     - 0 (router); sign-off deck passes on 101 of 504 windows
     - 9,048
     - 56.6%
     - *Release 1.2*

   * - 16:29 (2026-12-21) trial of release 1.2's RTL at 870 ps, working tree
     - synthesis at 870 ps, 46,560 cells; hold margin 12 ps ahead of routing
     - GDS, sign-off's timing groups
     - +2.1 (sign-off, SS)
     - 0
     - +10.2 (sign-off, FF)
     - 0 (router)
     - not run
     - 9,215
     - 56.9%
     - *Release 1.3*
   * - 17:05 second layout of release 1.3, working tree
     - mask after its register, hold mended after routing, 46,946 cells
     - GDS, views and trial, whole sign-off (failed: workload period, port skew, port buffer), every project check
     - +21.0 (sign-off, SS)
     - 0
     - +9.7 (sign-off, FF)
     - 0 (router)
     - 0 (router, deck)
     - 9,145
     - 56.8%
     - *Release 1.3*
   * - 18:05 third layout of release 1.3, clone of the working tree
     - input registers' hold uncertainty, gates' test enable ``scan_en``, reworked threshold swap
     - GDS, sign-off's timing groups
     - +20.9 (sign-off, SS)
     - 0
     - +10.6 (sign-off, FF)
     - 0 (router)
     - not run
     - 9,204
     - 56.9%
     - *Release 1.3*
   * - 18:30 fourth layout of release 1.3, clone of ``fc36267``
     - event flags on the free clock, swap's hold floor 11 ps
     - GDS, sign-off's timing and clock groups; final DEF the same as the clean run's
     - +15.0 (sign-off, SS)
     - 0
     - +12.7 (sign-off, FF)
     - 0 (router)
     - not run
     - 9,205
     - 56.9%
     - *Release 1.3*
   * - 19:06 clean-checkout ``make signoff`` of ``c14dda0``, release 1.3
     - synthesis at 870 ps, 46,748 cells
     - GDS, views, whole sign-off of the 1.15 GHz grade (SIGNOFF PASS, record written), every project check, the 1.06 GHz grade (28 passed, record failed)
     - +15.0 (sign-off, SS)
     - 0
     - +12.7 (sign-off, FF)
     - 0 (router)
     - 0 (router); sign-off deck passes on 101 of 504 windows
     - 9,205
     - 56.9%
     - *Release 1.3*
   * - 03:39 (2026-12-22) clean-checkout ``make signoff`` of ``aa16c7c``, release 1.3
     - core reset at the ports mended, synthesis at 870 ps, 46,855 cells
     - GDS, views; sign-off of the 1.15 GHz grade stopped after its crossings check failed
     - +14.7 (flow)
     - 0
     - +11.8 (flow)
     - 0 (router)
     - 0 (router)
     - 9,267
     - 57.0%
     - *Release 1.3*
   * - 04:03 (2026-12-22) clean-checkout ``make signoff`` of ``b00d137``
     - the refused bit on the reply's data alone, 46,557 cells
     - GDS, views; sign-off stopped after its crossings check failed on the shared first reset stage
     - +23.4 (flow)
     - 0
     - +12.1 (flow)
     - 0 (router)
     - 0 (router)
     - 9,230
     - 57.0%
     - *Release 1.3*
   * - 04:28 (2026-12-22) clean-checkout ``make signoff`` of ``375872a``
     - one synchronizer of ``rst_n``, 46,644 cells
     - GDS, views, whole sign-off of both grades (SIGNOFF PASS); project checks stopped at the full-load power, 24.29 mW
     - +23.1 (sign-off, SS)
     - 0
     - +11.5 (sign-off, FF)
     - 0 (router)
     - 0 (router); sign-off deck passes on 101 of 504 windows
     - 9,168
     - 56.8%
     - *Release 1.3*
   * - 05:19 (2026-12-22) layout of ``c14dda0`` rebuilt in a clone
     - as the clean run of ``c14dda0``
     - GDS, ``make power-ratios power-breakdown``; final DEF as in that run, full load 23.76 mW
     - +12.1 (flow)
     - 0
     - +12.8 (flow)
     - 0 (router)
     - 0 (router)
     - 9,205
     - 56.9%
     - *Release 1.3*
   * - 05:51 (2026-12-22) trial on ``375872a``
     - cells sized down off the critical paths after the tree
     - GDS, ``make power-ratios``: full load 24.49 mW
     - +25.9 (flow)
     - 0
     - +9.4 (flow)
     - 0 (router)
     - 0 (router)
     - 9,195
     - 56.9%
     - *Release 1.3*
   * - 06:09 (2026-12-22) trial on ``375872a``
     - tree skew bound 60 ps
     - GDS, ``make power-ratios``: final DEF unchanged, full load 24.29 mW
     - +17.5 (flow)
     - 0
     - +11.3 (flow)
     - 0 (router)
     - 0 (router)
     - 9,168
     - 56.8%
     - *Release 1.3*
   * - 06:40 (2026-12-22) trial on ``3ec21c8``
     - BIST compare held off outside BIST, 48,325 cells
     - GDS, ``make power-ratios``: full load 24.69 mW
     - +3.0 (flow)
     - 0
     - +11.2 (flow)
     - 0 (router)
     - 0 (router)
     - 9,526
     - 57.6%
     - *Release 1.3*
   * - 06:22 (2026-12-22) clean-checkout ``make signoff`` of ``3ec21c8``
     - project checks run to the end
     - GDS, views, both grades SIGNOFF PASS; checks failed power-ratios and equiv-case (stale bad input)
     - +23.1 (sign-off, SS)
     - 0
     - +11.5 (sign-off, FF)
     - 0 (router)
     - 0 (router); sign-off deck passes on 101 of 504 windows
     - 9,168
     - 56.8%
     - *Release 1.3*
   * - 07:31 (2026-12-22) clean-checkout ``make signoff`` of ``fc4de02``, release 1.3
     - bad input of equiv-case mended, layout as ``375872a``
     - GDS, views, both grades SIGNOFF PASS and recorded; every project check but power-ratios (24.29 mW) passed
     - +23.1 (sign-off, SS)
     - 0
     - +11.5 (sign-off, FF)
     - 0 (router)
     - 0 (router); sign-off deck passes on 101 of 504 windows
     - 9,168
     - 56.8%
     - *Release 1.3*

(1) The placer reported a design area of 25,989 um2 and 56% for this run.
The cell area is that figure less the 13 SRAMs (16,942 um2) and the 5,913
taps (172 um2). The 05:57 run kept only its utilization.
