Design review
=============

The plan was reviewed against the requirements by reading concrete cases
through it step by step: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Each fault below was shown with a failing case, and the
plan was fixed. The last column names the testbench run (``test=...``) or the
flow run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Two READs miss in a full set and both MISS responses name dirty way v.
       The controller evicts v and fills A into it, then FILL B takes the
       pseudo-LRU victim w, which is dirty, and w is lost without notice.
     - serious
     - A FILL whose victim is valid and dirty writes nothing and answers MISS
       with that victim.
     - ``test=basic``; ordering model
   * - DR-2
     - EVICT of sector 1 at k and READ of the same line at k+1. Without a tag
       write slot the READ hits the evicted line, and with a request every
       cycle the valid clear never gets a cycle.
     - serious
     - Sector-1 EVICT reserves a tag write. H compares every younger
       request's set with a pending tag write and forwards the written row.
     - ``test=basic``, ``test=hazards``; pipeline model
   * - DR-3
     - READ R of sector S at k and full WRITE of S at k+1. The WRITE lands at
       k+4, R finds a double error at C and its replay reads the younger data.
     - serious
     - WRITE, FILL and sector-1 EVICT are held at H while an older request to
       the same sector is at D, L or C or waits for a replay.
     - ``test=ecc``; pipeline model
   * - DR-4
     - A partial WRITE to a weak line goes to the BCH unit at k+5, but its
       merge and write-back were fixed at k+6 and k+7.
     - serious
     - Partial writes to weak lines, and those that meet a double error, merge
       at the BCH unit's output, with the write-back booked for the cycle the
       merged data is due.
     - ``test=rmw_flagged``, ``test=hazards``; pipeline model
   * - DR-5
     - The kit's macro models OR the write data into the old word, so March
       C- fails every row and every line is disabled.
     - serious
     - The project's own models of the four macro types, with plain overwrite
       and fault hooks.
     - ``test=bist`` on a fault-free array, every line clean
   * - DR-6
     - Power-on with the clock running: the gate enables reset to idle and
       close the root gate, so flip-flops behind it never see a reset edge.
     - serious
     - Every gate enable is forced on while its domain's synchronized reset is
       asserted.
     - four-state simulation after reset on RTL and netlist; reset runs
   * - DR-7
     - A ring request for BIST while a line is dirty and requests are in
       flight. March C- overwrites the dirty line.
     - serious
     - BIST from the ring is refused unless the bank is empty and no valid,
       enabled entry is dirty. Whole entries can be read through the ring for
       a flush.
     - ``test=bist``
   * - DR-8
     - A dirty line's tag entry takes a double error. The READ answered MISS,
       the controller refetched stale data and a later FILL rewrote the entry.
     - serious
     - With an uncorrectable entry and no hit the request answers ERROR, and
       the entry is retired as disabled.
     - ``test=ecc``
   * - DR-9
     - A 213 um core leaves a 45 um middle band for the 46.8 um tag macro, at
       about 81% local density.
     - serious
     - A first core of about 196 x 232 um with a 64 um middle band, fixed at
       RTL freeze.
     - placed design and the floorplan check in CI
   * - DR-10
     - A registered ``rsp_ready`` makes the east register drop a cycle per
       sector, and the clean stream falls to 17 GB/s.
     - serious
     - ``rsp_ready`` loads the output register and advances the queue in its
       own cycle within 445 ps, with the east registers on a short branch.
     - ``test=stream`` with ``rsp_ready`` toggling; port timing at sign-off
   * - DR-11
     - At one request every fourth cycle the root gate never closes.
     - minor
     - Branch gates for the tiles, BCH lanes and response queue, and the power
       scripts report the share drawn with the root open and no stage valid.
     - power scripts on the final netlist

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-12
     - A request held at H for a write-back reaches D in a cycle that another
       write-back had booked with an acceptance bubble made long before, so a
       read and a write meet at one macro port.
     - serious
     - Booked write-backs own their port. A request is held at H while its D
       cycle is booked for its tile, and before T while its tag read cycle is
       booked for a tag write.
     - ``test=hazards``; pipeline model
   * - DR-13
     - A damaged entry of a dirty line is retired by a request for another
       address. The next READ of the dirty line answers MISS, and the
       controller refetches stale data.
     - serious
     - A sticky lost bit per set. Every miss in a lost set answers ERROR until
       BIST or a ring write clears it.
     - ``test=ecc``
   * - DR-14
     - A line with only sector 0 valid and dirty becomes the victim. The
       sector-1 EVICT answers MISS and changes nothing, so every FILL is
       refused with the same victim.
     - serious
     - A sector-1 EVICT that matches always clears both valid bits and dirty,
       also when it answers MISS.
     - ``test=basic``; ordering model
   * - DR-15
     - Two stuck bits in one tag entry make it uncorrectable after every
       rewrite, so every miss in its set answers ERROR and the set is lost.
     - serious
     - A disable bit per entry in flip-flops, set by BIST and by retirement,
       read before the entry's check.
     - ``test=ecc``, ``test=bist``
   * - DR-16
     - A dirty-line count cannot be kept right once an entry with an unknown
       dirty bit is retired, so BIST is either let through over a dirty line
       or refused for ever.
     - serious
     - No count. A ring BIST request drains the bank and reads the 64 tag rows.
     - ``test=bist``
   * - DR-17
     - A reset asserted asynchronously but used synchronously reaches the
       flip-flops untimed, so some take it a cycle late and a register write
       can outlast a ring reset.
     - serious
     - Each reset passes through a plain two-stage synchronizer, so assertion
       and release are both timed. A reset lasts at least four cycles.
     - reset runs; timing of the synchronized resets at sign-off

