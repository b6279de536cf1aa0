Integration notes
=================

The bank ``llc_bank`` is a hard block of the last-level cache, one flat
rectangle in ASAP7 that holds 13 SRAM macros and about 57,000 standard cells,
runs at 1.15 GHz (870 ps at SS), or at 1.06 GHz (943 ps) as the slower grade
of the same layout, and is fed from bumps over its area. The
chip's 4 MB cache is built from 128 of these banks. What the bank does at its
ports and registers is specified in *Interface of the cache bank*.

This manual describes release 1.3, the shipped block. The slice receives the
views listed under Views, which ``make views`` writes from the final layout
of release 1.3 at the 1.15 GHz grade's constraints, together with this
manual and the interface manual.

The figures of release 1.3 come from the clean-checkout ``make signoff`` of
commit ``fc4de02``, started on 2026-12-22 at 07:31 UTC: its sign-off runs
(configurations ``signoff/llc_bank_1150.toml`` for the 1.15 GHz grade and
``signoff/llc_bank.toml`` for the 1.06 GHz grade) and the project's checks
that follow them (record *Release 1.3*).

Block
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 203.526 x 236.52 um (48,138 um2)
   * - core
     - 199.206 x 232.2 um, 2.16 um inside each die edge
   * - macros
     - four ``fakeram7_256x256``, four ``fakeram7_256x32``, four
       ``fakeram_256x64`` and one ``fakeram7_64x256`` (16,942 um2)
   * - standard cells
     - 57,147 placed cells (9,168 um2), 656 of them in the spare pool,
       5,913 taps and end caps, and fill
   * - utilization
     - 56.8% of the core after routing (cells, taps and macros)
   * - supply
     - one pair, ``VDD`` and ``VSS``, without power domains
   * - corners
     - SS (0.63 V, 100 C), TT (0.7 V, 25 C), FF (0.77 V, 0 C)

The cell and utilization figures are those of the sign-off run of release
1.3, and the router's summary of the final layout gives the same. The
floorplan is derived in *Floorplan and power grid*.

.. list-table::
   :header-rows: 1

   * - Layers
     - Use inside the bank
   * - M1, M2
     - cell pins and supply rails
   * - M2 to M7
     - signal wires, with clock wires on M4 to M7 only
   * - M4 to M7
     - signal pins (M4 and M6 on the west and east edges, M5 and M7 on the
       south and north edges)
   * - M5, M6, M7
     - supply mesh, also over the SRAMs
   * - M8, M9
     - supply straps under the bumps, and nothing else

The slice must not route over the bank. M1 to M7 are taken by the bank's
wires and the SRAMs block M1 to M4, while M8 and M9 carry the supply from the
bumps down to the mesh.

Pins
----

Every signal pin lies on the die edge of its interface: requests on the west
edge, responses on the east edge, the ring and the test ports on the south
edge, and ``clk`` and ``rst_n`` in the middle of the north edge. Pins on one
layer are at least two routing tracks apart. A pin is a small rectangle that
touches the die edge. Its depth into the die and its width along the edge
are 0.084 and 0.024 um on M4 and M5, and 0.069 and 0.032 um on M6 and M7.
The ``clk`` and ``rst_n`` pins are 0.6 um deep on M5.

The pin placer chose the order of the bits, and a bus is not in bit order
along its edge, and its bits lie on two layers. The table below
gives the stretch of edge that each port occupies. The position of each
bit is in the abstract and in the table under Pin positions. Positions are
the centres of the pin shapes from the die's lower-left corner, as y on the
west and east edges and as x on the south and north edges. West pins lie at
x = 0, east pins at x = 203.526 um, south pins at y = 0 and north pins at
y = 236.52 um.

==============  ===  =====  =====  ======  ===========================
Port            Dir  Width  Edge   Layers  Centres along the edge (um)
==============  ===  =====  =====  ======  ===========================
req_addr        in   40     west   M4, M6  86.172 to 140.124
req_mask        in   32     west   M4, M6  139.600 to 144.336
req_op          in   2      west   M4, M6  137.244 to 137.296
req_ready       out  1      west   M4      133.308
req_valid       in   1      west   M6      134.736
req_wdata       in   256    west   M4, M6  114.876 to 150.300
rsp_data        out  256    east   M4, M6  126.684 to 150.300
rsp_ready       in   1      east   M4      126.108
rsp_status      out  2      east   M4      126.396 to 127.260
rsp_valid       out  1      east   M6      128.592
ring_clk        in   1      south  M5      77.724
ring_in_data    in   16     south  M5, M7  74.556 to 78.492
ring_in_valid   in   1      south  M5      78.108
ring_out_data   out  16     south  M5, M7  77.776 to 80.124
ring_out_valid  out  1      south  M5      79.644
ring_rst_n      in   1      south  M7      80.208
scan_en         in   1      south  M5      94.140
scan_in         in   16     south  M5, M7  74.172 to 75.132
scan_out        out  16     south  M5, M7  89.936 to 91.984
test_mode       in   1      south  M7      82.768
clk             in   1      north  M5      101.772
rst_n           in   1      north  M5      100.764
==============  ===  =====  =====  ======  ===========================

The tables of pins, positions and straps were written by
``scripts/pin_table.py`` (``ports``, ``positions`` and ``straps``) from the
final DEF of release 1.3 (``build/flow/final.def``) of the clean-checkout
``make signoff`` of commit ``fc4de02``. Every port keeps the edge, the two
layers of that edge and the straps of releases 1.0 to 1.2, but the pins of
release 1.3 stand at other places along their edges, and a one-bit port can
move to the other layer of its edge. The pin placer orders the pins by the
placed cells that they reach. The request and gating changes of release 1.3
moved those cells, and the core reset change moved them again. The pins and
straps are placed at the floorplan and stay unchanged through the later
stages.

Supply straps and bumps
-----------------------

The bank takes its supply only from bumps over its area, which stand on a
50 um grid and alternate between VDD and VSS in both directions. Below each
bump line lies a pair of 2 um straps on M8 (along x) and on M9 (along y),
VSS on the west or south side and VDD on the east or north side, with 2 um
between the two straps of a pair. Three more pairs lie between bump lines,
so the pairs repeat every 12.5 um. In the layout the M9 straps are the
block pins of ``VDD`` and ``VSS``, and the abstract gives both supplies pins
on their M8 straps as well. The picture of the supply grid in *Floorplan and power
grid* (section Power grid) shows the straps with the bumps and their feed
points.

=====  ===  ==========  ======  =================  ================  ==========  ==========  ================
Layer  Net  Direction   Straps  First centre (um)  Last centre (um)  Pitch (um)  Width (um)  Extent (um)
=====  ===  ==========  ======  =================  ================  ==========  ==========  ================
M8     VDD  horizontal  17      27.000             227.000           12.500      2.000       4.392 to 199.336
M8     VSS  horizontal  17      23.000             223.000           12.500      2.000       2.888 to 199.000
M9     VDD  vertical    14      27.000             189.500           12.500      2.000       2.151 to 234.369
M9     VSS  vertical    15      23.000             198.000           12.500      2.000       2.151 to 234.369
=====  ===  ==========  ======  =================  ================  ==========  ==========  ================

.. list-table::
   :header-rows: 1

   * - Supply
     - Bump centres (x, y) in um from the die's lower-left corner
   * - VDD
     - (25, 25), (25, 125), (25, 225), (75, 75), (75, 175), (125, 25),
       (125, 125), (125, 225), (175, 75), (175, 175)
   * - VSS
     - (25, 75), (25, 175), (75, 25), (75, 125), (75, 225), (125, 75),
       (125, 175), (175, 25), (175, 125), (175, 225)

A bump at (25 + 50i, 25 + 50j) is VDD when i + j is even and VSS when it is
odd. Sign-off feeds each bump at five points 4 um apart over a pad of 16 um,
on the M9 strap of its supply, which lies 2 um east of the bump line for VDD
and 2 um west of it for VSS. The bump grid of the SoC must therefore have a
line through x = 25 um and y = 25 um of the bank, with a VDD bump at
(25, 25).

These positions hold for a bank placed in R0. A mirrored bank has its bump
lines at 178.526 - 50i um in x (MY) or 211.52 - 50j um in y (MX) from its
placed lower-left corner, and the two straps of each pair change sides, so
the bump grid must be shifted to suit.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in mode func
     - Period in mode shift
   * - ``clk``
     - ``clk``
     - 870 ps (1.15 GHz) at SS, or 943 ps (1.06 GHz) for the slower grade
     - 10 ns
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns (100 MHz), asynchronous to ``clk``
     - 10 ns

The two clocks are independent, and no phase or frequency relation between
them is assumed. The only crossing is the register access handshake, whose
request and acknowledge levels pass two-stage synchronizers while its address
and data are held stable (see *BIST, registers and ring*, section
Clock-domain crossing). Sign-off timed both clocks with 28 ps of setup and
8 ps of hold uncertainty and 5% of derate on cells and wires, at SS, TT and
FF.

