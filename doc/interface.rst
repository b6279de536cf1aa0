Interface of the cache bank
===========================

The bank ``llc_bank`` is one 32 KB slice of the last-level cache: 8 ways, 64
sets and 64-byte lines of two 256-bit sectors. It is reached through a
valid/ready request port on the west edge, answers in request order on the
east edge, and is configured through a register ring on its own clock. This
manual gives everything that can be seen at those ports and registers.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 870 ps (1.15 GHz grade) or 943 ps (1.06 GHz grade)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``req_valid``
     - in
     - 1
     - clk
     - a request is offered
   * - ``req_ready``
     - out
     - 1
     - clk
     - the bank takes the request at this edge
   * - ``req_addr``
     - in
     - 40
     - clk
     - byte address of the sector
   * - ``req_op``
     - in
     - 2
     - clk
     - operation (READ 0, WRITE 1, FILL 2, EVICT 3)
   * - ``req_wdata``
     - in
     - 256
     - clk
     - write data, byte i in bits [8i+7:8i]
   * - ``req_mask``
     - in
     - 32
     - clk
     - byte enables of a WRITE, bit i for byte i
   * - ``rsp_valid``
     - out
     - 1
     - clk
     - a response is offered
   * - ``rsp_ready``
     - in
     - 1
     - clk
     - the receiver takes the response at this edge
   * - ``rsp_data``
     - out
     - 256
     - clk
     - sector data, or a victim description
   * - ``rsp_status``
     - out
     - 2
     - clk
     - OK 0, CORRECTED 1, MISS 2, ERROR 3
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - a frame word arrives
   * - ``ring_in_data``
     - in
     - 16
     - ring_clk
     - frame word
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - a frame word leaves
   * - ``ring_out_data``
     - out
     - 16
     - ring_clk
     - frame word
   * - ``scan_en``
     - in
     - 1
     - clk, ring_clk
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - clk, ring_clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - clk, ring_clk
     - scan chain outputs

Every input is registered at the edge of the block, except ``rsp_ready``,
which loads the east output register and advances the response queue in its
own cycle. Every output comes from a flip-flop. ``req_ready``, ``rsp_valid``
and ``ring_out_valid`` are also gated by their domain's synchronized reset, so
that they fall at the second edge of a reset.

Requests
--------

A request is transferred at a rising edge of ``clk`` where ``req_valid`` and
``req_ready`` are both high. ``req_ready`` does not depend on ``req_valid``.
The requester may withdraw or change an offered request that has not been
transferred. Every transferred request gets exactly one response, and
responses leave in the order in which the requests were transferred.

The address is split as follows.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - tag
     - ``req_addr[39:19]``
     - 21 bits, held in the tag entry
   * - bank select
     - ``req_addr[18:12]``
     - ignored by the bank
   * - set
     - ``req_addr[11:6]``
     - one of 64 sets
   * - sector
     - ``req_addr[5]``
     - sector 0 or 1 of the line
   * - byte
     - ``req_addr[4:0]``
     - ignored, must be zero

``req_mask`` is read by WRITE only. A WRITE whose mask is all ones is a full
write and is performed without reading the sector. Any other mask, zero
included, is a partial write: the stored sector is read and corrected, the
enabled bytes are replaced, and the sector is written back with both codes.

Responses
---------

A response is transferred at a rising edge of ``clk`` where ``rsp_valid`` and
``rsp_ready`` are both high. While ``rsp_valid`` is high and ``rsp_ready`` is
low, ``rsp_data`` and ``rsp_status`` hold their values. ``rsp_data`` is zero
for every response that carries neither data nor a victim description.

A clean read hit that meets an empty pipeline is transferred at the seventh
edge after the edge that transferred its request, when ``rsp_ready`` is high.
Read hits to clean sectors, offered back to back with ``rsp_ready`` high,
leave at one response a cycle.

Lines and tag entries
---------------------

Each of the 512 lines has a 32-bit tag entry, eight to a row of the tag
memory.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [20:0]
     - tag
     - ``req_addr[39:19]`` of the line
   * - [21]
     - valid0
     - sector 0 holds data
   * - [22]
     - valid1
     - sector 1 holds data
   * - [23]
     - dirty
     - the line was written since it was filled; kept in a flip-flop beside
       the tag memory, which stores zero here, and shown by ENTRY
   * - [25:24]
     - flag
     - 0 clean, 1 weak, 2 or 3 disabled
   * - [31:26]
     - check
     - SEC-DED check bits over bits [25:0]

