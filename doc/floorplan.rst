Floorplan and power grid
========================

The bank is laid out flat as one rectangle. Its four data tiles form a north row and a south row of two
tiles each, and a middle band between the rows runs from the west edge to the east edge. Requests enter
at the west end of the band and responses leave at its east end, so that the read path runs from west to
east through the band while each tile feeds the band from above or below. The layout scripts in
``flow/`` find every object by query and compute every position from the macro views and the settings in
``flow/settings.tcl``.

Macros
------

All four SRAM types have their signal pins on one vertical edge on M4 and obstruct M1 to M4 over their
whole area.

==================  =====  ===============  ===========  ===============================
Macro               Count  Size (um)        Area (um2)   Use
==================  =====  ===============  ===========  ===============================
fakeram7_256x256    4      33.25 x 84.00    11,172       data, one per tile
fakeram7_256x32     4      8.36 x 42.00     1,404        SEC-DED check bits, one per tile
fakeram_256x64      4      16.72 x 42.00    2,809        BCH check bits, one per tile
fakeram7_64x256     1      33.25 x 46.80    1,556        tag array
==================  =====  ===============  ===========  ===============================

The thirteen macros cover 16,942 um2.

Core and die
------------

The height of the core follows from the macros. Each tile row is 84 um tall, because the data macro and
the SEC-DED macro stacked on the BCH macro (42 + 42 um) have the same height. The middle band holds the
tag macro with 8.6 um above and below it for rows that carry the band's logic and its wires past the
macro, so it is 46.8 + 2 x 8.6 = 64 um tall. The core is therefore 2 x 84 + 64 = 232 um tall, which is
860 rows of 0.27 um (232.2 um).

The width of the core follows from the utilization of 53%, counted as cells, taps and macros over the
core area. Taps and end caps take one tap width (0.108 um) in every 25 um of row, about 0.4% of the core,
so the width is the area of cells and macros divided by (0.53 - 0.0043) and by the height, rounded up to
whole sites of 0.054 um. The width followed the synthesized cell area until RTL freeze, when it was
written into the settings (``frozen_core_width``) and stays. The frozen RTL synthesized flat to 46,314
cells (synthesis of 2026-12-20, 11:10 UTC, in the clean-checkout ``make signoff`` run of release 1.0);
synthesized in two parts, the bank with the register bank as a black box and the register bank alone
(*Tools*, section Synthesis), it gives 47,253 cells with 24,087 um2 of area by the synthesis's own count,
macros included (synthesis of 2026-12-21, 01:48 UTC, in the clean-checkout run of the record *Release 1.1
on a base synthesized in two parts*).

=====================  ====================  ======================================================
Figure                 Value                 Derivation
=====================  ====================  ======================================================
core height            232.200 um            2 x 84 + 46.8 + 2 x 8.6, on the row grid
core width             199.206 um            (7,371 + 16,942) um2 / 0.5257 / 232.2 um, on sites
core area              46,256 um2            aspect 1.17
utilization            52.6%                 at the floorplan, before taps, scan and repair
die                    203.526 x 236.520 um  core plus 2.16 um on every side
=====================  ====================  ======================================================

The die area of 48,138 um2 is within the specification's limit of 48,140 um2 for the outline.

The margin of 2.16 um is a whole multiple of the row height (0.27 um), the site width (0.054 um) and the
M4 pitch (0.048 um). Macros whose lower edge lies on the M4 pitch have their pins on M4 tracks, and the
macro script places every macro so.

Tiles
-----

A tile is a data macro facing a column of its SEC-DED macro over its BCH macro across a channel of 20 um.
The channel holds the tile's input and output registers, which sit between the two pin edges. The data
macros stand at the west and east sides of the core, and the columns face each other across the middle,
so that each channel lies as close to the band's centre as the data macros allow. A macro is either in
R0, with its pins facing west, or mirrored (MY), with its pins facing east. No other orientation is used.

