Runs
====

Each run that decided something has a record in this folder. Figures are from
the tool reports of that run. Timing rests on the typical-only SRAM views with
a 10% derate, so every slack here is an estimate. Clocks are ideal until the
clock tree is built, and the overflow of a placed run comes from a trial
global route.

============================== ============== ======== ======== ======== ======== ===== ===========
Run                            Stage reached  WNS (ps) TNS (ps) Hold     Overflow DRC   Cell area
                                                                (ps)                    (um2)
============================== ============== ======== ======== ======== ======== ===== ===========
`walker_synth_1`_              synthesis      n/a      n/a      n/a      n/a      n/a   4,139.6
`walker_place_1`_              placement      0.8      0.0      1.1      n/a      n/a   4,792.5
`walker_place_2`_              placement      1.3      0.0      1.1      0        n/a   4,616.9
`walker_route_1`_              GDS, sign-off  20.2     0.0      2.3      0        0     5,342.3
`top_place_3`_, run 9          placement      52.9     0.0      1.4      n/a      n/a   3,168.9
`top_cts_1`_                   clock tree     -350.9   -20,446  -316.7   n/a      n/a   3,322.5
`top_cts_2`_                   clock tree     -61.0    -2,667   12.2     n/a      n/a   3,611.2
`walker_route_2`_              GDS, sign-off  9.0      0.0      6.4      0        0     5,441.2
`top_route_1`_                 GDS, sign-off  25.3     0.0      -350.8   0        0     3,547.9
`walker_route_3`_              GDS, sign-off  3.4      0.0      6.4      0        0     5,387.5
`top_route_2`_                 GDS, sign-off  20.5     0.0      -3.0     0        0     3,622.3
`top_cts_3`_                   clock tree     -109.6   -291.7   n/a      n/a      n/a   3,286.1
`top_route_3`_                 GDS, sign-off  -37.9    n/a      -20.2    0        n/a   n/a
`top_route_4`_                 GDS, sign-off  18.7     0.0      3.8      0        0     3,674.0
`closure_1`_, walker           GDS, sign-off  3.4      0.0      6.4      0        0     5,387.5
`closure_1`_, top              GDS, sign-off  18.7     0.0      3.8      0        0     3,674.0
`top_cts_4`_                   global route   -55.7    -91.7    14.6     0        n/a   3,754.4
`top_ir_1`_                    GDS, sign-off  15.8     0.0      3.9      0        0     3,674.0
`closure_2`_, first pass, top  GDS, sign-off  0.3      0.0      3.9      0        0     3,674.4
`closure_2`_, walker           GDS, sign-off  3.4      0.0      6.4      0        0     5,387.5
`closure_2`_, top              GDS, sign-off  31.2     0.0      4.0      0        0     3,675.8
`top_cts_5`_, trial            global route   22.4     0.0      14.8     0        n/a   3,389.6
`top_cts_5`_, full build       GDS, sign-off  25.5     0.0      -5.2     0        0     3,403.6
`walker_cts_2`_, shared leaves global route   1.2      0.0      11.8     0        n/a   5,507.2
`walker_cts_2`_, twin leaves   global route   0.3      0.0      11.7     0        n/a   5,377.5
`closure_3`_, walker           GDS, sign-off  20.1     0.0      11.1     0        0     5,257.6
`closure_3`_, top, before ECOs route, flow    -27.7    -27.7    n/a      n/a      n/a   n/a
`closure_3`_, top              GDS, sign-off  36.5     0.0      3.8      0        0     3,674.1
============================== ============== ======== ======== ======== ======== ===== ===========

The routed figures are sign-off's, in the worst mode and corner; those of
`top_route_4`_ come from its run after the timing ECO. The top's
hold misses are in shift mode. Its functional hold was +0.6 ps in the first
build and +0.9 ps in the second.
The first and third clock steps of the top stopped in hold repair, and their
figures are those of the flow's report before the repair (for the third, after
placement). In the second, every failing
endpoint is a scan enable pin, which sign-off holds at 0 in functional mode.

