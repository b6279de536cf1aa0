Metal-only change of release 1.1
================================

This document describes release 1.1 as built from commit ``0e30f30``. From release 1.2 on, the change
is part of the RTL, and the metal-only stage, its patch and its scripts, named below, are found in that
commit and not in the build. The spare pool stays in the base for the next change in metal.

Release 1.1 is release 1.0 with three changes to the registers (*Interface of the cache bank*, section
Registers): ID[7:0] reads 0x02, STATUS[4] (SATURATED) is set while one of the five error counters stands
at 65535, and STATUS[5] (UE_PENDING) holds an uncorrectable data error until a read of STATUS returns it.
The change is made in metal alone on the routed base of release 1.0, which carries the spare pool of
*Floorplan and power grid*, section Spare cells. No cell of the base is moved, added or removed, and the
fill stays.

Sources
-------

The frozen RTL and testbench in ``rtl/`` and ``tb/`` stay those of release 1.0, so that ``make``
rebuilds the base from them. The change to the RTL, the reference model and the testbench is the patch
``eco/release_1_1.patch``, which ``make`` applies to a copy under ``build/release_1_1/``. That copy is
synthesized on its own (``build/release_1_1/synth/``), and its netlist is the reference that the
equivalence check compares the changed layout with. Synthesis runs in two parts for both releases: the
bank with the register bank as a black box, and the register bank alone, joined into one flat netlist
(*Tools*, section Synthesis). The change lies inside the register bank, so the bank part of the
release 1.1 synthesis equals the base's byte for byte, which ``make`` checks with ``cmp``, and the
unchanged logic of the changed layout has a reference drawn exactly as its own cells. ``eco/design.json`` describes release 1.1 for the
sign-off, with the copy's files.

================================  ==============================================================
Configuration                     Layout
================================  ==============================================================
``signoff/llc_bank_base.toml``    base: release 1.0 RTL with the spare pool (``build/flow/``)
``signoff/llc_bank.toml``         release 1.1: the base changed in metal (``build/eco/``)
``signoff/llc_bank.common.toml``  modes, ports, macros, crossings and power, shared by both
================================  ==============================================================

Gate-level change
-----------------

The RTL change adds one register and a few gates to ``u_bank_regs``. Its gate-level form is written by
hand in ``flow/metal_eco.tcl``. The script finds every register that it reads by the name that
synthesis gave it, and takes each gate from the spare pool as the nearest free spare of its type to the
cells that drive its inputs. A spare is free while its data inputs are on tie cells. Every flop of the
bank has only an inverted output (QN), so the logic is written on the inverted register bits.

======================  =======  ===========================================================
New net                 Spare    Function
======================  =======  ===========================================================
counter_C_low_Q         OR4x1    OR of the four inverted bits of quarter Q of counter C (20 gates)
counter_C_not_full      OR4x1    OR of the four quarters: counter C is below 65535 (5 gates)
none_full               AND5x1   no counter stands at 65535
saturated               INVx1    STATUS[4]
address_high_zero       AND5x1   request_address[7:3] are zero
state_1                 INVx1    state[1]
decode                  AND3x1   ``state`` is STATE_DECODE (2)
low_read                AND5x1   a read of 0x00 or 0x02 being decoded
address_1, status_read  INVx1,   read of STATUS (0x02) being decoded
                        AND2x2
id_read                 AND2x2   read of ID (0x00) being decoded
pending_held            NOR2x1   UE_PENDING set and no STATUS read
event                   INVx1    a response with an uncorrectable data error
pending_next_low        NOR2x1   neither a new error nor a held one
pending_next            NOR2x1   next UE_PENDING, low while the core is in reset
read_data_0             AND2x2   ID[0] cleared: access_read_data[0] input
id_read_low             INVx1    for read_data_0
read_data_1             OR2x2    ID[1] set: access_read_data[1] input
read_data_4             AO21x1   STATUS[4] added to access_read_data[4]
pending, read_data_5    INVx1,   STATUS[5] added to access_read_data[5]
                        AO21x1
======================  =======  ===========================================================

