Partition floorplan stopped on latches in the grant
===================================================

The first floorplan of ``tpa_bank`` stopped in its constraint check.

.. code-block:: text

   Warning: There are 4 unclocked register/latch pins.
     u_grant/_137_/CLK
   Warning: There are 4 unconstrained endpoints.
     u_grant/_137_/D
   [ERROR FLW-0002] check_setup found unconstrained endpoints, unclocked registers or loops

Synthesis had inferred four latches (``DHLx1``) for the grant's order vector, which was assigned
through a computed index without a default. The flow's check did what it is there for and
stopped before placement. The grant was rewritten as a plain rotate, priority pick and rotate
back, with every bit assigned in every branch. The next floorplan passed its checks with
25,063 cells at 52.1% utilization.

Not checked in this run: anything after the floorplan.
