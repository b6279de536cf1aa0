Protocol models
===============

Two Murphi models check the bank's ordering rules. The ordering model treats
the bank as a machine that answers each request completely before the next,
as *Interface of the cache bank* (section Order) requires, and checks the
messages between it and the slice controller. The pipeline model clocks the
stages of *Pipeline* edge by edge and compares every response with a
reference that executes each request alone at its place in request order.
Both are kept at the smallest size at which requests still meet on one line,
one way and one port.

Running
-------

``make model`` translates each model with rumur (Debian package ``rumur``),
compiles the checker with ``cc -O2 -mcx16``, and runs it on two threads in
``build/model/``. A failed property or a run longer than five minutes fails
the target, which then prints the end of the log with the error trace.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
     - Result
   * - ``model/ordering.m``
     - 5,429,716
     - 12,578,046
     - 143 to 159 s
     - no error
   * - ``model/pipeline.m``
     - 4,655,332
     - 22,171,428
     - 106 to 107 s
     - no error

The times are from two runs with two threads on the 15-core machine while
other jobs kept its load average near 9. Every property below was also seen
to fail on a copy of its model with the rule that it protects removed.

Ordering model
--------------

The bank holds one set, and both client lines map to it. The slice controller
runs up to two jobs at a time and reacts to every status as follows:

* a load sends READ. On MISS naming a valid, dirty victim of another line it
  sends EVICT of the victim's sector 0 and sector 1 back to back and writes
  their data to memory. It then sends FILL with the sector's data from
  memory. A FILL that answers MISS has its named victim evicted the same way
  and is sent again.
* a store sends WRITE. On MISS it writes the data to memory, since a WRITE
  never allocates.
* a flush sends EVICT of sector 0 and sector 1 of a line back to back.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Set
     - 2 ways, of which 0, 1 or 2 are disabled by BIST at the start
   * - Lines
     - 2 lines (A and B) of 2 sectors
   * - Data
     - 1 bit per sector, and every store inverts the value
   * - Controller
     - 2 jobs, load, store or flush, never two on one sector
   * - Channels
     - request queue of 2, response queue of 1
   * - Faults
     - one tag entry may become uncorrectable, at any time

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Every READ, EVICT and FILL carries the value of its sector at its
       place in request order
     - assertion when the controller takes the response
   * - Memory and cache together hold the value of every sector once all
       jobs have finished
     - invariant
   * - No line is held in two ways, and a dirty line has a valid sector
     - invariant
   * - The sectors of a dirty line whose entry was lost never come back with
       status OK
     - assertion in the bank
   * - ERROR comes only after a tag fault, or from a FILL with every way
       disabled
     - assertion
   * - A status that a job does not expect in its phase is an error
     - assertion
   * - Once the client stops issuing jobs, every job in flight can still
       finish
     - liveness: from every state, a state with all jobs idle is reachable

The controller pairs each response with its oldest outstanding request, so a
response out of order shows up as wrong data or an unexpected status.

The model leaves out CORRECTED (the bank answers OK), byte masks, BIST, all
timing and the pseudo-LRU walk. Its victim is the pseudo-LRU way if that way
is enabled and otherwise the lowest-numbered enabled way, which with two ways
is the way that the walk takes. With two lines the victim is never chosen
between two enabled ways that both hold a line. A run with three lines did not
finish within five minutes.

Pipeline model
--------------

One rule is one clock edge. Its inputs are a request (any operation and
address, when ``req_ready`` is set), ``rsp_ready``, a SEC-DED double error
found at C, and a BIST request from the ring. Stages and edges are those of
*Pipeline*: A at k, tag read at T (k+1), lookup and hazards at H (k+2), data
access at D (k+3), L, C (k+5), response at R (k+6), merge at M and write-back
at k+7 for a clean partial write. The model holds these tables:

* the tag row, written at the edge at which its writer leaves H, and the row
  copy that each request in T or H has read.
* the pseudo-LRU flip-flops, read and written at H.
* the disable bits, fixed from the start.
* the data tile, whose port serves at each edge a booked write-back, a
  replay read, or the request leaving H, in that order.