==============  ==========  ====================  ===========  =====================
Tile            Place       Data macro            Column       Column pins face
==============  ==========  ====================  ===========  =====================
``g_tile[0]``   north-west  MY, at the west side  R0           west, to the channel
``g_tile[1]``   north-east  R0, at the east side  MY           east, to the channel
``g_tile[2]``   south-west  MY, at the west side  R0           west, to the channel
``g_tile[3]``   south-east  R0, at the east side  MY           east, to the channel
==============  ==========  ====================  ===========  =====================

A tile is 33.25 + 20 + 16.72 = 69.97 um wide, so the two columns of a row leave a gap of about 55 um in
the middle of the core. The SEC-DED macro is 8.36 um narrower than the BCH macro below it. Its pin edge
is aligned with that of the BCH macro, so the notch behind it opens into the middle gap and its rows are
not cut short. The macros of the north row are flush with the top of the core and those of the south
row with the bottom, because rows shorter than about 14 um beside a macro get no tap.

The SEC-DED macro stands 0.48 um (ten M4 tracks) above the BCH macro. Its lowest pin (``rd_out[0]``)
lies 48 nm above its lower edge, and with the two macros abutted that pin is 48 nm from the M4
obstruction of the BCH macro, closer than the router can reach it at legal spacing. The first routed
run left exactly this marker in all four tiles. In the north row the gap is taken below the BCH macro,
and in the south row above the SEC-DED macro, so each column reaches 0.48 um into the middle band.

The tile index is read from the macro's instance name by the pattern in the settings, and the macro
script stops unless it finds exactly four data, four SEC-DED, four BCH and one tag macro, with one of
each data-side kind in every tile.

Middle band
-----------

The band spans 86.16 to 150.34 um in y. Its west end holds the input stage, 20 um wide, and then the tag
macro, mirrored so that its pins face east towards the tag check and compare logic. The tag macro is
centred in the band in y. The SEC-DED decoders, the BCH lanes, the merge and the response queue are left
to the timing-driven placer, which puts them in the centre of the band and in the gaps between the
columns.

Two kinds of placement guide hold registers where the data flow wants them. The registers of each tile
are kept in its channel, between the pin edges of its macros and inside their halos, and the registers of
``u_req_stage`` are kept west of the tag macro in the band. Other cells may share these areas. A third
guide that held the response queue's 2,600 registers in the east 40 um of the band was tried and dropped,
because the trial global route then overflowed on 6,500 gcell edges (none without it) and the wire grew
from 0.88 to 1.44 m, with no gain in slack. The tile guides cost about 10% more wire than a free placement
and route without overflow.

Keep-outs
---------

Every macro has a halo of 2 um on all sides, in which no row is left and so no cell is placed. The routing
layers run from M2 to M7 for signals and from M4 to M7 for clocks. Above the macros, which block M1 to M4,
M5 and M7 run north to south and M6 alone runs east to west.

Pins
----

Pins sit on the edge of their interface. West and east pins lie on M4 and M6, south and north pins on M5
and M7, at least two tracks apart.

==========  ===================================  =====  ======================================
Edge        Interface                            Pins   Stretch of the edge
==========  ===================================  =====  ======================================
west        request                              332    the middle band, 86.16-150.34 um
east        response                             260    the middle band, 86.16-150.34 um
south       ring and test                        70     the gap between the columns, inside the halos
north       ``clk`` and ``rst_n``                2      the middle of the edge, on M5
==========  ===================================  =====  ======================================

The request count is 1 + 1 + 40 + 2 + 256 + 32, the response count 1 + 1 + 256 + 2, the ring count
2 + 1 + 16 + 1 + 16 and the test count 2 + 16 + 16.

Power grid
----------

The grid runs from the M1 rails to wide M8 and M9 straps under bumps on a 50 um pitch that alternate
between VDD and VSS. The straps come in pairs, VSS on the west or south side and VDD on the east or
north side, every 12.5 um, so that one pair is centred on each bump line at 25 + 50 k um from the
die's lower-left corner and three more lie between bump lines. A bump of either supply therefore has
its own strap below it. The straps are 2 um wide, the widest that the kit allows on M8 and M9, and the
three pairs between bump lines were added after the first sign-off run, which measured 3.2% of drop on
VDD and 3.6% on VSS with pairs on the bump lines alone (see the run record *Static IR drop*).

