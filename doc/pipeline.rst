Pipeline
========

The request pipeline of ``llc_bank`` takes one request a cycle at the west
edge, looks it up in the tag macro, and issues it to one of the four data
tiles. From the data read onwards it never stalls: sectors are checked by
SEC-DED, or go through the BCH unit, and every response is written into a
slot of the response queue that was reserved when the request was accepted.
Conflicts are settled before the data read, by holding a request at stage H
or ahead of the tag read, and by withholding ``req_ready``.

Stages
------

A request accepted at edge k passes these stages when nothing holds it. The
edge is the one at which the stage's registers load, or at which the macro is
clocked.

.. list-table::
   :header-rows: 1

   * - Stage
     - Edge
     - Module
     - Work
   * - A
     - k
     - ``req_stage``
     - input register: address fields, operation, full-mask flag, slot id;
       write data and mask of a WRITE or FILL
   * - T
     - k+1
     - ``tag_lookup``
     - tag macro read; write data moved into the response queue slot
   * - H
     - k+2
     - ``tag_lookup``
     - entries decoded, corrected and compared; lookup facts, the eight
       corrected entries and the set's pseudo-LRU and dirty bits registered
   * - D
     - k+3
     - ``issue_control``
     - victim chosen; issue: data macro read, or the direct write of a full
       sector; tag write; disable and lost updates
   * - L
     - k+4
     - ``data_tile``
     - macro outputs registered beside each data macro
   * - C
     - k+5
     - ``sector_check``
     - four words checked and corrected by SEC-DED; weak sectors and replays
       pushed into the BCH unit
   * - R
     - k+6
     - ``rsp_queue``
     - east output register loaded, sampled by the receiver at k+7

A partial write to a clean line continues with the merge in stage M (k+6,
``rmw_merge``) and its write-back at k+7. A weak sector leaves stage L for the
BCH unit, and its response is loaded into the east register at k+12, so a
weak read hit that meets an idle bank is transferred at k+13. A read that
is replayed after a SEC-DED double error is transferred at k+17.

Acceptance and credits
----------------------

``req_ready`` comes from a flip-flop and is masked only by the synchronized
reset. The flip-flop is set for the next cycle when all of these hold:

* BIST is neither active nor asking to hold requests;
* after this edge, the waiting queue and the input register together hold at
  most one request;
* after this edge, fewer than ``QUEUE_DEPTH`` response slots are in use;
* the input register does not hold a FILL or a sector-1 EVICT, which will
  take the tag port for a write two cycles later;
* no clean partial write issues at D in this cycle, since its write-back
  will take the port of its tile four cycles later.

The input register always empties at the next edge: its request goes to T,
or into a two-entry waiting queue when T cannot take it, and its write data
goes into the response queue slot. Requests leave the waiting queue for T in
order. A slot is counted free one cycle after its response has moved into the
east register, so that ``rsp_ready`` stays off the path to ``req_ready``.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Use
   * - ``QUEUE_DEPTH``
     - 8, or 12 with three BCH lanes
     - response queue slots and slot ids
   * - BCH slots
     - 2, or 3 with three BCH lanes
     - sectors between a weak or replayed read and the lanes
   * - replay queue
     - 3
     - reads waiting for their replay

The sizes follow from the longest time that a request holds each resource
while the stream keeps its rate. A clean read holds its response slot from
acceptance at k until k+6, and the slot is counted free one cycle later, so a
stream of one read a cycle keeps 7 of the 8 slots in use. With three lanes a weak sector holds its slot for 12 cycles at three sectors every four cycles, which needs 10 slots. A weak sector holds
a BCH slot from its issue to the cycle its last word is sent, 4 cycles with
two lanes, in which two sectors arrive at one every two cycles. The replay
queue holds the reads in stages D, L and C when the first double error is
found, because H holds from then on.

Lookup
------

The tag port serves one access a cycle, in this order of priority: a row
write (by the request leaving H, or by the scan before a ring BIST), a
maintenance read, and the tag read of the next request. A request enters T
only when T is empty after the edge, so the macro output stays valid for the
request in T while H holds.

A maintenance read takes the port only when T is empty or its request moves
to H at the same edge, so it never replaces a row that a request has read
and not yet used. It also waits while an older request of its set has a
pseudo-LRU or dirty update still to apply (see Pseudo-LRU and dirty bits).
While ``maint_req`` is high no new request enters T, so traffic cannot hold
the read off.

The tag macro has no bit mask, so a request that writes its row rewrites all
eight entries. Entries with a single error are written back corrected,
uncorrectable entries are retired, and the target way takes its update.
When the request in H writes the row of the set that T has read, T uses the
row that H writes, together with H's retirements of disable and lost bits.

