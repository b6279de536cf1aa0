BIST, registers and ring
========================

The maintenance logic of the bank tests the thirteen memories, keeps the
registers and counters, and connects the bank to the register ring. The memory
BIST (``mbist``) and the registers (``bank_regs``) run in the core domain on
the free-running ``clk``, ahead of the root clock gate. The ring node
(``ring_node``) runs on ``ring_clk``. A register access crosses between the two
through ``handshake_sync``. What is visible at the ports and registers is
specified in *Interface of the cache bank*. This document describes how the
blocks reach it and what the pipeline must do on its side.

Memory BIST
-----------

Sequence
~~~~~~~~

BIST runs after every core reset and when the ring writes CONTROL with
BIST_START set. It passes through the phases below. Every cycle of the test
phases issues one command to the data side, to the tag side, or to both.

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
     - Work
   * - hold
     - 3, or until ``pipeline_empty``
     - requests withheld while the pipeline drains
   * - scan
     - 192 (3 a set)
     - scan of the 64 tag rows for dirty lines and damaged entries, for a
       ring request only
   * - clear
     - 1
     - ``bist_disable_clear_all``, and the March fails and line counts cleared
   * - March C-, tag
     - 640
     - 10 operations on each of the 64 tag rows
   * - March C-, data
     - 2,560
     - 10 operations on each of the 256 rows of the twelve data-side macros
   * - classification
     - 1,280 (20 a set)
     - zeros and ones on every row, flags and disable bits written
   * - finish
     - 4
     - last commands complete, ``bist_done``

A BIST after reset therefore takes 4,488 cycles from the first edge after the
synchronized reset is released to ``bist_done``, and a ring-requested BIST
takes at least 4,680 cycles from the write's arrival in the core domain, plus
the time that the pipeline takes to drain. ``bist_busy`` and
``bist_hold_requests`` are high in every phase. ``bist_active`` is high from
the clear phase until ``bist_done``, and the macro ports belong to BIST only
while it is high.

The March C- elements are ⇕(w0), ⇑(r0,w1), ⇑(r1,w0), ⇓(r0,w1), ⇓(r1,w0),
⇕(r0), with both ⇕ elements run upwards. The tag macro is tested first and the
twelve data-side macros follow together, with one broadcast address. Results
of the last tag reads arrive while the data March has begun, and results of
the last data reads arrive while the first set is classified, so there is no
gap between the phases.

Commands and compare results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All command outputs come from flip-flops. The pipeline takes them straight to
the macro pins while ``bist_active`` is high.

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``bist_data_ce``, ``bist_data_we``, ``bist_data_addr[7:0]``
     - one command for the data, SEC-DED and BCH macros of all four tiles
   * - ``bist_data_value``
     - the value of every bit written, or the value that every bit of a read
       is expected to have
   * - ``bist_tag_ce``, ``bist_tag_we``, ``bist_tag_addr[5:0]``,
       ``bist_tag_value``
     - the same for the tag macro
   * - ``bist_tag_flag_write``, ``bist_tag_flags[15:0]``
     - given with ``bist_tag_we``, the row is written as eight encoded entries
       with tag, valid0, valid1 and dirty zero and the flag of way w from
       ``bist_tag_flags[2w+1:2w]``
   * - ``bist_disable_write``, ``bist_disable_set[5:0]``,
       ``bist_disable_ways[7:0]``
     - a pulse that sets the entry-disable bits of the named ways of the set
   * - ``bist_disable_clear_all``
     - a pulse that clears the 512 entry-disable bits, the 512 dirty bits, the
       64 lost bits and pseudo-LRU

A command loaded at edge t reaches the macro at edge t+1. The pipeline
registers the compare of the macro outputs against the expected value at
edge t+2, and ``mbist`` samples ``tile_fail_any``, ``tile_fail_multi``,
``tag_fail_any`` and ``tag_fail_multi`` at edge t+3. The distance is the
parameter ``RESULT_LATENCY`` (3). A fail bit is set when at least one, or at
least two, of the compared bits differ. For a data word the compared bits are
its 64 data, 8 SEC-DED and 15 BCH bits, and for a tag entry its 32 bits. The
four unused bits of each BCH row are not compared.

Classification
~~~~~~~~~~~~~~

A line (way w, set s) is held in tile w/2 at rows {w[0], s, 0} and
{w[0], s, 1}. For each set, every row of the set's lines is written with zeros,
read, written with ones and read, so each tile spends 16 cycles on the set. The
tag row of the set gets the same four operations in the first four of those
cycles. Three more cycles pass while the last results arrive, the tag row is
written with the flags in the twentieth cycle, and the next set begins.

A word fails with two or more bits when a read shows two failing bits, or
when both the zeros read and the ones read show one. A bit that fails both
reads is therefore counted twice, which can only disable a line that might
have been weak.

.. list-table::
   :header-rows: 1

   * - Zeros and ones reads
     - March C-
     - Flag
   * - no failing bit in the line
     - passed
     - clean (0)
   * - no failing bit in the line
     - failed
     - disabled (2)
   * - every word at most one failing bit, some word one
     - either
     - weak (1)
   * - a word with two or more failing bits
     - either
     - disabled (2)
   * - the line's tag entry is disabled
     - either
     - disabled (2)