A way is *enabled* when its flag is clean or weak, its entry is not
uncorrectable, and BIST or a retirement has not disabled it (see below). A
line *matches* an address when its way is enabled, valid0 or valid1 is set,
and its tag equals the address tag. A request *hits* when a line matches and
the valid bit of the addressed sector is set. At most one line of a set
matches an address, because allocation only happens on a miss of the whole
line.

The victim of a set is the lowest-numbered enabled way whose valid0 and valid1
are both clear, and otherwise the pseudo-LRU victim among enabled ways.

Pseudo-LRU
~~~~~~~~~~

Each set has seven bits b0 to b6, cleared by a core reset and by BIST. Bit b0
chooses between ways 0 to 3 (value 0) and 4 to 7 (value 1). Bit b1 chooses
between ways 0-1 (0) and 2-3 (1), b2 between 4-5 and 6-7. Bits b3, b4, b5 and
b6 choose the lower (0) or upper (1) way of the pairs 0-1, 2-3, 4-5 and 6-7.
The victim is found from the root: the side that the bit names is taken,
unless that side has no enabled way, in which case the other side is taken.
An access to way w sets every bit on w's path to point away from w. READ and
WRITE hits and every FILL that writes update the bits; EVICT, misses and
errors leave them alone.

Operations
----------

.. list-table::
   :header-rows: 1

   * - op
     - Name
     - Hit
     - Miss
   * - 0
     - READ
     - returns the sector; OK, or CORRECTED when a bit was corrected, or
       ERROR when a word is uncorrectable
     - MISS with the victim description
   * - 1
     - WRITE
     - writes the enabled bytes and sets dirty; OK or CORRECTED from the read
       of a partial write; ERROR when that read finds an uncorrectable word,
       and then nothing is written
     - MISS with the victim description; nothing is written or allocated
   * - 2
     - FILL
     - writes the whole sector and sets its valid bit; dirty is unchanged; OK
     - see below
   * - 3
     - EVICT
     - returns the sector as READ does, without a pseudo-LRU update; sector 1
       also clears valid0, valid1 and dirty
     - MISS with the victim description

A FILL that misses allocates the victim of the set. When the victim holds a
valid, dirty line, nothing is written and the FILL answers MISS with that
victim's description, so that the line can be evicted first. Otherwise the
victim's entry is rewritten with the new tag, the filled sector's valid bit,
the other sector's valid bit clear, dirty clear and the flag kept, and the
FILL answers OK. A FILL in a set whose eight ways are all disabled answers
ERROR.

A sector-1 EVICT that matches a line whose sector 1 is not valid answers MISS,
and still clears valid0, valid1 and dirty of that line. Its description then
names that line's way. In a lost set it answers ERROR instead, and still
clears them. A sector-1 EVICT that hits and finds an uncorrectable word
answers ERROR and clears them too.

A READ, WRITE or sector-0 EVICT of a matching line whose addressed sector is
not valid answers MISS, and its description names the matching way. In a set
whose eight ways are all disabled, a READ, WRITE or EVICT answers MISS and
its description is not specified.

Victim description
~~~~~~~~~~~~~~~~~~

A MISS carries in ``rsp_data`` the way that a FILL of the same address would
write, and that way's entry as it stood before the request.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [2:0]
     - way
   * - [3]
     - replace: the way holds a valid line of another tag
   * - [24:4]
     - tag of that way
   * - [25]
     - valid0
   * - [26]
     - valid1
   * - [27]
     - dirty
   * - [29:28]
     - flag
   * - [255:30]
     - zero

Errors
------