Implementation changes
----------------------

DR-18 was a change made when the testbench showed its failing case on the
first pipeline. The plan was then reviewed again with it, and DR-19 to DR-26
are that review's findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-18
     - A partial WRITE hit writes its tag row with dirty set at H. At C its
       read finds an uncorrectable word, so it answers ERROR and writes no
       data, yet the line is left dirty. An ERROR hit also moved the
       pseudo-LRU.
     - serious
     - Dirty and pseudo-LRU bits in flip-flops, updated in request order
       after the response, and skipped for an ERROR.
     - ``test=ecc``
   * - DR-19
     - ``rsp_ready`` is held low, a READ miss waits at H for an older hit's
       update, and a younger request has read its tag row in T. A register
       read of set 20 takes the free tag port, so the request in T decodes
       row 20 as its own set, and a FILL there writes row 20 into it.
     - serious
     - A register read takes the tag port only when no request holds a read
       row that it has not used.
     - ``test=ring`` (register read during a long hold)
   * - DR-20
     - An entry of a dirty line becomes uncorrectable in a set that no
       request touches. The ring's BIST scan skips it as already lost,
       although nothing marked it, and March C- destroys the line without a
       LOST mark.
     - serious
     - The scan retires every uncorrectable entry that it reads, and BIST is
       refused while any set is lost.
     - ``test=bist``
   * - DR-21
     - Neither core reset nor BIST clears the dirty flip-flops, so a victim
       description after BIST can show a dirty invalid way.
     - minor
     - Both clear them.
     - ``test=bist``, ``test=core_reset``
   * - DR-22
     - With updates deferred, ENTRY can show valid1 set by a FILL but dirty
       not yet set by an older WRITE, a state that never existed between two
       requests.
     - minor
     - A register read of a set waits while an older request of that set has
       an update to apply.
     - ``test=ring``
   * - DR-23
     - FILLs that allocate in one set wait for each other's update, applied
       only after the response leaves, so they run at one every five cycles
       and stall without bound while ``rsp_ready`` is low.
     - minor
     - Updates are applied once their status is known, or the rate is stated
       in the interface.
     - ``test=basic`` (same-set FILL rate)
   * - DR-24
     - With no tag write on a WRITE, a single error in an entry of a set that
       sees only hits is never written back, and a second flip makes the
       entry uncorrectable.
     - minor
     - A lookup that corrects an entry writes the corrected row back.
     - ``test=ecc``
   * - DR-25
     - A sector-1 EVICT that answers ERROR in a lost set has no stated effect
       on valid and dirty.
     - minor
     - It clears valid0, valid1 and dirty, as on MISS.
     - ``test=ecc``
   * - DR-26
     - Partial writes to weak lines of one tile book their BCH write-backs at
       an even distance, which meets reads two cycles apart, so the rate
       falls to five sectors in eleven cycles.
     - minor
     - Book the write-back at an odd distance.
     - ``test=rmw_flagged``

Clock gating of release 1.2
---------------------------