A tag entry gets its disable bit when it has two or more failing bits in the
zeros and ones reads, or when its row failed March C- and the zeros and ones
reads of the row found no failing bit. A single failing bit in an entry is left
to the entry's SEC-DED code, so that a stuck tag bit costs no way and two stuck
bits in one entry cost one way and not the whole set. The line of a disabled
entry is written with the disabled flag and counted as disabled.

BIST_RESULT counts the weak and disabled lines of the last BIST. The counts are
cleared in the clear phase and grow set by set, so a read while BIST runs
shows the progress of the running BIST.

Ring-requested BIST
~~~~~~~~~~~~~~~~~~~

A write of BIST_START reaches ``mbist`` as ``bist_start``. When BIST is not
idle the request is refused at once. Otherwise ``bist_hold_requests`` rises,
and ``pipeline_empty`` is believed from the third cycle of the hold, because a
request can be accepted at the edge where the hold rises. The pipeline must
count such a request in ``pipeline_empty`` within one cycle.

The scan then reads all 64 tag rows through the maintenance read, with
``maint_retire`` high. A row blocks BIST in two cases:

* one of its entries is not uncorrectable, has its disable bit clear, has a
  flag of clean or weak, has valid0 or valid1 set and is dirty;
* one of its entries is uncorrectable and has its disable bit clear.

The pipeline retires such an uncorrectable entry as a lookup would. In the
cycle after the acknowledge it rewrites the row with that entry disabled and
valid0, valid1 and dirty clear, sets the entry's disable bit and the set's
lost mark, counts the entry in TAG_UE_COUNT and clears its dirty bit.
Otherwise the dirty line behind the damaged entry would be destroyed by
March C- without a lost mark. Every row is read even after a blocking one, so
one refused request retires every damaged entry.

After the last row, BIST is refused when a row blocked or any set is lost:
``bist_refused`` is raised, the hold is released and no memory is written.
The controller then reads LOST, deals with the lost sets, clears the marks
and asks again. Otherwise BIST continues with the clear phase and the ring
write is answered after ``bist_done``.

Maintenance read
----------------

The pipeline has one maintenance read port, driven by ``bank_regs``.
``bank_regs`` uses it for FLAG_MAP and ENTRY and passes the scan requests of
``mbist`` through it. The scan runs only while ``bank_regs`` waits for the
BIST that it asked for, so the two users never meet. The scan has priority if
they do, and an assertion in ``bank_regs`` reports it.

.. list-table::
   :header-rows: 1

   * - Port
     - Between
     - Meaning
   * - ``maint_req``, ``maint_set[5:0]``
     - ``bank_regs`` to pipeline
     - level, held until ``maint_ack``
   * - ``maint_retire``
     - ``bank_regs`` to pipeline
     - the read is a scan read, whose damaged entries are retired
   * - ``maint_ack``, ``maint_entries[231:0]``
     - pipeline to ``bank_regs`` and ``mbist``
     - one-cycle pulse, entries valid with it
   * - ``scan_req``, ``scan_set[5:0]``
     - ``mbist`` to ``bank_regs``
     - as ``maint_req``, with one idle cycle after each acknowledge
   * - ``scan_ack``
     - ``bank_regs`` to ``mbist``
     - ``maint_ack`` of a scan request

``maint_entries[29w+28:29w]`` holds, for way w, the uncorrectable bit, the
single-error bit, the disable bit and the corrected entry bits [25:0], with
bit 23 taken from the dirty flip-flop. The pipeline takes the read only when
no request holds a tag row that it has read and not yet used, and no older
request of the set has a pseudo-LRU or dirty update left to apply, so the
entries and the dirty bits belong to one state between two requests.

Registers
---------

``bank_regs`` serves one ring access at a time. The access is captured in the
core domain when its request has been synchronized. One cycle later the
registers are decoded, so that ``regs_pending`` has opened the root gate before
``lost_clear`` or ``maint_req`` reaches the pipeline. ``regs_pending`` is high
from that cycle until the reply is held for the ring.

.. list-table::
   :header-rows: 1

   * - Access
     - Reply
   * - read of a register
     - its value
   * - write of CONTROL with BIST_START
     - after ``bist_done``, or an error reply when BIST is refused
   * - write of CONTROL with CLEAR_LOST, of LOST_LOW or of LOST_HIGH
     - after ``lost_clear`` has been driven for one cycle
   * - read of FLAG_MAP or ENTRY while BIST is busy
     - error reply, without a maintenance read
   * - read of FLAG_MAP or ENTRY otherwise
     - after the maintenance read of the selected set
   * - write to a read-only register, or an unknown address
     - error reply

BIST_START while a BIST runs, the BIST after reset included, is refused with
an error reply and sets BIST_REFUSED. A ring-requested BIST that runs clears
BIST_REFUSED when it ends. An error reply to a read carries zero data. The counters count the
one-cycle event pulses of the pipeline, saturate at 65535 and are cleared by
any write. A write that meets an event in the same cycle clears the counter
and loses the event.

