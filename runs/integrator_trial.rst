Hand-off views and the integrator's trial
=========================================

The views were made from the final layout of the clean-checkout
``make signoff`` that started at 11:09 on 2026-12-20 (layout written at
11:16). Its database, DEF and GDS were copied into a build folder, and the
views, the trial and the damaged case were run on the copies at 11:59 with::

    F=build/views_work/flow
    V="FLOW_DIR=$F VIEWS_DIR=build/views_work/views TRIAL_DIR=build/views_work/trial VIEWS_CASE_DIR=build/views_work/case"
    make -o $F/final.odb -o $F/final.def -o $F/final.gds $V views
    make -o $F/final.odb -o $F/final.def -o $F/final.gds $V views-trial
    make -o $F/final.odb -o $F/final.def -o $F/final.gds $V views-case

``make views`` took 184 s from an empty folder, one router run at a time:
about 30 s for the abstract, netlist and extraction, 17 to 30 s for each of
the six timing models, 10 s for the GDS and 12 s for the pin check. The
trial took 42 s and the damaged case 8 s.

The first views target
----------------------

The clean checkout's own ``make views`` (11:17) finished, but its views were
not fit to hand off:

* Its timing models were written without wires. The extraction reaches the
  timer only through a SPEF that is read back, and the script never read
  one. At 46 fF of load, the slow model gave 434 ps from ``clk`` to
  ``req_ready``, against 655 ps with the parasitics.
* The constraints' driving cells stayed in the models, because a drive
  value does not replace a driving cell. On the final layout at SS they
  move the mean clock arrival by 10.3 ps at ``clk`` and 24.7 ps at
  ``ring_clk``.
* There was no model of shift mode, and the SDC still sourced the sign-off
  command's SDC file.
* The abstract carried the supply straps of M9 alone, and nothing compared
  the pins of the views.
* The GDS was a copy of the layout's, in which the SRAM cells are empty,
  because the kit has no SRAM layout.

The models are now written from the SPEF of the same extraction, with the
drivers held back while the constraints are read. The drivers are put on
again afterwards to measure the clock arrivals for the stand-alone SDC. The
view's GDS gives each SRAM cell the kit's abstract: its pins, their labels
and its outline, read from its LEF with the layer map of the GDS merge. The
obstructions are left out, since drawn as metal they would join the pins.

.. list-table::
   :header-rows: 1

   * - View
     - First target (11:17)
     - This run (11:59)
   * - timing models
     - 3, functional mode
     - 6, both modes at SS, TT and FF
   * - ``clk`` to ``req_ready``, SS, 46 fF, late
     - 434 ps
     - 655 ps
   * - insertion at ``clk``, SS, least and latest
     - 96 and 181 ps
     - 183 and 271 ps
   * - SDC
     - sources the sign-off command's file
     - stands alone
   * - supply pins
     - M9
     - M8 and M9
   * - SRAM cells in the GDS
     - empty
     - pins, labels and outline of the kit's abstract
   * - obstructions
     - every shape of every layer (2.4 MB)
     - each layer in use, over the whole die (0.1 MB)
   * - pin check
     - none
     - six checks, and a damaged set that must fail

The clock insertion of each model is in its ``min_clock_tree_path`` and
``max_clock_tree_path`` groups at ``clk`` and ``ring_clk``. Beside each
model, ``llc_bank_MODE_CORNER.arrival`` gives the mean clock arrival at the
registers and the early and late arrival of the register nearest the mean.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean
     - ``clk`` early, late
     - ``ring_clk`` mean
     - ``ring_clk`` early, late
   * - SS
     - 237.4 ps
     - 215.2, 259.5 ps
     - 101.2 ps
     - 93.5, 108.8 ps
   * - TT
     - 179.7 ps
     - 164.8, 194.5 ps
     - 75.2 ps
     - 70.1, 80.4 ps
   * - FF
     - 149.2 ps
     - 137.2, 161.3 ps
     - 61.5 ps
     - 57.5, 65.6 ps

The sign-off run of the same layout (SIGNOFF PASS, report written at
12:04) measured mean arrivals of 236.4, 179.4 and 149.3 ps at ``clk`` and
102.2, 76.0 and 62.1 ps at ``ring_clk``, within 1 ps of these.

The stand-alone SDC
-------------------

The constraints budget each port from the clock arrival at the register
nearest the mean arrival, found when the SDC is read. The timer takes that
register's late arrival to launch inputs and to check output hold, and its
early arrival for input hold and output setup. A first stand-alone SDC
added the mean arrival alone. With it, a trial on the clock-tree database of
the same run (wires estimated) read about 20 ps more slack than the layout
at the core inputs, at setup and hold alike. Each
mode's SDC now holds the early and late arrival of each clock at the three
corners (the table above), and a variable ``bank_corner`` chooses the
corner. Timed on the routed netlist and its parasitics, it gives the
layout's own slack within 0.1 ps at every input. At the outputs it gives
3 to 19 ps less, because the layout's timing credits the clock path that
the launching register shares with the reference register (8.8 ps at
``req_ready``, SS), which a figure cannot carry.

The trial
---------

The trial reads the abstract, the technology LEF and one model into a
fresh router run, builds a wrapper that puts every pin of the abstract on a
port, places the bank at the origin of a die of its own size
(203.526 x 236.52 um) and times it with the view's SDC. It does the same for
the routed netlist with its parasitics. Both go through both modes at the
three corners, and each port group is compared with the layout's own timing
from the model runs. Sign-off lists a port path only where it is among the
five worst of its clock, so the other groups are compared with the router's
timing of the layout.

Worst slack in ps, mode func unless named:

