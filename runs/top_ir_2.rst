The top's supply ECO, second round
===================================

This record follows `top_ir_1`_. It asked three things of the top's supply
ECO: why it cost 2.9 ps of setup, how to clear the two VDD hot spots that it
left at walkers 1 and 0, and whether its straps keep the kit's rules. Power
and drop rest on the typical-only SRAM views and the macro power of the
specification, and timing on the typical-only SRAM views with a 10% derate,
so every figure here is an estimate. The hot spot definition is that of the
Walrus-TWE specification, section "Power grid and IR drop" (5.67 mV at the
top), unchanged.

Where the 2.9 ps went
---------------------

The worst setup path at SS in func, before and after the first supply ECO,
was read stage by stage with OpenSTA on sign-off's own databases and
parasitics (the top of `closure_1`_ and that of `top_ir_1`_):

.. list-table::
   :header-rows: 1

   * - Figure
     - closure_1
     - top_ir_1
   * - Data arrival at ``scan_out[4]``
     - 1,159.24 ps
     - 1,159.68 ps
   * - Mean clock arrival of the top's registers (``at_mean_arrival``)
     - 474.48 ps
     - 475.06 ps
   * - Reference register
     - ``u_score/g_queue[3].u_queue/g_entry[5].slot_q[2]``
     - ``u_score/tag_busy[15]``
   * - Its capture edge
     - 507.93 ps
     - 505.49 ps
   * - Slack
     - +18.69 ps
     - +15.81 ps

The path's own arrival grew by 0.44 ps; measured from the mean clock arrival,
which grew by 0.58 ps, it even gained 0.14 ps. The output budgets are set
against the register whose clock arrival lies nearest the mean, and the
0.58 ps moved that choice to a register whose capture edge comes 2.4 ps
earlier. `top_ir_1`_ put the loss down to coupling on the path; that was
wrong for all but 0.44 ps.

Setup repair after the supply ECO
---------------------------------

A trial ran the timing ECO (``flow/twe_top/eco_hold.tcl``) a second time on
the top of `top_ir_1`_, reading that top's sign-off tables and extraction,
with every endpoint below 20 ps counted as a setup miss (``ECO_SETUP_TARGET``)
and a repair margin of 25 ps. The SRAM clock search was left out of the trial
copy, since on an already mended top it stops (design review case 34).
Repair swapped three cells to a faster flavour, sized one up and added two
slew buffers, and the incremental route took the rest::

    [INFO FLW-0952] timing ECO: 1 endpoints below 20.0 ps of setup in the sign-off tables
    [INFO RSZ-0051] Resized 4 instances: 1 up, 0 up match, 0 down, 3 VT
    [INFO FLW-0953] timing ECO: repair added or resized 6 cells
    PASS  slack        36 of 36 items passed, 112 s
    figures: period_ns=1 setup_slack_ns=0.019874 hold_slack_ns=0.003861

So the flow now runs the supply ECO first and the timing ECO after it, with
``ECO_SETUP_TARGET=20.0`` and ``ECO_SETUP_MARGIN=25.0``
(``flow/twe_top/top.mk``). The timing ECO then sees the supply metal in
sign-off's extraction.

Spacing of the straps
---------------------

Sign-off's drc check of `top_ir_1`_ passed, but its marker file held 52
markers of M8.S.8 (1 um between shapes with an edge over 1 um), a rule that
sign-off lists among those stock blocks break and does not judge. The grid's
M8 straps stand at 1.74 um (VSS) and 6.74 um (VDD) in each 10 um, not at 2
and 7 um as the supply ECO's script assumed, so its new straps stood 0.64 um
from them. `closure_1`_ had no such marker. ``make strap-spacing``
(``scripts/strap_spacing.tcl``) now measures every facing pair of supply
shapes on M8 and M9 of the top against 1 um::

    strap_spacing: FAIL M8 VSS at (1.468, 9.500) and VSS at (1.468, 11.740) stand 0.640 um apart
    strap_spacing: M8 105 supply shapes, 5460 facing pairs, closest 0.640 um against 1.000 um
    strap_spacing: FAIL 52 pairs

on the top of `top_ir_1`_, and refuses a strap put 0.5 um from another
(``make strap-spacing-negative``).

Grid trials
-----------

Each trial ran the supply ECO script with a candidate strap plan on the top
of `closure_1`_ after its timing ECO (the same database as `top_ir_1`_'s
start) and then sign-off's power and ir checks on it
(``signoff run signoff/twe_top.toml --only power,ir``). ``make ir-hotspots``'s
script read the tables. The walker's hot node is the point that the voltage
table gives for walker 1's supply, at (332.64, 201.53) um; walker 1's current
enters the top's mesh at 16 nodes of its M7 pins along that row.

.. list-table::
   :header-rows: 1

   * - Plan of the new straps
     - Worst VDD (mV)
     - Worst VSS (mV)
     - Hot spots
     - 1 um spacing
   * - `top_ir_1`_: M8 1.6 um at 4.5 and 9.5 um, M9 2 um 10 um either side of each column
     - 6.44
     - 4.41
     - 2
     - M8 at 0.64 um
   * - Same, M8 2.0 um
     - 6.36
     - 4.45
     - 2
     - M8 at 0.44 um
   * - M9 2 um in every gap, whole die height
     - VDD in pieces
     - 
     - 
     - M9 at 0.5 um
   * - M9 2 um in every gap over the walkers
     - 5.28
     - 4.49
     - 0
     - M9 at 0.5 um
   * - M8 1.36 um mid-gap, M9 0.96 um in every gap over the walkers
     - 5.85
     - 4.63
     - 1
     - kept
   * - M8 1.36 um; each 13 um gap four 1.96 um straps (outer two whole height, inner two over the walkers); 0.96 um in the groups' gaps over the walkers
     - 5.75
     - 4.59
     - 1
     - kept
   * - Same, the inner two straps of each 13 um gap VDD's
     - 5.36
     - 4.61
     - 0
     - kept

M9 carries the walkers' current from the bump rows, so its width over the
walkers decides the drop; M8 width moved it by 0.1 mV. Once every strap
keeps 1 um, M9 over the walkers is nearly full, and the last 0.2 mV came
from giving the inner straps of each gap to VDD, which drops about twice as
far as VSS at the walkers. The last plan is the one in the flow
(``flow/twe_top/ir_grid.tcl``). New M9 over the channels is kept to the two
outer straps of each gap, as in `top_ir_1`_, since the top's signal wires
run on M7 there; over the walkers the top has no M7 wire (the routed top of
`top_ir_1`_ has 1.2 mm of M6 and none of M7 inside the walkers' outlines).

.. _closure_1: closure_1.rst
.. _top_ir_1: top_ir_1.rst