Inside the bank, ``clk`` reaches the registers on port paths after a mean of
266 ps at SS, with 97 ps of skew, a port skew of 23.8 ps across those
registers and a worst clock slew of 46.3 ps at TT (sign-off run of the
1.15 GHz grade of release 1.3, commit ``fc4de02``). The port budgets below count from this mean arrival and not
from the ``clk`` pin. A slice whose registers on the request and response
paths receive their clock edge at the same time as the bank's registers
keeps the budgets as they stand. Any difference counts
against them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the bank, max
     - Outside the bank, min
   * - ``req_valid``, ``req_addr``, ``req_op``, ``req_wdata``, ``req_mask``
     - ``clk``
     - 425 ps (input)
     - 0
   * - ``req_ready``
     - ``clk``
     - 425 ps (output)
     - 0
   * - ``rsp_ready``
     - ``clk``
     - 470 ps (input)
     - 0
   * - ``rsp_valid``, ``rsp_data``, ``rsp_status``
     - ``clk``
     - 470 ps (output)
     - 0
   * - ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - 4.0 ns (input)
     - 0
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - 4.0 ns (output)
     - 0
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 4.0 ns in mode shift
     - 0
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``ring_clk``
     - 4.0 ns in mode shift
     - 0

Sign-off drove each input with a ``BUFx4_ASAP7_75t_R`` and loaded each output
with 4 fF. In mode func the scan ports carry a nominal budget of 0.1
ns, because the tester holds them. ``rst_n`` and ``ring_rst_n`` reach only
their synchronizers, within one core period, and have no hold check. ``scan_en`` and
``test_mode`` are constant in each mode. Every request and ring input except
``rsp_ready`` is registered at the edge of the bank, and each output comes
from a flip-flop (``req_ready`` also passes an AND gate with the synchronized
reset), so no port path passes through an SRAM.

Between two banks of a ring, the path from one bank's ring output register
to the next bank's ring input register must close within one ``ring_clk``
period. The slice times it with the Liberty views of both banks and the
wire between them.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Both are active
low and asynchronous, and each passes a two-stage synchronizer on its own
clock, so that its assertion and its release both act on clock edges. A
reset must stay low for at least four cycles of its clock with that
clock running.

At power-on both clocks must run and both resets must be low, each for at
least four cycles of its clock after the clock has started, with
``scan_en`` and ``test_mode`` low. The two resets can be released in either
order. While the core is in reset, a frame for the bank gets an error reply,
and the core takes no register access until it has seen ``ring_rst_n`` high. The project's checks release the core first in the
four-state run and the ring first in the macro-enable run (see *Project
checks*).

.. list-table::
   :header-rows: 1

   * - Reset
     - Inside the bank
     - At the ports
   * - ``rst_n`` alone
     - The pipeline, the response queue, the core registers and counters,
       pseudo-LRU, and the dirty, lost and disable bits are cleared, and
       BIST then runs. BIST rewrites all 512 tag entries with valid0, valid1
       and dirty clear. The bank holds no line afterwards, dirty lines
       included.
     - ``req_ready`` and ``rsp_valid`` are low from the second ``clk`` edge
       after ``rst_n`` falls until BIST ends. A response that was offered is
       withdrawn, and each request without a response is dropped, including
       one transferred at either of the first two edges after the fall. The
       ring keeps forwarding frames, and a frame for the bank gets an error
       reply while the core is in reset.
   * - ``ring_rst_n`` alone
     - The ring node and the ring side of the register handshake are reset.
       The registers keep their values, because they live in the core
       domain.
     - ``ring_out_valid`` is low from the second ``ring_clk`` edge after the
       fall, and input words are ignored until the second edge after the
       rise. Requests and responses are not affected. A frame that the reset
       cut short is lost and must be sent again.

A core reset loses the data of all dirty lines. Where that data matters,
the slice must flush the bank first, as described under Register ring
(Sequences).

BIST after a core reset takes 4,488 cycles from the first edge after the
synchronized reset is released, so ``req_ready`` rises about 4,490 cycles
(3.91 us at 870 ps) after ``rst_n`` rises, and the requester must wait for it
rather than count. A request offered earlier is not taken, and the first
request is transferred at the first edge with ``req_ready`` high. A
frame can start at the third ``ring_clk`` edge after ``ring_rst_n`` rises.
While BIST runs, the registers answer as usual, except that FLAG_MAP and
ENTRY get an error reply and a BIST_START is refused.

Register ring
-------------

The banks of a slice are chained on ``ring_clk`` from ``ring_out_valid`` and
``ring_out_data`` of one bank to ``ring_in_valid`` and ``ring_in_data`` of the
next, with the ring controller sending into the first bank and receiving from
the last. A bank passes each word on one ``ring_clk`` cycle after it
arrives. A bank is addressed by its hop count, the number of banks between the
controller and it. The first bank has hop count 0, and no bank needs an
identity strap. The 6-bit hop count allows 64 banks on one ring.

A frame is four consecutive 16-bit words with ``ring_in_valid`` high, and
frames are separated by at least one idle cycle. The controller sends one
request at a time and waits for its reply before the next, because a bank
drops the words that arrive while it sends a reply. A bank that receives a
request with hop count zero takes it, and any other bank passes the request
on with the hop count decreased by one. The reply travels on to the controller
unchanged. The ring fixes no time for a reply. The reply to a BIST_START comes
when BIST ends, at least 4,680 core cycles (4.4 us) after the write reaches
the core.

.. list-table::
   :header-rows: 1

   * - Word
     - Request
     - Reply
   * - 0
     - [15] 0, [14] 1 for a write, [5:0] hop count, other bits 0
     - [15] 1, [14] as the request, [13] 1 for an error reply, other bits 0
   * - 1
     - register address (bits [15:8] zero)
     - as the request
   * - 2
     - write data [31:16]
     - read data [31:16], or the write data
   * - 3
     - write data [15:0]
     - read data [15:0], or the write data

Frames get an error reply for an unknown address, a write to a read-only
register, a read of FLAG_MAP or ENTRY while BIST runs, and a BIST_START while
BIST runs. An error reply to a read carries zero data. The frame format and
these rules are specified in *Interface of the cache bank* (section Register
ring).

Registers
~~~~~~~~~

All registers are 32 bits wide. Counters saturate at 65535 and are cleared
by a write of any value.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00
     - ID
     - read
     - [31:16] 0x11C0, [15:8] ``BCH_LANES`` (2), [7:0] 0x02
   * - 0x01
     - CONTROL
     - write
     - [0] BIST_START, [1] CLEAR_LOST
   * - 0x02
     - STATUS
     - read, read clears [5]
     - [0] BIST_BUSY, [1] BIST_DONE, [2] BIST_REFUSED, [3] LOST,
       [4] SATURATED, [5] UE_PENDING
   * - 0x03
     - BIST_RESULT
     - read
     - [9:0] weak lines, [25:16] disabled lines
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
     - sectors read again after a SEC-DED double error
   * - 0x09, 0x0A
     - LOST_LOW, LOST_HIGH
     - read, write 1 clears
     - lost marks of sets 0 to 31 and 32 to 63
   * - 0x10
     - MAP_SET
     - read, write
     - [5:0] set shown by FLAG_MAP
   * - 0x11
     - FLAG_MAP
     - read
     - [2w+1:2w] flag of way w (0 clean, 1 weak, 2 disabled)
   * - 0x12
     - ENTRY_SEL
     - read, write
     - [8:6] way, [5:0] set shown by ENTRY
   * - 0x13
     - ENTRY
     - read
     - [25:0] corrected entry, [26] disable bit, [27] single error
       corrected, [28] uncorrectable

The tag entry fields in ENTRY are those of *Interface of the cache bank*
(section Lines and tag entries): the tag in [20:0], valid0 in [21], valid1 in
[22], dirty in [23] and the flag in [25:24].

ID[7:0] is the revision of the register set. It reads 0x02 in releases 1.1
and 1.2 and read 0x01 in release 1.0. SATURATED is set while any of the five
counters from CE_COUNT to REPLAY_COUNT stands at 65535. UE_PENDING is set by
every response that UE_COUNT counts and cleared by the read of STATUS that
returns it. A controller that polls STATUS, for BIST_DONE for example, must
therefore act on UE_PENDING in every reply, because the next read no longer
shows it. The exact timing of the set and the clear is
specified in *Interface of the cache bank* (section Registers).

Sequences
~~~~~~~~~

After reset, the controller reads ID and expects 0x11C0_0202. It then reads
STATUS until BIST_DONE is set and BIST_BUSY is clear, repeating a read that
got an error reply while the core was still in reset, and reads BIST_RESULT
for the number of weak and disabled lines.

The flag map is read one set at a time. For each set s from 0 to 63, the
controller writes s to MAP_SET and reads FLAG_MAP, whose bits [2w+1:2w] give
the flag of way w. A disabled line, and a line whose tag entry is
uncorrectable, reads as 2. The whole map takes 128 frames.

