RTL freeze
==========

The RTL is frozen at commit ``4469ed9``. After it, an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

The last changes before the freeze, each with the report or test that asked
for it:

======================================== =========================================================
Change                                   Asked for by
======================================== =========================================================
The top's assertions wait for a reset    walker sign-off run, gatesim: ``twe_loader.sv:165``
                                         fired from random starts (`walker_route_1`_)
The bank-7 select bit of each thread     walker rtl check: bank 7's address inputs differed from
context is removed                       the RTL, because synthesis removed the always-set bit
                                         (`walker_route_2`_)
The walker's assertions wait for a reset top sign-off run, gatesim: ``twe_walker_threads.sv:395``
                                         fired from random starts in all 24 runs (`top_route_1`_)
======================================== =========================================================

The walker's whole run passes on the frozen RTL. The top's whole run was made
on the RTL before the last change. The gatesim check alone, run again on the
same top netlists with the frozen RTL, passed 24 of 24::

    PASS  gatesim      24 of 24 items passed, 163 s

.. _walker_route_1: walker_route_1.rst
.. _walker_route_2: walker_route_2.rst
.. _top_route_1: top_route_1.rst