* the write-back bookings, each carried by its partial write as a count of
  edges to its write.
* the input stage of two entries and a response queue of three slots,
  reserved at acceptance and filled in any order.
* the BCH unit, which takes sectors in arrival order at one every two cycles.
* one replay register.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Set
     - one set of 2 ways in one tile; way 0 clean, way 1 clean, weak or
       disabled
   * - Lines
     - 2 lines of one sector, so that EVICT always clears its line
   * - Data
     - 1 bit per sector. A FILL writes the inverse of the stored value. Every
       WRITE is a partial write that inverts the stored value, which stands
       for a byte merge whose result depends on the old data.
   * - Faults
     - one SEC-DED double error per run, on a clean read or partial write at C

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Status, victim and data of every response equal the reference's
     - assertion at H for status and victim, at C or the BCH output for data
   * - No two accesses on the tile port, or on the tag port, at one edge
     - assertion
   * - A write-back writes at its booked edge, and no two write-backs meet in
       stage M
     - assertion
   * - No request is accepted without a response slot or room in the input
       stage
     - assertion
   * - BIST never runs over a dirty line
     - assertion
   * - A drained bank holds the reference's tag row, pseudo-LRU and data
     - invariant
   * - No stuck state
     - rumur's stuttering check

The clock rule is always enabled, so a stuck pipeline is a state that no input
can change, which the stuttering check reports. Every hold waits on an older
request or a booked edge, and both move on, so the pipeline has no cycle that
never answers.

The model leaves out the following:

* the second sector. A run with two sectors per line was stopped after 30
  minutes with 93.9 million states explored and 28 million queued, without an
  error.
* more sets, more tiles and the single write bus. The set compare of the tag
  forwarding is never false.
* the acceptance bubbles in ``req_ready``. Leaving them out lets more request
  patterns through, so correctness is checked without them.
* the dirty and pseudo-LRU update in request order after each response
  (*Pipeline*, section Pseudo-LRU and dirty bits). The model sets dirty in the
  tag row and the pseudo-LRU bits at H, as the first plan did, and the wait
  at H for an older update of the set is not checked.
* ERROR from the BCH unit, tag entry faults and lost sets (the ordering model
  covers these), single errors, BCH slots, more than one replay, register
  reads, and full-mask WRITEs (a FILL stands for a write without a read).
* BIST itself. Its scan takes one tag port cycle and a run clears the set.
* the pseudo-LRU walk. The victim is the pseudo-LRU way if that way is enabled
  and otherwise the lowest-numbered enabled way, which with two ways is the
  way that the walk takes.

Rules the models settled
------------------------

The architecture left these points open. The models use them, and they are
rules of the specification.

Lookup:

* A line is present when an enabled, correctable entry holds its tag and at
  least one of its sectors is valid. A READ, WRITE or EVICT of an invalid
  sector of a present line answers MISS and names that line's own way.
* A FILL of a present line writes into that line's way and sets the sector's
  valid bit, leaving the other sector and dirty as they are. Only a FILL of an
  absent line allocates (case O3).
* Allocation takes the lowest-numbered invalid enabled way, and otherwise
  the way found by the pseudo-LRU walk, which takes the other side of any bit
  whose side has no enabled way (*Interface of the cache bank*, section
  Pseudo-LRU).
* READ, WRITE and FILL update the pseudo-LRU bits for the way they use, and
  EVICT leaves them.
* In the ordering model an uncorrectable entry is retired by a lookup that
  finds no other hit, which answers ERROR. The specification also retires it
  at a lookup that hits another way, which only retires it sooner.

Pipeline (all of these are in *Pipeline*, sections Acceptance and credits,
Lookup and Issue and port booking):

* The tag row is written at the edge at which its writer leaves H. A request
  enters T only at an edge without a tag write, and the request in T takes the
  written row in place of the one it read.
* The write-back and replay hazards compare data rows (way, set and sector),
  not addresses (case P2). A request is held at H while a write-back to its
  row is pending. A request that writes its row is held while an older access
  to that row is at D, L or C or waits for its replay. A sector-1 EVICT needs
  no such hold, because a replay reads again by way and never looks at the
  tag.