Each 64-bit word is stored with eight SEC-DED check bits and fifteen BCH
check bits. A word read from a line whose flag is clean is checked by SEC-DED.
A single error is corrected. A double error makes the bank read the sector
again together with its BCH check bits and correct it by BCH, which corrects
up to two and detects three errors in a word. A line whose flag is weak is
always read with its BCH check bits and corrected by BCH. The status is
CORRECTED when any bit of the sector's words was corrected, data or check
bits, and ERROR when a
word could not be corrected, in which case ``rsp_data`` is zero. With three or
more errors in one word of a clean line, SEC-DED can miscorrect, and the
outcome is not specified. With four or more errors in a word of a weak line,
the outcome is that of the BCH decoder as *Error-correcting codes* defines it
(section Decoding): a word can be miscorrected or pass unflagged.

A tag entry with a single error is corrected where it is read, and the lookup
writes the corrected row back. A tag entry with a double error is
*uncorrectable*: it never matches. Every lookup that sees an uncorrectable
entry retires it. The entry is rewritten as disabled with valid0, valid1 and
dirty clear, its disable bit is set so that later lookups ignore it even if it
reads back damaged, its set is marked *lost*, and TAG_UE_COUNT is incremented.
Every request that misses in a lost set answers ERROR instead of MISS, FILL
included, so that a dirty line behind a damaged entry is never fetched again
from memory without notice. A request whose line matches but whose addressed
sector is not valid counts as a miss here. Hits in a lost set behave
normally. BIST and the
LOST registers clear the marks.

Order
-----

Every response equals the response of the same request executed alone, after
all earlier requests and before all later ones, in the order of transfer.
This holds for requests to one sector, one line, one set, one data memory and
the BCH decoder, whatever their spacing. The only effect of such meetings is
on timing: the bank withholds ``req_ready`` or holds requests back, and
responses can come later than in the uncontended case. Reads of the register
ring see the state of the bank at some point between two requests; which point
is free. The point lies after every request whose response was transferred
before the last word of the frame, and before every request transferred after
the answer (Reply time). TAG_UE_COUNT can lag behind that point, because the
entries that lookups retire are counted one a cycle, from the edge after the
lookup.

Throughput
----------

.. list-table::
   :header-rows: 1

   * - Traffic
     - Rate
   * - READ hits and full WRITEs
     - one a cycle
   * - FILL, sector-1 EVICT
     - one a cycle, plus one idle acceptance cycle for the tag write
   * - partial WRITE to a clean line
     - one a cycle, plus one idle acceptance cycle for the write-back
   * - READ hits and partial WRITEs to weak lines
     - one sector every 4/N cycles, N being the number of BCH decode lanes
       (``BCH_LANES``, 2)
   * - FILLs that allocate in one set
     - about one every two cycles
   * - requests to a set with a correctable error in a tag entry
     - one every two cycles, because each lookup writes the corrected row

``req_ready`` is low while the core is in reset, while BIST runs, and when the
response queue could not take one more response, so that at most nine
transferred requests are without a transferred response.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous inputs, each taken through a
two-stage synchronizer on its own clock, so that both assertion and release
act on clock edges. Each must stay low for at least four cycles of its own
clock, with that clock running.

A core reset clears the pipeline, the response queue, the registers of the
core domain, pseudo-LRU, the dirty bits and the lost and disable bits, and
then runs BIST.
``req_ready`` and ``rsp_valid`` are low from the second ``clk`` edge after
``rst_n`` falls until BIST ends; a response that was offered is withdrawn.
The ring keeps passing frames. A frame addressed to this bank gets an error
reply while the core is in reset. A frame that is being served when a core
reset arrives gets a performed reply if the core answered it before the
reset, and an error reply otherwise. An error reply means that the access
was not performed, and a cut BIST_START is replaced by the BIST after the
reset.
During BIST the registers answer as usual, apart from FLAG_MAP and ENTRY (see
Register ring).

A ring reset clears the ring node alone. ``ring_out_valid`` is low and input
words are ignored from the second ``ring_clk`` edge after ``ring_rst_n`` falls
until the second edge after it rises. Request traffic is not affected, and the
registers keep their values because they live in the core domain. A register
access whose request frame was complete before ``ring_rst_n`` fell gets no
reply, unless its reply started to leave before the second ``ring_clk`` edge
after the fall. It is performed when the fall comes after C2 of Reply time,
and can be lost when the fall comes earlier. A frame can start at the third
``ring_clk`` edge after ``ring_rst_n`` rises.

BIST
----

