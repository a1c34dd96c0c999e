Floorplan check on a wrong pin side
===================================

The floorplan check was run on the placed database of the partition twice: once with the
flow's own settings and once with a copy of them in which the north edge also holds the RX
inputs (``PINS_NORTH = cancel_* rx_*``). The database was the same in both runs.

With the flow's settings every item passed:

.. code-block:: text

   pass  clock pin 0.01 um from the centre of the south edge
   pass  pins on their edges and layers (0 misplaced: [])
   pass  floorplan utilization 51.5% within 51% to 57%
   pass  placed utilization 58.3% at most 65%
   pass  6566 scan flops, 0 plain flops []
   Floorplan check passed

With the wrong pin side the check failed and exited with status 1:

.. code-block:: text

   FAIL  settings put ['cancel_*', 'rx_*'] on the north edge
   Floorplan check FAILED: 1 items

========================== ============ ==========
settings                   result       exit
========================== ============ ==========
flow settings              passed       0
RX inputs on north edge    failed       1
========================== ============ ==========

The check does not cover scan chains yet, because the chains are not stitched. The
utilization window at the floorplan is measured after the synthesis buffers are removed,
so it sits 2 points below the 54% that the outline was sized for.
