Pachanga-LLC bank specification
===============================

The bank ``llc_bank`` is one 32 KB slice of a 4 MB last-level cache for a
client applications processor: 8 ways, 64 sets and 64-byte lines of two
256-bit sectors, protected by a per-word SEC-DED code on the fast path and a
DEC-TED BCH code for lines that BIST has found weak. It is built in ASAP7 as
one flat level of about 50,000 instances and 13 SRAM macros, in two speed
grades of one layout: 1.15 GHz (870 ps at SS, 0.63 V, 100 C), for which the
layout is built, and 1.06 GHz (943 ps), which the same layout meets. What
is visible at the ports and registers is specified in *Interface of the cache bank*. This document gives the
organisation, the pipeline, clocking, floorplan and power grid, and the
budgets that they are sized from.

The design follows the source paper on adaptive fault-tolerant caches for
low supply voltages (section III, Adaptive cache fault-tolerant architecture,
parts A and B): a memory test writes a fault flag into each line's tag entry,
clean lines use a cheap code on the fast path, lines with a single faulty
cell in a word take the stronger code, and lines beyond the stronger code's
reach are disabled.

Storage
-------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Row
     - Contents
   * - ``fakeram7_256x256``
     - 4
     - {way[0], set, sector}
     - data; macro m holds ways 2m and 2m+1
   * - ``fakeram7_256x32``
     - 4
     - as its data macro
     - 8 SEC-DED check bits for each 64-bit word
   * - ``fakeram_256x64``
     - 4
     - as its data macro
     - 15 BCH check bits for each word, 60 bits used
   * - ``fakeram7_64x256``
     - 1
     - set
     - eight 32-bit tag entries

A data macro, its SEC-DED macro and its BCH macro form a *tile*, with the
registers that sit beside them. The codes are defined in *Error-correcting
codes*. Every write encodes both word codes, so that a word with a SEC-DED
double error on a clean line can be read again with its BCH check bits and
corrected. The macros have no bit mask, so every tag write rewrites the eight
entries of a row from the row that the same request read.

The simulation models of the four macro types are the project's own. They
have the kit's ports and a plain overwrite, because the kit's model of
``fakeram7_64x256`` is an empty stub and its other models OR the write data
into the old word. They take planted stuck-at and soft faults from a package
of the testbench.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``llc_bank``
     - top, ports, clock gating structure
   * - ``req_stage``
     - input registers, acceptance, credits and bubbles
   * - ``tag_lookup``
     - tag read and check, compare, state update, tag write, disable and
       lost bits
   * - ``plru``
     - tree pseudo-LRU in flip-flops, seven bits a set, skips disabled ways
   * - ``data_tile``
     - one tile with its I/O registers (four copies)
   * - ``secded_enc``, ``secded_dec``
     - (72,64) word code
   * - ``tag_ecc``
     - (32,26) entry code
   * - ``bch_enc``
     - (79,64) encoder
   * - ``bch_lane``
     - one pipelined DEC-TED decoder lane
   * - ``bch_unit``
     - lane dispatch, replay queue and in-order completion
   * - ``rmw_merge``
     - byte merge of the corrected sector with the write data
   * - ``rsp_queue``
     - in-order response queue and the east output register
   * - ``mbist``
     - March C- over all 13 macros, line classification, flag write
   * - ``ring_node``
     - register ring node on ``ring_clk``
   * - ``bank_regs``
     - configuration, ID, STATUS with its saturation and pending-error
       bits, error counters and BIST control on ``clk``
   * - ``clock_gate``, ``sync_2ff``, ``reset_sync``, ``handshake_sync``
     - wrappers of the ICG cell and the synchronizers
   * - ``sram_data``, ``sram_secded``, ``sram_bch``, ``sram_tag``
     - wrappers of the macros

Pipeline
--------

A request transferred at clock edge k moves through the stages below. The
pipeline never stalls after its data read. Conflicts are settled ahead of D,
by withholding ``req_ready``, by holding a request before T or at H, and by
queueing at the BCH unit and the response queue. The implemented stages,
bookings and bypasses are described in *Pipeline*.

.. list-table::
   :header-rows: 1

   * - Stage
     - Edge
     - Work
   * - A
     - k
     - request registered at the west edge
   * - T
     - k+1
     - tag macro read
   * - H
     - k+2
     - tag entries checked and corrected, tags compared, hit way and flag
       found, hazards checked
   * - D
     - k+3
     - victim chosen from the set's pseudo-LRU and dirty bits; data and
       SEC-DED macros read, and the BCH macro for a weak line or a replay
   * - L
     - k+4
     - macro outputs registered beside each data macro
   * - C
     - k+5
     - four words checked and corrected by SEC-DED; weak lines and double
       errors go to the BCH unit
   * - R
     - k+6
     - response registered at the east edge, taken by the receiver at k+7

