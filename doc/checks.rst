Project checks
==============

The sign-off command times the bank, checks its layout and runs the testbench
on its netlists. A few targets of the specification, and two properties that
the test plan asks for, are measured by the project's own scripts instead:
the idle and quarter-load power ratios, the power drawn with the root clock
gate open and no stage valid, the macros that a clean read enables, the
control outputs after reset in a four-state simulation, the scan shift
through every chain, and the capture of four scan patterns with its timing
and the clock gate enables that it observes.
Flip-flops behind clock gates and the SLVT share are
counted by ``scripts/netlist_figures.py``.

Each check is a make target. It copies the netlist that it reads into its own
folder under ``build/checks/`` and prints the netlist's SHA-256 prefix, so
that a figure can be traced to the netlist that gave it. It prints ``FIGURE``
lines and exits with an error when a figure misses its limit, and also when a
run crashes, times out, or leaves a line that the check needs unprinted.

.. list-table::
   :header-rows: 1

   * - Target
     - Measures
     - Limit
     - Reads
   * - ``four-state``
     - unknown control outputs after reset
     - none in any cycle
     - RTL and ``CHECK_NETLIST``
   * - ``macro-enables``
     - macros enabled by each clean read hit
     - three
     - RTL and ``CHECK_NETLIST``
   * - ``power-ratios``
     - standard-cell power of the load phases over full load, and full load
     - 15% idle, 40% quarter load, 20% root open by default; 5%, 35%, 10%
       and 24.04 mW in ``make own-checks`` (targets of release 1.3)
     - ``CHECK_NETLIST``
   * - ``scan-shift``
     - a shifted pattern through each of the 16 chains
     - every chain
     - ``SCAN_NETLIST``
   * - ``scan-capture``
     - the capture of each loaded pattern, flip-flop by flip-flop, and the
       clock gate enables that the patterns observe
     - every bit known and equal to the reference, every gate that clocks
       flip-flops of a chain following its enable
     - ``SCAN_NETLIST`` and ``CAPTURE_REFERENCE``
   * - ``capture-timing``
     - setup at SS and hold at FF of the capture paths that mode func leaves
       untimed
     - slack >= 0
     - ``CAPTURE_LAYOUT`` and ``CAPTURE_SPEF_DIR``
   * - ``shift-power``
     - standard-cell and macro power in shift mode at 100 MHz, and the share
       of the window in which each macro is enabled
     - shift clocks at 10 ns, no macro enabled, pins unknown at most 1% of
       the time
     - ``CHECK_NETLIST`` with ``CHECK_LAYOUT=1``
   * - ``power-breakdown``
     - the power ratios' phases by section of the clock network, clocking of
       each flop, unit and threshold flavour
     - rows within 0.5% of the total, the total within 1% of the check's
     - the power ratios' folder and ``OWN_LAYOUT``
   * - ``proof-stage-gates``
     - each stage gate but mbist's: the unit with the gate held open against
       the unit as built, from reset
     - equivalent (exit 0)
     - ``rtl/``
   * - ``proof-mbist-gate``
     - mbist's stage gate: no register of mbist changes in a cycle in which
       the gate is shut, in every state reached from reset
     - proved (exit 0)
     - ``rtl/``
   * - ``checks-cases``
     - each check on its bad input from ``tests/cases``
     - each must fail
     - RTL, ``CHECK_NETLIST``, ``SCAN_NETLIST``, the capture inputs
   * - ``scan-capture-cases``
     - the two scan capture cases of ``checks-cases`` alone, after
       ``scan-capture``
     - each must fail
     - ``SCAN_NETLIST``, ``CAPTURE_REFERENCE`` and the gate reports of
       ``scan-capture``

