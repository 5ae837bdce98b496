=====================
Sealane-FLB documents
=====================

Sealane-FLB is the flow-pinned, least-loaded tool balancer for one 400 Gb/s
egress pipe, in ASAP7 at 892.86 MHz. Its documents are the following:

1. `Architecture plan <plan.rst>`_: the specification, with floorplan,
   clocking and budgets
2. `Interface specification <interface.rst>`_: ports, formats, registers,
   resets and hash formulas
3. `Floorplan <floorplan.rst>`_: derivation of the outline, strips and channels
4. `Table-protocol model <table_model.rst>`_: the flow-table models and their
   findings
5. `Testbench <testbench.rst>`_: the top-level testbench and its runs
6. `Integration notes <integration.rst>`_: clocks, port budgets, programming
   and hand-off views
7. `Design review <design_review.rst>`_: findings, fixes and their coverage
