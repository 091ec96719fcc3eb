Walrus-TWE
==========

Walrus-TWE, the tree-walk engine of a search-ranking accelerator, scores
documents against a boosted ranking forest in four walker partitions at
1.0 GHz in ASAP7.

The documents of the design are:

* `Walrus-TWE specification <specification.rst>`_, the design, its floorplan,
  clocking, power and budgets
* `Walrus-TWE interface <interface.rst>`_, the ports, packets and registers
* `Walrus-TWE design review <design_review.rst>`_, the faults found in the plan
  and the tests that cover them
* `Walrus-TWE integration guide <integration.rst>`_, the outline, pins,
  supply, clock, bring-up, scan and hand-off views for the chip