BIST runs after every core reset and when the ring asks for it. It tests all
thirteen memories with March C-, classifies every line, and writes each line's
flag into its tag entry with valid0, valid1 and dirty clear. The bank takes no
request while BIST runs.

March C- and the classification below cover every bit that holds data or
check bits. Bits [63:60] of each BCH row hold nothing, are written zero and
are never compared. For each row, all zeros and all ones are written and read
back, and the failing bits of each 64-bit word are counted over its data,
SEC-DED and BCH bits. A line is clean when none of its bits fails, weak when every word has at
most one failing bit, and disabled when a word has two or more failing bits or
when the line failed March C- but not this pass. A bit that fails both the
zeros and the ones read counts as two failing bits. The tag rows are
classified the same way: a tag entry with two or more failing bits gets its
disable bit set, and so do the entries of a row that failed March C- when
this pass found no failing bit in the row. A line whose tag entry is disabled
is counted as disabled.

A ring request for BIST (a write of CONTROL with BIST_START set) waits until
the pipeline, the BCH unit and the response queue are empty, with
``req_ready`` low, and then reads all 64 tag rows. Every uncorrectable entry
that it reads is retired as a lookup would retire it, which marks its set
lost. If an enabled, correctable entry is valid and dirty, or if any set is
lost, BIST is refused: the write gets an error reply and STATUS.BIST_REFUSED
is set. Otherwise BIST runs and the write gets its reply when BIST ends. To flush, the controller reads the entries through ENTRY_SEL
and ENTRY and evicts every dirty line by address with a sector-1 EVICT after
its sector-0 EVICT.

Register ring
-------------

The ring links the banks of a slice in a chain on ``ring_clk``. Each frame is
four consecutive words with ``ring_in_valid`` high, and frames are separated
by at least one cycle with ``ring_in_valid`` low.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Request
     - Reply
   * - 0
     - [15]
     - 0
     - 1
   * - 0
     - [14]
     - 1 for a write, 0 for a read
     - as the request
   * - 0
     - [13]
     - 0
     - 1 for an error reply
   * - 0
     - [12:6]
     - 0
     - 0
   * - 0
     - [5:0]
     - hop count
     - 0
   * - 1
     - [15:0]
     - register address (bits [15:8] zero)
     - as the request
   * - 2
     - [15:0]
     - write data [31:16]
     - read data [31:16], or the write data
   * - 3
     - [15:0]
     - write data [15:0]
     - read data [15:0], or the write data

A bank forwards every word one ``ring_clk`` cycle later, except a request
frame whose hop count is zero. A request with a non-zero hop count leaves
with the hop count decreased by one, and a reply leaves unchanged. A request
with hop count zero is taken by the bank and does not leave. The bank
performs it and then sends its reply frame, starting after its input has been
idle for one cycle. The ring carries one frame at a time: the next request
is sent only after the reply to the previous one has returned. Words that
arrive while a bank is sending its reply are dropped.

An access to an unknown address, a write to a read-only register, a read of
FLAG_MAP or ENTRY while BIST runs, and a BIST_START while a BIST runs (the one
after reset included) get an error reply. The last also sets BIST_REFUSED. A
request for a bank that is still busy with an earlier one is dropped.

Reply time
~~~~~~~~~~

The reply to a register access comes at a fixed edge, counted in rising
edges. R0 is the ``ring_clk`` edge that takes the last word of the request,
R1 the next ``ring_clk`` edge, and C1 the first ``clk`` edge after R1. The
core answers at C5, or at C7 for a read of FLAG_MAP or ENTRY. A1 is the first
``ring_clk`` edge after that answer, and the first reply word leaves at A4,
with ``ring_out_valid`` high from that edge.

.. list-table::
   :header-rows: 1

   * - Access
     - Answer
     - Holds when
   * - any register or unknown address, except a write of CONTROL with
       BIST_START set
     - C5
     - address bits [15:8] are zero, both domains are out of reset and no
       BIST runs, whatever the request traffic
   * - read of FLAG_MAP or ENTRY
     - C7
     - as above, and no request is outstanding and none has been
       transferred on either port from 16 ``clk`` cycles before C1 until
       the answer

