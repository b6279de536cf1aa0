Equivalence of the final netlist
================================

The final netlist is compared with the RTL twice. The sign-off command's rtl
check reads the RTL with its own front end and compares the netlist point by
point: every output, every register's next state, clock and reset, and every
macro input pin. The equivalence checker of the project compares the netlist
with the word-level reference of the RTL that synthesis writes, and proves the
outputs and macro input pins with the registers left free.

Both ran on the layout of the clean-checkout ``make signoff`` of 2026-12-20
(synthesis at 11:10, final netlist at 11:14, sum ``31ba23b0`` of
``build/flow/final.v``). That run ended in SIGNOFF PASS, and its rtl check
gave the same note as the 10:01 run::

    PASS  rtl          7 of 7 items passed, 1767 s
            note: not a full proof: 1057 of 32732 compare points rest on 20000 random cycles
            (u_tag_lookup.u_sram_tag.u_ram/wd_in[26], u_tag_lookup.u_sram_tag.u_ram/wd_in[27],
            u_tag_lookup.u_sram_tag.u_ram/wd_in[28] and 1054 more)

Sign-off rtl check
------------------

The items of the check in the run's ``report.json``:

.. list-table::
   :header-rows: 1

   * - Item
     - Points
     - Proved
     - Left to random cycles
   * - outputs
     - 277
     - 277
     - 0
   * - register next states
     - 10,226
     - 9,568
     - 658
   * - register clocks and edges
     - 10,212
     - 10,212
     - 0
   * - register resets and sets
     - 10,212
     - 10,212
     - 0
   * - macro input pins
     - 1,805
     - 1,406
     - 399
   * - total
     - 32,732
     - 31,675
     - 1,057

The 1,057 points that were not proved are listed in ``points.txt`` in the
check's folder. They rest on 64 random runs of 20,000 cycles, which found no
difference. By unit:

.. list-table::
   :header-rows: 1

   * - Instance
     - Kind
     - Points
     - Logic in front of them
   * - ``g_tile[0..3].u_data_tile.u_sram_bch.u_ram``
     - macro pins ``wd_in``
     - 240 (60 a tile)
     - BCH encoder of the write merge, every check bit
   * - ``g_tile[0..3].u_data_tile.u_sram_secded.u_ram``
     - macro pins ``wd_in``
     - 128 (32 a tile)
     - SEC-DED encoders of the write merge, every check bit
   * - ``u_tag_lookup.u_sram_tag.u_ram``
     - macro pins ``wd_in``
     - 31 of 48 check bits
     - tag entry encoders (bits 26 to 31 of each way)
   * - ``u_sector_check``
     - registers
     - 260
     - SEC-DED decoders: ``c_data`` (256), ``c_status[0]``, ``c_valid``,
       ``c_checked``, ``c_replay``
   * - ``u_tag_lookup``
     - registers
     - 239
     - tag entry decoders: ``h_entries`` (200), ``h_enabled``,
       ``h_present``, ``h_retire`` (8 each), ``h_set`` (6),
       ``h_match_way`` (3), ``h_match``, ``h_hit``, ``h_weak``, ``h_lost``,
       ``h_tag_corrected``, ``scan_write``
   * - ``u_bch_unit.g_lane[0].u_bch_lane``
     - registers
     - 56
     - syndromes ``stage1_syndrome1`` and ``stage1_syndrome3`` (7 each),
       ``stage1_parity``, Chien search ``stage3_root`` (41 of 78)
   * - ``u_bch_unit.g_lane[1].u_bch_lane``
     - registers
     - 65
     - as lane 0, with 50 of 78 ``stage3_root`` bits
   * - ``u_bank_regs``
     - registers
     - 27
     - ``access_read_data``, which returns the tag decoders' flags on a
       maintenance read
   * - ``u_mbist``
     - registers
     - 11
     - ``phase`` (2), ``scan_refuse`` and ``bist_refused``, which follow
       the decoders' flags during the scan, and the fault counters
       ``weak_count`` (3) and ``disabled_count`` (4)

The check hands the points to ABC with a limit of 3,000 conflicts for each
SAT call, as its command line in the same folder shows::

    yosys-abc -s -c '&r abc.aig; &st; &fraig -x -C 3000; &sat -a -z -C 3000; &w abc.rest.aig; &put; write_cex abc.cases'