=====  ==========  ========================  ========  ========  =========================================
Layer  Direction   Use                       Width     Pitch     Vias
=====  ==========  ========================  ========  ========  =========================================
M1     horizontal  rails                     0.018     0.54      to M2
M2     horizontal  rails (followpins)        0.018     0.54      to M5
M5     vertical    straps, also over SRAMs   0.12      5.4       to M6, and to the SRAMs' M4 stripes
M6     horizontal  straps, also over SRAMs   0.288     5.4       to M7, cut pitch 0.078
M7     vertical    sparse straps             0.544     10.8      to M8
M8     horizontal  pairs along bump rows     2.0       12.5      to M9, cut pitch 0.114
M9     vertical    pairs along bump columns  2.0       12.5      block pins of VDD and VSS
=====  ==========  ========================  ========  ========  =========================================

Widths and pitches are in um. A pitch is that of one supply, and the two straps of a pair are 2 um
apart. The SRAMs have their supply stripes on M4, and the M5 straps that cross them are joined to these
stripes by the macro grid. The via cut pitches between M6 and M7 and between M8 and M9 keep the cuts at
the kit's spacing. The M9 straps are the block's supply pins, and sign-off feeds each rail at its bump
points on them.

.. image:: supply_grid.png
   :alt: VDD and VSS straps on M5 to M9 by layer, with the SRAM outlines and the bumps

The picture shows the straps of each supply from M5 to M9, coloured by layer, with the SRAM outlines
and every bump with the five points at which sign-off feeds it. The grid has no straps of its own on M3
and M4, and the M1 and M2 rails are left out because at this scale they would cover the core. It is a
generated file, made by ``make grid-picture`` (``scripts/layout_picture.py``) from the final DEF of the
clean-checkout ``make signoff`` run of 2026-12-20, whose layout was written at 11:14 UTC.

Scan
----

The flops are swapped for scan flops after the floorplan, keeping their names. Until the chains are
stitched, each scan input is tied to its own flop's output, so that no endpoint is left untimed. The
clock gates that synthesis infers have their test input tied low, and the swap joins it to ``scan_en``,
the test enable of the root, branch and stage gates in the RTL.

There are 16 chains. Chains 0 to 14 hold the flops clocked by ``clk`` and chain 15 those clocked by
``ring_clk``, so no chain mixes the two clocks, and the shift constraints give each scan port the clock
of its chain. After the first global placement, the flops of each clock are ordered along a serpentine
through horizontal stripes 10 um tall, and the order is cut into chains of equal length. A flop whose
output reaches exactly one flop, through cells that each feed one load, is followed by that flop. Both
stages of every synchronizer are kept together in this way, so no chain ends on a synchronizer's first
stage. The stitch writes the flops of every chain in shift order to ``build/flow/3_scan_stitch.chains``
for the shift simulation. Note that the kit's scan flop has only an inverted output, so every chain
inverts its data at each flop.

Spare cells
-----------

From release 1.1 on, the base layers carry a pool of spare cells, so that a later change of the logic can
be made in metal alone. The pool is placed by the stage ``flow/spares.tcl`` between global placement and
the scan stitch. Its settings are in ``flow/settings.tcl`` (``spare_*``).

The pool is made of groups of 27 gates, each with four low tie cells of its own:

==========  =====  ==========================================
Cell        Count  Typical use in a change
==========  =====  ==========================================
INVx1       4      polarity of flop outputs, which are inverted
BUFx2       1      a split of a long branch
NAND2x1     2      two-input terms
NOR2x1      2      two-input terms, next-state logic
AND2x2      2      select terms
OR2x2       2      a new source merged into a data input
AND3x1      1      state and field decodes
OR3x1       1      enable terms
AO21x1      2      a field added to a read multiplexer
OA21x2      1      a field masked off
AOI22x1     1      two-way selection
AND4x1      2      address decodes
OR4x1       4      all-ones and all-zeros tests of counter and mask bits
AND5x1      1      wide decodes
XOR2x1      1      parity and compare
==========  =====  ==========================================

