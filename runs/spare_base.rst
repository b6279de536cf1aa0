Base with spare cells
=====================

The base of release 1.1 is the RTL of release 1.0 with the spare pool of *Floorplan and power grid*,
section Spare cells, placed by the stage ``flow/spares.tcl``. It took three layouts to reach a base that
the sign-off passes. All runs are at eight threads on 2026-12-20, times in UTC.

Spare flops behind a shut gate
------------------------------

The first pool put each cluster's two spare flops behind a spare clock gate whose enable was tied low and
whose test pin was the block's test enable. The layout stages accepted it only after the flow's own
check of unconstrained ends was told to skip those flops, and the early sign-off of the placed base
(``signoff run signoff/llc_bank_base.toml --early``, 16:21 to 16:29) then failed::

    FAIL  constrained  17 of 19 items passed, 478 s
        fail endpoints/func: 12 endpoints are unconstrained: g_tile[0].u_data_tile.read_data[182]$_DFFE_PP_/SI, ...
        fail endpoints/shift: 12 endpoints are unconstrained: ...

In mode func the shut gate leaves the spare flops with no clock, and in mode shift the timer passes no
edge through a gate whose test pin is held at 1, so in both modes the scan input of the flop that follows
each spare flop on its chain has no launching clock. The spare flops are now clocked straight by their
unit's clock, with no gate, and the flow's check is as before.

Hold of the scan inputs
-----------------------

The second base (layout 16:35 to 16:44) passed every check of the whole sign-off (16:45 to 17:43) but
two::

    FAIL  slack        34 of 36 items passed, 780 s
        fail hold/func/FF: -0.001247 ns (at least 0), scan_in[2] to u_tag_lookup.dirty_bits[44][3]$_SDFFE_PP0P_/SI
    ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for llc_bank_base

The flow had timed the same path at +16.2 ps. A port budget counts from the register nearest the mean
clock arrival. The flow's sessions load SS and FF together, and the register that the SDC helper picks
for both corners at once arrived at 164.4 ps at FF, where sign-off, with FF alone, took one at 149.4 ps.
Sign-off's extraction and cell views put the fast corner's arrivals about 10 ps earlier again. Two changes
followed:

* ``constraints/bank.sdc`` takes the reference register of each setup budget from the slow corner's
  mean and that of each hold budget from the fast corner's. With one corner loaded, as in sign-off and in
  the views, this is the register that the helper picks, so sign-off reads the same constraints as
  before. The flow then timed the path at +9.7 ps.
* ``flow/setup.tcl`` gives the first flop of each chain a hold uncertainty of 23 ps in the flow alone
  (8 ps of the constraints and 15 ps more), because a scan input reaches it through one port buffer.
  The same margin on every register behind a data input was tried first and failed: hold buffers on the
  request inputs took setup at global routing to -55.7 ps.

The whole sign-off of the first base also needs the base's own row in ``runs/signoff.csv``, which the
next run writes with ``--record``.