UE_PENDING is held by a spare flop of the register cluster (``SDFHx1``), which is already on a scan chain
and clocked by ``clk``. It has no clock gate, so its data input is the whole next state: low in reset,
set by a data error (``u_rsp_queue.event_uncorrectable``), cleared by a read of STATUS and held
otherwise. The error wins over the clear, as the specification requires. The reset is the core's
synchronized reset (``u_core_reset.rst_n_out``), the same that resets the counters.

The data inputs of four access_read_data registers are moved from their old nets to the new gates,
which take the old nets as one input. The registers load only when a reply is taken, so the new terms
need the decode state only to keep the gates equal to the RTL in every state. The change uses 45 spare
cells: 44 gates and one flop, all from the register cluster except one ``INVx1`` of the issue cluster,
which was nearer to its driver.

Routing
-------

The edit leaves every net whose connections changed without wires: the new nets, the nets that gained a
spare input, the four data inputs that lost their register and the spare ties that lost a load (172
nets in all). ``flow/eco_route.tcl`` then reads the edited DEF in a session of its own and makes every
other net special, with its shapes as special wires, so that the router takes them as fixed. Run on the
whole database, the router rips up and moves other nets' wires as it goes, and holding them keeps them
as they were. ``scripts/eco_splice.py`` writes the routed nets' wiring into the edited DEF, and
``scripts/eco_compare.py`` holds the result to the base: it fails if a cell was added, removed or moved,
if a net outside the list changed, or if any special net, pin or other section differs.

The listed nets are routed on M2 and M3 alone, with V1 and V2. The cell pins are on M1 and are reached
through V1, and M2 (horizontal) and M3 (vertical) are the lowest pair of layers that gives both
directions, so no smaller set routes a change. Each listed net is routed again in full, however, and 39
of them lose old wires that went up to M5 (M4 on 39 nets, M5 on 10; ``build/eco/compare.txt``). The
masks that change are therefore M2 to M5 and V1 to V4; those from V5 up, M8 and M9 with the supply
straps among them, do not, and the frozen table holds them. Keeping the old wires and routing only the new branches would confine
the change to M1 to M3. A trial of that joined each branch to the nearest M2 or M3 segment of its net
through a small pin cut into the held wire, and left 167 violations in the router's own check (97
overlaps where a branch met a segment part-way along it, shorts and spacing faults at the cuts, and two
nets broken by the pruning), so the stage routes whole nets.

Checks
------

``signoff/llc_bank.toml`` has a ``[frozen]`` table that names the base DEF as its start and keeps the
ports, the placement, the base layers (cells, places and fill), the pins, the pin order, the outline
and the clock tree, and the wires and vias of every layer from V5 to M9. Its RTL check compares the changed
layout with the changed RTL, and its equivalence check with the synthesis of the changed RTL.

A synthesis of the whole bank at once draws all its cells anew for a change of text anywhere: with the
release 1.0 base synthesized flat, the change of ``u_bank_regs`` redrew the SEC-DED trees of
``u_sector_check``, and the equivalence check proved 10,235 of the 10,239 registers of the changed
layout and left four of ``u_sector_check`` undecided (record *Release 1.1*, first runs). The base is
therefore synthesized in two parts, the bank with the register bank as a black box and the register bank
alone, and both releases are synthesized so. The bank part of release 1.1 then equals the base's byte for
byte, and the equivalence check needs to prove only the register bank's logic anew: it proved all 10,238
registers of the changed layout (record *Release 1.1 on a base synthesized in two parts*).

The project's own equivalence check (``make equiv-final``) proves the changed RTL against a synthesized
netlist and the changed layout against that netlist. For release 1.1 that netlist is the base's, with the
change replayed on it by ``scripts/eco_replay.py``: the 45 spare cells under their layout names, each input
on the synthesized net that the same driver drives, and the four moved data pins on the new nets. Against
the synthesis of the changed RTL the second proof stayed open (inconclusive with a search of 1,497 s):
the checker's counter-example holds the inputs of three ``access_read_data`` registers different in a code
of ``u_bank_regs.state`` that no reset reaches, where the hand-written decode of ``STATE_DECODE``, which
compares all three bits, and the synthesis's decode may differ. That cause is read from the
counter-example, not proved. ``make equiv-case`` must find the changed
layout different from the RTL of release 1.0.

``make metal-eco-case`` runs the edit on a copy of the base from which every spare ``AO21x1`` was taken
out, and must stop with ``metal ECO: the spare pool has no free AO21x1 left``.