`closure_1`_ is the run of ``make signoff`` from a fresh clone, which rebuilt
both levels and passed every step, and repeated `walker_route_3`_ and
`top_route_4`_ exactly. `top_ir_1`_ records the virus drop hot spots, the grid
trials and the top's supply ECO on that build; its after maps were since
drawn again from `closure_2`_.
`top_cts_4`_ records where the top's hold buffers sit and the trial of scan
chains ordered by clock leaf, stopped at global route.
`top_cts_5`_ finds why scan links between leaves take hold buffers (the
derate on the unshared clock branches) and why the tree needs 880 delay
buffers, judges branch delays and an order of the links by the tree at
global route, and records the full build of both, which missed hold by
5.2 ps and block skew by 10.6 ps and was taken back. Its trial row is the
pair of changes at global route (the flow's estimate); its full build row is
sign-off's.
`top_ir_2`_ traces the first supply ECO's setup loss, finds its M8 straps
too close to the grid's, and compares grid trials judged by sign-off's power
and ir checks alone. `closure_2`_ is the run of ``make signoff`` from a fresh
clone with the supply ECO ahead of the timing ECO: its first pass left
``scan_out[4]`` at +0.3 ps and flat hold at -0.5 ps, and its second, after
the timing ECO was changed, passed every step with no hot spot left. Its
drop maps are ``ir_twe_walker_VDD_after.png`` to ``ir_twe_top_VSS_after.png``,
against those of `closure_1`_ (``_before``) on the same scale.
`closure_3`_ is the run of ``make signoff`` after each walker SRAM clock pin
got a leaf buffer of its own and the clock and floorplan checks came to
judge every clock sink and the top: both levels signed off, insertion delay
558.7 ps at an SRAM clock pin, and the floorplan check passed on the final
top and on the walker's chains. Its drop maps are
``ir_twe_walker_VDD_closure_3.png`` to ``ir_twe_top_VSS_closure_3.png``, and
``twe_top_routed.png`` is its final top.
`release_1_0`_ records the release bars at both levels on that build, the
hand-off views and their manifest.

`walker_outline`_ derives the walker's outline, macro rows, pins, grid and
port budgets. `walker_threads`_ records the choice of ``THREADS``.
`rtl_freeze`_ records the freeze of the RTL and the changes before it.
`top_hold_eco_2`_ records the second trial of the ECO, whose detailed route
took up the whole top. `top_hold_eco_1`_ records the first trial of the top's hold ECO and the
comparison of the flow's hold estimate with sign-off, and `make_stamps`_ the
change of the walker's stage stamps.
`walker_cts_1`_ and `walker_scan_1`_ record the walker's clock tree trials and
scan chains, `top_floorplan`_ the top's outline, and `bench_mutants`_ the
bench's coverage and mutants. ``signoff.csv`` holds the figures of the last
recorded sign-off run.

``twe_walker_routed.png`` and ``twe_top_routed.png`` show the routed levels,
and ``top_crossings_route_2.png`` to ``top_crossings_route_4.png`` the nets
that cross to the east walkers in each build.
``ir_twe_walker_VDD_first.png`` and ``ir_twe_walker_VSS_first.png`` are the
walker's drop maps from the virus run before its hot spot was cleared,
``ir_twe_walker_VDD.png`` and ``ir_twe_walker_VSS.png`` those after, and
``ir_twe_top_VDD_first.png`` and ``ir_twe_top_VSS_first.png`` the top's first
maps, and ``ir_twe_top_VDD.png`` and ``ir_twe_top_VSS.png`` those of the
second build. The walker's maps and picture are those of `walker_route_3`_.

.. _walker_synth_1: walker_synth_1.rst
.. _top_route_4: top_route_4.rst
.. _top_hold_eco_2: top_hold_eco_2.rst
.. _walker_place_1: walker_place_1.rst
.. _walker_place_2: walker_place_2.rst
.. _walker_outline: walker_outline.rst
.. _walker_threads: walker_threads.rst
.. _walker_route_1: walker_route_1.rst
.. _walker_cts_1: walker_cts_1.rst
.. _walker_scan_1: walker_scan_1.rst
.. _top_place_3: top_place_3.rst
.. _top_cts_1: top_cts_1.rst
.. _top_cts_2: top_cts_2.rst
.. _top_cts_3: top_cts_3.rst
.. _top_route_3: top_route_3.rst
.. _top_hold_eco_1: top_hold_eco_1.rst
.. _make_stamps: make_stamps.rst
.. _walker_route_2: walker_route_2.rst
.. _top_route_1: top_route_1.rst
.. _walker_route_3: walker_route_3.rst
.. _top_route_2: top_route_2.rst
.. _rtl_freeze: rtl_freeze.rst
.. _top_floorplan: top_floorplan.rst
.. _bench_mutants: bench_mutants.rst
.. _closure_1: closure_1.rst
.. _top_cts_4: top_cts_4.rst
.. _top_cts_5: top_cts_5.rst
.. _top_ir_1: top_ir_1.rst
.. _top_ir_2: top_ir_2.rst
.. _closure_2: closure_2.rst
.. _release_1_0: release_1_0.rst
.. _walker_cts_2: walker_cts_2.rst
.. _closure_3: closure_3.rst