The lookup registers its facts in H (hit, line match and its way, weak flag,
enabled and valid ways, lost set, retirements), and with them the set's seven
pseudo-LRU bits and eight dirty bits. An update applied to that set while the
request waits in H is written into these registers as well. The victim and
the outcome follow from the registers in the cycle after, so the stage D
decision starts from flip-flops rather than from a selection among the 64
sets.

.. list-table::
   :header-rows: 1

   * - Outcome
     - Requests
     - Data side
     - Tag write
   * - read
     - READ and EVICT hits
     - read, SEC-DED or BCH by the flag
     - sector-1 EVICT clears valid0, valid1 and dirty, whatever its status
   * - partial write
     - WRITE hit with a partial mask
     - read, merge, write-back
     - none
   * - direct write
     - WRITE hit with a full mask, FILL that writes
     - data, SEC-DED and BCH written at D
     - FILL sets the valid bit of a matching line, or allocates
   * - response only
     - misses, errors, FILL of a dirty victim
     - none
     - sector-1 EVICT of a matching line clears it, also with ERROR in a
       lost set

Every lookup that sees an uncorrectable entry, or corrects a single error in
an entry, writes the row, whatever its outcome. The write takes the tag port
at the edge where the request leaves H, as a FILL's does. A correction is not
known at acceptance, so it gets no acceptance bubble, and the next request
waits a cycle in the waiting queue.

Pseudo-LRU and dirty bits
-------------------------

The dirty bits are kept in 512 flip-flops beside the disable bits. The tag
macro stores zero in the dirty field of every entry it is written with, and
the maintenance read reports the flip-flop in place of the stored bit.

A READ or WRITE hit only learns from its data read whether it ends in ERROR,
which must leave the pseudo-LRU and dirty bits alone. Every request therefore
records its updates in its response slot when it issues: an access of its
way (READ and WRITE hits, FILLs that write), dirty set (WRITE hits) or dirty
clear (FILL that allocates, sector-1 EVICT of a matching line).

The updates are applied in request order, each as soon as its outcome is
known, and independently of ``rsp_ready``. A pointer walks the response slots
in acceptance order. It passes a slot once the slot's request has issued and
either has no update or has a known outcome, and applies the update as it
passes, one slot a cycle. The outcome of a READ hit or a partial WRITE hit is
known when stage C or the BCH unit completes it. Every other outcome is known
at issue, because it cannot turn into ERROR (a full WRITE, a FILL) or because
its update does not depend on it (the dirty clear of a sector-1 EVICT). An
access and a dirty set are skipped when the response is ERROR, and a dirty
set is skipped for an entry that has been disabled since. A retired entry
clears its dirty bit at once.

The pointer lags the head of the response queue by at most one cycle, so a
slot is always passed before it can be given to a new request.

A request that reads these bits, or clears dirty, waits in H while any older
request of its set still has an update to apply. These are the misses (their
victim description), FILL without a matching line (its victim) and sector-1
EVICT of a matching line. A maintenance read of a set waits in the same way.
Hits never wait for this, so a stream of hits keeps its rate. A FILL that
allocates has its update applied in the cycle after its issue, so FILLs that
allocate in one set keep the acceptance rate of one every two cycles.

Issue and port booking
----------------------

Each tile has one port for its data, SEC-DED and BCH macros. In every cycle a
tile serves at most one of a booked write-back, a replay read, and the
request in H, in that order. Write-backs are booked ahead in a shift register
of future edges with the target tile: a clean partial write books the edge
four cycles after its issue, and the BCH unit books ``BCH_LANE_LATENCY`` + 3
edges ahead (7) when it sends the last word of a partial-write sector to its
lanes. The two distances differ, so bookings made in one cycle never name the
same edge, and a BCH booking is always made before a clean one for the same
edge could be. One write bus serves all tiles, so at most one write reaches
the tiles at an edge.

The merged sector from the BCH unit reaches M one cycle before its booked
edge and waits there for a cycle (``BCH_WRITE_HOLD``). This makes the
distance from its read to its write-back odd (11 edges), so with reads of one
tile two cycles apart, as a stream of masked writes to weak lines makes them,
the write-backs fall between the reads and the stream keeps one sector every
4/N cycles. An even distance would take every fifth read slot. In the cycle
in which M waits, the tile ports and the write bus are free for direct
writes. With three lanes two merged sectors can leave the BCH unit in
consecutive cycles, so M does not wait and the distance is
``BCH_LANE_LATENCY`` + 2.

The request in H is held while any of these is true:

* a replay is waiting, or stage C has just found a double error;
* it reads the pseudo-LRU or dirty bits, or clears dirty, and an older
  request of its set has an update to apply (see Pseudo-LRU and dirty bits);
* it accesses a tile whose port is booked for the coming edge;
* it writes a full sector while any write-back is booked for the coming edge;
* it is a clean partial write and the edge four cycles ahead is booked, or
  the BCH unit loads M in the cycle before that edge;