A partial WRITE to a clean line merges at M (k+6) and writes data, SEC-DED
and BCH back at W (k+7). A partial WRITE to a weak line, or one that meets a
double error, merges at the BCH unit's output, and its write-back is booked
for the cycle in which the merged data is due.

Rules settled after review
~~~~~~~~~~~~~~~~~~~~~~~~~~

The following rules close cases that the first plan left open. Each has a
row in *Design review* and a testbench case.

* A booked write-back owns its macro port. The bank keeps a booking of the
  coming cycles for each tile's port and for the tag port. A request is held
  at H while the cycle in which it would reach D is booked for its tile, and
  before T while its tag read cycle is booked for a tag write. The acceptance
  bubbles in ``req_ready`` remain for throughput, and correctness does not
  rest on them.
* A sticky *lost* bit for each set is set when a damaged tag entry is
  retired. While it is set, every request that misses in that set answers
  ERROR. A core reset, BIST and the LOST registers clear it.
* One disable bit for each of the 512 tag entries is kept in flip-flops. BIST
  sets it for an entry with two or more failing bits, and retiring a damaged
  entry sets it too. Lookup ignores a disabled entry before its SEC-DED check,
  so two stuck bits in one entry cost one way and not the whole set.
* There is no count of dirty lines, because an uncorrectable entry would make
  it wrong. A ring request for BIST drains the bank and reads the 64 tag rows,
  and is refused while any enabled, correctable, valid entry is dirty.
* Each reset passes through a plain two-stage synchronizer on its own
  free-running clock, so that its assertion is timed as well as its release.
  A reset must last four cycles of its clock. Every clock-gate enable is
  forced on while its domain's synchronized reset is asserted.
* A sector-1 EVICT whose tag matches always clears valid0, valid1 and dirty,
  also when sector 1 is not valid and the status is MISS, so that a line with
  only sector 0 valid can be freed.
* Dirty bits and pseudo-LRU bits are kept in flip-flops and updated in
  request order after each response has left, because a hit only learns at C
  whether its data is uncorrectable, and an ERROR must change neither. The
  dirty field of a tag entry in the macro is written as zero, and ENTRY and
  the BIST dirty scan report the flip-flop. A WRITE then needs no tag write.
  A request that reads these bits (a miss for its victim description, a FILL
  without a match) waits at H while an older request of its set has an update
  still to apply, and so does a register read of an entry of that set. Core
  reset and BIST clear the dirty flip-flops.
* A register read of the tag macro takes the tag port only in a cycle in
  which no request holds a tag row that it has read and not yet used, so a
  long hold at H cannot leave a younger request with another set's row.
* Every lookup that corrects a single error in a tag entry books a tag write
  that stores the corrected row, as a FILL does, so that single errors are
  scrubbed before a second one makes the entry uncorrectable.
* The scan that precedes a ring-requested BIST retires every uncorrectable
  entry that it reads, as a lookup would (disable bit, lost mark,
  TAG_UE_COUNT, dirty cleared), and BIST is refused while any set is lost.
  The controller sees LOST, deals with the lost sets, clears the marks and
  asks again.

Read path timing
~~~~~~~~~~~~~~~~

The 7-cycle bound fixes one stage per edge on the read path, so each stage
must fit 870 ps at SS less 28 ps of setup uncertainty, with 5% derate on
cells and wires and 10% on the macros, whose Liberty is typical only. The
macros give 218 ps from clock to output and need 50 ps of setup, or 240 ps
and 55 ps derated.

.. list-table::
   :header-rows: 1

   * - Path
     - Main delays
     - Budget
   * - input pin to A
     - 425 ps outside, port buffer
     - 870 - 425 - 28 = 417 ps inside
   * - A to tag macro (T)
     - register, 40 um of wire, macro setup 55 ps
     - 842 ps
   * - tag macro to H
     - macro 240 ps, entry check (six XOR levels), 21-bit compare, hit way
     - 842 ps, about 650 ps used
   * - H to data macros (D)
     - set's 15 pseudo-LRU and dirty bits selected, tree walk over the
       enabled ways, dirty-victim test, issue decision, 100 um to the tiles,
       macro setup 55 ps
     - 842 ps, the longest control stage
   * - data macros to L
     - macro 240 ps, 20 um to the tile channel
     - 842 ps
   * - L to C
     - 100 um to the middle band, word select, SEC-DED check and correction
     - 842 ps, the longest read stage
   * - C to R
     - queue bypass, 100 um to the east edge
     - 842 ps
   * - R to output pin
     - clock latency, register, port buffer
     - 870 - 470 - 28 = 372 ps