A BIST from the ring is refused while any valid line is dirty or any set is
lost. The controller therefore first flushes the bank. It writes each of the
512 entries' way and set to ENTRY_SEL, reads ENTRY, and for each valid,
dirty entry sends a sector-0 EVICT and then a sector-1 EVICT to the line's
address through the request port. The address is the entry's tag in
``req_addr[39:19]``, the set in ``req_addr[11:6]`` and the sector in
``req_addr[5]``, and the bank ignores ``req_addr[18:12]``. The controller
then writes BIST_START to CONTROL, and the reply comes when BIST ends. An
error reply means that BIST was refused, which also sets BIST_REFUSED. When
STATUS.LOST is set, the controller reads LOST_LOW and LOST_HIGH, deals with
the lost sets, clears the marks and asks again.

The error counters are read at any time and cleared by a write. Which state
of the bank a read during traffic sees is specified in *Interface of the
cache bank* (section Order).

.. list-table::
   :header-rows: 1

   * - Step
     - Request words
     - Reply words
     - Meaning
   * - 1
     - 0000 0000 0000 0000
     - 8000 0000 11C0 0202
     - read ID of the first bank
   * - 2
     - 0000 0002 0000 0000
     - 8000 0002 0000 0002
     - read STATUS, BIST_DONE set after the boot BIST
   * - 3
     - 0000 0003 0000 0000
     - 8000 0003 0000 0000
     - read BIST_RESULT, no weak or disabled line
   * - 4
     - 4000 0010 0000 0005
     - C000 0010 0000 0005
     - write 5 to MAP_SET
   * - 5
     - 0000 0011 0000 0000
     - 8000 0011 0000 0000
     - read FLAG_MAP, every way of set 5 clean
   * - 6
     - 4000 0001 0000 0001
     - C000 0001 0000 0001
     - write BIST_START to CONTROL, answered when BIST ends
   * - 7
     - 4000 0001 0000 0001
     - E000 0001 0000 0001
     - the same write refused (error reply)
   * - 8
     - 0003 0004 0000 0000
     - 8000 0004 0000 0000
     - read CE_COUNT of the fourth bank, which leaves the first bank with
       hop count 2

The words are in hexadecimal, and the replies are those of a bank whose
memories have no fault.

Scan
----

Every flip-flop of the bank is a scan flip-flop on one of 16 chains, which
run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 hold the
flip-flops clocked by ``clk`` and chain 15 those clocked by ``ring_clk``, so
no chain mixes the clocks and none needs a lockup latch. The kit's scan
flip-flop has only an inverted output, so a chain with an odd number of
flip-flops delivers its input inverted.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops
     - ``scan_out`` against ``scan_in``
   * - 0, 2, 3, 5, 6, 8, 9, 11, 12, 14
     - ``clk``
     - 677 each
     - inverted
   * - 1, 4, 7, 10, 13
     - ``clk``
     - 676 each
     - not inverted
   * - 15
     - ``ring_clk``
     - 83
     - inverted

The lengths and inversions were traced by ``scripts/scan_chains.py`` on the
final netlist of release 1.3 in the project's checks of commit ``fc4de02``,
10,233 flip-flops in all, with none outside a chain. The scan-shift check of
the same checks passed on all 16 chains with these lengths.

The chains include the 24 spare flip-flops of the spare pool (see Release
1.2), 22 on chains 0 to 14 and two on chain 15. Each is clocked straight by
the clock of its unit, and each has its data input tied low, so it captures
0.

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Shift
     - Capture
   * - ``test_mode``
     - 0
     - 1
     - 1
   * - ``scan_en``
     - 0
     - 1
     - 0
   * - ``scan_in``
     - held at a constant value
     - driven at most 4 ns after the shift clock edge
     - held
   * - ``scan_out``
     - ignored
     - sampled at most 4 ns before the next edge
     - ignored
   * - ``rst_n``, ``ring_rst_n``
     - as in Resets
     - 1
     - 1
   * - ``clk``, ``ring_clk``
     - running
     - 10 ns (100 MHz)
     - one pulse of each, ``ring_clk`` 5 ns after ``clk``

In shift, every clock gate but the 13 macro gates is open, because its test
input is driven by ``scan_en``, and the chains of the two clocks shift
together or alone. The macro gates are shut in shift. Shift is signed off at
SS and FF in mode shift, and the scan-shift check shifts a pattern through
all 16 chains with both clocks, with ``clk`` alone and with ``ring_clk``
alone. ``test_mode`` is constant in every mode,
and the tester must change it with both clocks stopped.

A capture frame of 20 ns lies between the last shift edge and the first
unload edge, with ``test_mode`` high throughout. Times are counted from the
capture edge of ``clk``.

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
``ring_clk`` are not balanced against each other, so that a ``ring_clk``
register fed from the core domain captures what ``clk`` has just launched.
The tester changes its inputs 5 ns before a ``clk`` edge and strobes the
outputs at the first unload edge. The macros are neither clocked nor enabled
while ``scan_en`` is high, so their read data at the capture edge is that of
the last read before the shift, and the registers behind a macro capture a
value that the pattern does not set. The tester must mask those bits or
predict that read.

Capture is not a mode of the sign-off. The hold check of mode func at FF
covers every capture path between registers of one clock. The project's
checks time the paths that mode func leaves untimed (the crossings between
the clocks, both resets and ``scan_en``) under the capture constraints, with
both clocks at 20 ns (*Project checks*, section Capture timing). In the
project's checks of commit ``fc4de02``, every group passed. The root, branch
and inferred gates take ``scan_en`` as their test enable, so ``test_mode``
reaches the test pins of the 13 macro gates alone, and every other gate
passes the capture edge only when its enable is set. A pattern that loads the root enable flip-flop with 0 leaves
every register behind the root gate unchanged, so the pattern set must load
it with 1 in most patterns and with 0 in some, to see that enable stuck
either way.

.. list-table::
   :header-rows: 1

   * - Paths
     - Endpoints
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``clk`` to ``ring_clk``
     - 34
     - 4,540.7
     - 15,145.1
   * - ``ring_clk`` to ``clk``
     - 60
     - 14,582.3
     - 4,900.8
   * - ``rst_n``, ``ring_rst_n``
     - 3
     - 5,120.4
     - 9,965.6
   * - ``scan_en``
     - 11,975
     - 3,607.4
     - 9,978.6
   * - ``clk`` to ``clk``
     - 23,659
     - 19,153.2
     - 11.5
   * - ``ring_clk`` to ``ring_clk``
     - 159
     - 19,289.3
     - 19.3

The same checks simulated four captures through all 16 chains of the final
netlist, two random patterns and their complements, and compared each,
flip-flop by flip-flop, with the same capture in the synthesized netlist
before scan (*Project checks*, section Scan capture). In each, all 10,233
flip-flops were compared and no bit was unknown or wrong. Every one of the
1,690 gates that clock flip-flops followed its enable, and 1,688 of those
enables were observed over the four patterns.

Power
-----

The clock tree of the core domain is gated at four levels. A root gate stops
the whole core domain when no request, response, BIST or register access is in
flight. Below it, stage gates serve tag_lookup's pipeline and its state bits,
issue control, the sector check and the merge, branch gates serve the four
tiles, the BCH lanes and the response queue, and leaf gates serve the
register banks. mbist has a stage gate of its own on the free clock. Each
SRAM has a clock gate of its own, and a clean read enables three macros (see
*Pipeline*, section Clock gating). The registers ahead of the root gate, the
port registers among them, keep running whenever ``clk`` runs, most of them
behind leaf gates.

In the final netlist of release 1.3, 10,161 of the 10,233 flip-flops
(99.30%) are behind clock gates. The 24 spare flip-flops and the response
queue's event and consumed flags, which ``rsp_ready`` reaches, are among
those without a gate. Of the 57,147 standard cells, 3.69% are SLVT, 15.96%
LVT and 80.35% RVT, and the standard cells leak 54.15 uW at TT. The
macro-enable check found at most three macros enabled by a clean read, and
3.000 on average over a stream of 512 clean reads. These figures are from
the project's checks of commit ``fc4de02``, and the leakage from the
threshold swap's report of the same run.

Power is given at TT for the standard cells and the macros apart, because
the SRAM Liberty is typical-only and the macros' power is a stated figure.
Each functional row is a phase of the testbench run ``test=load`` on the
final netlist with its extracted parasitics, whose phases are described in
*Project checks* (section Power ratios). The shift row is a shift of
pseudo-random patterns through all 16 chains with both clocks at 100 MHz and
``scan_en`` and ``test_mode`` at 1, after a functional set-up that read every
macro, so that the logic behind the macros switches with the chains. The stated macro column is each macro's
stated power scaled by the share of cycles in which it is enabled. The
figures were measured by ``make power-ratios`` and ``make shift-power`` in
the project's checks of commit ``fc4de02``, at 870 ps, on the netlist
written from the final DEF of release 1.3 with the router's parasitics of
that layout. The limits are the specification's, and the targets of release
1.3 are given beside them. The full-load figure of 24.29 mW misses release
1.3's target of 24.04 mW, and the miss is open (record *Release 1.3*,
section Full-load power). The other rows meet their targets.