* it needs the BCH unit (weak read or weak partial write) and all BCH slots
  are reserved;
* its row has a write-back pending from an older partial write;
* it writes its row (full or partial) while an older clean read of that row
  is in stages D, L or C, or waits for its replay.

The last two rules keep the order of the interface manual (Interface of the
cache bank, section Order). They are checked against a table with one entry
for each response queue slot: the row and tile of its access, a busy bit from
the issue of a clean read until stage C found no double error (or until the
replay read issues), and a pending bit from the issue of a partial write until
its merged sector is loaded into M, or a cycle later for a sector that waits
in M. After that, the booking of the write-back edge keeps the tile busy
until the write has reached the macro.

Data path
---------

A clean read enables the data and SEC-DED macros of one tile, and a weak read,
a weak partial write or a replay enables the data and BCH macros. A direct
write or a write-back enables all three. The output registers of the tile
load at the edge after the read, and stage C selects the tile's registers by
the tile number carried in the stage L registers.

Stage C completes a clean read, a response formed in H, or a clean partial
write (with its status only) into the response queue. A SEC-DED double error
turns the read into a replay: no response is written, the request enters the
replay queue, and its read is issued again at the first edge where its tile
is free and a BCH slot is available, with the BCH macro enabled. The replayed
sector then goes through the BCH unit like a weak sector.

The BCH unit queues whole sectors and sends their words to its
``BCH_LANES`` lanes as one stream, one word per lane a cycle, through a
register in front of the lanes. A sector may share a cycle of the stream with
the next one. The words of a sector are assembled behind the lanes and
complete into the response queue in the cycle their last word leaves. A
partial write is merged there with its write data, and both codes are
encoded from the merged sector on its way to the tile.

.. list-table::
   :header-rows: 1

   * - Status
     - Clean line (SEC-DED)
     - Weak line or replay (BCH)
   * - OK
     - no error in the four words
     - no error located
   * - CORRECTED
     - a single error in a word, check bits included
     - an error located and corrected, check bits included
   * - ERROR
     - never; a double error replays
     - a word uncorrectable; data zero, partial write not written

Response queue
--------------

The queue has ``QUEUE_DEPTH`` slots, used in acceptance order. A slot holds
the write data and mask of its WRITE or FILL until the request completes, and
then its response. Stage C and the BCH unit complete into their slots
directly, in any order, and every completion also marks its slot done. The
east register loads the head slot when it is done, or takes the completion of
the head slot in the same cycle. ``rsp_ready`` loads the east register and
advances the head in its own cycle. The done mark of a slot that went
straight out is cleared in the next cycle, after the head has moved on.

Clock gating
------------

The root gate (``u_root_gate``) follows the flip-flop ``root_enable``, which
is set when anything behind the gate may need the edge after next: a request
accepted in this cycle or waiting in the input stage, a response slot in use,
a valid bit or event flip-flop in any stage, a booked write-back, the BCH
unit, an active tile, BIST busy or active, a pending access of the register
ring, a maintenance request, or a BIST disable strobe. It is set during reset.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Enable
     - Drives
   * - ``u_root_gate``
     - clk
     - ``root_enable``
     - all below
   * - ``u_tag_lookup.u_pipeline_gate``
     - root
     - in reset, a lookup offered, a maintenance request, a BIST tag read,
       or tag_lookup busy (T or H valid, maintenance acknowledge, scan
       write, BIST compare, disable strobe, tag event pending)
     - stages T and H, the pseudo-LRU copy of the set in H, maintenance and
       scan registers, BIST compare, event counters
   * - ``u_tag_lookup.u_state_gate``
     - root
     - in reset, a BIST disable strobe, an update to apply, or H or the scan
       holding an entry to retire
     - disable, dirty and pseudo-LRU bits of the 64 sets
   * - ``u_issue_control.u_stage_gate``
     - root
     - in reset, H valid, a completion from stage C or the BCH unit, a BCH
       pop or booking, an update pending, or issue control busy
     - stages D and L, replay queue, hazard table, bookings, update pointer
   * - ``u_sector_check.u_stage_gate``
     - root
     - in reset, L valid, C valid or C replay
     - stage C
   * - ``u_rmw_merge.u_stage_gate``
     - root
     - in reset, M valid or held, or a merge arriving
     - stage M
   * - ``g_tile[m].u_tile_gate``
     - root
     - tile read at the last edge, by the pipeline or by BIST
     - output registers and BIST compare registers of tile m
   * - ``u_bch_unit_gate``
     - root
     - sector pushed, queue not empty, or a word sent in the last five cycles
     - BCH queue, send registers, lanes, assembly
   * - ``u_queue_gate``
     - root
     - write data stored, or a completion from stage C or the BCH unit
     - response slot data, mask and status
   * - ``u_mbist.u_stage_gate``
     - clk
     - in reset, BIST busy or active, a BIST command or refusal outstanding,
       a scan read, a march fail being recorded, or a BIST start
     - all of ``mbist``
   * - ``u_tag_lookup.u_tag_gate``
     - root
     - tag macro access, held off while ``scan_en`` is high
     - tag macro
   * - ``g_tile[m].u_data_tile.u_data_gate``, ``u_secded_gate``,
       ``u_bch_gate``
     - root
     - access of that macro, held off while ``scan_en`` is high
     - the macro