A read of FLAG_MAP or ENTRY on a busy bank waits for the tag port, for a time
that is not specified. The edge counts take each crossing as two edges of the
receiving clock, as a simulation with ideal clocks shows. In silicon either
crossing can take one edge more, and where an edge of one clock falls on an
edge of the other the order is open. The counts also need the handshake of
the previous access to be at rest. This holds whenever ``ring_clk`` is no
faster than ``clk``, because the next request can only follow the reply.

Registers
~~~~~~~~~

All registers are 32 bits and live in the core domain. Bits that the table
does not name read 0, and writes ignore them. Counters saturate at 65535 and
are cleared by a write of any value.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00
     - ID
     - read
     - [31:16] 0x11C0, [15:8] ``BCH_LANES``, [7:0] revision of the
       register set, 0x02
   * - 0x01
     - CONTROL
     - write
     - [0] BIST_START, [1] CLEAR_LOST (clears every lost mark); reads 0
   * - 0x02
     - STATUS
     - read, read clears [5]
     - [0] BIST_BUSY, [1] BIST_DONE (a BIST ended since reset), [2]
       BIST_REFUSED (the last ring request for BIST was refused), [3] LOST
       (some set is lost), [4] SATURATED (a counter from 0x04 to 0x08 stands
       at 65535), [5] UE_PENDING (an uncorrectable data error since the
       last read of STATUS that returned it)
   * - 0x03
     - BIST_RESULT
     - read
     - [9:0] weak lines, [25:16] disabled lines, counted up while BIST runs
   * - 0x04
     - CE_COUNT
     - read, write clears
     - responses with status CORRECTED
   * - 0x05
     - UE_COUNT
     - read, write clears
     - responses with status ERROR because of data
   * - 0x06
     - TAG_CE_COUNT
     - read, write clears
     - lookups that corrected a tag entry
   * - 0x07
     - TAG_UE_COUNT
     - read, write clears
     - retired tag entries
   * - 0x08
     - REPLAY_COUNT
     - read, write clears
     - sectors read again because of a SEC-DED double error
   * - 0x09
     - LOST_LOW
     - read, write 1 clears
     - lost marks of sets 0 to 31
   * - 0x0A
     - LOST_HIGH
     - read, write 1 clears
     - lost marks of sets 32 to 63
   * - 0x10
     - MAP_SET
     - read, write
     - [5:0] set shown by FLAG_MAP
   * - 0x11
     - FLAG_MAP
     - read
     - [2w+1:2w] flag of way w of that set, as lookups see it (2 for a
       disabled or uncorrectable entry)
   * - 0x12
     - ENTRY_SEL
     - read, write
     - [8:6] way, [5:0] set shown by ENTRY
   * - 0x13
     - ENTRY
     - read
     - [25:0] corrected entry bits [25:0], [26] disable bit, [27] a single
       error was corrected, [28] uncorrectable

ID[7:0] is the revision of the register set. It is 0x02 from release 1.1
on, which added SATURATED and UE_PENDING, and was 0x01 in release 1.0.
Release 1.2 changes no register, so it keeps 0x02.

SATURATED follows the current values of the five counters, so the write that
clears the last counter at 65535 also clears SATURATED.

UE_PENDING is set by every response that UE_COUNT counts, also while
UE_COUNT stands at 65535, and a core reset clears it. Such a response is
counted, and sets UE_PENDING, at the first ``clk`` edge after the edge that
transfers it. A read of STATUS returns UE_PENDING as it stood before the edge
at which the core answers (C5 in Reply time) and clears it at that edge. When
a response sets UE_PENDING at that same edge, the set wins and the next read
returns it, so no uncorrectable error is lost between two reads. Writes, and
reads of other registers, leave UE_PENDING unchanged.

Test ports
----------

In functional mode ``scan_en`` and ``test_mode`` are low. Sixteen scan chains
run from ``scan_in[i]`` to ``scan_out[i]``, each on one clock, and shift when
``scan_en`` is high with both clocks at 10 ns. While ``scan_en`` is high every
clock gate is open except the 13 macro gates, which are shut. In capture,
with ``scan_en`` low and ``test_mode`` high, the macro gates are open and
every other clock gate passes the capture edge only when its enable is set,
as in functional mode.