Ring node
---------

The node holds one output register, so every forwarded word leaves one
``ring_clk`` cycle after it arrives. The first word of a frame decides what
happens to all four.

.. list-table::
   :header-rows: 1

   * - First word
     - Node
     - Frame
   * - reply
     - any
     - forwarded unchanged
   * - request, hop count above zero
     - any
     - forwarded with the hop count decreased by one
   * - request, hop count zero
     - idle
     - taken
   * - request, hop count zero
     - serving a request or waiting to reply
     - dropped
   * - any
     - sending a reply
     - dropped

A frame ends at the first idle input cycle. A taken request whose upper
address byte is not zero gets an error reply without reaching the core. Any
other taken request is passed to the core, whose side of the crossing answers
it, also while the core is in reset. When the result is held, the reply starts at the first edge where
the input is idle, so its first word leaves after an idle input cycle, and its
four words leave in consecutive cycles. The reply carries the request's
address word, and the write data for a write.

Clock-domain crossing
---------------------

The crossing is a four-phase handshake. The ring node raises the request and
holds the access stable until the acknowledge has been seen. The core captures
the access, serves it, holds the reply and raises the acknowledge, and lowers
it when it sees the request low. The core side of the crossing answers every
request exactly once, and the ring node never withdraws a request before that
answer.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Kind
   * - request level
     - ``ring_clk``
     - ``clk``
     - synchronized by ``sync_2ff``
   * - acknowledge level
     - ``clk``
     - ``ring_clk``
     - synchronized by ``sync_2ff``
   * - ring reset level (``ring_rst_n`` pin)
     - pin
     - ``clk``
     - synchronized by ``reset_sync``, and while it reads low the core takes
       no access
   * - write flag, address, write data
     - ``ring_clk``
     - ``clk``
     - held data, loaded when the synchronized request rises
   * - read data, error bit, refused bit
     - ``clk``
     - ``ring_clk``
     - held data, loaded when the synchronized acknowledge is seen

The handshake survives a reset of either side alone. When the ring side is
reset while the core serves, the request falls. The core finishes the service
without raising the acknowledge, and the next request is served only then, so
an old acknowledge is never taken for a new request. A ring BIST request that
is cut this way still runs.

A core reset ends a service but not the handshake, whose core side keeps its
acknowledge and the held reply through the reset. A request that the core
answered before its reset gets that answer, and is not served again. A
request that is up while the core is in reset, or whose service the reset
cuts, is answered with the refused bit set, and the ring node sends an error
reply. A refused access was not performed: a register write is performed at
the edge of its answer, and the reset wins at that edge. A BIST_START cut this
way is replaced by the BIST that follows every core reset. A new request waits
until the acknowledge is low.

Resets
------

Each domain has its own ``reset_sync``. A reset must stay low for four cycles
of its clock. Counting from the edges of the domain's own clock, the
synchronized reset is low after the second edge after the input falls, and the
flip-flops are reset at the third. It is high again after the second edge
after the input rises.

.. list-table::
   :header-rows: 1

   * - Reset
     - Maintenance logic
     - Seen at the ports
   * - core
     - ``bank_regs`` and ``mbist`` reset, and BIST starts in its hold phase
       without a scan
     - A frame for the bank gets an error reply while the core is in reset.
       A frame being served gets a performed reply if the core answered
       before the reset, and an error reply otherwise.
   * - ring
     - ``ring_node`` and the ring side of ``handshake_sync`` reset
     - ``ring_out_valid`` is low from the second edge after the fall, because
       the synchronized reset gates it. Words that arrive up to the second
       edge after the rise are ignored, and a frame can start at the third
       edge.

After a ring reset the node drops words until an idle input cycle, so the tail
of a frame that began during the reset is never taken as a new frame.

Memory wrappers and models
--------------------------

``sram_data``, ``sram_secded``, ``sram_bch`` and ``sram_tag`` each hold their
kit macro as instance ``u_ram``. ``clock_gate`` holds the kit's
``ICGx2_ASAP7_75t_R``. ``sync_2ff`` is two flip-flops with the reset of the
receiving domain. ``reset_sync`` is two flip-flops without a reset.

The simulation models in ``tb/models`` have the kit's module names and ports
and are used in every simulation. A read (``ce_in`` high, ``we_in`` low)
loads ``rd_out`` at the rising edge, and ``rd_out`` holds its value otherwise.
A write replaces the stored word. An unknown ``ce_in``, ``we_in`` or address
makes ``rd_out`` unknown, and a possible write with them makes the rows that it
could reach unknown.

Faults are planted through the package ``llc_fault_pkg`` with ``add_stuck``
and ``add_flip`` and removed with ``clear_faults``. A model takes its kind from
its module and its tile index from the first digit after ``tile`` in its
instance path, so tile instances must be named that way. A stuck bit reads as
its value. A flip inverts the stored bit at the next access of its macro and
is then removed. Stuck bits outside the 60 used bits of a BCH row are never
seen by BIST.