Groups stand in clusters, each at the middle of the flops of one unit after global placement (the median
of their x and of their y, found by the register names that synthesis keeps). A cluster's groups stand
on a square spiral of 4 um steps around that point, and the detailed placement that follows makes them
legal. The clusters follow the units where a late change is likely and where a change would otherwise
need long wires:

==============  =====================================  ======  ======  ========
Cluster         Unit                                   Groups  Flops   Clock
==============  =====================================  ======  ======  ========
registers       ``u_bank_regs``                        7       2       clk
ring_node       ``u_ring_node``                        1       2       ring_clk
issue           ``u_issue_control``                    1       2       clk
tag_lookup      ``u_tag_lookup``                       2       2       clk
request         ``u_req_stage``                        1       2       clk
response        ``u_rsp_queue``                        2       2       clk
tile_0 to 3     check and merge logic of each tile     1 each  2 each  clk
bch_lane_0, 1   each BCH lane                          1 each  2 each  clk
==============  =====================================  ======  ======  ========

The register bank gets seven groups because register changes are the most frequent late changes and
often test the error counters. A status bit over all five 16-bit counters needs 80 inputs, which is 25
four-input gates (20 for the 16-bit quarters and 5 to join them), so the cluster holds 28 ``OR4x1``. The
tag lookup and the response queue get two groups for their size (1,900 and 2,600 flops). Every cell is
of the regular threshold voltage, the kit's middle flavour, because a spare cannot be swapped to another
flavour without a change of the base layers.

Every input of a spare gate is tied low, each group's inputs spread over its four ``TIELOx1`` cells so
that no tie drives more than about 18 inputs, and every output is left unconnected. One ``TIEHIx1`` per
cluster is kept for a change that needs a constant one. The gates and ties are set ``dont_touch``, so
that repair neither resizes nor removes them, and fill only fills the gaps around them. They have no
clock pin, so the clock tree does not see them.

Each cluster also has two scan flops (``SDFHx1``) whose data input is tied low. They are clocked straight
by the unit's clock, with no clock gate, so that once a change uses one it obeys the test rules with no
further step. Their scan and test pins are those of every other flop, and the stitch puts them on a chain
of their clock. A gate with its enable tied low would leave them without a clock in mode func, and the
scan inputs that follow them on a chain untimed, which the sign-off rejects as unconstrained ends (seen
in an early run of the first base). The flops are left free of ``dont_touch``, because the tree builder
stops on a ``dont_touch`` sink.

The pool has 656 cells: 540 gates, 80 low and 12 high ties, and 24 flops. A group covers 2.62 um2, and
the pool 20 x 2.62 + 24 x 0.36 + 12 x 0.04 = 61.8 um2, which is 0.68% of the 9,106 um2 of cells of the
routed base.

The project's figures count the pool as the layout holds it. Its cells are in the cell counts, the cell
area and the utilization, because they take sites. Its 24 flops count as flops without a clock gate in
the gated share, because they have none, and its gates as RVT cells in the SLVT share. Its leakage and
the clock pins of its flops are in every power figure, since the power checks read the layout's netlist.
The targets were measured again on the base with the pool. The first base was synthesized flat
(clean-checkout ``make signoff`` of commit ``0066008``); the base that release 1.1 is built on is
synthesized in two parts (clean-checkout run of commit ``120d36e``, record *Release 1.1 on a base
synthesized in two parts*). They compare with release 1.0 as follows:

=========================================  ============  ============  ==============  ===========
Figure                                     Release 1.0   First base    Base in two     Target
                                                                       parts