The targets are defined in ``tools/checks.mk``. Its variables are these.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``CHECK_NETLIST``
     - ``build/synth/llc_bank.v``
     - netlist of the four-state, macro and power checks
   * - ``CHECK_LAYOUT``
     - unset
     - ``1`` takes the netlist written from ``LAYOUT_DEF``, and gives the
       power check the wire loads of its placement
   * - ``LAYOUT_DEF``
     - ``build/flow/4_place.def``
     - placed and stitched layout
   * - ``POWER_SPEF``
     - unset
     - parasitics of a routed layout, read with propagated clocks in place
       of the placement estimate
   * - ``SCAN_NETLIST``
     - ``build/flow/4_place.v``
     - stitched netlist of the scan check, written by the flow
   * - ``CAPTURE_REFERENCE``
     - ``build/synth/llc_bank.v``
     - synthesized netlist before scan, the reference of the capture check
   * - ``CAPTURE_LAYOUT``
     - ``build/flow/final.def``
     - layout of the capture timing
   * - ``CAPTURE_SPEF_DIR``
     - ``build/signoff/llc_bank/parasitics``
     - folder of the sign-off parasitics ``SS.spef`` and ``FF.spef``
   * - ``CAPTURE_SDC``
     - ``constraints/capture.sdc``
     - constraints of the capture timing
   * - ``CHECK_SEED``
     - 1
     - random start of the macro and power runs, and the loaded pattern of the
       capture check
   * - ``FOUR_STATE_TESTS``
     - ``basic core_reset``
     - testbench runs of the four-state check
   * - ``CHECK_THREADS``
     - 4
     - simulator threads

Netlists are simulated with the kit's cell models, renamed for the LVT and
SLVT flavours, without delays or timing checks. The SRAM models are those of
``tb/models``. The checks never run the flow, so a stale
netlist must be rebuilt with the flow's own targets first.

Four-state simulation
---------------------

The harness ``tests/harness/four_state_top.sv`` instantiates the testbench and
watches the bank's ports. Every register and memory starts unknown. The
testbench applies the resets as *Interface of the cache bank* (Resets)
requires, with both clocks running: ``rst_n`` is held low for 12 ``clk``
cycles and ``ring_rst_n`` for 6 ``ring_clk`` cycles from time zero. The runs
``test=basic`` and ``test=core_reset`` cover the boot BIST, traffic, and core
resets of 300 and 4 cycles in the middle of traffic.

Outputs are sampled at each falling edge of their clock, where they show
what the last rising edge left. An output fails when it is X or Z in any
cycle from the edge in the table below on, counting edges from the first fall
of its reset.

.. list-table::
   :header-rows: 1

   * - Output
     - Checked from
   * - ``req_ready``, ``rsp_valid``
     - second ``clk`` edge
   * - ``rsp_status``, and ``rsp_data`` while ``rsp_valid`` is not low
     - fourth ``clk`` edge, the shortest reset
   * - ``ring_out_valid``
     - second ``ring_clk`` edge

A run also fails when it checks fewer than 2000 cycles, when ``req_ready``
never rises, when no response is transferred, or when it lasts more than
40,000 cycles. A netlist that has gone unknown runs slowly, so a run stops
after 80 unknown cycles and reports the first 20.

The RTL's four-state semantics are optimistic (an unknown condition takes the
``else`` branch), while gate models spread X wherever a value could differ.
The netlist run is therefore the one that counts. The runs have no delays,
so a reset that reaches a register only through a glitch or a race is not
modelled.

Macros per clean read
---------------------

The harness ``tests/harness/macro_enable_top.sv`` drives the bank directly,
from a random start with seed ``CHECK_SEED``. It releases the ring reset
first and the core reset six cycles later, waits
for BIST to end on the fault-free memory models, and fills both sectors of
all eight ways in eight sets. Every line is then clean. It reads each way and
sector once alone in the pipeline, and then sends 512 reads back to back over
the filled lines, with ``rsp_ready`` high. Every read must answer OK with the
data that was filled.

A probe bound into each of the four macro types records every rising edge of
the macro's own ``clk`` pin at which ``ce_in`` is not low. An edge with
``ce_in`` unknown fails the check. A read alone owns every enable between its
acceptance and its response, and these reads fix the edge at which each macro
type is enabled. The tag macro is enabled at edge k+1 and the data and SEC-DED
macros at edge k+3 of a read accepted at edge k, as in the pipeline table of
the specification. In the stream, each enable is given to the read accepted
that many edges before it. An enable that no read owns fails the check, as
does a read with more than three enables.

The count covers READ hits to clean lines only. Weak lines, replays and
writes enable more macros by design and are left out.

Power ratios
------------

