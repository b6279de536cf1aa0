Release 1.3
===========

Release 1.3 is a 1.15 GHz speed grade of the bank: the layout closes at
870 ps at SS, 0.63 V, 100 C, in the outline, pin edges and port budgets of
release 1.2, and the same layout is signed off as the 1.06 GHz grade.
Times are UTC on 2026-12-21, layouts at eight threads.

Trial at 870 ps
---------------

Release 1.2's RTL was synthesized and laid out with the constraints at
870 ps and every other setting of release 1.2 (scan flops, clock gates,
derates, uncertainty), from 16:29. ``scripts/path_classes.tcl`` reports the
worst setup path of each class at SS, the cells on it and where its two ends
stand (um from the core's lower left corner). On the placed database the
clocks are ideal and the wires estimated; on the routed one the clock tree
is built and the router's extraction is read.

.. list-table::
   :header-rows: 1

   * - Class
     - Placed (ps)
     - Routed (ps)
     - Cells
     - Start
     - End
   * - request inputs to registers
     - +127.7
     - +11.1
     - 8
     - ``req_mask[20]`` (west edge)
     - ``u_req_stage.capture[3]`` (19, 120)
   * - ``req_valid`` to registers
     - +86.8 (``ready``)
     - +27.5 (root enable)
     - 8
     - ``req_valid`` (west edge)
     - ``u_req_stage.ready`` (19, 91)
   * - ``rsp_ready`` to registers
     - +100.3
     - +0.5
     - 13
     - ``rsp_ready`` (east edge)
     - ``u_rsp_queue.event_corrected`` (98, 114)
   * - tag macro to the H registers
     - +59.4
     - +21.8
     - 18
     - tag macro (39, 118)
     - ``h_match``, ``h_weak`` (77, 106)
   * - H registers to the tag macro's write data
     - +69.1
     - +16.9
     - 21
     - ``h_enabled[2]`` (79, 92)
     - tag macro ``wd_in`` (39, 118)
   * - H registers to the data tiles' macros
     - +63.7
     - +12.8
     - 22
     - ``h_enabled[3]`` (81, 91)
     - BCH macro of tile 2, ``ce_in`` (64, 23)
   * - BCH lanes to the write merge
     - +151.6
     - +41.8
     - 18
     - lane 1 ``out_tag`` (119, 100)
     - ``m_data`` (95, 196)
   * - double error to the replay flag
     - +74.5
     - +21.4
     - 19
     - tile 3 ``read_data`` (155, 61)
     - ``u_sector_check.c_replay`` (108, 124)
   * - replay into the BCH path
     - +150.5
     - +11.8
     - 14
     - ``replay_tile`` (100, 104)
     - BCH macro of tile 2, ``addr_in`` (64, 23)
   * - write merge to the macros
     - +65.8
     - +22.8
     - 19
     - ``m_valid`` (103, 154)
     - SEC-DED macro of tile 1 (144, 213)
   * - root gate enable
     - +677.7
     - +408.9
     - 2
     - ``root_enable`` (88, 92)
     - root gate (107, 105)
   * - other gate enables
     - +110.1
     - +20.4
     - 24
     - ``h_enabled[3]`` (81, 91)
     - an inferred gate (21, 91)

Sign-off's timing group on the routed trial (``--only timing``, 16:48 to
17:01) passed, and read the paths differently from the flow:

.. list-table::
   :header-rows: 1

   * - Check
     - Worst path
     - Slack (ps)
   * - setup SS func
     - ``rsp_ready`` to ``u_rsp_queue.event_corrected``
     - +2.1
   * - setup SS func
     - ``rsp_ready`` to ``u_rsp_queue.event_uncorrectable``
     - +8.3
   * - setup SS func
     - ``req_mask[20]`` to ``u_req_stage.capture[3]``
     - +14.5
   * - setup SS func
     - ``u_bch_unit.word[1]`` to the BCH macro of tile 2
     - +23.5
   * - setup SS func
     - tile 3 ``read_data[48]`` to ``u_sector_check.c_replay``
     - +24.5
   * - hold FF, func and shift
     - a shift connection
     - +10.2