=========================================  ============  ============  ==============  ===========
idle standard-cell power, of full load     5.54%         5.31%         6.08%           15%
quarter load, of full load                 37.8%         37.4%         39.23%          40%
root gate open, no stage valid             13.65%        12.95%        15.33%          about 20%
flops behind clock gates                   99.5%         99.27%        97.87%          92%
SLVT cells                                 8.7%          6.88%         5.88%           35%
hold at FF (sign-off)                      +9.4 ps       +9.4 ps       +8.4 ps         0
IR drop, VDD and VSS (sign-off)            2.05%, 1.80%  2.07%, 1.90%  2.05%, 1.77%    2.4%
die                                        48,138 um2    48,138 um2    48,138 um2      48,140 um2
=========================================  ============  ============  ==============  ===========

The base in two parts leaves 218 of its 10,236 flops without a clock gate, against 75 in the first base,
the 24 spare flops among them in both; its quarter load stands 0.8 points under the target.

Clock tree and routing
----------------------

The stages after placement build the clock tree, route the bank, fill the rows and run a scripted ECO.
Each reads the database of the stage before it and times both corners, SS and FF, with the typical
view of the SRAMs in both. The settings of every stage are in ``flow/settings.tcl``.

Clock structure
~~~~~~~~~~~~~~~

The gates are those of *Pipeline* (section Clock gating), with the leaf gates that synthesis infers
from register enables. The counts are those of the final netlist of release 1.2.

=================================  ===========  ========================================================
Gate                               Clock input  Loads
=================================  ===========  ========================================================
``clk`` port                                    root gate, mbist's stage gate, 138 leaf gates with 904
                                                registers, the east register among them, and 55
                                                registers such as ``root_enable``
``u_root_gate``                    ``clk``      five stage gates, six branch gates, 13 macro gates, six
                                                leaf gates with 23 registers, and 10 registers
``u_tag_lookup.u_pipeline_gate``   root         50 leaf gates with 333 registers, and 15 registers
``u_tag_lookup.u_state_gate``      root         320 leaf gates with 1,472 registers
``u_issue_control.u_stage_gate``   root         52 leaf gates with 274 registers, and 58 registers
``u_sector_check.u_stage_gate``    root         40 leaf gates with 275 registers
``u_rmw_merge.u_stage_gate``       root         38 leaf gates with 266 registers, and 2 registers
``u_mbist.u_stage_gate``           ``clk``      180 leaf gates with 756 registers, and 12 registers
``g_tile[m].u_tile_gate``          root         53 leaf gates with 356 registers, in each tile
``u_bch_unit_gate``                root         284 leaf gates with 1,933 registers, and 12 registers
``u_queue_gate``                   root         344 leaf gates with 2,328 registers
macro gates                        root         one SRAM clock pin each
``ring_clk`` port                               85 registers, 67 of them behind 13 leaf gates
=================================  ===========  ========================================================

The tree builder balances every register of ``clk`` through all gate levels with SLVT buffers
(``BUFx4`` to ``BUFx24``), a skew bound of 40 ps and a slew bound of 70 ps at SS on every register
clock pin. Sign-off holds every register on a port path within 5% of the period (47 ps) of the mean
arrival, and the skew bound leaves 7 ps of that for routing. Sign-off also holds the clock slew at TT to
60 ps. At TT a clock pin has about 0.72 of its slew at SS (52.7 ps against 73.4 ps at the worst pin of
the first signed-off layout, behind a leaf gate that the slew aim alone did not reach), so the bound of
70 ps at SS keeps every register pin near 50 ps at TT.

Insertion delay
~~~~~~~~~~~~~~~

The response outputs have 870 - 470 - 28 = 372 ps for the clock latency of the east register, its
clock-to-output and the port buffer at the 1.15 GHz grade, which leaves about 230 ps of latency. Port budgets count from the
mean clock arrival at the registers, and sign-off holds the east registers within 47 ps of it, so they
cannot sit on a branch of their own that is much shorter than the rest. The whole tree is kept short
instead. With LVT buffers the mean latency after extraction was 338 ps at SS, and with SLVT buffers it
is about 257 ps, for about 10 uW more leakage on some 340 buffers.