The testbench's run ``test=load`` has three phases and prints the start and
end of each in ns: a request offered every cycle (``full_load``), one every
fourth cycle (``quarter_load``) and no requests with the clock running
(``idle``). The netlist is simulated from a random start with seed
``CHECK_SEED``, since the power figure is about the workload and not about the
reset. A first run prints the phases. Each phase then has a run of its own
that records the activity of every net from the phase's start and ends at its
end. A fourth run repeats the idle phase with the enable of the root clock
gate (``u_root_gate``) forced high, which gives the power drawn with the root
open and no stage valid. The runs print their progress at the phase
boundaries, and the check fails when two runs disagree at the same time.

``scripts/saif_pins.py`` gives each cell pin the activity of its net, because
static power analysis looks activity up by pin. It fails when more than 0.5%
of the pins have no activity or when pins are unknown for more than 1% of the
time. ``scripts/power_ratios.tcl`` then reads the typical-corner Liberty of
all three flavours and of the macros, the netlist and ``constraints/func.sdc``,
reads each phase's activity and reports power. Standard-cell power is the
total less the macro and pad rows. The check fails when more than 0.1% of
the pins are left without activity (an unconnected output has none) or when a
report row is missing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Ratio
     - Limit
   * - ``idle_power_ratio_pct``
     - idle over full load
     - 15%
   * - ``quarter_power_ratio_pct``
     - quarter load over full load
     - 40%
   * - ``open_root_share_pct``
     - root open, no stage valid, over full load
     - 20%

The figures have these limits.

* Glitches are not counted, because the simulation has no delays.
* The synthesized netlist has pin loads only. With ``CHECK_LAYOUT=1`` the
  wire loads are estimated from the placement, but the placed layout has no
  clock tree yet, so the trunk's buffers are missing from every phase and
  each gated clock net is one unbuffered net. The figure of record must come
  from the routed layout with ``POWER_SPEF``.
* The activity of every pin is taken from the simulation, clock gate outputs
  included. OpenROAD 26Q2 does not take a clock gate's output activity from
  the file. It gave the root gate's output 3.9e8 transitions a second in
  every phase, where the simulation has 2.1e9 with the root open, and so an
  open-root share of 5.9% where the project's run gives 16.0% on the same
  files. Its figures are not comparable.
* The full-load phase accepted 2000 requests in 2007 cycles, a quarter of
  them full WRITEs, and the quarter-load phase 500 in 2000 cycles.
* A phase window ends when the last request has been offered, so the
  responses still in flight are left out of it.
* Macro power comes from the kit's typical-only macro Liberty and is reported
  as an estimate beside each phase, outside the ratios.

Shift power
-----------

``make shift-power`` runs the scan harness from a random start, first in
functional mode and then in shift. The functional set-up runs ``clk`` at
0.870 ns and ``ring_clk`` at 10 ns with ``scan_en`` and ``test_mode`` low. It
applies both resets and waits for the boot BIST, which reads all 13 macros.
It then fills both sectors of the eight ways of one set with random data and
reads each sector back, which must answer OK with that data, so that every
tag, data and SEC-DED macro has last read a filled line. The harness stops
both clocks, raises ``test_mode`` and ``scan_en``, and fails unless the
output of every macro is known. The set-up must end by 8,000 ns, where the
shift starts, and took 4,560 ns on the netlist of release 1.2.

The chains shift with both clocks at 100 MHz, and the activity
of every net is recorded from 16 cycles after the longest chain has filled.
``scripts/shift_power.tcl`` reads the netlist of the layout with
its parasitics and ``constraints/shift.sdc``, fails when the constraints'
clock period and the simulated one disagree, and reports standard-cell and
macro power as the power ratios do. It also gives the macros' stated power at
the share of cycles in which each macro is enabled, and fails when any macro
is enabled at all, since the macro gates and enables are held off while
``scan_en`` is high.

With the macros neither clocked nor enabled, their outputs hold the last
read of the set-up, as they would hold a value in silicon, and the logic
that they feed switches with the chains. ``scripts/saif_pins.py`` holds every
pin to the limit of 1% unknown, as for the power ratios. A shift from
power-up without the set-up leaves the macro outputs and that logic unknown,
which fails the limit (see Bad inputs).

Power breakdown
---------------