* A clean partial write is also held at H while the edge of its own
  write-back is booked (case P3). Weak and replayed write-backs need no such
  check, since the BCH unit serves sectors in arrival order and books each of
  them after every clean write-back already booked.
* The input stage holds two requests, and ``req_ready`` is set only when at
  most one will be held after the edge (case P1).
* Nothing leaves H while a replay waits or a double error is being found, and
  the replay reads at the first edge whose tile port is not booked.
* Every sector in the BCH unit holds a response slot, so a BCH queue as deep
  as the response queue cannot overflow.
* A ring BIST request waits until the input stage, stages T to C, stage M,
  the BCH unit, the replay register and the response queue are empty. With
  this timing a write-back always lands before the last response leaves, so
  stage M never decides it.

Slice controller (for *Interface of the cache bank*):

* The two EVICTs that free a line are sent back to back, with no request for
  that line between them (case O4).
* At most one miss is outstanding for a sector. A request for a sector waits
  until the miss for it has been resolved (case O5).
* A MISS that names the requested line's own way needs no eviction, and the
  FILL follows at once.
* Responses are taken whether or not a request can be sent (case O6).
* A FILL that answers MISS has its named victim evicted and is sent again. A
  WRITE that answers MISS is written to memory by the controller.

Counterexamples and testbench cases
-----------------------------------

Every case below is a testbench case. A and B are two lines of one set. A.0
and A.1 are the sectors of A. Numbers give the cycle at which the request is
accepted, as in the model's trace. Where the design's bubbles in
``req_ready`` move a request, the testbench keeps ``req_valid`` high and the
order stays the same.

Cases O1, O2 and O7 confirm rules of the plan (*Design review*, rows DR-1,
DR-14, DR-8 and DR-13). O3 to O6 are new.

.. list-table::
   :header-rows: 1
   :widths: 6 44 32 18

   * - Case
     - Requests
     - Expected
     - Rule
   * - O1
     - Set with one enabled way, empty. 1 READ B.0, 2 READ A.0, 3 FILL B.0,
       4 WRITE B.0, 5 FILL A.0, then EVICT B.0, EVICT B.1, FILL A.0.
     - MISS, MISS, OK, OK. FILL A.0 answers MISS naming B's way, dirty, and
       writes nothing. EVICT B.0 returns the written data, EVICT B.1 answers
       MISS, the last FILL is OK. Without the rule B's write is lost.
     - DR-1
   * - O2
     - One enabled way. B.0 valid and dirty, B.1 invalid (READ B.0, FILL
       B.0, WRITE B.0). READ A.0, EVICT B.0, EVICT B.1, FILL A.0, READ B.0.
     - READ A.0 answers MISS naming B dirty. EVICT B.0 is OK, EVICT B.1
       answers MISS and clears B, FILL A.0 is OK, READ B.0 misses. Without
       the rule every FILL answers MISS and the load never finishes.
     - DR-14
   * - O3
     - Empty set, two ways enabled. 1 READ A.0, 2 READ A.1, 3 FILL A.0,
       4 FILL A.1, then READ A.0, READ A.1.
     - MISS, MISS, OK, OK, then both READs hit one way. A read of the tag row
       through the ring shows tag A in one entry only.
     - FILL of a present line
   * - O4
     - One enabled way. B.0 valid and dirty. EVICT B.0, WRITE B.0, EVICT B.1
       back to back, then READ B.0.
     - OK, OK, MISS (the line is cleared with the new write), READ B.0
       misses. The bank is right. A controller that sends a request between
       its two EVICTs loses the write.
     - controller EVICT pair
   * - O5
     - One enabled way, B absent. READ B.0, WRITE B.0, then FILL B.0 with
       new data, READ B.0.
     - MISS, MISS (nothing written), OK, and READ B.0 returns the FILL's
       data. A controller that keeps both misses and fills from memory read
       before its own write-around installs stale data.
     - one miss per sector
   * - O6
     - ``rsp_ready`` low for 20 cycles while ``req_valid`` stays high with
       READs, then high.
     - ``req_ready`` falls once the slots are used, nothing is lost, and all
       responses leave in order. A controller that takes responses only when
       it can send requests deadlocks with the bank.
     - responses taken freely
   * - O7
     - B.0 valid and dirty in way 0, A.0 valid in way 1. Planted
       uncorrectable error in B's entry. READ B.0, READ B.1, FILL B.0,
       WRITE B.0, READ A.0.
     - ERROR (the entry is retired and the set lost), ERROR, ERROR, ERROR,
       and READ A.0 hits. Without either rule the controller refetches stale
       B.
     - DR-8, DR-13