The root gate hangs one buffer below the ``clk`` port, and its enable comes from the flip-flop
``root_enable`` through one inverter. The gating check of the root gate therefore has about 480 ps of
slack at SS, although ``root_enable`` is clocked at the full latency and the gate near the root.

SRAM clocks
~~~~~~~~~~~

Each SRAM is clocked by its own gate, and its clock pin has 25 fF, on which the ``ICGx2`` of the
wrapper gave a slew of 220 ps. The placer also leaves these gates near their enable logic, up to 180 um
from the pin. Before the tree is built, every macro gate is therefore sized to ``ICGx8DC``, moved
beside its macro's clock pin and legalized, and the macro's clock pin is taken off the gate, so that
the tree builder treats the gate as a register sink and builds no separate macro tree. Once the tree
stands, each pin is joined to its gate again. The gate's own delay (about 40 ps at SS) would then
clock the SRAM that much after the registers, which together with the SRAMs' hold requirement of
50 ps took 1,940 hold buffers in the first run. Each macro gate is therefore moved one tree level
towards the root, up to three levels, while that brings its SRAM's clock nearer the registers' mean
arrival. The hold repair after the tree then took about 1,200 buffers.

After the tree is built, ``::clock_tree_built`` is set and the SDC is read again, so that every port
delay counts from the register nearest the mean arrival, as at sign-off. Setup and hold are repaired
at both corners, hold with a margin of 5 ps, and the new cells are legalized.
``scripts/clock_report.tcl`` writes the latency of the registers, the SRAMs, the port registers, the
east registers and the root gate at each corner, with the skew, to ``build/flow/reports/*.clock.rpt``.

=================  ===========  ===========  ===========
Latency at SS      Least (ps)   Mean (ps)    Most (ps)
=================  ===========  ===========  ===========
registers          233          257          294
SRAMs              222          235          254
port registers     238          256          274
east registers     241          250          256
root gate          63           63           63
=================  ===========  ===========  ===========

The latencies are read after extraction of the final layout. At FF the registers' mean is 160 ps.

Routing
~~~~~~~

Signals are routed on M2 to M7 and clocks on M4 to M7, so that M8 and M9 carry only the supply.
Global routing uses the full capacity of every layer. The first routes overflow on about 10,000 gcell
edges, and the router clears them in six rounds. The fullest gcells lie over the data macros and at
the pin edges of the columns, and about 3.5% of the die is above what detailed routing can fill, which
it still routes without violation. The kit's LEF has no antenna rules and no diode cell, so the antenna
check finds nothing.

Slew and load limits are repaired on the global routes with a margin of 10%, and with the case
analysis of ``scan_en`` and ``test_mode`` lifted. Both are constant in func, so their buffer trees have
no slew there, while sign-off checks the limits in every mode. The first signed-off layout failed on
exactly this, with an ``INVx2`` of the ``scan_en`` tree at 334 ps against the limit of 320 ps at SS.
Setup and hold are then repaired, and an incremental global route follows the changes. Detailed
routing follows the global routes, and the database and the DEF are written before extraction, which
drops the router's patches. The routing stages count the markers in the router's report, which also
holds those between a wire and a macro.

Fill and ECO
~~~~~~~~~~~~

Every row is filled with ``FILLER`` and ``FILLERxp5`` cells of all three threshold voltages, because a
gap must take the implant of its neighbours. This takes about 600,000 cells, since the kit has no wider
fill. Decap cells are not used, because cells placed after routing can break spacing to the wires.
The finish stage checks that cells cover every site of every row, and writes the database, the DEF and
a netlist without taps and fill.

The ECO stage runs on the filled database and must run even when nothing fails. It removes the fill and
reads sign-off's extracted parasitics when ``ECO_SPEF_DIR`` names their folder (``SS.spef`` and
``FF.spef``, as in ``make eco ECO_SPEF_DIR=build/signoff/llc_bank/parasitics``), or estimates them from
the global routes otherwise. Slew and load limits are repaired as at global routing. Of timing, only
what fails is repaired, setup on the cells of failing paths and hold with a margin just under zero,
because a repair of a layout that meets timing still resizes cells for area and slack. Every cell that
kept its size and place is locked during legalization, so that only new and resized cells move. The wires of every net whose pins changed or moved are removed, those nets are
routed again, and the rows are filled again.

Threshold voltage swap
~~~~~~~~~~~~~~~~~~~~~~

The stage ``flow/vt_swap.tcl`` runs on the database of the ECO and cuts leakage. It extracts the routed
wires once and then reads the functional constraints of the grade that the Makefile names (``FUNC_SDC``)
and the shift constraints. The constraints are read after the parasitics, because each port budget counts
from the register nearest the mean clock arrival at the time the file is read.

Every SLVT and LVT cell whose twin one step up in threshold voltage has the same abstract is a candidate,
except cells that drive a clock net, clock gates and cells under ``dont_touch``. In 16 rounds for SLVT to
LVT and then 16 for LVT to RVT, each over a slice of the candidates so that few cells of one path move at
once, the stage swaps every cell whose pins all keep 40 ps of setup slack at SS and 10 ps of hold slack at
FF in both modes, and times again.

Every path end is then held to a floor in both modes, setup at SS and hold at FF. An end that starts under
the margin of its check must not lose slack, and any other end must keep the margin. Where an end falls
under its floor, or a pin newly passes a slew, capacitance or fanout limit, only cells of the running round
go back. They are sought first on the nets and clock paths of the failing path, then on every net of a cell
of that path, because a side input can set the slew of a path pin, and last in the fan-in of the end. In
each of the first three passes every other suspect goes back, so that a path that took several swaps keeps
some, and after that all of them. If no cell of the round can be named, the whole round is undone, which
restores a state in which every end held its floor. The wires stay as they are, since the twins share their
pins, and the rows are filled again.

Leakage is priced at TT from the power report line of each standard cell, taps and fill left out. The stage
stops with an error when the number of cells priced differs from the number asked for, so that a report
line that fails to parse cannot lower the figure unseen. ``make vt-swap-case`` shows this on a report in
which one cell name is wrapped onto a line of its own (``tests/cases/leakage_damaged.tcl``).

The stage writes the final database and ``reports/10_vt_swap.vt_swap.rpt`` with the cells swapped, the
leakage at TT before and after, the number of cells priced and the worst slack of each mode.

The GDS is streamed from ``final.def`` with the platform's layer map. Every standard cell stays an
instance of the kit's layout, and the SRAMs are empty cells, since they have no layout. The shapes of
the top-level pins are also drawn on their metal layer, so that every label lies on metal.

Results
~~~~~~~

Slacks are in ps, from estimates on the placement at the clock tree and on the global routes at global
routing, and after extraction from detailed routing on. The figures are those of the base of release 1.1,
synthesized in two parts and with the spare pool, in the clean-checkout run of commit ``120d36e`` (layout
stages from 01:48 to 01:54 UTC on 2026-12-21, eight threads; record *Release 1.1 on a base synthesized in
two parts*). The global route ended with no overflow (four passes, from 193 tracks short to none), and
detailed routing left no violation.

============  ===========  ===========  ===========  ===========  =========  ==============  ===========
Stage         Setup SS     Hold SS      Setup FF     Hold FF      Cells      Cell area um2   Utilization
============  ===========  ===========  ===========  ===========  =========  ==============  ===========
clock tree    46.6         18.3         258.8        7.3          55,778     8,978           56.4%
global route  17.1         24.4         253.9        7.2          56,978     9,106           56.7%
route         22.5         24.3         263.4        8.6          56,978     9,106           56.7%
ECO           22.5         24.3         263.4        8.6          56,978     9,106           56.7%
============  ===========  ===========  ===========  ===========  =========  ==============  ===========

Cells exclude the 5,913 taps and the fill, and utilization counts cells, taps and SRAMs over the core.
The total negative slack is zero at every stage, and the ECO stage found nothing to repair. SLVT cells
are 5.9% of all cells. The sign-off run of the base reads +31.5 ps of setup at SS in mode func and +8.4 ps
of hold at FF in both modes; release 1.1 has the figures of its own record.

Worst paths
~~~~~~~~~~~

The five worst setup paths at SS in mode func, and the five worst hold paths at FF, as the sign-off run of
release 1.3 at 870 ps reports them (``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``):

==========  ===========================================  ===========================================  ===========
Check       Start (unit)                                 End (unit)                                   Slack (ps)
==========  ===========================================  ===========================================  ===========
setup SS    tag macro (tag lookup)                       ``h_weak`` (tag lookup)                      15.0
setup SS    tag macro (tag lookup)                       ``access_read_data[15]`` (register bank)     19.6
setup SS    tag macro (tag lookup)                       ``h_hit`` (tag lookup)                       22.3
setup SS    tag macro (tag lookup)                       ``h_match`` (tag lookup)                     22.5
setup SS    tag macro (tag lookup)                       ``bist_refused`` (memory test)               23.1
hold FF     ``read_data[115]`` (data tile 2)             ``read_secded[20]`` (data tile 2)            12.7
hold FF     ``read_data[72]`` (data tile 0)              ``read_data[163]`` (data tile 0)             12.9
hold FF     ``read_data[31]`` (data tile 3)              ``read_data[32]`` (data tile 3)              13.1
hold FF     ``read_data[46]`` (data tile 0)              ``read_data[96]`` (data tile 0)              13.2
hold FF     ``read_data[41]`` (data tile 1)              ``read_data[54]`` (data tile 1)              13.2
==========  ===========================================  ===========================================  ===========

The hold list is the same in modes func and shift. The five hold paths are shift connections in the data
tiles' read registers, each ending at the scan input (``SI``) of the next flop of its chain, whose hold
check does not depend on ``scan_en``. Every setup path starts at the tag macro's read, whose Liberty is
typical only and carries a 10% derate.

Each group has its own next remedy if the margin had to grow:

* Tag macro to the H registers and to the register bank's read-back. The macro's read is followed by the
  entry check, the tag compare and the hit logic. The first step would be to compare the tag against the
  still-encoded entry while its check runs, and to take the corrected compare only when the check
  reports an error. The second would be to clock the tag macro slightly earlier than the H registers by a
  leaf delay on its clock pin, since no path from the H stage into the tag macro is among the five worst.
* Scan connections at FF. A hold buffer on the scan net of each short connection would add margin
  without touching a functional path, and stitching the chains with a minimum distance between
  neighbours would remove the shortest connections.

The trial at 870 ps and the classes of path that it measured are in the record *Release 1.3*.

Checks
------

The flow stops at the floorplan, at global placement, at the stitch and at detailed placement when a
constraint names nothing, an endpoint is untimed, a macro is missing, turned, overlapping or off the
core, or a supply pin is not connected. ``scripts/floorplan_check.tcl`` then holds the placed design to
the figures of this document and to the settings.

=====================  ======================================================================
Check                  Rule
=====================  ======================================================================
utilization            between 52% and 60% of the core, and core aspect within 1.25
macro orientation      13 macros, each in R0 or MY
pins face channel      in every tile, both column macros face the data macro across at
                       least the channel width, SEC-DED over BCH, and the tag pins face east
keep-outs              no cell within the halo of a macro
pin edges              every port on the edge of its interface, on a pin layer of the settings,
                       and ``clk`` and ``rst_n`` within 5 um of the middle of the north edge
routing layers         signal and clock layers no higher than M7, M6 the only horizontal layer
                       above M4 in them, and no signal wire above M7
scan chains            16 chains from ``scan_in[i]`` to ``scan_out[i]``, each on one clock, every
                       scan flop on one chain, no plain flop left, and each synchronizer's first
                       stage followed by its second
=====================  ======================================================================

The upper bound of 60% leaves seven points for the buffers and sizing that repair and scan add after
the core is sized. ``make check-case`` damages a copy of the placed design (a turned data macro, a
request pin on the north edge, and the first flops of chains 0 and 15 traded) and expects the check to
fail on those three rules.