``make power-breakdown`` reads the folder of the power ratios with the same
libraries, layout, constraints and parasitics, takes each cell's power in
each phase, and sorts it by section of the clock network (ahead of the root
gate, between the root gate and the gates below it, below those), by how each
flip-flop is clocked, by unit and by threshold flavour. It fails when a row
is missing, when the rows miss the total by more than 0.5%, or when the total
misses the check's by more than 1%. ``scripts/power_breakdown_table.py``
writes its tables for a record.

Scan shift
----------

``scripts/scan_chains.py`` traces each chain of the stitched netlist from
``scan_in[i]`` through repeaters to the ``SI`` pin of a scan flip-flop, from
its ``QN`` to the next ``SI``, and on to ``scan_out[i]``. It counts the
flip-flops and the inversions, which give the chain's length and its parity
(every ASAP7 scan flip-flop inverts), and it traces the clock of each
flip-flop back through clock gates and repeaters to a port. It fails on a
chain that is missing, forks, loops or ends on another chain's output, on a
chain whose flip-flops have more than one clock, and on a flip-flop that no
chain reaches.

The harness ``tests/harness/scan_shift_top.sv`` then holds ``scan_en`` and
``test_mode`` high and shifts from an unknown start, with 10 ns clocks, in
three phases: both clocks, ``clk`` alone and ``ring_clk`` alone. Each chain
gets a pseudo-random pattern of its own, so that crossed chains are found,
for twice the longest chain plus 32 cycles in each phase. After every edge
from the chain's length on, ``scan_out[i]`` must equal the bit that entered
one chain length earlier, inverted when the parity is odd. A chain that mixes
in a flip-flop of the other clock loses its pattern in the phase that runs
its own clock alone, and a clock gate that stays shut in shift loses the
pattern in every phase. The timing of the chains is not checked here, and
capture has a check of its own.

Scan capture
------------

``make scan-capture`` loads a pattern into every chain of ``SCAN_NETLIST``,
applies the capture frame of the specification (section Scan capture) and
unloads the chains, for each of ``CAPTURE_PATTERNS`` patterns (4 by
default). Each result is compared, flip-flop by flip-flop, with the same
capture in the synthesized netlist before scan (``CAPTURE_REFERENCE``). That
netlist has no scan flip-flops, clock tree, hold buffers or ECO, so the
reference shares none of the layout's changes with the netlist under test.

``scripts/scan_chains.py`` traces the chains as for the scan shift and also
writes their order, with the parity from ``scan_in[i]`` to the scan input of
each flip-flop. ``scripts/scan_capture.py`` then gives every flip-flop a
state in each pattern and turns it into the bits that each ``scan_in[i]``
must carry. The patterns come in pairs, a random state from seed
``CHECK_SEED`` and its complement, so that every flip-flop is loaded with
both values. The root enable flip-flop therefore opens the root gate in one
pattern of each pair and shuts it in the other. The script also writes a
copy of the reference whose inferred clock gates take ``scan_en`` as their
test enable, as the floorplan stage joins them.

The same script lists every clock gate of the netlist with the clock port
that feeds it, the gate ahead of it, and the flip-flops, gates and macros
that its output clocks through repeaters. A gate that clocks no flip-flop of
a chain, directly or through the gates below it, is left out and printed
with its reason. These are the 13 macro gates, each of which clocks one SRAM
alone, so that its enable can be seen only through a read of that SRAM,
whose data the harness sets. A gate that clocks nothing, or whose output
reaches any other pin, fails.

The harness ``tests/harness/scan_capture_top.sv`` runs twice for each
pattern. The netlist run shifts the load in for the length of the longest
chain with ``scan_en`` and ``test_mode`` high, runs the capture frame and
shifts the response out while sampling ``scan_out`` before every edge. It
reaches inside the design only to set the read data of the 13 macro models
before the capture edge, because that data comes from whatever the last
shift edge read. The netlist run's top is a probe module that the script
writes for the netlist under test. It instantiates the harness and records
the test enable and enable of every gate, and the data input and output of
every chained flip-flop, 2.5 ns before each capture edge. The reference run
replaces the synthesized netlist's flip-flops with the models of
``tests/harness/scan_capture_cells.sv``, which take their state by instance
name, since the kit's models keep it in a primitive. It sets every
flip-flop and the same macro read data, runs the same frame and writes every
flip-flop's state.