Release 1.2 adds stage gates under the root gate and on the free clock, holds
the macros off in scan shift, and moves cells off the critical paths to a
higher threshold voltage (see *Pipeline*, section Clock gating). The plan of
these changes was reviewed once before the RTL changed, against the
specification alone. DR-27 to DR-36 are that review's findings, in its order.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-27
     - At quarter load a single gate over all of tag_lookup opens for the
       request's cycles in T and H and again for its pseudo-LRU and dirty
       update, so it is open in three or four cycles of four, and the 64
       sets' state bits with their 190 enable gates are clocked in each.
     - moderate
     - Two gates in tag_lookup. The pipeline gate serves stages T and H,
       the maintenance read, the BIST compare and the event counters. The
       state gate serves the disable, dirty and pseudo-LRU bits and opens
       only for an applied update, a retirement or a BIST strobe.
     - power ratios at quarter load, and the power breakdown's rows by gate
       in record *Release 1.2*
   * - DR-28
     - A strobe register that is set in a stage's last valid cycle must
       clear one cycle later. If the unit's enable holds only the stage
       valid bits, the strobe stays high until the next request, and a
       counter on the free clock counts every idle cycle.
     - serious
     - Each enable holds every condition under which a register of its unit
       loads, strobes and counters included (the unit's busy and pending
       flip-flops, the valid bits of the stage that feeds it).
     - ``make proof-stage-gates``, which compares every output of the unit
       from reset over every input sequence (every gate but mbist's);
       ``make proof-mbist-gate`` for mbist's; ``test=ecc`` (event counts)
   * - DR-29
     - If BIST's phase register reset to idle, no enable term would be high
       after reset, and the boot BIST would never start behind a closed
       gate.
     - moderate
     - The phase resets to HOLD, and ``~rst_n`` (in reset) is a term of
       every stage enable, so the gate is open through reset and BIST starts
       at its release.
     - every testbench run, each of which starts with the boot BIST, and
       ``test=bist``; ``make proof-mbist-gate``, whose bad input drops the
       ``~rst_n`` term and is found to fail
   * - DR-30
     - In capture, ``test_mode`` holds every gate open, so a stuck-at fault
       on a stage enable, such as the ``lookup_valid`` term, is not observed
       by scan, and BIST opens the gate through another term.
     - moderate
     - Every gate but the 13 macro gates takes ``scan_en`` alone as its
       test enable and follows its enable, which scan flip-flops drive, in
       capture: the six stage gates from release 1.2 on, the root and six
       branch gates in the RTL and the inferred gates through the layout's
       scan swap after release 1.2. The macro gates keep ``test_mode &
       ~scan_en``, since their enables show only through a macro read.
     - ``make scan-capture`` (every gate that clocks flip-flops must follow
       its enable, and the enables observed by four patterns are counted);
       ``make scan-capture-cases`` (gates held open, and a shut gate with its
       enable tied high)
   * - DR-31
     - In shift, ``scan_en`` opens the macros' own gates as well, so every
       macro clock still runs at 100 MHz with its enable held low.
     - minor
     - The macro gates shut while ``scan_en`` is high, with test enable
       ``test_mode & ~scan_en`` so that they open in capture, and chip and
       write enables are held low in shift.
     - ``make shift-power`` (no macro enabled in shift); setup at SS of the
       macro ports at sign-off
   * - DR-32
     - The proofs hold the gate open, so a gate that opens too often passes
       them. Only one dropped term is tried, and a proof from reset may not
       cover a reset in mid-traffic.
     - moderate
     - The power runs report the power behind each gate. Each enable term of
       the five proved gates was dropped in turn once: 23 of 27 were found
       needed, and four were not (``~rst_n`` of the pipeline gate and of the
       merge's gate, which stays so that every register takes its reset,
       and two of issue control's terms, whose removal together left the
       proof without an answer). The proofs hold ``rst_n`` only for the
       reset cycles and leave it free afterwards.
     - record *Release 1.2*; ``make proof-stage-gates-case``
   * - DR-33
     - The plan called the term ``~rst_n`` "not in reset". Written as
       ``rst_n``, the gate would open in every cycle after reset, which no
       functional test sees.
     - minor
     - The term is ``~rst_n``, in reset. Resets are synchronous, and the
       root gate's enable is set in reset, so every gate passes edges then.
     - ``make four-state``; the idle phase of the power breakdown, in which
       no gate below the root gate draws power
   * - DR-34
     - A clock buffer has no data path and passes any slack test, so a
       threshold swap may slow a branch and break hold. Several swaps on one
       path can each keep 40 ps and together leave under 15 ps.
     - moderate
     - The swap leaves the clock network alone, times again after each
       round and undoes every swap that leaves setup at SS under its margin
       or breaks hold at FF in either mode.
     - the swap stage's report; sign-off timing in both modes
   * - DR-35
     - The stage gates add a level under the root gate, so the tree builder
       may add delay buffers on the free clock to balance it, and those
       buffers toggle in idle.
     - moderate
     - The clock tree is built as before, the free clock's buffers and
       power are measured in the idle phase, and the root gate is not moved.
     - idle phase of the power breakdown; hold at FF in both modes
   * - DR-36
     - The share of flops behind gates and the root-open phase were not
       defined, so the figures of releases 1.1 and 1.2 could be taken in
       different ways.
     - minor
     - Flops are counted on the final netlist, every flop of both clocks,
       spare flops counted as ungated. The root-open phase is the load run's
       window with the root gate forced open and no request, the same in
       both releases.
     - ``scripts/netlist_figures.py``; ``make power-ratios``

Speed grade of release 1.3
--------------------------

Release 1.3 builds the layout at 870 ps and signs the same layout off at
943 ps as well. The review of release 1.2 gave DR-37 to DR-40, and the trial
of release 1.2's RTL at 870 ps (record *Release 1.3*) gave DR-41 to DR-43.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - DR-37
     - The root, branch and inferred gates open by ``test_mode`` in capture,
       so a stuck enable of any of them ships undetected.
     - moderate
     - See DR-30: ``scan_en`` alone is their test enable.
     - ``make scan-capture``, with a stuck root enable as its bad input
   * - DR-38
     - Shift power holds apart the 26,464 pins that the macros' outputs
       feed, because the simulation leaves those outputs unknown, while in
       silicon that logic switches with the chains.
     - minor
     - The shift run resets the bank, lets the boot BIST end and fills and
       reads one set before ``scan_en`` rises, so every macro output is
       known, and no pin is held apart.
     - ``make shift-power``, with a shift from power-up as its bad input
   * - DR-39
     - The worst paths that the floorplan document gives are those of an
       older base, so an integrator reads margins that the shipped layout
       does not have.
     - minor
     - *Floorplan and power grid*, section Worst paths, gives the paths of
       the release's own sign-off run and the next remedy for each.
     - the release's sign-off run
   * - DR-40
     - The threshold swap sums the leakage of the report lines that parse
       and skips the rest, so a damaged line lowers the figure silently.
     - minor
     - The pricing stops when the cells priced differ from the cells asked
       for.
     - ``make vt-swap-case``
   * - DR-41
     - At 870 ps ``rsp_ready`` reached the response event flags 2.1 ps
       inside setup at SS, behind seven hold buffers that a 12 ps margin
       ahead of routing had put there, which sign-off found 61 ps above
       their hold limit.
     - serious
     - Hold is mended to its 12 ps margin after routing, on the extraction,
       with the constraints read after the parasitics; before routing the
       margin stays at 5 ps.
     - sign-off timing at SS and FF in both modes
   * - DR-42
     - The event flags, which ``rsp_ready`` reaches, sat behind the root and
       queue gates 58.9 ps after the port registers' mean clock arrival,
       against 43.5 ps at 870 ps.
     - moderate
     - The flags are clocked by the free clock beside the east register.
     - sign-off's clock check (port skew)
   * - DR-43
     - The power workload ran the testbench at 943 ps while the grade is
       signed off at 870 ps, so its power and IR drop could not be priced.
     - moderate
     - The grade's design description runs every testbench run at 870 ps.
     - sign-off's power and IR drop at the 1.15 GHz grade

Core reset at the ports
-----------------------

Cases worked through the core reset of release 1.3 at the register ring and
the request ports gave DR-44 to DR-46. Each is fixed in the RTL of release
1.3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-44
     - A six-cycle core reset that ends 1.5 ns before R0 of a write of 9 to
       MAP_SET: the ring node raises the request on a delayed copy of the
       core's reset level, the core performs the write, and the node then
       sees the level, drops the request and sends an error reply, leaving
       MAP_SET at 9.
     - moderate
     - The core side of the crossing answers every request exactly once,
       also while the core is in reset (refused, error reply), and keeps its
       acknowledge through the reset. The ring node never drops a request.
     - reset testbench, ``write_sweep``
   * - DR-45
     - A core reset of 4 cycles that starts 22 cycles after C1 of a read:
       after the reset the core serves the still raised request again and
       rewrites the held read data less than one ``clk`` cycle before the
       ``ring_clk`` edge that takes it.
     - moderate
     - As DR-44: an access answered before the reset is not served again.
     - reset testbench, ``read_sweep`` and the held data watch
   * - DR-46
     - ``rst_n`` falls near a ``clk`` edge, and the core's synchronizer
       takes it one edge before the port mask's own synchronizer, so
       ``req_ready`` is high for one edge while the core is in reset and a
       request is transferred and lost.
     - minor
     - The core's synchronized reset itself masks both ports, and no
       second synchronizer takes ``rst_n``.
     - reset testbench, ``port_reset``