The port budgets are the same in picoseconds at both grades, so the faster
grade takes its 73 ps from the logic inside. The output budget leaves about
230 ps for clock latency at the east
registers, so they sit on a short branch of the tree. ``rsp_ready`` alone
drives logic in its own cycle: it loads the east register and advances the
queue head within 372 ps, because a registered ready would halve the clean
stream.

Sizing
~~~~~~

The number of BCH decode lanes (``BCH_LANES``) was chosen by trial synthesis
of the whole bank at 943 ps, with every other setting unchanged, to come
nearest the planned size of about 50,000 instances. Three lanes also need a
response queue of 12 slots instead of 8.

.. list-table::
   :header-rows: 1

   * - ``BCH_LANES``
     - Cells after synthesis
     - Weak sector every
   * - 1
     - 44,640
     - 4 cycles
   * - 2
     - 47,735
     - 2 cycles
   * - 3
     - 57,042
     - 1.33 cycles

Two lanes are kept. With scan flops, port buffers and timing repair, the placed
bank holds 54,545 cells, 5,913 taps and end caps and the 13 macros after
detailed placement.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Modes
   * - ``clk``
     - ``clk``
     - 870 ps (1.15 GHz grade), 943 ps (1.06 GHz grade)
     - func
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - func
   * - ``clk``, ``ring_clk``
     - same ports
     - 10 ns each (scan shift)
     - shift

Uncertainty is 28 ps for setup and 8 ps for hold on every clock. In mode
func, ``scan_en`` and ``test_mode`` are 0. In mode shift they are 1 and the
sixteen chains shift at 100 MHz. Chains never mix the two clocks, so no
lockup latch is needed. Register accesses cross between ``ring_clk`` and
``clk`` by a four-phase request and acknowledge handshake whose levels pass
through two-stage synchronizers, with address and data held stable while the
request is high.

Clock gating
~~~~~~~~~~~~

The input stage, the gate-enable flip-flops and the synchronizers sit ahead
of a root gate, and the rest of the core domain behind it. The root enable is
a flip-flop output (a request accepted last cycle, the pipeline busy, the
response queue not empty, BIST busy, a register access pending, or reset), so
it arrives early in the cycle. Below the root, branch gates serve the four
tiles, the BCH lanes and the response queue, and every wide stage register
sits behind a leaf gate enabled by that stage's valid bit and operation. The
macro clock pins are gated by the same enables, so that a clean read enables
three macros: the tag macro, one data macro and its SEC-DED macro. Every gate
is an ICG. The test pin of the root, branch, stage and leaf gates is driven
by ``scan_en`` alone, so that these gates are open in shift and follow their
enables in capture. The macro gates take ``test_mode & ~scan_en`` and shut
while ``scan_en`` is high (*Pipeline*, section Clock gating).

At one request every fourth cycle the root stays open, so the quarter-load
target needs the power drawn with the root open and no stage valid to stay
under about 20% of full load. Idle power is bounded by the closed root,
because gating at the leaves alone would leave the trunk of the tree toggling.

The root gate must be shut whenever the bank is idle, that is when all of
the following hold:

* no request is accepted in the cycle, and none is held in the input stage,
  in a pipeline stage, in the BCH unit or in the response queue
* no write-back, pseudo-LRU or dirty update, or tag event is pending
* no register access is being served, and no dirty-line scan runs
* BIST is not running

The enable flip-flop samples these conditions at every edge, so the gate
passes the edge at the end of the last busy cycle and one more. Seen from the
ports, with no request outstanding, the gate passes no ``clk`` edge from the
16th after the last transfer on the request or response port, and none after
the first edge that follows the answer to a register access. A register
access opens the gate itself. In the cycle after the core takes the request,
the access only wakes the gate, and every access spends that cycle whether
the gate was open or shut. A register access on an idle bank therefore costs
no latency over one on a busy bank, and its reply time is the one that
*Interface of the cache bank* (section Reply time) gives.

Scan capture
~~~~~~~~~~~~

A pattern is shifted in and out with both clocks at 10 ns, as in mode
shift. Between load and unload lies one capture frame of 20 ns, in which
``test_mode`` stays high and ``rst_n`` and ``ring_rst_n`` stay high. Times
below count from the capture edge of ``clk``.

.. list-table::
   :header-rows: 1

   * - Time
     - Event
   * - -20 ns
     - last shift edge of both clocks
   * - -5 ns
     - ``scan_en`` falls
   * - 0
     - ``clk`` rises once (capture)
   * - 5 ns
     - ``ring_clk`` rises once (capture)
   * - 15 ns
     - ``scan_en`` rises
   * - 20 ns
     - first unload edge of both clocks