A pattern fails on any bit that is not 0 or 1 on either side, on a chain
that is not traced or has fewer unloaded bits than flip-flops, on a
difference, on a reference flip-flop that no chain holds, and when no
flip-flop changes at the capture. A wrong bit is reported with the gate that
clocks its flip-flop. A flip-flop that the reference lacks is accepted only
as a spare, that is when a tie-low cell drives its ``D`` pin. Its expected
value is 0, because a spare is clocked from its clock port with no gate,
and it is loaded with 1. Spares are counted and listed. Any other such
flip-flop fails.

A gate follows its enable when its test enable is 0 at the capture edge. A
pattern fails on every gate that clocks flip-flops of a chain and is held
open by its test enable, and on a test enable or enable that is not 0 or 1.
An enable is observed by a pattern when every gate ahead of its gate is open,
so that the clock reaches the gate, and at least one flip-flop behind the
gate (directly, or through open gates below it) has a data input that
differs from its state. The enable stuck at the other value then changes
that flip-flop's capture, and the unload shows it. An open gate shows its
enable stuck at 0 and a shut gate shows it stuck at 1, so one pattern tests
each enable for one of the two faults only. Each pattern prints how many
gates follow their enables, how many of those enables it observed open and
shut, how many gates its clock did not reach, and how many had no flip-flop
that would change. ``gates_N.txt`` in the check's folder gives, for pattern
N, each gate's clock, state and outcome and the number of flip-flops
directly behind it that would change. Over all patterns the check then
counts the enables observed at least once, those seen stuck at 0, at 1 and
both, and lists up to ten that no pattern observed, with the state of every
gate of the RTL in each pattern. An enable that no pattern observes is
reported but does not fail the check, because the tester's patterns, not
these, decide its coverage. The check needs every gate that clocks
flip-flops to follow its enable, so that some pattern can observe it.

On a layout at 870 ps (``build/flow/final.v`` with the sum
``1f581d15758137ae``, reference ``3eac274f1586c6d9``) the check passed in
38 s with seed 1. The root gate was shut in patterns 0 and 2, so that those
patterns observed mainly the logic on the free clock.

.. list-table::
   :header-rows: 1

   * - Figure
     - Pattern 0
     - Pattern 1
     - Pattern 2
     - Pattern 3
   * - root gate
     - shut
     - open
     - shut
     - open
   * - flip-flops compared
     - 10,237
     - 10,237
     - 10,237
     - 10,237
   * - flip-flops changed by the capture
     - 203
     - 2,246
     - 284
     - 2,481
   * - unknown or wrong bits
     - 0
     - 0
     - 0
     - 0
   * - gates following their enables
     - 1,690
     - 1,690
     - 1,690
     - 1,690
   * - enables observed open, shut
     - 54, 248
     - 748, 897
     - 80, 235
     - 795, 829
   * - gates not reached by the clock
     - 1,357
     - 0
     - 1,357
     - 0
   * - gates with no flip-flop that would change
     - 31
     - 45
     - 18
     - 66

Over the four patterns 1,687 of the 1,690 enables were observed, 1,003
stuck at 0, 1,092 stuck at 1 and 408 both ways. Three inferred gates were
never observed (``clockgate$_1502``, ``clockgate$_516`` and
``clockgate$_573``), each shut by the root gate in patterns 0 and 2 and
without a flip-flop that would change in patterns 1 and 3. The root enable
was observed both ways. The six branch gates and the six stage gates were
open in every pattern that reached them, so the patterns saw their enables
stuck at 0 only. All 24 spares captured 0, and the 13 macro gates
were left out.

The same check failed as required on a layout of the earlier test control
(sum ``9906e6fa2306e5f7``), in which ``test_mode | scan_en`` drove the test
pins of the root, branch and inferred gates: 1,684 gates held open in every
pattern, only the six stage gates following their enables, and 2,667 to
3,298 wrong bits in each pattern, because its reference follows the enables
that the layout held open.

Few registers take a value across the clocks, and most patterns leave them
masked. On the release 1.0 layout, seed 1 gave no expected bit that depends
on the order of the two capture edges. Seed 3 gave one
(``u_access_sync.u_acknowledge_sync.first``), and a run of the netlist with
both clocks on one edge failed on exactly that flip-flop. The registers
behind the macros are compared against the set read data only, so the
macros' own read at the capture edge is not checked.