Every stage gate is open while the synchronized core reset is asserted, and
each term of its enable is a flip-flop or a few gates from flip-flops, so
that the enable settles early in the cycle. A stage gate opens for every
edge at which a register behind it may load, which ``make proof-stage-gates``
proves for every gate but mbist's: the unit with that gate held open equals
the unit as built from reset, for every input sequence. That proof found no
answer for the mbist gate within 2,541 s. ``make proof-mbist-gate`` proves
it another way: in every state that mbist reaches from reset, no register
of mbist changes in a cycle in which the gate is shut (*Project checks*). Every branch and macro gate is
also open while BIST is active. Below these gates, every register bank is
written with its load condition, from which synthesis infers the leaf gates.

The root, branch and stage gates take ``scan_en`` alone as their test
enable, and the layout joins the test pins of the inferred gates to
``scan_en`` as well, so that in capture every one of them follows its
enable, which scan flip-flops drive. The macro gates take ``test_mode &
~scan_en`` and shut while ``scan_en`` is high, together with every macro's
chip and write enable, so that no macro is clocked or enabled in shift.

Ahead of the root gate, on the free-running clock, sit the input register and
waiting queue, ``req_ready``, the credit counter, ``root_enable``, the lost
bits (``lost_clear`` can arrive while the root gate is shut), the registered
BIST disable strobes, and the east register with ``rsp_valid``, which needs a
short clock branch for its 470 ps output budget. ``mbist`` behind its own
stage gate, ``bank_regs`` and the reset synchronizers are on the free-running
clock as well.

Maintenance units
-----------------

``bank_regs`` owns the maintenance read port and forwards the dirty-line scan
of ``mbist`` through it.

.. list-table::
   :header-rows: 1

   * - Signal
     - Timing
   * - ``maint_req``, ``maint_set``
     - held until ``maint_ack``; the tag macro is read at the first edge at
       which the tag port is free, T is empty or moving on, and no older
       request of the set has an update to apply; no new read starts in the
       cycle of the acknowledge, and no request enters T while ``maint_req``
       is high
   * - ``maint_retire``
     - high with ``maint_req`` for a scan read; every uncorrectable entry that
       is not disabled is retired by a row write in the cycle after
       ``maint_ack``
   * - ``maint_ack``, ``maint_entries``
     - ``maint_ack`` is high for the cycle after the read edge, and
       ``maint_entries`` is valid in that cycle only
   * - ``tile_fail_any``, ``tile_fail_multi``, ``tag_fail_any``,
       ``tag_fail_multi``
     - for a BIST read at edge e, loaded at edge e+1 and valid until the
       next BIST read
   * - ``bist_disable_clear_all``, ``bist_disable_write``
     - registered on the free clock and applied at the following edge
   * - ``pipeline_empty``
     - no response slot in use (one cycle after the last release), no
       write-back booked or in M, no pseudo-LRU or dirty update left to apply,
       no tag event pending, and the east register empty
   * - ``event_corrected``, ``event_uncorrectable``
     - one cycle after the transfer of a response with status CORRECTED, or
       ERROR from uncorrectable data
   * - ``event_tag_corrected``
     - one cycle after the issue of a lookup that corrected an entry
   * - ``event_tag_retired``
     - high for one cycle for each retired entry, in consecutive cycles when
       a lookup retires several
   * - ``event_replay``
     - one cycle after the edge of each replay read

``bist_busy`` must rise at least one cycle before the first BIST strobe or
macro command, because the root gate follows it through ``root_enable``.

Resets
------

The core reset goes through ``u_core_reset`` alone, whose output resets the
core and masks ``req_ready`` and ``rsp_valid``. The ports are therefore low
from the edge at which the core's synchronized reset falls. A synchronizer of
their own could take a fall of ``rst_n`` one edge apart from the core's. The ring reset goes through ``u_ring_reset`` to ``ring_node`` and the
ring side of ``u_access_sync``.

Added modules
-------------

``issue_control`` holds the issue decision at H, the port bookings, the
hazard table with the recorded pseudo-LRU and dirty updates, the replay queue
and the stage D and L registers.
``sector_check`` holds the tile select, the four SEC-DED decoders and the
stage C registers.
