Walker synthesis at 16 threads
==============================

This run is the first synthesis of ``twe_walker``, from the RTL as it stood
with ``THREADS`` at 16. It was made with ``make walker-synth`` (Yosys through
the OpenROAD flow scripts, slang front end, hierarchical synthesis, RVT cells
only, ``DFFHQx4`` kept out, slow corner). The same RTL was then synthesized a
second time with the kit's adder map left out (flow variant ``noadder``), and
both netlists were timed at the slow corner with no wires.

Result
------

======================================= ================ ================
Figure                                  Stock adder map  Adders by ABC
======================================= ================ ================
Cells, macros included                  29,503           29,961
Standard cells                          29,493           29,951
Logic cells (no buffers or inverters)   23,369           n/a
Flip-flops (``DFFHQNx1``)               6,841            6,841
Clock gates (``ICGx1``)                 128              128
Standard-cell area                      4,139.6 um2      4,158.6 um2
Setup WNS at SS, no wires               -1,045.3 ps      -161.5 ps
Setup TNS at SS, no wires               -196,760 ps      -14,714 ps
======================================= ================ ================

The summary lines of ``synth_stat.txt`` for the first run::

    29503  1.1E+04 cells
     6841 1.99E+03   DFFHQNx1_ASAP7_75t_R
       10  6879.71   fakeram_256x64
   Chip area for top module '\twe_walker': 11024.104160

Cause and fix
-------------

With the stock map, the child offsets of the feature-read stage
(``u_step/s3_bitmap`` to ``u_step/s4_child_offset``) were built as chains of
``FAx1`` and ``HAxp5`` cells, 27 cells deep, each sum output taking 90 to
214 ps at SS. Leaving the adders to ABC maps the same logic into ordinary
gates, for 1.5% more cells and 0.5% more area, and the worst path moves to
the partial-sum update in ``u_slots``. The flow therefore sets an empty
``ADDER_MAP_FILE``.

The count is 9% above the estimate of 27,000 cells for a walker, and most of
the flip-flops are pipeline registers, refill buffers, the root table and the
per-slot sums. The choice of ``THREADS`` that followed is recorded in
`walker_threads`_.

Not checked here: timing with wires, which needs the floorplan.

.. _walker_threads: walker_threads.rst