Capture timing
--------------

``make capture-timing`` runs ``scripts/capture_timing.tcl`` twice on
``CAPTURE_LAYOUT``, at SS for setup and at FF for hold, each in a session of
its own with the kit's Liberty of that corner and the sign-off parasitics of
``CAPTURE_SPEF_DIR``, under ``constraints/capture.sdc``. The script first
checks that ``test_mode`` reaches nothing but the test pins of clock gates.
It then reports the worst slack of each group below. A group fails on
negative slack, on an unconstrained endpoint, on a selection that matches
no object and on a query that finds no path. The target also fails when a
session prints a timer warning or error, such as a constraint that matches
nothing.

The two groups of one clock are not needed for coverage, since mode func
times them with the same clock network. They are reported to compare with
sign-off, whose worst hold in func at FF is the same path at +9.4 ps.

On the release 1.0 layout (``build/flow/final.def`` and the sign-off
parasitics of that build) the check passed. ``test_mode`` reached the test
pins of all 1,697 clock gates and nothing else. Since the root, branch and
inferred gates take ``scan_en`` as their test enable, it reaches the test
pins of the 13 macro gates alone. On the 870 ps layout above, with the
flow's own extraction standing in for the sign-off parasitics at both
corners, the check passed with least slacks of 4,587 ps (setup) and 4,925 ps
(hold) on the crossings and 3,781 and 10,005 ps on ``scan_en``, whose worst
setup path now ends at the test pin of an inferred gate.

.. list-table::
   :header-rows: 1

   * - Paths
     - Endpoints
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``clk`` to ``ring_clk``
     - 35
     - 4,608.6
     - 15,109.2
   * - ``ring_clk`` to ``clk``
     - 60
     - 14,588.4
     - 4,930.6
   * - ``rst_n``, ``ring_rst_n``
     - 4
     - 5,043.6
     - 9,951.3
   * - ``scan_en``
     - 10,212
     - 4,092.6
     - 10,048.1
   * - ``clk`` to ``clk``
     - 23,632
     - 19,088.3
     - 9.3
   * - ``ring_clk`` to ``ring_clk``
     - 161
     - 19,246.3
     - 11.1

The worst crossing for hold is ``u_ring_node.frame_address[7]`` to
``u_bank_regs.request_address[7]``, and for setup
``u_bank_regs.access_read_data[25]`` to ``u_ring_node.frame_data[25]``. The
``scan_en`` tree takes about 0.9 ns of the 5 ns at SS. The ``ring_clk`` to
``clk`` group includes the ring outputs, which the tester strobes at the
first unload edge.

Bad inputs
----------

``make checks-cases`` runs each check on its bad input, and passes only when
each check fails for the reason given.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input in ``tests/cases``
     - Expected failure
   * - four-state
     - ``four_state_lost_reset.sv``: the east status register keeps X
       through the reset, as without its reset
     - ``rsp_status`` unknown from the fourth edge
   * - macro-enables
     - ``macro_extra_enable.sv``: tile 0 enables its BCH macro with every
       data read
     - a clean read enables four macros
   * - power-ratios
     - ``power_gates_open.sv``: ``test_mode`` high and the stage gates'
       enables held high, so every clock gate is open
     - idle ratio above 15%
   * - scan-shift
     - ``scan_damaged.py``: chain 3 cut at its tenth flip-flop,
       ``scan_out[9]`` without driver, a flip-flop of chain 15 clocked from
       ``clk``, a clock gate in front of chain 5 with its test pin tied low
     - three failing traces and a shift that loses its pattern
   * - shift-power
     - ``shift_power_fast.sv``: the chains shifted with 8 ns clocks
     - ``clk`` toggles at a period of 8 ns, 10 ns expected
   * - shift-power, unknown pins
     - ``shift_power_unread.sv``: the shift without the functional set-up, so
       that the macros are never read
     - pins unknown for more than 1% of the time
   * - shift-power, macro limit
     - the activity of the full-load phase, whose reads enable macros, read
       with the limit of shift
     - a macro enabled above 0% of the window
   * - power-ratios, full-load cap
     - a copy of the phases' activity, with a cap of 1 mW on full load
     - full-load power above 1.00 mW
   * - scan-capture
     - ``capture_damaged.py``: the test pins of 20 inferred clock gates on
       ``test_mode``, the ``D`` pin of ``u_rsp_queue.rsp_status[0]`` left
       open, and three flip-flops spliced into a chain, two of them spares
       as the flow builds them and one with a ``D`` pin that is no tie
     - 20 gates held open in capture, an X unloaded, the third flip-flop
       refused as a spare, and the two spares counted without a failure
   * - scan-capture, stuck enable
     - ``capture_stuck_enable.py``: the enable of one gate tied high, a gate
       that a pattern of ``make scan-capture`` found shut with a flip-flop
       directly behind it that would change (a gate of the RTL first, the
       root gate before the others)
     - wrong bits in that pattern
   * - capture-timing
     - ``capture_skewed.sdc``: the capture constraints with ``clk`` delayed
       by 4.99 ns at its source
     - negative setup slack from ``clk`` to ``ring_clk`` at SS