.. list-table::
   :header-rows: 1

   * - Mode
     - Standard cells (mW)
     - Ratio to full load
     - Limit (release 1.3)
     - Macros, stated (mW)
     - Macros, Liberty (mW)
   * - functional, full load, a request every cycle
     - 24.29
     - 100%
     - none (24.04 mW)
     - 15.93
     - 12.17
   * - functional, quarter load, a request every fourth cycle
     - 8.21
     - 33.81%
     - 40% (35%)
     - 4.00
     - 4.33
   * - functional, idle, clock running and no request
     - 0.925
     - 3.81%
     - 15% (5%)
     - 0
     - 1.68
   * - functional, root gate held open, no stage valid
     - 1.388
     - 5.71%
     - 20% (10%)
     - 0
     - 1.68
   * - shift at 100 MHz
     - 5.99
     - 24.68%
     - none
     - 0
     - 1.68

The idle figure is what the SoC's standby budget counts for each of the
128 banks with its clock running. At quarter load the root gate stays open
between requests that arrive every fourth cycle, and the stage gates below it
open only in the cycles in which their stage has work. In shift, the macro
gates are shut and every macro's chip and write enable is held low, so the
macros draw only their leakage. Record *Release 1.2* breaks these phases
down by section of the clock network, clocking and unit for that release.

For the IR workload (testbench run ``test=rmw_flagged``, back-to-back masked
writes to weak lines across all four data macros, at 870 ps), the sign-off
run of the 1.15 GHz grade of commit ``fc4de02`` reported 100.28 mW at TT. Of
this, 17.04 mW is the standard cells (clock network 4.98 mW, sequential
cells 3.10 mW, combinational cells 8.96 mW) and 83.24 mW the macros: their
Liberty power with the workload's activity and their stated power, which
sign-off adds to each instance as if it were enabled in every cycle (four
data macros at 8.67 mW, the tag macro at 4.34 mW, four BCH macros at
3.25 mW and four SEC-DED macros at 2.17 mW, the 1.06 GHz figures scaled by
943 / 870). The workload enables no macro in every cycle, so 100.28 mW bounds
its power from above, and the IR drop below is judged at that bound.

Static IR drop
--------------

The specification allows 3% of static drop on each rail at 1.25 times the
power of the IR workload. Drop is linear in current, which makes this 2.4% at the
workload's own power, and the bank's grid, fed at its bumps, is signed off
against 2.4%. The table gives the drop of release 1.3, measured by the
sign-off run of its 1.15 GHz grade, commit ``fc4de02``, at 100.28 mW and
0.7 V.

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop
     - Worst place
     - Limit
   * - VDD
     - 2.18% (15.3 mV)
     - ``g_tile[2].u_data_tile.u_sram_bch.u_ram`` at (63.8, 23.3) um
     - 2.4%
   * - VSS
     - 1.90% (13.3 mV)
     - ``g_tile[1].u_data_tile.u_sram_secded.u_ram`` at (143.9, 213.1) um
     - 2.4%

The drop of the SoC's grid, from its supply to the bumps, adds to the
bank's. The SoC's share is what the bank leaves of the 3% at 1.25 times the
workload's power, which is 3% - 1.25 x 2.18% = 0.27% (1.9 mV) on VDD and
3% - 1.25 x 1.90% = 0.63% (4.4 mV) on VSS. At the workload's own power the
same shares are 0.22% and 0.50%. The bank's current at the workload is about
143 mA on each rail (100.28 mW at 0.7 V), spread over the bumps of that rail,
and about 179 mA at 1.25 times the power. The 1.06 GHz grade draws less at
its slower clock, so these shares hold for it too.

The figures *Static drop on VDD* and *Static drop on VSS* show where the
drop lies across the die, with the bumps of each rail and its three worst
points. They are generated files, drawn by ``make ir-maps``
(``scripts/layout_picture.py``) at the end of the clean-checkout ``make
signoff`` from the node voltages of the sign-off run of release 1.3's
1.15 GHz grade and its final DEF.

.. figure:: ir_vdd.png
   :width: 360
   :alt: static drop on VDD across the bank

   Static drop on VDD at the power of the IR workload

.. figure:: ir_vss.png
   :width: 360
   :alt: static drop on VSS across the bank

   Static drop on VSS at the power of the IR workload

Views
-----