Every internal class had at least 23.5 ps of setup slack at sign-off. The
two port classes below 10 ps had the same cause. The trial repaired hold
with a 12 ps margin before routing, for the 10 ps hold target, and the flow
timed the port inputs then from a register chosen on estimated clock wires.
On ``rsp_ready`` this put seven hold buffers (about 180 ps at SS) in front
of the event flags, and sign-off found those paths 61 ps above their hold
limit at FF. The layout had 4,003 hold buffers, against 2,135 in release
1.2. The request class had, besides four hold buffers, three levels of AND
gates that form ``full`` from the 32 mask bits ahead of the register.

Changes
-------

* Request inputs reach registers without logic. ``u_req_stage`` takes the
  mask's AND after the register (trial path ``req_mask[20]`` to
  ``u_req_stage.capture[3]``). The mask is held for writes and fills, and
  ``full`` is read for writes only, so nothing changes at the ports.
* Hold is repaired before routing with the margin of release 1.2 (5 ps), and
  up to 12 ps after routing, on the finished layout's extraction, with the
  constraints read after the parasitics so that the port budgets count from
  the register that sign-off also takes.
* Response event flags are clocked by the free clock beside the east
  register, as the consumed flags are (second layout: ``event_uncorrectable``
  clocked 58.9 ps after the port registers' mean arrival, against 43.5 ps).
* The root, branch and inferred clock gates take ``scan_en`` alone as test
  enable, so that capture sees their enables (below).
* The threshold swap stage holds every path end to a floor, undoes only the
  cells of its running round, and reads the constraints after the
  parasitics. Its hold floor is 11 ps.
* The testbench runs at 870 ps for the 1.15 GHz grade's sign-off, whose
  power workload must run at the signed-off period.

Layouts on the way
------------------

Slack is sign-off's timing group on each layout at SS (setup, func) and FF
(hold, both modes); the flow's own figures after the threshold swap follow
in parentheses.

.. list-table::
   :header-rows: 1

   * - Layout
     - Changes
     - Setup (ps)
     - Hold (ps)
     - Cells
     - Leakage at TT (uW)
     - Result
   * - trial (16:29)
     - release 1.2's RTL at 870 ps, hold margin 12 ps before routing
     - +2.1 (+11.8)
     - +10.2 (+10.9)
     - 57,888
     - 70.67 to 57.58
     - port paths padded by hold buffers
   * - second (17:05)
     - request mask after its register, hold mended after routing
     - +21.0 (+16.1)
     - +9.7 (+12.0)
     - 56,924
     - 57.18 to 49.27
     - hold 0.3 ps short on ``req_wdata``; whole sign-off: event flags
       58.9 ps from the mean arrival, ``rsp_ready`` without a port buffer,
       workload at 943 ps
   * - third (18:05)
     - more hold uncertainty at input registers, gates' test enable
       ``scan_en``, reworked threshold swap
     - +20.9 (+12.5)
     - +10.6 (+10.6)
     - 58,166
     - 81.08 to 52.43
     - hold 0.6 ps over its target

Classes on the way
------------------

Worst setup slack of each class at SS in ps, on each routed layout after its ECO, with the router's
extraction (``scripts/path_classes.tcl``). The fourth layout is the commit of the clean run; sign-off
reads the worst internal path on it at +15.0 ps.

.. list-table::
   :header-rows: 1

   * - Class
     - Trial
     - Second
     - Third
     - Fourth
     - Change that acted on it
   * - request inputs to registers
     - +11.1
     - +155.3
     - +122.0
     - +151.1
     - mask after its register (second); cells on the path 8, 4, 5, 3
   * - ``req_valid`` to registers
     - +27.5
     - +42.7
     - +43.0
     - +57.8
     - hold mended after routing (second)
   * - ``rsp_ready`` to registers
     - +0.5
     - +67.7
     - +42.0
     - +39.9
     - hold mended after routing (second), event flags on the free clock (fourth)
   * - tag macro to the H registers
     - +21.8
     - +18.3
     - +27.9
     - +12.1
     - none; placement and sizing vary
   * - H registers to the tag macro's write data
     - +16.9
     - +31.0
     - +11.8
     - +38.0
     - none
   * - H registers to the data tiles' macros
     - +12.8
     - +44.1
     - +18.9
     - +37.6
     - none
   * - BCH lanes to the write merge
     - +41.8
     - +63.0
     - +38.9
     - +56.9
     - none
   * - double error to the replay flag
     - +21.4
     - +43.6
     - +26.4
     - +34.6
     - none
   * - replay into the BCH path
     - +11.8
     - +83.7
     - +102.3
     - +81.2
     - none
   * - write merge to the macros
     - +22.8
     - +40.9
     - +26.4
     - +60.0
     - none
   * - root gate enable
     - +408.9
     - +390.6
     - +415.7
     - +428.8
     - none
   * - other gate enables
     - +20.4
     - +37.8
     - +41.4
     - +13.4
     - gates' test enable ``scan_en`` (third) touches only their test pins

No RTL change was made for the internal classes, because each kept at least 11.8 ps at 870 ps on every
layout and sign-off read at least +15.0 ps; their variation from layout to layout comes from placement
and sizing, and the remedies that would come next are in *Floorplan and power grid*, section Worst
paths.

Threshold swap
--------------

The reworked stage holds every path end to a floor in both modes: an end
under the margin (40 ps of setup at SS, 11 ps of hold at FF) may not lose
slack, and any other end must keep the margin. When an end falls under its
floor, only cells of the running round go back, looked for first on the
failing path's nets and clock paths, then on every net of a cell of the
path, then in the fan-in of its end; the second step is needed because a
side input can set the slew of a path pin. It reads the constraints after
the parasitics, and its leakage pricing stops when the cells priced differ
from those asked for (``make vt-swap-case`` stops on a report with one line
damaged: ``56609 of 56610 cells priced at TT``).

.. list-table::
   :header-rows: 1

   * - Database
     - Stage
     - Cells swapped
     - Leakage at TT (uW)
     - Setup SS, func (ps)
     - Hold FF (ps)
   * - release 1.2's routed database, 943 ps (copy)
     - release 1.2's stage
     - 4,835
     - 65.72 to 50.36
     - +19.2 to +19.9
     - +7.8 to +7.8
   * - the same
     - reworked, hold floor 10 ps, two threads
     - 6,014
     - 65.72 to 41.31
     - +19.23 to +19.66
     - +7.80 to +7.82
   * - fourth layout and clean run, 870 ps
     - reworked, hold floor 11 ps
     - 5,812
     - 72.08 to 48.55
     - +12.05 to +12.09
     - +12.28 to +12.81

The figures are the stage's own timing. At 870 ps the swap leaves more
cells at low threshold voltage than at 943 ps, so the leakage after it is
above the 41.31 uW of the copy, and below release 1.2's 65.7 uW before its
swap, which is the target.

Clean-checkout run
------------------

One ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
``c14dda0`` into an empty build folder under ``/var/cache``, with nothing
pulled in, from 19:06:29. A first clone of ``fc36267`` started at 19:01 was
stopped in its synthesis, because that commit lacked the capture check that
the gates' new test enable needs.

* Layout and GDS from 19:06 to 19:25. The final DEF is the fourth layout's
  byte for byte (SHA-256 prefix ``324821ded1ba3333``). Placement read
  +46.9 ps, global routing left no overflow, detailed routing no violation,
  and the ECO added 1,076 cells for hold.
* Views and their pin check until 19:25.
* Sign-off of the 1.15 GHz grade, 19:25 to 20:27: ``SIGNOFF PASS
  llc_bank_1150: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record``, 30 figures written to ``runs/signoff.csv``.
* The project's checks, 20:27 to 20:59: every check passed, and every bad
  input failed as it must (*Project checks*, section Latest results).
* Sign-off of the 1.06 GHz grade, beside the checks, 20:27 to 21:32:
  ``SIGNOFF FAIL llc_bank (not signed off): 28 passed; failed: record``.

The 1.06 GHz grade's record check compared its figures with the row that
``runs/signoff.csv`` held for ``llc_bank``, which release 1.2's layout had
written::

    fail max_delays_ns: 1.813, recorded as 0.943 (within 0.0189)
    fail setup_slack_ns: 0.087954, recorded as 0.024204 (within 0.0189)

``make signoff`` passed ``--record`` to the first grade's run only, so the
second grade's row could not follow the new layout. ``make signoff`` now
passes ``SIGNOFF_FLAGS`` to both runs. Every other check of the 1.06 GHz
grade passed on the layout: setup at SS +88.0 ps at 943 ps, hold at FF
+12.7 ps, IR drop 2.09% at its workload's 92.40 mW. The whole run must be made again from a clone of the fixed commit.

The layout picture, the supply grid picture and the IR maps were drawn in
the same clone after the run stopped, from its final DEF and the 1.15 GHz
grade's sign-off run, with ``make picture grid-picture ir-maps``.

In the same clone, ``signoff run signoff/llc_bank_1150.toml --release -j 8``
ran on the same layout from 21:32 to 22:33 and ended ``SIGNOFF PASS
llc_bank_1150: 29 passed``, release true, nothing open, record 32 of 32
against the row that the clean run had written. It does not replace the run
that the fixed commit needs.

Core reset at the ports
-----------------------

Times in this section are UTC on 2026-12-22. Three faults of the core reset
at the ports (review findings DR-44 to DR-46) were mended in the RTL:

* The ring node decided on a copy of the core reset level that arrives two
  ``ring_clk`` edges late, while the core served a request again after its
  reset. A write could be performed and get an error reply, and a read's
  held data could change while the node took it.
* The port mask had a synchronizer of its own beside the core's, and the two
  first stages could take a fall of ``rst_n`` one edge apart, leaving
  ``req_ready`` high for one edge with the core in reset.

Now the core side of the register crossing answers every request exactly
once and keeps its acknowledge through a core reset. A request met by the
reset is answered as refused, and the ring node never withdraws a request.
The ports are masked by the core's synchronized reset itself.

The reset testbench (*Verification*, section Reset testbench) was written
from the faults' cases and run first on the RTL before the change: 858 error
replies with MAP_SET 9 in the write sweep, 374 changes of held read data in
the read sweep, and ``req_ready`` high with the core in reset in each of
three port resets::

    write_sweep phase 0.25 length 4 step 5 offset -4.531 ns: error reply, and MAP_SET reads 9
    read_sweep phase 0.25 length 4 step 23 offset 12.500 ns: held reply changed to data 00000000 error 0 ...
    port_reset repetition 0 length 4: req_ready 1 rsp_valid 1 in the clk cycle at 1908474.519 ns, with core_rst_n low

Each layout below is a clean-checkout ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` of the commit named, stopped where it failed.

.. list-table::
   :header-rows: 1

   * - Commit (start)
     - Change
     - Flow after the swap: setup SS, hold FF (ps)
     - Result
   * - ``aa16c7c`` (03:39)
     - the crossing answers every request once, port mask from a shared
       first reset stage
     - +14.7, +11.8
     - sign-off's crossings failed twice: ``u_access_sync.refused`` reached
       ``u_ring_node.state[2:0]``, a crossing no entry covers, and the shared
       first stage fed two flip-flops
   * - ``b00d137`` (04:03)
     - the refused bit selects only the reply's data and error bit
     - +23.4, +12.1
     - crossings failed on the shared first stage alone: ``stage 1 of 2
       (u_core_reset.first) must feed one flip-flop of its own clock and
       nothing else``
   * - ``375872a`` (04:28)
     - one synchronizer of ``rst_n``, whose output masks the ports
     - +17.5, +11.3
     - both grades SIGNOFF PASS; the project's checks stopped at the
       full-load power of 24.29 mW, above release 1.3's 24.04 mW

Full-load power
~~~~~~~~~~~~~~~

The project's checks of ``375872a`` measured 24.29 mW of standard cells at
full load, against 24.04 mW for release 1.3 (release 1.2's 22.18 mW at
943 ps, scaled to 870 ps)::

    FIGURE power_full_mw 24.2911
    FAIL full-load power 24.29 mW is above 24.04 mW

The layout of ``c14dda0``, rebuilt in a clone at eight threads, came out
byte for byte as in its clean run (final DEF ``324821ded1ba3333``) and gave
23.76 mW again. The breakdown of both (``make power-breakdown``) puts most
of the 0.53 mW difference in the clock network:

.. list-table::
   :header-rows: 1

   * - Row at full load (mW)
     - ``c14dda0``
     - ``375872a``
   * - root clock tree, root gate to gates and flip-flops (buffers)
     - 0.270 (15)
     - 0.413 (28)
   * - tree below the branch, leaf and inferred gates (buffers)
     - 2.093 (239)
     - 2.187 (208)
   * - free clock ahead of the root gate to other sinks (buffers)
     - 0.586 (38)
     - 0.656 (51)
   * - inferred clock gates (1,346)
     - 1.310
     - 1.375
   * - logic of ``u_req_stage`` (cells)
     - 0.311 (1,118)
     - 0.398 (1,393)
   * - standard cells in all
     - 23.762
     - 24.291

The tree builder made the ``clk`` tree two levels deeper on the new
placement (``Path depth 8 - 10``, 347 buffers, latency 264.9 to 297.3 ps,
against ``Path depth 6 - 8``, 325 buffers and 238.8 to 286.1 ps), with 113
BUFx12f against 62. The layout also holds more BUFx2, the cell of the hold
buffers (3,639 against 3,196). Three changes were tried on the
layout of ``375872a``, each judged by the flow and ``make power-ratios``:

.. list-table::
   :header-rows: 1

   * - Change
     - Why
     - Flow: setup SS, hold FF (ps)
     - Full load (mW)
   * - cells off the critical paths sized down after the tree
       (``repair_timing -recover_power 100``, 10 ps margin)
     - logic is 14.2 mW of the total
     - +25.9, +9.4
     - 24.49
   * - tree skew bound 60 ps instead of 40 ps
     - the builder reported that its reserve took up the 40 ps bound and
       that about 60 ps leaves room
     - +17.5, +11.3 (final DEF unchanged)
     - 24.29
   * - BIST compare of each tile held off outside BIST
     - the compare trees see every read's data
     - +3.0, +11.2
     - 24.69

None reached the target, and none was kept. The miss stands in
``signoff/pending`` with its figure.

Clean-checkout runs of the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make own-checks`` stopped at its first failing check, so the run of
``375872a`` never reached the checks after the power ratios. Commit
``3ec21c8`` makes it run every check and list the failed ones at the end.
Its clean-checkout ``make signoff`` (06:22 to 07:37) built the same layout
(final DEF ``04247c893fb3a6f1``), and both grades passed again. The checks
listed two failures: power-ratios, and equiv-case, whose bad input (a patch
of ``rtl/llc_bank.sv``) no longer applied after the core reset change::

    1 out of 1 hunk FAILED -- saving rejects to file rtl/llc_bank.sv.rej

Commit ``ccdddc0`` moved the patch to the new line. The clean-checkout
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` of ``fc4de02``, the
release's run, went as follows:

* Layout and GDS from 07:31 to 07:38, the same final DEF again
  (``04247c893fb3a6f1``); views until 07:40.
* Sign-off of the 1.15 GHz grade, 07:40 to 08:09: ``SIGNOFF PASS
  llc_bank_1150: 28 passed``, setup +23.1 ps at SS, hold +11.5 ps at FF, IR
  drop 2.18% VDD and 1.90% VSS at 100.28 mW, mutants 28 of 30 and 18 of 20,
  figures recorded.
* Sign-off of the 1.06 GHz grade, 08:09 to 08:34: ``SIGNOFF PASS llc_bank:
  28 passed``, setup +96.1 ps at 943 ps, figures recorded.
* Project checks from 08:09 to 08:18: every check passed and every bad input
  failed as it must, except ``power-ratios`` (``own checks failed:
  power-ratios``), so ``make signoff`` ended with exit 2 and the pictures
  were drawn afterwards in the same clone with ``make picture grid-picture
  ir-maps``.

Release 1.3 is therefore not signed off. ``--release`` was not run, because
the full-load power stands open.
