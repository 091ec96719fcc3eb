Walker scan chains
==================

The walker's 6,842 scan flops form four chains from ``scan_in[3:0]`` to
``scan_out[3:0]``. They are stitched on the legal placement by
``flow/common/scan_stitch.tcl`` in the stage ``make walker-scan``, which
replaces the loops from each flop's QN to its own SI that the scan swap left
after the floorplan. This record covers the stitch of the walker whose RTL
moved the partial-sum update, the node bank addresses and the child offsets
(synthesis of 06:35, `walker_route_1`_).

Order
-----

The flops are grouped by the clock source of their clock pin, traced back
through buffers, inverters and clock gates, so the walker has one group
(``clk``). The group is sorted into four horizontal bands of equal count, one
band a chain, from the south. Each band is cut into an even number of strips
of about sqrt(3 / density) in height, which balances the step along a strip
against the step across it, and the strips are walked as a serpentine. A
chain therefore starts and ends at the west edge, beside the scan pins. Where
a chain passes from one clock group to the next, a ``DLLx1`` lockup latch
clocked by the first group's clock is put between them. A chain that would
end on a synchronizer's first stage (``*sync_stage1*``) has that flop moved
back from its end.

::

    [INFO FLW-0938] scan stitch: chain 0 scan_in[0] to scan_out[0], 1710 flops, 0 lockup latches, 3467 um, output not inverted
    [INFO FLW-0938] scan stitch: chain 1 scan_in[1] to scan_out[1], 1711 flops, 0 lockup latches, 2384 um, output inverted
    [INFO FLW-0938] scan stitch: chain 2 scan_in[2] to scan_out[2], 1710 flops, 0 lockup latches, 2517 um, output not inverted
    [INFO FLW-0938] scan stitch: chain 3 scan_in[3] to scan_out[3], 1711 flops, 0 lockup latches, 4046 um, output inverted

The lengths in um are Manhattan distances between the flops' centres, 1.8 um
a flop on average. The tie cells that drove ``scan_out`` are removed, and
each scan port gets a ``BUFx4_ASAP7_75t_R`` beside its pin.

Polarity
--------

``SDFHx1`` has only QN, and each SI takes the QN of the flop before it, so the
stored value inverts at every flop. A bit taken from ``scan_in`` at one shift
edge reaches ``scan_out`` n - 1 edges later, where n is the chain length, and
is inverted when n is odd. Chains 1 and 3 (1,711 flops) invert, and chains 0
and 2 (1,710 flops) do not. The chain order, the lengths and the polarity are
written to ``scan_chains.tsv`` beside the databases, with one row for each
flop or latch (chain, position from ``scan_in``, instance, cell, clock).

Checks
------

``make check-floorplan`` traces every chain from its scan input through
buffers, flops and latches, and passed on this placement::

    pass  scan chain 1: 1711 flops from scan_in[1] to scan_out[1]
    pass  scan flops on the chains: 6842 of 6842
    pass  scan chain lengths 1710 1711 1710 1711 (balanced within one flop)

A copy with one flop looped back onto itself was refused::

    FAIL  scan chain 0: 1381 flops from scan_in[0] to a break after 1381 flops
    FAIL  scan flops on the chains: 6355 of 6632

That copy came from the earlier netlist of `walker_place_2`_. The same script
was run on a copy of the top's placed database with chains 16 to 19. It put
one lockup latch where chain 19 passes from ``clk`` to ``cfg_clk`` flops,
clocked by ``clk``, and ended no chain on a synchronizer.

Not checked
-----------

No shift simulation has been run through the chains. Hold on the shift paths
is repaired by the flow, with ``scan_en`` left free in its constraints.

.. _walker_route_1: walker_route_1.rst
.. _walker_place_2: walker_place_2.rst