``make views`` writes the hand-off views into ``build/views/`` from the
final layout (``build/flow/final.odb`` and the files beside it), and ``make
signoff`` builds them before the sign-off run. The project's checks then read
them back as the slice will with ``make views-trial``, in both modes at three
corners (the trial is described in record *Hand-off views and the
integrator's trial*), and compare every port's setup and hold slack with the
layout's. A model that reads more than 5 ps better than the layout at any
port fails the trial. ``build/views/pins.txt`` is the pin check that holds
every view to the layout.

.. list-table::
   :header-rows: 1

   * - View
     - Files in ``build/views/``
     - Use
   * - layout
     - ``llc_bank.gds``
     - The GDS merge of the slice. The standard cells are instances of the
       kit's cell layouts. The kit has no SRAM layout, so each of the 13
       SRAMs is a cell drawn from the kit's abstract, with its outline, its
       pins and their labels. Its obstructions are left out, because drawn
       as metal they would join the pins.
   * - abstract
     - ``llc_bank.lef``
     - Placement and routing of the slice. It holds the outline, the signal
       pins of Pins, ``VDD`` and ``VSS`` pins on the M8 and M9 straps of
       Supply straps and bumps, and an obstruction over the whole die on
       every layer that the layout uses.
   * - timing
     - ``llc_bank_func_slow.lib``, ``llc_bank_func_typical.lib``,
       ``llc_bank_func_fast.lib``, and ``llc_bank_shift_slow.lib``,
       ``llc_bank_shift_typical.lib``, ``llc_bank_shift_fast.lib``
     - Timing of the slice in each mode at SS, TT and FF. Each file is
       written in a session that loads its own corner alone, from the final
       layout with its parasitics, the mode's constraints and propagated
       clocks, and without driving cells, so that the slice's driver
       comes in front of each input. The arcs include the bank's clock
       insertion delay. The setup arcs of ``rst_n`` and ``ring_rst_n``
       carry the clock latency to their synchronizers, which their
       constraints ignore, so that they read what the layout reads. The low
       end of each input's capacitance range is that of the net's pins
       alone, a bound for any driver, so that input hold reads no better
       than the layout, and up to 37 ps worse at SS. The head of each file
       names the ports whose paths meet an SRAM.
   * - netlist
     - ``llc_bank.v``
     - The routed netlist without taps and fill, for gate-level simulation
       and for flat timing with the parasitics.
   * - parasitics
     - ``llc_bank.spef``, with ``llc_bank_SS.spef``, ``llc_bank_TT.spef``
       and ``llc_bank_FF.spef`` linked to it
     - Parasitics of the final layout for flat timing, from the router's
       extraction with the kit's rules. The kit has one set of extraction
       rules, which sign-off takes for SS, TT and FF alike, so one file
       serves all three corners.
   * - constraints
     - ``llc_bank_func.sdc``, ``llc_bank_shift.sdc``
     - The constraints of each mode as a stand-alone file. The sign-off
       constraints count each port budget from the clock arrival at the
       register nearest the mean, which the sign-off command finds. In the
       hand-off files the early and late arrivals of that register on the
       final layout are written in as numbers for each corner. They take
       the slow corner unless ``bank_corner`` is set to ``typical`` or
       ``fast`` before the file is read.

The kit's SRAM views are needed beside the bank's views for flat timing and
simulation: the Liberty and LEF of ``fakeram7_256x256``,
``fakeram7_256x32``, ``fakeram_256x64`` and ``fakeram7_64x256``.

Release 1.3
-----------

Release 1.3 is a speed grade of release 1.2: the layout is built at 870 ps
and signed off at 870 ps (configuration ``signoff/llc_bank_1150.toml``) and,
the same layout, at 943 ps (``signoff/llc_bank.toml``). The outline, the
port edges and layers, the supply straps and the port budgets in
picoseconds are those of release 1.2. The pins stand at other places along
their edges (see Pins), so the slice must take them from the views of
release 1.3. At the ports and registers the bank behaves as release 1.2
does, at either clock, except at a core reset. A register access that a
core reset meets gets a performed reply only if the core answered it before
the reset, and an error reply means that the access was not performed.
``req_ready`` and ``rsp_valid`` are masked by the core's synchronized reset
itself. *Interface of the cache bank* (section Resets) gives the rules.

Inside, the request mask's AND follows its register, the response event
flags are clocked by the free clock beside the east register, the root,
branch and inferred clock gates take ``scan_en`` alone as their test
enable, and hold is mended to 10 ps at FF with a 2 ps margin. The timing
views are written at the 1.15 GHz grade's constraints, and the stand-alone
SDC of mode func sets the core period at its top (``set
core_period 870``). The integrator's trial ran at 870 ps only.

Release 1.2
-----------

Release 1.2 is a new base. Its RTL carries the register change of release
1.1 (ID[7:0] reads 0x02, STATUS holds SATURATED and UE_PENDING, as given
under Registers) and the clock gating of *Pipeline* (section Clock gating):
stage gates under the root gate and on the free clock, and macros neither
clocked nor enabled while ``scan_en`` is high. Cells off the critical paths
are moved to a higher threshold voltage after routing.

The ports, the pins and their positions, the supply straps and the outline
are those of releases 1.0 and 1.1, and so are the clocks and the port
budgets, which set the targets of the timing views. Every layer changes, so
every view must be taken anew from release 1.2.

Spare cells
~~~~~~~~~~~

The spare pool is described in *Floorplan and power grid* (section Spare
cells). It holds 540 gates in 20 groups of 27, 80 low and 12 high tie cells,
and 24 scan flip-flops. The groups stand in 12 clusters, each at the middle
of the flip-flops of one unit, and the cluster of the register bank holds
seven groups. The inputs of every spare gate are tied low and its output is
left open. Every spare cell is of the regular threshold voltage, and the
gates and ties are protected from resizing and removal. Every cluster has
two of the spare flip-flops, which lie on the scan chains (see Scan). In
release 1.3 the whole pool is free.

Estimates
---------

The figures below rest on stated values or typical-only views rather than
on models of the parts, and are estimates for that reason.

.. list-table::
   :header-rows: 1

   * - Figure
     - Reason
   * - timing of paths into or out of an SRAM, at SS and FF
     - The kit's SRAM Liberty is typical only (0.7 V, 25 C). Sign-off uses it
       at both corners, with 10% of derate on the SRAM delays and checks in
       place of the 5% of the cells.
   * - macro power, the 100.28 mW of the IR workload and the IR drop
     - The macros' power is their typical-only Liberty power plus a stated
       figure for each macro enabled in every cycle, not a model of the
       memories. At the workload this counts each access twice, so the
       total is a bound above the workload's power. The drop is static, at
       TT, with the SoC's grid taken as ideal above the bump points.
   * - standard-cell power ratios
     - The activity comes from a simulation without delays, which counts no
       glitches, and the power is computed at TT only. A phase ends when
       its last request is offered, and responses still in flight are left
       out.
   * - DRC and LVS around the SRAMs
     - The GDS holds the SRAMs as abstracts, and the checks see only their
       pins and obstructions.

No port path passes through an SRAM, so the arcs of the bank's Liberty views
do not rest on the SRAMs' typical-only timing. The timing inside the bank
does, wherever a path starts or ends at a macro.

Open points
-----------

* The views have been read back only by the project's own trial (record
  *Hand-off views and the integrator's trial*), not by the slice's tools.
* The models' checks include the bank's 5% derates but their delay arcs do
  not, so the slice must keep those derates on the block's arcs.
* Sign-off's DRC deck runs on a sample of the die's windows, 101 of 504 in
  the sign-off run of commit ``fc4de02``.
* A ring of more than one bank has not been simulated. Forwarding has been
  checked at one bank's output only.
* A ring reset while the core serves a register access is handled by the
  handshake (see *BIST, registers and ring*, section Clock-domain crossing)
  but not covered by the testbench.
* The stage gate of mbist is proved by ``make proof-mbist-gate`` (no
  register of mbist changes in a cycle in which the gate is shut, in every
  state reached from reset). The equivalence proof of the other stage gates
  gave no answer on this one.
* In scan capture ``test_mode`` holds the 13 macro gates open, so their
  enables are seen only through a read of their macros, which the capture
  check does not compare. Every other clock gate follows its enable in
  capture, and a pattern observes each such enable stuck at one value only.

Pin positions
-------------

The table gives the centre of every signal pin shape in um from the die's
lower-left corner, sorted by port and bit.

=================  =====  =======  =======
Pin                Layer  x (um)   y (um)
=================  =====  =======  =======
clk                M5     101.772  236.220
req_addr[0]        M4     0.042    86.748
req_addr[1]        M6     0.035    86.352
req_addr[2]        M4     0.042    86.268
req_addr[3]        M6     0.035    86.224
req_addr[4]        M4     0.042    86.172
req_addr[5]        M4     0.042    137.820
req_addr[6]        M4     0.042    98.172
req_addr[7]        M6     0.035    93.264
req_addr[8]        M6     0.035    94.800
req_addr[9]        M4     0.042    93.180
req_addr[10]       M6     0.035    95.184
req_addr[11]       M4     0.042    94.524
req_addr[12]       M6     0.035    86.736
req_addr[13]       M4     0.042    86.652
req_addr[14]       M6     0.035    86.608
req_addr[15]       M4     0.042    86.556
req_addr[16]       M6     0.035    86.480
req_addr[17]       M4     0.042    86.460
req_addr[18]       M4     0.042    86.364
req_addr[19]       M4     0.042    94.332
req_addr[20]       M6     0.035    133.456
req_addr[21]       M4     0.042    137.052
req_addr[22]       M4     0.042    135.900
req_addr[23]       M4     0.042    135.996
req_addr[24]       M6     0.035    137.040
req_addr[25]       M4     0.042    136.092
req_addr[26]       M4     0.042    136.668
req_addr[27]       M4     0.042    137.340
req_addr[28]       M4     0.042    138.204
req_addr[29]       M6     0.035    138.448
req_addr[30]       M4     0.042    138.780
req_addr[31]       M6     0.035    138.320
req_addr[32]       M6     0.035    138.704
req_addr[33]       M6     0.035    138.192
req_addr[34]       M6     0.035    139.856
req_addr[35]       M4     0.042    140.028
req_addr[36]       M4     0.042    140.124
req_addr[37]       M4     0.042    139.836
req_addr[38]       M4     0.042    139.740
req_addr[39]       M4     0.042    139.644
req_mask[0]        M4     0.042    144.156
req_mask[1]        M6     0.035    144.336
req_mask[2]        M4     0.042    143.388
req_mask[3]        M4     0.042    143.292
req_mask[4]        M4     0.042    142.140
req_mask[5]        M6     0.035    142.032
req_mask[6]        M4     0.042    141.948
req_mask[7]        M4     0.042    143.484
req_mask[8]        M4     0.042    140.412
req_mask[9]        M4     0.042    143.100
req_mask[10]       M6     0.035    142.160
req_mask[11]       M4     0.042    142.428
req_mask[12]       M4     0.042    142.812
req_mask[13]       M4     0.042    140.508
req_mask[14]       M6     0.035    141.136
req_mask[15]       M4     0.042    140.892
req_mask[16]       M6     0.035    139.984
req_mask[17]       M4     0.042    139.932
req_mask[18]       M6     0.035    139.728
req_mask[19]       M6     0.035    139.600
req_mask[20]       M6     0.035    140.112
req_mask[21]       M4     0.042    141.564
req_mask[22]       M4     0.042    141.660
req_mask[23]       M4     0.042    141.276
req_mask[24]       M4     0.042    142.332
req_mask[25]       M4     0.042    142.044
req_mask[26]       M6     0.035    142.928
req_mask[27]       M4     0.042    143.004
req_mask[28]       M4     0.042    143.772
req_mask[29]       M6     0.035    143.824
req_mask[30]       M4     0.042    143.868
req_mask[31]       M6     0.035    143.312
req_op[0]          M6     0.035    137.296
req_op[1]          M4     0.042    137.244
req_ready          M4     0.042    133.308
req_valid          M6     0.035    134.736
req_wdata[0]       M6     0.035    136.784
req_wdata[1]       M6     0.035    137.552
req_wdata[2]       M4     0.042    138.300
req_wdata[3]       M4     0.042    136.764
req_wdata[4]       M4     0.042    136.572
req_wdata[5]       M4     0.042    138.876
req_wdata[6]       M4     0.042    137.916
req_wdata[7]       M6     0.035    136.912
req_wdata[8]       M4     0.042    133.980
req_wdata[9]       M6     0.035    133.328
req_wdata[10]      M4     0.042    141.468
req_wdata[11]      M4     0.042    138.396
req_wdata[12]      M4     0.042    142.908
req_wdata[13]      M6     0.035    143.056
req_wdata[14]      M6     0.035    142.800
req_wdata[15]      M4     0.042    142.716
req_wdata[16]      M6     0.035    142.672
req_wdata[17]      M4     0.042    142.620
req_wdata[18]      M6     0.035    143.184
req_wdata[19]      M6     0.035    140.752
req_wdata[20]      M6     0.035    140.368
req_wdata[21]      M4     0.042    148.572
req_wdata[22]      M6     0.035    148.560
req_wdata[23]      M4     0.042    148.380
req_wdata[24]      M4     0.042    147.612
req_wdata[25]      M6     0.035    147.280
req_wdata[26]      M4     0.042    147.228
req_wdata[27]      M6     0.035    147.152
req_wdata[28]      M4     0.042    147.132
req_wdata[29]      M4     0.042    147.036
req_wdata[30]      M6     0.035    147.024
req_wdata[31]      M4     0.042    146.940
req_wdata[32]      M6     0.035    146.896
req_wdata[33]      M4     0.042    146.844
req_wdata[34]      M6     0.035    146.768
req_wdata[35]      M4     0.042    146.748
req_wdata[36]      M6     0.035    146.640
req_wdata[37]      M4     0.042    146.460
req_wdata[38]      M6     0.035    146.384
req_wdata[39]      M4     0.042    146.268
req_wdata[40]      M6     0.035    146.256
req_wdata[41]      M4     0.042    146.172
req_wdata[42]      M6     0.035    146.128
req_wdata[43]      M4     0.042    146.076
req_wdata[44]      M6     0.035    146.000
req_wdata[45]      M4     0.042    145.980
req_wdata[46]      M4     0.042    145.884
req_wdata[47]      M6     0.035    145.872
req_wdata[48]      M4     0.042    145.788
req_wdata[49]      M6     0.035    145.744
req_wdata[50]      M4     0.042    145.692
req_wdata[51]      M6     0.035    145.488
req_wdata[52]      M6     0.035    145.360
req_wdata[53]      M6     0.035    144.848
req_wdata[54]      M4     0.042    144.732
req_wdata[55]      M6     0.035    144.720
req_wdata[56]      M4     0.042    144.636
req_wdata[57]      M4     0.042    139.068
req_wdata[58]      M4     0.042    138.972
req_wdata[59]      M4     0.042    144.444
req_wdata[60]      M6     0.035    144.080
req_wdata[61]      M6     0.035    138.960
req_wdata[62]      M6     0.035    138.832
req_wdata[63]      M4     0.042    138.684
req_wdata[64]      M4     0.042    138.588
req_wdata[65]      M4     0.042    144.060
req_wdata[66]      M6     0.035    138.576
req_wdata[67]      M6     0.035    138.064
req_wdata[68]      M4     0.042    138.012
req_wdata[69]      M6     0.035    137.936
req_wdata[70]      M6     0.035    137.808
req_wdata[71]      M4     0.042    137.724
req_wdata[72]      M6     0.035    137.680
req_wdata[73]      M4     0.042    137.532
req_wdata[74]      M4     0.042    137.436
req_wdata[75]      M6     0.035    137.424
req_wdata[76]      M4     0.042    137.148
req_wdata[77]      M4     0.042    114.876
req_wdata[78]      M6     0.035    114.896
req_wdata[79]      M4     0.042    136.956
req_wdata[80]      M4     0.042    136.476
req_wdata[81]      M6     0.035    136.400
req_wdata[82]      M4     0.042    136.188
req_wdata[83]      M6     0.035    136.144
req_wdata[84]      M6     0.035    136.016
req_wdata[85]      M6     0.035    135.760
req_wdata[86]      M4     0.042    135.708
req_wdata[87]      M6     0.035    135.120
req_wdata[88]      M6     0.035    134.608
req_wdata[89]      M4     0.042    134.076
req_wdata[90]      M6     0.035    133.968
req_wdata[91]      M4     0.042    133.884
req_wdata[92]      M6     0.035    133.840
req_wdata[93]      M4     0.042    133.788
req_wdata[94]      M6     0.035    133.712
req_wdata[95]      M4     0.042    133.692
req_wdata[96]      M4     0.042    133.596
req_wdata[97]      M6     0.035    133.584
req_wdata[98]      M4     0.042    133.500
req_wdata[99]      M4     0.042    133.404
req_wdata[100]     M4     0.042    142.524
req_wdata[101]     M6     0.035    141.648
req_wdata[102]     M6     0.035    141.904
req_wdata[103]     M6     0.035    142.416
req_wdata[104]     M4     0.042    143.580
req_wdata[105]     M6     0.035    144.592
req_wdata[106]     M4     0.042    145.404
req_wdata[107]     M4     0.042    147.708
req_wdata[108]     M4     0.042    146.364
req_wdata[109]     M4     0.042    145.116
req_wdata[110]     M4     0.042    148.188
req_wdata[111]     M6     0.035    145.104
req_wdata[112]     M4     0.042    144.540
req_wdata[113]     M6     0.035    143.440
req_wdata[114]     M6     0.035    143.696
req_wdata[115]     M4     0.042    144.252
req_wdata[116]     M6     0.035    142.288
req_wdata[117]     M4     0.042    145.020
req_wdata[118]     M6     0.035    142.544
req_wdata[119]     M6     0.035    139.472
req_wdata[120]     M6     0.035    135.376
req_wdata[121]     M4     0.042    137.628
req_wdata[122]     M6     0.035    139.216
req_wdata[123]     M4     0.042    138.108
req_wdata[124]     M4     0.042    135.324
req_wdata[125]     M4     0.042    135.420
req_wdata[126]     M4     0.042    134.268
req_wdata[127]     M4     0.042    134.556
req_wdata[128]     M4     0.042    135.036
req_wdata[129]     M6     0.035    134.224
req_wdata[130]     M4     0.042    134.172
req_wdata[131]     M6     0.035    134.480
req_wdata[132]     M6     0.035    134.992
req_wdata[133]     M4     0.042    134.940
req_wdata[134]     M6     0.035    135.888
req_wdata[135]     M6     0.035    134.864
req_wdata[136]     M4     0.042    134.844
req_wdata[137]     M4     0.042    134.748
req_wdata[138]     M4     0.042    134.652
req_wdata[139]     M4     0.042    135.804
req_wdata[140]     M4     0.042    135.516
req_wdata[141]     M4     0.042    134.460
req_wdata[142]     M6     0.035    135.504
req_wdata[143]     M4     0.042    134.364
req_wdata[144]     M6     0.035    134.352
req_wdata[145]     M6     0.035    134.096
req_wdata[146]     M6     0.035    135.248
req_wdata[147]     M6     0.035    135.632
req_wdata[148]     M4     0.042    135.612
req_wdata[149]     M6     0.035    136.528
req_wdata[150]     M4     0.042    135.228
req_wdata[151]     M4     0.042    135.132
req_wdata[152]     M6     0.035    136.656
req_wdata[153]     M4     0.042    136.860
req_wdata[154]     M4     0.042    143.676
req_wdata[155]     M6     0.035    143.568
req_wdata[156]     M6     0.035    145.616
req_wdata[157]     M4     0.042    145.596
req_wdata[158]     M4     0.042    145.500
req_wdata[159]     M6     0.035    144.208
req_wdata[160]     M4     0.042    144.828
req_wdata[161]     M6     0.035    147.536
req_wdata[162]     M4     0.042    147.516
req_wdata[163]     M4     0.042    147.420
req_wdata[164]     M4     0.042    146.652
req_wdata[165]     M4     0.042    146.556
req_wdata[166]     M6     0.035    147.408
req_wdata[167]     M6     0.035    146.512
req_wdata[168]     M4     0.042    136.284
req_wdata[169]     M6     0.035    137.168
req_wdata[170]     M4     0.042    138.492
req_wdata[171]     M4     0.042    139.548
req_wdata[172]     M6     0.035    136.272
req_wdata[173]     M4     0.042    136.380
req_wdata[174]     M4     0.042    139.452
req_wdata[175]     M4     0.042    141.852
req_wdata[176]     M6     0.035    143.952
req_wdata[177]     M4     0.042    143.196
req_wdata[178]     M4     0.042    144.348
req_wdata[179]     M6     0.035    144.464
req_wdata[180]     M4     0.042    143.964
req_wdata[181]     M4     0.042    142.236
req_wdata[182]     M6     0.035    141.008
req_wdata[183]     M6     0.035    141.776
req_wdata[184]     M6     0.035    140.880
req_wdata[185]     M4     0.042    141.756
req_wdata[186]     M4     0.042    139.356
req_wdata[187]     M4     0.042    141.084
req_wdata[188]     M6     0.035    139.344
req_wdata[189]     M6     0.035    141.520
req_wdata[190]     M6     0.035    140.496
req_wdata[191]     M4     0.042    139.260
req_wdata[192]     M6     0.035    141.392
req_wdata[193]     M4     0.042    141.372
req_wdata[194]     M4     0.042    139.164
req_wdata[195]     M6     0.035    139.088
req_wdata[196]     M6     0.035    141.264
req_wdata[197]     M4     0.042    141.180
req_wdata[198]     M4     0.042    140.796
req_wdata[199]     M4     0.042    140.988
req_wdata[200]     M4     0.042    140.700
req_wdata[201]     M6     0.035    140.624
req_wdata[202]     M4     0.042    140.604
req_wdata[203]     M4     0.042    148.956
req_wdata[204]     M4     0.042    148.860
req_wdata[205]     M4     0.042    147.996
req_wdata[206]     M4     0.042    147.900
req_wdata[207]     M4     0.042    147.804
req_wdata[208]     M6     0.035    148.944
req_wdata[209]     M6     0.035    148.816
req_wdata[210]     M4     0.042    150.300
req_wdata[211]     M6     0.035    150.224
req_wdata[212]     M4     0.042    150.204
req_wdata[213]     M4     0.042    150.108
req_wdata[214]     M6     0.035    150.096
req_wdata[215]     M4     0.042    150.012
req_wdata[216]     M6     0.035    149.968
req_wdata[217]     M6     0.035    149.072
req_wdata[218]     M4     0.042    148.764
req_wdata[219]     M6     0.035    148.688
req_wdata[220]     M4     0.042    149.148
req_wdata[221]     M4     0.042    149.916
req_wdata[222]     M6     0.035    149.840
req_wdata[223]     M4     0.042    149.820
req_wdata[224]     M4     0.042    149.724
req_wdata[225]     M6     0.035    149.712
req_wdata[226]     M4     0.042    149.628
req_wdata[227]     M6     0.035    149.584
req_wdata[228]     M4     0.042    149.532
req_wdata[229]     M6     0.035    149.456
req_wdata[230]     M4     0.042    149.436
req_wdata[231]     M4     0.042    149.340
req_wdata[232]     M6     0.035    149.328
req_wdata[233]     M4     0.042    149.244
req_wdata[234]     M6     0.035    149.200
req_wdata[235]     M4     0.042    149.052
req_wdata[236]     M4     0.042    148.668
req_wdata[237]     M4     0.042    148.476
req_wdata[238]     M4     0.042    140.316
req_wdata[239]     M6     0.035    148.432
req_wdata[240]     M6     0.035    148.304
req_wdata[241]     M6     0.035    140.240
req_wdata[242]     M4     0.042    140.220
req_wdata[243]     M4     0.042    145.212
req_wdata[244]     M4     0.042    148.284
req_wdata[245]     M6     0.035    148.176
req_wdata[246]     M4     0.042    148.092
req_wdata[247]     M6     0.035    148.048
req_wdata[248]     M6     0.035    147.920
req_wdata[249]     M6     0.035    147.792
req_wdata[250]     M6     0.035    147.664
req_wdata[251]     M4     0.042    147.324
req_wdata[252]     M6     0.035    144.976
req_wdata[253]     M4     0.042    144.924
req_wdata[254]     M4     0.042    145.308
req_wdata[255]     M6     0.035    145.232
ring_clk           M5     77.724   0.042
ring_in_data[0]    M5     78.204   0.042
ring_in_data[1]    M5     78.300   0.042
ring_in_data[2]    M5     78.492   0.042
ring_in_data[3]    M7     78.416   0.035
ring_in_data[4]    M5     78.396   0.042
ring_in_data[5]    M7     78.288   0.035
ring_in_data[6]    M7     77.008   0.035
ring_in_data[7]    M7     76.112   0.035
ring_in_data[8]    M5     75.612   0.042
ring_in_data[9]    M5     75.708   0.042
ring_in_data[10]   M7     75.728   0.035
ring_in_data[11]   M7     74.704   0.035
ring_in_data[12]   M5     74.556   0.042
ring_in_data[13]   M5     74.652   0.042
ring_in_data[14]   M7     75.600   0.035
ring_in_data[15]   M7     76.624   0.035
ring_in_valid      M5     78.108   0.042
ring_out_data[0]   M5     79.932   0.042
ring_out_data[1]   M7     79.952   0.035
ring_out_data[2]   M5     79.836   0.042
ring_out_data[3]   M5     80.124   0.042
ring_out_data[4]   M5     79.740   0.042
ring_out_data[5]   M7     79.824   0.035
ring_out_data[6]   M5     79.356   0.042
ring_out_data[7]   M5     79.068   0.042
ring_out_data[8]   M7     78.672   0.035
ring_out_data[9]   M7     78.544   0.035
ring_out_data[10]  M5     78.684   0.042
ring_out_data[11]  M5     78.012   0.042
ring_out_data[12]  M5     77.820   0.042
ring_out_data[13]  M7     77.776   0.035
ring_out_data[14]  M5     78.588   0.042
ring_out_data[15]  M7     78.800   0.035
ring_out_valid     M5     79.644   0.042
ring_rst_n         M7     80.208   0.035
rsp_data[0]        M4     203.484  135.036
rsp_data[1]        M6     203.492  136.144
rsp_data[2]        M4     203.484  136.380
rsp_data[3]        M4     203.484  135.324
rsp_data[4]        M6     203.492  134.992
rsp_data[5]        M4     203.484  136.860
rsp_data[6]        M6     203.492  136.784
rsp_data[7]        M4     203.484  138.780
rsp_data[8]        M4     203.484  139.452
rsp_data[9]        M4     203.484  140.028
rsp_data[10]       M6     203.492  138.704
rsp_data[11]       M4     203.484  138.876
rsp_data[12]       M4     203.484  139.644
rsp_data[13]       M6     203.492  140.240
rsp_data[14]       M6     203.492  143.312
rsp_data[15]       M4     203.484  143.388
rsp_data[16]       M4     203.484  144.924
rsp_data[17]       M4     203.484  143.196
rsp_data[18]       M4     203.484  144.636
rsp_data[19]       M4     203.484  143.964
rsp_data[20]       M4     203.484  145.116
rsp_data[21]       M6     203.492  147.536
rsp_data[22]       M4     203.484  147.612
rsp_data[23]       M6     203.492  147.408
rsp_data[24]       M4     203.484  147.804
rsp_data[25]       M4     203.484  147.900
rsp_data[26]       M6     203.492  147.792
rsp_data[27]       M6     203.492  147.920
rsp_data[28]       M6     203.492  148.304
rsp_data[29]       M4     203.484  148.380
rsp_data[30]       M4     203.484  148.476
rsp_data[31]       M6     203.492  148.432
rsp_data[32]       M4     203.484  148.572
rsp_data[33]       M6     203.492  148.560
rsp_data[34]       M4     203.484  148.668
rsp_data[35]       M4     203.484  148.092
rsp_data[36]       M6     203.492  148.176
rsp_data[37]       M6     203.492  148.048
rsp_data[38]       M4     203.484  148.188
rsp_data[39]       M4     203.484  147.996
rsp_data[40]       M6     203.492  147.664
rsp_data[41]       M4     203.484  147.708
rsp_data[42]       M6     203.492  149.584
rsp_data[43]       M6     203.492  149.328
rsp_data[44]       M4     203.484  149.532
rsp_data[45]       M4     203.484  149.244
rsp_data[46]       M4     203.484  149.628
rsp_data[47]       M4     203.484  149.148
rsp_data[48]       M6     203.492  149.072
rsp_data[49]       M4     203.484  148.764
rsp_data[50]       M6     203.492  148.688
rsp_data[51]       M4     203.484  148.860
rsp_data[52]       M4     203.484  148.956
rsp_data[53]       M6     203.492  148.816
rsp_data[54]       M4     203.484  149.052
rsp_data[55]       M6     203.492  148.944
rsp_data[56]       M4     203.484  143.100
rsp_data[57]       M4     203.484  143.676
rsp_data[58]       M4     203.484  144.252
rsp_data[59]       M4     203.484  143.292
rsp_data[60]       M4     203.484  141.756
rsp_data[61]       M4     203.484  143.772
rsp_data[62]       M4     203.484  143.580
rsp_data[63]       M4     203.484  149.724
rsp_data[64]       M4     203.484  150.012
rsp_data[65]       M4     203.484  149.820
rsp_data[66]       M6     203.492  149.968
rsp_data[67]       M4     203.484  149.916
rsp_data[68]       M6     203.492  149.712
rsp_data[69]       M6     203.492  149.840
rsp_data[70]       M4     203.484  146.460
rsp_data[71]       M4     203.484  146.268
rsp_data[72]       M6     203.492  144.848
rsp_data[73]       M6     203.492  145.232
rsp_data[74]       M6     203.492  145.616
rsp_data[75]       M4     203.484  145.500
rsp_data[76]       M4     203.484  144.348
rsp_data[77]       M6     203.492  141.520
rsp_data[78]       M4     203.484  141.468
rsp_data[79]       M6     203.492  141.648
rsp_data[80]       M4     203.484  140.220
rsp_data[81]       M6     203.492  141.264
rsp_data[82]       M4     203.484  140.604
rsp_data[83]       M4     203.484  139.740
rsp_data[84]       M6     203.492  135.888
rsp_data[85]       M4     203.484  136.668
rsp_data[86]       M4     203.484  137.052
rsp_data[87]       M6     203.492  135.376
rsp_data[88]       M6     203.492  137.040
rsp_data[89]       M4     203.484  136.092
rsp_data[90]       M4     203.484  135.228
rsp_data[91]       M4     203.484  134.460
rsp_data[92]       M4     203.484  136.476
rsp_data[93]       M4     203.484  137.532
rsp_data[94]       M4     203.484  135.612
rsp_data[95]       M6     203.492  134.480
rsp_data[96]       M4     203.484  137.628
rsp_data[97]       M6     203.492  137.808
rsp_data[98]       M6     203.492  142.160
rsp_data[99]       M4     203.484  142.236
rsp_data[100]      M4     203.484  141.564
rsp_data[101]      M6     203.492  141.008
rsp_data[102]      M6     203.492  141.136
rsp_data[103]      M4     203.484  142.044
rsp_data[104]      M6     203.492  142.288
rsp_data[105]      M4     203.484  145.692
rsp_data[106]      M6     203.492  145.872
rsp_data[107]      M6     203.492  145.744
rsp_data[108]      M4     203.484  145.596
rsp_data[109]      M6     203.492  145.360
rsp_data[110]      M6     203.492  145.488
rsp_data[111]      M4     203.484  146.364
rsp_data[112]      M4     203.484  141.180
rsp_data[113]      M4     203.484  141.084
rsp_data[114]      M6     203.492  140.368
rsp_data[115]      M6     203.492  141.392
rsp_data[116]      M4     203.484  140.124
rsp_data[117]      M4     203.484  141.276
rsp_data[118]      M6     203.492  140.112
rsp_data[119]      M6     203.492  136.400
rsp_data[120]      M4     203.484  133.404
rsp_data[121]      M6     203.492  134.864
rsp_data[122]      M6     203.492  136.016
rsp_data[123]      M4     203.484  135.420
rsp_data[124]      M4     203.484  133.212
rsp_data[125]      M4     203.484  133.692
rsp_data[126]      M6     203.492  127.952
rsp_data[127]      M4     203.484  127.932
rsp_data[128]      M4     203.484  126.972
rsp_data[129]      M6     203.492  127.824
rsp_data[130]      M4     203.484  126.684
rsp_data[131]      M4     203.484  127.164
rsp_data[132]      M6     203.492  127.056
rsp_data[133]      M6     203.492  130.384
rsp_data[134]      M4     203.484  131.292
rsp_data[135]      M4     203.484  129.660
rsp_data[136]      M6     203.492  131.152
rsp_data[137]      M4     203.484  129.564
rsp_data[138]      M4     203.484  129.756
rsp_data[139]      M4     203.484  131.868
rsp_data[140]      M4     203.484  128.892
rsp_data[141]      M4     203.484  128.124
rsp_data[142]      M6     203.492  128.208
rsp_data[143]      M4     203.484  128.796
rsp_data[144]      M4     203.484  128.988
rsp_data[145]      M4     203.484  127.836
rsp_data[146]      M6     203.492  128.848
rsp_data[147]      M6     203.492  130.896
rsp_data[148]      M4     203.484  129.852
rsp_data[149]      M4     203.484  131.964
rsp_data[150]      M4     203.484  130.236
rsp_data[151]      M4     203.484  130.332
rsp_data[152]      M4     203.484  132.348
rsp_data[153]      M6     203.492  132.432
rsp_data[154]      M4     203.484  141.660
rsp_data[155]      M4     203.484  141.372
rsp_data[156]      M4     203.484  143.004
rsp_data[157]      M4     203.484  142.716
rsp_data[158]      M6     203.492  142.800
rsp_data[159]      M4     203.484  141.852
rsp_data[160]      M6     203.492  142.032
rsp_data[161]      M6     203.492  144.336
rsp_data[162]      M6     203.492  146.896
rsp_data[163]      M6     203.492  146.640
rsp_data[164]      M6     203.492  144.208
rsp_data[165]      M4     203.484  143.868
rsp_data[166]      M6     203.492  146.512
rsp_data[167]      M6     203.492  143.952
rsp_data[168]      M4     203.484  127.548
rsp_data[169]      M6     203.492  135.504
rsp_data[170]      M4     203.484  135.996
rsp_data[171]      M6     203.492  136.272
rsp_data[172]      M6     203.492  126.928
rsp_data[173]      M4     203.484  126.876
rsp_data[174]      M6     203.492  136.528
rsp_data[175]      M4     203.484  139.164
rsp_data[176]      M6     203.492  140.624
rsp_data[177]      M6     203.492  139.472
rsp_data[178]      M6     203.492  140.496
rsp_data[179]      M4     203.484  140.412
rsp_data[180]      M4     203.484  140.316
rsp_data[181]      M6     203.492  139.344
rsp_data[182]      M4     203.484  138.588
rsp_data[183]      M6     203.492  139.216
rsp_data[184]      M4     203.484  139.068
rsp_data[185]      M6     203.492  139.088
rsp_data[186]      M6     203.492  137.680
rsp_data[187]      M6     203.492  138.320
rsp_data[188]      M6     203.492  137.552
rsp_data[189]      M4     203.484  138.108
rsp_data[190]      M4     203.484  137.916
rsp_data[191]      M6     203.492  137.168
rsp_data[192]      M4     203.484  138.204
rsp_data[193]      M6     203.492  138.192
rsp_data[194]      M4     203.484  137.244
rsp_data[195]      M6     203.492  137.296
rsp_data[196]      M6     203.492  138.832
rsp_data[197]      M6     203.492  138.576
rsp_data[198]      M6     203.492  138.064
rsp_data[199]      M6     203.492  139.728
rsp_data[200]      M4     203.484  140.700
rsp_data[201]      M4     203.484  140.508
rsp_data[202]      M6     203.492  140.752
rsp_data[203]      M4     203.484  144.732
rsp_data[204]      M4     203.484  144.444
rsp_data[205]      M4     203.484  144.540
rsp_data[206]      M4     203.484  144.156
rsp_data[207]      M4     203.484  144.060
rsp_data[208]      M6     203.492  144.592
rsp_data[209]      M6     203.492  144.464
rsp_data[210]      M6     203.492  144.976
rsp_data[211]      M6     203.492  146.128
rsp_data[212]      M6     203.492  146.000
rsp_data[213]      M4     203.484  146.172
rsp_data[214]      M4     203.484  145.788
rsp_data[215]      M4     203.484  145.884
rsp_data[216]      M6     203.492  144.720
rsp_data[217]      M4     203.484  145.308
rsp_data[218]      M4     203.484  145.212
rsp_data[219]      M4     203.484  147.324
rsp_data[220]      M4     203.484  145.020
rsp_data[221]      M4     203.484  147.228
rsp_data[222]      M6     203.492  147.280
rsp_data[223]      M6     203.492  147.152
rsp_data[224]      M4     203.484  146.844
rsp_data[225]      M4     203.484  146.748
rsp_data[226]      M6     203.492  146.768
rsp_data[227]      M4     203.484  135.516
rsp_data[228]      M4     203.484  137.436
rsp_data[229]      M4     203.484  146.940
rsp_data[230]      M4     203.484  134.556
rsp_data[231]      M6     203.492  149.200
rsp_data[232]      M4     203.484  147.516
rsp_data[233]      M4     203.484  148.284
rsp_data[234]      M4     203.484  147.132
rsp_data[235]      M4     203.484  147.036
rsp_data[236]      M6     203.492  147.024
rsp_data[237]      M4     203.484  147.420
rsp_data[238]      M4     203.484  149.340
rsp_data[239]      M6     203.492  149.456
rsp_data[240]      M6     203.492  150.096
rsp_data[241]      M4     203.484  150.108
rsp_data[242]      M4     203.484  150.204
rsp_data[243]      M6     203.492  150.224
rsp_data[244]      M4     203.484  149.436
rsp_data[245]      M6     203.492  146.384
rsp_data[246]      M4     203.484  146.076
rsp_data[247]      M4     203.484  146.556
rsp_data[248]      M6     203.492  146.256
rsp_data[249]      M4     203.484  146.652
rsp_data[250]      M4     203.484  145.980
rsp_data[251]      M4     203.484  150.300
rsp_data[252]      M6     203.492  144.080
rsp_data[253]      M4     203.484  145.404
rsp_data[254]      M6     203.492  145.104
rsp_data[255]      M4     203.484  144.828
rsp_ready          M4     203.484  126.108
rsp_status[0]      M4     203.484  127.260
rsp_status[1]      M4     203.484  126.396
rsp_valid          M6     203.492  128.592
rst_n              M5     100.764  236.220
scan_en            M5     94.140   0.042
scan_in[0]         M5     74.172   0.042
scan_in[1]         M5     75.036   0.042
scan_in[2]         M7     74.576   0.035
scan_in[3]         M7     75.088   0.035
scan_in[4]         M5     75.132   0.042
scan_in[5]         M5     74.748   0.042
scan_in[6]         M7     74.832   0.035
scan_in[7]         M5     74.844   0.042
scan_in[8]         M5     74.940   0.042
scan_in[9]         M7     74.960   0.035
scan_in[10]        M7     74.192   0.035
scan_in[11]        M5     74.268   0.042
scan_in[12]        M7     74.320   0.035
scan_in[13]        M5     74.364   0.042
scan_in[14]        M7     74.448   0.035
scan_in[15]        M5     74.460   0.042
scan_out[0]        M7     91.344   0.035
scan_out[1]        M5     90.108   0.042
scan_out[2]        M7     91.856   0.035
scan_out[3]        M5     91.548   0.042
scan_out[4]        M7     91.728   0.035
scan_out[5]        M5     90.204   0.042
scan_out[6]        M7     91.216   0.035
scan_out[7]        M7     90.576   0.035
scan_out[8]        M5     90.972   0.042
scan_out[9]        M5     90.012   0.042
scan_out[10]       M7     91.984   0.035
scan_out[11]       M7     90.320   0.035
scan_out[12]       M7     90.704   0.035
scan_out[13]       M7     89.936   0.035
scan_out[14]       M5     91.452   0.042
scan_out[15]       M7     90.832   0.035
test_mode          M7     82.768   0.035
=================  =====  =======  =======