.. list-table::
   :header-rows: 1

   * - Ports and check
     - Corner
     - Sign-off
     - Layout
     - Netlist and view SDC
     - Model
   * - request inputs, setup (``req_valid``)
     - SS
     - 30.1
     - 26.7
     - 26.8
     - 23.5
   * - request inputs, setup
     - TT
     - 175.4
     - 173.5
     - 173.5
     - 170.4
   * - request inputs, setup
     - FF
     - 253.3
     - 252.0
     - 252.0
     - 248.8
   * - ``rsp_ready``, setup
     - FF
     - 247.7
     - 245.5
     - 245.5
     - 245.2
   * - ring inputs, setup
     - SS
     - 5276.2
     - 5258.0
     - 5258.0
     - 5258.8
   * - ring inputs, hold
     - SS
     - 39.2
     - 41.7
     - 41.6
     - 40.6
   * - ``scan_in[15]``, hold
     - FF
     - 15.6
     - 16.1
     - 16.1
     - 14.6
   * - ``req_ready``, setup
     - SS
     - not listed
     - 141.0
     - 132.2
     - 131.8
   * - response outputs, setup
     - SS
     - not listed
     - 103.3
     - 94.5
     - 93.9
   * - response outputs, hold
     - FF
     - not listed
     - 44.5
     - 38.9
     - 39.0
   * - ring outputs, hold
     - FF
     - not listed
     - 64.9
     - 61.7
     - 62.9
   * - resets, bound of 943 ps
     - SS
     - not listed
     - 799.6
     - 799.6
     - 919.5
   * - scan outputs, setup, shift
     - SS
     - 5486.1
     - 5447.3
     - 5438.5
     - 5437.3

The full table, 108 rows, is ``ports.tsv`` in the trial folder. At the
inputs the functional models read between 3.2 ps less and 1.2 ps more slack
than the layout. The shift models read 21 ps less at the request inputs,
from their setup of ``req_valid`` (below). At the outputs every model reads
within 1.7 ps of the netlist timed with the same SDC, so the outputs lose
only the shared-clock credit described above.

The model's checks already hold the bank's 5% derates, but its delay arcs
do not. A model written without the derates, on the clock-tree database
with estimated wires, had other checks but the same clock to output arcs.
The trial therefore keeps the view SDC's derates, and the integrator must
do the same.

The pin check of the views::

    PASS names: 664 signal pins in the layout, abstract, netlist, GDS and 6 models
    PASS directions: every pin has the layout's direction in every view
    PASS buses: 10 buses with the layout's ranges in every view
    PASS abstract: 203.526 x 236.52 um, pins on the layout's layers and edges: 154 M4 east, 188 M4 west, 2 M5 north, 42 M5 south, 106 M6 east, 144 M6 west, 28 M7 south
    PASS supplies: VDD and VSS pins on M8 and M9 under all 100 feed points of the bumps
    PASS GDS: top cell llc_bank, 666 labels, each on its pin, and no empty cell

and on the damaged set of ``tests/cases/views_damaged.py``, with one
response bit and the M8 straps of VDD taken off the abstract, the request
address one bit short in the netlist and ``req_ready`` an input in one
model::

    FAIL names: abstract lacks rsp_data[255]; netlist lacks req_addr[39]
    FAIL directions: req_ready is input in llc_bank_func_fast.lib and output in the layout
    FAIL buses: req_addr is (0, 38) in the netlist and (0, 39) in the layout; rsp_data is (0, 254, 255) in the abstract
    FAIL abstract: rsp_data[255] is [] in the abstract and M4 (203.442, 136.752, 203.526, 136.776) in the layout
    FAIL supplies: VDD has shapes on ['M9'] only

The trial fails where any port group has negative slack. The damaged set
also carries the functional SDC with the core clock cut from 943 to 700 ps,
and the trial on it stopped with::

    negative slack from the model of func at slow: request_inputs setup -219.5 ps, request_ready setup -111.2 ps, response_ready setup -179.8 ps, response_outputs setup -149.1 ps

What failed or went unchecked
-----------------------------

* Resets: the model reads the bound on ``rst_n`` and ``ring_rst_n``
  73 to 120 ps looser than the layout (SS 919.5 against 799.6 ps). The
  bound ignores clock latency, while the model's checks count from the
  bank's clock pin and take off the arrival at the reset synchronizers. The
  integrator must judge these two inputs from the netlist, or allow the
  layout's own 143 ps at SS inside the bank.
* The shift models differ from the functional ones only in the setup of
  ``req_valid`` (190 against 167 ps at SS) and by under 0.1 ps in pulse
  width and period. ``scan_en`` and ``test_mode`` have no arcs in either,
  since both modes hold them constant, as sign-off does.
* The SPEF is the router's extraction, which the models also rest on. It
  holds 7.2% more capacitance than sign-off's (159.7 against 149.0 pF over
  the 58,088 nets that both have). At the listed ports the router's timing
  of the layout read 1.3 to 3.4 ps less setup slack and up to 2.5 ps more
  hold slack than sign-off, 18 ps less at the ring input setup and 39 ps
  less at the shift scan output. Sign-off's SS, TT and FF parasitics are
  one file, so the views' three corner names link to one extraction.
* The SPEF's port names are not compared by the pin check.
* The views were made in the working tree on a copy of the clean run's
  layout. ``make signoff`` from a clean checkout has not yet run this views
  target.
* Every model path that meets an SRAM rests on the kit's typical-only SRAM
  view and is an estimate. No port has a path to or from an SRAM, and each
  model's header says so. The GDS holds the SRAMs as abstracts, since the
  kit has no SRAM layout, so DRC and LVS of the slice see only their pins.
* The trial places the bank but connects no wire or supply to it.
