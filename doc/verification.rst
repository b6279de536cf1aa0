Verification
============

The bank is verified at its ports by one self-checking testbench,
``llc_bank_tb`` (``tb/llc_bank_tb.sv``), against a transaction-level reference
model, ``llc_ref_model`` in ``tb/llc_ref_pkg.sv``. The testbench drives the
request, response and ring ports, plants faults in the macro models through
``tb/llc_fault_pkg.sv``, and checks every response and every register reply
against the model. A run prints ``BENCH PASS`` as its last line only when every
check passed.

Reference model
---------------

The model holds what the bank stores: the data of every sector as written, the
soft errors and stuck bits of every row of the four macro types, the tag entry
of every line with its state and flag, the disable bit of each entry, the lost
mark and pseudo-LRU bits of each set, and the registers. It executes one
request at a time, in the order in which the requests were transferred, which
is the order that *Interface of the cache bank* (section Order) defines. It
has no notion of cycles.

Every lookup that corrects or retires a tag entry rewrites its row, so the
model clears the soft errors of that row. A BIST requested through the ring
first scans the 64 rows and retires every uncorrectable entry as a lookup
would. The model then refuses BIST when a set is lost or when an enabled,
correctable, valid entry is dirty. Core reset and BIST clear every dirty bit,
and a sector-1 EVICT of a matching line clears valid0, valid1 and dirty
whatever its status.

Errors are found by comparing what a row would read back with what was
written. For each word the model counts the bit errors that each code sees
(data and SEC-DED check bits, or data and BCH check bits) and takes the outcome
that *Error-correcting codes* gives for that count. A clean line is read by
SEC-DED, and a double error replays the whole sector through BCH. A weak line
is always read by BCH. A word with four or more errors under BCH is decoded as
that document (section Decoding) states. Its syndrome is looked up in a table
of the 3,160 patterns of one or two errors. A pattern that is found is applied,
which miscorrects the word, a zero syndrome passes the word unflagged, and any
other syndrome makes it uncorrectable. A correction of a check bit alone counts
as CORRECTED, as the status table of *Pipeline* states. The check bits of both
word codes and of the tag entry code are built from the definitions in
*Error-correcting codes* (the columns by rule and the BCH check bits from the
generator). They are needed to know whether a stuck check bit disagrees with
the stored word. The mask tables of that document were used only to check the
model's codes.

BIST is modelled from the stuck bits alone, counted in each word over its
data, SEC-DED and BCH bits. A line is weak when it has stuck bits but no word
of its two rows has more than one, and disabled when a word has two or more.
Stuck bits in the unused BCH bits ``[63:60]`` are not tested and leave the
line clean. An entry with two or more stuck bits gets its disable bit. A line
that fails March C- but passes the classification cannot be made with the
stuck and flipped bits that the macro models take, so that rule is not
exercised.

The model was written from the specification alone, without the RTL. Where the
specification leaves an outcome open (three or more errors in a clean word, a
miss in a set whose ways are all disabled, a stuck bit in an entry whose
contents BIST left unknown, a single tag error present when the scan refuses
BIST), the model records it, and the testbench fails the run. A case that
depends on such an outcome is therefore a fault of the testbench.

Four points that the interface manual does not state in so many words are
read as follows:

* A line whose entry has its disable bit counts as disabled in BIST_RESULT.
* While BIST runs after a core reset, a read of STATUS may get an error reply
  or a reply with BIST_BUSY set. FLAG_MAP and ENTRY always get an error reply.
* The tag macro holds the dirty field as zero, as *Pachanga-LLC bank
  specification* (section Rules settled after review) states, so a stuck bit
  in that field or in the check bits is judged against the entry with dirty
  clear.
* Whether the scan ahead of a ring BIST writes back or counts a single error
  in an entry is not stated. A single error present when the scan refuses BIST
  is therefore taken as an open outcome.

Testbench
---------