Every undecided point but the seven counter bits of the BIST lies within one
cycle of a wide parity tree: an encoder on the write side, or the syndrome of
a SEC-DED word (72 bits), a BCH word (78 positions) or a tag entry (32 bits)
on the read side. The netlist builds each tree from two-input XOR and XNOR
cells, and a SAT search proves two such trees equal quickly only where they
share internal nodes, so these calls are the likely ones to run out of
conflicts. The control registers in the list (``h_set``, ``scan_write``,
``phase``, ``c_valid`` and the others) are there because a decoder's single
or double error flag enters their enable or next state (``h_set`` loads on a
scan capture, which needs a double error). The counter
bits of the BIST add the weak and disabled flags of eight ways to a 10-bit
count, with no parity tree in front of them.

No point is left open for a register of another reset value or enable, a
retimed or merged register, or a clock gate. Every register bit of the
synthesis reference has a flip-flop of the same name in the final netlist,
except bit 23 of each of the eight ``h_entries`` words, which nothing reads.
Synthesis removed those eight, and they are not in the list.

Proof on the final netlist
--------------------------

``make equiv-final`` runs the equivalence checker on ``build/flow/final.v``
with the job of ``make equiv``: scan chains stitched, ``scan_en`` and
``test_mode`` held at 0, the scan outputs taken off both sides, ``clk`` and
``ring_clk`` listed as clocks, and a wall budget of 900 s. Only exit 0 counts
as a pass. The runs below used a copy of the clean run's final netlist and
its synthesis stages in ``build/equiv_work``. The target ran as::

    EQUIV_DIR=build/equiv_work EQUIV_STAGES=<clean run>/synth/stages \
        make equiv-final FLOW_DIR=build/equiv_work/flow -o build/equiv_work/flow/final.v THREADS=4

The other rows called the target's script directly with the same settings and
two threads, the last two on copies of the final netlist with one cell
changed.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Run (UTC)
     - Threads
     - Wall time
     - Result
   * - placed, ``4_place.v``
     - 11:13
     - 2
     - 51 s
     - equal, exit 0
   * - final
     - 11:24
     - 2
     - 55 s
     - equal, exit 0
   * - final, ``make equiv-final``
     - 12:32
     - 4
     - 36 s
     - equal, exit 0
   * - final, one XNOR in front of ``u_sector_check.c_data[5]`` made an XOR
     - 12:05
     - 2
     - 569 s
     - no answer, exit 2
   * - final, one XNOR in front of lane 0 ``stage1_syndrome1[0]`` made an XOR
     - 12:14
     - 2
     - 565 s
     - no answer, exit 2

The compare points are the 277 outputs, the 1,805 input pins of the 13
macros and the 60 inputs of the 20 clock gates that the RTL instantiates,
2,142 in all, and each was proved. The 399 macro pins that the sign-off check
left to random cycles are among them. Registers are not paired one to one.
The proof states that every behaviour of the netlist, from any start state,
is a behaviour of the reference from some start state, so the 658 register
points are proved only through the outputs and macro pins that they reach. A
register whose next state differed without ever reaching one of those would
not be found, and could not be seen outside the bank either.

The two planted faults sit four and three cells in front of two registers of
the table by unit. Neither run passed, and neither found the difference, because
both ended without an answer. Both faults fail the target, but the checker
did not point at them.

What remains open
-----------------

The reference is written by the same synthesis front end that made the
netlist, so a misreading of the RTL that the two share would not be found by
this proof. The sign-off check reads the RTL independently, and under that
reading the 1,057 points above still rest on random cycles. A run of the
equivalence checker against a reference that Yosys wrote from the RTL (slang
front end, processes, flattening and memories mapped to flip-flops, the
clock gates and macros as library cells) ended without an answer, once after
9 minutes with the job of ``make equiv`` (11:30) and once at its budget of 25
minutes with both resets held for four cycles (11:39), each on two threads. Yosys's own equivalence passes, run on
its reading of the RTL against the synthesis reference (12:34), proved 8,737
of 36,908 matched signals in 18 minutes with a two-cycle search, and the
induction that should have followed stopped at the clock gate cells, which
they cannot model.

A register-by-register run against the synthesis reference (11:25, 2
threads) found partners for almost none of the registers, because the
reference names them by number, and ended without an answer after 4 minutes.

Scan shift, the test mode, glitches on clocks and resets, and the scan
outputs are outside both proofs. Scan is covered by the shift simulation of
the project's own checks.