Cases P1 to P3 are faults of the first plan, and the specification now holds
their fixes. P4 to P7 confirm rules of the plan (rows DR-12, DR-2 and DR-3,
and the hazard rule for pending write-backs).

.. list-table::
   :header-rows: 1
   :widths: 6 44 32 18

   * - Case
     - Requests
     - Expected
     - Rule
   * - P1
     - 1 FILL A, 2 READ B, 4 WRITE A (partial, clean line), 9 FILL A, 12 READ
       A, 13 READ A. WRITE A waits one cycle at H behind the first FILL,
       issues at 8 and writes back at 12. The second FILL waits at H for that
       write-back and writes its tag at 13, so the READ of 12 is held ahead of
       T at 13.
     - OK, MISS, OK, OK, and both READs return the second FILL's data. With
       a single input register and ``req_ready`` from credits and bubbles,
       the READ of 13 found the register full and was lost.
     - two-entry input stage
   * - P2
     - One enabled way. 1 FILL A, 2 READ A, 3 FILL B (takes A's way). Planted
       double error in A's sector, found at C at 8.
     - OK, then READ A returns A's data (CORRECTED) after its replay, FILL B
       is OK, and a later READ B returns B's data. With the hazard compared by
       address, FILL B wrote the way at 7 and the replay returned B's data.
       The same case arises with FILL A.1, EVICT A.1, FILL B.1 in an empty
       set, where B takes A's freed way.
     - compare data rows
   * - P3
     - Way 0 clean, way 1 weak, one tile. 1 FILL A (way 0), 2 FILL B (way 1),
       6 WRITE A, 9 WRITE B, 10 WRITE A, all partial. The second WRITE A
       waits at H for the first one's write-back, issues at 14 and would
       write back at 18, the edge booked for WRITE B's merged sector.
     - Every response OK. The second WRITE A waits one more cycle, and A and B
       read back with both merges applied. Without the rule both write-backs
       met in stage M. The testbench sweeps the gap between the weak and the
       clean partial write from 1 to 12 cycles, with an older partial write
       ahead of the clean one.
     - clean write-back edge
   * - P4
     - Way 1 weak. 1 FILL A (way 0), 2 READ B, 3 WRITE A (partial, held at H
       one cycle, write-back at 12), 9 FILL B (way 1, same tile, would issue
       at 12).
     - OK, MISS, OK, OK. FILL B waits one cycle. READ A and READ B then return
       the merged A and the new B. Without the hold the FILL's write and the
       write-back met at the tile port at 12.
     - DR-12
   * - P5
     - 1 FILL A, 2 READ A, 3 READ A.
     - OK, then both READs hit with the FILL's data. The READ of 2 read the
       tag row at 3, before the FILL's tag write at 4, and needs the
       forwarded row. The READ of 3 is held ahead of T at 4, where the tag
       port writes.
     - DR-2, DR-12
   * - P6
     - 1 FILL A, 2 READ A, 3 FILL A (new data). Planted double error in A's
       sector, found at C at 8.
     - READ A returns the first FILL's data after its replay, and a later
       READ A returns the second FILL's data.
     - DR-3
   * - P7
     - 1 FILL A, 2 WRITE A (partial), 3 READ A.
     - READ A waits at H until the write-back reaches the macro at 12 and
       returns the merged data.
     - write-back hazard