The two capture edges are staggered because the trees of ``clk`` and
``ring_clk`` are not balanced against each other. A ``ring_clk`` register
fed from the core domain captures the value that ``clk`` has just launched.
The macros are clocked through their open gates at the capture edge like any
register, but their read data at that edge is what the last shift edge
read, so registers behind a macro capture a value that the pattern does not
set.

``test_mode`` reaches only the test pins of the 13 macro gates, through
``test_mode & ~scan_en``. The bank has no clock multiplexer, no reset bypass
and no asynchronous set or clear, since both resets are synchronized by
plain flip-flops. The clock network is therefore the same in capture as in
func, and the hold check of mode func at FF covers every capture path
between registers of one clock, since a hold check of one clock does not
depend on its period. Every other gate follows its enable in capture, as in
func, so a stuck enable changes what the registers behind the gate capture.
The enable paths are timed by mode func on the same clock network. A macro
gate is open in capture, and its enable can only be seen through a read of
its macro.

Because the root gate follows its enable, a pattern that loads the root
enable flip-flop with 0 leaves every register behind the root gate
unchanged, and shows that enable stuck at 1. A pattern that loads 1 shows it
stuck at 0. A pattern set needs both kinds, and the same holds for every
gate.

Mode func leaves these capture paths untimed:

* crossings between ``clk`` and ``ring_clk``, which func treats as
  asynchronous (no hold check, setup bounded to one core period)
* ``rst_n`` and ``ring_rst_n``, which func bounds by a maximum delay without
  a hold check
* ``scan_en``, which is constant in func and in shift but changes twice in
  the frame

The capture constraints (mode capture) time them with both clocks at a
period of 20 ns, ``ring_clk`` rising 5 ns after ``clk``, and every input
changed by the tester 15 ns into the frame. Each crossing then has 5 ns of
setup (``clk`` to ``ring_clk``) or of hold (``ring_clk`` to ``clk``).

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - clock
     - 870 ps at SS for the 1.15 GHz grade and 943 ps for the 1.06 GHz
       grade, on one layout, both modes signed off at SS and FF
   * - idle standard-cell power (clock running, no requests)
     - at most 15% of full load (a request every cycle), at TT
   * - quarter load (a request every fourth cycle)
     - at most 40% of full load
   * - flip-flops behind clock gates
     - at least 92%
   * - macros enabled by a clean read
     - at most three
   * - SLVT cells
     - at most 35%
   * - static IR drop
     - 3% per rail at 1.25 times the workload's power, so 2.4% at its own
       power
   * - clean read hit latency
     - 7 cycles
   * - clean stream
     - one sector a cycle (36.8 GB/s at 1.15 GHz, 34 GB/s at 1.06 GHz)
   * - weak stream
     - one sector every 4/N cycles, N = ``BCH_LANES`` (planned 2)

The IR workload is back-to-back masked writes to weak lines across all four
data macros (testbench run ``test=rmw_flagged``), with each macro enabled
every cycle at 8 mW (256x256), 4 mW (64x256), 3 mW (256x64) and 2 mW
(256x32) at 1.06 GHz, 56 mW for the thirteen. A macro enabled every cycle
draws in proportion to its clock, so the 1.15 GHz grade takes them at
8.67, 4.34, 3.25 and 2.17 mW (scaled by 943 / 870). Static drop is linear in current, so 3% at
1.25 times that power is 2.4% at the workload's own power.

Floorplan
---------

RTL freeze was declared on 2026-12-20 with the RTL of the commit that
keeps the BIST read issue apart from its result arrays. Later RTL changes
need a reason from a report, a review or a failing test. The outline was
fixed then from the frozen design's area at 53% utilization (cells, taps and
macros over the core area): a core of 199.206 x 232.2 um (46,256 um2, aspect
1.17) inside a die of 203.526 x 236.52 um (48,138 um2), with 52.6% at the
floorplan and 56.4% after routing. The thirteen macros cover
16,942 um2 (4 x 2,793 + 4 x 351 + 4 x 702 + 1,556). With about 7,000 um2 of
cells the core is about 45,000 um2. Two rows of 84 um tiles and a middle band
that holds the 46.8 um tag macro with its halos need about 232 um of height,
so the first core is about 196 x 232 um (aspect 1.18) with a middle band of
about 64 um. The derivation from the macro views, the pin counts per edge and
the power grid are given in *Floorplan and power grid*.

Verification
------------

The specification and a transaction-level reference model in SystemVerilog
come first. Two Murphi models, described in *Protocol models*, check the
request ordering and the pipeline cycle by cycle. The self-checking testbench
and its runs are described in *Verification*.