``clk`` runs at the period given by ``+period_ns`` (0.943 ns by default, and
0.870 ns in every run of the 1.15 GHz grade's sign-off), and
``ring_clk`` at ``+ring_period_ns`` (10 ns by default) with a phase offset of
``+ring_phase_ns`` (3.217 ns by default). The edges of both clocks are set
from absolute times, so that neither drifts against the other. Requests are
taken from a queue and offered back to back or with the gaps that a case sets,
and the model executes each one at the edge that transfers it. Responses are
compared in order, status and data, with the tag field of a victim description
ignored only for a way that was never filled. The testbench also checks that
an offered response holds its data until it is taken, that ``req_ready`` and
``rsp_valid`` are low from the second edge after ``rst_n`` falls until BIST
ends (so that no transfer happens from the third edge on), that BIST lasts at
least 2,000 cycles after a reset, and that ``ring_out_valid`` is low through a
ring reset and the two edges after it. Addresses carry random bank-select
bits, which the bank must ignore.

Soft errors are planted only when no request is in flight and the last
write-back has had 16 cycles to finish, so that the macro models and the model
apply them at the same point of the order. Stuck bits are planted before a
core reset or a BIST from the ring. In a tag entry they are planted under
contents that they agree with, because the scan ahead of a ring BIST would
otherwise retire the entry.

Register reads are checked against the model while the bank is idle, with two
exceptions. A CE_COUNT read during traffic must lie between the number of
CORRECTED responses already taken and the number that the accepted requests
will give. An ENTRY or FLAG_MAP read during traffic is checked against a
window that starts with the bank idle: the model's value before the first
request and after each accepted request is kept, and the reply must equal one
of them. Values from before the last response that had been taken when the
frame was sent are not allowed.

Every register access through the ring also has its reply time checked
against *Interface of the cache bank* (section Reply time). The testbench
records the rising edges of both clocks, finds R1, C1, the answer edge and A1
among them, and requires the first reply word at A4, which it samples one
``ring_clk`` edge later. An access outside the conditions of that rule is not
timed: during a reset or BIST, a write of BIST_START, an address with bits
[15:8] set, and a read of FLAG_MAP or ENTRY unless no request is outstanding
and none was transferred in the last 16 cycles. Nor is an access whose
crossing meets an edge of the other clock within 2 ps. Each run prints how
many replies it timed.

A BIST requested through the ring is scanned in the model when the frame is
sent, so the requests in flight must be reads that change no entry or dirty
bit. When it is not refused, it is applied to the model at the first transfer
after ``req_ready`` has been low for more than 256 cycles, or at its reply.

The rate of a stream of masked writes to weak lines is checked from the first
response to the last. That span must not exceed (n - 1) x 4 / ``BCH_LANES``
cycles for n writes, plus the 2% margin that the sign-off goal gives the weak
read stream.

The testbench stops a run after 400,000 cycles, and a wait for responses after
60,000. ``+verbose`` prints every register read beside the model's value.

Runs
----

In the sign-off run of 2026-12-20 at 12:34 UTC (``signoff run
signoff/llc_bank.toml --only design,bench,coverage -j 4``) every run passed,
and the twelve runs took 9.1 s together on the RTL, by the simulator's wall
times, of which ``+test=bist`` took 3.6 s. They timed 965 register replies and
left 24 untimed. Coverage reached 98.5% of lines (1,290 of 1,309) and 98.5%
of branches (714 of 725). ``+test=bist`` also passed in the simulator on the
netlist of the hand-off views, from a random start (seed 3) and from all ones.
The sign-off run of the clean-checkout ``make signoff`` at commit ``e223bc1``
(13:03 to 13:42 UTC) then ran all twelve runs on the synthesized and the
final netlist, each from three random starts and from all ones, and every one
passed (record *Tests on the final netlist*).

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Run
     - What it covers
     - Review finding
   * - ``+test=basic``
     - Hits and misses of every operation, victim descriptions, allocation of
       the lowest invalid way, pseudo-LRU with whole sides and pairs of ways
       disabled, FILL in a set with every way disabled, two misses naming one
       dirty victim followed by the fills, a sector-1 EVICT followed by READ
       and FILL of the set in the next cycles, a sector-1 EVICT of a line whose
       sector 1 is invalid, zero and partial masks, latency of uncontended
       clean read hits in every tile, 32 FILLs that allocate in one set back
       to back and 16 more with ``rsp_ready`` toggling, then in every set that
       has an enabled way, eight FILLs and twice a read of the victim followed
       by a miss, whose description must name another way
     - DR-1, DR-2, DR-14, DR-23
   * - ``+test=ecc``
     - Single, double and check-bit errors on clean lines, a replay that BCH
       finds uncorrectable, one to three errors in a weak word, partial writes
       that meet errors, pseudo-LRU and dirty left alone by ERROR, a write,
       FILL or EVICT in the cycle after a read that replays, single tag errors
       written back by the lookup, a second flip in an entry after a lookup
       corrected the first, a double error in a dirty line's entry with its
       lost set cleared by LOST_HIGH, an entry retired by a request for another
       address cleared by CLEAR_LOST, sector-1 EVICTs that answer ERROR for an
       uncorrectable word and in a lost set, the dirty lines of two other sets
       kept through these retirements, an uncorrectable READ and then a partial
       WRITE of the victim line, each alone in the bank, followed by misses that
       must still name it with dirty clear, four errors in a weak word with a
       single locator root in the word (uncorrectable) and four that lie two
       bits from another codeword (miscorrected), two stuck bits in one entry,
       counters and their clearing
     - DR-3, DR-8, DR-13, DR-15, DR-24, DR-25
   * - ``+test=hazards +seed=1``
     - Back-to-back requests to one sector, one set, one tile and the BCH
       unit, partial writes to clean and weak sectors followed by reads of the
       same sector and tile, a replay followed by writes to its sector, random
       mixes over three sets with ``rsp_ready`` toggling
     - DR-2, DR-3, DR-4, DR-12
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - Eight rounds of random READ, WRITE, FILL and EVICT over four sets that
       hold weak, disabled and tag-disabled ways, with random gaps and
       ``rsp_ready``, soft errors between rounds, retired entries and lost
       marks cleared through the ring
     - Order
   * - ``+test=stream``
     - Uncontended clean read latency, a stream of 2,048 clean and one of
       1,024 weak read hits, and streams with ``rsp_ready`` toggling. With
       ``rsp_ready`` high every other cycle, every such cycle after the first
       response must carry one. Then 256 masked writes to weak lines of tile 0,
       checked for the weak rate.
     - DR-10, DR-26
   * - ``+test=rmw_flagged``
     - 2,048 back-to-back masked writes to weak lines rotating over the four
       tiles at the clock of the run, with stuck bits and soft errors, each 512
       checked for the weak rate, then a read of every sector; the workload
       for IR drop and power
     - DR-4, DR-26
   * - ``+test=bist``
     - BIST on a fault-free array, faults of every kind classified by a BIST
       from the ring (among them a line whose two failing bits in one word
       both fail the zeros read), FLAG_MAP, BIST_RESULT and ENTRY, BIST
       refused with a dirty line and reads in flight, a flush found through
       ENTRY, BIST accepted with reads in flight, FLAG_MAP and ENTRY during
       BIST, a dirty line's damaged entry in an untouched set retired by the
       scan with BIST refused until CLEAR_LOST and a flush, then ENTRY and the
       victims of a set that held the dirty line. Last come two BISTs in which
       352 lines hold one stuck bit each and no other failing bit, placed so
       that every pair of compared bits of every word in the four tiles fails
       in some line, each followed by FLAG_MAP of all 64 sets and BIST_RESULT.
     - DR-5, DR-7, DR-15, DR-16, DR-20, DR-21
   * - ``+test=core_reset +seed=3``
     - A core reset alone in mid-traffic, error replies and forwarding on the
       ring during reset and BIST, stuck bits planted during the reset, a
       request taken at the first ready cycle, ENTRY and victims of a set whose
       eight lines were dirty before the reset, a reset of four cycles
     - DR-6, DR-17, DR-21
   * - ``+test=ring_reset``
     - A ring reset alone while requests stream, a frame that starts at the
       third edge after the release, a ring reset that cuts a frame short,
       registers kept
     - DR-17
   * - ``+test=ring +ring_period_ns=6.601``
     - With ``ring_clk`` at seven ``clk`` periods, so that every ``ring_clk``
       edge falls 0.388 ns after a ``clk`` edge and an answer one ``clk``
       cycle late moves the reply by a whole ``ring_clk`` cycle: reply times
       of every register and of FLAG_MAP and ENTRY on a quiet bank, every
       register, error replies for unknown addresses and read-only
       registers, hop counts and forwarding of requests and replies, counter
       and lost-mark clearing, a counter read during traffic, ENTRY and
       FLAG_MAP reads of set 26 while a READ or FILL of set 25 waits in T
       behind a miss held at H with ``rsp_ready`` low, then every line and
       entry of set 25, an ENTRY read of a line whose WRITE update is deferred
       after a FILL of its other sector, words dropped while the bank sends a
       reply
     - DR-19, DR-22
   * - ``+test=load``
     - A request every cycle, one every fourth cycle, then idle with the clock
       running, for the power ratios
     - DR-11

Figures
-------

.. list-table::
   :header-rows: 1

   * - FIGURE
     - Run
     - Meaning
   * - ``clean_read_latency_cycles``
     - stream
     - worst edges from the transfer of an uncontended clean read hit to the
       transfer of its response
   * - ``clean_stream_cycles``, ``clean_stream_sectors``
     - stream
     - edges from the first transfer to the last response of the clean stream,
       and its length
   * - ``flagged_stream_cycles``, ``flagged_stream_sectors``
     - stream
     - the same for the weak stream
   * - ``bch_lanes``
     - stream
     - ``BCH_LANES`` from ``llc_pkg``
   * - ``rmw_start_ns``, ``rmw_end_ns``
     - rmw_flagged
     - start and end of the masked-write stream
   * - ``full_load_start_ns``, ``full_load_end_ns``
     - load
     - the phase with a request every cycle
   * - ``quarter_load_start_ns``, ``quarter_load_end_ns``
     - load
     - the phase with a request every fourth cycle
   * - ``idle_start_ns``, ``idle_end_ns``
     - load
     - the idle phase
   * - ``same_set_fill_cycles_per_request``
     - basic
     - edges from the first to the last response of 32 FILLs that allocate in
       one set, divided by 31

Reset testbench
---------------

``tb/llc_bank_reset_tb.sv`` is a second testbench of the bank, beside the
main one, for the register crossing and the port mask across a core reset.
``make unit`` runs it (``tests/unit/run_reset.sh``), and ``+test=NAME`` picks
one of its three tests.

.. list-table::
   :header-rows: 1

   * - Test
     - Stimulus
     - Checks
   * - ``write_sweep``
     - MAP_SET holds 5, then a write of 9 meets a core reset of 4 to 20
       ``clk`` cycles that starts at every ``clk`` position from 10 ns before
       R0 to 60 ns after it, with R0 at two phases of ``clk``
     - an error reply leaves MAP_SET at 0, and a performed reply leaves 9, or
       0 where the register held 9 before the reset cleared it
   * - ``read_sweep``
     - the same sweep with a read of MAP_SET
     - a performed reply carries 5 or 0
   * - ``port_reset``
     - reads offered every cycle with ``rsp_ready`` toggling, and a fall of
       ``rst_n`` 20 ps after an edge, with the core's first reset stage
       forced to take it at that edge, as a metastable first stage can
     - ``req_ready`` and ``rsp_valid`` are low in every cycle in which
       ``core_rst_n`` is low

In every test the read data and error bit of the core must not change from
the rise of the acknowledge until the ring node takes them or drops the
access.

At commit ``8fa2e9c`` all three passed at 943 ps and at 870 ps. At 943 ps the
write sweep of 2,584 points gave 476 error replies with MAP_SET 0, 323
performed replies with MAP_SET 9 and 1,785 performed replies whose write the
reset then cleared. On the RTL before ``aa16c7c`` the same testbench failed
1,235 times: 858 error replies with MAP_SET 9, 374 changes of held read data
(191 of them after a ``ring_clk`` edge had seen the acknowledge), and
``req_ready`` and ``rsp_valid`` high with ``core_rst_n`` low in each of the
three port resets.

Not covered
-----------

* Counter saturation at 65535 in the release 1.0 testbench, and TAG_UE_COUNT
  at 65535 at the ports in release 1.1 (see Release 1.1).
* The outcomes that the specification leaves open, listed above.
* A single stuck bit in a tag entry, whose tag field after BIST is not
  specified.
* The clearing of dirty bits by a ring BIST on its own. The scan refuses BIST
  while a valid line is dirty and retirement clears the dirty bit of a damaged
  entry, so no dirty bit can reach that BIST, and a core reset clears them
  before its BIST. The checks after BIST catch a dirty bit only together with
  a scan that failed to retire.
* The rate of FILLs that allocate in one set, which the interface does not
  state. The run prints it.
* A ring with more than one bank. Forwarding is checked at this bank's output
  only.
* A ring reset while the core serves a register access.
* Scan shift, clock gating, power and the four-state check after reset, which
  have scripts of their own.
* Timing beyond order, latency, stream rate and the reply time of register
  accesses, such as the length of ``req_ready`` bubbles, the latency of weak
  and replayed reads, and the reply time of a FLAG_MAP or ENTRY read on a busy
  bank.
* Whether the root clock gate shuts when the bank is idle. The ports do not
  show it, and the idle power ratio of the power script measures it.

Surviving mutants
-----------------

The mutant check of 2026-12-20 at 12:25 UTC
(``signoff run signoff/llc_bank.toml --only bench,mutants -j 4``, 8 minutes)
caught 28 of 30 mutants drawn over all modules and 18 of 20 in control logic,
and the clean-checkout sign-off run at commit ``e223bc1`` gave the same
counts.
Of the other two in the first draw, one was proved equivalent and one set
aside.

The OR of ``any_bit`` in the compare tree of ``data_tile`` stuck at 0
(mutant 8) survived the earlier checks. It breaks the node over compared bits
60 to 63 of word 0 in tile 0, which are data bits 37 to 40. The only line of
that tile with a failing bit there also had another failing bit, so it was
flagged weak anyway. ``+test=bist`` now ends with the two BISTs of one stuck
bit a line. A copy of the RTL with that node held at 0 in tile 0, word 0 alone
failed ``+test=bist`` with three errors, the first being::

    ERROR 60053.217 ns cycle 63683: BIST_RESULT after the compare cover:
    register 03 reads 0000015e, expected 00000160 (care ffffffff)

and the other two were FLAG_MAP of sets 30 and 31 showing way 0 clean where
it is weak. The mutant check caught mutant 8 in ``+test=bist`` with the
same three errors. The unchanged RTL passed.

The inverted ``regs_pending`` of ``bank_regs`` (mutant 90), which survived
earlier runs, is now caught by ``+test=ring +ring_period_ns=6.601``. It leaves
the root clock gate open while the bank is idle, and on a quiet bank it shuts
the gate for the two cycles after the wake cycle, so that a FLAG_MAP or ENTRY
read is answered one ``clk`` cycle late. A copy of the RTL with only that line
inverted by hand failed that run with eight late replies, the first being::

    ERROR 5937.516 ns cycle 6296:  read of register 13: reply starts at
    5914.412 ns, expected at 5907.811 ns (1.0 ring cycles late)

The same copy passed the other eleven runs, and ``+test=ring`` with
``ring_clk`` at 10 ns, where the late answer still reaches the same
``ring_clk`` edge. With ``ring_clk`` at half a ``clk`` period its replies came
0.943 ns late, which is one ``clk`` cycle. The unchanged RTL passed all three.

The four mutants below survive. None of them changes what the ports show
within the specification.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Place
     - Change
     - Why the ports do not show it
   * - ``plru``, value loaded by ``clear_all`` (mutant 3)
     - bit 3 inverted
     - Pseudo-LRU is cleared only in the clear phase of BIST, and that BIST
       then writes every tag row with valid0 and valid1 clear. Bit b3 decides
       a victim only when no enabled way is free and ways 0 and 1 are both
       enabled. Both then hold lines, which only a FILL can put there, and a
       FILL of either way rewrites b3. While either is empty, the victim is
       the lowest free way, and a way that is disabled stays so until the
       next BIST. The inverted b3 is therefore rewritten before any victim
       depends on it. Only three or more errors in one tag entry could show a
       line that no FILL wrote, and the interface defines the outcome of one
       or two errors alone. The model
       clears pseudo-LRU at BIST as *Interface of the cache bank* (section
       Pseudo-LRU) states, and a copy of the RTL with the constant changed by
       hand passed all twelve runs.
   * - ``issue_control``, ``tile_data_ce[3]`` (mutant 27)
     - stuck at 1
     - The data macro of tile 3 then reads the row on its address pins in
       every cycle without a write, and the tile's output register loads it.
       Stage L uses a tile's output only in the cycle after the read that it
       issued, and BIST drives the macro pins itself, so no response or
       register changes. A copy of the RTL with this change by hand passed all
       twelve runs. The extra reads keep the tile's branch gate and the root
       gate open, which is a power defect, and ``make macro-enables`` with
       ``CHECK_RTL`` pointing at that copy failed with a clean read enabling
       10 macros and 160 enables that belonged to no read, where the
       unchanged RTL passed with 3 and none.
   * - ``tag_lookup``, reset of the dirty bits (mutant 92)
     - reset lost
     - Every core reset puts ``mbist`` in its hold phase, and its clear phase
       zeroes the dirty flip-flops at the fifth ``clk`` edge after the
       synchronized reset ends, and nothing reads them before that edge.
       ``req_ready`` stays low until BIST ends, the dirty-line scan runs only
       for a BIST asked for through the ring, and the ring node learns that
       the core has left reset two ``ring_clk`` edges after the synchronized
       reset ends, from when FLAG_MAP and ENTRY get an error reply until BIST
       ends. A core reset during BIST
       starts the hold phase again. The frames sent during a core reset and
       the BIST after it, and the ENTRY reads of lines that were dirty before
       it (``+test=core_reset``), therefore get the same replies with or
       without the mutant.
   * - ``tag_lookup``, enable of the BIST disable strobes (mutant 106,
       ``disable_write_q`` stuck at 1 in the enable)
     - stuck at 1
     - The enable is low only when both strobe registers and both of their
       inputs are low, so loading the inputs in that cycle changes nothing.
       ``make proof-strobe`` proves ``tag_lookup`` with this term stuck at 1
       equal to ``tag_lookup`` as written, for every input sequence after a
       reset, with the equivalence checker. ``make proof-strobe-case`` drops
       ``disable_clear_q`` from the enable, and the checker must find that
       copy different.

The proof first proves a netlist of the changed copy against that copy, and
then against the unchanged RTL. Both proofs are unbounded, and the checker's
own proof checker accepted their certificates. On 2026-12-20 at 11:59 UTC
``make proof-strobe THREADS=1`` passed in 21 s, and ``make proof-strobe-case
THREADS=1`` found the copy different at output ``busy`` in the eighth frame
after reset, in 33 s.

Release 1.1
-----------

Release 1.1 changes the registers alone: ID[7:0] reads 0x02, and STATUS
gains SATURATED and UE_PENDING (*Interface of the cache bank*, section
Registers). Its testbench and model are those of ``tb/`` with
``eco/release_1_1.patch`` applied to a copy, as its RTL is. The model sets
UE_PENDING with every data error that it counts in UE_COUNT, clears it when
it answers a read of STATUS, and takes SATURATED from its counters, so every
STATUS read of the twelve runs checks both bits. Three runs have new cases.

* ``+test=ecc`` ends by taking UE_COUNT, REPLAY_COUNT, TAG_CE_COUNT and
  CE_COUNT to 65535 one at a time, each while the others are below it. All
  counters and STATUS are read there, and STATUS again after the counter's
  clear. A read of way 2 in set 50 or 52 is replayed and uncorrectable, and
  its lookup corrects a stuck bit in its set's tag entry, so it counts in the
  first three. The two sets alternate, because a lookup right behind one of
  its own set takes the row that the one ahead writes (*Pipeline*, section
  Lookup) and sees no error. CE_COUNT comes from reads of a sector with one
  flipped bit. One more uncorrectable read once UE_COUNT stands at 65535 must
  leave it there and set UE_PENDING. This part takes about 131,000 reads and
  270,000 cycles.
* ``+test=ring +ring_period_ns=6.601`` checks that an uncorrectable read sets
  UE_PENDING, that reads of other registers and a write of STATUS keep it,
  that the read which returns it clears it, and that corrected reads, a
  replay, a tag correction and a retirement with its ERROR responses leave it
  clear. An ERROR response is then held at the port with ``rsp_ready`` low
  and taken so that it sets UE_PENDING at one of the five edges from two
  before the answer edge of a STATUS read to two after, with UE_PENDING clear
  and set beforehand. The testbench finds the answer edge by the rule of
  Reply time, and the model orders the error against the read by that edge.
  The run fails unless the error met the answer edge itself in both cases.
* ``+test=core_reset +seed=3`` has an uncorrectable read before the reset in
  mid-traffic, and the reset must clear its UE_PENDING.

TAG_UE_COUNT is not taken to 65535 at the ports. At most 512 entries retire
between two BISTs, so it would take 128 rounds of retirements, CLEAR_LOST and
a ring BIST of at least 4,680 cycles (*Integration notes*, section Register
ring), over 600,000 cycles in all. The unit test covers it.

The unit test (``tests/unit/run_bank_regs.sh BUILD_DIR``) applies the patch
to a copy in BUILD_DIR and drives ``bank_regs`` alone through its event and
access ports. It takes each of the five counters to 65535 alone and reads
STATUS one event short of it, at it, three events on and after the clear,
then all five at once, cleared one by one. It raises an uncorrectable event
one cycle before, in and after the decode cycle of a STATUS read, with
UE_PENDING clear and set beforehand, checks that the four other events never
set it, and that a core reset clears it. It makes 412 checks in about a
second.

``tests/unit/bank_regs_mutants.sh BUILD_DIR`` applies 25 hand-written mutants
of the new lines to the patched copy, one at a time: each bit of ID[7:0],
each counter's term of SATURATED and their OR, the set and clear terms of
UE_PENDING with the parts of the clear, the priority of set over clear, the
reset of UE_PENDING, and the positions of the two bits. For each it builds
the testbench in Verilator, as the sign-off does, runs the runs that check
that part and the unit test, and prints a table. Every mutant was caught.
The TAG_UE_COUNT term of SATURATED was caught by the unit test alone, and the
other 24 by both. The lost reset of UE_PENDING first passed ``+test=core_reset``,
because the read of STATUS during the BIST after the reset cleared the bit
before any check saw it. That read must now also show SATURATED and UE_PENDING
clear, and the run catches the mutant with::

    ERROR 6133.217 ns cycle 6504: frame during BIST: STATUS reply 8000 0002
    0000 0021 is neither an error reply nor BIST_BUSY with SATURATED and
    UE_PENDING clear

All twelve runs passed on the patched RTL in Verilator. On a loaded machine
they took 21.7 s of CPU time together, of which ``+test=ecc`` took 9.0 s,
against 13.0 s for the release 1.0 testbench on the release 1.0 RTL run just
before (9.1 s in the sign-off run above). They timed 1,053 register replies
and left 24 untimed, where release 1.0 timed 965. All twelve also passed in
the four-state simulator on a netlist synthesized from the patched RTL,
starting from unknown values, and ``basic``, ``ecc``, ``core_reset`` and
``ring`` again from a random start (seed 3). ``+test=ecc`` took 44 s there.
The routed netlist of release 1.1 has not been simulated.