On the release 1.0 layout both capture cases of that time failed as
required. The damaged netlist gave 59 wrong bits and one X, refused the
third flip-flop and counted the two spares without a failure, and the skewed
constraints gave -381.4 ps of setup from ``clk`` to ``ring_clk`` at SS. On
the 870 ps layout above (``make scan-capture-cases``), the damaged netlist
gave 20 gates held open in each pattern, 5 to 44 wrong bits and one X per
pattern, refused the third flip-flop and counted the two true spares, 26
spares in all, without a failure. The stuck-enable case tied the enable of
``u_root_gate.u_icg``, shut in pattern 0, high, which gave 937 wrong bits in
pattern 0 and 1,459 in pattern 2. The skewed constraints gave -402.8 ps at
SS, with the flow's extraction in place of the sign-off parasitics.

The other checks that ``make signoff`` runs after the sign-off command have
bad inputs of their own.

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
     - Bad input and expected failure
   * - ``views-trial``
     - the hand-off views timed as the slice will time them, in both modes
       at SS, TT and FF (record *Hand-off views and the integrator's trial*)
     - ``views-case``: a model timed at a core clock of 700 ps must show
       negative slack, and a model whose ``rsp_ready`` setup arcs are 20 ps
       short must be found optimistic at that port (the trial compares every
       port with the layout and fails on one that reads more than 5 ps
       better)
   * - ``views``, pin check
     - names, directions, bus widths and supply pins agree across the GDS,
       LEF, Liberty and netlist views and the final DEF
     - ``views-case``: ``tests/cases/views_damaged.py`` drops a response pin
       and the M8 straps of ``VDD`` from the LEF, narrows ``req_addr`` in the
       netlist and turns ``req_ready`` into an input in one model, so that
       five rules fail
   * - threshold swap, leakage pricing
     - every standard cell of the layout has exactly one power report line
       that parses, so that the swap's leakage at TT counts them all
     - ``vt-swap-case``: ``tests/cases/leakage_damaged.tcl`` wraps the cell
       name of one report line onto a line of its own, and the pricing must
       stop with one cell short
   * - ``proof-strobe``
     - the BIST disable-strobe enable of ``tag_lookup`` with one term stuck
       at 1 is equal to the RTL from reset
     - ``proof-strobe-case``: the same enable with a term dropped must be
       found different
   * - ``proof-stage-gates``
     - each stage gate but mbist's held open against the unit as built, from
       reset
     - ``proof-stage-gates-case``: each of those gates with the last term of
       its enable dropped must be found different (exit 1)
   * - ``proof-mbist-gate``
     - with mbist's stage gate held open, no register of mbist changes in a
       cycle in which the gate's enable and ``scan_en`` are low, in every
       state reached from reset (``tests/proofs/mbist_gate.py``: SymbiYosys
       with ABC's property-directed reachability, one assertion for each of
       the 123 registers and register rows that Yosys finds)
     - ``proof-mbist-gate-case``: the enable with its ``~rst_n`` term dropped
       must be found to break the property (exit 1)
   * - ``equiv-final``
     - the RTL equal to the synthesized netlist (with the stages of the bank
       part as hints), and the final netlist equal to that netlist from the
       resets
     - ``equiv-case``: the final netlist against the RTL with the response
       status inverted at the port (``tests/cases/equiv_status.patch``) must
       be found different (exit 1 in the first job)

Latest results
--------------

The project's checks of the clean-checkout ``make signoff`` of commit
``fc4de02`` (release 1.3), started on 2026-12-22 at 07:31 UTC into an empty
build folder, ran after its sign-off run of the 1.15 GHz grade (07:40 to
08:09) and beside the sign-off run of the 1.06 GHz grade, from 08:09 to 08:18
for the checks and to 08:34 for that grade (record *Release 1.3*). Both
grades gave SIGNOFF PASS. ``make own-checks`` runs every check, also after one
has failed, and lists the failed checks at the end. In this run it listed
power-ratios alone. The layout is byte for byte that of the run of
``3ec21c8`` before it (final DEF ``04247c893fb3a6f1``).
``build/flow/final.v`` has the SHA-256 prefix ``57913287b8cdd01a``, the
netlist written from the final DEF ``f381e765bd37bbbb`` and the synthesized
netlist ``3aadbb938110d0a4``. Power is at 870 ps.

.. list-table::
   :header-rows: 1

   * - Check
     - Netlist
     - Figures
     - Result
   * - netlist figures, leakage
     - ``57913287``; the threshold swap's report
     - 10,161 of 10,233 flip-flops behind clock gates (99.30%, at least 99%
       asked), 57,147 standard cells, 3.69% SLVT; leakage at TT 54.15 uW
       (at most 65.7 uW asked), 77.82 uW before the swap
     - pass
   * - four-state
     - RTL and ``f381e765``
     - no unknown output in 11,044 (``basic``) and 20,365 (``core_reset``)
       cycles
     - pass
   * - macro-enables
     - RTL and ``f381e765``
     - three enables for every read alone and in the stream (mean 3.000 over
       512 reads), none unowned
     - pass
   * - power-ratios
     - ``f381e765``, layout parasitics, propagated clocks
     - full load 24.29 mW (at most 24.04), idle 3.81% (at most 5.0%), quarter
       load 33.81% (at most 35%), root open 5.71% (at most 10%)
     - fail: full load 24.29 mW is above 24.04 mW
   * - shift-power
     - ``f381e765``, layout parasitics, propagated clocks
     - 5.99 mW of standard cells and 1.68 mW of macro Liberty power at
       100 MHz after a set-up that read every macro, no macro enabled, pins
       unknown 0.000% of the window
     - pass
   * - power-breakdown
     - ``f381e765``, the power-ratios check's activity
     - rows add up to the check's totals in all four phases
     - pass
   * - scan-shift
     - ``57913287``
     - 16 chains, 10,233 flip-flops, longest 677, none outside a chain
     - pass
   * - scan-capture
     - ``57913287`` against the synthesized netlist ``3aadbb93``
     - four patterns, 16 chains read and 10,233 flip-flops compared in each,
       123 to 2,459 changed by the capture, no unknown or wrong bit; 1,690
       gates follow their enables, none held open, 1,688 enables observed
       (``clockgate$_583`` and ``clockgate$_770`` never), 13 macro gates left
       out
     - pass
   * - capture-timing
     - final DEF and the sign-off parasitics
     - least slack: crossings 4,541 ps (setup) and 4,901 ps (hold), resets
       5,120 and 9,966 ps, ``scan_en`` 3,607 and 9,979 ps; the gate pins
       that ``test_mode`` reaches: 13
     - pass
   * - proof-strobe, proof-stage-gates, proof-mbist-gate
     - RTL of each unit
     - the strobe enable with a term stuck at 1 and the five stage gates
       held open each equivalent from reset; no register of mbist changes
       while its gate is shut
     - pass
   * - equiv-final
     - ``57913287`` against the RTL through ``3aadbb93``
     - both jobs equivalent
     - pass
   * - views, views-trial, views-case
     - views of release 1.3 at 870 ps
     - pin check; trial in both modes at three corners, every port within
       +2.6 ps optimistic and 38.9 ps pessimistic of the layout; damaged
       copies fail
     - pass
   * - checks-cases, vt-swap-case, proof cases
     - damaged copies
     - each check failed on its bad input
     - pass
   * - equiv-case
     - ``57913287`` against the RTL with the response status inverted
     - the damaged RTL found different (exit 1 in the first job), as it must
     - pass
